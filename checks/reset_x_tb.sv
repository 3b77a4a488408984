`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int AXIL_RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 600;
  localparam int CTRL = 12'h004;
  localparam int STATUS = 12'h008;

  logic         clk = 1'b0;
  logic         rst_n;
  logic [31:0]  s_pix_tdata;
  logic         s_pix_tvalid = 1'b0;
  logic         s_pix_tlast;
  logic         s_pix_tuser;
  logic         qry_valid = 1'b0;
  logic [31:0]  qry_key;
  logic         qry_size;
  logic         cand_ready = 1'b1;
  logic         s_axil_aresetn = 1'b0;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid = 1'b0;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_rready = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         mbist_en = 1'b0;
  logic [35:0]  scan_in = '0;

  wire          s_pix_tready;
  wire          qry_ready;
  wire          cand_valid;
  wire  [2:0]   cand_count;
  wire  [143:0] cand_data;
  wire          s_axil_aclk;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  wire  [35:0]  scan_out;

  hme_top dut (.*);

  always #0.5 clk = ~clk;

  int cycle = 0;
  int samples = 0;
  int unknown = 0;
  bit checking_core = 1'b0;
  bit checking = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // narrower outputs are extended with known zeros
  task automatic check(string name, logic [143:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $display("unknown %s = 0x%0h at cycle %0d (%0t)", name, value, cycle, $time);
    end
  endtask

  // control outputs, sampled in both clock phases so that s_axil_aclk is
  // seen high as well as low
  // The core ports and s_axil_aclk are checked from early in the reset
  // already. The AXI4-Lite outputs are left until s_axil_aclk has resumed,
  // since their reset needs its edges.
  always @(clk) begin
    #0.25;
    if (checking_core) begin
      check("s_pix_tready", s_pix_tready);
      check("qry_ready", qry_ready);
      check("cand_valid", cand_valid);
      check("s_axil_aclk", s_axil_aclk);
      check("scan_out", scan_out);
    end
    if (checking) begin
      check("s_axil_awready", s_axil_awready);
      check("s_axil_wready", s_axil_wready);
      check("s_axil_bvalid", s_axil_bvalid);
      check("s_axil_bresp", s_axil_bresp);
      check("s_axil_arready", s_axil_arready);
      check("s_axil_rvalid", s_axil_rvalid);
      check("s_axil_rresp", s_axil_rresp);
      if (s_axil_rvalid === 1'b1)
        check("s_axil_rdata", s_axil_rdata);
      if (cand_valid === 1'b1) begin
        check("cand_count", cand_count);
        check("cand_data", cand_data);
      end
    end
  end

  // one AXI4-Lite transfer each way
  task automatic axil_write(logic [11:0] address, logic [31:0] data);
    @(posedge s_axil_aclk) #0.1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    do @(posedge s_axil_aclk); while (s_axil_awready !== 1'b1);
    #0.1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_awaddr = 'x;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_bready = 1'b1;
    do @(posedge s_axil_aclk); while (s_axil_bvalid !== 1'b1);
    #0.1;
    s_axil_bready = 1'b0;
    $display("write 0x%03x = 0x%08x, bresp %b", address, data, s_axil_bresp);
  endtask

  task automatic axil_read(logic [11:0] address);
    @(posedge s_axil_aclk) #0.1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(posedge s_axil_aclk); while (s_axil_arready !== 1'b1);
    #0.1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    s_axil_rready = 1'b1;
    do @(posedge s_axil_aclk); while (s_axil_rvalid !== 1'b1);
    #0.1;
    s_axil_rready = 1'b0;
    $display("read 0x%03x = 0x%08x, rresp %b", address, s_axil_rdata, s_axil_rresp);
  endtask

  // Data inputs stay unknown while their valid is low, so that no output
  // is known only because the bench drove a value that it need not drive.
  initial begin
    #0.1 rst_n = 1'b0;
    repeat (2) @(negedge clk);
    checking_core = 1'b1;
    $display("core ports checked from cycle %0d, in reset", cycle);
    repeat (RESET_CYCLES - 2) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;
    $display("AXI4-Lite outputs checked from cycle %0d, %0d cycles after rst_n rose", cycle, SETTLE_CYCLES);
    repeat (AXIL_RESET_CYCLES - SETTLE_CYCLES) @(negedge clk);
    s_axil_aresetn = 1'b1;
    axil_read(STATUS);
    axil_write(CTRL, 32'h1);
    axil_read(STATUS);
    wait (cycle >= RUN_CYCLES);
    axil_read(STATUS);
    $display("s_pix_tready %b, qry_ready %b at cycle %0d", s_pix_tready, qry_ready, cycle);
    if (samples == 0)
      $display("RESET X FAIL: nothing was sampled");
    else if (unknown > 0)
      $display("RESET X FAIL: %0d of %0d samples unknown", unknown, samples);
    else
      $display("RESET X PASS: %0d samples, none unknown, up to cycle %0d", samples, cycle);
    $finish;
  end

  initial begin
    #2000;
    $display("RESET X FAIL: watchdog at cycle %0d, %0d of %0d samples unknown", cycle, unknown, samples);
    $finish;
  end

endmodule
