module hme_slice
  import hme_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  input  logic [1:0]     ins_valid,
  input  logic [21:0]    ins_bucket,
  input  logic [79:0]    ins_entry,

  input  logic           qry_valid,
  input  logic [2:0]     qry_id,
  input  logic [10:0]    qry_bucket,
  input  logic [14:0]    qry_tag,
  input  logic           qry_size,
  input  logic [3:0]     qry_live,

  output logic           rsp_valid,
  output logic [2:0]     rsp_id,
  output logic [2:0]     rsp_count,
  output logic [143:0]   rsp_data,

  input  logic           ctl_scrub,
  input  logic [1:0]     ctl_slot,
  output logic           ctl_busy,
  output logic [1:0]     ctl_retire,
  output logic [3:0]     ctl_cause,

  input  logic           bist_valid,
  input  logic           bist_write,
  input  logic [7:0]     bist_addr,
  input  logic           bist_data,
  input  logic           bist_background,
  input  logic           bist_clear,
  output logic [9:0]     bist_fail,

  input  logic           mbist_en,
  input  logic           test_mode,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]     scan_out
);

  logic                                 rst_q;
  logic [1:0]                           ins_valid_q;
  logic [2*BUCKET_BITS-1:0]             ins_bucket_q;
  logic [2*ENTRY_BITS-1:0]              ins_entry_q;
  logic                                 qry_valid_q;
  logic [QUERY_ID_BITS-1:0]             qry_id_q;
  logic [BUCKET_BITS-1:0]               qry_bucket_q;
  logic [TAG_BITS-1:0]                  qry_tag_q;
  logic                                 qry_size_q;
  logic [SLOTS-1:0]                     qry_live_q;

  logic                                 collar_ce;
  logic                                 collar_we;
  logic [7:0]                           collar_addr;
  logic [127:0]                         collar_wdata;
  logic                                 bist_check;
  logic [1:0]                           bist_expected;
  logic                                 bist_clear_q;

  logic                                 clear_start;
  logic                                 scrub_start;
  logic [1:0]                           scrub_slot;
  logic [SLOTS-1:0]                     scrub_mask;
  logic [SLOTS-1:0][1:0]                slot_rank;
  logic                                 sweep_busy;
  logic                                 queue_empty;

  logic [1:0]                           drop;
  logic [3:0]                           drop_cause;
  logic [BANKS-1:0]                     bank_ready;
  logic [1:0]                           dispatch_valid;
  logic [1:0][2:0]                      dispatch_bank;
  logic [1:0][3:0]                      dispatch_id;
  logic [1:0][WORD_BITS-1:0]            dispatch_word;
  logic [1:0][ENTRY_BITS-1:0]           dispatch_entry;

  logic [BANKS-1:0]                     bank_dispatch;
  logic [BANKS-1:0]                     bank_query;
  logic [BANKS-1:0][WAYS-1:0]           way_hit;
  logic [BANKS-1:0][WAYS-1:0]           way_match;
  logic [BANKS-1:0][WAYS-1:0]           way_empty;
  logic [BANKS-1:0][127:0]              read_word;
  logic [BANKS-1:0]                     bank_sweep_busy;
  logic [BANKS-1:0]                     bank_fail;
  logic [BANKS-1:0]                     lookup_request;
  logic [BANKS-1:0][NODE_BITS-1:0]      lookup_link;
  logic [BANKS-1:0]                     lookup_ready;
  logic [BANKS-1:0]                     lookup_free;

  logic [BANKS-1:0]                     early_retire;
  logic [BANKS-1:0][1:0]                early_cause;
  logic [BANKS-1:0][3:0]                early_id;
  logic [BANKS-1:0]                     late_retire;
  logic [BANKS-1:0][1:0]                late_cause;
  logic [BANKS-1:0][3:0]                late_id;
  logic [BANKS-1:0]                     replay;
  logic [BANKS-1:0][3:0]                replay_id;

  logic [BANKS-1:0]                     node_request;
  logic [BANKS-1:0][NODE_BITS-1:0]      node_link;
  logic [BANKS-1:0][ENTRY_SLOT_LSB+1:0] node_key;
  logic [BANKS-1:0]                     node_grant;
  logic                                 node_result_bank;
  logic [2:0]                           node_result_owner;
  logic [BANKS-1:0]                     slow_request;
  logic [BANKS-1:0][ENTRY_BITS-1:0]     slow_entry;
  logic [BANKS-1:0][WAYS-1:0]           slow_empty;
  logic [BANKS-1:0][2*WAYS-1:0]         slow_slots;
  logic [BANKS-1:0][NODE_BITS-1:0]      slow_link;
  logic                                 result_valid;
  logic [2:0]                           result_bank;
  logic                                 result_finish;
  logic [1:0]                           result_cause;
  logic [WAYS-1:0]                      result_put_way;
  logic                                 result_set_link;
  logic [NODE_BITS-1:0]                 result_link;

  logic                                 node_query;
  logic [NODE_BITS-1:0]                 node_query_address;
  logic [TAG_BITS-1:0]                  node_query_tag;
  logic                                 node_query_size;
  logic [SLOTS-1:0]                     node_query_live;
  logic                                 node_read;
  logic                                 node_write;
  logic                                 node_allocate;
  logic [NODE_BITS-1:0]                 node_address;
  logic [TAG_BITS-1:0]                  node_tag;
  logic                                 node_size;
  logic [SLOTS-1:0]                     node_mask;
  logic                                 node_read_grant;
  logic                                 node_write_grant;
  logic                                 node_data_load;
  logic                                 node_data_from_read;
  logic [WAYS-1:0]                      node_data_put_way;
  logic [WAYS-1:0]                      node_data_clear_way;
  logic                                 node_data_set_link;
  logic [ENTRY_BITS-1:0]                node_data_entry;
  logic                                 chain_busy;
  logic [8:0]                           node_progress;
  logic [255:0]                         free_map;
  logic                                 any_free;
  logic [NODE_BITS-1:0]                 lowest_free;
  logic                                 node_result_query;
  logic                                 node_result_insert;
  logic [WAYS-1:0]                      node_hit;
  logic [WAYS-1:0]                      node_match;
  logic [WAYS-1:0]                      node_empty;
  logic [127:0]                         node_word;
  logic [1:0]                           chain_fail;

  // input registers
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ins_valid_q <= '0;
      qry_valid_q <= 1'b0;
    end else begin
      ins_valid_q <= ins_valid;
      qry_valid_q <= qry_valid;
    end
  end

  always_ff @(posedge clk) begin
    ins_bucket_q <= ins_bucket;
    ins_entry_q <= ins_entry;
    qry_id_q <= qry_id;
    qry_bucket_q <= qry_bucket;
    qry_tag_q <= qry_tag;
    qry_size_q <= qry_size;
    qry_live_q <= qry_live;
  end

  hme_slice_bist u_bist (
    .clk             (clk),
    .rst             (rst_q),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_background (bist_background),
    .bist_clear      (bist_clear),
    .collar_ce       (collar_ce),
    .collar_we       (collar_we),
    .collar_addr     (collar_addr),
    .collar_wdata    (collar_wdata),
    .check           (bist_check),
    .expected        (bist_expected),
    .clear           (bist_clear_q)
  );

  // clear and scrub sequencing
  hme_scrub_control u_scrub (
    .clk         (clk),
    .rst         (rst_q),
    .mbist_en    (mbist_en),
    .ctl_scrub   (ctl_scrub),
    .ctl_slot    (ctl_slot),
    .insert_idle (queue_empty),
    .sweep_busy  (sweep_busy),
    .clear_start (clear_start),
    .scrub_start (scrub_start),
    .scrub_slot  (scrub_slot),
    .slot_rank   (slot_rank),
    .ctl_busy    (ctl_busy)
  );

  assign scrub_mask = SLOTS'(1) << scrub_slot;
  assign sweep_busy = |bank_sweep_busy || chain_busy;

  // insertion queue
  hme_insert_queue u_queue (
    .clk            (clk),
    .rst            (rst_q),
    .in_valid       (ins_valid_q),
    .in_bucket      (ins_bucket_q),
    .in_entry       (ins_entry_q),
    .drop           (drop),
    .bank_ready     (bank_ready),
    .dispatch_valid (dispatch_valid),
    .dispatch_bank  (dispatch_bank),
    .dispatch_id    (dispatch_id),
    .dispatch_word  (dispatch_word),
    .dispatch_entry (dispatch_entry),
    .early_retire   (early_retire),
    .early_id       (early_id),
    .late_retire    (late_retire),
    .late_id        (late_id),
    .replay         (replay),
    .replay_id      (replay_id),
    .empty          (queue_empty)
  );

  // banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int HALF = bank / 4;

    logic                    port_free;
    logic                    sweep_clearing;
    logic [7:0]              sweep_word;
    logic                    sweep_clear_write;
    logic                    sweep_read;
    logic                    sweep_result;
    logic [7:0]              sweep_result_word;
    logic                    sweep_write_back;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0]              sweep_progress;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [NODE_BITS-1:0]    link;
    logic                    unlink;
    logic                    link_open;
    logic                    write_request;
    logic [WORD_BITS-1:0]    write_word;
    logic                    write_grant;
    logic                    access_valid;
    logic                    access_write;
    logic [WORD_BITS-1:0]    access_word;
    logic [TAG_BITS-1:0]     access_tag;
    logic                    access_size;
    logic [SLOTS-1:0]        access_mask;
    logic                    insert_load;
    logic                    insert_from_read;
    logic [WAYS-1:0]         insert_put_way;
    logic                    insert_set_link;
    logic [NODE_BITS-1:0]    insert_link;
    logic [ENTRY_BITS-1:0]   insert_entry;
    logic                    data_load;
    logic                    data_from_read;
    logic [WAYS-1:0]         data_put_way;
    logic [WAYS-1:0]         data_clear_way;
    logic                    data_set_link;

    assign bank_query[bank] = qry_valid_q && qry_bucket_q[2:0] == 3'(bank);
    assign bank_dispatch[bank] = dispatch_valid[HALF] && dispatch_bank[HALF] == 3'(bank) && bank_ready[bank];

    // bank pass of a scrub: a link waits until the node pass has decided its node and the lookup has answered
    assign link = read_word[bank][LINK_LSB +: NODE_BITS];
    assign lookup_request[bank] = sweep_result && link != '0 && {1'b0, link} < node_progress;
    assign lookup_link[bank] = link;
    assign link_open = link != '0 && ({1'b0, link} >= node_progress || !lookup_ready[bank]);
    assign unlink = link != '0 && lookup_free[bank];

    hme_sweep u_sweep (
      .clk          (clk),
      .rst          (rst_q),
      .clear_start  (clear_start),
      .scrub_start  (scrub_start),
      .scrub_first  (8'd0),
      .port_free    (port_free),
      .skip         (1'b0),
      .result_write (|way_match[bank] || unlink),
      .result_retry (link_open),
      .word         (sweep_word),
      .clear_write  (sweep_clear_write),
      .scrub_read   (sweep_read),
      .result_valid (sweep_result),
      .result_word  (sweep_result_word),
      .write_back   (sweep_write_back),
      .progress     (sweep_progress),
      .clearing     (sweep_clearing),
      .busy         (bank_sweep_busy[bank])
    );

    hme_bank_scheduler u_scheduler (
      .query_valid        (bank_query[bank]),
      .query_word         (qry_bucket_q[BUCKET_BITS-1:3]),
      .query_tag          (qry_tag_q),
      .query_size         (qry_size_q),
      .query_live         (qry_live_q),
      .sweep_busy         (bank_sweep_busy[bank]),
      .sweep_clear_write  (sweep_clear_write),
      .sweep_write_back   (sweep_write_back),
      .sweep_read         (sweep_read),
      .sweep_word         (sweep_word),
      .sweep_result_word  (sweep_result_word),
      .sweep_mask         (scrub_mask),
      .insert_write       (write_request),
      .insert_write_word  (write_word),
      .insert_read        (bank_dispatch[bank]),
      .insert_read_word   (dispatch_word[HALF]),
      .insert_tag         (dispatch_entry[HALF][TAG_BITS-1:0]),
      .insert_size        (dispatch_entry[HALF][ENTRY_SIZE_BIT]),
      .insert_slot        (dispatch_entry[HALF][ENTRY_SLOT_LSB +: 2]),
      .port_free          (port_free),
      .insert_ready       (bank_ready[bank]),
      .insert_write_grant (write_grant),
      .access_valid       (access_valid),
      .access_write       (access_write),
      .access_word        (access_word),
      .access_tag         (access_tag),
      .access_size        (access_size),
      .access_mask        (access_mask)
    );

    hme_insert_context u_context (
      .clk             (clk),
      .rst             (rst_q),
      .dispatch_valid  (bank_dispatch[bank]),
      .dispatch_id     (dispatch_id[HALF]),
      .dispatch_word   (dispatch_word[HALF]),
      .dispatch_entry  (dispatch_entry[HALF]),
      .way_hit         (way_hit[bank]),
      .way_match       (way_match[bank]),
      .way_empty       (way_empty[bank]),
      .read_word       (read_word[bank]),
      .write_request   (write_request),
      .write_word      (write_word),
      .write_grant     (write_grant),
      .data_load       (insert_load),
      .data_from_read  (insert_from_read),
      .data_put_way    (insert_put_way),
      .data_set_link   (insert_set_link),
      .data_link       (insert_link),
      .data_entry      (insert_entry),
      .slot_rank       (slot_rank),
      .any_free        (any_free),
      .node_request    (node_request[bank]),
      .node_link       (node_link[bank]),
      .node_key        (node_key[bank]),
      .node_grant      (node_grant[bank]),
      .node_result     (node_result_bank && node_result_owner == 3'(bank)),
      .node_hit        (node_hit),
      .node_match      (node_match),
      .slow_request    (slow_request[bank]),
      .slow_entry      (slow_entry[bank]),
      .slow_empty      (slow_empty[bank]),
      .slow_slots      (slow_slots[bank]),
      .slow_link       (slow_link[bank]),
      .result_valid    (result_valid && result_bank == 3'(bank)),
      .result_finish   (result_finish),
      .result_cause    (result_cause),
      .result_put_way  (result_put_way),
      .result_set_link (result_set_link),
      .result_link     (result_link),
      .early_retire    (early_retire[bank]),
      .early_cause     (early_cause[bank]),
      .early_id        (early_id[bank]),
      .late_retire     (late_retire[bank]),
      .late_cause      (late_cause[bank]),
      .late_id         (late_id[bank]),
      .replay          (replay[bank]),
      .replay_id       (replay_id[bank])
    );

    // write data: the sweep owns the register while it runs
    always_comb begin
      data_load = insert_load;
      data_from_read = insert_from_read;
      data_put_way = insert_put_way;
      data_clear_way = '0;
      data_set_link = insert_set_link;
      if (sweep_clearing) begin
        data_load = 1'b1;
        data_put_way = '0;
        data_clear_way = '1;
        data_set_link = 1'b1;
      end else if (sweep_result) begin
        data_load = 1'b1;
        data_from_read = 1'b1;
        data_put_way = '0;
        data_clear_way = way_match[bank];
        data_set_link = unlink;
      end
    end

    hme_bank_unit u_bank (
      .clk            (clk),
      .rst            (rst_q),
      .mbist_en       (mbist_en),
      .test_mode      (test_mode),
      .access_valid   (access_valid),
      .access_write   (access_write),
      .access_word    (access_word),
      .access_tag     (access_tag),
      .access_size    (access_size),
      .access_mask    (access_mask),
      .data_load      (data_load),
      .data_from_read (data_from_read),
      .data_put_way   (data_put_way),
      .data_clear_way (data_clear_way),
      .data_set_link  (data_set_link),
      .data_link      (sweep_busy ? '0 : insert_link),
      .data_entry     (insert_entry),
      .way_hit        (way_hit[bank]),
      .way_match      (way_match[bank]),
      .way_empty      (way_empty[bank]),
      .read_word      (read_word[bank]),
      .bist_ce        (collar_ce),
      .bist_we        (collar_we),
      .bist_addr      (collar_addr),
      .bist_wdata     (collar_wdata),
      .bist_check     (bist_check),
      .bist_expected  (bist_expected),
      .bist_clear     (bist_clear_q),
      .bist_fail      (bank_fail[bank])
    );
  end

  hme_link_lookup u_lookup (
    .clk         (clk),
    .rst         (rst_q),
    .scrub_start (scrub_start),
    .free_map    (free_map),
    .request     (lookup_request),
    .link        (lookup_link),
    .ready       (lookup_ready),
    .free        (lookup_free)
  );

  // slow path and chain store
  hme_insert_control u_insert (
    .clk              (clk),
    .rst              (rst_q),
    .slow_request     (slow_request),
    .slow_entry       (slow_entry),
    .slow_empty       (slow_empty),
    .slow_slots       (slow_slots),
    .slow_link        (slow_link),
    .result_valid     (result_valid),
    .result_bank      (result_bank),
    .result_finish    (result_finish),
    .result_cause     (result_cause),
    .result_put_way   (result_put_way),
    .result_set_link  (result_set_link),
    .result_link      (result_link),
    .slot_rank        (slot_rank),
    .any_free         (any_free),
    .lowest_free      (lowest_free),
    .node_read        (node_read),
    .node_write       (node_write),
    .node_allocate    (node_allocate),
    .node_address     (node_address),
    .node_tag         (node_tag),
    .node_size        (node_size),
    .node_mask        (node_mask),
    .node_read_grant  (node_read_grant),
    .node_write_grant (node_write_grant),
    .node_result      (node_result_insert),
    .node_hit         (node_hit),
    .node_match       (node_match),
    .node_empty       (node_empty),
    .node_word        (node_word),
    .data_load        (node_data_load),
    .data_from_read   (node_data_from_read),
    .data_put_way     (node_data_put_way),
    .data_clear_way   (node_data_clear_way),
    .data_set_link    (node_data_set_link),
    .data_entry       (node_data_entry)
  );

  hme_chain_store u_chain (
    .clk                (clk),
    .rst                (rst_q),
    .mbist_en           (mbist_en),
    .test_mode          (test_mode),
    .query_valid        (node_query),
    .query_node         (node_query_address),
    .query_tag          (node_query_tag),
    .query_size         (node_query_size),
    .query_live         (node_query_live),
    .insert_read        (node_read),
    .insert_write       (node_write),
    .insert_allocate    (node_allocate),
    .insert_node        (node_address),
    .insert_tag         (node_tag),
    .insert_size        (node_size),
    .insert_mask        (node_mask),
    .insert_read_grant  (node_read_grant),
    .insert_write_grant (node_write_grant),
    .bank_request       (node_request),
    .bank_link          (node_link),
    .bank_key           (node_key),
    .bank_grant         (node_grant),
    .data_load          (node_data_load),
    .data_from_read     (node_data_from_read),
    .data_put_way       (node_data_put_way),
    .data_clear_way     (node_data_clear_way),
    .data_set_link      (node_data_set_link),
    .data_entry         (node_data_entry),
    .clear_start        (clear_start),
    .scrub_start        (scrub_start),
    .scrub_slot         (scrub_slot),
    .busy               (chain_busy),
    .node_progress      (node_progress),
    .free_map           (free_map),
    .any_free           (any_free),
    .lowest_free        (lowest_free),
    .result_query       (node_result_query),
    .result_insert      (node_result_insert),
    .result_bank        (node_result_bank),
    .result_owner       (node_result_owner),
    .way_hit            (node_hit),
    .way_match          (node_match),
    .way_empty          (node_empty),
    .read_word          (node_word),
    .bist_ce            (collar_ce),
    .bist_we            (collar_we),
    .bist_addr          (collar_addr),
    .bist_wdata         (collar_wdata[63:0]),
    .bist_check         (bist_check),
    .bist_expected      (bist_expected),
    .bist_clear         (bist_clear_q),
    .bist_fail          (chain_fail)
  );

  // query responses
  hme_slice_response u_response (
    .clk          (clk),
    .rst          (rst_q),
    .query_valid  (qry_valid_q),
    .query_id     (qry_id_q),
    .query_bank   (qry_bucket_q[2:0]),
    .query_tag    (qry_tag_q),
    .query_size   (qry_size_q),
    .query_live   (qry_live_q),
    .bank_hit     (way_hit),
    .bank_word    (read_word),
    .node_valid   (node_query),
    .node_address (node_query_address),
    .node_tag     (node_query_tag),
    .node_size    (node_query_size),
    .node_live    (node_query_live),
    .node_result  (node_result_query),
    .node_hit     (node_hit),
    .node_word    (node_word),
    .rsp_valid    (rsp_valid),
    .rsp_id       (rsp_id),
    .rsp_count    (rsp_count),
    .rsp_data     (rsp_data)
  );

  // retirement by outcome
  assign drop_cause = {CAUSE_DUPLICATE, CAUSE_DUPLICATE};

  hme_retire_count #(
    .SOURCES (2 + 2*BANKS)
  ) u_retire (
    .clk        (clk),
    .rst        (rst_q),
    .retire     ({late_retire, early_retire, drop}),
    .cause      ({late_cause, early_cause, drop_cause}),
    .ctl_retire (ctl_retire),
    .ctl_cause  (ctl_cause)
  );

  assign bist_fail = {chain_fail, bank_fail};
  assign scan_out = '0;

endmodule
