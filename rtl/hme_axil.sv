module hme_axil (
  input  logic        axil_clk,
  input  logic        s_axil_aresetn,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        request_valid,
  output logic        request_tag,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge_tag,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        core_reset
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    WRITE_ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic [1:0] response_code;
  logic [31:0] read_data;
  logic write_taken;
  logic response_taken;
  logic in_reset;

  assign write_taken = s_axil_awvalid && s_axil_wvalid;
  assign response_taken = request_write ? s_axil_bready : s_axil_rready;

  // transaction state
  // The register file runs on clk, whose edges include every axil_clk edge, so
  // its signals are sampled here without synchronizers. A request takes the
  // inverse of the acknowledge tag as it stands, so an old acknowledge never
  // matches, even after this interface alone was reset.
  always_ff @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      state <= IDLE;
      request_tag <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (s_axil_arvalid && !in_reset) begin
            state <= WAIT;
            request_tag <= ~acknowledge_tag;
          end else if (write_taken && !in_reset) begin
            state <= WRITE_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          if (write_taken) begin
            state <= WAIT;
            request_tag <= ~acknowledge_tag;
          end
        end
        WAIT: begin
          if (core_reset || acknowledge_tag == request_tag)
            state <= RESPOND;
        end
        RESPOND: begin
          if (response_taken)
            state <= IDLE;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // request to the register file
  always_ff @(posedge axil_clk) begin
    if (state == IDLE && s_axil_arvalid && !in_reset) begin
      request_write <= 1'b0;
      request_address <= s_axil_araddr[11:2];
    end else if (state == WRITE_ACCEPT && write_taken) begin
      request_write <= 1'b1;
      request_address <= s_axil_awaddr[11:2];
      request_data <= s_axil_wdata;
      request_strobe <= s_axil_wstrb;
    end
  end

  // response
  // A core reset clears the acknowledge tag, so a request still waiting when
  // axil_clk resumes may see a matching tag. The reset flag is tested first
  // and ends it with SLVERR.
  always_ff @(posedge axil_clk) begin
    if (!s_axil_aresetn) begin
      response_code <= RESP_OKAY;
      read_data <= 32'd0;
    end else if (state == WAIT) begin
      if (core_reset) begin
        response_code <= RESP_SLVERR;
        read_data <= 32'd0;
      end else begin
        response_code <= response_error ? RESP_SLVERR : RESP_OKAY;
        read_data <= response_data;
      end
    end
  end

  assign request_valid = state == WAIT;

  // The first edge that samples the reset leaves the state idle, so ready
  // also waits for a registered copy of the reset to clear.
  always_ff @(posedge axil_clk) begin
    in_reset <= !s_axil_aresetn;
  end

  // outputs
  assign s_axil_arready = state == IDLE && !in_reset;
  assign s_axil_awready = state == WRITE_ACCEPT;
  assign s_axil_wready = state == WRITE_ACCEPT;
  assign s_axil_bvalid = state == RESPOND && request_write;
  assign s_axil_rvalid = state == RESPOND && !request_write;
  assign s_axil_bresp = response_code;
  assign s_axil_rresp = response_code;
  assign s_axil_rdata = read_data;

endmodule
