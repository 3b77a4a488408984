module hme_hash_pipeline #(
  parameter int POSITIONS_PER_CYCLE = 2
) (
  input  logic                                   clk,
  input  logic                                   core_clk,
  input  logic                                   hash_enable,
  input  logic                                   rst,
  input  logic [11:0]                            frame_width,
  input  logic [11:0]                            frame_height,
  input  logic                                   ref_start,
  input  logic                                   beat_valid,
  input  logic [31:0]                            beat_data,
  input  logic                                   beat_last,
  output logic                                   beat_ready,
  output logic                                   tlast_error,
  output logic                                   ref_end,
  output logic                                   busy,
  output logic [2*POSITIONS_PER_CYCLE-1:0][31:0] ins_key,
  output logic [2*POSITIONS_PER_CYCLE-1:0]       ins_size,
  output logic [2*POSITIONS_PER_CYCLE-1:0][10:0] ins_x,
  output logic [2*POSITIONS_PER_CYCLE-1:0][10:0] ins_y,
  input  logic                                   ins_ready,
  output logic [2*POSITIONS_PER_CYCLE-1:0][3:0]  ins_target,
  output logic [2*POSITIONS_PER_CYCLE-1:0][25:0] ins_code,
  output logic [2*POSITIONS_PER_CYCLE-1:0]       flat,
  input  logic                                   mbist_en,
  input  logic                                   test_mode,
  input  logic                                   bist_valid,
  input  logic                                   bist_write,
  input  logic [7:0]                             bist_addr,
  input  logic                                   bist_data,
  input  logic                                   bist_background,
  input  logic                                   bist_clear,
  output logic [3:0]                             bist_fail
);

  localparam int P = POSITIONS_PER_CYCLE;
  localparam int LANES = P + 1;
  localparam int GROUPS = 72 / LANES;
  localparam int STEPS = (64 + P - 1) / P;
  localparam int BEATS = 20;
  localparam int WINDOW = 24;
  localparam int READ_PHASES = WINDOW / P;

  function automatic int lower(int first, int second);
    return (first < second) ? first : second;
  endfunction

  // pair step that reads position x for the last time
  function automatic int last_step(int position);
    return ((position < 64) ? position : position - 8) / P;
  endfunction

  // front group that last reads the columns of a beat
  function automatic int release_of(int beat);
    return lower(4 * beat + 3, 71) / LANES;
  endfunction

  // last beat whose pixels a group reads
  function automatic int need_beat_of(int group);
    return lower(LANES * group + LANES + 14, 78) / 4;
  endfunction

  // The window entries of a group last held positions 24 earlier, in the same
  // row or in the row before.
  function automatic bit previous_row_of(int group);
    return LANES * group + LANES - 1 < WINDOW;
  endfunction

  function automatic int window_step_of(int group);
    if (previous_row_of(group))
      return last_step(72 + LANES * group + LANES - 1 - WINDOW);
    return last_step(LANES * group + LANES - 1 - WINDOW);
  endfunction

  // last front group that writes B8 for a pair step
  function automatic int need_group_of(int step);
    return lower(P * step + P + 7, 71) / LANES;
  endfunction

  logic advance;
  logic out_occupied;
  logic out_last;

  // frame geometry
  logic [10:0] last_row;
  logic [4:0]  last_stripe;
  logic [11:0] limit8;
  logic [11:0] limit16;

  always_ff @(posedge clk) begin
    if (ref_start) begin
      last_row <= 11'(frame_height - 12'd1);
      last_stripe <= 5'((frame_width - 12'd1) >> 6);
      limit8 <= frame_width - 12'd8;
      limit16 <= frame_width - 12'd16;
    end
  end

  // Each stage counts its rows with a 4-bit sequence number. No stage runs
  // more than eight rows ahead of the next, so equality tests order them.
  logic                    intake_active;
  logic [4:0]              intake_stripe;
  logic [10:0]             intake_row;
  logic [4:0]              intake_beat;
  logic [BEATS-1:0]        intake_select;
  logic [3:0]              intake_sequence;

  logic                    front_active;
  logic [4:0]              front_stripe;
  logic [10:0]             front_row;
  logic [4:0]              front_group;
  logic [GROUPS-1:0]       front_select;
  logic [3:0]              front_sequence;
  logic [2:0]              front_slot;

  logic [3:0]              written_sequence;
  logic [4:0]              written_group;

  logic                    pair_active;
  logic [4:0]              pair_stripe;
  logic [10:0]             pair_row;
  logic [4:0]              pair_step;
  logic [READ_PHASES-1:0]  pair_phase;
  logic [3:0]              pair_sequence;
  logic [2:0]              pair_slot;

  // intake
  logic [4:0] release_group;
  logic [4:0] next_release_group;
  logic       intake_allowed;
  logic       beat_accept;

  // A beat of the next row may overwrite its columns once the front has
  // issued every group that reads them.
  always_comb begin
    next_release_group = '0;
    for (int beat = 0; beat < BEATS; beat++)
      if (intake_beat == 5'(beat))
        next_release_group = 5'(release_of((beat + 1) % BEATS));
  end

  assign intake_allowed = intake_sequence == front_sequence || front_group > release_group;
  assign beat_ready = !intake_active || intake_allowed;
  assign beat_accept = beat_valid && intake_active && intake_allowed;

  // intake_select is intake_beat decoded, for the pixel row's beat gates
  always_ff @(posedge clk) begin
    if (rst)
      intake_select <= '0;
    else if (ref_start)
      intake_select <= BEATS'(1);
    else if (beat_accept)
      intake_select <= {intake_select[BEATS-2:0], intake_select[BEATS-1]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_active <= 1'b0;
    end else if (ref_start) begin
      intake_active <= 1'b1;
      intake_stripe <= '0;
      intake_row <= '0;
      intake_beat <= '0;
      intake_sequence <= '0;
      release_group <= 5'(release_of(0));
    end else if (beat_accept) begin
      release_group <= next_release_group;
      if (intake_beat == 5'(BEATS - 1)) begin
        intake_beat <= '0;
        intake_sequence <= intake_sequence + 4'd1;
        if (intake_row == last_row) begin
          intake_row <= '0;
          if (intake_stripe == last_stripe)
            intake_active <= 1'b0;
          else
            intake_stripe <= intake_stripe + 5'd1;
        end else begin
          intake_row <= intake_row + 11'd1;
        end
      end else begin
        intake_beat <= intake_beat + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tlast_error <= 1'b0;
    end else begin
      tlast_error <= beat_accept && (beat_last != (intake_beat == 5'(BEATS - 1)));
    end
  end

  logic [LANES+6:0][7:0] group_pixels;
  logic [LANES-1:0]      row_equal8;
  logic [LANES-1:0]      row_equal16;
  logic [LANES-1:0]      column_equal8;
  logic [LANES-1:0]      column_equal16;
  logic [LANES-1:0][31:0] row_hash;

  hme_pixel_row #(
    .LANES (LANES),
    .GROUPS(GROUPS)
  ) u_pixel_row (
    .clk           (clk),
    .core_clk      (core_clk),
    .hash_enable   (hash_enable),
    .test_mode     (test_mode),
    .beat_write    (beat_accept),
    .beat_index    (intake_beat),
    .beat_select   (intake_select),
    .beat_data     (beat_data),
    .first_row     (intake_row == 11'd0),
    .group_select  (front_select),
    .pixels        (group_pixels),
    .row_equal8    (row_equal8),
    .row_equal16   (row_equal16),
    .column_equal8 (column_equal8),
    .column_equal16(column_equal16)
  );

  hme_row_hash #(
    .LANES(LANES)
  ) u_row_hash (
    .pixels  (group_pixels),
    .row_hash(row_hash)
  );

  // front issue
  logic [4:0] need_beat;
  logic [4:0] window_step;
  logic       window_previous_row;
  logic       front_window_row;
  logic [4:0] next_need_beat;
  logic [4:0] next_window_step;
  logic       next_previous_row;
  logic       pixels_ready;
  logic       window_ready;
  logic       front_ready;
  logic       issue;

  always_comb begin
    next_need_beat = '0;
    next_window_step = '0;
    next_previous_row = 1'b0;
    for (int group = 0; group < GROUPS; group++)
      if (front_group == 5'(group)) begin
        next_need_beat = 5'(need_beat_of((group + 1) % GROUPS));
        next_window_step = 5'(window_step_of((group + 1) % GROUPS));
        next_previous_row = previous_row_of((group + 1) % GROUPS);
      end
  end

  assign pixels_ready = intake_sequence != front_sequence || intake_beat > need_beat;

  // The group's window entries must be free. The pair stage may still read
  // the last of them in the cycle of the issue, one cycle before the write.
  always_comb begin
    if (!front_window_row)
      window_ready = 1'b1;
    else if (window_previous_row)
      window_ready = pair_sequence == front_sequence || (pair_sequence == front_sequence - 4'd1 && pair_step >= window_step);
    else
      window_ready = pair_sequence == front_sequence && pair_step >= window_step;
  end

  assign front_ready = front_active && pixels_ready && window_ready;
  assign issue = front_ready && advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_active <= 1'b0;
    end else if (ref_start) begin
      front_active <= 1'b1;
      front_stripe <= '0;
      front_row <= '0;
      front_group <= '0;
      front_select <= GROUPS'(1);
      front_sequence <= '0;
      front_slot <= '0;
      front_window_row <= 1'b0;
      need_beat <= 5'(need_beat_of(0));
      window_step <= 5'(window_step_of(0));
      window_previous_row <= previous_row_of(0);
    end else if (issue) begin
      front_select <= {front_select[GROUPS-2:0], front_select[GROUPS-1]};
      need_beat <= next_need_beat;
      window_step <= next_window_step;
      window_previous_row <= next_previous_row;
      if (front_group == 5'(GROUPS - 1)) begin
        front_group <= '0;
        front_sequence <= front_sequence + 4'd1;
        if (front_row == last_row) begin
          front_row <= '0;
          front_slot <= '0;
          front_window_row <= 1'b0;
          if (front_stripe == last_stripe)
            front_active <= 1'b0;
          else
            front_stripe <= front_stripe + 5'd1;
        end else begin
          front_row <= front_row + 11'd1;
          front_slot <= (front_slot == 3'd6) ? 3'd0 : front_slot + 3'd1;
          front_window_row <= front_row >= 11'd6;
        end
      end else begin
        front_group <= front_group + 5'd1;
      end
    end
  end

  // state stage
  logic                   state_valid;
  logic [4:0]             state_group;
  logic [2:0]             state_slot;
  logic [3:0]             state_sequence;
  logic                   state_first_row;
  logic                   state_needed;
  logic [LANES-1:0][31:0] state_row_hash;
  logic [LANES-1:0]       state_row_equal8;
  logic [LANES-1:0]       state_row_equal16;
  logic [LANES-1:0]       state_column_equal8;
  logic [LANES-1:0]       state_column_equal16;

  always_ff @(posedge clk) begin
    if (rst || ref_start) begin
      state_valid <= 1'b0;
    end else if (advance) begin
      state_valid <= issue;
    end
  end

  // The pipeline's own gates take the ungated clock and the hash gate's
  // enable, so that no gate sits behind another in the clock tree.
  logic issue_clk;

  hme_clock_gate u_issue_gate (
    .clk        (core_clk),
    .enable     (hash_enable && issue),
    .test_enable(test_mode),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    state_group <= front_group;
    state_slot <= front_slot;
    state_sequence <= front_sequence;
    state_first_row <= front_row == 11'd0;
    state_needed <= front_window_row;
    state_row_hash <= row_hash;
    state_row_equal8 <= row_equal8;
    state_row_equal16 <= row_equal16;
    state_column_equal8 <= column_equal8;
    state_column_equal16 <= column_equal16;
  end

  always_ff @(posedge clk) begin
    if (ref_start) begin
      written_sequence <= '0;
      written_group <= '0;
    end else if (advance && state_valid) begin
      if (state_group == 5'(GROUPS - 1)) begin
        written_sequence <= state_sequence + 4'd1;
        written_group <= '0;
      end else begin
        written_sequence <= state_sequence;
        written_group <= state_group + 5'd1;
      end
    end
  end

  logic [LANES-1:0][31:0] block8_hash;
  logic [LANES-1:0]       block8_flat;
  logic [LANES-1:0]       block16_flat;
  logic [1:0][63:0]       row_rdata;
  logic [1:0][63:0]       pair_rdata;
  logic                   bist_we;
  logic                   bist_re;
  logic [6:0]             bist_macro_addr;
  logic [63:0]            bist_wdata;

  hme_block8_hash #(
    .LANES(LANES)
  ) u_block8_hash (
    .clk         (clk),
    .core_clk    (core_clk),
    .hash_enable (hash_enable),
    .advance     (advance),
    .mbist_en    (mbist_en),
    .test_mode   (test_mode),
    .issue_valid (issue),
    .issue_needed(front_window_row),
    .issue_group (front_group),
    .issue_slot  (front_slot),
    .state_valid (state_valid),
    .state_needed(state_needed),
    .first_row   (state_first_row),
    .state_group (state_group),
    .state_slot  (state_slot),
    .row_hash    (state_row_hash),
    .block_hash  (block8_hash),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_macro_addr),
    .bist_wdata  (bist_wdata),
    .macro_rdata (row_rdata)
  );

  hme_flat_detect #(
    .LANES(LANES)
  ) u_flat_detect (
    .core_clk      (core_clk),
    .hash_enable   (hash_enable),
    .test_mode     (test_mode),
    .advance       (advance),
    .state_valid   (state_valid),
    .first_row     (state_first_row),
    .row_equal8    (state_row_equal8),
    .row_equal16   (state_row_equal16),
    .column_equal8 (state_column_equal8),
    .column_equal16(state_column_equal16),
    .flat8         (block8_flat),
    .flat16        (block16_flat)
  );

  // pair issue
  logic [4:0] need_group;
  logic [4:0] next_need_group;
  logic       pair_window_row;
  logic       pair_block16_row;
  logic       pair_skip;
  logic       pair_row_complete;
  logic       pair_ready;
  logic       pair_go;
  logic       pair_row_done;

  always_comb begin
    next_need_group = '0;
    for (int step = 0; step < STEPS; step++)
      if (pair_step == 5'(step))
        next_need_group = 5'(need_group_of((step + 1) % STEPS));
  end

  // A start beat can cut short the row that the intake is taking, and no
  // block that reaches that row may be inserted. The pair stage therefore
  // takes a row only once the intake has all 20 of its beats.
  assign pair_row_complete = intake_sequence != pair_sequence;
  assign pair_skip = pair_active && !pair_window_row && written_sequence != pair_sequence;
  assign pair_ready = pair_active && pair_window_row && pair_row_complete
                    && (written_sequence != pair_sequence || written_group > need_group);
  assign pair_go = pair_ready && advance;
  assign pair_row_done = advance && (pair_skip || (pair_ready && pair_step == 5'(STEPS - 1)));

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_active <= 1'b0;
    end else if (ref_start) begin
      pair_active <= 1'b1;
      pair_stripe <= '0;
      pair_row <= '0;
      pair_step <= '0;
      pair_phase <= READ_PHASES'(1);
      pair_sequence <= '0;
      pair_slot <= '0;
      pair_window_row <= 1'b0;
      pair_block16_row <= 1'b0;
      need_group <= 5'(need_group_of(0));
    end else if (pair_row_done) begin
      pair_step <= '0;
      pair_phase <= READ_PHASES'(1);
      need_group <= 5'(need_group_of(0));
      pair_sequence <= pair_sequence + 4'd1;
      if (pair_row == last_row) begin
        pair_row <= '0;
        pair_slot <= '0;
        pair_window_row <= 1'b0;
        pair_block16_row <= 1'b0;
        if (pair_stripe == last_stripe)
          pair_active <= 1'b0;
        else
          pair_stripe <= pair_stripe + 5'd1;
      end else begin
        pair_row <= pair_row + 11'd1;
        pair_window_row <= pair_row >= 11'd6;
        pair_block16_row <= pair_row >= 11'd14;
        if (pair_window_row)
          pair_slot <= pair_slot + 3'd1;
      end
    end else if (pair_go) begin
      pair_step <= pair_step + 5'd1;
      need_group <= next_need_group;
      pair_phase <= {pair_phase[READ_PHASES-2:0], pair_phase[READ_PHASES-1]};
    end
  end

  // block16 stage
  logic                   block_valid;
  logic                   block_needed;
  logic                   block_last;
  logic [4:0]             block_step;
  logic [2:0]             block_slot;
  logic [P-1:0][10:0]     block_x;
  logic [10:0]            block_y8;
  logic [10:0]            block_y16;
  logic [P-1:0]           block_exists8;
  logic [P-1:0]           block_exists16;
  logic [P-1:0][31:0]     block8_key;
  logic [P-1:0][31:0]     block16_key;
  logic [P-1:0]           block8_is_flat;
  logic [P-1:0]           block16_is_flat;

  always_ff @(posedge clk) begin
    if (rst || ref_start) begin
      block_valid <= 1'b0;
      block_last <= 1'b0;
    end else if (advance) begin
      block_valid <= pair_go;
      block_last <= pair_go && pair_step == 5'(STEPS - 1) && pair_row == last_row && pair_stripe == last_stripe;
    end
  end

  logic pair_clk;

  hme_clock_gate u_pair_gate (
    .clk        (core_clk),
    .enable     (hash_enable && pair_go),
    .test_enable(test_mode),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    block_needed <= pair_block16_row;
    block_step <= pair_step;
    block_slot <= pair_slot;
    block_y8 <= pair_row - 11'd7;
    block_y16 <= pair_row - 11'd15;
    for (int lane = 0; lane < P; lane++) begin
      block_x[lane] <= {pair_stripe, 6'd0} + 11'(P) * 11'(pair_step) + 11'(lane);
      block_exists8[lane] <= 7'(P) * 7'(pair_step) + 7'(lane) < 7'd64 && {1'b0, pair_stripe, 6'd0} + 12'(P) * 12'(pair_step) + 12'(lane) <= limit8;
      block_exists16[lane] <= 7'(P) * 7'(pair_step) + 7'(lane) < 7'd64 && {1'b0, pair_stripe, 6'd0} + 12'(P) * 12'(pair_step) + 12'(lane) <= limit16 && pair_block16_row;
    end
  end

  hme_block16_hash #(
    .POSITIONS_PER_CYCLE(P)
  ) u_block16_hash (
    .clk          (clk),
    .core_clk     (core_clk),
    .hash_enable  (hash_enable),
    .advance      (advance),
    .mbist_en     (mbist_en),
    .test_mode    (test_mode),
    .window_write (advance && state_valid && state_needed),
    .window_group (state_group),
    .window_hash  (block8_hash),
    .window_flat8 (block8_flat),
    .window_flat16(block16_flat),
    .issue_valid  (pair_go),
    .issue_needed (pair_block16_row),
    .issue_step   (pair_step),
    .issue_phase  (pair_phase),
    .issue_slot   (pair_slot),
    .pair_valid   (block_valid),
    .pair_needed  (block_needed),
    .pair_step    (block_step),
    .pair_slot    (block_slot),
    .block8       (block8_key),
    .block16      (block16_key),
    .flat8        (block8_is_flat),
    .flat16       (block16_is_flat),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_macro_addr),
    .bist_wdata   (bist_wdata),
    .macro_rdata  (pair_rdata)
  );

  // Insertion group, lanes 0 to P-1 for 8x8 and P to 2P-1 for 16x16 at the
  // same x. A lane is valid through ins_target, one bit for the slice of its
  // key (bits 1:0), so the distributor's slice selects come from flip-flops.
  // out_occupied has its own flip-flop, because advance must not wait for the
  // wide fanout of ins_target.
  assign advance = !out_occupied || ins_ready;

  always_ff @(posedge clk) begin
    if (rst || ref_start) begin
      ins_target <= '0;
      flat <= '0;
      out_occupied <= 1'b0;
      out_last <= 1'b0;
    end else if (advance) begin
      out_occupied <= block_valid && (|block_exists8 || |block_exists16);
      for (int lane = 0; lane < P; lane++) begin
        flat[lane] <= block_valid && block_exists8[lane] && block8_is_flat[lane];
        flat[P+lane] <= block_valid && block_exists16[lane] && block16_is_flat[lane];
        for (int slice = 0; slice < 4; slice++) begin
          ins_target[lane][slice] <= block_valid && block_exists8[lane] && !block8_is_flat[lane] && block8_key[lane][1:0] == 2'(slice);
          ins_target[P+lane][slice] <= block_valid && block_exists16[lane] && !block16_is_flat[lane] && block16_key[lane][1:0] == 2'(slice);
        end
      end
      out_last <= block_last;
    end
  end

  logic out_clk;

  hme_clock_gate u_out_gate (
    .clk        (core_clk),
    .enable     (hash_enable && advance && block_valid),
    .test_enable(test_mode),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int lane = 0; lane < P; lane++) begin
      ins_key[lane] <= block8_key[lane];
      ins_key[P+lane] <= block16_key[lane];
      ins_x[lane] <= block_x[lane];
      ins_x[P+lane] <= block_x[lane];
      ins_y[lane] <= block_y8;
      ins_y[P+lane] <= block_y16;
    end
  end

  // ins_code repeats key bits 27:2 for the distributor's recent-key filter,
  // so the filter compares and the send muxes have their own flip-flops. It
  // is on the ungated clock with an enable, which also keeps synthesis from
  // merging it with ins_key.
  always_ff @(posedge clk) begin
    if (advance && block_valid) begin
      for (int lane = 0; lane < P; lane++) begin
        ins_code[lane] <= block8_key[lane][27:2];
        ins_code[P+lane] <= block16_key[lane][27:2];
      end
    end
  end

  for (genvar lane = 0; lane < P; lane++) begin : g_size
    assign ins_size[lane] = 1'b0;
    assign ins_size[P+lane] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_end <= 1'b0;
      busy <= 1'b0;
    end else begin
      ref_end <= out_last && advance;
      busy <= front_ready || state_valid || pair_ready || pair_skip || block_valid || out_occupied || out_last || beat_accept;
    end
  end

  hme_line_buffer_bist u_bist (
    .clk            (clk),
    .rst            (rst),
    .mbist_en       (mbist_en),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_background(bist_background),
    .bist_clear     (bist_clear),
    .macro_we       (bist_we),
    .macro_re       (bist_re),
    .macro_addr     (bist_macro_addr),
    .macro_wdata    (bist_wdata),
    .macro_rdata    ({pair_rdata, row_rdata}),
    .fail           (bist_fail)
  );

endmodule
