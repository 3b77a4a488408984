module hme_top #(
  parameter int POSITIONS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  s_pix_tdata,
  input  logic         s_pix_tvalid,
  output logic         s_pix_tready,
  input  logic         s_pix_tlast,
  input  logic         s_pix_tuser,
  input  logic         qry_valid,
  output logic         qry_ready,
  // the table keeps key bits 27:0 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  qry_key,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         qry_size,
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [2:0]   cand_count,
  output logic [143:0] cand_data,
  output logic         s_axil_aclk,
  input  logic         s_axil_aresetn,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         mbist_en,
  // top chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  localparam int LANES = 2 * POSITIONS_PER_CYCLE;

  // clocks and resets
  logic       rst;
  logic       port_rst;
  logic       clear;
  logic       clearing;
  logic       gate_enable;
  logic       mbist_mode;
  logic       ports_enable;
  logic       status_idle;
  logic [3:0] clk_slice;
  logic       clk_hash;
  logic       hash_enable;
  logic       clk_query;
  logic       axil_clk;
  logic       drained;

  // control
  logic        ctrl_enable;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic [11:0] frame_width_q;
  logic [11:0] frame_height_q;
  logic [11:0] start_width_q;
  logic [11:0] start_height_q;
  logic        tlast_error;
  logic [3:0]  written_inc;
  logic [3:0]  duplicate_inc;
  logic [3:0]  cap_inc;
  logic [3:0]  replace_inc;
  logic [2:0]  flat_inc;
  logic        bist_valid;
  logic        bist_write;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_background;
  logic        bist_clear;
  logic [hme_pkg::MACROS-1:0] bist_fail;

  // stream and slots
  logic        stream_open;
  logic        reference_open;
  logic        grant;
  logic        start_seen;
  logic        first_beat;
  logic        stream_empty;
  logic        start_pending;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic        beat_ready;
  logic        ref_start;
  logic        ref_end;
  logic        hash_busy;
  logic        retired;
  logic        scrub;
  logic [1:0]  scrub_slot;
  logic [1:0]  current_slot;
  logic [3:0]  live;
  logic        ref_done;
  logic        scrubbing;
  logic        in_reference;
  logic        slots_quiet;

  // insertions
  logic [LANES-1:0][31:0] ins_key;
  logic [LANES-1:0]       ins_size;
  logic [LANES-1:0][10:0] ins_x;
  logic [LANES-1:0][10:0] ins_y;
  logic                   ins_ready;
  logic [LANES-1:0][3:0]  ins_target;
  logic [LANES-1:0][25:0] ins_code;
  logic [LANES-1:0]       flat;
  logic                   distributor_idle;
  logic [3:0][1:0]        send_valid;
  logic [3:0][21:0]       send_bucket;
  logic [3:0][79:0]       send_entry;

  // queries
  logic [3:0]  route_valid;
  logic [2:0]  route_id;
  logic [10:0] route_bucket;
  logic [14:0] route_tag;
  logic        route_size;
  logic [3:0]  route_live;
  logic        queries_drained;
  logic        cand_fire;

  // slice side of the boundary
  logic [3:0]        rsp_valid;
  logic [3:0][2:0]   rsp_id;
  logic [3:0][2:0]   rsp_count;
  logic [3:0][143:0] rsp_data;
  logic [3:0]        ctl_busy;
  logic [3:0][1:0]   ctl_retire;
  logic [3:0][3:0]   ctl_cause;
  logic [3:0][9:0]   slice_bist_fail;

  // line buffer bist bus
  logic       line_bist_valid;
  logic       line_bist_write;
  logic [7:0] line_bist_addr;
  logic       line_bist_data;
  logic       line_bist_background;
  logic       line_bist_clear;
  logic [3:0] line_bist_fail;

  hme_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .port_rst(port_rst)
  );

  hme_clock_root u_clock_root (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .gate_enable(gate_enable),
    .clk_slice(clk_slice),
    .clk_hash(clk_hash),
    .hash_enable(hash_enable),
    .clk_query(clk_query),
    .axil_clk(axil_clk)
  );

  assign s_axil_aclk = axil_clk;

  hme_run_control u_run_control (
    .clk(clk),
    .rst(rst),
    .ctrl_enable(ctrl_enable),
    .mbist_en(mbist_en),
    .slice_busy(ctl_busy),
    .drained(drained),
    .clear(clear),
    .clearing(clearing),
    .gate_enable(gate_enable),
    .mbist_mode(mbist_mode),
    .ports_enable(ports_enable),
    .status_idle(status_idle)
  );

  // The gates close only when no port can take a transfer, nothing is left
  // anywhere behind the ports and the ungated control has no start beat,
  // scrub request or reference start still to pass behind them.
  assign drained = ~s_pix_tready & ~qry_ready & stream_empty & ~start_pending & ~hash_busy & distributor_idle
                 & queries_drained & slots_quiet & ~(|ctl_busy);

  assign retired = stream_empty & ~hash_busy & distributor_idle;

  hme_control u_control (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst(rst),
    .s_axil_aresetn(s_axil_aresetn),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .ctrl_enable(ctrl_enable),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .status_idle(status_idle),
    .status_ref_done(ref_done),
    .status_clearing(clearing),
    .status_scrubbing(scrubbing),
    .status_in_reference(in_reference),
    .status_slot(current_slot),
    .status_live(live),
    .tlast_error(tlast_error),
    .written_inc(written_inc),
    .duplicate_inc(duplicate_inc),
    .cap_inc(cap_inc),
    .replace_inc(replace_inc),
    .flat_inc(flat_inc),
    .mbist_en(mbist_mode),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_background(bist_background),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  hme_stream_input u_stream_input (
    .clk(clk),
    .rst(clear),
    .port_rst(port_rst),
    .s_pix_tdata(s_pix_tdata),
    .s_pix_tvalid(s_pix_tvalid),
    .s_pix_tready(s_pix_tready),
    .s_pix_tlast(s_pix_tlast),
    .s_pix_tuser(s_pix_tuser),
    .ports_enable(ports_enable),
    .stream_open(stream_open),
    .reference_open(reference_open),
    .grant(grant),
    .flush(ref_end),
    .start_seen(start_seen),
    .first_beat(first_beat),
    .empty(stream_empty),
    .start_pending(start_pending),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_ready(beat_ready)
  );

  hme_slot_control u_slot_control (
    .clk(clk),
    .rst(clear),
    .start_seen(start_seen),
    .first_beat(first_beat),
    .ref_end(ref_end),
    .retired(retired),
    .slice_busy(ctl_busy),
    .stream_open(stream_open),
    .reference_open(reference_open),
    .grant(grant),
    .ref_start(ref_start),
    .scrub(scrub),
    .scrub_slot(scrub_slot),
    .current_slot(current_slot),
    .live(live),
    .ref_done(ref_done),
    .scrubbing(scrubbing),
    .in_reference(in_reference),
    .quiet(slots_quiet)
  );

  // frame of the reference
  // A start beat is handled in the cycle after its transfer, so FRAME is
  // registered first and the start takes the value in force at the transfer.
  always_ff @(posedge clk) begin
    frame_width_q <= frame_width;
    frame_height_q <= frame_height;
    if (start_seen) begin
      start_width_q <= frame_width_q;
      start_height_q <= frame_height_q;
    end
  end

  // line buffer bist bus register
  always_ff @(posedge clk_hash) begin
    line_bist_write <= bist_write;
    line_bist_addr <= bist_addr;
    line_bist_data <= bist_data;
    line_bist_background <= bist_background;
    if (clear) begin
      line_bist_valid <= 1'b0;
      line_bist_clear <= 1'b0;
    end else begin
      line_bist_valid <= bist_valid;
      line_bist_clear <= bist_clear;
    end
  end

  hme_hash_pipeline #(
    .POSITIONS_PER_CYCLE(POSITIONS_PER_CYCLE)
  ) u_hash_pipeline (
    .clk(clk_hash),
    .core_clk(clk),
    .hash_enable(hash_enable),
    .rst(clear),
    .frame_width(start_width_q),
    .frame_height(start_height_q),
    .ref_start(ref_start),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_ready(beat_ready),
    .tlast_error(tlast_error),
    .ref_end(ref_end),
    .busy(hash_busy),
    .ins_key(ins_key),
    .ins_size(ins_size),
    .ins_x(ins_x),
    .ins_y(ins_y),
    .ins_ready(ins_ready),
    .ins_target(ins_target),
    .ins_code(ins_code),
    .flat(flat),
    .mbist_en(mbist_mode),
    .test_mode(test_mode),
    .bist_valid(line_bist_valid),
    .bist_write(line_bist_write),
    .bist_addr(line_bist_addr),
    .bist_data(line_bist_data),
    .bist_background(line_bist_background),
    .bist_clear(line_bist_clear),
    .bist_fail(line_bist_fail)
  );

  hme_distributor #(
    .POSITIONS_PER_CYCLE(POSITIONS_PER_CYCLE)
  ) u_distributor (
    .clk(clk_hash),
    .rst(clear),
    .ins_key(ins_key),
    .ins_size(ins_size),
    .ins_x(ins_x),
    .ins_y(ins_y),
    .ins_ready(ins_ready),
    .ins_target(ins_target),
    .ins_code(ins_code),
    .flat(flat),
    .current_slot(current_slot),
    .ref_start(ref_start),
    .send_valid(send_valid),
    .send_bucket(send_bucket),
    .send_entry(send_entry),
    .retire(ctl_retire),
    .retire_cause(ctl_cause),
    .written_inc(written_inc),
    .duplicate_inc(duplicate_inc),
    .cap_inc(cap_inc),
    .replace_inc(replace_inc),
    .flat_inc(flat_inc),
    .idle(distributor_idle)
  );

  hme_query_router u_query_router (
    .clk(clk),
    .rst(clear),
    .port_rst(port_rst),
    .qry_valid(qry_valid),
    .qry_ready(qry_ready),
    .qry_key(qry_key[27:0]),
    .qry_size(qry_size),
    .ports_enable(ports_enable),
    .live(live),
    .cand_fire(cand_fire),
    .route_valid(route_valid),
    .route_id(route_id),
    .route_bucket(route_bucket),
    .route_tag(route_tag),
    .route_size(route_size),
    .route_live(route_live),
    .drained(queries_drained)
  );

  hme_response_merge u_response_merge (
    .clk(clk),
    .clk_query(clk_query),
    .rst(clear),
    .port_rst(port_rst),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_count(rsp_count),
    .rsp_data(rsp_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_count(cand_count),
    .cand_data(cand_data),
    .cand_fire(cand_fire)
  );

  // slices and their boundary registers
  logic slice_rst [4];
  logic [1:0] slice_ins_valid [4];
  logic [21:0] slice_ins_bucket [4];
  logic [79:0] slice_ins_entry [4];
  logic slice_qry_valid [4];
  logic [2:0] slice_qry_id [4];
  logic [10:0] slice_qry_bucket [4];
  logic [14:0] slice_qry_tag [4];
  logic slice_qry_size [4];
  logic [3:0] slice_qry_live [4];
  logic slice_ctl_scrub [4];
  logic [1:0] slice_ctl_slot [4];
  logic slice_bist_valid [4];
  logic slice_bist_write [4];
  logic [7:0] slice_bist_addr [4];
  logic slice_bist_data [4];
  logic slice_bist_background [4];
  logic slice_bist_clear [4];
  logic slice_rsp_valid [4];
  logic [2:0] slice_rsp_id [4];
  logic [2:0] slice_rsp_count [4];
  logic [143:0] slice_rsp_data [4];
  logic slice_ctl_busy [4];
  logic [1:0] slice_ctl_retire [4];
  logic [3:0] slice_ctl_cause [4];
  logic [9:0] slice_fail [4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_boundary
    // A slice clears itself when MBIST ends, so only the core reset is
    // passed on to it.
    hme_slice_boundary u_boundary (
      .clk(clk_slice[slice]),
      .rst(rst),
      .ins_valid(send_valid[slice]),
      .ins_bucket(send_bucket[slice]),
      .ins_entry(send_entry[slice]),
      .qry_valid(route_valid[slice]),
      .qry_id(route_id),
      .qry_bucket(route_bucket),
      .qry_tag(route_tag),
      .qry_size(route_size),
      .qry_live(route_live),
      .ctl_scrub(scrub),
      .ctl_slot(scrub_slot),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_background(bist_background),
      .bist_clear(bist_clear),
      .rsp_valid(rsp_valid[slice]),
      .rsp_id(rsp_id[slice]),
      .rsp_count(rsp_count[slice]),
      .rsp_data(rsp_data[slice]),
      .ctl_busy(ctl_busy[slice]),
      .ctl_retire(ctl_retire[slice]),
      .ctl_cause(ctl_cause[slice]),
      .bist_fail(slice_bist_fail[slice]),
      .slice_rst(slice_rst[slice]),
      .slice_ins_valid(slice_ins_valid[slice]),
      .slice_ins_bucket(slice_ins_bucket[slice]),
      .slice_ins_entry(slice_ins_entry[slice]),
      .slice_qry_valid(slice_qry_valid[slice]),
      .slice_qry_id(slice_qry_id[slice]),
      .slice_qry_bucket(slice_qry_bucket[slice]),
      .slice_qry_tag(slice_qry_tag[slice]),
      .slice_qry_size(slice_qry_size[slice]),
      .slice_qry_live(slice_qry_live[slice]),
      .slice_ctl_scrub(slice_ctl_scrub[slice]),
      .slice_ctl_slot(slice_ctl_slot[slice]),
      .slice_bist_valid(slice_bist_valid[slice]),
      .slice_bist_write(slice_bist_write[slice]),
      .slice_bist_addr(slice_bist_addr[slice]),
      .slice_bist_data(slice_bist_data[slice]),
      .slice_bist_background(slice_bist_background[slice]),
      .slice_bist_clear(slice_bist_clear[slice]),
      .slice_rsp_valid(slice_rsp_valid[slice]),
      .slice_rsp_id(slice_rsp_id[slice]),
      .slice_rsp_count(slice_rsp_count[slice]),
      .slice_rsp_data(slice_rsp_data[slice]),
      .slice_ctl_busy(slice_ctl_busy[slice]),
      .slice_ctl_retire(slice_ctl_retire[slice]),
      .slice_ctl_cause(slice_ctl_cause[slice]),
      .slice_bist_fail(slice_fail[slice])
    );

  end

  // the hardened slices, named apart so that each copy is found by its own name
  hme_slice u_slice0 (
    .clk(clk_slice[0]),
    .rst(slice_rst[0]),
    .ins_valid(slice_ins_valid[0]),
    .ins_bucket(slice_ins_bucket[0]),
    .ins_entry(slice_ins_entry[0]),
    .qry_valid(slice_qry_valid[0]),
    .qry_id(slice_qry_id[0]),
    .qry_bucket(slice_qry_bucket[0]),
    .qry_tag(slice_qry_tag[0]),
    .qry_size(slice_qry_size[0]),
    .qry_live(slice_qry_live[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_id(slice_rsp_id[0]),
    .rsp_count(slice_rsp_count[0]),
    .rsp_data(slice_rsp_data[0]),
    .ctl_scrub(slice_ctl_scrub[0]),
    .ctl_slot(slice_ctl_slot[0]),
    .ctl_busy(slice_ctl_busy[0]),
    .ctl_retire(slice_ctl_retire[0]),
    .ctl_cause(slice_ctl_cause[0]),
    .bist_valid(slice_bist_valid[0]),
    .bist_write(slice_bist_write[0]),
    .bist_addr(slice_bist_addr[0]),
    .bist_data(slice_bist_data[0]),
    .bist_background(slice_bist_background[0]),
    .bist_clear(slice_bist_clear[0]),
    .bist_fail(slice_fail[0]),
    .mbist_en(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[4 +: 8]),
    .scan_out(scan_out[4 +: 8])
  );

  hme_slice u_slice1 (
    .clk(clk_slice[1]),
    .rst(slice_rst[1]),
    .ins_valid(slice_ins_valid[1]),
    .ins_bucket(slice_ins_bucket[1]),
    .ins_entry(slice_ins_entry[1]),
    .qry_valid(slice_qry_valid[1]),
    .qry_id(slice_qry_id[1]),
    .qry_bucket(slice_qry_bucket[1]),
    .qry_tag(slice_qry_tag[1]),
    .qry_size(slice_qry_size[1]),
    .qry_live(slice_qry_live[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_id(slice_rsp_id[1]),
    .rsp_count(slice_rsp_count[1]),
    .rsp_data(slice_rsp_data[1]),
    .ctl_scrub(slice_ctl_scrub[1]),
    .ctl_slot(slice_ctl_slot[1]),
    .ctl_busy(slice_ctl_busy[1]),
    .ctl_retire(slice_ctl_retire[1]),
    .ctl_cause(slice_ctl_cause[1]),
    .bist_valid(slice_bist_valid[1]),
    .bist_write(slice_bist_write[1]),
    .bist_addr(slice_bist_addr[1]),
    .bist_data(slice_bist_data[1]),
    .bist_background(slice_bist_background[1]),
    .bist_clear(slice_bist_clear[1]),
    .bist_fail(slice_fail[1]),
    .mbist_en(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[12 +: 8]),
    .scan_out(scan_out[12 +: 8])
  );

  hme_slice u_slice2 (
    .clk(clk_slice[2]),
    .rst(slice_rst[2]),
    .ins_valid(slice_ins_valid[2]),
    .ins_bucket(slice_ins_bucket[2]),
    .ins_entry(slice_ins_entry[2]),
    .qry_valid(slice_qry_valid[2]),
    .qry_id(slice_qry_id[2]),
    .qry_bucket(slice_qry_bucket[2]),
    .qry_tag(slice_qry_tag[2]),
    .qry_size(slice_qry_size[2]),
    .qry_live(slice_qry_live[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_id(slice_rsp_id[2]),
    .rsp_count(slice_rsp_count[2]),
    .rsp_data(slice_rsp_data[2]),
    .ctl_scrub(slice_ctl_scrub[2]),
    .ctl_slot(slice_ctl_slot[2]),
    .ctl_busy(slice_ctl_busy[2]),
    .ctl_retire(slice_ctl_retire[2]),
    .ctl_cause(slice_ctl_cause[2]),
    .bist_valid(slice_bist_valid[2]),
    .bist_write(slice_bist_write[2]),
    .bist_addr(slice_bist_addr[2]),
    .bist_data(slice_bist_data[2]),
    .bist_background(slice_bist_background[2]),
    .bist_clear(slice_bist_clear[2]),
    .bist_fail(slice_fail[2]),
    .mbist_en(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[20 +: 8]),
    .scan_out(scan_out[20 +: 8])
  );

  hme_slice u_slice3 (
    .clk(clk_slice[3]),
    .rst(slice_rst[3]),
    .ins_valid(slice_ins_valid[3]),
    .ins_bucket(slice_ins_bucket[3]),
    .ins_entry(slice_ins_entry[3]),
    .qry_valid(slice_qry_valid[3]),
    .qry_id(slice_qry_id[3]),
    .qry_bucket(slice_qry_bucket[3]),
    .qry_tag(slice_qry_tag[3]),
    .qry_size(slice_qry_size[3]),
    .qry_live(slice_qry_live[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_id(slice_rsp_id[3]),
    .rsp_count(slice_rsp_count[3]),
    .rsp_data(slice_rsp_data[3]),
    .ctl_scrub(slice_ctl_scrub[3]),
    .ctl_slot(slice_ctl_slot[3]),
    .ctl_busy(slice_ctl_busy[3]),
    .ctl_retire(slice_ctl_retire[3]),
    .ctl_cause(slice_ctl_cause[3]),
    .bist_valid(slice_bist_valid[3]),
    .bist_write(slice_bist_write[3]),
    .bist_addr(slice_bist_addr[3]),
    .bist_data(slice_bist_data[3]),
    .bist_background(slice_bist_background[3]),
    .bist_clear(slice_bist_clear[3]),
    .bist_fail(slice_fail[3]),
    .mbist_en(mbist_mode),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[28 +: 8]),
    .scan_out(scan_out[28 +: 8])
  );

  // macro numbering of the fail vector
  assign bist_fail = {
    line_bist_fail,
    slice_bist_fail[3],
    slice_bist_fail[2],
    slice_bist_fail[1],
    slice_bist_fail[0]
  };

  assign scan_out[3:0] = 4'b0000;

endmodule
