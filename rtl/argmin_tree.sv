module argmin_tree import foggia_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          enable,
  input  logic                          restart,
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0][COST_W-1:0]  lane_cost,
  input  logic [LANES-1:0][2:0]         lane_state,
  output logic [COST_W-1:0]             best_cost,
  output logic [2:0]                    best_state
);

  typedef struct packed {
    logic              valid;
    logic [COST_W-1:0] cost;
    logic [2:0]        state;
  } candidate_t;

  // all pairs are compared at once and the winner selected one-hot, one comparator per stage
  // candidates come in q order, an earlier one keeps an equal cost and an invalid one never wins
  function automatic candidate_t first_minimum4(input candidate_t [3:0] c);
    logic [3:0] win;
    candidate_t chosen;
    for (int i = 0; i < 4; i++) begin
      win[i] = c[i].valid;
      for (int j = 0; j < 4; j++) begin
        if (j < i)
          win[i] = win[i] & (!c[j].valid || c[i].cost < c[j].cost);
        else if (j > i)
          win[i] = win[i] & (!c[j].valid || c[i].cost <= c[j].cost);
      end
    end
    chosen = '0;
    for (int i = 0; i < 4; i++)
      chosen = chosen | (win[i] ? c[i] : '0);
    return chosen;
  endfunction

  candidate_t [7:0] leaf;
  candidate_t [1:0] half;
  candidate_t [1:0] half_held;
  candidate_t       running;
  candidate_t       winner;
  logic             enable_held;
  logic             restart_held;
  logic             best_valid;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      if (l < LANES)
        leaf[l] = '{valid: lane_valid[l], cost: lane_cost[l], state: lane_state[l]};
      else
        leaf[l] = '0;
    end
    half[0] = first_minimum4(leaf[3:0]);
    half[1] = first_minimum4(leaf[7:4]);
  end

  // the compare stage runs for each valid cycle and the one after it, which clears enable_held
  logic compare_clk;
  logic best_clk;

  clock_gate u_compare_gate (
    .clk(clk),
    .enable(enable || enable_held),
    .test_enable(test_enable),
    .gated_clk(compare_clk)
  );

  clock_gate u_best_gate (
    .clk(clk),
    .enable(enable_held),
    .test_enable(test_enable),
    .gated_clk(best_clk)
  );

  always_ff @(posedge compare_clk)
    half_held <= half;

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_held <= 1'b0;
      restart_held <= 1'b0;
    end else begin
      enable_held <= enable;
      restart_held <= restart;
    end
  end

  // running minimum, earlier cycles first
  assign running = '{valid: best_valid && !restart_held, cost: best_cost, state: best_state};
  assign winner = first_minimum4({candidate_t'('0), half_held[1], half_held[0], running});

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_cost <= '0;
      best_state <= '0;
    end else begin
      best_valid <= winner.valid;
      best_cost <= winner.cost;
      best_state <= winner.state;
    end
  end

endmodule
