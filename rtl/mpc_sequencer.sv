module mpc_sequencer import foggia_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [10:0]           sample_count,
  input  logic [7:0]            strobe_number,
  input  logic [7:0][15:0]      phase_current,
  input  logic [3:0][71:0]      reference,
  input  logic [15:0]           lambda,
  input  logic [3:0]            axis_run,
  input  logic [3:0]            active_bank,
  output logic                  pred_req,
  output logic [1:0]            pred_axis,
  output logic [7:0]            pred_addr,
  input  logic [63:0]           pred_rdata,
  output logic [3:0]            decision_load,
  output logic [2:0]            decision_state,
  output logic [32:0]           decision_cost,
  output logic [3:0][5:0][2:0]  state_history,
  output logic                  handoff_valid,
  output logic [1:0]            handoff_axis,
  output logic [15:0]           handoff_ialpha,
  output logic [15:0]           handoff_ibeta,
  output logic [15:0]           handoff_zalpha,
  output logic [15:0]           handoff_zbeta,
  output logic [15:0]           handoff_xd,
  output logic [15:0]           handoff_xq,
  output logic [15:0]           handoff_pd,
  output logic [15:0]           handoff_pq
);

  localparam int START_COUNT = (pred_start(0) + SAMPLE_CYCLES - 2) % SAMPLE_CYCLES;
  localparam int DEPTH = 5;

  // predictor slot, in the cycle with slot t the predictor registers load at its edge t
  logic       active;
  logic [4:0] slot;
  logic [1:0] axis;
  logic       next_active;
  logic [4:0] next_slot;
  logic [1:0] next_axis;
  logic       control_clk;

  always_comb begin
    next_active = active;
    next_slot = slot;
    next_axis = axis;
    if (sample_count == 11'(START_COUNT)) begin
      next_active = 1'b1;
      next_slot = '0;
      next_axis = '0;
    end else if (active) begin
      if (slot == 5'(AXIS_INTERVAL - 1)) begin
        next_slot = '0;
        next_axis = axis + 2'd1;
        if (axis == 2'(AXES - 1))
          next_active = 1'b0;
      end else begin
        next_slot = slot + 5'd1;
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= '0;
      axis <= '0;
    end else begin
      active <= next_active;
      slot <= next_slot;
      axis <= next_axis;
    end
  end

  // predictor
  logic               rotate;
  logic [7:0][31:0]   g1_table;
  logic [7:0][31:0]   ag1_table;
  logic [7:0][31:0]   g2_ring;
  logic [31:0]        p1;
  logic [31:0]        p2;

  predictor u_predictor (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .next_active    (next_active),
    .next_slot      (next_slot),
    .axis           (axis),
    .strobe_number  (strobe_number),
    .phase_current  (phase_current),
    .reference      (reference),
    .active_bank    (active_bank),
    .state_history  (state_history),
    .pred_req       (pred_req),
    .pred_axis      (pred_axis),
    .pred_addr      (pred_addr),
    .pred_rdata     (pred_rdata),
    .rotate         (rotate),
    .g1_table       (g1_table),
    .ag1_table      (ag1_table),
    .g2_ring        (g2_ring),
    .p1             (p1),
    .p2             (p2),
    .handoff_valid  (handoff_valid),
    .handoff_axis   (handoff_axis),
    .handoff_ialpha (handoff_ialpha),
    .handoff_ibeta  (handoff_ibeta),
    .handoff_zalpha (handoff_zalpha),
    .handoff_zbeta  (handoff_zbeta),
    .handoff_xd     (handoff_xd),
    .handoff_xq     (handoff_xq),
    .handoff_pd     (handoff_pd),
    .handoff_pq     (handoff_pq)
  );

  // issue, LANES sequences per cycle, with selects registered from the next count
  logic       issuing;
  logic [3:0] issue_count;
  logic [1:0] issue_axis;
  logic       next_issuing;
  logic [3:0] next_count;
  logic [1:0] next_issue_axis;

  function automatic logic [1:0] transitions(input logic [2:0] from, input logic [2:0] to);
    logic [2:0] change;
    change = from ^ to;
    return 2'(change[0]) + 2'(change[1]) + 2'(change[2]);
  endfunction

  function automatic logic [6:0] first_sequence(input logic [3:0] count);
    return 7'(count) * 7'(LANES);
  endfunction

  always_comb begin
    next_issuing = issuing;
    next_count = issue_count;
    next_issue_axis = issue_axis;
    if (active && slot == 5'(ISSUE_SLOT - 1)) begin
      next_issuing = 1'b1;
      next_count = '0;
      next_issue_axis = axis;
    end else if (issuing) begin
      next_count = issue_count + 4'd1;
      if (issue_count == 4'(ISSUE_CYCLES - 1))
        next_issuing = 1'b0;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_count <= '0;
      issue_axis <= '0;
    end else begin
      issuing <= next_issuing;
      issue_count <= next_count;
      issue_axis <= next_issue_axis;
    end
  end

  assign rotate = issuing;

  // pipeline control, stage k holds the issue cycle k edges back
  logic [DEPTH:1]       stage_valid;
  logic [DEPTH:1]       stage_first;
  logic [DEPTH:1]       stage_last;
  logic [DEPTH:1][3:0]  stage_count;
  logic [DEPTH:1][1:0]  stage_axis;

  // control clock, open from the start count until the pipeline drains.
  // Once stage_valid is clear every stage holds the idle issue count and
  // axis, so the closed pipes keep the values they would shift in.
  clock_gate u_control_gate (
    .clk(clk),
    .enable(next_active || active || issuing || stage_valid != '0 || !rst_n),
    .test_enable(test_enable),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_count <= '0;
      stage_axis <= '0;
    end else begin
      stage_valid <= {stage_valid[DEPTH-1:1], issuing};
      stage_first <= {stage_first[DEPTH-1:1], issuing && issue_count == 4'd0};
      stage_last <= {stage_last[DEPTH-1:1], issuing && issue_count == 4'(ISSUE_CYCLES - 1)};
      stage_count <= {stage_count[DEPTH-1:1], issue_count};
      stage_axis <= {stage_axis[DEPTH-1:1], issue_axis};
    end
  end

  // lane clock, open from the cycle before the first issue cycle of an axis to the last cost load
  logic lane_enable;
  logic lane_clk;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n)
      lane_enable <= 1'b0;
    else
      lane_enable <= (active && (slot == 5'(ISSUE_SLOT - 2) || slot == 5'(ISSUE_SLOT - 1)))
                     || issuing || stage_valid[1];
  end

  clock_gate u_lane_gate (
    .clk(clk),
    .enable(lane_enable),
    .test_enable(test_enable),
    .gated_clk(lane_clk)
  );

  logic [6:0]             next_first;
  logic [2:0]             next_low;
  logic [2:0]             next_high;
  logic [2:0]             next_applied;
  logic [LANES-1:0]       lane_high;
  logic [LANES-1:0][1:0]  lane_transitions;
  logic [1:0][1:0]        first_transitions;

  assign next_first = first_sequence(next_count);
  assign next_low = next_first[5:3];
  assign next_high = next_low == 3'd7 ? 3'd7 : next_low + 3'd1;
  assign next_applied = state_history[next_issue_axis][0];

  always_ff @(posedge lane_clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [6:0] sequence_next;
      sequence_next = next_first + 7'(l);
      lane_high[l] <= sequence_next[5:3] != next_low;
      lane_transitions[l] <= transitions(sequence_next[5:3], sequence_next[2:0]);
    end
    first_transitions[0] <= transitions(next_applied, next_low);
    first_transitions[1] <= transitions(next_applied, next_high);
  end

  // penalty per leg transition
  // lambda is copied on the lane clock like every other lane input, so that
  // the lanes and the argmin tree are driven from gated registers alone
  logic [15:0]         lambda_one;
  logic [17:0]         lambda_three;
  logic [3:0][17:0]    penalty_table;

  always_ff @(posedge lane_clk) begin
    lambda_one <= lambda;
    lambda_three <= 18'(lambda) + (18'(lambda) << 1);
  end

  assign penalty_table = {lambda_three, 18'(lambda_one) << 1, 18'(lambda_one), 18'd0};

  // first-step errors, one unit per s1 value since the lanes of a cycle see at most two
  // the two table entries of a cycle are fetched a cycle early, which every entry's write time allows
  logic [1:0][31:0]      first_g1;
  logic [1:0][31:0]      first_ag1;
  logic [1:0][1:0][32:0] first_squares;

  always_ff @(posedge lane_clk) begin
    first_g1[0] <= g1_table[next_low];
    first_g1[1] <= g1_table[next_high];
    first_ag1[0] <= ag1_table[next_low];
    first_ag1[1] <= ag1_table[next_high];
  end

  for (genvar u = 0; u < 2; u++) begin : gen_first
    eval_lane u_first (
      .clk               (lane_clk),
      .minuend           (p1),
      .subtrahend        (first_g1[u]),
      .subtrahend_second (32'd0),
      .transitions       (first_transitions[u]),
      .penalty_table     (penalty_table),
      .partial           ('0),
      .squares           (first_squares[u]),
      .cost              ()
    );
  end

  // lanes
  logic [LANES-1:0][COST_W-1:0] lane_cost;
  logic [LANES-1:0]             lane_valid;
  logic [LANES-1:0][2:0]        lane_state;
  logic [LANES-1:0]             lane_high_error;
  logic [LANES-1:0]             lane_high_square;
  logic [3:0]                   compared_count;
  logic [6:0]                   compared_first;

  always_ff @(posedge lane_clk) begin
    lane_high_error <= lane_high;
    lane_high_square <= lane_high_error;
  end

  // issue count of the costs in the lane outputs
  always_ff @(posedge lane_clk)
    compared_count <= stage_count[2];

  assign compared_first = first_sequence(compared_count);

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [6:0] sequence_compared;

    eval_lane u_lane (
      .clk               (lane_clk),
      .minuend           (p2),
      .subtrahend        (lane_high[l] ? first_ag1[1] : first_ag1[0]),
      .subtrahend_second (g2_ring[l]),
      .transitions       (lane_transitions[l]),
      .penalty_table     (penalty_table),
      .partial           (lane_high_square[l] ? first_squares[1] : first_squares[0]),
      .squares           (),
      .cost              (lane_cost[l])
    );

    assign sequence_compared = compared_first + 7'(l);
    assign lane_valid[l] = sequence_compared < 7'(SEQUENCES);
    assign lane_state[l] = sequence_compared[5:3];
  end

  // minimum over lanes and cycles
  logic [COST_W-1:0] best_cost;
  logic [2:0]        best_state;

  argmin_tree u_argmin (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_enable(test_enable),
    .enable     (stage_valid[3]),
    .restart    (stage_first[3]),
    .lane_valid (lane_valid),
    .lane_cost  (lane_cost),
    .lane_state (lane_state),
    .best_cost  (best_cost),
    .best_state (best_state)
  );

  // decision and state history
  always_comb begin
    decision_load = '0;
    if (stage_last[DEPTH])
      decision_load[stage_axis[DEPTH]] = 1'b1;
  end

  assign decision_state = axis_run[stage_axis[DEPTH]] ? best_state : 3'd0;
  assign decision_cost = best_cost;

  for (genvar a = 0; a < AXES; a++) begin : gen_history
    logic            history_clk;
    logic [5:0][2:0] history;

    clock_gate u_history_gate (
      .clk(clk),
      .enable(decision_load[a]),
      .test_enable(test_enable),
      .gated_clk(history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n)
        history <= '0;
      else
        history <= {history[4:0], decision_state};
    end

    assign state_history[a] = history;
  end

endmodule
