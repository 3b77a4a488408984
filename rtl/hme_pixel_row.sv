module hme_pixel_row #(
  parameter int LANES = 3,
  parameter int GROUPS = 24
) (
  input  logic                   clk,
  input  logic                   core_clk,
  input  logic                   hash_enable,
  input  logic                   test_mode,
  input  logic                   beat_write,
  input  logic [4:0]             beat_index,
  input  logic [19:0]            beat_select,
  input  logic [31:0]            beat_data,
  input  logic                   first_row,
  input  logic [GROUPS-1:0]      group_select,
  output logic [LANES+6:0][7:0]  pixels,
  output logic [LANES-1:0]       row_equal8,
  output logic [LANES-1:0]       row_equal16,
  output logic [LANES-1:0]       column_equal8,
  output logic [LANES-1:0]       column_equal16
);

  localparam int COLUMNS = 80;
  localparam int BEATS = COLUMNS / 4;

  logic [COLUMNS-1:0][7:0] pixel;
  logic [BEATS-1:0][31:0]  beat_pixels;
  logic [COLUMNS-2:0]      next_equal;
  logic [COLUMNS-1:0][3:0] vertical_run;
  logic [7:0]              last_byte;
  logic [3:0][7:0]         old_beat;
  logic [3:0][7:0]         new_beat;
  logic [3:0]              same_as_above;

  logic [LANES+13:0]       group_equal;
  logic [LANES+6:0]        group_run7;
  logic [LANES+14:0]       group_run15;

  assign new_beat = beat_data;

  // pixels of the row above
  always_comb begin
    old_beat = '0;
    for (int beat = 0; beat < BEATS; beat++)
      old_beat = old_beat | (beat_pixels[beat] & {32{beat_index == 5'(beat)}});
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_compare
    assign same_as_above[lane] = old_beat[lane] == new_beat[lane];
  end

  always_ff @(posedge clk) begin
    if (beat_write)
      last_byte <= new_beat[3];
  end

  // beat intake, one clock gate for the columns of each beat
  // The gate opens while its beat is the next one to arrive, from a
  // register, because the gates sit high in the clock tree and an enable
  // through the intake's compare missed their check (run r33). The columns
  // then take the beat only when it is written.
  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    logic beat_clk;

    hme_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (hash_enable && beat_select[beat]),
      .test_enable(test_mode),
      .gated_clk  (beat_clk)
    );

    logic [3:0][7:0] stored;
    logic [3:0][3:0] run;
    logic [3:1]      equal;

    always_ff @(posedge beat_clk) begin
      if (beat_write) begin
        stored <= new_beat;
        for (int lane = 0; lane < 4; lane++) begin
          if (first_row || !same_as_above[lane])
            run[lane] <= 4'd0;
          else if (run[lane] != 4'd15)
            run[lane] <= run[lane] + 4'd1;
        end
        for (int lane = 1; lane < 4; lane++)
          equal[lane] <= new_beat[lane-1] == new_beat[lane];
      end
    end

    assign beat_pixels[beat] = stored;
    for (genvar lane = 0; lane < 4; lane++) begin : g_column
      assign pixel[4*beat+lane] = stored[lane];
      assign vertical_run[4*beat+lane] = run[lane];
    end

    if (beat == 0) begin : g_first
      assign next_equal[2:0] = equal;
    end else begin : g_next
      logic across;

      // compared with the last pixel of the previous beat
      always_ff @(posedge beat_clk)
        if (beat_write)
          across <= last_byte == new_beat[0];

      assign next_equal[4*beat-1 +: 4] = {equal, across};
    end
  end

  // group read
  always_comb begin
    pixels = '0;
    group_equal = '0;
    group_run7 = '0;
    group_run15 = '0;
    for (int index = 0; index < GROUPS; index++) begin
      for (int offset = 0; offset < LANES + 7; offset++)
        pixels[offset] = pixels[offset] | (pixel[LANES*index + offset] & {8{group_select[index]}});
      for (int offset = 0; offset < LANES + 14; offset++)
        if (LANES*index + offset < COLUMNS - 1)
          group_equal[offset] = group_equal[offset] | (next_equal[LANES*index + offset] & group_select[index]);
      for (int offset = 0; offset < LANES + 7; offset++)
        group_run7[offset] = group_run7[offset] | (vertical_run[LANES*index + offset] >= 4'd7 && group_select[index]);
      for (int offset = 0; offset < LANES + 15; offset++)
        if (LANES*index + offset < COLUMNS)
          group_run15[offset] = group_run15[offset] | (vertical_run[LANES*index + offset] == 4'd15 && group_select[index]);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign row_equal8[lane] = &group_equal[lane +: 7];
    assign row_equal16[lane] = &group_equal[lane +: 15];
    assign column_equal8[lane] = &group_run7[lane +: 8];
    assign column_equal16[lane] = &group_run15[lane +: 16];
  end

endmodule
