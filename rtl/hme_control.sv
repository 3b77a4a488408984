module hme_control (
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst,
  input  logic        s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        ctrl_enable,
  output logic [11:0] frame_width,
  output logic [11:0] frame_height,
  input  logic        status_idle,
  input  logic        status_ref_done,
  input  logic        status_clearing,
  input  logic        status_scrubbing,
  input  logic        status_in_reference,
  input  logic [1:0]  status_slot,
  input  logic [3:0]  status_live,
  input  logic        tlast_error,
  input  logic [3:0]  written_inc,
  input  logic [3:0]  duplicate_inc,
  input  logic [3:0]  cap_inc,
  input  logic [3:0]  replace_inc,
  input  logic [2:0]  flat_inc,
  input  logic        mbist_en,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_background,
  output logic        bist_clear,
  input  logic [hme_pkg::MACROS-1:0] bist_fail
);

  logic request_valid;
  logic request_tag;
  logic request_write;
  logic [9:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  logic acknowledge_tag;
  logic response_error;
  logic [31:0] response_data;
  logic core_reset;
  logic mbist_start;
  logic mbist_busy;
  logic mbist_done;
  logic [hme_pkg::MACROS-1:0] mbist_fail;

  hme_axil u_axil (
    .axil_clk(axil_clk),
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
    .request_valid(request_valid),
    .request_tag(request_tag),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .acknowledge_tag(acknowledge_tag),
    .response_error(response_error),
    .response_data(response_data),
    .core_reset(core_reset)
  );

  hme_registers u_registers (
    .clk(clk),
    .rst(rst),
    .request_valid(request_valid),
    .request_tag(request_tag),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .acknowledge_tag(acknowledge_tag),
    .response_error(response_error),
    .response_data(response_data),
    .core_reset(core_reset),
    .ctrl_enable(ctrl_enable),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .status_idle(status_idle),
    .status_ref_done(status_ref_done),
    .status_clearing(status_clearing),
    .status_scrubbing(status_scrubbing),
    .status_in_reference(status_in_reference),
    .status_slot(status_slot),
    .status_live(status_live),
    .tlast_error(tlast_error),
    .written_inc(written_inc),
    .duplicate_inc(duplicate_inc),
    .cap_inc(cap_inc),
    .replace_inc(replace_inc),
    .flat_inc(flat_inc),
    .mbist_en(mbist_en),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  hme_mbist u_mbist (
    .clk(clk),
    .rst(rst),
    .mbist_en(mbist_en),
    .start(mbist_start),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_background(bist_background),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .busy(mbist_busy),
    .done(mbist_done),
    .fail(mbist_fail)
  );

endmodule
