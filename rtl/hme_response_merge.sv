module hme_response_merge (
  input  logic             clk,
  input  logic             clk_query,
  input  logic             rst,
  input  logic             port_rst,
  input  logic [3:0]       rsp_valid,
  input  logic [3:0][2:0]  rsp_id,
  input  logic [3:0][2:0]  rsp_count,
  input  logic [3:0][143:0] rsp_data,
  output logic             cand_valid,
  input  logic             cand_ready,
  output logic [2:0]       cand_count,
  output logic [143:0]     cand_data,
  output logic             cand_fire
);

  logic [7:0]        stored_q;
  logic [7:0][146:0] stored_response_q;
  logic [3:0][146:0] response;
  logic [7:0]        head_select;
  logic [2:0]        head_q;
  logic [1:0][146:0] port_q;
  logic [1:0]        port_valid_q;
  logic              port_write_q;
  logic [146:0]      port_out;
  logic              load;
  logic              from_buffer;
  logic [3:0]        at_head;
  logic              arriving;
  logic [146:0]      next_response;

  for (genvar slice = 0; slice < 4; slice++) begin : g_response
    assign response[slice] = {rsp_count[slice], rsp_data[slice]};
  end

  // oldest response, from the buffer or straight from a slice
  always_comb begin
    logic [146:0] value;
    value = '0;
    for (int entry = 0; entry < 8; entry++) begin
      head_select[entry] = stored_q[entry] & (head_q == 3'(entry));
      value = value | ({147{head_select[entry]}} & stored_response_q[entry]);
    end
    for (int slice = 0; slice < 4; slice++) begin
      at_head[slice] = rsp_valid[slice] & (rsp_id[slice] == head_q);
      value = value | ({147{at_head[slice]}} & response[slice]);
    end
    from_buffer = |head_select;
    arriving = |at_head;
    next_response = value;
  end

  // The read pointer is kept in READ_COPIES equal copies, each choosing a
  // run of the port's 147 bits. Run r32's slack report had the candidate
  // outputs 42.6 ps past their budget at SS, 274 ps of the path in the
  // buffer tree that carried the one pointer to all 147 output multiplexers.
  // The copies toggle together from the same reset, so they never differ.
  localparam int READ_COPIES = 8;
  (* keep *) logic [READ_COPIES-1:0] port_read_q;

  // Two candidate port registers alternate, and the port shows the older
  // one. A response is loaded into the free register, so cand_ready reaches
  // only the valid bits and never the 147 data enables.
  assign load = (from_buffer | arriving) & ~port_valid_q[port_write_q];
  assign cand_fire = port_valid_q[port_read_q[0]] & cand_ready;

  // A response that goes straight to the port register is written too, but
  // its place is not marked, so the write needs no port handshake.
  always_ff @(posedge clk_query) begin
    for (int entry = 0; entry < 8; entry++) begin
      logic [3:0] select;
      logic [146:0] value;
      value = '0;
      for (int slice = 0; slice < 4; slice++) begin
        select[slice] = rsp_valid[slice] & (rsp_id[slice] == 3'(entry));
        value = value | ({147{select[slice]}} & response[slice]);
      end
      if (|select)
        stored_response_q[entry] <= value;
    end
  end

  always_ff @(posedge clk_query) begin
    if (rst) begin
      stored_q <= 8'd0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (rsp_valid[slice] && !(load && at_head[slice]))
          stored_q[rsp_id[slice]] <= 1'b1;
      end
      if (load && from_buffer)
        stored_q[head_q] <= 1'b0;
    end
  end

  // candidate port registers
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (load && port_write_q == index[0])
        port_q[index] <= next_response;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= 2'b00;
      port_write_q <= 1'b0;
      port_read_q <= '0;
      head_q <= 3'd0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (load && port_write_q == index[0])
          port_valid_q[index] <= 1'b1;
        else if (cand_fire && port_read_q[0] == index[0])
          port_valid_q[index] <= 1'b0;
      end
      if (load) begin
        port_write_q <= ~port_write_q;
        head_q <= head_q + 3'd1;
      end
      if (cand_fire)
        port_read_q <= ~port_read_q;
    end
  end

  always_comb begin
    for (int position = 0; position < 147; position++)
      port_out[position] = port_q[port_read_q[position * READ_COPIES / 147]][position];
  end

  assign {cand_count, cand_data} = port_out;
  assign cand_valid = port_valid_q[port_read_q[0]] & ~port_rst;

endmodule
