module hme_line_buffer #(
  parameter int LANES = 2,
  parameter int POSITIONS = 64
) (
  input  logic                   clk,
  input  logic                   advance,
  input  logic                   mbist_en,
  input  logic                   test_mode,
  input  logic                   read_valid,
  input  logic                   read_needed,
  input  logic [4:0]             read_group,
  input  logic [2:0]             read_slot,
  input  logic                   data_valid,
  input  logic                   data_needed,
  input  logic [4:0]             data_group,
  input  logic [2:0]             data_slot,
  input  logic [LANES-1:0][31:0] new_hash,
  output logic [LANES-1:0][31:0] old_hash,
  input  logic                   bist_we,
  input  logic                   bist_re,
  input  logic [6:0]             bist_addr,
  input  logic [63:0]            bist_wdata,
  output logic [1:0][63:0]       macro_rdata
);

  localparam int GROUPS = (POSITIONS + LANES - 1) / LANES;
  localparam int WORDS = POSITIONS / 2;
  localparam int ROW_WORDS = WORDS / 2;

  // Hash n of a row goes to word n/2. With three lanes, the middle word of a
  // group pair is shared, and the macros alternate so that every group reads
  // and writes each macro at most once.
  function automatic int macro_of(int word);
    if (LANES != 3)
      return word % 2;
    return ((word / 3) % 2) ^ ((word % 3 == 1) ? 1 : 0);
  endfunction

  function automatic int index_of(int word);
    int pair;
    int member;
    if (LANES != 3)
      return word / 2;
    pair = word / 3;
    member = word % 3;
    if (pair % 2 == 0)
      return 3 * (pair / 2) + ((member == 2) ? 1 : 0);
    return 3 * (pair / 2) + ((member == 0) ? 1 : 2);
  endfunction

  function automatic bit touches(int group, int word);
    return word < WORDS && 2 * word + 1 >= LANES * group && 2 * word < LANES * group + LANES;
  endfunction

  // a shared word is read by its first group and written by its second
  function automatic bit reads(int group, int word);
    return touches(group, word) && 2 * word >= LANES * group;
  endfunction

  function automatic bit writes(int group, int word);
    return touches(group, word) && 2 * word + 1 < LANES * group + LANES;
  endfunction

  logic [1:0]            issue_read;
  logic [9:0]            issue_index;
  logic [1:0]            data_read;
  logic [9:0]            data_read_index;
  logic [1:0]            data_write;
  logic [9:0]            data_write_index;
  logic [LANES-1:0][4:0] issue_old_select;
  logic [LANES-1:0][4:0] old_select;
  logic [11:0]           new_source;

  // access plan of the issuing group
  always_comb begin
    issue_read = '0;
    issue_index = '0;
    for (int group = 0; group < GROUPS; group++)
      for (int word = 0; word < WORDS; word++)
        if (read_group == 5'(group) && reads(group, word)) begin
          issue_read[macro_of(word)] = 1'b1;
          issue_index[5*macro_of(word) +: 5] = 5'(index_of(word));
        end
  end

  // The source of each lane's old hash is decoded at the issue and kept one
  // hot for the data stage, so the select is off the CRC path that follows.
  always_comb begin
    issue_old_select = '0;
    for (int group = 0; group < GROUPS; group++)
      if (read_group == 5'(group))
        for (int lane = 0; lane < LANES; lane++)
          if (reads(group, (LANES * group + lane) / 2))
            issue_old_select[lane][2 * macro_of((LANES * group + lane) / 2) + (LANES * group + lane) % 2] = 1'b1;
          else
            issue_old_select[lane][4] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (read_valid)
      old_select <= issue_old_select;
  end

  // access plan of the group in the data stage
  always_comb begin
    data_read = '0;
    data_read_index = '0;
    data_write = '0;
    data_write_index = '0;
    new_source = '0;
    for (int group = 0; group < GROUPS; group++)
      if (data_group == 5'(group)) begin
        for (int word = 0; word < WORDS; word++) begin
          if (reads(group, word)) begin
            data_read[macro_of(word)] = 1'b1;
            data_read_index[5*macro_of(word) +: 5] = 5'(index_of(word));
          end
          if (writes(group, word)) begin
            data_write[macro_of(word)] = 1'b1;
            data_write_index[5*macro_of(word) +: 5] = 5'(index_of(word));
            for (int half = 0; half < 2; half++)
              if (2 * word + half >= LANES * group)
                new_source[3*(2*macro_of(word)+half) +: 3] = 3'(2 * word + half - LANES * group);
              else
                new_source[3*(2*macro_of(word)+half) +: 3] = 3'd4;
          end
        end
      end
  end

  logic [31:0] held_old;
  logic [31:0] held_new;

  if (LANES % 2 == 1) begin : g_shared_word
    logic hold_source;

    always_comb begin
      hold_source = 1'b0;
      for (int group = 0; group < GROUPS; group++)
        for (int word = 0; word < WORDS; word++)
          if (data_group == 5'(group) && reads(group, word) && 2 * word + 1 >= LANES * group + LANES)
            hold_source = 1'(macro_of(word));
    end

    // the first group of a pair keeps the second group's old hash and its
    // own new hash for the shared word
    always_ff @(posedge clk) begin
      if (advance && data_valid && data_group[0] == 1'b0) begin
        held_old <= hold_source ? macro_rdata[1][63:32] : macro_rdata[0][63:32];
        held_new <= new_hash[LANES-1];
      end
    end
  end else begin : g_whole_words
    assign held_old = '0;
    assign held_new = '0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_old
    assign old_hash[lane] = ({32{old_select[lane][0]}} & macro_rdata[0][31:0])
                          | ({32{old_select[lane][1]}} & macro_rdata[0][63:32])
                          | ({32{old_select[lane][2]}} & macro_rdata[1][31:0])
                          | ({32{old_select[lane][3]}} & macro_rdata[1][63:32])
                          | ({32{old_select[lane][4]}} & held_old);
  end

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic        re;
    logic [6:0]  raddr;
    logic        we;
    logic [6:0]  waddr;
    logic [1:0][31:0] wdata;

    // A stalled data stage reads its words again, because the macro output is
    // valid only in the cycle after a read.
    assign re = (read_valid && read_needed && issue_read[macro]) || (!advance && data_valid && data_needed && data_read[macro]);
    assign raddr = read_valid ? 7'(read_slot * ROW_WORDS + issue_index[5*macro +: 5]) : 7'(data_slot * ROW_WORDS + data_read_index[5*macro +: 5]);
    assign we = advance && data_valid && data_write[macro];
    assign waddr = 7'(data_slot * ROW_WORDS + data_write_index[5*macro +: 5]);

    for (genvar half = 0; half < 2; half++) begin : g_half
      always_comb begin
        wdata[half] = held_new;
        for (int lane = 0; lane < LANES; lane++)
          if (new_source[3*(2*macro+half) +: 3] == 3'(lane))
            wdata[half] = new_hash[lane];
      end
    end

    hme_regfile_128x64 u_regfile (
      .clk       (clk),
      .mbist_en  (mbist_en),
      .test_mode (test_mode),
      .we        (we),
      .waddr     (waddr),
      .wdata     (wdata),
      .re        (re),
      .raddr     (raddr),
      .bist_we   (bist_we),
      .bist_re   (bist_re),
      .bist_waddr(bist_addr),
      .bist_raddr(bist_addr),
      .bist_wdata(bist_wdata),
      .rdata     (macro_rdata[macro])
    );
  end

endmodule
