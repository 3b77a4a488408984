`timescale 1ns/1ps

module idle_power_tb;

  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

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

  initial begin
    clk = 0;
    forever #0.5 clk = ~clk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  longint limit = 20000;
  initial begin
    @(posedge clk);
    while (cycle < limit)
      @(posedge clk);
    $display("IDLE BENCH FAIL watchdog after %0d cycles", cycle);
    $finish;
  end

  // inputs change only just after an s_axil_aclk edge, and outputs are read
  // at its falling edge, where they hold the value that the next edge samples
  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    do @(negedge s_axil_aclk); while (!s_axil_arready);
    @(posedge s_axil_aclk);
    #0.1;
    s_axil_arvalid = 0;
    do @(negedge s_axil_aclk); while (!s_axil_rvalid);
    data = s_axil_rdata;
    @(posedge s_axil_aclk);
    #0.1;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    do @(negedge s_axil_aclk); while (!(s_axil_awready && s_axil_wready));
    @(posedge s_axil_aclk);
    #0.1;
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    do @(negedge s_axil_aclk); while (!s_axil_bvalid);
    @(posedge s_axil_aclk);
    #0.1;
  endtask

  initial begin
    string file;
    int window;
    logic [31:0] status;

    if (!$value$plusargs("saif=%s", file))
      file = "idle.saif";
    if (!$value$plusargs("idle_cycles=%d", window))
      window = 50000;
    limit += window;

    // The SAIF writer counts from time zero wherever $dumpvars stands, so
    // the run is dumped whole, and the window is long enough that the reset
    // and the table clear weigh little in it.
    $dumpfile(file);
    $dumpvars(0, dut);

    // power-up with every input quiet and CTRL.ENABLE left at its reset value
    rst_n = 0;
    s_axil_aresetn = 0;
    s_pix_tdata = 0;
    s_pix_tvalid = 0;
    s_pix_tlast = 0;
    s_pix_tuser = 0;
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
    repeat (10) @(posedge clk);
    #0.25;
    rst_n = 1;
    repeat (2) @(posedge s_axil_aclk);
    #0.1;
    s_axil_aresetn = 1;

    // wait for the table clear and the root gates to close
    do read_register(STATUS_ADDRESS, status); while (status[0] !== 1'b1 || status[2] !== 1'b0);
    $display("STATUS %08h at cycle %0d", status, cycle);

    // +enable opens the root gates with no work to do, as a bad input
    if ($test$plusargs("enable")) begin
      write_register(CTRL_ADDRESS, 32'h1);
      $display("CTRL.ENABLE set at cycle %0d", cycle);
    end
    repeat (window) @(posedge clk);
    read_register(STATUS_ADDRESS, status);
    if (status[0] !== !$test$plusargs("enable"))
      $display("IDLE BENCH FAIL STATUS %08h at the end of the window", status);
    else
      $display("idle window %0d cycles, STATUS %08h", window, status);
    $finish;
  end

endmodule
