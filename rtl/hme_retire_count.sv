module hme_retire_count
  import hme_pkg::*;
#(
  parameter int SOURCES = 18
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic [SOURCES-1:0]      retire,
  input  logic [SOURCES-1:0][1:0] cause,
  output logic [1:0]              ctl_retire,
  output logic [3:0]              ctl_cause
);

  logic [3:0][4:0] pending;
  logic [SOURCES-1:0]      retire_q;
  logic [SOURCES-1:0][1:0] cause_q;
  logic [3:0][4:0] arriving;
  logic [3:0][4:0] arrived;
  logic [3:0][4:0] offered;
  logic            waiting_empty;
  logic [3:0][1:0] leaving;
  logic [1:0]      place_valid;
  logic [1:0][1:0] place_cause;

  always_ff @(posedge clk) begin
    if (rst)
      retire_q <= '0;
    else
      retire_q <= retire;
  end

  always_ff @(posedge clk) begin
    cause_q <= cause;
  end

  // retirements are reported by outcome only, so they wait as counts
  always_comb begin
    for (int outcome = 0; outcome < 4; outcome++) begin
      arriving[outcome] = '0;
      for (int source = 0; source < SOURCES; source++)
        arriving[outcome] = arriving[outcome] + 5'(retire_q[source] && cause_q[source] == 2'(outcome));
    end
  end

  // two retire places a cycle, lowest outcome first, straight from the arrivals when nothing waits
  assign waiting_empty = pending == '0;
  assign offered = waiting_empty ? arrived : pending;

  always_comb begin
    place_valid = '0;
    place_cause = '0;
    leaving = '0;
    for (int outcome = 0; outcome < 4; outcome++) begin
      if (offered[outcome] != '0 && !place_valid[0]) begin
        place_valid[0] = 1'b1;
        place_cause[0] = 2'(outcome);
        leaving[outcome] = 2'd1;
        if (offered[outcome] != 5'd1) begin
          place_valid[1] = 1'b1;
          place_cause[1] = 2'(outcome);
          leaving[outcome] = 2'd2;
        end
      end else if (offered[outcome] != '0 && !place_valid[1]) begin
        place_valid[1] = 1'b1;
        place_cause[1] = 2'(outcome);
        leaving[outcome] = 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= '0;
      pending <= '0;
      ctl_retire <= '0;
    end else begin
      arrived <= arriving;
      for (int outcome = 0; outcome < 4; outcome++)
        pending[outcome] <= pending[outcome] + arrived[outcome] - 5'(leaving[outcome]);
      ctl_retire <= place_valid;
    end
  end

  always_ff @(posedge clk) begin
    ctl_cause <= {place_cause[1], place_cause[0]};
  end

endmodule
