module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input [6:0] raddr_in,
  input ren_in,
  input rclk,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  input wen_in,
  input wclk
);

  reg [63:0] mem [0:127];
  reg [63:0] stuck_mask;
  reg [63:0] zero_mask;
  reg [63:0] bridge_mask;
  reg [6:0] fault_addr;

  // a bridged bit reads as the AND of itself and the bit above it
  initial begin
    stuck_mask = 64'd0;
    zero_mask = 64'd0;
    bridge_mask = 64'd0;
    if (hme_fault_plusarg::selected($sformatf("%m")))
      stuck_mask[hme_fault_plusarg::bit_of($sformatf("%m"), 64)] = 1'b1;
    else if (hme_fault_plusarg::zeroed($sformatf("%m")))
      zero_mask[hme_fault_plusarg::bit_of($sformatf("%m"), 64)] = 1'b1;
    else if (hme_fault_plusarg::bridged($sformatf("%m")))
      bridge_mask[hme_fault_plusarg::bit_of($sformatf("%m"), 63)] = 1'b1;
    fault_addr = hme_fault_plusarg::addr_of($sformatf("%m"), 128);
  end

  function [63:0] faulty(input [63:0] word);
    faulty = (word | stuck_mask) & ~zero_mask & ~(bridge_mask & ~(word >> 1));
  endfunction

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a read of the word being written returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (raddr_in == fault_addr) ? faulty(mem[raddr_in]) : mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  // Icarus, which runs the reset and scan checks, rejects assignments to a
  // package's variables, and those checks need no watch.
`ifndef __ICARUS__
  // clock edges, and words written in MBIST by address pair
  reg [6:0] watch_addr;
  reg [63:0] watch_word;
  reg watch_held;

  always @(posedge wclk) begin
    hme_macro_watch::clock_edges = hme_macro_watch::clock_edges + 1;
    if (!hme_macro_watch::bist_armed) begin
      watch_held <= 1'b0;
    end else if (wen_in) begin
      if (watch_held && waddr_in == (watch_addr ^ 7'd1))
        hme_macro_watch::written_pair($sformatf("%m"), {64'd0, watch_word}, {64'd0, wdata_in}, 64);
      watch_addr <= waddr_in;
      watch_word <= wdata_in;
      watch_held <= 1'b1;
    end
  end
`endif

endmodule
