module hme_distributor #(
  parameter int POSITIONS_PER_CYCLE = 2
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [2*POSITIONS_PER_CYCLE-1:0]       ins_valid,
  input  logic [2*POSITIONS_PER_CYCLE-1:0][31:0] ins_key,
  input  logic [2*POSITIONS_PER_CYCLE-1:0]       ins_size,
  input  logic [2*POSITIONS_PER_CYCLE-1:0][10:0] ins_x,
  input  logic [2*POSITIONS_PER_CYCLE-1:0][10:0] ins_y,
  output logic                                  ins_ready,
  input  logic [2*POSITIONS_PER_CYCLE-1:0]       flat,
  input  logic [1:0]                            current_slot,
  input  logic                                  ref_start,
  output logic [3:0][1:0]                       send_valid,
  output logic [3:0][21:0]                      send_bucket,
  output logic [3:0][79:0]                      send_entry,
  input  logic [3:0][1:0]                       retire,
  input  logic [3:0][3:0]                       retire_cause,
  output logic [3:0]                            written_inc,
  output logic [3:0]                            duplicate_inc,
  output logic [3:0]                            cap_inc,
  output logic [3:0]                            replace_inc,
  output logic [2:0]                            flat_inc,
  output logic                                  idle
);

  import hme_pkg::*;

  localparam int LANES = 2 * POSITIONS_PER_CYCLE;
  localparam int SOURCES = 2 * LANES;
  localparam int CREDIT_BITS = $clog2(INS_CREDITS + 1);
  localparam int HISTORY = 4;

  // held insertion, the slot is added when it is sent
  typedef struct packed {
    logic [BUCKET_BITS-1:0] bucket;
    logic [TAG_BITS-1:0]    tag;
    logic                   size;
    logic [COORD_BITS-1:0]  x;
    logic [COORD_BITS-1:0]  y;
  } held_t;

  localparam int HELD_BITS = $bits(held_t);

  // The recent-key filter compares bucket, tag and size. Those are the key's
  // bits 27:2 and the size, which is what rule 1 compares inside the slice.
  typedef logic [BUCKET_BITS+TAG_BITS:0] code_t;

  held_t [LANES-1:0]   lane_entry;
  code_t [LANES-1:0]   lane_code;
  logic [LANES-1:0]    repeated;
  logic [LANES-1:0][1:0] lane_slice;
  logic                ready_q;
  logic [3:0]          room;
  code_t [3:0][HISTORY-1:0] history;
  logic [3:0][HISTORY-1:0]  history_valid;
  logic [LANES-1:0]    seen;
  logic [3:0]          credits_full;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_entry[lane].bucket = ins_key[lane][12:2];
    assign lane_entry[lane].tag = ins_key[lane][27:13];
    assign lane_entry[lane].size = ins_size[lane];
    assign lane_entry[lane].x = ins_x[lane];
    assign lane_entry[lane].y = ins_y[lane];
    assign lane_code[lane] = {ins_key[lane][27:2], ins_size[lane]};
    assign lane_slice[lane] = ins_key[lane][1:0];
  end

  // equal codes imply the same slice, so this compare is shared
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      repeated[lane] = 1'b0;
      for (int earlier = 0; earlier < LANES; earlier++) begin
        if (earlier < lane && ins_valid[earlier] && lane_code[earlier] == lane_code[lane])
          repeated[lane] = 1'b1;
      end
    end
  end

  // history of the lane's own slice
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      code_t [HISTORY-1:0] recent;
      logic [HISTORY-1:0] recent_valid;
      recent = '0;
      recent_valid = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (lane_slice[lane] == 2'(slice)) begin
          recent = recent | history[slice];
          recent_valid = recent_valid | history_valid[slice];
        end
      end
      seen[lane] = repeated[lane];
      for (int entry = 0; entry < HISTORY; entry++) begin
        if (recent_valid[entry] && recent[entry] == lane_code[lane])
          seen[lane] = 1'b1;
      end
    end
  end

  // An insertion goes straight to its slice when that slice has a free lane
  // and credit, and otherwise waits one or more cycles in the held place of
  // its lane. Held insertions go first.
  held_t [LANES-1:0]      held_q;
  logic [LANES-1:0][1:0]  held_slice_q;
  logic [LANES-1:0]       held_valid_q;
  logic [LANES-1:0]       held_valid_next;
  logic [LANES-1:0][1:0]  held_slice_next;
  logic [LANES-1:0]       hold;
  logic [SLICES*LANES-1:0] arrive;
  logic [SLICES*LANES-1:0] drop;
  logic [SLICES*LANES-1:0] send_held;
  logic [SLICES*LANES-1:0] send_arrival;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [CREDIT_BITS-1:0] credits_q;
    logic [CREDIT_BITS-1:0] credits_next;
    code_t [HISTORY-1:0]    history_q;
    logic [HISTORY-1:0]     history_valid_q;
    logic [LANES-1:0]       slice_arrive;
    logic [LANES-1:0]       slice_held;
    logic [LANES-1:0]       slice_drop;
    logic [SOURCES-1:0]     source_valid;
    held_t [SOURCES-1:0]    source;
    logic [SOURCES-1:0]     pick0;
    logic [SOURCES-1:0]     pick1;
    logic [1:0]             budget;
    logic [1:0]             sent;
    logic [1:0]             returned;
    held_t                  send0;
    held_t                  send1;

    // arrivals for this slice
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic hit;
        hit = ins_valid[lane] & (lane_slice[lane] == 2'(slice));
        slice_arrive[lane] = ready_q & hit & ~seen[lane];
        slice_drop[lane] = ready_q & hit & seen[lane];
        slice_held[lane] = held_valid_q[lane] & (held_slice_q[lane] == 2'(slice));
      end
    end

    // first two sources within the credits, held places first
    assign source_valid = {slice_arrive, slice_held};
    assign source = {lane_entry, held_q};

    always_comb begin
      if (credits_q >= 2)
        budget = 2'd2;
      else
        budget = credits_q[1:0];
    end

    always_comb begin
      logic [1:0] found;
      found = 2'd0;
      pick0 = '0;
      pick1 = '0;
      for (int index = 0; index < SOURCES; index++) begin
        if (source_valid[index] && found < budget) begin
          if (found == 2'd0)
            pick0[index] = 1'b1;
          else
            pick1[index] = 1'b1;
          found = found + 2'd1;
        end
      end
      sent = found;
    end

    assign arrive[slice*LANES +: LANES] = slice_arrive;
    assign drop[slice*LANES +: LANES] = slice_drop;
    assign send_held[slice*LANES +: LANES] = pick0[LANES-1:0] | pick1[LANES-1:0];
    assign send_arrival[slice*LANES +: LANES] = pick0[SOURCES-1:LANES] | pick1[SOURCES-1:LANES];

    always_comb begin
      logic [HELD_BITS-1:0] value0;
      logic [HELD_BITS-1:0] value1;
      value0 = '0;
      value1 = '0;
      for (int index = 0; index < SOURCES; index++) begin
        value0 = value0 | ({HELD_BITS{pick0[index]}} & source[index]);
        value1 = value1 | ({HELD_BITS{pick1[index]}} & source[index]);
      end
      send0 = value0;
      send1 = value1;
    end

    assign send_valid[slice] = {sent == 2'd2, sent != 2'd0};
    assign send_bucket[slice] = {send1.bucket, send0.bucket};
    assign send_entry[slice] = {
      send1.x, send1.y, current_slot, send1.size, send1.tag,
      send0.x, send0.y, current_slot, send0.size, send0.tag
    };

    // credits
    assign returned = {1'b0, retire[slice][0]} + {1'b0, retire[slice][1]};
    assign credits_next = credits_q - CREDIT_BITS'(sent) + CREDIT_BITS'(returned);

    always_ff @(posedge clk) begin
      if (rst)
        credits_q <= CREDIT_BITS'(INS_CREDITS);
      else
        credits_q <= credits_next;
    end

    // last four sent, newest first
    always_ff @(posedge clk) begin
      if (sent == 2'd2)
        history_q <= {history_q[HISTORY-3:0], {send0.bucket, send0.tag, send0.size}, {send1.bucket, send1.tag, send1.size}};
      else if (sent == 2'd1)
        history_q <= {history_q[HISTORY-2:0], {send0.bucket, send0.tag, send0.size}};
      if (rst || ref_start)
        history_valid_q <= '0;
      else if (sent == 2'd2)
        history_valid_q <= {history_valid_q[HISTORY-3:0], 2'b11};
      else if (sent == 2'd1)
        history_valid_q <= {history_valid_q[HISTORY-2:0], 1'b1};
    end

    assign history[slice] = history_q;
    assign history_valid[slice] = history_valid_q;
    assign credits_full[slice] = credits_q == CREDIT_BITS'(INS_CREDITS);

    // Held insertions go first, so a group can be taken next cycle when every
    // insertion still held for this slice is sure to be sent then.
    always_comb begin
      logic [$clog2(LANES + 1)-1:0] waiting;
      logic [1:0] next_budget;
      waiting = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (held_valid_next[lane] && held_slice_next[lane] == 2'(slice))
          waiting = waiting + 1'b1;
      end
      if (credits_next >= 2)
        next_budget = 2'd2;
      else
        next_budget = credits_next[1:0];
      room[slice] = waiting <= {1'b0, next_budget};
    end
  end

  // held places
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic leaves;
      logic arrives;
      logic sent_now;
      leaves = 1'b0;
      arrives = 1'b0;
      sent_now = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        leaves = leaves | send_held[slice * LANES + lane];
        arrives = arrives | arrive[slice * LANES + lane];
        sent_now = sent_now | send_arrival[slice * LANES + lane];
      end
      hold[lane] = arrives & ~sent_now;
      held_valid_next[lane] = (held_valid_q[lane] & ~leaves) | hold[lane];
      held_slice_next[lane] = hold[lane] ? lane_slice[lane] : held_slice_q[lane];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (hold[lane])
        held_q[lane] <= lane_entry[lane];
    end
    held_slice_q <= held_slice_next;
    if (rst)
      held_valid_q <= '0;
    else
      held_valid_q <= held_valid_next;
  end

  // the whole group is taken when every slice can take its share
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= &room;
  end

  assign ins_ready = ready_q;
  assign idle = (held_valid_q == '0) & (&credits_full);

  // outcome counts
  logic [7:0]  retired;
  logic [15:0] retired_cause;

  assign retired = retire;
  assign retired_cause = retire_cause;

  always_ff @(posedge clk) begin
    logic [3:0] written;
    logic [3:0] duplicate;
    logic [3:0] cap;
    logic [3:0] replaced;
    logic [2:0] flats;
    written = '0;
    duplicate = '0;
    cap = '0;
    replaced = '0;
    flats = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int place = 0; place < 2; place++) begin
        if (retired[2 * slice + place]) begin
          case (retired_cause[4 * slice + 2 * place +: 2])
            CAUSE_WRITTEN: written = written + 1'b1;
            CAUSE_DUPLICATE: duplicate = duplicate + 1'b1;
            CAUSE_CAP: cap = cap + 1'b1;
            default: replaced = replaced + 1'b1;
          endcase
        end
      end
    end
    for (int index = 0; index < SLICES * LANES; index++) begin
      if (drop[index])
        duplicate = duplicate + 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (ready_q && flat[lane])
        flats = flats + 1'b1;
    end
    if (rst) begin
      written_inc <= '0;
      duplicate_inc <= '0;
      cap_inc <= '0;
      replace_inc <= '0;
      flat_inc <= '0;
    end else begin
      written_inc <= written;
      duplicate_inc <= duplicate;
      cap_inc <= cap;
      replace_inc <= replaced;
      flat_inc <= flats;
    end
  end

endmodule
