module hme_slot_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       start_seen,
  input  logic       first_beat,
  input  logic       ref_end,
  input  logic       retired,
  input  logic [3:0] slice_busy,
  output logic       stream_open,
  output logic       reference_open,
  output logic       grant,
  output logic       ref_start,
  output logic       scrub,
  output logic [1:0] scrub_slot,
  output logic [1:0] current_slot,
  output logic [3:0] live,
  output logic       ref_done,
  output logic       scrubbing,
  output logic       in_reference,
  output logic       quiet
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    RETIRE,
    SCRUB_REQUEST,
    SCRUB_WAIT,
    GRANT
  } state_t;

  state_t state_q;
  logic start_pending_q;
  logic reference_unretired_q;
  logic [3:0] used_q;
  logic [3:0][1:0] rank_q;
  logic [3:0] busy_seen_q;
  logic [1:0] new_slot;
  logic scrub_done;

  // The rank of a slot grows with its age order, 3 being the newest.
  always_comb begin
    new_slot = 2'd0;
    for (int slot = 3; slot >= 0; slot--) begin
      if (rank_q[slot] == 2'd0)
        new_slot = slot[1:0];
    end
    for (int slot = 3; slot >= 0; slot--) begin
      if (!used_q[slot])
        new_slot = slot[1:0];
    end
  end

  assign scrub_done = (&busy_seen_q) & ~(|slice_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      start_pending_q <= 1'b0;
      reference_unretired_q <= 1'b0;
      used_q <= 4'b0000;
      live <= 4'b0000;
      ref_done <= 1'b0;
      current_slot <= 2'd0;
      scrub <= 1'b0;
      busy_seen_q <= 4'b0000;
      ref_start <= 1'b0;
      for (int slot = 0; slot < 4; slot++)
        rank_q[slot] <= slot[1:0];
    end else begin
      scrub <= 1'b0;
      ref_start <= 1'b0;
      busy_seen_q <= busy_seen_q | slice_busy;

      case (state_q)
        IDLE: begin
          if (start_seen) begin
            start_pending_q <= 1'b1;
            state_q <= RETIRE;
          end
        end

        RUN: begin
          if (start_seen) begin
            start_pending_q <= 1'b1;
            state_q <= RETIRE;
          end else if (ref_end) begin
            state_q <= RETIRE;
          end
        end

        RETIRE: begin
          if (start_seen)
            start_pending_q <= 1'b1;
          if (retired) begin
            if (reference_unretired_q) begin
              live[current_slot] <= 1'b1;
              ref_done <= 1'b1;
              reference_unretired_q <= 1'b0;
            end
            if (start_pending_q | start_seen)
              state_q <= SCRUB_REQUEST;
            else
              state_q <= IDLE;
          end
        end

        SCRUB_REQUEST: begin
          current_slot <= new_slot;
          live[new_slot] <= 1'b0;
          used_q[new_slot] <= 1'b1;
          ref_done <= 1'b0;
          scrub <= 1'b1;
          busy_seen_q <= 4'b0000;
          state_q <= SCRUB_WAIT;
        end

        SCRUB_WAIT: begin
          if (scrub_done) begin
            for (int slot = 0; slot < 4; slot++) begin
              if (rank_q[slot] > rank_q[current_slot])
                rank_q[slot] <= rank_q[slot] - 2'd1;
            end
            rank_q[current_slot] <= 2'd3;
            reference_unretired_q <= 1'b1;
            start_pending_q <= 1'b0;
            ref_start <= 1'b1;
            state_q <= GRANT;
          end
        end

        GRANT: begin
          if (first_beat)
            state_q <= RUN;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign scrub_slot = current_slot;
  assign reference_open = state_q == RUN;
  assign grant = state_q == GRANT;
  assign stream_open = (state_q == IDLE) | (state_q == RUN) | (state_q == GRANT) | ((state_q == RETIRE) & ~start_pending_q);
  assign scrubbing = state_q == SCRUB_WAIT;
  assign in_reference = (state_q == RUN) | (state_q == GRANT);
  // ref_start is a pulse to the gated hash pipeline and distributor
  assign quiet = ((state_q == IDLE) | (state_q == RUN) | (state_q == GRANT)) & ~ref_start;

endmodule
