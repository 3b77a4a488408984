`timescale 1ns/1ps

module hme_tb;

  import hme_tb_pkg::*;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ERROR_ADDRESS = 12'h00C;
  localparam logic [11:0] FRAME_ADDRESS = 12'h010;
  localparam logic [11:0] WRITTEN_ADDRESS = 12'h020;
  localparam logic [11:0] DUPLICATE_ADDRESS = 12'h024;
  localparam logic [11:0] CAP_ADDRESS = 12'h028;
  localparam logic [11:0] REPLACE_ADDRESS = 12'h02C;
  localparam logic [11:0] FLAT_ADDRESS = 12'h030;
  localparam logic [11:0] MBIST_CTRL_ADDRESS = 12'h040;
  localparam logic [11:0] MBIST_STATUS_ADDRESS = 12'h044;
  localparam logic [11:0] MBIST_FAIL0_ADDRESS = 12'h048;
  localparam logic [11:0] MBIST_FAIL1_ADDRESS = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h484D4501;
  localparam logic [31:0] FRAME_RESET = 32'h0438_0780;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int LATENCY = 9;
  localparam int NODE_LATENCY = 12;
  localparam int OUTSTANDING_LIMIT = 8;
  localparam int SCRUB_CYCLES = 256;

  // ports

  logic clk;
  logic rst_n;
  logic [31:0] s_pix_tdata;
  logic s_pix_tvalid;
  wire s_pix_tready;
  logic s_pix_tlast;
  logic s_pix_tuser;
  logic qry_valid;
  wire qry_ready;
  logic [31:0] qry_key;
  logic qry_size;
  wire cand_valid;
  logic cand_ready;
  wire [2:0] cand_count;
  wire [143:0] cand_data;
  wire s_axil_aclk;
  logic s_axil_aresetn;
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready;
  logic test_mode;
  logic scan_en;
  logic mbist_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  hme_top dut (.*);

  // run settings

  real period_ns;
  string test;
  longint watchdog_cycles;
  string waiting_for;
  bit failed;

  typedef struct {
    bit rst_n;
    bit pix_valid;
    bit pix_ready;
    bit qry_valid;
    bit qry_ready;
    bit [31:0] qry_key;
    bit qry_size;
    bit cand_valid;
    bit cand_ready;
    bit [2:0] cand_count;
    bit [143:0] cand_data;
    bit aclk;
    bit aresetn;
    bit awvalid;
    bit awready;
    bit wvalid;
    bit wready;
    bit bvalid;
    bit bready;
    bit [1:0] bresp;
    bit arvalid;
    bit arready;
    bit rvalid;
    bit rready;
    bit [31:0] rdata;
    bit [1:0] rresp;
    bit mbist_en;
    bit test_mode;
  } port_sample;

  port_sample sample;
  port_sample previous;
  port_sample axil_previous;

  longint cycle;
  event edge_done;
  bit checks_armed;

  bit pixel_fire;
  bit query_fire;
  bit cand_fire;
  bit axil_edge;
  bit aw_fire;
  bit w_fire;
  bit b_fire;
  bit ar_fire;
  bit r_fire;
  bit [1:0] b_response;
  bit [31:0] r_data;
  bit [1:0] r_response;
  longint last_axil_edge;
  longint release_edge;
  bit resume_pending;
  int reset_edges;
  bit axil_in_reset;
  int writes_pending;
  int reads_pending;

  // ready is allowed on the stream and query ports only after ENABLE was written
  bit ports_allowed;
  longint ports_forbidden_from;
  longint first_ready;

  // references and queries

  reference_frame references [$];
  query_record query_queue [$];
  query_record outstanding [$];
  query_record deferred [$];
  query_record presented_query;
  int epoch;
  int counter_base;
  int query_gap;
  int stream_gap;
  int stream_generation;
  int cand_random;
  int next_index;
  int census_hits [BUCKETS][SLOTS];
  int census_count;
  int candidates_checked;
  int answers_required;
  int answered_queries;

  // bucket layout: the reference held in each place (bank entries 0 to 2,
  // then node entries 0 to 2), or -1
  localparam int PLACES = 6;
  int layout_owner [BUCKETS][PLACES];
  int layout_slot [BUCKETS][PLACES];
  bit layout_linked [BUCKETS];
  int layout_nodes [4];
  bit layout_known [4];
  int layout_epoch;
  int orders_checked;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d, test %s)", reason, cycle, test);
    failed = 1;
    $finish;
  endfunction

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic void take_sample();
    previous = sample;
    sample.rst_n = rst_n;
    sample.pix_valid = s_pix_tvalid;
    sample.pix_ready = s_pix_tready;
    sample.qry_valid = qry_valid;
    sample.qry_ready = qry_ready;
    sample.qry_key = qry_key;
    sample.qry_size = qry_size;
    sample.cand_valid = cand_valid;
    sample.cand_ready = cand_ready;
    sample.cand_count = cand_count;
    sample.cand_data = cand_data;
    sample.aclk = s_axil_aclk;
    sample.aresetn = s_axil_aresetn;
    sample.awvalid = s_axil_awvalid;
    sample.awready = s_axil_awready;
    sample.wvalid = s_axil_wvalid;
    sample.wready = s_axil_wready;
    sample.bvalid = s_axil_bvalid;
    sample.bready = s_axil_bready;
    sample.bresp = s_axil_bresp;
    sample.arvalid = s_axil_arvalid;
    sample.arready = s_axil_arready;
    sample.rvalid = s_axil_rvalid;
    sample.rready = s_axil_rready;
    sample.rdata = s_axil_rdata;
    sample.rresp = s_axil_rresp;
    sample.mbist_en = mbist_en;
    sample.test_mode = test_mode;
    if (checks_armed)
      check_sample();
  endfunction

  function automatic void check_sample();
    if (sample.aclk)
      fail("s_axil_aclk is high while clk is low");

    // a core reset stops every port at once
    if (!sample.rst_n && (sample.pix_ready || sample.qry_ready || sample.cand_valid))
      fail($sformatf("port active in core reset (tready %0d, qry_ready %0d, cand_valid %0d)",
                     sample.pix_ready, sample.qry_ready, sample.cand_valid));
    if (axil_in_reset && (sample.awready || sample.wready || sample.bvalid || sample.arready || sample.rvalid))
      fail($sformatf("AXI4-Lite output high after s_axil_aclk sampled s_axil_aresetn low (awready %0d, wready %0d, bvalid %0d, arready %0d, rvalid %0d)",
                     sample.awready, sample.wready, sample.bvalid, sample.arready, sample.rvalid));

    if (sample.mbist_en && (sample.pix_ready || sample.qry_ready))
      fail("stream or query port ready in MBIST mode");
    if (!ports_allowed && (sample.pix_ready || sample.qry_ready))
      fail("stream or query port ready while ENABLE is clear");
    if (ports_forbidden_from != 0 && cycle >= ports_forbidden_from && (sample.pix_ready || sample.qry_ready))
      fail("stream or query port still ready two cycles after ENABLE was cleared");

    if (first_ready == 0 && (sample.pix_ready || sample.qry_ready))
      first_ready = cycle + 1;
    if (sample.qry_ready && outstanding.size() >= OUTSTANDING_LIMIT)
      fail("qry_ready high with eight queries outstanding");

    // a response waits unchanged for cand_ready
    if (previous.rst_n && sample.rst_n && previous.cand_valid && !previous.cand_ready) begin
      if (!sample.cand_valid)
        fail("cand_valid fell before cand_ready");
      if (sample.cand_count != previous.cand_count || sample.cand_data != previous.cand_data)
        fail("candidate response changed under backpressure");
    end
  endfunction

  function automatic void settle_edge();
    axil_edge = s_axil_aclk;
    pixel_fire = sample.pix_valid && sample.pix_ready;
    query_fire = sample.qry_valid && sample.qry_ready;
    cand_fire = sample.cand_valid && sample.cand_ready;
    aw_fire = 0;
    w_fire = 0;
    b_fire = 0;
    ar_fire = 0;
    r_fire = 0;

    reset_edges = sample.rst_n ? 0 : reset_edges + 1;
    if (checks_armed)
      check_axil_clock();

    if (query_fire)
      accept_query();
    if (cand_fire)
      accept_response();
    // In shift mode the AXI4-Lite registers carry chain data, so their
    // channels take no transfer and the next check starts from the sample.
    if (axil_edge && sample.test_mode)
      axil_previous = sample;
    else if (axil_edge)
      settle_axil();
  endfunction

  function automatic void check_axil_clock();
    if (axil_edge && !sample.test_mode && last_axil_edge == cycle - 1)
      fail("s_axil_aclk rose on two successive clk edges");
    if (axil_edge && reset_edges >= 2)
      fail("s_axil_aclk runs while the core is in reset");
    if (sample.rst_n && !previous.rst_n) begin
      release_edge = cycle;
      resume_pending = 1;
    end
    if (resume_pending && axil_edge)
      resume_pending = 0;
    if (resume_pending && cycle - release_edge >= 4)
      fail("s_axil_aclk did not resume within four cycles of the core reset release");
    if (axil_edge)
      last_axil_edge = cycle;
  endfunction

  function automatic void settle_axil();
    axil_in_reset = !sample.aresetn;
    if (!sample.aresetn) begin
      writes_pending = 0;
      reads_pending = 0;
      axil_previous = sample;
      return;
    end
    aw_fire = sample.awvalid && sample.awready;
    w_fire = sample.wvalid && sample.wready;
    b_fire = sample.bvalid && sample.bready;
    ar_fire = sample.arvalid && sample.arready;
    r_fire = sample.rvalid && sample.rready;
    if (aw_fire != w_fire)
      fail("AWREADY and WREADY were not given together");
    if (b_fire) begin
      b_response = sample.bresp;
      if (writes_pending == 0)
        fail("write response without a write");
      writes_pending--;
    end
    if (r_fire) begin
      r_data = sample.rdata;
      r_response = sample.rresp;
      if (reads_pending == 0)
        fail("read response without a read");
      reads_pending--;
    end
    if ((aw_fire || ar_fire) && (writes_pending + reads_pending > 0 || (aw_fire && ar_fire)))
      fail("AXI4-Lite request accepted while another is in service");
    if (aw_fire)
      writes_pending++;
    if (ar_fire)
      reads_pending++;

    // responses hold until taken
    if (axil_previous.aresetn && axil_previous.bvalid && !axil_previous.bready)
      if (!sample.bvalid || sample.bresp != axil_previous.bresp)
        fail("BVALID or BRESP changed before BREADY");
    if (axil_previous.aresetn && axil_previous.rvalid && !axil_previous.rready)
      if (!sample.rvalid || sample.rresp != axil_previous.rresp || sample.rdata != axil_previous.rdata)
        fail("RVALID, RRESP or RDATA changed before RREADY");
    axil_previous = sample;
  endfunction

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns / 4.0);
      settle_edge();
      ->edge_done;
      #(period_ns / 2.0);
      take_sample();
    end
  end

  task automatic tick(int count = 1);
    repeat (count) @(edge_done);
  endtask

  initial begin
    forever begin
      @(edge_done);
      if (cycle >= watchdog_cycles)
        fail($sformatf("watchdog after %0d cycles, waiting for %s", cycle, waiting_for));
    end
  end

  function automatic void accept_query();
    query_record query = presented_query;
    if (query == null || query.key != sample.qry_key || query.size != sample.qry_size)
      fail("query transfer that the bench did not present");
    query.transfer = cycle;
    query.epoch = epoch;
    outstanding.push_back(query);
  endfunction

  function automatic void accept_response();
    query_record query;
    string message;
    if (outstanding.size() == 0)
      fail("response without an outstanding query");
    query = outstanding.pop_front();
    query.count = sample.cand_count;
    query.data = sample.cand_data;
    query.answered = cycle;
    answered_queries++;
    case (check_response(query, message))
      0: ;
      1: deferred.push_back(query);
      default: fail(message);
    endcase
    if (query.label >= 0) begin
      for (int index = 0; index < query.count && index < CANDIDATES; index++)
        census_hits[query.label][query.data[24 * index + 22 +: 2]]++;
      census_count--;
    end
  endfunction

  // layout

  function automatic void layout_clear(int layout_for);
    foreach (layout_owner[bucket, place]) begin
      layout_owner[bucket][place] = -1;
      layout_slot[bucket][place] = -1;
    end
    foreach (layout_linked[bucket])
      layout_linked[bucket] = 0;
    layout_nodes = '{default: 0};
    layout_known = '{default: 1};
    layout_epoch = layout_for;
  endfunction

  // The scrub of the reference's slot, then one entry in every bucket that it
  // reached. Which buckets win the last free nodes of a slice is not fixed,
  // so a slice that runs short is no longer followed.
  function automatic void layout_reference(reference_frame frame);
    int demand [4] = '{default: 0};
    if (layout_epoch != frame.epoch)
      layout_clear(frame.epoch);

    // scrub
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      bit node_empty = 1;
      for (int place = 0; place < PLACES; place++)
        if (layout_slot[bucket][place] == frame.slot) begin
          layout_owner[bucket][place] = -1;
          layout_slot[bucket][place] = -1;
        end
      for (int place = 3; place < PLACES; place++)
        node_empty &= layout_owner[bucket][place] < 0;
      if (layout_linked[bucket] && node_empty) begin
        layout_linked[bucket] = 0;
        layout_nodes[key_slice(bucket)]--;
      end
    end

    // node demand
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      if (frame.codes[bucket].size() != 0 && !layout_linked[bucket] && layout_owner[bucket][0] >= 0 &&
          layout_owner[bucket][1] >= 0 && layout_owner[bucket][2] >= 0)
        demand[key_slice(bucket)]++;
    for (int slice = 0; slice < 4; slice++)
      if (layout_nodes[slice] + demand[slice] > NODES_PER_SLICE)
        layout_known[slice] = 0;

    // insertion
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      int slice = key_slice(bucket);
      int chosen = -1;
      if (frame.codes[bucket].size() == 0 || !layout_known[slice])
        continue;
      for (int place = 0; place < PLACES && chosen < 0; place++)
        if (layout_owner[bucket][place] < 0 && (place < 3 || layout_linked[bucket]))
          chosen = place;
      if (chosen < 0 && !layout_linked[bucket]) begin
        chosen = 3;
        layout_linked[bucket] = 1;
        layout_nodes[slice]++;
      end
      if (chosen < 0)
        layout_known[slice] = 0;
      else begin
        layout_owner[bucket][chosen] = frame.index;
        layout_slot[bucket][chosen] = frame.slot;
      end
    end
  endfunction

  // candidates leave in the order of their places, bank entries first
  function automatic bit placed_in_order(query_record query, int owners [CANDIDATES], output string message);
    int bucket = key_bucket(query.key);
    int previous = -1;
    message = "";
    if (query.epoch != layout_epoch || !layout_known[key_slice(query.key)])
      return 1;
    for (int index = 0; index < query.count; index++) begin
      int found = -1;
      for (int place = 0; place < PLACES; place++)
        if (layout_owner[bucket][place] == owners[index])
          found = place;

      // an entry since scrubbed or replaced leaves the order open
      if (found < 0)
        return 1;
      if (found <= previous) begin
        message = $sformatf("%0s query %08h sent at cycle %0d: candidate %0d (reference %0d) is held in place %0d, before the previous candidate's place %0d",
                            query.size ? "16x16" : "8x8", query.key, query.transfer, index, owners[index], found,
                            previous);
        return 0;
      end
      previous = found;
    end
    if (query.count > 1)
      orders_checked++;
    return 1;
  endfunction

  // the reference whose entries a query may see in a slot, or null
  function automatic reference_frame occupant(int slot, longint transfer, int query_epoch);
    reference_frame found = null;
    foreach (references[index]) begin
      reference_frame frame = references[index];
      if (frame.epoch == query_epoch && frame.slot == slot && frame.resumed != 0 && frame.resumed <= transfer)
        found = frame;
    end
    if (found == null || found.last_beat == 0 || found.last_beat >= transfer || found.hidden_until >= transfer)
      return null;
    return found;
  endfunction

  // a reference that must answer a query: done before the query, kept the
  // query's key alone in the bucket, not scrubbed, and not replaceable
  function automatic bit must_answer(reference_frame frame, query_record query);
    int bucket = key_bucket(query.key);
    int later = 0;
    if (frame.epoch != query.epoch || frame.slot < 0 || frame.done == 0 || frame.done >= query.transfer)
      return 0;
    if (frame.codes[bucket].size() != 1 || frame.codes[bucket][0] != key_code(query.key, query.size))
      return 0;
    foreach (references[index]) begin
      reference_frame other = references[index];
      if (other.index > frame.index && other.epoch == frame.epoch && other.presented != 0 && other.presented <= query.transfer) begin
        if (other.slot < 0 || other.slot == frame.slot)
          return 0;
        if (other.codes[bucket].size() != 0)
          later++;
      end
    end
    return later < 3;
  endfunction

  // 0 passes, 1 waits for a slot to be known, 2 fails
  function automatic int check_response(query_record query, output string message);
    bit [3:0] seen = 0;
    int owners [CANDIDATES];
    message = "";
    foreach (references[index]) begin
      reference_frame frame = references[index];
      if (frame.epoch == query.epoch && frame.slot < 0 && frame.first_beat != 0 && frame.presented <= query.transfer)
        return 1;
    end
    if (query.count > CANDIDATES) begin
      message = $sformatf("cand_count %0d for key %08h", query.count, query.key);
      return 2;
    end
    for (int index = query.count; index < CANDIDATES; index++)
      if (query.data[24 * index +: 24] != 0) begin
        message = $sformatf("unused candidate %0d is not zero for key %08h", index, query.key);
        return 2;
      end
    for (int index = 0; index < query.count; index++) begin
      int x = query.data[24 * index +: 11];
      int y = query.data[24 * index + 11 +: 11];
      int slot = query.data[24 * index + 22 +: 2];
      reference_frame frame = occupant(slot, query.transfer, query.epoch);
      int unsigned found;
      string where = $sformatf("candidate %0d (slot %0d, x %0d, y %0d) of %0s query %08h sent at cycle %0d",
                               index, slot, x, y, query.size ? "16x16" : "8x8", query.key, query.transfer);
      if (seen[slot]) begin
        message = {where, ": second candidate of one slot"};
        return 2;
      end
      seen[slot] = 1;
      if (frame == null) begin
        message = {where, ": the slot holds no visible reference"};
        return 2;
      end
      if (!frame.exists(x, y, query.size)) begin
        message = $sformatf("%s: position outside the %0dx%0d frame", where, frame.width, frame.height);
        return 2;
      end
      if (!frame.inserted(x, y, query.size)) begin
        found = frame.hash(x, y, query.size);
        message = $sformatf("%s: block hash there %08h, but the reference was cut before its last row", where, found);
        return 2;
      end
      candidates_checked++;
      owners[index] = frame.index;
      if (frame.is_flat(x, y, query.size)) begin
        message = {where, ": flat block returned"};
        return 2;
      end
      found = frame.hash(x, y, query.size);
      if (found[27:0] != query.key[27:0]) begin
        message = $sformatf("%s: block hash there is %08h", where, found);
        return 2;
      end
    end
    if (!placed_in_order(query, owners, message))
      return 2;
    foreach (references[index]) begin
      reference_frame frame = references[index];
      if (!must_answer(frame, query))
        continue;
      answers_required++;
      if (!seen[frame.slot]) begin
        message = $sformatf("%0s query %08h sent at cycle %0d missed reference %0d in slot %0d (%0d candidates)",
                            query.size ? "16x16" : "8x8", query.key, query.transfer, frame.index, frame.slot,
                            query.count);
        return 2;
      end
    end
    return 0;
  endfunction

  function automatic void resolve_deferred();
    query_record waiting [$] = deferred;
    string message;
    deferred.delete();
    foreach (waiting[index])
      case (check_response(waiting[index], message))
        0: ;
        1: deferred.push_back(waiting[index]);
        default: fail(message);
      endcase
  endfunction

  // drivers

  initial begin
    int wait_cycles = 0;
    forever begin
      @(edge_done);
      if (query_fire) begin
        qry_valid = 0;
        presented_query = null;
        wait_cycles = query_gap - 1;
      end
      if (cand_random != 0)
        cand_ready = random_below(100) < cand_random;
      if (!qry_valid) begin
        if (wait_cycles > 0)
          wait_cycles--;
        else if (query_queue.size() != 0) begin
          presented_query = query_queue.pop_front();
          qry_key = presented_query.key;
          qry_size = presented_query.size;
          qry_valid = 1;
        end
      end
    end
  end

  function automatic void send_query(int unsigned key, bit size, int label = -1);
    query_record query = new(key, size, label);
    query_queue.push_back(query);
  endfunction

  // bits 31:28 of a key are not stored, so the bench sends them at random
  function automatic int unsigned scramble(int unsigned key);
    int unsigned high = random_word();
    return {high[3:0], key[27:0]};
  endfunction

  function automatic void query_position(reference_frame frame, int x, int y, bit size);
    send_query(scramble(frame.hash(x, y, size)), size);
  endfunction

  function automatic void query_random_position(reference_frame frame);
    int x;
    int y;
    bit size = random_word() % 2;
    int reach = size ? 16 : 8;
    x = random_below(frame.width - reach + 1);
    y = random_below(frame.height - reach + 1);
    query_position(frame, x, y, size);
  endfunction

  task automatic wait_queries();
    waiting_for = "query responses";
    while (query_queue.size() != 0 || qry_valid || outstanding.size() != 0)
      tick();
  endtask

  // stream

  // a core reset abandons the stream, and core_reset_begin clears its signals
  task automatic stream_reference(reference_frame frame);
    int row_count = 0;
    int sent = 0;
    int generation = stream_generation;
    for (int stripe = 0; stripe < frame.stripes; stripe++)
      for (int row = 0; row < frame.height; row++) begin
        for (int number = 0; number < 20; number++) begin
          if (sent == frame.cut_beats) begin
            frame.last_beat = cycle;
            s_pix_tvalid = 0;
            s_pix_tlast = 0;
            return;
          end
          while (stream_gap != 0 && random_below(100) < stream_gap && generation == stream_generation) begin
            s_pix_tvalid = 0;
            tick();
          end
          if (generation != stream_generation)
            return;
          s_pix_tdata = frame.beat(stripe, row, number);
          s_pix_tuser = sent == 0;
          s_pix_tlast = (row_count == frame.tlast_error_row) ? number == 18 : number == 19;
          s_pix_tvalid = 1;
          if (s_pix_tuser)
            frame.presented = cycle;
          do begin
            tick();
            if (generation != stream_generation)
              return;
          end while (!pixel_fire);

          // the start beat is transferred once and held through the scrub
          if (sent == 0) begin
            frame.first_beat = cycle;
            s_pix_tuser = 0;
          end else if (sent == 1) begin
            frame.resumed = cycle;
            frame.stripe_start[0] = cycle;
            if (cycle - frame.first_beat <= SCRUB_CYCLES)
              fail($sformatf("beat taken %0d cycles after the start beat, within the scrub", cycle - frame.first_beat));
          end else if (row == 0 && number == 0)
            frame.stripe_start[stripe] = cycle;
          sent++;
        end
        row_count++;
      end
    frame.last_beat = cycle;
    s_pix_tvalid = 0;
    s_pix_tuser = 0;
    s_pix_tlast = 0;
  endtask

  // junk beats between references are taken and ignored
  task automatic stream_idle_beats(int count);
    for (int number = 0; number < count; number++) begin
      s_pix_tdata = random_word();
      s_pix_tuser = 0;
      s_pix_tlast = number % 20 == 19;
      s_pix_tvalid = 1;
      waiting_for = "idle beats between references";
      do tick(); while (!pixel_fire);
    end
    s_pix_tvalid = 0;
    s_pix_tlast = 0;
  endtask

  function automatic reference_frame new_reference(int width, int height);
    reference_frame frame = new(width, height);
    frame.index = next_index++;
    frame.epoch = epoch;
    return frame;
  endfunction

  // a built reference joins the bench's records when it is streamed
  task automatic start_reference(reference_frame frame);
    if (frame.hash8.size() == 0)
      frame.build();
    references.push_back(frame);
    fork
      stream_reference(frame);
    join_none
  endtask

  // AXI4-Lite

  bit axil_busy;
  longint write_accepted;
  longint write_answered;
  longint read_accepted;
  longint read_answered;

  task automatic axil_acquire();
    while (axil_busy)
      tick();
    axil_busy = 1;
    tick();
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    axil_acquire();
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1;
    s_axil_bready = 1;
    waiting_for = $sformatf("AXI4-Lite write to %03h", address);
    do tick(); while (!aw_fire);
    write_accepted = cycle;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    do tick(); while (!b_fire);
    response = b_response;
    write_answered = cycle;
    axil_busy = 0;
  endtask

  task automatic axil_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axil_acquire();
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    waiting_for = $sformatf("AXI4-Lite read of %03h", address);
    do tick(); while (!ar_fire);
    read_accepted = cycle;
    s_axil_arvalid = 0;
    do tick(); while (!r_fire);
    data = r_data;
    response = r_response;
    read_answered = cycle;
    axil_busy = 0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response != OKAY)
      fail($sformatf("write to %03h answered %0d", address, response));
    if (address == CTRL_ADDRESS && data[0]) begin
      ports_allowed = 1;
      ports_forbidden_from = 0;
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of %03h answered %0d", address, response));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic set_enable(bit enable);
    if (enable) begin
      // ENABLE may act as soon as the register file takes the write
      fork
        begin
          while (!(aw_fire && s_axil_awaddr == CTRL_ADDRESS))
            tick();
          ports_allowed = 1;
          ports_forbidden_from = 0;
        end
      join_none
      write_register(CTRL_ADDRESS, 1);
    end else begin
      write_register(CTRL_ADDRESS, 0);
      ports_forbidden_from = write_answered + 2;
    end
  endtask

  // slot state

  function automatic bit [3:0] live_slots(int limit);
    bit [3:0] live = 0;
    foreach (references[index])
      if (references[index].epoch == epoch && references[index].index < limit && references[index].slot >= 0)
        live[references[index].slot] = 1;
    return live;
  endfunction

  // the slot whose reference is the oldest
  function automatic int oldest_slot(int limit);
    int newest [SLOTS] = '{default: -1};
    int oldest = -1;
    foreach (references[index]) begin
      reference_frame frame = references[index];
      if (frame.epoch == epoch && frame.index < limit && frame.slot >= 0)
        newest[frame.slot] = frame.index;
    end
    for (int slot = 0; slot < SLOTS; slot++)
      if (newest[slot] >= 0 && (oldest < 0 || newest[slot] < newest[oldest]))
        oldest = slot;
    return oldest;
  endfunction

  // the lowest slot never used since the clear, else the oldest
  function automatic int slot_for(int index);
    bit [3:0] used = live_slots(index);
    int expected = oldest_slot(index);
    for (int candidate = SLOTS - 1; candidate >= 0; candidate--)
      if (!used[candidate])
        expected = candidate;
    return expected;
  endfunction

  task automatic learn_slot(reference_frame frame);
    logic [31:0] status;
    bit [3:0] used = live_slots(frame.index);
    int expected = slot_for(frame.index);
    int earlier = 0;
    int node_demand [4] = '{default: 0};
    bit nodes_short = 0;
    int polls = 0;
    bit scrub_seen = 0;
    int slot;
    foreach (references[index])
      earlier += references[index].epoch == epoch && references[index].index < frame.index;

    // reads that fall wholly between the start beat and the next one must meet the scrub
    waiting_for = $sformatf("beat after the start of reference %0d", frame.index);
    while (frame.resumed == 0)
      if (frame.first_beat == 0)
        tick();
      else begin
        read_register(STATUS_ADDRESS, status);
        if (frame.resumed == 0) begin
          polls++;
          scrub_seen |= status[3];
        end
        if (status[3] && (status[1] || status[9:8] != expected))
          fail($sformatf("STATUS %08h in the scrub for reference %0d: REF_DONE set or slot other than %0d", status,
                         frame.index, expected));
      end
    if (polls >= 2 && !scrub_seen)
      fail($sformatf("STATUS.SCRUBBING not seen in %0d reads while the start beat of reference %0d was held", polls,
                     frame.index));
    read_register(STATUS_ADDRESS, status);
    slot = status[9:8];
    if (frame.last_beat == 0 && !status[4])
      fail($sformatf("STATUS %08h: IN_REFERENCE clear during reference %0d", status, frame.index));
    if (status[1] || status[3])
      fail($sformatf("STATUS %08h: REF_DONE or SCRUBBING set after the scrub", status));
    if (slot != expected)
      fail($sformatf("reference %0d took slot %0d, expected %0d (slots %b held references)", frame.index, slot,
                     expected, used));
    used[slot] = 0;
    if (status[15:12] != used)
      fail($sformatf("STATUS %08h: live slots %b, expected %b", status, status[15:12], used));
    frame.slot = slot;
    layout_reference(frame);

    // at most two older entries in a bucket leave an empty one, and from the
    // fourth reference on each bucket reached takes at most one node
    foreach (references[index]) begin
      reference_frame other = references[index];
      int order = 0;
      if (other.epoch != epoch || other.index > frame.index)
        continue;
      foreach (references[number])
        order += references[number].epoch == epoch && references[number].index < other.index;
      if (order >= 3)
        for (int slice = 0; slice < 4; slice++)
          node_demand[slice] += other.touched_slice[slice];
    end
    foreach (node_demand[slice])
      nodes_short |= node_demand[slice] > NODES_PER_SLICE;
    if (frame.replaced < 0 && (earlier < 3 || !nodes_short))
      frame.replaced = 0;

    // the previous reference is live once the scrub for this one is done
    foreach (references[index])
      if (references[index].epoch == epoch && references[index].index < frame.index && references[index].done == 0)
        references[index].done = frame.resumed;
    resolve_deferred();
  endtask

  task automatic wait_done(reference_frame frame);
    logic [31:0] status;
    if (frame.slot < 0)
      learn_slot(frame);
    waiting_for = $sformatf("last beat of reference %0d", frame.index);
    while (frame.last_beat == 0)
      tick();
    waiting_for = $sformatf("REF_DONE of reference %0d", frame.index);
    // a query two cycles before a read that finds REF_DONE clear cannot see the reference
    do begin
      read_register(STATUS_ADDRESS, status);
      if (!status[1])
        frame.hidden_until = read_accepted - 2;
    end while (!status[1]);
    frame.done = read_answered;
    if (status[4] || status[3])
      fail($sformatf("STATUS %08h: IN_REFERENCE or SCRUBBING set with REF_DONE", status));
    if (status[15:12] != live_slots(frame.index + 1))
      fail($sformatf("STATUS %08h: live slots %b, expected %b", status, status[15:12], live_slots(frame.index + 1)));
    resolve_deferred();
  endtask

  // REF_DONE within a bound after the last beat, so that a reference that
  // never ends fails with its STATUS instead of at the watchdog
  task automatic await_done(reference_frame frame, int limit, output bit done, output logic [31:0] status);
    longint start;
    waiting_for = $sformatf("last beat of reference %0d", frame.index);
    while (frame.last_beat == 0)
      tick();
    waiting_for = $sformatf("REF_DONE of reference %0d", frame.index);
    start = cycle;
    do begin
      read_register(STATUS_ADDRESS, status);
      if (!status[1])
        frame.hidden_until = read_accepted - 2;
    end while (!status[1] && cycle - start < limit);
    done = status[1];
  endtask

  task automatic await_resume(reference_frame frame, int limit, string what);
    logic [31:0] status;
    longint start = cycle;
    waiting_for = $sformatf("second beat of reference %0d", frame.index);
    while (frame.resumed == 0 && cycle - start < limit)
      tick();
    if (frame.resumed == 0) begin
      read_register(STATUS_ADDRESS, status);
      fail($sformatf("%s: second beat not taken %0d cycles after ENABLE was set, STATUS %08h", what, limit, status));
    end
  endtask

  task automatic wait_idle(int limit, string what);
    logic [31:0] status;
    longint start = cycle;
    waiting_for = "STATUS.IDLE";
    do read_register(STATUS_ADDRESS, status); while (!status[0] && cycle - start < limit);
    if (!status[0])
      fail($sformatf("%s: STATUS %08h, IDLE not set %0d cycles after ENABLE was cleared", what, status, limit));
  endtask

  task automatic check_counters(string when);
    logic [31:0] written;
    logic [31:0] duplicate;
    logic [31:0] cap;
    logic [31:0] replaced;
    logic [31:0] flat;
    int expected_reached = 0;
    int expected_insertions = 0;
    int expected_flat = 0;
    int expected_replaced = 0;
    foreach (references[index]) begin
      reference_frame frame = references[index];
      if (frame.index >= counter_base && frame.epoch == epoch) begin
        expected_reached += frame.touched;
        expected_insertions += frame.insertions;
        expected_flat += frame.flats;
        if (frame.replaced < 0 || expected_replaced < 0)
          expected_replaced = -1;
        else
          expected_replaced += frame.replaced;
      end
    end
    read_register(WRITTEN_ADDRESS, written);
    read_register(DUPLICATE_ADDRESS, duplicate);
    read_register(CAP_ADDRESS, cap);
    read_register(REPLACE_ADDRESS, replaced);
    read_register(FLAT_ADDRESS, flat);
    $display("%s: written %0d, duplicate %0d, cap %0d, replaced %0d, flat %0d", when, written, duplicate, cap,
             replaced, flat);

    // the first insertion of a reference into a bucket always writes, every later one is dropped
    if (written + replaced != expected_reached)
      fail($sformatf("%s: WRITTEN_COUNT %0d and REPLACE_COUNT %0d, expected %0d buckets reached", when, written,
                     replaced, expected_reached));
    if (duplicate + cap != expected_insertions - expected_reached)
      fail($sformatf("%s: DUPLICATE_COUNT %0d and CAP_COUNT %0d, expected %0d dropped", when, duplicate, cap,
                     expected_insertions - expected_reached));
    if (expected_replaced >= 0 && replaced != expected_replaced)
      fail($sformatf("%s: REPLACE_COUNT %0d, expected %0d", when, replaced, expected_replaced));
    if (flat != expected_flat)
      fail($sformatf("%s: FLAT_COUNT %0d, expected %0d", when, flat, expected_flat));
  endtask

  task automatic clear_counters();
    write_register(WRITTEN_ADDRESS, 0);
    write_register(DUPLICATE_ADDRESS, 0);
    write_register(CAP_ADDRESS, 0);
    write_register(REPLACE_ADDRESS, 0);
    write_register(FLAT_ADDRESS, 0);
    counter_base = next_index;
  endtask

  // query every distinct key of the given references in the given buckets
  task automatic census(reference_frame frames [$], int buckets [$]);
    foreach (buckets[index]) begin
      int bucket = buckets[index];
      shortint unsigned sent [$];
      census_hits[bucket] = '{default: 0};
      foreach (frames[number])
        foreach (frames[number].codes[bucket][code]) begin
          shortint unsigned value = frames[number].codes[bucket][code];
          bit repeated = 0;
          foreach (sent[earlier])
            repeated |= sent[earlier] == value;
          if (repeated)
            continue;
          sent.push_back(value);
          census_count++;
          send_query(code_key(value, bucket, random_word()), code_size(value), bucket);
        end
    end
    wait_queries();
    if (census_count != 0)
      fail("census answers missing");
  endtask

  function automatic int hits(int bucket, reference_frame frame);
    return census_hits[bucket][frame.slot];
  endfunction

  // bring-up

  task automatic power_up();
    rst_n = 0;
    s_axil_aresetn = 0;
    s_pix_tvalid = 0;
    s_pix_tdata = 0;
    s_pix_tuser = 0;
    s_pix_tlast = 0;
    qry_valid = 0;
    qry_key = 0;
    qry_size = 0;
    cand_ready = 1;
    s_axil_awaddr = 0;
    s_axil_awvalid = 0;
    s_axil_wdata = 0;
    s_axil_wstrb = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    s_axil_araddr = 0;
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    test_mode = 0;
    scan_en = 0;
    mbist_en = 0;
    scan_in = 0;
    tick(4);
    checks_armed = 1;
    first_ready = 0;
    tick(6);
    release_core_reset(1);
    wait_clear();
  endtask

  // the AXI4-Lite reset is held for two s_axil_aclk edges after the core leaves reset
  task automatic release_core_reset(bit with_axil);
    rst_n = 1;
    if (with_axil) begin
      waiting_for = "s_axil_aclk after the core reset";
      for (int edges = 0; edges < 2; edges++)
        do tick(); while (!axil_edge);
      s_axil_aresetn = 1;
      expect_register(ID_ADDRESS, ID_VALUE, "first access after reset");
    end
  endtask

  // the last read that found CLEARING set
  longint clear_seen_until;

  // the stream and query ports stay low while a read still finds CLEARING set
  task automatic wait_clear(bit after_reset = 1);
    logic [31:0] status;
    logic [31:0] again;
    longint clearing_until = 0;
    waiting_for = "table clear";
    do begin
      read_register(STATUS_ADDRESS, status);
      if (status[2])
        clearing_until = read_accepted;
      if (status[2] && status[0])
        fail($sformatf("STATUS %08h: IDLE set while CLEARING", status));
    end while (status[2]);
    if (clearing_until == 0)
      fail($sformatf("STATUS %08h: CLEARING not seen after a reset or MBIST", status));
    clear_seen_until = clearing_until;
    if (first_ready != 0 && first_ready <= clearing_until)
      fail($sformatf("port ready at cycle %0d, while the clear ran until at least cycle %0d", first_ready, clearing_until));

    // IDLE follows CLEARING by one cycle, so a read may fall between them
    if (after_reset && status == 32'h0)
      read_register(STATUS_ADDRESS, status);
    if (after_reset && status != 32'h1) begin
      read_register(STATUS_ADDRESS, again);
      fail($sformatf("STATUS %08h after the table clear, expected 00000001 (next read %08h)", status, again));
    end
    if (!after_reset && (status[15:12] != 0 || status[4:1] != 0))
      fail($sformatf("STATUS %08h after leaving MBIST, expected no reference and no live slot", status));
  endtask

  task automatic core_reset_begin();
    rst_n = 0;
    first_ready = 0;
    stream_generation++;
    s_pix_tvalid = 0;
    s_pix_tuser = 0;
    s_pix_tlast = 0;
    qry_valid = 0;
    presented_query = null;
    query_queue.delete();
    ports_allowed = 0;
    ports_forbidden_from = 0;
    tick();
    outstanding.delete();
    deferred.delete();
    epoch++;
    counter_base = next_index;
  endtask

  task automatic set_frame(int width, int height);
    write_register(FRAME_ADDRESS, {4'd0, 12'(height), 4'd0, 12'(width)});
  endtask

  // one reference from start to REF_DONE, with queries running
  task automatic run_reference(reference_frame frame);
    set_frame(frame.width, frame.height);
    start_reference(frame);
    learn_slot(frame);
    wait_done(frame);
  endtask

  function automatic reference_frame random_reference(int width, int height);
    reference_frame frame = new_reference(width, height);
    frame.fill_random();
    return frame;
  endfunction

  // keep the query port busy every gap cycles with keys of the given references and random keys
  bit background_queries;

  task automatic query_background(reference_frame pool [$]);
    background_queries = 1;
    fork
      while (background_queries) begin
        if (query_queue.size() < 2) begin
          int choice = random_below(8);
          if (pool.size() == 0 || choice == 0)
            send_query(random_word(), random_word() % 2);
          else
            query_random_position(pool[random_below(pool.size())]);
        end
        tick();
      end
    join_none
  endtask

  task automatic query_background_stop();
    background_queries = 0;
    tick();
    wait_queries();
  endtask

  // query every existing position of a reference
  task automatic query_all_positions(reference_frame frame);
    for (int size = 0; size < 2; size++)
      for (int y = 0; y < frame.height; y++)
        for (int x = 0; x < frame.width; x++)
          if (frame.exists(x, y, bit'(size)) && !frame.is_flat(x, y, bit'(size)))
            query_position(frame, x, y, bit'(size));
    wait_queries();
  endtask

  // a query that must return exactly one position of a reference
  task automatic expect_single(reference_frame frame, int x, int y, bit size, string what);
    int unsigned key = scramble(frame.hash(x, y, size));
    query_record query = new(key, size, -1);
    query_queue.push_back(query);
    wait_queries();
    if (query.count != 1 || query.data[23:0] != {2'(frame.slot), 11'(y), 11'(x)})
      fail($sformatf("%s: %0d candidates, first %06h, expected slot %0d at (%0d,%0d)", what, query.count,
                     query.data[23:0], frame.slot, x, y));
  endtask

  // tests

  task automatic test_workload();
    reference_frame earlier;
    reference_frame recent;
    reference_frame frame;
    reference_frame pool [$];
    int stripe_cycles;
    int sample_buckets [$];
    int pattern [8];

    power_up();
    set_enable(1);
    query_gap = 8;

    earlier = random_reference(64, 64);
    run_reference(earlier);
    recent = random_reference(64, 32);
    run_reference(recent);
    check_counters("earlier references");

    // stripe 0 random, stripe 1 a 4x2 pattern repeated
    frame = random_reference(128, 1080);
    foreach (pattern[index])
      pattern[index] = random_word() % 256;
    for (int y = 0; y < frame.height; y++)
      for (int x = 64; x < 128; x++)
        frame.set_pixel(x, y, byte'(pattern[(x % 4) + 4 * (y % 2)]));

    pool.push_back(earlier);
    pool.push_back(recent);
    pool.push_back(frame);
    query_background(pool);
    run_reference(frame);
    query_background_stop();

    stripe_cycles = int'(frame.stripe_start[1] - frame.stripe_start[0]);
    if (frame.done - frame.stripe_start[1] > stripe_cycles)
      stripe_cycles = int'(frame.done - frame.stripe_start[1]);
    $display("FIGURE stripe_cycles %0d", stripe_cycles);
    $display("stripe 0 %0d cycles, stripe 1 %0d cycles, %0d queries answered", frame.stripe_start[1] - frame.stripe_start[0],
             frame.done - frame.stripe_start[1], answered_queries);

    // a 1920x1080 reference is 30 such stripes and must insert within 1.2 million cycles
    if (30 * stripe_cycles >= 1200000)
      fail($sformatf("stripe of 1080 rows took %0d cycles, over 40000", stripe_cycles));
    check_counters("workload reference");

    // every sampled bucket holds exactly one entry of each reference that reached it
    for (int bucket = random_below(64); bucket < BUCKETS; bucket += 331)
      sample_buckets.push_back(bucket);
    pool.delete();
    pool.push_back(earlier);
    pool.push_back(recent);
    pool.push_back(frame);
    census(pool, sample_buckets);
    foreach (sample_buckets[index])
      foreach (pool[number])
        if (hits(sample_buckets[index], pool[number]) != (pool[number].codes[sample_buckets[index]].size() != 0))
          fail($sformatf("bucket %04h holds %0d entries of reference %0d", sample_buckets[index],
                         hits(sample_buckets[index], pool[number]), pool[number].index));
  endtask

  task automatic test_latency();
    reference_frame frames [4];
    reference_frame fifth;
    query_record probes [$];
    int longest = 0;
    int node_latency = 0;

    power_up();
    set_enable(1);
    frames[0] = random_reference(64, 16);
    run_reference(frames[0]);

    // one key per slice from a bucket that it holds alone, and one miss per slice
    for (int slice = 0; slice < 4; slice++) begin
      for (int bucket = slice; bucket < BUCKETS; bucket += 4)
        if (frames[0].codes[bucket].size() == 1) begin
          int unsigned key = code_key(frames[0].codes[bucket][0], bucket, slice);
          bit size = code_size(frames[0].codes[bucket][0]);
          query_record query = new(key, size, -1);
          probes.push_back(query);
          break;
        end
      for (int bucket = slice; bucket < BUCKETS; bucket += 4)
        if (frames[0].codes[bucket].size() == 0) begin
          int unsigned key = code_key(random_word() % 65536, bucket, 0);
          query_record query = new(key, 0, -1);
          probes.push_back(query);
          break;
        end
    end
    foreach (probes[index]) begin
      query_queue.push_back(probes[index]);
      wait_queries();
      tick(4);
      if (probes[index].answered - probes[index].transfer != LATENCY)
        fail($sformatf("query %08h (slice %0d, %0d candidates) answered after %0d cycles, expected %0d",
                       probes[index].key, key_slice(probes[index].key), probes[index].count,
                       probes[index].answered - probes[index].transfer, LATENCY));
      if (probes[index].answered - probes[index].transfer > longest)
        longest = int'(probes[index].answered - probes[index].transfer);
    end
    $display("FIGURE query_latency %0d", longest);

    // three more copies fill four slots, so every bucket that was reached links a node
    for (int copy = 1; copy < 4; copy++) begin
      frames[copy] = new_reference(64, 16);
      frames[copy].copy_pixels(frames[0]);
      run_reference(frames[copy]);
    end
    foreach (probes[index]) begin
      query_record query = new(probes[index].key, probes[index].size, -1);
      bit reached = frames[0].codes[key_bucket(query.key)].size() != 0;
      query_queue.push_back(query);
      wait_queries();
      tick(4);
      if (reached && query.count != 4)
        fail($sformatf("query %08h returned %0d candidates from four equal references", query.key, query.count));
      if (reached && query.answered - query.transfer != NODE_LATENCY)
        fail($sformatf("query %08h through a node answered after %0d cycles, expected %0d", query.key,
                       query.answered - query.transfer, NODE_LATENCY));
      if (!reached && query.answered - query.transfer != LATENCY)
        fail($sformatf("query %08h answered after %0d cycles, expected %0d", query.key,
                       query.answered - query.transfer, LATENCY));
      if (reached)
        node_latency = int'(query.answered - query.transfer);
    end
    $display("node walk adds %0d cycles", node_latency - longest);

    // a fifth reference takes the first copy's slot and reaches buckets
    // without a node, so a query through a node and a later one without can
    // finish in one cycle in a slice
    fifth = random_reference(64, 16);
    run_reference(fifth);
    for (int slice = 0; slice < 4; slice++) begin
      int unsigned node_key = 0;
      bit node_size = 0;
      int unsigned plain_keys [$];
      bit plain_sizes [$];
      for (int bucket = slice; bucket < BUCKETS; bucket += 4) begin
        if (node_key == 0 && frames[0].codes[bucket].size() == 1 && fifth.codes[bucket].size() == 0) begin
          node_key = code_key(frames[0].codes[bucket][0], bucket, 1);
          node_size = code_size(frames[0].codes[bucket][0]);
        end
        if (plain_keys.size() < 4 && fifth.codes[bucket].size() == 1 && frames[0].codes[bucket].size() == 0) begin
          plain_keys.push_back(code_key(fifth.codes[bucket][0], bucket, 2));
          plain_sizes.push_back(code_size(fifth.codes[bucket][0]));
        end
      end
      if (node_key == 0 || plain_keys.size() < 4)
        fail($sformatf("slice %0d has no node bucket or too few plain buckets for the finish test", slice));

      for (int gap = 1; gap <= 6; gap++) begin
        int unsigned plain_key = plain_keys[0];
        bit plain_size = plain_sizes[0];
        query_record first = new(node_key, node_size, -1);
        query_record second = new(plain_key, plain_size, -1);
        query_gap = gap;
        query_queue.push_back(first);
        query_queue.push_back(second);
        wait_queries();
        tick(4);
        if (second.transfer - first.transfer != gap)
          fail($sformatf("queries sent %0d cycles apart, expected %0d", second.transfer - first.transfer, gap));
        if (first.count != 3 || second.count != 1)
          fail($sformatf("slice %0d, gap %0d: %0d and %0d candidates, expected 3 and 1", slice, gap, first.count,
                         second.count));
        if (first.answered - first.transfer != NODE_LATENCY)
          fail($sformatf("slice %0d, gap %0d: query through a node answered after %0d cycles", slice, gap,
                         first.answered - first.transfer));
      end

      // one through a node and four without, one a cycle
      begin
        query_record burst [$];
        query_record query = new(node_key, node_size, -1);
        burst.push_back(query);
        foreach (plain_keys[index]) begin
          int unsigned plain_key = plain_keys[index];
          bit plain_size = plain_sizes[index];
          query = new(plain_key, plain_size, -1);
          burst.push_back(query);
        end
        query_gap = 1;
        foreach (burst[index])
          query_queue.push_back(burst[index]);
        wait_queries();
        tick(4);
        foreach (burst[index])
          if (burst[index].count != (index == 0 ? 3 : 1))
            fail($sformatf("slice %0d, burst query %0d: %0d candidates", slice, index, burst[index].count));
      end
    end
    query_gap = 0;
  endtask

  // the second reference starts right after the first one's last beat
  task automatic back_to_back(reference_frame first, reference_frame second, reference_frame queried);
    reference_frame pool [$];
    first.build();
    second.build();
    pool.push_back(queried);
    pool.push_back(first);
    pool.push_back(second);
    query_background(pool);
    fork
      begin
        references.push_back(first);
        stream_reference(first);
        references.push_back(second);
        stream_reference(second);
      end
    join_none
    tick();
    learn_slot(first);
    learn_slot(second);
    wait_done(second);
    query_background_stop();
  endtask

  // every bucket that either reference reached holds exactly one entry of each
  task automatic census_after(reference_frame frames [$], reference_frame first, reference_frame second);
    int buckets [$];
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      if (first.codes[bucket].size() != 0 || second.codes[bucket].size() != 0)
        buckets.push_back(bucket);
    census(frames, buckets);
    foreach (buckets[index]) begin
      int bucket = buckets[index];
      if (hits(bucket, first) != (first.codes[bucket].size() != 0))
        fail($sformatf("bucket %04h holds %0d entries of reference %0d", bucket, hits(bucket, first), first.index));
      if (hits(bucket, second) != (second.codes[bucket].size() != 0))
        fail($sformatf("bucket %04h holds %0d entries of reference %0d", bucket, hits(bucket, second), second.index));
    end
  endtask

  task automatic test_references();
    reference_frame copies [$];
    reference_frame later;
    reference_frame refill;
    reference_frame fresh;
    reference_frame shortened;
    reference_frame following;
    reference_frame content;
    reference_frame ages [$];
    reference_frame pool [$];
    int buckets [$];
    int reached [$];
    bit had_node [BUCKETS];
    int kept [4];
    int replaced;

    power_up();
    set_enable(1);

    // four equal references back to back, each start with insertions in flight
    copies.push_back(random_reference(64, 32));
    for (int copy = 1; copy < 4; copy++) begin
      copies.push_back(new_reference(64, 32));
      copies[copy].copy_pixels(copies[0]);
    end
    set_frame(64, 32);
    pool.push_back(copies[0]);
    query_background(pool);
    foreach (copies[index])
      copies[index].build();
    fork
      foreach (copies[index]) begin
        references.push_back(copies[index]);
        stream_reference(copies[index]);
      end
    join_none
    tick();
    foreach (copies[index])
      learn_slot(copies[index]);
    wait_done(copies[3]);
    query_background_stop();

    // the fourth copy finds every word full, so it replaces where its slice has no node left
    replaced = 0;
    for (int slice = 0; slice < 4; slice++)
      if (copies[0].touched_slice[slice] > NODES_PER_SLICE)
        replaced += copies[0].touched_slice[slice] - NODES_PER_SLICE;
    copies[3].replaced = replaced;
    check_counters("four equal references");

    // the fourth copy takes a node while the slice has one, else replaces the first
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      if (copies[0].codes[bucket].size() != 0)
        buckets.push_back(bucket);
    census(copies, buckets);
    kept = '{default: 0};
    foreach (buckets[index]) begin
      int bucket = buckets[index];
      int slice = key_slice(bucket);
      for (int copy = 1; copy < 4; copy++)
        if (hits(bucket, copies[copy]) != 1)
          fail($sformatf("bucket %04h holds %0d entries of copy %0d", bucket, hits(bucket, copies[copy]), copy));
      if (hits(bucket, copies[0]) > 1)
        fail($sformatf("bucket %04h holds %0d entries of copy 0", bucket, hits(bucket, copies[0])));
      had_node[bucket] = hits(bucket, copies[0]) == 1;
      kept[slice] += hits(bucket, copies[0]);
    end
    for (int slice = 0; slice < 4; slice++) begin
      int expected = copies[0].touched_slice[slice] < NODES_PER_SLICE ? copies[0].touched_slice[slice] : NODES_PER_SLICE;
      $display("slice %0d: %0d buckets reached, %0d nodes taken", slice, copies[0].touched_slice[slice], kept[slice]);
      if (kept[slice] != expected)
        fail($sformatf("slice %0d kept the first copy in %0d buckets, expected %0d", slice, kept[slice], expected));
    end

    // a fifth reference replaces the oldest slot while older ones stay visible
    later = random_reference(64, 32);
    later.build();
    replaced = 0;
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      if (later.codes[bucket].size() != 0 && copies[0].codes[bucket].size() != 0 && !had_node[bucket])
        replaced++;
    later.replaced = replaced;
    pool.delete();
    pool.push_back(copies[0]);
    pool.push_back(later);
    query_background(pool);
    run_reference(later);
    query_background_stop();
    if (later.slot != copies[0].slot)
      fail($sformatf("fifth reference took slot %0d, the oldest is %0d", later.slot, copies[0].slot));
    check_counters("fifth reference");

    for (int bucket = 0; bucket < BUCKETS; bucket++)
      if (later.codes[bucket].size() != 0 && copies[0].codes[bucket].size() == 0)
        buckets.push_back(bucket);
    copies.push_back(later);
    census(copies, buckets);
    foreach (buckets[index]) begin
      int bucket = buckets[index];
      bit reached_before = copies[0].codes[bucket].size() != 0;
      bit reached_later = later.codes[bucket].size() != 0;
      if (hits(bucket, later) != reached_later)
        fail($sformatf("bucket %04h holds %0d entries of the fifth reference", bucket, hits(bucket, later)));
      for (int copy = 2; copy < 4; copy++)
        if (hits(bucket, copies[copy]) != reached_before)
          fail($sformatf("bucket %04h holds %0d entries of copy %0d", bucket, hits(bucket, copies[copy]), copy));

      // without a node the fifth reference replaces the oldest entry left, which is copy 1
      if (reached_before && hits(bucket, copies[1]) != (had_node[bucket] || !reached_later))
        fail($sformatf("bucket %04h holds %0d entries of copy 1 (node %0d, reached %0d)", bucket,
                       hits(bucket, copies[1]), had_node[bucket], reached_later));
    end

    // the copies' content again, followed at once by a random reference, so
    // that the scrub of copy 2's slot waits for insertions in flight
    clear_counters();
    refill = new_reference(64, 32);
    refill.copy_pixels(copies[0]);
    fresh = random_reference(64, 32);
    back_to_back(refill, fresh, copies[0]);
    if (refill.slot != copies[1].slot || fresh.slot != copies[2].slot)
      fail($sformatf("references took slots %0d and %0d, expected %0d and %0d", refill.slot, fresh.slot,
                     copies[1].slot, copies[2].slot));
    copies.push_back(refill);
    copies.push_back(fresh);
    census_after(copies, refill, fresh);
    check_counters("copies' content and a random reference back to back");

    // the same, cut short in row 21 of 32
    clear_counters();
    shortened = new_reference(64, 32);
    shortened.copy_pixels(copies[0]);
    shortened.cut(0, 21, 9);
    following = random_reference(64, 32);
    back_to_back(shortened, following, copies[0]);
    if (shortened.slot != copies[3].slot || following.slot != later.slot)
      fail($sformatf("cut and following references took slots %0d and %0d, expected %0d and %0d", shortened.slot,
                     following.slot, copies[3].slot, later.slot));
    copies.push_back(shortened);
    copies.push_back(following);
    census_after(copies, shortened, following);
    check_counters("cut reference and the one after it");
    query_all_positions(shortened);

    // Flat rounds 0 to 2 empty the table. One content then goes into rounds 3
    // and 6 to 9, with flat rounds between. In every bucket that it reaches,
    // round 6 lands in entry 1 behind round 3, and round 7 takes entry 0 once
    // round 3's slot is scrubbed. Round 9 finds entries of ages 1, 0 and 2 in
    // more full buckets than a slice has nodes, so its last allocations race
    // with replacements.
    clear_counters();
    content = random_reference(64, 32);
    for (int round = 0; round < 10; round++) begin
      reference_frame next;
      if (round == 3 || round >= 6) begin
        next = new_reference(64, 32);
        next.copy_pixels(content);
        if (round >= 7)
          ages.push_back(next);
      end else begin
        next = new_reference(16, 16);
        for (int y = 0; y < 16; y++)
          for (int x = 0; x < 16; x++)
            next.set_pixel(x, y, byte'(round));
        next.fill_padding();
      end
      run_reference(next);
    end
    check_counters("eighth reference on full buckets out of age order");
    content.build();
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      if (content.codes[bucket].size() != 0)
        reached.push_back(bucket);
    census(ages, reached);
    foreach (reached[index])
      foreach (ages[number])
        if (hits(reached[index], ages[number]) != 1)
          fail($sformatf("bucket %04h holds %0d entries of reference %0d", reached[index],
                         hits(reached[index], ages[number]), ages[number].index));
  endtask

  task automatic test_content();
    reference_frame frame;
    reference_frame dots;
    byte unsigned glyph [16][16];
    byte unsigned block [16][16];
    int origins [4][2] = '{'{3, 5}, '{40, 21}, '{77, 40}, '{101, 2}};
    bit alone = 0;

    power_up();
    set_enable(1);

    // a glyph four times, flat areas of each kind, and noise
    frame = random_reference(128, 64);
    foreach (glyph[y, x])
      glyph[y][x] = random_word() % 256;
    for (int y = 0; y < 64; y++)
      for (int x = 0; x < 128; x++)
        if (x >= 20 && x < 44 && y >= 40)
          frame.set_pixel(x, y, 8'h33);
        else if (x >= 48 && x < 72 && y < 20)
          frame.set_pixel(x, y, byte'(y * 7));
        else if (x >= 96 && y >= 30 && y < 56)
          frame.set_pixel(x, y, byte'(x * 5));
    foreach (origins[index])
      foreach (glyph[y, x])
        frame.set_pixel(origins[index][0] + x, origins[index][1] + y, glyph[y][x]);
    run_reference(frame);
    stream_idle_beats(40);
    check_counters("repeated and flat content");
    query_all_positions(frame);

    // a plain frame with one dot and a 16x16 block beside its quarter swap,
    // drawn again until each key under test is alone in its bucket
    for (int attempt = 0; attempt < 200 && !alone; attempt++) begin
      int dot_x = 104 + random_below(4);
      int dot_y = 100 + random_below(7);
      dots = new_reference(120, 112);
      for (int y = 0; y < 112; y++)
        for (int x = 0; x < 120; x++)
          dots.set_pixel(x, y, 8'h40);
      dots.fill_padding();
      dots.set_pixel(dot_x, dot_y, 8'hC0);
      foreach (block[y, x])
        block[y][x] = random_word() % 256;
      foreach (block[y, x]) begin
        int swapped_x = x;
        int swapped_y = y;
        if (x >= 8 && y < 8) begin
          swapped_x = x - 8;
          swapped_y = y + 8;
        end else if (x < 8 && y >= 8) begin
          swapped_x = x + 8;
          swapped_y = y - 8;
        end
        dots.set_pixel(16 + x, 16 + y, block[y][x]);
        dots.set_pixel(56 + swapped_x, 48 + swapped_y, block[y][x]);
      end
      dots.build();
      alone = dots.codes[key_bucket(dots.hash(100, 100, 0))].size() == 1 &&
              dots.codes[key_bucket(dots.hash(104, 99, 0))].size() == 1 &&
              dots.codes[key_bucket(dots.hash(16, 16, 1))].size() == 1 &&
              dots.codes[key_bucket(dots.hash(56, 48, 1))].size() == 1;
    end
    if (!alone)
      fail("no plain frame found with the keys under test alone in their buckets");
    if (dots.hash(100, 100, 0) == dots.hash(104, 99, 0) || dots.hash(16, 16, 1) == dots.hash(56, 48, 1))
      fail("bench hash model collides on the plain-frame cases");
    run_reference(dots);
    check_counters("plain frame with one dot");
    expect_single(dots, 100, 100, 0, "8x8 block at (100,100)");
    expect_single(dots, 104, 99, 0, "8x8 block at (104,99)");
    expect_single(dots, 16, 16, 1, "16x16 block");
    expect_single(dots, 56, 48, 1, "16x16 block with swapped quarters");
    query_all_positions(dots);
    query_all_positions(frame);

    // A 2x2 dither with three of an even row's four keys in one slice sends
    // that slice three equal keys a cycle. The distributor must drop the repeats,
    // so the stripe keeps the pace of a random one.
    dither_against_random();
  endtask

  task automatic dither_against_random();
    reference_frame dither;
    reference_frame noise;
    int values [4];
    int count [4];
    bit found = 0;
    longint dither_cycles;
    longint noise_cycles;

    for (int attempt = 0; attempt < 500 && !found; attempt++) begin
      foreach (values[index])
        values[index] = random_word() % 256;
      dither = new_reference(64, 128);
      for (int y = 0; y < 128; y++)
        for (int x = 0; x < 64; x++)
          dither.set_pixel(x, y, byte'(values[(x % 2) + 2 * (y % 2)]));
      dither.fill_padding();
      dither.build();
      // the four lanes of an even row: two 8x8 and two 16x16 keys
      count = '{default: 0};
      count[key_slice(dither.hash(0, 0, 0))]++;
      count[key_slice(dither.hash(1, 0, 0))]++;
      count[key_slice(dither.hash(0, 0, 1))]++;
      count[key_slice(dither.hash(1, 0, 1))]++;
      foreach (count[slice])
        if (count[slice] >= 3)
          found = 1;
    end
    if (!found)
      fail("no 2x2 dither found with three keys in one slice");

    run_reference(dither);
    check_counters("2x2 dither");
    dither_cycles = dither.done - dither.stripe_start[0];
    noise = random_reference(64, 128);
    run_reference(noise);
    check_counters("random stripe beside the dither");
    noise_cycles = noise.done - noise.stripe_start[0];
    $display("dither stripe %0d cycles, random stripe %0d cycles", dither_cycles, noise_cycles);
    if (dither_cycles > noise_cycles)
      fail($sformatf("2x2 dither took %0d cycles against %0d for random content", dither_cycles, noise_cycles));
  endtask

  // a plain 16x16 frame with single pixels at (1,0), (15,0), (1,15) and
  // (15,15) where a value is given
  function automatic void draw_dots(reference_frame frame, int lead, int key, int pair, int tail);
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        frame.set_pixel(x, y, 8'h5A);
    frame.fill_padding();
    if (lead >= 0)
      frame.set_pixel(1, 0, byte'(lead));
    if (key >= 0)
      frame.set_pixel(15, 0, byte'(key));
    if (pair >= 0)
      frame.set_pixel(1, 15, byte'(pair));
    if (tail >= 0)
      frame.set_pixel(15, 15, byte'(tail));
    frame.build();
  endfunction

  function automatic int dot_value();
    return (8'h5B + random_below(255)) % 256;
  endfunction

  task automatic test_edges();
    reference_frame narrow;
    reference_frame least;
    reference_frame odd;
    reference_frame sparse;
    reference_frame again;
    reference_frame chain [$];
    reference_frame first_content;
    reference_frame second_content;
    reference_frame leading;
    reference_frame following;
    query_record ring_query;
    int unsigned ring_key;
    bit kept;
    int key_value;
    bit first_placed;
    bit second_placed;
    int attempts;
    int buckets [$];

    power_up();
    set_enable(1);

    narrow = random_reference(100, 40);
    run_reference(narrow);
    check_counters("100x40 reference");
    query_all_positions(narrow);

    // keys hashed over padding and past the last rows must not come back
    for (int y = 0; y <= narrow.height - 8; y++)
      for (int x = narrow.width - 7; x <= narrow.span - 16; x++) begin
        query_position(narrow, x, y, 0);
        if (y <= narrow.height - 16)
          query_position(narrow, x, y, 1);
      end
    wait_queries();

    least = random_reference(16, 16);
    run_reference(least);
    odd = random_reference(136, 17);
    run_reference(odd);
    check_counters("16x16 and 136x17 references");
    query_all_positions(least);
    query_all_positions(odd);
    query_all_positions(narrow);

    // five keys, three flat references that send no slice anything, then
    // the same five keys in the same slot
    clear_counters();
    sparse = new_reference(16, 16);
    for (int y = 0; y < 16; y++)
      for (int x = 0; x < 16; x++)
        sparse.set_pixel(x, y, 8'h5A);
    sparse.fill_padding();
    sparse.set_pixel(0, 0, 8'hA5);
    sparse.set_pixel(15, 0, 8'h11);
    sparse.set_pixel(0, 15, 8'h22);
    sparse.set_pixel(15, 15, 8'h33);
    run_reference(sparse);
    if (sparse.insertions != 5)
      fail($sformatf("sparse reference has %0d insertions in the bench model", sparse.insertions));
    for (int round = 0; round < 3; round++) begin
      reference_frame plain = new_reference(16, 16);
      for (int y = 0; y < 16; y++)
        for (int x = 0; x < 16; x++)
          plain.set_pixel(x, y, byte'(16 * round + 16));
      plain.fill_padding();
      run_reference(plain);
    end
    again = new_reference(16, 16);
    again.copy_pixels(sparse);
    run_reference(again);
    if (again.slot != sparse.slot)
      fail($sformatf("repeated sparse reference took slot %0d, not %0d", again.slot, sparse.slot));
    check_counters("sparse, flat and sparse references");
    expect_single(again, 0, 0, 0, "top left 8x8 block after three flat references");
    expect_single(again, 8, 0, 0, "top right 8x8 block after three flat references");
    expect_single(again, 0, 8, 0, "bottom left 8x8 block after three flat references");
    expect_single(again, 8, 8, 0, "bottom right 8x8 block after three flat references");
    expect_single(again, 0, 0, 1, "16x16 block after three flat references");

    // The sparse keys in seven more references, the second of them flat. The
    // sixth finds each bank word full without an entry of its slot and takes
    // a node, and the seventh, in the slot after it, reads that node.
    clear_counters();
    chain.delete();
    for (int round = 0; round < 7; round++) begin
      reference_frame next = new_reference(16, 16);
      if (round == 1) begin
        for (int y = 0; y < 16; y++)
          for (int x = 0; x < 16; x++)
            next.set_pixel(x, y, 8'h77);
        next.fill_padding();
      end else
        next.copy_pixels(sparse);
      run_reference(next);
      if (round >= 3)
        chain.push_back(next);
    end
    check_counters("sparse keys through a node");
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      if (sparse.codes[bucket].size() != 0)
        buckets.push_back(bucket);
    census(chain, buckets);
    foreach (buckets[index])
      foreach (chain[number])
        if (hits(buckets[index], chain[number]) != 1)
          fail($sformatf("bucket %04h holds %0d entries of reference %0d", buckets[index],
                         hits(buckets[index], chain[number]), chain[number].index));

    // Pairs of references across the recent-key ring of slice 1. The first
    // sends key K (the 8x8 block at (8,0)) and then two keys in one cycle,
    // the second sends two keys in one cycle, then K, then one more. Seven
    // sends a pair bring each of four pairs to another place in the ring,
    // and the second reference of every pair must insert K again.
    first_content = new(16, 16);
    second_content = new(16, 16);
    attempts = 0;
    do begin
      key_value = dot_value();
      draw_dots(first_content, -1, key_value, dot_value(), -1);
      first_placed = key_slice(first_content.hash(8, 0, 0)) == 1 && key_slice(first_content.hash(0, 8, 0)) == 1 &&
                     key_slice(first_content.hash(1, 8, 0)) == 1 && key_slice(first_content.hash(0, 0, 1)) != 1;
      attempts++;
    end while (!first_placed && attempts < 2000);
    do begin
      draw_dots(second_content, dot_value(), key_value, -1, dot_value());
      second_placed = key_slice(second_content.hash(0, 0, 0)) == 1 && key_slice(second_content.hash(1, 0, 0)) == 1 &&
                      key_slice(second_content.hash(8, 8, 0)) == 1 && key_slice(second_content.hash(0, 0, 1)) != 1;
      attempts++;
    end while (!second_placed && attempts < 4000);
    if (!first_placed || !second_placed)
      fail("no dot values found that send the pairs' keys to slice 1");

    clear_counters();
    for (int pair = 0; pair < 4; pair++) begin
      leading = new_reference(16, 16);
      leading.copy_pixels(first_content);
      run_reference(leading);
      following = new_reference(16, 16);
      following.copy_pixels(second_content);
      run_reference(following);
      ring_key = scramble(following.hash(8, 0, 0));
      ring_query = new(ring_key, 0, -1);
      query_queue.push_back(ring_query);
      wait_queries();
      kept = 0;
      for (int index = 0; index < ring_query.count; index++)
        kept |= ring_query.data[24 * index +: 24] == {2'(following.slot), 11'd0, 11'd8};
      if (!kept)
        fail($sformatf("pair %0d: reference %0d in slot %0d lost the key that the one before it sent first", pair,
                       following.index, following.slot));
    end
    check_counters("pairs across the recent-key ring");
  endtask

  task automatic test_backpressure();
    reference_frame first;
    reference_frame second;
    reference_frame third;
    reference_frame pool [$];
    int beats;
    longint start;

    power_up();
    set_enable(1);
    first = random_reference(64, 48);
    run_reference(first);

    // random candidate stalls while the stream runs with gaps
    second = random_reference(128, 40);
    pool.push_back(first);
    pool.push_back(second);
    query_gap = 1;
    stream_gap = 30;
    cand_random = 40;
    query_background(pool);
    set_frame(second.width, second.height);
    start_reference(second);
    learn_slot(second);
    tick(600);

    // a long candidate stall fills the reorder buffer and leaves the stream running
    stream_gap = 0;
    cand_random = 0;
    cand_ready = 0;
    tick(20);
    beats = 0;
    start = cycle;
    while (cycle - start < 1000 && second.last_beat == 0) begin
      tick();
      beats += pixel_fire;
    end
    if (outstanding.size() != OUTSTANDING_LIMIT)
      fail($sformatf("%0d queries outstanding after a long candidate stall", outstanding.size()));
    if (second.last_beat == 0 && beats < 500)
      fail($sformatf("only %0d beats taken in 1000 cycles of candidate stall", beats));
    stream_gap = 30;
    cand_random = 40;
    wait_done(second);
    query_background_stop();
    cand_random = 0;
    cand_ready = 1;
    stream_gap = 0;
    query_gap = 0;
    check_counters("backpressure");
    query_all_positions(second);

    // a trickle of beats, so the hash pipeline waits for pixels within every row
    third = random_reference(64, 24);
    stream_gap = 80;
    run_reference(third);
    stream_gap = 0;
    check_counters("stream trickle");
    query_all_positions(third);
  endtask

  task automatic test_enable();
    reference_frame first;
    reference_frame second;
    reference_frame pool [$];
    logic [31:0] status;
    int answered;
    longint unsigned edges;
    longint start;

    power_up();
    set_enable(1);
    first = random_reference(64, 32);
    run_reference(first);

    second = random_reference(128, 48);
    pool.push_back(first);
    pool.push_back(second);
    query_gap = 2;
    query_background(pool);
    set_frame(second.width, second.height);
    start_reference(second);
    learn_slot(second);

    for (int round = 0; round < 3; round++) begin
      tick(700 + 400 * round);
      read_register(STATUS_ADDRESS, status);
      if (status[0])
        fail($sformatf("STATUS %08h: IDLE set while enabled", status));

      // clear ENABLE with cand_ready held high
      set_enable(0);
      waiting_for = "STATUS.IDLE";
      start = cycle;
      do read_register(STATUS_ADDRESS, status); while (!status[0] && cycle - start < 3000);
      if (!status[0])
        fail("STATUS.IDLE did not rise after ENABLE was cleared");
      if (outstanding.size() != 0)
        fail($sformatf("%0d queries still outstanding at IDLE", outstanding.size()));
      // The root gates are closed while IDLE is set outside MBIST and scan,
      // so no macro behind them sees a clock edge.
      answered = answered_queries;
      edges = hme_macro_watch::clock_edges;
      tick(200);
      if (answered_queries != answered)
        fail("response given while idle");
      if (hme_macro_watch::clock_edges != edges)
        fail($sformatf("%0d clock edges at the macros while STATUS.IDLE was set", hme_macro_watch::clock_edges - edges));
      set_enable(1);
      edges = hme_macro_watch::clock_edges;
      tick(8);
      if (hme_macro_watch::clock_edges == edges)
        fail("no clock edge at the macros after ENABLE was set");
    end

    wait_done(second);
    query_background_stop();
    query_gap = 0;
    check_counters("enable toggled");
    query_all_positions(second);
  endtask

  task automatic test_core_reset();
    reference_frame frame;
    reference_frame pool [$];
    logic [1:0] response;
    logic [31:0] data;
    bit crossed;

    power_up();
    set_enable(1);
    query_gap = 3;

    for (int round = 0; round < 4; round++) begin
      $display("core reset round %0d at cycle %0d", round, cycle);
      frame = random_reference(64, 64);
      pool.delete();
      pool.push_back(frame);
      if (round > 0)
        pool.push_back(references[references.size() - 2]);
      query_background(pool);
      run_reference(frame);
      frame = random_reference(64, 64);
      set_frame(64, 64);
      start_reference(frame);
      learn_slot(frame);
      tick(900);

      case (round)
        0, 1: begin
          // a transaction accepted just before a core reset ends with SLVERR
          crossed = 0;
          fork
            begin
              if (round == 0)
                axil_write(FRAME_ADDRESS, 32'h0020_0020, 4'hF, response);
              else
                axil_read(STATUS_ADDRESS, data, response);
              if (!crossed)
                fail("transaction ended before the core reset");
              if (response != SLVERR)
                fail($sformatf("transaction across a core reset answered %0d", response));
            end
          join_none
          waiting_for = "request before the core reset";
          do tick(); while (!(aw_fire || ar_fire));
          background_queries = 0;
          crossed = 1;
          core_reset_begin();
          tick(12);
          rst_n = 1;
        end
        2: begin
          // AXI4-Lite reset released first, while s_axil_aclk is paused
          background_queries = 0;
          s_axil_aresetn = 0;
          core_reset_begin();
          tick(10);
          s_axil_aresetn = 1;
          tick(3);
          rst_n = 1;
        end
        default: begin
          background_queries = 0;
          core_reset_begin();
          s_axil_aresetn = 0;
          tick(10);
          release_core_reset(0);
          for (int edges = 0; edges < 2; edges++)
            do tick(); while (!axil_edge);
          s_axil_aresetn = 1;
        end
      endcase

      // a read presented in the first cycle after the release
      s_axil_araddr = ID_ADDRESS;
      s_axil_arvalid = 1;
      s_axil_rready = 1;
      waiting_for = "first read after the core reset";
      do tick(); while (!ar_fire);
      s_axil_arvalid = 0;
      do tick(); while (!r_fire);
      if (r_data != ID_VALUE || r_response != OKAY)
        fail($sformatf("first read after the core reset gave %08h, response %0d", r_data, r_response));
      while (axil_busy)
        tick();

      // stream and query wait on the port through the clear
      frame = random_reference(64, 32);
      send_query(random_word(), 0);
      start_reference(frame);
      wait_clear();
      expect_register(CTRL_ADDRESS, 0, "CTRL after core reset");
      expect_register(FRAME_ADDRESS, FRAME_RESET, "FRAME after core reset");
      expect_register(WRITTEN_ADDRESS, 0, "WRITTEN_COUNT after core reset");
      set_frame(64, 32);
      set_enable(1);
      learn_slot(frame);
      wait_done(frame);
      query_background_stop();
      check_counters($sformatf("after core reset %0d", round));
    end
    query_all_positions(frame);
  endtask

  task automatic test_axil_reset();
    reference_frame frame;
    reference_frame pool [$];
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] old_frame;

    power_up();
    set_enable(1);
    query_gap = 3;

    // register rules
    expect_register(ID_ADDRESS + 12'h3, ID_VALUE, "ID through an unaligned address");
    axil_read(12'h014, data, response);
    if (data != 0 || response != SLVERR)
      fail($sformatf("read of an unlisted address gave %08h, response %0d", data, response));
    axil_write(12'h050, 32'hFFFFFFFF, 4'hF, response);
    if (response != SLVERR)
      fail("write to an unlisted address was not answered SLVERR");
    axil_write(ID_ADDRESS, 32'h0, 4'hF, response);
    if (response != OKAY)
      fail("write to ID was not answered OKAY");
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    write_register(FRAME_ADDRESS, 32'h0040_0040);
    axil_write(FRAME_ADDRESS, 32'h0123_0456, 4'b0100, response);
    expect_register(FRAME_ADDRESS, 32'h0023_0040, "FRAME after a one-byte write");
    write_register(FRAME_ADDRESS, {4'd0, 12'd4000, 4'd0, 12'd8});
    expect_register(FRAME_ADDRESS, {4'd0, 12'd2048, 4'd0, 12'd16}, "FRAME clamped");
    write_register(MBIST_CTRL_ADDRESS, 1);
    expect_register(MBIST_STATUS_ADDRESS, 0, "MBIST_STATUS after START outside MBIST mode");

    // an address without its data is not taken
    axil_acquire();
    s_axil_awaddr = FRAME_ADDRESS;
    s_axil_awvalid = 1;
    s_axil_wdata = 32'h0100_0100;
    s_axil_wstrb = 4'hF;
    tick(8);
    s_axil_wvalid = 1;
    waiting_for = "write with late data";
    do tick(); while (!aw_fire);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    do tick(); while (!b_fire);
    axil_busy = 0;

    // a read and a write waiting together: the read goes first and sees the old value
    axil_acquire();
    s_axil_araddr = FRAME_ADDRESS;
    s_axil_arvalid = 1;
    s_axil_awaddr = FRAME_ADDRESS;
    s_axil_awvalid = 1;
    s_axil_wdata = 32'h0200_0200;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    waiting_for = "read and write together";
    do tick(); while (!ar_fire && !aw_fire);
    if (aw_fire)
      fail("write served before a waiting read");
    s_axil_arvalid = 0;
    do tick(); while (!r_fire);
    if (r_data != 32'h0100_0100)
      fail($sformatf("read beside a write returned %08h, expected the old value", r_data));
    do tick(); while (!aw_fire);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    do tick(); while (!b_fire);
    axil_busy = 0;
    expect_register(FRAME_ADDRESS, 32'h0200_0200, "FRAME after the write");

    // traffic with a bad TLAST row, then AXI4-Lite resets under it
    frame = random_reference(64, 64);
    frame.tlast_error_row = 9;
    pool.push_back(frame);
    query_background(pool);
    set_frame(64, 64);
    start_reference(frame);
    learn_slot(frame);
    write_register(FRAME_ADDRESS, 32'h0030_0030);

    for (int round = 0; round < 2; round++) begin
      tick(300);
      read_register(FRAME_ADDRESS, old_frame);
      axil_acquire();
      if (round == 0) begin
        s_axil_araddr = FRAME_ADDRESS;
        s_axil_arvalid = 1;
        waiting_for = "read before the AXI4-Lite reset";
        do tick(); while (!ar_fire);
        s_axil_arvalid = 0;
      end else begin
        s_axil_awaddr = FRAME_ADDRESS;
        s_axil_wdata = 32'h0050_0050;
        s_axil_wstrb = 4'hF;
        s_axil_awvalid = 1;
        s_axil_wvalid = 1;
        waiting_for = "write before the AXI4-Lite reset";
        do tick(); while (!aw_fire);
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
      end
      s_axil_aresetn = 0;
      do tick(); while (!axil_edge);

      // requests presented while the reset is sampled low are ignored
      s_axil_awaddr = FRAME_ADDRESS;
      s_axil_wdata = 32'h0077_0077;
      s_axil_wstrb = 4'hF;
      s_axil_awvalid = 1;
      s_axil_wvalid = 1;
      s_axil_araddr = STATUS_ADDRESS;
      s_axil_arvalid = 1;
      for (int edges = 0; edges < 2; edges++)
        do tick(); while (!axil_edge);
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_arvalid = 0;
      s_axil_aresetn = 1;

      // a read presented at the first edge with the reset released
      s_axil_araddr = ID_ADDRESS;
      s_axil_arvalid = 1;
      waiting_for = "first read after the AXI4-Lite reset";
      do tick(); while (!ar_fire);
      s_axil_arvalid = 0;
      do tick(); while (!r_fire);
      if (r_data != ID_VALUE || r_response != OKAY)
        fail($sformatf("first read after the AXI4-Lite reset gave %08h, response %0d", r_data, r_response));
      axil_busy = 0;
      read_register(FRAME_ADDRESS, data);
      if (data != old_frame && !(round == 1 && data == 32'h0050_0050))
        fail($sformatf("FRAME %08h after an AXI4-Lite reset", data));
    end

    wait_done(frame);
    query_background_stop();
    check_counters("AXI4-Lite resets under traffic");
    expect_register(ERROR_ADDRESS, 1, "ERROR after a short row");
    write_register(ERROR_ADDRESS, 0);
    expect_register(ERROR_ADDRESS, 1, "ERROR after writing 0");
    write_register(ERROR_ADDRESS, 1);
    expect_register(ERROR_ADDRESS, 0, "ERROR after writing 1");
    write_register(WRITTEN_ADDRESS, 0);
    expect_register(WRITTEN_ADDRESS, 0, "WRITTEN_COUNT after a write");
    query_all_positions(frame);
  endtask

  task automatic test_mbist();
    reference_frame earlier;
    reference_frame after;
    reference_frame second;
    logic [31:0] status;
    logic [31:0] fail0;
    logic [31:0] fail1;
    logic [63:0] expected;
    string fault;
    longint start;
    int written_before;
    int shift_edges = 0;

    if (!$value$plusargs("bist_fault=%s", fault) && !$value$plusargs("bist_zero=%s", fault) &&
        !$value$plusargs("bist_bridge=%s", fault))
      fault = "";
    if (fault == "all")
      expected = (64'd1 << MACROS) - 1;
    else if (fault == "")
      expected = 0;
    else if (!$value$plusargs("expect_fail=%h", expected))
      fail("+bist_fault, +bist_zero or +bist_bridge names a subset but +expect_fail gives no macro mask");

    power_up();

    // shift mode while idle, after which the core and the interface are reset
    // because shifting leaves the netlist's flip-flops undefined
    // The chains pass through the slices' response registers and the AXI4-Lite
    // interface, so cand_valid and the AXI4-Lite channels carry chain data during
    // the shift. cand_ready is held low to take none of it, and no AXI4-Lite
    // handshake is counted.
    checks_armed = 0;
    cand_ready = 0;
    test_mode = 1;
    scan_en = 1;
    tick(4);
    for (int count = 0; count < 16; count++) begin
      tick();
      shift_edges += axil_edge;
    end
    test_mode = 0;
    scan_en = 0;
    if (shift_edges != 16)
      fail($sformatf("s_axil_aclk rose on %0d of 16 clk edges in shift mode", shift_edges));
    power_up();

    set_enable(1);
    earlier = random_reference(64, 32);
    if (fault == "") begin
      run_reference(earlier);
      check_counters("before MBIST");
    end

    // MBIST mode is entered while the engine is idle
    set_enable(0);
    waiting_for = "STATUS.IDLE before MBIST";
    do read_register(STATUS_ADDRESS, status); while (!status[0]);
    mbist_en = 1;
    tick(4);
    hme_macro_watch::start_bist();
    write_register(MBIST_CTRL_ADDRESS, 1);
    start = write_accepted;
    waiting_for = "MBIST_STATUS.DONE";
    do read_register(MBIST_STATUS_ADDRESS, status); while (!status[1]);
    $display("FIGURE mbist_cycles %0d", read_answered - start);

    // every macro takes the solid and checkerboard backgrounds
    hme_macro_watch::bist_armed = 0;
    if (hme_macro_watch::pattern_errors != 0)
      fail($sformatf("%0d MBIST writes off the backgrounds, first: %s", hme_macro_watch::pattern_errors,
                     hme_macro_watch::pattern_message));
    if (hme_macro_watch::pairs_checked.num() != MACROS)
      fail($sformatf("MBIST writes checked at %0d macros of %0d", hme_macro_watch::pairs_checked.num(), MACROS));
    read_register(MBIST_FAIL0_ADDRESS, fail0);
    read_register(MBIST_FAIL1_ADDRESS, fail1);
    if ({fail1[11:0], fail0} != expected[43:0] || fail1[31:12] != 0)
      fail($sformatf("MBIST fail bits %03h%08h, expected %011h", fail1[11:0], fail0, expected[43:0]));
    if (status[0] || status[2] != (expected != 0))
      fail($sformatf("MBIST_STATUS %08h with fail bits %011h", status, expected[43:0]));
    if (fault != "")
      return;

    // leaving MBIST clears the table but keeps the registers
    mbist_en = 0;
    first_ready = 0;
    set_enable(1);
    epoch++;
    counter_base = references.size();
    written_before = 0;
    foreach (references[index])
      written_before += references[index].touched;
    wait_clear(0);
    expect_register(MBIST_STATUS_ADDRESS, status, "MBIST_STATUS after MBIST mode");
    expect_register(MBIST_FAIL0_ADDRESS, 0, "MBIST_FAIL0 after MBIST mode");
    expect_register(FRAME_ADDRESS, {4'd0, 12'd32, 4'd0, 12'd64}, "FRAME after MBIST mode");
    expect_register(WRITTEN_ADDRESS, written_before, "WRITTEN_COUNT after MBIST mode");
    clear_counters();

    // nothing is live, and the first reference inserts into an empty table
    for (int index = 0; index < 200; index++)
      query_random_position(earlier);
    wait_queries();
    after = random_reference(64, 32);
    run_reference(after);
    check_counters("first reference after MBIST");
    query_all_positions(after);

    // the same content in the next slot lands after it in every bucket
    second = new_reference(64, 32);
    second.copy_pixels(after);
    run_reference(second);
    check_counters("second reference after MBIST");
    query_all_positions(second);

    for (int index = 0; index < 200; index++)
      query_random_position(earlier);
    wait_queries();
  endtask

  // ENABLE clears around a start beat

  task automatic finish_round(reference_frame frame, string what);
    logic [31:0] status;
    logic [31:0] error;
    bit done;
    await_resume(frame, 5000, what);
    learn_slot(frame);
    await_done(frame, 3000, done, status);
    read_register(ERROR_ADDRESS, error);
    if (error[0] || !done)
      fail($sformatf("%s: ERROR %08h and STATUS %08h, %0d cycles after the last of %0d beats", what, error, status,
                     read_answered - frame.last_beat, frame.stripes * frame.height * 20));
    wait_done(frame);
    query_all_positions(frame);
  endtask

  bit ctrl_written;

  // A start beat as ENABLE is cleared, first while it waits for its scrub,
  // then transferred 0, 1 or 2 clk edges after the handshake of CTRL = 0.
  // The last is the final edge at which s_pix_tready may still be high.
  task automatic start_beats();
    reference_frame frame;
    longint awready_edge;

    clear_counters();
    frame = random_reference(64, 16);
    run_reference(frame);

    frame = random_reference(64, 16);
    start_reference(frame);
    waiting_for = "start beat";
    while (frame.first_beat == 0)
      tick();
    tick(50);
    set_enable(0);
    wait_idle(5000, "start beat waiting for its scrub");
    set_enable(1);
    finish_round(frame, "ENABLE cleared during the scrub of a start beat");

    for (int offset = 0; offset < 3; offset++) begin
      frame = random_reference(64, 16);
      frame.build();
      ctrl_written = 0;
      fork
        begin
          set_enable(0);
          ctrl_written = 1;
        end
      join_none
      waiting_for = "AWREADY for CTRL";
      do tick(); while (!(s_axil_awready && s_axil_awvalid && s_axil_awaddr == CTRL_ADDRESS));
      awready_edge = cycle;

      // the handshake falls on the next s_axil_aclk edge
      tick(1 + offset);
      start_reference(frame);
      waiting_for = "write of CTRL = 0";
      while (!ctrl_written)
        tick();
      if (write_accepted != awready_edge + 2)
        fail($sformatf("CTRL handshake at cycle %0d, expected %0d", write_accepted, awready_edge + 2));
      tick(300);
      if (frame.first_beat != write_accepted + offset)
        fail($sformatf("start beat for the clk edge %0d after the CTRL handshake at cycle %0d taken at cycle %0d", offset,
                       write_accepted, frame.first_beat));
      set_enable(1);
      finish_round(frame, $sformatf("start beat presented %0d edges after the handshake of CTRL = 0", offset));
    end
    check_counters("start beats around ENABLE clears");
  endtask

  // pixels chosen row by row, so that the block hash of every existing
  // position has h[1:0] = 0
  function automatic void fill_one_slice(reference_frame frame);
    int unsigned rows [] = new[frame.span * frame.height];
    int unsigned blocks [] = new[frame.span * frame.height];
    for (int y = 0; y < frame.height; y++)
      for (int column = 0; column < frame.span; column++) begin
        int x = column - 7;
        int first = random_below(256);
        bit found = 0;
        for (int step = 0; step < 256 && !found; step++) begin
          frame.set_pixel(column, y, byte'((first + step) % 256));
          found = 1;
          if (x >= 0) begin
            int unsigned register = 32'hFFFFFFFF;
            for (int offset = 0; offset < 8; offset++)
              register = crc_byte(register, frame.pixel(x + offset, y));
            rows[y * frame.span + x] = ~register;
          end
          if (x >= 0 && y >= 7) begin
            int unsigned register = 32'hFFFFFFFF;
            int unsigned block;
            for (int row = y - 7; row <= y; row++)
              register = crc_word(register, rows[row * frame.span + x]);
            block = ~register;
            blocks[(y - 7) * frame.span + x] = block;
            if (frame.exists(x, y - 7, 0) && block[1:0] != 0)
              found = 0;
            if (found && frame.exists(x - 8, y - 15, 1)) begin
              int unsigned upper = crc_pair(blocks[(y - 15) * frame.span + x - 8], blocks[(y - 15) * frame.span + x]);
              int unsigned lower = crc_pair(blocks[(y - 7) * frame.span + x - 8], block);
              int unsigned whole = crc_pair(upper, lower);
              if (whole[1:0] != 0)
                found = 0;
            end
          end
        end
        if (!found)
          fail($sformatf("no pixel value at (%0d,%0d) keeps the blocks it ends in slice 0", column, y));
      end
  endfunction

  task automatic one_slice_load();
    reference_frame frame;
    reference_frame noise;
    logic [31:0] status;
    logic [31:0] count;
    int positions;
    int total;
    bit done;

    clear_counters();

    // every 8x8 and 16x16 position of a 128x32 reference goes to slice 0
    frame = new_reference(128, 32);
    fill_one_slice(frame);
    frame.build();
    positions = (frame.width - 7) * (frame.height - 7) + (frame.width - 15) * (frame.height - 15);
    if (frame.insertions + frame.flats != positions || frame.touched_slice[0] != frame.touched)
      fail($sformatf("bench model: %0d insertions and %0d flat of %0d positions, %0d of %0d buckets in slice 0",
                     frame.insertions, frame.flats, positions, frame.touched_slice[0], frame.touched));
    set_frame(frame.width, frame.height);
    start_reference(frame);
    learn_slot(frame);
    await_done(frame, 5000, done, status);
    total = 0;
    for (logic [11:0] address = WRITTEN_ADDRESS; address <= FLAT_ADDRESS; address += 4) begin
      read_register(address, count);
      total += count;
    end
    if (!done || total != positions)
      fail($sformatf("every position to slice 0: STATUS %08h %0d cycles after the last beat, outcomes of %0d of %0d positions counted",
                     status, read_answered - frame.last_beat, total, positions));
    wait_done(frame);
    check_counters("every position to slice 0");
    query_all_positions(frame);

    // random content at the full stream rate
    clear_counters();
    noise = random_reference(192, 64);
    set_frame(noise.width, noise.height);
    start_reference(noise);
    learn_slot(noise);
    await_done(noise, 5000, done, status);
    if (!done)
      fail($sformatf("random reference: STATUS %08h %0d cycles after the last beat", status, read_answered - noise.last_beat));
    wait_done(noise);
    check_counters("random content");
  endtask

  task automatic frame_in_scrub();
    reference_frame frame;
    reference_frame later;
    logic [31:0] status;
    logic [31:0] written;
    bit done;

    clear_counters();

    // FRAME written in the scrub of a start beat applies to the next reference
    set_frame(16, 32);
    frame = random_reference(16, 32);
    start_reference(frame);
    waiting_for = "start beat";
    while (frame.first_beat == 0)
      tick();
    tick(100);
    set_frame(16, 48);
    if (frame.resumed != 0)
      fail("FRAME was written after the scrub had finished");
    learn_slot(frame);
    await_done(frame, 2000, done, status);
    if (!done) begin
      read_register(WRITTEN_ADDRESS, written);
      fail($sformatf("16x32 reference with FRAME = 16x48 written in its scrub: STATUS %08h %0d cycles after its 32nd row, WRITTEN_COUNT %0d, expected %0d",
                     status, read_answered - frame.last_beat, written, frame.touched));
    end
    wait_done(frame);
    check_counters("16x32 reference with FRAME written in its scrub");
    query_all_positions(frame);

    later = random_reference(16, 48);
    start_reference(later);
    learn_slot(later);
    await_done(later, 2000, done, status);
    if (!done)
      fail($sformatf("16x48 reference after it: STATUS %08h %0d cycles after its 48th row", status,
                     read_answered - later.last_beat));
    wait_done(later);
    check_counters("16x48 reference");
    query_all_positions(later);
    query_all_positions(frame);
  endtask

  // STATUS read as often as the interface allows over back-to-back references
  task automatic status_in_scrubs(int count);
    reference_frame frames [$];
    int scrub_reads [$];
    logic [31:0] status;
    longint accepted;
    int current;
    int reads;

    clear_counters();
    set_frame(64, 16);
    for (int index = 0; index < count; index++) begin
      frames.push_back(random_reference(64, 16));
      frames[index].build();
      scrub_reads.push_back(0);
    end
    fork
      foreach (frames[index]) begin
        references.push_back(frames[index]);
        stream_reference(frames[index]);
      end
    join_none

    // one read of STATUS after another, until the last reference is done
    axil_acquire();
    s_axil_araddr = STATUS_ADDRESS;
    s_axil_arvalid = 1;
    s_axil_rready = 1;
    accepted = 0;
    reads = 0;
    waiting_for = "REF_DONE of the last reference";
    forever begin
      tick();
      if (ar_fire)
        accepted = cycle;
      if (!r_fire)
        continue;
      status = r_data;
      reads++;

      // slots are taken in start order
      current = -1;
      foreach (frames[index])
        if (frames[index].first_beat != 0) begin
          current = index;
          if (frames[index].slot < 0) begin
            frames[index].slot = slot_for(frames[index].index);
            layout_reference(frames[index]);
          end
        end

      if (status[3]) begin
        if (current < 0)
          fail($sformatf("STATUS %08h: SCRUBBING before the first start beat", status));
        if (status[1] || status[9:8] != frames[current].slot)
          fail($sformatf("STATUS %08h during the scrub of slot %0d for reference %0d: SCRUBBING with REF_DONE %0d and slot %0d",
                         status, frames[current].slot, frames[current].index, status[1], status[9:8]));
        scrub_reads[current]++;
      end
      if (frames[$].last_beat != 0 && accepted > frames[$].last_beat && status[1])
        break;
      if (frames[$].last_beat != 0 && cycle - frames[$].last_beat > 3000)
        fail($sformatf("STATUS %08h 3000 cycles after the last beat", status));
    end
    s_axil_arvalid = 0;
    axil_busy = 0;

    foreach (frames[index])
      if (scrub_reads[index] == 0)
        fail($sformatf("no read found SCRUBBING during the scrub for reference %0d", frames[index].index));
    $display("%0d reads of STATUS over %0d references", reads, count);
    wait_done(frames[$]);
    check_counters("references back to back");
    query_all_positions(frames[$]);
  endtask

  bit edge_watch;
  longint unsigned edge_last;
  longint unsigned edge_counts [$];

  // MBIST entered and left with ENABLE clear and nothing running. Every
  // macro sits behind a root gate, and from the fall of mbist_en until the
  // table clear is done each one must see every clk edge.
  task automatic mbist_exit();
    reference_frame earlier;
    reference_frame after;
    longint fall;
    int missed = -1;

    clear_counters();
    earlier = random_reference(64, 32);
    run_reference(earlier);
    set_enable(0);
    wait_idle(3000, "before MBIST");
    mbist_en = 1;
    tick(20);
    mbist_en = 0;
    fall = cycle;
    first_ready = 0;
    epoch++;

    edge_watch = 1;
    edge_counts.delete();
    edge_last = hme_macro_watch::clock_edges;
    fork
      while (edge_watch) begin
        tick();
        edge_counts.push_back(hme_macro_watch::clock_edges - edge_last);
        edge_last = hme_macro_watch::clock_edges;
      end
    join_none
    wait_clear(0);
    edge_watch = 0;
    if (clear_seen_until - fall < SCRUB_CYCLES / 2)
      fail($sformatf("table clear seen for only %0d cycles after mbist_en fell", clear_seen_until - fall));
    for (int index = 0; index < clear_seen_until - fall && missed < 0; index++)
      if (edge_counts[index] != MACROS)
        missed = index;
    if (missed >= 0)
      fail($sformatf("%0d of %0d macros clocked at the clk edge %0d cycles after mbist_en fell, in the table clear",
                     edge_counts[missed], MACROS, missed + 1));
    else
      $display("every macro clocked at the %0d edges after mbist_en fell", clear_seen_until - fall);

    // the table is empty and the engine runs
    clear_counters();
    set_enable(1);
    for (int index = 0; index < 200; index++)
      query_random_position(earlier);
    wait_queries();
    after = random_reference(64, 32);
    run_reference(after);
    check_counters("first reference after MBIST");
    query_all_positions(after);
  endtask

  initial begin
    crc_setup();
    if (crc_text("123456789") != 32'hE3069283)
      fail("bench CRC-32C check value");
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    random_seed(crc_text(test));
    case (test)
      "workload": watchdog_cycles = 150000;
      "content": watchdog_cycles = 150000;
      "references": watchdog_cycles = 150000;
      "status_scrub": watchdog_cycles = 90000;
      default: watchdog_cycles = 60000;
    endcase
    failed = 0;
    checks_armed = 0;
    hme_macro_watch::clock_edges = 0;
    hme_macro_watch::bist_armed = 0;
    hme_macro_watch::pattern_errors = 0;
    stream_generation = 0;
    cand_random = 0;
    next_index = 0;
    ports_allowed = 0;
    ports_forbidden_from = 0;
    first_ready = 0;
    epoch = 0;
    counter_base = 0;
    query_gap = 0;
    stream_gap = 0;
    answered_queries = 0;
    candidates_checked = 0;
    answers_required = 0;
    orders_checked = 0;
    layout_clear(0);
    census_count = 0;
    axil_busy = 0;
    clear_seen_until = 0;
    edge_watch = 0;
    last_axil_edge = 0;
    release_edge = 0;
    resume_pending = 0;
    reset_edges = 0;
    axil_in_reset = 0;
    writes_pending = 0;
    reads_pending = 0;
    waiting_for = "power-up";

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "references": test_references();
      "content": test_content();
      "edges": test_edges();
      "backpressure": test_backpressure();
      "enable": test_enable();
      "core_reset": test_core_reset();
      "axil_reset": test_axil_reset();
      "mbist": test_mbist();
      "status_scrub", "one_slice", "frame_start", "enable_start", "mbist_leave": begin
        power_up();
        set_enable(1);
      end
      default: fail($sformatf("unknown test %s", test));
    endcase

    // checks that follow the run on their subject, or run alone
    if (test == "references" || test == "status_scrub")
      status_in_scrubs(32);
    if (test == "content" || test == "one_slice")
      one_slice_load();
    if (test == "edges" || test == "frame_start")
      frame_in_scrub();
    if (test == "enable" || test == "enable_start")
      start_beats();
    if ((test == "mbist" && !$test$plusargs("bist_")) || test == "mbist_leave")
      mbist_exit();

    wait_queries();
    tick(20);
    resolve_deferred();
    if (deferred.size() != 0)
      fail($sformatf("%0d responses never checked", deferred.size()));
    if (cand_valid)
      fail("response without an outstanding query at the end");
    $display("%0d queries answered, %0d candidates checked, %0d answers required, %0d orders checked, %0d cycles",
             answered_queries, candidates_checked, answers_required, orders_checked, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
