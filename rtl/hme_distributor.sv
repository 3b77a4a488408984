module hme_distributor #(
  parameter int POSITIONS_PER_CYCLE = 2
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [2*POSITIONS_PER_CYCLE-1:0][31:0] ins_key,
  input  logic [2*POSITIONS_PER_CYCLE-1:0]       ins_size,
  input  logic [2*POSITIONS_PER_CYCLE-1:0][10:0] ins_x,
  input  logic [2*POSITIONS_PER_CYCLE-1:0][10:0] ins_y,
  output logic                                  ins_ready,
  input  logic [2*POSITIONS_PER_CYCLE-1:0][3:0]  ins_target,
  input  logic [2*POSITIONS_PER_CYCLE-1:0][25:0] ins_code,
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
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int SUM_BITS = $clog2(2 * LANES + 1);
  localparam int CREDIT_BITS = $clog2(INS_CREDITS + 1);
  localparam int HISTORY = 4;

  // outcome increments: eight send places and the lanes' drops
  if (2 * SLICES + LANES > 15 || LANES > 7) begin : g_width_check
    $error("hme_distributor: the outcome increments are too narrow for %0d lanes", LANES);
  end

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

  held_t [LANES-1:0]        lane_entry;
  code_t [LANES-1:0]        lane_code;
  logic [LANES-1:0]         repeated;
  logic                     ready_q;
  logic [3:0]               room;
  code_t [3:0][HISTORY-1:0] history;
  logic [3:0][HISTORY-1:0]  history_valid;
  code_t [3:0][1:0]         sent_code;
  logic [3:0][1:0]          sent_fresh;
  logic [LANES-1:0]         seen;
  logic [3:0]               credits_full;

  // The group register: a group taken from the lanes waits here one cycle,
  // with the filter's result as one bit a lane, before its insertions are
  // sent or held. Run r32's slack report had 1,025 ps from one send register
  // through the filter compare and the choice into another (-205.8 ps at
  // SS); with this register the compare ends at the group register and the
  // choice starts from registers.
  held_t [LANES-1:0]        group_entry_q;
  code_t [LANES-1:0]        group_code;
  logic [LANES-1:0][3:0]    group_target_q;
  logic [LANES-1:0]         group_arrive_q;
  logic [LANES-1:0]         group_fresh_q;

  // held places
  held_t [LANES-1:0]        held_q;
  code_t [LANES-1:0]        held_code;
  logic [LANES-1:0][3:0]    held_target_q;
  logic [LANES-1:0]         held_valid_q;
  logic [LANES-1:0]         held_fresh_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_entry[lane].bucket = ins_key[lane][12:2];
    assign lane_entry[lane].tag = ins_key[lane][27:13];
    assign lane_entry[lane].size = ins_size[lane];
    assign lane_entry[lane].x = ins_x[lane];
    assign lane_entry[lane].y = ins_y[lane];
    // bucket, tag and size, in the order that the ring and the send registers keep
    assign lane_code[lane] = {ins_code[lane][10:0], ins_code[lane][25:11], ins_size[lane]};
    assign group_code[lane] = {group_entry_q[lane].bucket, group_entry_q[lane].tag, group_entry_q[lane].size};
    assign held_code[lane] = {held_q[lane].bucket, held_q[lane].tag, held_q[lane].size};
  end

  // The code leaves out the slice bits, so a repeat within the group must
  // also go to the same slice.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      repeated[lane] = 1'b0;
      for (int earlier = 0; earlier < LANES; earlier++) begin
        if (earlier < lane && (|(ins_target[earlier] & ins_target[lane])) && lane_code[earlier] == lane_code[lane])
          repeated[lane] = 1'b1;
      end
    end
  end

  // History of the lane's own slice, picked by the registered slice mask.
  // The sends of the last cycle wait in the send registers and reach the
  // ring a cycle later, so they are compared from there, and the group
  // register's and the held places' insertions are sure to be sent: the
  // filter sees the last four in the ring, the last cycle's sends, the
  // group before and the held places, all of them registers.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      code_t [HISTORY+1:0] recent;
      logic [HISTORY+1:0] recent_valid;
      recent = '0;
      recent_valid = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        recent = recent | ({(HISTORY+2)*$bits(code_t){ins_target[lane][slice]}} & {sent_code[slice], history[slice]});
        recent_valid = recent_valid | ({(HISTORY+2){ins_target[lane][slice]}} & {sent_fresh[slice], history_valid[slice]});
      end
      seen[lane] = repeated[lane];
      for (int entry = 0; entry < HISTORY + 2; entry++) begin
        if (recent_valid[entry] && recent[entry] == lane_code[lane])
          seen[lane] = 1'b1;
      end
      for (int place = 0; place < LANES; place++) begin
        if (group_arrive_q[place] && group_fresh_q[place] && (|(group_target_q[place] & ins_target[lane]))
            && group_code[place] == lane_code[lane])
          seen[lane] = 1'b1;
        if (held_valid_q[place] && held_fresh_q[place] && (|(held_target_q[place] & ins_target[lane]))
            && held_code[place] == lane_code[lane])
          seen[lane] = 1'b1;
      end
    end
  end

  // The lanes enter the group register whenever a group is taken, as the
  // group register's own group is sent or held in that cycle.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      group_entry_q <= lane_entry;
      group_target_q <= ins_target;
    end
    if (rst) begin
      group_arrive_q <= '0;
      group_fresh_q <= '0;
    end else if (ready_q) begin
      for (int lane = 0; lane < LANES; lane++)
        group_arrive_q[lane] <= (|ins_target[lane]) & ~seen[lane];
      group_fresh_q <= {LANES{~ref_start}};
    end else if (ref_start) begin
      group_fresh_q <= '0;
    end
  end

  // An insertion of the group register goes straight to its slice when that
  // slice has a free lane and credit, and otherwise waits one cycle in the
  // held place of its lane. Held insertions go first. A group is taken only
  // when every held insertion is sure to leave, so the held places then take
  // the group register's.
  logic [LANES-1:0]        held_valid_next;
  logic [LANES-1:0]        hold;
  logic [SLICES*LANES-1:0] arrive;
  logic [SLICES*LANES-1:0] send_held;
  logic [SLICES*LANES-1:0] send_arrival;
  logic [LANES-1:0]        drop;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [CREDIT_BITS-1:0] credits_q;
    logic [CREDIT_BITS-1:0] credits_base;
    code_t [HISTORY-1:0]    history_q;
    logic [HISTORY-1:0]     history_valid_q;
    logic [1:0]             history_pointer_q;
    logic [LANES-1:0]       slice_arrive;
    logic [LANES-1:0]       slice_offer;
    logic [LANES-1:0]       slice_held;
    logic [LANES-1:0]       held_first;
    logic [LANES-1:0]       held_second;
    logic [LANES-1:0]       arrival_first;
    logic [LANES-1:0]       arrival_second;
    logic [COUNT_BITS-1:0]  held_count;
    logic [COUNT_BITS-1:0]  offer_count;
    logic [1:0]             budget;
    logic                   slot0_held;
    logic                   slot0_arrival;
    logic                   slot1_held;
    logic                   slot1_first;
    logic                   slot1_second;
    logic                   any_arrival;
    logic                   two_arrivals;
    logic [1:0]             sent;
    logic [1:0]             returned;
    logic [CREDIT_BITS-1:0] credits_free;
    logic [1:0]             fresh_q;
    logic [1:0]             send_fresh;
    logic                   held_first_fresh;
    logic                   held_second_fresh;
    logic                   first_fresh;
    logic                   second_fresh;
    held_t                  held_first_entry;
    held_t                  held_second_entry;
    held_t                  first_entry;
    held_t                  second_entry;
    held_t                  send0;
    held_t                  send1;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        slice_offer[lane] = ready_q & group_target_q[lane][slice] & group_arrive_q[lane];
        slice_arrive[lane] = slice_offer[lane];
        slice_held[lane] = held_valid_q[lane] & held_target_q[lane][slice];
      end
    end

    always_comb begin
      if (credits_free >= 2)
        budget = 2'd2;
      else
        budget = credits_free[1:0];
    end

    // order within the held places and within the arrivals
    always_comb begin
      logic [COUNT_BITS-1:0] held_before;
      logic [COUNT_BITS-1:0] arrived_before;
      held_before = '0;
      arrived_before = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        held_first[lane] = slice_held[lane] & (held_before == COUNT_BITS'(0));
        held_second[lane] = slice_held[lane] & (held_before == COUNT_BITS'(1));
        arrival_first[lane] = slice_arrive[lane] & (arrived_before == COUNT_BITS'(0));
        arrival_second[lane] = slice_arrive[lane] & (arrived_before == COUNT_BITS'(1));
        held_before = held_before + COUNT_BITS'(slice_held[lane]);
        arrived_before = arrived_before + COUNT_BITS'(slice_arrive[lane]);
      end
      any_arrival = arrived_before != COUNT_BITS'(0);
      two_arrivals = arrived_before >= COUNT_BITS'(2);
    end

    always_comb begin
      held_count = '0;
      offer_count = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        held_count = held_count + COUNT_BITS'(slice_held[lane]);
        offer_count = offer_count + COUNT_BITS'(slice_offer[lane]);
      end
    end

    // The two send places go to the held insertions first, then to the
    // arrivals of the group register. Everything here is a register, so
    // the choice starts from registers.
    assign slot0_held = budget != 2'd0 && held_count != COUNT_BITS'(0);
    assign slot0_arrival = budget != 2'd0 && held_count == COUNT_BITS'(0);
    assign slot1_held = budget == 2'd2 && held_count >= COUNT_BITS'(2);
    assign slot1_first = budget == 2'd2 && held_count == COUNT_BITS'(1);
    assign slot1_second = budget == 2'd2 && held_count == COUNT_BITS'(0);

    assign sent[0] = slot0_held | (slot0_arrival & any_arrival);
    assign sent[1] = slot1_held | (slot1_first & any_arrival) | (slot1_second & two_arrivals);

    assign send_held[slice*LANES +: LANES] = (held_first & {LANES{budget != 2'd0}}) | (held_second & {LANES{budget == 2'd2}});
    assign send_arrival[slice*LANES +: LANES] = (arrival_first & {LANES{slot0_arrival | slot1_first}})
                                              | (arrival_second & {LANES{slot1_second}});
    assign arrive[slice*LANES +: LANES] = slice_arrive;

    always_comb begin
      held_first_entry = '0;
      held_second_entry = '0;
      first_entry = '0;
      second_entry = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        held_first_entry = held_first_entry | ({HELD_BITS{held_first[lane]}} & held_q[lane]);
        held_second_entry = held_second_entry | ({HELD_BITS{held_second[lane]}} & held_q[lane]);
        first_entry = first_entry | ({HELD_BITS{arrival_first[lane]}} & group_entry_q[lane]);
        second_entry = second_entry | ({HELD_BITS{arrival_second[lane]}} & group_entry_q[lane]);
      end
      held_first_fresh = |(held_first & held_fresh_q);
      held_second_fresh = |(held_second & held_fresh_q);
      first_fresh = |(arrival_first & group_fresh_q);
      second_fresh = |(arrival_second & group_fresh_q);
    end

    assign send0 = slot0_held ? held_first_entry : first_entry;
    assign send1 = slot1_held ? held_second_entry : (slot1_first ? first_entry : second_entry);
    assign send_fresh[0] = slot0_held ? held_first_fresh : first_fresh;
    assign send_fresh[1] = slot1_held ? held_second_fresh : (slot1_first ? first_fresh : second_fresh);

    // The sends leave through registers beside the filter and the choice,
    // so the wires to the boundary registers at the crossing start from a
    // register and not from the end of the filter compare (run r30's slack
    // report: 1.07 ns from ins_target to the boundaries' insertion
    // registers). The credits and the history ring take the sends from these
    // registers, a cycle later, which keeps the filter compare off their
    // inputs too (r30: 1.11 ns from ins_target to the ring). A send made in
    // a reference-start cycle belongs to the old reference and is not fresh,
    // and so does one taken from the lanes in or before such a cycle: the
    // filter ignores it, and it enters the ring as not valid.
    always_ff @(posedge clk) begin
      if (rst) begin
        send_valid[slice] <= 2'b00;
        fresh_q <= 2'b00;
      end else begin
        send_valid[slice] <= sent;
        fresh_q <= sent & send_fresh & {2{~ref_start}};
      end
    end

    always_ff @(posedge clk) begin
      send_bucket[slice] <= {send1.bucket, send0.bucket};
      send_entry[slice] <= {
        send1.x, send1.y, current_slot, send1.size, send1.tag,
        send0.x, send0.y, current_slot, send0.size, send0.tag
      };
    end

    // the codes of the sends in the registers, as the ring keeps them
    assign sent_code[slice][0] = {send_bucket[slice][10:0], send_entry[slice][14:0], send_entry[slice][15]};
    assign sent_code[slice][1] = {send_bucket[slice][21:11], send_entry[slice][54:40], send_entry[slice][55]};
    assign sent_fresh[slice] = fresh_q;

    // Credits: credits_q has the sends subtracted when they leave the send
    // registers, so the credits free for this cycle's choice are credits_q
    // less the sends still in the registers.
    assign returned = {1'b0, retire[slice][0]} + {1'b0, retire[slice][1]};
    assign credits_base = credits_q + CREDIT_BITS'(returned);
    assign credits_free = credits_q - CREDIT_BITS'(send_valid[slice][0]) - CREDIT_BITS'(send_valid[slice][1]);

    always_ff @(posedge clk) begin
      if (rst)
        credits_q <= CREDIT_BITS'(INS_CREDITS);
      else
        credits_q <= credits_base - CREDIT_BITS'(send_valid[slice][0]) - CREDIT_BITS'(send_valid[slice][1]);
    end

    // The last four sent are kept in a ring, oldest overwritten first, so a
    // send writes only its own entry and the others need no shift. A send
    // that has only one place fills the first.
    always_ff @(posedge clk) begin
      for (int entry = 0; entry < HISTORY; entry++) begin
        if (send_valid[slice][0] && history_pointer_q == 2'(entry))
          history_q[entry] <= sent_code[slice][0];
        else if (send_valid[slice][1] && history_pointer_q + 2'd1 == 2'(entry))
          history_q[entry] <= sent_code[slice][1];
      end
      if (rst || ref_start) begin
        history_valid_q <= '0;
      end else begin
        for (int entry = 0; entry < HISTORY; entry++) begin
          if (send_valid[slice][0] && history_pointer_q == 2'(entry))
            history_valid_q[entry] <= fresh_q[0];
          else if (send_valid[slice][1] && history_pointer_q + 2'd1 == 2'(entry))
            history_valid_q[entry] <= fresh_q[1];
        end
      end
      if (rst)
        history_pointer_q <= '0;
      else
        history_pointer_q <= history_pointer_q + 2'(send_valid[slice][0]) + 2'(send_valid[slice][1]);
    end

    assign history[slice] = history_q;
    assign history_valid[slice] = history_valid_q;
    assign credits_full[slice] = credits_q == CREDIT_BITS'(INS_CREDITS);

    // The group in the register is judged as if the filter dropped none of
    // it, which keeps the filter compare off the ready path. A dropped
    // insertion can only leave more room, so the estimate is safe.
    always_comb begin
      logic [SUM_BITS-1:0] wanted;
      logic [SUM_BITS-1:0] leaving;
      logic [SUM_BITS-1:0] waiting;
      logic [CREDIT_BITS-1:0] credits_left;
      logic [1:0] next_budget;
      wanted = SUM_BITS'(held_count) + SUM_BITS'(offer_count);
      leaving = (wanted > SUM_BITS'(budget)) ? SUM_BITS'(budget) : wanted;
      waiting = wanted - leaving;
      credits_left = credits_free - CREDIT_BITS'(leaving) + CREDIT_BITS'(returned);
      if (credits_left >= 2)
        next_budget = 2'd2;
      else
        next_budget = credits_left[1:0];
      room[slice] = waiting <= SUM_BITS'(next_budget);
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
      drop[lane] = ready_q & (|ins_target[lane]) & seen[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      held_q <= group_entry_q;
      held_target_q <= group_target_q;
    end
    if (rst)
      held_valid_q <= '0;
    else
      held_valid_q <= held_valid_next;
    if (rst)
      held_fresh_q <= '0;
    else if (ready_q)
      held_fresh_q <= group_fresh_q & {LANES{~ref_start}};
    else if (ref_start)
      held_fresh_q <= '0;
  end

  // the whole group is taken when every slice can take its share
  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= &room;
  end

  assign ins_ready = ready_q;

  // Outcome counts lag the events by up to two cycles. The drops come late
  // from the filter compare, so they are registered before they are added.
  logic [7:0]       retired_q;
  logic [15:0]      retired_cause_q;
  logic [LANES-1:0] drop_q;
  logic [LANES-1:0] flat_q;

  always_ff @(posedge clk) begin
    retired_cause_q <= retire_cause;
    if (rst) begin
      retired_q <= '0;
      drop_q <= '0;
      flat_q <= '0;
    end else begin
      retired_q <= retire;
      drop_q <= drop;
      flat_q <= flat & {LANES{ready_q}};
    end
  end

  // The counter pipeline must be empty before the root gates close, since
  // the register file adds the increments on the ungated clock.
  assign idle = (group_arrive_q == '0) & (held_valid_q == '0) & (send_valid == '0) & (&credits_full) & (retired_q == '0) & (drop_q == '0) & (flat_q == '0)
              & (written_inc == '0) & (duplicate_inc == '0) & (cap_inc == '0) & (replace_inc == '0) & (flat_inc == '0);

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
    for (int place = 0; place < 2 * SLICES; place++) begin
      if (retired_q[place]) begin
        case (retired_cause_q[2 * place +: 2])
          CAUSE_WRITTEN: written = written + 1'b1;
          CAUSE_DUPLICATE: duplicate = duplicate + 1'b1;
          CAUSE_CAP: cap = cap + 1'b1;
          default: replaced = replaced + 1'b1;
        endcase
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      duplicate = duplicate + 4'(drop_q[lane]);
      flats = flats + 3'(flat_q[lane]);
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
