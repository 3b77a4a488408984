module hme_slice_bist (
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_background,
  input  logic         bist_clear,
  output logic         collar_ce,
  output logic         collar_we,
  output logic [7:0]   collar_addr,
  output logic [127:0] collar_wdata,
  output logic         check,
  output logic [1:0]   expected,
  output logic         clear
);

  logic       operation_data;
  logic       operation_background;
  logic       even_bit;
  logic       odd_bit;
  logic       check_even;
  logic       check_odd;

  // boundary register of the bist bus
  always_ff @(posedge clk) begin
    if (rst) begin
      collar_ce <= 1'b0;
      clear <= 1'b0;
    end else begin
      collar_ce <= bist_valid;
      clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    collar_we <= bist_write;
    collar_addr <= bist_addr;
    operation_data <= bist_data;
    operation_background <= bist_background;
  end

  // checkerboard flips every odd bit and every odd word
  assign even_bit = operation_data ^ (operation_background & collar_addr[0]);
  assign odd_bit = operation_data ^ (operation_background & !collar_addr[0]);
  assign collar_wdata = {64{odd_bit, even_bit}};

  // expected word in the cycle after the read
  always_ff @(posedge clk) begin
    if (rst)
      check <= 1'b0;
    else
      check <= collar_ce && !collar_we;
  end

  always_ff @(posedge clk) begin
    check_even <= even_bit;
    check_odd <= odd_bit;
  end

  assign expected = {check_odd, check_even};

endmodule
