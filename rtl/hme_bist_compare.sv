module hme_bist_compare #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             check,
  input  logic [1:0]       expected,
  input  logic             clear,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail
);

  logic [WIDTH/2-1:0] even_bits;
  logic [WIDTH/2-1:0] odd_bits;
  logic               even_wrong;
  logic               odd_wrong;

  always_comb begin
    for (int index = 0; index < WIDTH/2; index++) begin
      even_bits[index] = rdata[2*index];
      odd_bits[index] = rdata[2*index+1];
    end
  end

  assign even_wrong = expected[0] ? !(&even_bits) : |even_bits;
  assign odd_wrong = expected[1] ? !(&odd_bits) : |odd_bits;

  always_ff @(posedge clk) begin
    if (rst || clear)
      fail <= 1'b0;
    else if (check && (even_wrong || odd_wrong))
      fail <= 1'b1;
  end

endmodule
