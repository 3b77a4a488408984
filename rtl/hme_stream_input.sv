module hme_stream_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic [31:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,
  input  logic        ports_enable,
  input  logic        stream_open,
  input  logic        reference_open,
  input  logic        grant,
  input  logic        flush,
  output logic        start_seen,
  output logic        first_beat,
  output logic        empty,
  output logic        start_pending,
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_last,
  input  logic        beat_ready
);

  localparam int DEPTH = 3;

  logic [31:0]            port_data_q;
  logic                   port_last_q;
  logic                   port_user_q;
  logic                   port_valid_q;
  logic [DEPTH-1:0][31:0] data_q;
  logic [DEPTH-1:0]       last_q;
  logic [1:0]             write_index_q;
  logic [1:0]             read_index_q;
  logic [1:0]             count_q;
  logic [1:0]             count_next;
  logic                   ready_q;
  logic                   transfer;
  logic                   regular;
  logic                   write;
  logic                   read;
  logic                   start_held_q;
  logic                   start_held_next;
  logic [31:0]            start_data_q;
  logic                   start_last_q;

  // The port register takes the bus in every cycle, so each input pin drives
  // one flip-flop and none of the buffer's enables. A beat is handled in the
  // cycle after its transfer.
  assign transfer = s_pix_tvalid & ready_q;

  always_ff @(posedge clk) begin
    port_data_q <= s_pix_tdata;
    port_last_q <= s_pix_tlast;
    port_user_q <= s_pix_tuser;
    if (rst)
      port_valid_q <= 1'b0;
    else
      port_valid_q <= transfer;
  end

  // The beat with s_pix_tuser is kept aside, with the stream not ready, until
  // the new slot has been scrubbed. It then enters the buffer as the first
  // beat of the reference.
  assign start_seen = port_valid_q & port_user_q;
  assign regular = port_valid_q & reference_open & ~port_user_q;
  assign first_beat = grant & start_held_q & (count_q != 2'(DEPTH));
  assign write = first_beat | regular;
  assign read = beat_valid & beat_ready;
  assign start_held_next = (start_held_q & ~first_beat) | start_seen;

  assign beat_valid = count_q != 2'd0;
  assign beat_data = data_q[read_index_q];
  assign beat_last = last_q[read_index_q];
  assign empty = (count_q == 2'd0) & ~regular;
  assign start_pending = start_seen | start_held_q;

  // A beat after the end of the reference is ignored, so the buffer is
  // emptied when the hash pipeline reports the end.
  always_comb begin
    count_next = count_q + {1'b0, write} - {1'b0, read};
    if (flush)
      count_next = 2'd0;
  end

  // start beat
  always_ff @(posedge clk) begin
    if (start_seen) begin
      start_data_q <= port_data_q;
      start_last_q <= port_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      start_held_q <= 1'b0;
    else
      start_held_q <= start_held_next;
  end

  // Every beat in the port register is written into the free entry, and the
  // count alone decides whether it is kept. The ready register always leaves
  // that entry free, and the user bit and the slot state stay off the enables.
  always_ff @(posedge clk) begin
    if (port_valid_q || first_beat) begin
      data_q[write_index_q] <= first_beat ? start_data_q : port_data_q;
      last_q[write_index_q] <= first_beat ? start_last_q : port_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      count_q <= 2'd0;
      write_index_q <= 2'd0;
      read_index_q <= 2'd0;
    end else begin
      count_q <= count_next;
      if (write)
        write_index_q <= (write_index_q == 2'(DEPTH - 1)) ? 2'd0 : write_index_q + 2'd1;
      if (read)
        read_index_q <= (read_index_q == 2'(DEPTH - 1)) ? 2'd0 : read_index_q + 2'd1;
    end
  end

  // The ready register looks one beat ahead, and a beat can still be in the
  // port register, so the buffer keeps room for two beats that arrive before
  // a read is known. A beat with s_pix_tuser closes the port at once, since
  // the beat after it must wait for the scrub.
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= ports_enable & stream_open & ~start_held_next & ~(transfer & s_pix_tuser)
               & ({1'b0, count_next} + {2'b00, transfer} <= 3'(DEPTH - 1));
  end

  // Reset reaches the ready output without waiting for a clock edge.
  assign s_pix_tready = ready_q & ~port_rst;

endmodule
