module hme_round_robin #(
  parameter int COUNT = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [COUNT-1:0]         request,
  input  logic                     advance,
  output logic [COUNT-1:0]         grant,
  output logic [$clog2(COUNT)-1:0] index,
  output logic                     found
);

  logic [COUNT-1:0] ahead_mask;
  logic [COUNT-1:0] ahead;
  logic [COUNT-1:0] chosen_from;
  logic [COUNT-1:0] above;

  // requests at or after the last grant come first
  assign ahead = request & ahead_mask;
  assign chosen_from = ahead != '0 ? ahead : request;
  assign found = request != '0;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int position = 0; position < COUNT; position++) begin
      grant[position] = chosen_from[position] && !seen;
      seen = seen || chosen_from[position];
    end
  end

  always_comb begin
    index = '0;
    for (int position = 0; position < COUNT; position++)
      if (grant[position])
        index = index | ($clog2(COUNT))'(position);
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int position = 0; position < COUNT; position++) begin
      above[position] = seen;
      seen = seen || grant[position];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ahead_mask <= '1;
    else if (advance && found)
      ahead_mask <= above;
  end

endmodule
