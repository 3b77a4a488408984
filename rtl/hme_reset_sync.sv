module hme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic port_rst
);

  logic rst_meta;

  // port_rst is a later copy of rst for the ready and valid outputs alone,
  // which keeps those output paths off the wide reset net. It is released
  // one cycle after rst, while the port registers are still idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_meta <= 1'b1;
      rst <= 1'b1;
      port_rst <= 1'b1;
    end else begin
      rst_meta <= 1'b0;
      rst <= rst_meta;
      port_rst <= rst;
    end
  end

endmodule
