module hme_scrub_control
  import hme_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  mbist_en,
  input  logic                  ctl_scrub,
  input  logic [1:0]            ctl_slot,
  input  logic                  insert_idle,
  input  logic                  sweep_busy,
  output logic                  clear_start,
  output logic                  scrub_start,
  output logic [1:0]            scrub_slot,
  output logic [SLOTS-1:0][1:0] slot_rank,
  output logic                  ctl_busy
);

  logic scrub_request;
  logic [1:0] request_slot;
  logic mbist_sampled;
  logic mbist_previous;
  logic pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_request <= 1'b0;
      mbist_sampled <= 1'b0;
      mbist_previous <= 1'b0;
    end else begin
      scrub_request <= ctl_scrub;
      mbist_sampled <= mbist_en;
      mbist_previous <= mbist_sampled;
    end
  end

  always_ff @(posedge clk) begin
    request_slot <= ctl_slot;
  end

  // leaving MBIST clears the table as a reset does
  assign clear_start = mbist_previous && !mbist_sampled;

  // the scrub waits for the last insertion to leave
  assign scrub_start = pending && insert_idle && !sweep_busy;

  always_ff @(posedge clk) begin
    if (rst || clear_start)
      pending <= 1'b0;
    else if (scrub_request)
      pending <= 1'b1;
    else if (scrub_start)
      pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (scrub_request)
      scrub_slot <= request_slot;
  end

  // age order of the slots: a scrubbed slot takes the next reference, so it becomes the newest
  always_ff @(posedge clk) begin
    if (rst || clear_start) begin
      for (int slot = 0; slot < SLOTS; slot++)
        slot_rank[slot] <= 2'(slot);
    end else if (scrub_request) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (2'(slot) == request_slot)
          slot_rank[slot] <= 2'd3;
        else if (slot_rank[slot] > slot_rank[request_slot])
          slot_rank[slot] <= slot_rank[slot] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ctl_busy <= 1'b1;
    else
      ctl_busy <= scrub_request || pending || sweep_busy || clear_start;
  end

endmodule
