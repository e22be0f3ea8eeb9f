module gate_drive (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       even_edge,
  input  logic       axis_enabled,
  input  logic       decision_load,
  input  logic [2:0] decision_state,
  input  logic [7:0] deadtime,
  input  logic       trip_n,
  input  logic       trip_clear,
  output logic       tripped,
  output logic [2:0] gate_high,
  output logic [2:0] gate_low
);

  logic       trip_n_sync;
  logic [2:0] gate_state;
  logic [2:0] target;
  logic       run;
  logic [2:0][7:0] elapsed;
  logic [2:0] opposed;
  logic [2:0] waiting;
  logic [2:0] reached;
  logic       settled;
  logic       count_clk;

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_trip_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(trip_n),
    .q(trip_n_sync)
  );

  // trip latch, a trip in the cycle of a clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      tripped <= 1'b0;
    else
      tripped <= !trip_n_sync || (tripped && !trip_clear);
  end

  assign target = decision_load ? decision_state : gate_state;
  assign run = axis_enabled && !tripped;

  // gate register and dead-time counters load only on a decision or on an
  // even edge at which some phase is off its target
  assign settled = gate_high == target && gate_low == ~target;

  clock_gate u_count_gate (
    .clk(clk),
    .enable(decision_load || (even_edge && (!run || !settled)) || !rst_n),
    .test_enable(test_enable),
    .gated_clk(count_clk)
  );

  // gate register, state 0 while the axis does not run, so that a restart waits for its first decision
  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n)
      gate_state <= '0;
    else if (!run)
      gate_state <= '0;
    else if (decision_load)
      gate_state <= decision_state;
  end

  // switches and dead time per phase, on even edges only; a waiting phase
  // compares with the dead time of its current sample, so an enable takes
  // the dead time copied at the same strobe
  for (genvar p = 0; p < 3; p++) begin : g_phase
    assign opposed[p] = target[p] ? gate_low[p] : gate_high[p];
    assign waiting[p] = !gate_high[p] && !gate_low[p];
    assign reached[p] = 9'(elapsed[p]) + 9'd1 >= 9'(deadtime);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_high[p] <= 1'b0;
        gate_low[p] <= 1'b0;
      end else if (even_edge) begin
        if (!run) begin
          gate_high[p] <= 1'b0;
          gate_low[p] <= 1'b0;
        end else if (opposed[p]) begin
          gate_high[p] <= deadtime == 8'd0 && target[p];
          gate_low[p] <= deadtime == 8'd0 && !target[p];
        end else if (waiting[p] && reached[p]) begin
          gate_high[p] <= target[p];
          gate_low[p] <= !target[p];
        end
      end
    end

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n)
        elapsed[p] <= '0;
      else if (even_edge) begin
        if (!run || opposed[p])
          elapsed[p] <= '0;
        else if (waiting[p] && !reached[p])
          elapsed[p] <= elapsed[p] + 8'd1;
      end
    end
  end

endmodule
