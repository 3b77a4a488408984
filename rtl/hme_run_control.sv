module hme_run_control (
  input  logic       clk,
  input  logic       rst,
  input  logic       ctrl_enable,
  input  logic       mbist_en,
  input  logic [3:0] slice_busy,
  input  logic       drained,
  output logic       clear,
  output logic       clearing,
  output logic       gate_enable,
  output logic       mbist_mode,
  output logic       ports_enable,
  output logic       status_idle
);

  logic mbist_q;
  logic mbist_leave;
  logic clear_pulse_q;
  logic gates_open_q;
  logic gates_open_next;
  logic root_open_q;
  logic [3:0] busy_seen_q;
  logic clear_done;

  // leaving mbist
  assign mbist_leave = mbist_q & ~mbist_en;

  always_ff @(posedge clk) begin
    mbist_q <= mbist_en;
    if (rst)
      clear_pulse_q <= 1'b0;
    else
      clear_pulse_q <= mbist_leave;
  end

  // Every MBIST user, the slices too, takes mbist_en from this register, so
  // that its change is timed from the port. Leaving MBIST resets the top
  // datapath for one cycle, and the slices start the same table clear as
  // after reset when they see the registered copy fall.
  assign mbist_mode = mbist_q;
  assign clear = rst | clear_pulse_q;

  // table clear
  assign clear_done = (&busy_seen_q) & ~(|slice_busy);

  always_ff @(posedge clk) begin
    if (rst | mbist_leave) begin
      clearing <= 1'b1;
      busy_seen_q <= 4'b0000;
    end else begin
      busy_seen_q <= busy_seen_q | slice_busy;
      if (clear_done)
        clearing <= 1'b0;
    end
  end

  // root gates and port readies
  // The root gates' enable is a register of its own that also holds them
  // open in MBIST, so the port never reaches a gate's enable pin.
  assign gates_open_next = mbist_leave | clearing | ctrl_enable | (gates_open_q & ~drained);

  always_ff @(posedge clk) begin
    if (rst) begin
      gates_open_q <= 1'b1;
      root_open_q <= 1'b1;
    end else begin
      gates_open_q <= gates_open_next;
      root_open_q <= gates_open_next | mbist_en;
    end
  end

  // The port readies are registered after this, so they rise one cycle after
  // the gates open and fall one cycle after ENABLE is cleared.
  assign ports_enable = ctrl_enable & gates_open_q & ~clearing & ~mbist_en;

  // The gates open on the first clock edge of a reset, because every
  // flip-flop behind them resets synchronously. The reset net itself stays
  // off the gate enables, since its buffer tree is too slow for them.
  assign gate_enable = root_open_q;
  assign status_idle = ~gates_open_q;

endmodule
