module hme_clock_root (
  input  logic       clk,
  input  logic       rst,
  input  logic       test_mode,
  input  logic       gate_enable,
  output logic [3:0] clk_slice,
  output logic       clk_hash,
  output logic       hash_enable,
  output logic       clk_query,
  output logic       axil_clk
);

  logic axil_open;

  assign hash_enable = gate_enable;

  // root gates
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    hme_clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable),
      .test_enable(test_mode),
      .gated_clk(clk_slice[slice])
    );
  end

  hme_clock_gate u_hash_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_mode),
    .gated_clk(clk_hash)
  );

  hme_clock_gate u_query_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_mode),
    .gated_clk(clk_query)
  );

  // divide by two
  // The toggle resets closed, so axil_clk stops during a core reset and its
  // first edge after reset is the second clk edge after rst falls.
  always_ff @(posedge clk) begin
    if (rst)
      axil_open <= 1'b0;
    else
      axil_open <= ~axil_open;
  end

  hme_clock_gate u_axil_gate (
    .clk(clk),
    .enable(axil_open),
    .test_enable(test_mode),
    .gated_clk(axil_clk)
  );

endmodule
