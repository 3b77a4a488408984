module hme_crc32c_shift #(
  parameter int WORDS = 1
) (
  input  logic [31:0] value,
  output logic [31:0] shifted
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  function automatic logic [31:0] shift_register(input logic [31:0] state);
    logic [31:0] register;
    register = state;
    for (int shift = 0; shift < 32 * WORDS; shift++)
      register = (register >> 1) ^ (register[0] ? POLYNOMIAL : 32'h0);
    return register;
  endfunction

  // input bits that reach one output bit
  function automatic logic [31:0] matrix_row(input logic [4:0] output_bit);
    logic [31:0] row;
    logic [31:0] column;
    row = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = shift_register(32'd1 << input_bit);
      row[input_bit] = column[output_bit];
    end
    return row;
  endfunction

  for (genvar output_bit = 0; output_bit < 32; output_bit++) begin : g_bit
    localparam logic [31:0] ROW = matrix_row(5'(output_bit));

    assign shifted[output_bit] = ^(value & ROW);
  end

endmodule
