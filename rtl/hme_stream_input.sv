module hme_stream_input (
  input  logic        clk,
  input  logic        rst,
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
  output logic        beat_valid,
  output logic [31:0] beat_data,
  output logic        beat_last,
  input  logic        beat_ready
);

  logic [1:0][31:0] data_q;
  logic [1:0]       last_q;
  logic             write_index_q;
  logic             read_index_q;
  logic [1:0]       count_q;
  logic [1:0]       count_next;
  logic             ready_q;
  logic             transfer;
  logic             write;
  logic             read;
  logic             start_held_q;
  logic             start_held_next;
  logic [31:0]      start_data_q;
  logic             start_last_q;

  // The beat with s_pix_tuser is kept aside, with the stream not ready, until
  // the new slot has been scrubbed. It then enters the buffer as the first
  // beat of the reference.
  assign transfer = s_pix_tvalid & ready_q;
  assign start_seen = transfer & s_pix_tuser;
  assign first_beat = grant & start_held_q & (count_q != 2'd2);
  assign write = first_beat | (transfer & reference_open & ~s_pix_tuser);
  assign read = beat_valid & beat_ready;
  assign start_held_next = (start_held_q & ~first_beat) | start_seen;

  assign beat_valid = count_q != 2'd0;
  assign beat_data = data_q[read_index_q];
  assign beat_last = last_q[read_index_q];
  assign empty = count_q == 2'd0;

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
      start_data_q <= s_pix_tdata;
      start_last_q <= s_pix_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      start_held_q <= 1'b0;
    else
      start_held_q <= start_held_next;
  end

  // two-entry port buffer
  always_ff @(posedge clk) begin
    if (write) begin
      data_q[write_index_q] <= first_beat ? start_data_q : s_pix_tdata;
      last_q[write_index_q] <= first_beat ? start_last_q : s_pix_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
      write_index_q <= 1'b0;
      read_index_q <= 1'b0;
    end else if (flush) begin
      count_q <= 2'd0;
      write_index_q <= 1'b0;
      read_index_q <= 1'b0;
    end else begin
      count_q <= count_next;
      if (write)
        write_index_q <= ~write_index_q;
      if (read)
        read_index_q <= ~read_index_q;
    end
  end

  // The ready register looks one beat ahead, so the buffer must keep a free
  // entry for a beat that arrives before a read is known.
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= ports_enable & stream_open & ~start_held_next & (count_next <= 2'd1);
  end

  // Reset reaches the ready output without waiting for a clock edge.
  assign s_pix_tready = ready_q & ~rst;

endmodule
