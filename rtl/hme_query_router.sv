module hme_query_router (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        qry_valid,
  output logic        qry_ready,
  input  logic [27:0] qry_key,
  input  logic        qry_size,
  input  logic        ports_enable,
  input  logic [3:0]  live,
  input  logic        cand_fire,
  output logic [3:0]  route_valid,
  output logic [2:0]  route_id,
  output logic [10:0] route_bucket,
  output logic [14:0] route_tag,
  output logic        route_size,
  output logic [3:0]  route_live,
  output logic        drained
);

  logic       ready_q;
  logic       transfer;
  logic       valid_q;
  logic [1:0] slice_q;
  logic [2:0] next_id_q;
  logic [3:0] outstanding_q;
  logic [3:0] outstanding_next;

  assign transfer = qry_valid & ready_q;

  // The query port register takes the bus in every cycle, so qry_valid
  // drives no data enables. The slices read the fields only with a valid.
  always_ff @(posedge clk) begin
    slice_q <= qry_key[1:0];
    route_bucket <= qry_key[12:2];
    route_tag <= qry_key[27:13];
    route_size <= qry_size;
    route_live <= live;
    route_id <= next_id_q;
  end

  // A query is outstanding until its response leaves the candidate port,
  // which bounds the queries in flight to the reorder buffer's eight places.
  // The port handshakes arrive late, so they only pick between counts
  // prepared from the register.
  always_comb begin
    case ({transfer, cand_fire})
      2'b10: outstanding_next = outstanding_q + 4'd1;
      2'b01: outstanding_next = outstanding_q - 4'd1;
      default: outstanding_next = outstanding_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      next_id_q <= 3'd0;
      outstanding_q <= 4'd0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= transfer;
      outstanding_q <= outstanding_next;
      ready_q <= ports_enable & (outstanding_next < 4'd8);
      if (transfer)
        next_id_q <= next_id_q + 3'd1;
    end
  end

  // router
  for (genvar slice = 0; slice < 4; slice++) begin : g_route
    assign route_valid[slice] = valid_q & (slice_q == slice[1:0]);
  end

  assign qry_ready = ready_q & ~port_rst;
  assign drained = ~valid_q & (outstanding_q == 4'd0);

endmodule
