module hme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst_meta <= 1'b1;
      rst <= 1'b1;
    end else begin
      rst_meta <= 1'b0;
      rst <= rst_meta;
    end
  end

endmodule
