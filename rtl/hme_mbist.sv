module hme_mbist (
  input  logic       clk,
  input  logic       rst,
  input  logic       mbist_en,
  input  logic       start,
  output logic       bist_valid,
  output logic       bist_write,
  output logic [7:0] bist_addr,
  output logic       bist_data,
  output logic       bist_background,
  output logic       bist_clear,
  input  logic [hme_pkg::MACROS-1:0] bist_fail,
  output logic       busy,
  output logic       done,
  output logic [hme_pkg::MACROS-1:0] fail
);

  // Cycles from the edge that puts the last read on the bus to the capture of
  // the fail bits. The path has at least six registers (top boundary, slice
  // input, macro, comparator, slice output, top boundary); the rest is margin.
  localparam int FAIL_CAPTURE_LATENCY = 16;

  // march elements
  localparam logic [2:0] ELEMENT_W0 = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1 = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0 = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0 = 3'd5;

  logic running;
  logic settling;
  logic [4:0] settle_count;
  logic background;
  logic [2:0] element;
  logic second;
  logic [7:0] address;
  logic paired;
  logic descending;
  logic step_write;
  logic step_data;
  logic element_end;
  logic march_end;
  logic start_taken;

  // current operation
  assign paired = element != ELEMENT_W0 && element != ELEMENT_R0;
  assign descending = element == ELEMENT_DOWN_R0_W1 || element == ELEMENT_DOWN_R1_W0;
  assign step_write = element == ELEMENT_W0 || second;

  always_comb begin
    case (element)
      ELEMENT_UP_R0_W1,
      ELEMENT_DOWN_R0_W1: step_data = second;
      ELEMENT_UP_R1_W0,
      ELEMENT_DOWN_R1_W0: step_data = !second;
      default: step_data = 1'b0;
    endcase
  end

  assign element_end = (!paired || second) && address == (descending ? 8'd0 : 8'd255);
  assign march_end = element_end && element == ELEMENT_R0;
  assign start_taken = start && !busy;

  // sequencer
  always_ff @(posedge clk) begin
    if (rst || !mbist_en) begin
      running <= 1'b0;
      settling <= 1'b0;
      settle_count <= 5'd0;
      background <= 1'b0;
      element <= ELEMENT_W0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (start_taken) begin
      running <= 1'b1;
      background <= 1'b0;
      element <= ELEMENT_W0;
      second <= 1'b0;
      address <= 8'd0;
    end else if (running) begin
      second <= paired && !second;
      if (!paired || second)
        address <= descending ? address - 8'd1 : address + 8'd1;
      if (element_end) begin
        element <= element == ELEMENT_R0 ? ELEMENT_W0 : element + 3'd1;
        address <= element == ELEMENT_UP_R1_W0 || element == ELEMENT_DOWN_R0_W1 ? 8'd255 : 8'd0;
      end
      if (march_end) begin
        background <= 1'b1;
        if (background) begin
          running <= 1'b0;
          settling <= 1'b1;
          settle_count <= 5'(FAIL_CAPTURE_LATENCY - 1);
        end
      end
    end else if (settling) begin
      settle_count <= settle_count - 5'd1;
      if (settle_count == 5'd0)
        settling <= 1'b0;
    end
  end

  assign busy = running || settling;

  // bus
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_background <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_valid <= running;
      bist_write <= step_write;
      bist_addr <= address;
      bist_data <= step_data;
      bist_background <= background;
      bist_clear <= start_taken;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (rst || start_taken) begin
      done <= 1'b0;
      fail <= '0;
    end else if (settling && settle_count == 5'd0) begin
      done <= 1'b1;
      fail <= bist_fail;
    end
  end

endmodule
