module hme_registers (
  input  logic        clk,
  input  logic        rst,
  input  logic        request_valid,
  input  logic        request_tag,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge_tag,
  output logic        response_error,
  output logic [31:0] response_data,
  output logic        core_reset,
  output logic        ctrl_enable,
  output logic [11:0] frame_width,
  output logic [11:0] frame_height,
  input  logic        status_idle,
  input  logic        status_ref_done,
  input  logic        status_clearing,
  input  logic        status_scrubbing,
  input  logic        status_in_reference,
  input  logic [1:0]  status_slot,
  input  logic [3:0]  status_live,
  input  logic        tlast_error,
  input  logic [3:0]  written_inc,
  input  logic [3:0]  duplicate_inc,
  input  logic [3:0]  cap_inc,
  input  logic [3:0]  replace_inc,
  input  logic [2:0]  flat_inc,
  input  logic        mbist_en,
  output logic        mbist_start,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [hme_pkg::MACROS-1:0] mbist_fail
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_ERROR = 10'h003;
  localparam logic [9:0] ADDR_FRAME = 10'h004;
  localparam logic [9:0] ADDR_WRITTEN_COUNT = 10'h008;
  localparam logic [9:0] ADDR_DUPLICATE_COUNT = 10'h009;
  localparam logic [9:0] ADDR_CAP_COUNT = 10'h00A;
  localparam logic [9:0] ADDR_REPLACE_COUNT = 10'h00B;
  localparam logic [9:0] ADDR_FLAT_COUNT = 10'h00C;
  localparam logic [9:0] ADDR_MBIST_CTRL = 10'h010;
  localparam logic [9:0] ADDR_MBIST_STATUS = 10'h011;
  localparam logic [9:0] ADDR_MBIST_FAIL0 = 10'h012;
  localparam logic [9:0] ADDR_MBIST_FAIL1 = 10'h013;

  localparam logic [31:0] BLOCK_ID = 32'h484D_4501;
  localparam logic [11:0] DIMENSION_MIN = 12'd16;
  localparam logic [11:0] DIMENSION_MAX = 12'd2048;
  localparam int COUNTERS = 5;

  function automatic logic [11:0] clamp_dimension(input logic [11:0] value);
    if (value < DIMENSION_MIN)
      return DIMENSION_MIN;
    if (value > DIMENSION_MAX)
      return DIMENSION_MAX;
    return value;
  endfunction

  logic axil_phase;
  logic execute;
  logic write_enable;
  logic listed;
  logic [31:0] read_value;
  logic [31:0] frame_value;
  logic [31:0] frame_written;
  logic tlast_flag;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][3:0] increment;
  logic [COUNTERS-1:0] counter_clear;

  // divider phase
  // This copies the toggle of hme_clock_root. It is high in the cycle that
  // ends on an axil_clk edge, provided both take the same rst.
  always_ff @(posedge clk) begin
    if (rst)
      axil_phase <= 1'b0;
    else
      axil_phase <= ~axil_phase;
  end

  // reset flag for the interface
  // It stays set until the first axil_clk edge after reset, so the interface
  // sees it before any acknowledge and ends a request that the reset cut off.
  always_ff @(posedge clk) begin
    if (rst)
      core_reset <= 1'b1;
    else if (axil_phase)
      core_reset <= 1'b0;
  end

  assign execute = request_valid && request_tag != acknowledge_tag && !core_reset;
  assign write_enable = execute && request_write;

  // read mux
  assign frame_value = {4'd0, frame_height, 4'd0, frame_width};

  always_comb begin
    listed = 1'b1;
    read_value = 32'd0;
    case (request_address)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_CTRL: read_value = {31'd0, ctrl_enable};
      ADDR_STATUS: read_value = {16'd0, status_live, 2'd0, status_slot, 3'd0, status_in_reference, status_scrubbing, status_clearing, status_ref_done, status_idle};
      ADDR_ERROR: read_value = {31'd0, tlast_flag};
      ADDR_FRAME: read_value = frame_value;
      ADDR_WRITTEN_COUNT: read_value = counter[0];
      ADDR_DUPLICATE_COUNT: read_value = counter[1];
      ADDR_CAP_COUNT: read_value = counter[2];
      ADDR_REPLACE_COUNT: read_value = counter[3];
      ADDR_FLAT_COUNT: read_value = counter[4];
      ADDR_MBIST_CTRL: read_value = 32'd0;
      ADDR_MBIST_STATUS: read_value = {29'd0, |mbist_fail, mbist_done, mbist_busy};
      ADDR_MBIST_FAIL0: read_value = mbist_fail[31:0];
      ADDR_MBIST_FAIL1: read_value = {20'd0, mbist_fail[43:32]};
      default: listed = 1'b0;
    endcase
  end

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_tag <= 1'b0;
      response_error <= 1'b0;
      response_data <= 32'd0;
    end else if (execute) begin
      acknowledge_tag <= request_tag;
      response_error <= !listed;
      response_data <= read_value;
    end
  end

  // control and frame
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      frame_written[8*lane +: 8] = request_strobe[lane] ? request_data[8*lane +: 8] : frame_value[8*lane +: 8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      frame_width <= 12'd1920;
      frame_height <= 12'd1080;
    end else if (write_enable) begin
      if (request_address == ADDR_CTRL && request_strobe[0])
        ctrl_enable <= request_data[0];
      if (request_address == ADDR_FRAME) begin
        frame_width <= clamp_dimension(frame_written[11:0]);
        frame_height <= clamp_dimension(frame_written[27:16]);
      end
    end
  end

  // error flag
  // A new error in the cycle of a clearing write is kept.
  always_ff @(posedge clk) begin
    if (rst)
      tlast_flag <= 1'b0;
    else if (tlast_error)
      tlast_flag <= 1'b1;
    else if (write_enable && request_address == ADDR_ERROR && request_strobe[0] && request_data[0])
      tlast_flag <= 1'b0;
  end

  // counters
  // Increments are registered first because they come from the crossing.
  // A clearing write keeps the events of its own cycle.
  always_ff @(posedge clk) begin
    if (rst)
      increment <= '0;
    else
      increment <= {1'b0, flat_inc, replace_inc, cap_inc, duplicate_inc, written_inc};
  end

  assign counter_clear[0] = write_enable && request_address == ADDR_WRITTEN_COUNT;
  assign counter_clear[1] = write_enable && request_address == ADDR_DUPLICATE_COUNT;
  assign counter_clear[2] = write_enable && request_address == ADDR_CAP_COUNT;
  assign counter_clear[3] = write_enable && request_address == ADDR_REPLACE_COUNT;
  assign counter_clear[4] = write_enable && request_address == ADDR_FLAT_COUNT;

  // A byte above the lowest takes the carry only when the bytes between are all
  // ones, as told by registered flags that lag the count by a cycle. The lag is
  // harmless because the upper bytes change only on a carry or a clear, after
  // which the low byte is at most 15 and cannot carry again in the next cycle.
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [8:0] low_sum;
    logic [3:1] carry;
    logic [2:1] byte_full;
    logic [31:0] count_next;

    assign low_sum = {1'b0, counter[index][7:0]} + {5'd0, increment[index]};
    assign carry[1] = low_sum[8];
    assign carry[2] = carry[1] && byte_full[1];
    assign carry[3] = carry[2] && byte_full[2];

    always_comb begin
      if (counter_clear[index]) begin
        count_next = {28'd0, increment[index]};
      end else begin
        count_next[7:0] = low_sum[7:0];
        for (int part = 1; part < 4; part++)
          count_next[8*part +: 8] = counter[index][8*part +: 8] + {7'd0, carry[part]};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[index] <= 32'd0;
        byte_full <= 2'b00;
      end else begin
        counter[index] <= count_next;
        byte_full[1] <= &counter[index][15:8];
        byte_full[2] <= &counter[index][23:8];
      end
    end
  end

  // mbist start
  assign mbist_start = write_enable && request_address == ADDR_MBIST_CTRL && request_strobe[0] && request_data[0] && mbist_en;

endmodule
