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
  reg [6:0] stuck_addr;

  initial begin
    stuck_mask = 64'd0;
    stuck_addr = 7'd0;
    if (hme_fault_plusarg::selected($sformatf("%m"))) begin
      stuck_mask[hme_fault_plusarg::bit_of($sformatf("%m"), 64)] = 1'b1;
      stuck_addr = hme_fault_plusarg::addr_of($sformatf("%m"), 128);
    end
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // a read of the word being written returns the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (raddr_in == stuck_addr) ? (mem[raddr_in] | stuck_mask) : mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

endmodule
