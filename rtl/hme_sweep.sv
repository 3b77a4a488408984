module hme_sweep (
  input  logic       clk,
  input  logic       rst,
  input  logic       clear_start,
  input  logic       scrub_start,
  input  logic [7:0] scrub_first,
  input  logic       port_free,
  input  logic       skip,
  input  logic       result_write,
  input  logic       result_retry,
  output logic [7:0] word,
  output logic       clear_write,
  output logic       scrub_read,
  output logic       result_valid,
  output logic [7:0] result_word,
  output logic       write_back,
  output logic [8:0] progress,
  output logic       clearing,
  output logic       busy
);

  logic       scrubbing;
  logic [8:0] pointer;
  logic       pointer_valid;
  logic       read_address;
  logic [7:0] word_address;
  logic       read_macro;
  logic [7:0] word_macro;
  logic [7:0] result_word_q;
  logic       hold;
  logic       replay;
  logic       commit;
  logic       skip_now;
  logic       advance;
  logic       scrub_done;

  assign pointer_valid = !pointer[8];
  assign word = pointer[7:0];
  assign result_word = result_word_q;

  // a write-back that loses the port to a query is replayed from its word, and the reads behind it are dropped
  assign hold = result_valid && (result_write || result_retry);
  assign write_back = result_valid && result_write && !result_retry && port_free;
  assign replay = result_valid && (result_retry || (result_write && !port_free));
  assign commit = result_valid && !replay;

  assign clear_write = clearing && pointer_valid && port_free;
  assign scrub_read = scrubbing && pointer_valid && port_free && !hold && !skip;
  assign skip_now = scrubbing && pointer_valid && skip && !replay;
  assign advance = clear_write || scrub_read || skip_now;
  assign scrub_done = scrubbing && !pointer_valid && !read_address && !read_macro && (!result_valid || commit);

  always_ff @(posedge clk) begin
    if (rst || clear_start) begin
      clearing <= 1'b1;
      scrubbing <= 1'b0;
      pointer <= 9'd0;
    end else if (scrub_start) begin
      scrubbing <= 1'b1;
      pointer <= {1'b0, scrub_first};
    end else begin
      if (clearing && !pointer_valid)
        clearing <= 1'b0;
      if (scrub_done)
        scrubbing <= 1'b0;
      if (replay)
        pointer <= {1'b0, result_word_q};
      else if (advance)
        pointer <= pointer + 9'd1;
    end
  end

  // reads in flight
  always_ff @(posedge clk) begin
    if (rst || clear_start) begin
      read_address <= 1'b0;
      read_macro <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_address <= scrub_read;
      read_macro <= read_address && !replay;
      result_valid <= read_macro && !replay;
    end
  end

  always_ff @(posedge clk) begin
    word_address <= pointer[7:0];
    word_macro <= word_address;
    result_word_q <= word_macro;
  end

  always_comb begin
    if (result_valid)
      progress = {1'b0, result_word_q};
    else if (read_macro)
      progress = {1'b0, word_macro};
    else if (read_address)
      progress = {1'b0, word_address};
    else
      progress = pointer;
  end

  assign busy = clearing || scrubbing;

endmodule
