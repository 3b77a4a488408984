module hme_line_buffer_bist (
  input  logic            clk,
  input  logic            rst,
  input  logic            mbist_en,
  input  logic            bist_valid,
  input  logic            bist_write,
  input  logic [7:0]      bist_addr,
  input  logic            bist_data,
  input  logic            bist_background,
  input  logic            bist_clear,
  output logic            macro_we,
  output logic            macro_re,
  output logic [6:0]      macro_addr,
  output logic [63:0]     macro_wdata,
  input  logic [3:0][63:0] macro_rdata,
  output logic [3:0]      fail
);

  logic        write_op;
  logic        read_op;
  logic        clear_op;
  logic        even_bit;
  logic        odd_bit;
  logic        check;
  logic [63:0] expected;

  // The line buffers have 128 words, so operations with address bit 7 set are dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_op <= 1'b0;
      read_op <= 1'b0;
      clear_op <= 1'b0;
    end else begin
      write_op <= mbist_en && bist_valid && bist_write && !bist_addr[7];
      read_op <= mbist_en && bist_valid && !bist_write && !bist_addr[7];
      clear_op <= bist_clear;
    end
    macro_addr <= bist_addr[6:0];
    even_bit <= bist_data ^ (bist_background & bist_addr[0]);
    odd_bit <= bist_data ^ (bist_background & !bist_addr[0]);
  end

  assign macro_we = write_op;
  assign macro_re = read_op;
  assign macro_wdata = {32{odd_bit, even_bit}};

  // compare in the cycle after the read
  always_ff @(posedge clk) begin
    if (rst) begin
      check <= 1'b0;
    end else begin
      check <= read_op;
    end
    expected <= macro_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst || clear_op) begin
      fail <= '0;
    end else if (check) begin
      for (int macro = 0; macro < 4; macro++)
        if (macro_rdata[macro] != expected)
          fail[macro] <= 1'b1;
    end
  end

endmodule
