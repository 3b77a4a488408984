module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:255];
  reg [63:0] stuck_mask;
  reg [63:0] zero_mask;
  reg [63:0] bridge_mask;
  reg [7:0] fault_addr;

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
    fault_addr = hme_fault_plusarg::addr_of($sformatf("%m"), 256);
  end

  function [63:0] faulty(input [63:0] word);
    faulty = (word | stuck_mask) & ~zero_mask & ~(bridge_mask & ~(word >> 1));
  endfunction

  // the read returns the old word on a write cycle and is undefined without ce_in
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= (addr_in == fault_addr) ? faulty(mem[addr_in]) : mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

  // Icarus, which runs the reset and scan checks, rejects assignments to a
  // package's variables, and those checks need no watch.
`ifndef __ICARUS__
  // clock edges, and words written in MBIST by address pair
  reg [7:0] watch_addr;
  reg [63:0] watch_word;
  reg watch_held;

  always @(posedge clk) begin
    hme_macro_watch::clock_edges = hme_macro_watch::clock_edges + 1;
    if (!hme_macro_watch::bist_armed) begin
      watch_held <= 1'b0;
    end else if (ce_in && we_in) begin
      if (watch_held && addr_in == (watch_addr ^ 8'd1))
        hme_macro_watch::written_pair($sformatf("%m"), {64'd0, watch_word}, {64'd0, wd_in}, 64);
      watch_addr <= addr_in;
      watch_word <= wd_in;
      watch_held <= 1'b1;
    end
  end
`endif

endmodule
