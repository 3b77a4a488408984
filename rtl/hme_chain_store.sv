module hme_chain_store
  import hme_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    mbist_en,
  input  logic                    test_mode,

  input  logic                    query_valid,
  input  logic [NODE_BITS-1:0]    query_node,
  input  logic [TAG_BITS-1:0]     query_tag,
  input  logic                    query_size,
  input  logic [SLOTS-1:0]        query_live,

  input  logic                    insert_read,
  input  logic                    insert_write,
  input  logic                    insert_allocate,
  input  logic [NODE_BITS-1:0]    insert_node,
  input  logic [TAG_BITS-1:0]     insert_tag,
  input  logic                    insert_size,
  input  logic [SLOTS-1:0]        insert_mask,
  output logic                    insert_read_grant,
  output logic                    insert_write_grant,

  input  logic [BANKS-1:0]                        bank_request,
  input  logic [BANKS-1:0][NODE_BITS-1:0]         bank_link,
  input  logic [BANKS-1:0][ENTRY_SLOT_LSB+1:0]    bank_key,
  output logic [BANKS-1:0]                        bank_grant,

  input  logic                    data_load,
  input  logic                    data_from_read,
  input  logic [WAYS-1:0]         data_put_way,
  input  logic [WAYS-1:0]         data_clear_way,
  input  logic                    data_set_link,
  input  logic [ENTRY_BITS-1:0]   data_entry,

  input  logic                    clear_start,
  input  logic                    scrub_start,
  input  logic [1:0]              scrub_slot,
  output logic                    busy,
  output logic [8:0]              node_progress,
  output logic [255:0]            free_map,
  output logic                    any_free,
  output logic [NODE_BITS-1:0]    lowest_free,

  output logic                    result_query,
  output logic                    result_insert,
  output logic                    result_bank,
  output logic [2:0]              result_owner,
  output logic [WAYS-1:0]         way_hit,
  output logic [WAYS-1:0]         way_match,
  output logic [WAYS-1:0]         way_empty,
  output logic [127:0]            read_word,

  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic [7:0]              bist_addr,
  input  logic [63:0]             bist_wdata,
  input  logic                    bist_check,
  input  logic [1:0]              bist_expected,
  input  logic                    bist_clear,
  output logic [1:0]              bist_fail
);

  logic                    access_valid;
  logic                    access_write;
  logic                    access_query;
  logic                    access_insert;
  logic                    access_bank;
  logic [2:0]              access_owner;
  logic [NODE_BITS-1:0]    access_node;
  logic [TAG_BITS-1:0]     access_tag;
  logic                    access_size;
  logic [SLOTS-1:0]        access_mask;
  logic                    address_valid;
  logic                    address_write;
  logic                    address_query;
  logic                    address_insert;
  logic                    address_bank;
  logic [2:0]              address_owner;
  logic [NODE_BITS-1:0]    address_node;
  logic [TAG_BITS-1:0]     address_tag;
  logic                    address_size;
  logic [SLOTS-1:0]        address_mask;
  logic [127:0]            write_word;
  logic                    macro_query;
  logic                    macro_insert;
  logic                    macro_bank;
  logic [2:0]              macro_owner;
  logic                    bank_found;
  logic [BANKS-1:0]        bank_choice;
  logic [NODE_BITS-1:0]    chosen_link;
  logic [ENTRY_SLOT_LSB+1:0] chosen_key;
  logic [2:0]              bank_chosen;
  logic [TAG_BITS-1:0]     macro_tag;
  logic                    macro_size;
  logic [SLOTS-1:0]        macro_mask;
  logic [127:0]            ram_rdata;
  logic [WAYS-1:0]         compare_hit;
  logic [WAYS-1:0]         compare_match;
  logic [WAYS-1:0]         compare_empty;
  logic [127:0]            merged_word;
  logic                    merge_load;
  logic                    merge_from_read;
  logic [WAYS-1:0]         merge_put_way;
  logic [WAYS-1:0]         merge_clear_way;
  logic                    merge_set_link;
  logic [7:0]              sweep_word;
  logic                    sweep_clear_write;
  logic                    sweep_read;
  logic                    sweep_result;
  logic [7:0]              sweep_result_word;
  logic                    sweep_write_back;
  logic                    sweep_access;
  logic                    sweep_clearing;
  logic                    node_emptied;
  logic [SLOTS-1:0]        scrub_mask;
  logic [8:0]              sweep_progress;
  logic [15:0]             group_free;
  logic [15:0][3:0]        group_lowest;
  logic [3:0]              first_group;

  // node pass of a scrub: free nodes left empty, write back the others that changed
  assign scrub_mask = SLOTS'(1) << scrub_slot;
  assign node_emptied = &(way_empty | way_match);

  hme_sweep u_sweep (
    .clk          (clk),
    .rst          (rst),
    .clear_start  (clear_start),
    .scrub_start  (scrub_start),
    .scrub_first  (8'd1),
    .port_free    (!query_valid),
    .skip         (free_map[sweep_word]),
    .result_write (|way_match && !node_emptied),
    .result_retry (1'b0),
    .word         (sweep_word),
    .clear_write  (sweep_clear_write),
    .scrub_read   (sweep_read),
    .result_valid (sweep_result),
    .result_word  (sweep_result_word),
    .write_back   (sweep_write_back),
    .progress     (sweep_progress),
    .clearing     (sweep_clearing),
    .busy         (busy)
  );

  assign sweep_access = sweep_clear_write || sweep_write_back || sweep_read;

  // progress only rises during a node pass, so a copy a cycle old is safe for the bank passes
  always_ff @(posedge clk) begin
    node_progress <= sweep_progress;
  end

  // queries first, then clear or scrub, then the slow path, then node reads of the banks in turn
  assign insert_write_grant = insert_write && !query_valid && !sweep_access;
  assign insert_read_grant = insert_read && !query_valid && !sweep_access && !insert_write;

  hme_round_robin #(
    .COUNT (BANKS)
  ) u_bank_choice (
    .clk     (clk),
    .rst     (rst),
    .request (bank_request),
    .advance (bank_grant != '0),
    .grant   (bank_choice),
    .index   (bank_chosen),
    .found   (bank_found)
  );

  assign chosen_link = bank_link[bank_chosen];
  assign chosen_key = bank_key[bank_chosen];
  assign bank_grant = !query_valid && !sweep_access && !insert_write && !insert_read ? bank_choice : '0;


  always_comb begin
    access_valid = 1'b1;
    access_write = 1'b0;
    access_query = 1'b0;
    access_insert = 1'b0;
    access_bank = 1'b0;
    access_owner = bank_chosen;
    access_node = insert_node;
    access_tag = insert_tag;
    access_size = insert_size;
    access_mask = insert_mask;
    if (query_valid) begin
      access_query = 1'b1;
      access_node = query_node;
      access_tag = query_tag;
      access_size = query_size;
      access_mask = query_live;
    end else if (sweep_clear_write) begin
      access_write = 1'b1;
      access_node = sweep_word;
    end else if (sweep_write_back) begin
      access_write = 1'b1;
      access_node = sweep_result_word;
    end else if (sweep_read) begin
      access_node = sweep_word;
      access_mask = scrub_mask;
    end else if (insert_write) begin
      access_write = 1'b1;
    end else if (insert_read) begin
      access_insert = 1'b1;
    end else if (bank_found) begin
      access_bank = 1'b1;
      access_node = chosen_link;
      access_tag = chosen_key[TAG_BITS-1:0];
      access_size = chosen_key[ENTRY_SIZE_BIT];
      access_mask = SLOTS'(1) << chosen_key[ENTRY_SLOT_LSB +: 2];
    end else begin
      access_valid = 1'b0;
    end
  end

  // node address register
  always_ff @(posedge clk) begin
    if (rst) begin
      address_valid <= 1'b0;
      address_query <= 1'b0;
      address_insert <= 1'b0;
      address_bank <= 1'b0;
    end else begin
      address_valid <= access_valid;
      address_query <= access_query;
      address_insert <= access_insert;
      address_bank <= access_bank;
    end
  end

  always_ff @(posedge clk) begin
    address_write <= access_write;
    address_node <= access_node;
    address_tag <= access_tag;
    address_size <= access_size;
    address_mask <= access_mask;
    address_owner <= access_owner;
  end

  // write data register
  always_comb begin
    merge_load = data_load;
    merge_from_read = data_from_read;
    merge_put_way = data_put_way;
    merge_clear_way = data_clear_way;
    merge_set_link = data_set_link;
    if (sweep_clearing) begin
      merge_load = 1'b1;
      merge_put_way = '0;
      merge_clear_way = '1;
      merge_set_link = 1'b1;
    end else if (sweep_result) begin
      merge_load = 1'b1;
      merge_from_read = 1'b1;
      merge_put_way = '0;
      merge_clear_way = way_match;
      merge_set_link = 1'b0;
    end
  end

  hme_word_merge u_merge (
    .base      (merge_from_read ? read_word : write_word),
    .put_way   (merge_put_way),
    .clear_way (merge_clear_way),
    .set_link  (merge_set_link),
    .link      ('0),
    .entry     (data_entry),
    .word      (merged_word)
  );

  always_ff @(posedge clk) begin
    if (merge_load)
      write_word <= merged_word;
  end

  // both macros at one address hold one node
  hme_ram_256x64 u_ram_low (
    .clk        (clk),
    .mbist_en   (mbist_en),
    .test_mode  (test_mode),
    .ce         (address_valid),
    .we         (address_write),
    .addr       (address_node),
    .wdata      (write_word[63:0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (ram_rdata[63:0])
  );

  hme_ram_256x64 u_ram_high (
    .clk        (clk),
    .mbist_en   (mbist_en),
    .test_mode  (test_mode),
    .ce         (address_valid),
    .we         (address_write),
    .addr       (address_node),
    .wdata      (write_word[127:64]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (ram_rdata[127:64])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_query <= 1'b0;
      macro_insert <= 1'b0;
      macro_bank <= 1'b0;
    end else begin
      macro_query <= address_query;
      macro_insert <= address_insert;
      macro_bank <= address_bank;
    end
  end

  always_ff @(posedge clk) begin
    macro_tag <= address_tag;
    macro_size <= address_size;
    macro_mask <= address_mask;
    macro_owner <= address_owner;
  end

  // node way-hit register
  hme_way_compare u_compare (
    .ways  (ram_rdata[WAYS*ENTRY_BITS-1:0]),
    .tag   (macro_tag),
    .size  (macro_size),
    .mask  (macro_mask),
    .hit   (compare_hit),
    .match (compare_match),
    .empty (compare_empty)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      result_query <= 1'b0;
      result_insert <= 1'b0;
      result_bank <= 1'b0;
    end else begin
      result_query <= macro_query;
      result_insert <= macro_insert;
      result_bank <= macro_bank;
    end
  end

  always_ff @(posedge clk) begin
    result_owner <= macro_owner;
  end

  always_ff @(posedge clk) begin
    way_hit <= compare_hit;
    way_match <= compare_match;
    way_empty <= compare_empty;
    read_word <= ram_rdata;
  end

  // free node map, node 0 is never free
  always_ff @(posedge clk) begin
    if (rst || clear_start)
      free_map <= {{255{1'b1}}, 1'b0};
    else begin
      if (insert_write_grant && insert_allocate)
        free_map[insert_node] <= 1'b0;
      if (sweep_result && node_emptied)
        free_map[sweep_result_word] <= 1'b1;
    end
  end

  // lowest free node, in two levels of sixteen
  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_free[group] = |free_map[16*group +: 16];
      group_lowest[group] = '0;
      for (int bit_index = 15; bit_index >= 0; bit_index--)
        if (free_map[16*group + bit_index])
          group_lowest[group] = 4'(bit_index);
    end
    first_group = '0;
    for (int group = 15; group >= 0; group--)
      if (group_free[group])
        first_group = 4'(group);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      any_free <= 1'b0;
      lowest_free <= '0;
    end else begin
      any_free <= |group_free;
      lowest_free <= {first_group, group_lowest[first_group]};
    end
  end

  // sticky fail bits
  for (genvar half = 0; half < 2; half++) begin : g_bist
    hme_bist_compare #(
      .WIDTH (64)
    ) u_bist_compare (
      .clk      (clk),
      .rst      (rst),
      .check    (bist_check),
      .expected (bist_expected),
      .clear    (bist_clear),
      .rdata    (ram_rdata[64*half +: 64]),
      .fail     (bist_fail[half])
    );
  end

endmodule
