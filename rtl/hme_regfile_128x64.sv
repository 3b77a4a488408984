module hme_regfile_128x64 (
  input  logic        clk,
  input  logic        mbist_en,
  input  logic        test_mode,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [6:0]  bist_waddr,
  input  logic [6:0]  bist_raddr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  logic        macro_we;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_re;
  logic [6:0]  macro_raddr;
  logic [63:0] macro_rdata;

  // collar input muxes
  assign macro_we = mbist_en ? bist_we : we;
  assign macro_waddr = mbist_en ? bist_waddr : waddr;
  assign macro_wdata = mbist_en ? bist_wdata : wdata;
  assign macro_re = mbist_en ? bist_re : re;
  assign macro_raddr = mbist_en ? bist_raddr : raddr;

  fakeregfile_128x64 u_macro (
    .rdata_out(macro_rdata),
    .raddr_in (macro_raddr),
    .ren_in   (macro_re),
    .rclk     (clk),
    .waddr_in (macro_waddr),
    .wdata_in (macro_wdata),
    .wmask_in ({64{1'b1}}),
    .wen_in   (macro_we),
    .wclk     (clk)
  );

  // output bypass for scan
  assign rdata = test_mode ? wdata : macro_rdata;

endmodule
