module rls_dcd (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,
  input  logic [10:0]          sample_count,

  input  logic                 handoff_valid,
  input  logic [1:0]           handoff_axis,
  input  logic [15:0]          handoff_ialpha,
  input  logic [15:0]          handoff_ibeta,
  input  logic [15:0]          handoff_zalpha,
  input  logic [15:0]          handoff_zbeta,
  input  logic [3:0][5:0][2:0] state_history,

  input  logic [3:0]           axis_run,
  input  logic [3:0]           est_en,
  input  logic [3:0]           publish_en,
  input  logic [3:0]           swap_pending,
  input  logic [3:0]           rls_m,
  input  logic [3:0]           rls_nu,
  input  logic [4:0]           rls_mb,
  input  logic [4:0]           rls_q0,
  input  logic [15:0]          exc_floor,
  input  logic [5:0][15:0]     bounds,

  output logic                 est_req,
  output logic [1:0]           est_axis,
  output logic                 est_we,
  output logic [7:0]           est_addr,
  output logic [63:0]          est_wdata,
  input  logic                 est_gnt,
  input  logic [63:0]          est_rdata,
  input  logic                 est_rvalid,

  output logic                 publish_valid,
  output logic [1:0]           publish_axis,
  output logic [31:0]          publish_r,
  output logic [31:0]          publish_l,
  output logic [31:0]          publish_psi,
  input  logic                 publish_busy,

  output logic                 result_valid,
  output logic [1:0]           result_axis,
  output logic [31:0]          result_r,
  output logic [31:0]          result_l,
  output logic [31:0]          result_psi,
  output logic [16:0]          result_excitation
);

  import foggia_pkg::*;

  // all four decisions are in state_history by then
  localparam logic [10:0] START_CYCLE = 11'(gate_cycle(3) + 2);
  localparam logic [2:0] HOLD_SAMPLES = 3'd5;

  // request order: matrix 00 01 02 11 12 22, residual 0..2, parameters 0..2, candidate words of s(k-1)..s(k-5)
  localparam logic [4:0] THETA_WORD = 5'd9;
  localparam logic [4:0] CANDIDATE_WORD = 5'd12;
  localparam logic [4:0] LAST_WORD = 5'd16;

  // product groups, each ending in one accumulation
  localparam logic [1:0] GROUP_VOLTAGE = 2'd0;
  localparam logic [1:0] GROUP_ERROR = 2'd1;
  localparam logic [1:0] GROUP_MATRIX = 2'd2;
  localparam logic [1:0] GROUP_RESIDUAL = 2'd3;

  // radix-4 Booth product of a 16-bit and a 9-bit signed operand
  function automatic logic [24:0] booth(input logic [15:0] a, input logic [8:0] c);
    logic [10:0] digits;
    logic [24:0] total;
    logic [24:0] magnitude;
    logic [2:0]  group_bits;
    logic        negative;
    digits = {c[8], c, 1'b0};
    total = '0;
    for (int i = 0; i < 5; i++) begin
      group_bits = digits[2 * i +: 3];
      negative = group_bits[2] && !(group_bits[1] && group_bits[0]);
      case (group_bits)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 25'(signed'(a));
        3'b011, 3'b100: magnitude = 25'(signed'(a)) << 1;
        default: magnitude = '0;
      endcase
      total = total + (((magnitude ^ {25{negative}}) + 25'(negative)) << (2 * i));
    end
    return total;
  endfunction

  // voltage weights by axis and lag j = 1..5
  function automatic logic [3:0][7:0][15:0] weight_table();
    logic [3:0][7:0][15:0] weights;
    weights = '0;
    for (int a = 0; a < 4; a++)
      for (int j = 1; j <= 5; j++)
        weights[a][j] = 16'(voltage_weight(a, j));
    return weights;
  endfunction

  localparam logic [3:0][7:0][15:0] WEIGHT = weight_table();

  function automatic logic [15:0] sat16(input logic [33:0] value);
    if (!value[33] && value[32:15] != 18'd0)
      return 16'h7fff;
    if (value[33] && value[32:15] != {18{1'b1}})
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [39:0] sat40(input logic [48:0] value);
    if (!value[48] && value[47:39] != 9'd0)
      return {1'b0, {39{1'b1}}};
    if (value[48] && value[47:39] != {9{1'b1}})
      return {1'b1, 39'd0};
    return value[39:0];
  endfunction

  // carry-select halves keep the carry chain at 25 bits
  function automatic logic [48:0] add49(input logic [48:0] a, input logic [48:0] b, input logic carry);
    logic [25:0] low;
    logic [23:0] high0;
    logic [23:0] high1;
    low = {1'b0, a[24:0]} + {1'b0, b[24:0]} + {25'd0, carry};
    high0 = a[48:25] + b[48:25];
    high1 = a[48:25] + b[48:25] + 24'd1;
    return {low[25] ? high1 : high0, low[24:0]};
  endfunction

  // unsigned a < b over two halves
  function automatic logic below48(input logic [47:0] a, input logic [47:0] b);
    return a[47:24] < b[47:24] || (a[47:24] == b[47:24] && a[23:0] < b[23:0]);
  endfunction

  // matrix entry of row i, column j in the symmetric storage
  function automatic logic [2:0] entry(input logic [1:0] i, input logic [1:0] j);
    logic [1:0] low;
    logic [1:0] high;
    low = (i < j) ? i : j;
    high = (i < j) ? j : i;
    if (low == 2'd0)
      return {1'b0, high};
    if (low == 2'd1)
      return {1'b0, high} + 3'd2;
    return 3'd5;
  endfunction

  typedef enum logic [4:0] {
    IDLE,
    SELECT,
    MEASURE,
    TOTAL,
    DECIDE,
    LOAD,
    MULTIPLY,
    DRAIN,
    ORDER,
    SCALE,
    TEST,
    STEP,
    WRITE,
    RESULT,
    PUBLISH
  } state_t;

  state_t state;

  // configuration within its ranges
  logic [3:0] forget_shift;
  logic [3:0] iterations;
  logic [4:0] bit_limit;
  logic [4:0] first_exponent;

  assign forget_shift = (rls_m < 4'd4) ? 4'd4 : (rls_m > 4'd12) ? 4'd12 : rls_m;
  assign iterations = (rls_nu == 4'd0) ? 4'd1 : (rls_nu > 4'd8) ? 4'd8 : rls_nu;
  assign bit_limit = (rls_mb == 5'd0) ? 5'd1 : (rls_mb > 5'd16) ? 5'd16 : rls_mb;
  assign first_exponent = (rls_q0 < 5'd16) ? 5'd16 : (rls_q0 > 5'd24) ? 5'd24 : rls_q0;

  // per-axis state kept across samples
  logic [3:0][15:0] current_alpha;
  logic [3:0][15:0] current_beta;
  logic [3:0][15:0] last_alpha;
  logic [3:0][15:0] last_beta;
  logic [3:0][15:0] emf_alpha;
  logic [3:0][15:0] emf_beta;
  logic [3:0][2:0]  hold;
  logic [3:0]       enabled_before;

  for (genvar a = 0; a < 4; a++) begin : g_handoff
    logic        handoff_clk;
    logic [15:0] axis_current_alpha;
    logic [15:0] axis_current_beta;
    logic [15:0] axis_last_alpha;
    logic [15:0] axis_last_beta;
    logic [15:0] axis_emf_alpha;
    logic [15:0] axis_emf_beta;

    clock_gate u_handoff_gate (
      .clk(clk),
      .enable(handoff_valid && handoff_axis == 2'(a)),
      .test_enable(test_enable),
      .gated_clk(handoff_clk)
    );

    always_ff @(posedge handoff_clk or negedge rst_n) begin
      if (!rst_n) begin
        axis_current_alpha <= '0;
        axis_current_beta <= '0;
        axis_last_alpha <= '0;
        axis_last_beta <= '0;
      end else begin
        axis_current_alpha <= handoff_ialpha;
        axis_current_beta <= handoff_ibeta;
        axis_last_alpha <= axis_current_alpha;
        axis_last_beta <= axis_current_beta;
      end
    end

    always_ff @(posedge handoff_clk) begin
      axis_emf_alpha <= handoff_zalpha;
      axis_emf_beta <= handoff_zbeta;
    end

    assign current_alpha[a] = axis_current_alpha;
    assign current_beta[a] = axis_current_beta;
    assign last_alpha[a] = axis_last_alpha;
    assign last_beta[a] = axis_last_beta;
    assign emf_alpha[a] = axis_emf_alpha;
    assign emf_beta[a] = axis_emf_beta;
  end

  // the sequence of one sample runs from START_CYCLE until the state returns to IDLE, with every pipeline empty
  logic busy_clk;

  clock_gate u_busy_gate (
    .clk(clk),
    .enable(state != IDLE || sample_count == START_CYCLE),
    .test_enable(test_enable),
    .gated_clk(busy_clk)
  );

  // regression rows of the axis in work, current and difference terms formed one at a time
  logic [1:0]            axis;
  logic [1:0][1:0][15:0] phi_term;
  logic [1:0][2:0][15:0] phi;
  logic [1:0]            phi_step;
  logic [15:0]           phi_current;
  logic [15:0]           phi_last;
  logic [16:0]           phi_sum;
  logic [16:0]           excitation;
  logic [15:0]           excitation_step;
  logic [16:0]           excitation_next;

  assign phi_current = phi_step[1] ? current_beta[axis] : current_alpha[axis];
  assign phi_last = phi_step[1] ? last_beta[axis] : last_alpha[axis];
  assign phi_sum = {phi_current[15], phi_current} + ({phi_last[15], phi_last} ^ {17{phi_step[0]}}) + 17'(phi_step[0]);

  for (genvar row = 0; row < 2; row++) begin : g_phi
    assign phi[row][0] = phi_term[row][0];
    assign phi[row][1] = phi_term[row][1];
  end

  assign phi[0][2] = emf_alpha[axis];
  assign phi[1][2] = emf_beta[axis];

  assign excitation_step = (state == MEASURE) ? phi[0][1] : phi[1][1];
  assign excitation_next = ((state == MEASURE) ? 17'd0 : excitation)
                           + {1'b0, excitation_step ^ {16{excitation_step[15]}}} + 17'(excitation_step[15]);

  for (genvar row = 0; row < 2; row++) begin : g_phi_term
    logic        mean_clk;
    logic        difference_clk;
    logic [15:0] mean;
    logic [15:0] difference;

    clock_gate u_mean_gate (
      .clk(clk),
      .enable(state == SELECT && phi_step == {1'(row), 1'b0}),
      .test_enable(test_enable),
      .gated_clk(mean_clk)
    );

    clock_gate u_difference_gate (
      .clk(clk),
      .enable(state == SELECT && phi_step == {1'(row), 1'b1}),
      .test_enable(test_enable),
      .gated_clk(difference_clk)
    );

    always_ff @(posedge mean_clk)
      mean <= phi_sum[16:1];

    always_ff @(posedge difference_clk)
      difference <= sat16(34'(signed'(phi_sum)));

    assign phi_term[row][0] = mean;
    assign phi_term[row][1] = difference;
  end

  // |x| as (x ^ s) + s, alpha then beta
  logic excitation_clk;

  clock_gate u_excitation_gate (
    .clk(clk),
    .enable(state == MEASURE || state == TOTAL),
    .test_enable(test_enable),
    .gated_clk(excitation_clk)
  );

  always_ff @(posedge excitation_clk)
    excitation <= excitation_next;

  // update decision of the axis
  logic       initialize;
  logic [2:0] hold_next;
  logic       update_next;
  logic       update;

  assign initialize = est_en[axis] && !enabled_before[axis];

  always_comb begin
    if (initialize || !axis_run[axis] || !est_en[axis])
      hold_next = HOLD_SAMPLES;
    else if (hold[axis] != 3'd0)
      hold_next = hold[axis] - 3'd1;
    else
      hold_next = 3'd0;
  end

  assign update_next = axis_run[axis] && est_en[axis] && hold_next == 3'd0 && excitation >= {1'b0, exc_floor};

  // working words: matrix 00 01 02 11 12 22, residual 0..2, parameters 0..2, rows alpha and beta
  localparam logic [3:0] RESIDUAL_BASE = 4'd6;
  localparam logic [3:0] THETA_BASE = 4'd9;
  localparam logic [3:0] ROW_BASE = 4'd12;

  logic [13:0][39:0] word;
  logic [8:0][39:0]  entry_word;
  logic [2:0][32:0]  theta_word;
  logic [1:0][33:0]  row_word;
  logic [3:0]        read_a_index;
  logic [3:0]        read_b_index;
  logic [39:0]       read_a;
  logic [39:0]       read_b;
  logic              write_enable;
  logic [3:0]        write_index;
  logic [39:0]       write_value;

  // the index runs past the last word while a candidate word is read; nothing uses the value then
  assign read_a = (read_a_index < 4'd14) ? word[read_a_index] : '0;
  assign read_b = (read_b_index < 4'd14) ? word[read_b_index] : '0;

  for (genvar i = 0; i < 9; i++) begin : g_entry
    logic        entry_clk;
    logic [39:0] entry_value;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_enable && write_index == 4'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_value <= write_value;

    assign entry_word[i] = entry_value;

    assign word[i] = entry_word[i];
  end

  for (genvar i = 0; i < 3; i++) begin : g_theta
    logic        theta_clk;
    logic [32:0] theta_value;

    clock_gate u_theta_gate (
      .clk(clk),
      .enable(write_enable && write_index == THETA_BASE + 4'(i)),
      .test_enable(test_enable),
      .gated_clk(theta_clk)
    );

    always_ff @(posedge theta_clk)
      theta_value <= write_value[32:0];

    assign theta_word[i] = theta_value;

    assign word[THETA_BASE + i] = 40'(signed'(theta_word[i]));
  end

  for (genvar i = 0; i < 2; i++) begin : g_row
    logic        row_clk;
    logic [33:0] row_value;

    clock_gate u_row_gate (
      .clk(clk),
      .enable(write_enable && write_index == ROW_BASE + 4'(i)),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk)
      row_value <= write_value[33:0];

    assign row_word[i] = row_value;

    assign word[ROW_BASE + i] = 40'(signed'(row_word[i]));
  end

  logic [15:0] voltage_alpha;
  logic [15:0] voltage_beta;
  logic        initializing;

  // memory requests
  logic        request_free;
  logic        request_want;
  logic [4:0]  request_index;
  logic [4:0]  return_index;
  logic [2:0]  request_lag;
  logic [2:0]  request_state;
  logic [2:0]  return_lag;
  logic [1:0]  theta_index;
  logic [15:0] bound_lower;
  logic [15:0] bound_upper;
  logic [32:0] theta_lower;
  logic [32:0] theta_upper;
  logic [32:0] theta_middle;
  logic [32:0] theta_bounded;
  logic        theta_high;
  logic [39:0] write_data;

  assign request_free = !est_req || est_gnt;

  // candidate reads wait for the previous candidate, so one voltage register is enough
  always_comb begin
    request_want = 1'b0;
    if (state == LOAD && request_index <= LAST_WORD && (update || request_index < CANDIDATE_WORD)) begin
      if (request_index <= CANDIDATE_WORD)
        request_want = 1'b1;
      else
        request_want = est_rvalid && return_index == request_index - 5'd1;
    end
    if (state == WRITE && request_index < CANDIDATE_WORD)
      request_want = 1'b1;
  end

  assign request_lag = 3'(request_index - (CANDIDATE_WORD - 5'd1));
  assign request_state = (request_lag <= 3'd5) ? state_history[axis][request_lag] : 3'd0;
  assign return_lag = 3'(return_index - (CANDIDATE_WORD - 5'd1));

  always_comb begin
    case (request_index)
      5'd9: theta_index = 2'd0;
      5'd10: theta_index = 2'd1;
      default: theta_index = 2'd2;
    endcase
  end

  assign bound_lower = bounds[2 * theta_index];
  assign bound_upper = bounds[2 * theta_index + 1];
  assign theta_lower = {9'd0, bound_lower, 8'd0};
  assign theta_upper = {9'd0, bound_upper, 8'd0};
  assign theta_middle = {9'd0, {1'b0, bound_lower} + {1'b0, bound_upper}, 7'd0};

  // bounds are never negative and fit in 24 bits, and the lower one wins when they cross
  assign theta_high = read_a[32:24] != 9'd0;

  always_comb begin
    theta_bounded = read_a[32:0];
    if (initializing)
      theta_bounded = theta_middle;
    else if (read_a[32] || (!theta_high && read_a[23:0] < theta_lower[23:0]) || bound_lower > bound_upper)
      theta_bounded = theta_lower;
    else if (theta_high || read_a[23:0] > theta_upper[23:0])
      theta_bounded = theta_upper;
  end

  always_comb begin
    write_data = read_a;
    if (request_index >= THETA_WORD)
      write_data = 40'(signed'(theta_bounded));
    else if (initializing)
      write_data = (request_index == 5'd0 || request_index == 5'd3 || request_index == 5'd5) ? 40'd256 : 40'd0;
  end

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_req <= 1'b0;
      est_we <= 1'b0;
    end else if (request_free) begin
      est_req <= request_want;
      est_we <= state == WRITE;
    end
  end

  logic [39:0] est_value;
  logic        request_clk;
  logic [4:0]  est_offset;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(request_free && request_want),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (request_index < CANDIDATE_WORD)
      est_offset <= 5'(EST_BASE + 8'(request_index));
    else
      est_offset <= 5'(CAND_BASE + 8'(request_state[2:1]));
    est_value <= write_data;
  end

  // estimator state and candidate words lie between 0xa0 and 0xbf, so only the low five address bits
  // are stored. A stored constant bit would differ from the netlist until its first load.
  assign est_addr = {3'b101, est_offset};

  assign est_wdata = 64'(signed'(est_value));
  assign est_axis = axis;

  // multiplier issue, chunk by chunk of the wide operand, every term of a chunk before the next
  logic        issue_valid;
  logic [15:0] issue_a;
  logic [39:0] issue_b;
  logic [2:0]  issue_chunk;
  logic        issue_top;
  logic        issue_first;
  logic        issue_shift;
  logic        issue_last;
  logic [1:0]  issue_group;
  logic [2:0]  issue_target;

  logic       voltage_busy;
  logic [1:0] voltage_count;
  logic [2:0] voltage_lag;

  logic [1:0] group;
  logic [2:0] target;
  logic [2:0] chunk;
  logic [1:0] term;
  logic [2:0] target_last;
  logic [2:0] chunk_last;
  logic [1:0] term_last;
  logic [1:0] matrix_row;
  logic [1:0] matrix_column;

  always_comb begin
    case (group)
      GROUP_ERROR: begin
        target_last = 3'd1;
        chunk_last = 3'd3;
        term_last = 2'd2;
      end
      GROUP_MATRIX: begin
        target_last = 3'd5;
        chunk_last = 3'd1;
        term_last = 2'd1;
      end
      default: begin
        target_last = 3'd2;
        chunk_last = 3'd4;
        term_last = 2'd1;
      end
    endcase
  end

  always_comb begin
    case (target)
      3'd0: {matrix_row, matrix_column} = {2'd0, 2'd0};
      3'd1: {matrix_row, matrix_column} = {2'd0, 2'd1};
      3'd2: {matrix_row, matrix_column} = {2'd0, 2'd2};
      3'd3: {matrix_row, matrix_column} = {2'd1, 2'd1};
      3'd4: {matrix_row, matrix_column} = {2'd1, 2'd2};
      default: {matrix_row, matrix_column} = {2'd2, 2'd2};
    endcase
  end

  always_comb begin
    issue_valid = state == MULTIPLY;
    issue_chunk = chunk;
    issue_top = chunk == chunk_last;
    issue_first = chunk == 3'd0 && term == 2'd0;
    issue_shift = term == term_last && chunk != chunk_last;
    issue_last = term == term_last && chunk == chunk_last;
    issue_group = group;
    issue_target = target;
    case (group)
      GROUP_ERROR: issue_a = phi[target[0]][term];
      GROUP_MATRIX: issue_a = phi[term[0]][matrix_row];
      default: issue_a = phi[term[0]][target[1:0]];
    endcase
    if (group == GROUP_MATRIX)
      issue_b = 40'(signed'(phi[term[0]][matrix_column]));
    else
      issue_b = read_b;
    if (state == LOAD) begin
      // two products for each candidate word as it arrives, alpha then beta
      issue_valid = voltage_busy;
      issue_a = WEIGHT[axis][voltage_lag];
      issue_b = 40'(signed'(voltage_count[1] ? voltage_beta : voltage_alpha));
      issue_chunk = {2'd0, voltage_count[0]};
      issue_top = voltage_count[0];
      issue_first = !voltage_count[0];
      issue_shift = !voltage_count[0];
      issue_last = voltage_count[0];
      issue_group = GROUP_VOLTAGE;
      issue_target = {voltage_lag == 3'd1, 1'b0, voltage_count[1]};
    end
  end

  // multiplier pipeline: operands, product, shifting accumulation, target
  logic               operand_valid;
  logic [15:0]        operand_a;
  logic [8:0]         operand_chunk;
  logic               operand_first;
  logic               operand_shift;
  logic               operand_last;
  logic [4:0]         operand_target;
  logic               product_valid;
  logic [24:0]        product;
  logic signed [24:0] product_full;
  logic               product_first;
  logic               product_shift;
  logic               product_last;
  logic [4:0]         product_target;
  logic               sum_valid;
  logic [27:0]        sum_high;
  logic [23:0]        sum_low;
  logic [27:0]        sum_next;
  logic [4:0]         sum_target;
  logic [7:0]         chunk_bits;

  assign chunk_bits = issue_b[8 * issue_chunk +: 8];
  assign product_full = booth(operand_a, operand_chunk);
  assign sum_next = (product_first ? 28'd0 : sum_high) + 28'(signed'(product));

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      product_valid <= operand_valid;
      sum_valid <= product_valid && product_last;
    end
  end

  // operand and product registers load every cycle, the valid bits gate their use
  always_ff @(posedge busy_clk) begin
    operand_a <= issue_a;
    operand_chunk <= {issue_top && chunk_bits[7], chunk_bits};
    operand_first <= issue_first;
    operand_shift <= issue_shift;
    operand_last <= issue_last;
    operand_target <= {issue_group, issue_target};
    product <= product_full;
    product_first <= operand_first;
    product_shift <= operand_shift;
    product_last <= operand_last;
    product_target <= operand_target;
  end

  logic sum_clk;
  logic sum_low_clk;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(product_valid),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  clock_gate u_sum_low_gate (
    .clk(clk),
    .enable(product_valid && product_shift),
    .test_enable(test_enable),
    .gated_clk(sum_low_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_target <= product_target;
    if (product_shift)
      sum_high <= 28'(signed'(sum_next[27:8]));
    else
      sum_high <= sum_next;
  end

  always_ff @(posedge sum_low_clk)
    sum_low <= {sum_next[7:0], sum_low[23:8]};

  // descent
  logic [1:0]  pivot;
  logic [4:0]  exponent;
  logic [4:0]  bit_count;
  logic [3:0]  iteration;
  logic [1:0]  step;
  logic        direction_negative;
  logic [47:0] scaled;
  logic [2:0]  order;
  logic        larger01;
  logic        larger02;
  logic        larger12;
  logic [1:0]  largest;
  logic [47:0] shifted;
  logic [39:0] shift_input;
  logic [39:0] return_value;
  logic [4:0]  shift_amount;
  logic        too_small;
  logic [39:0] unsigned_a;
  logic [39:0] unsigned_b;
  logic [1:0]  order_first;
  logic [1:0]  order_second;

  // magnitude less one for negative entries, corrected in the comparisons
  assign unsigned_a = read_a ^ {40{read_a[39]}};
  assign unsigned_b = read_b ^ {40{read_b[39]}};

  always_comb begin
    if (larger01 && larger02)
      largest = 2'd0;
    else if (larger12)
      largest = 2'd1;
    else
      largest = 2'd2;
  end

  always_comb begin
    case (order)
      3'd0: {order_first, order_second} = {2'd0, 2'd1};
      3'd1: {order_first, order_second} = {2'd0, 2'd2};
      default: {order_first, order_second} = {2'd1, 2'd2};
    endcase
  end

  assign return_value = (return_index < THETA_WORD) ? est_rdata[39:0] : 40'(signed'(est_rdata[31:0]));

  // (x 2^q) >>> 16 as (x 2^8) >>> (24 - q) with q in 1..24, and x >>> M for the loads
  assign shift_input = (state == LOAD) ? return_value : read_b;
  assign shift_amount = (state == LOAD) ? {1'b0, forget_shift} + 5'd8 : 5'd24 - exponent;
  assign shifted = $signed({shift_input, 8'd0}) >>> shift_amount;

  // 2^17 |r| <= Rm 2^q, with |r| = u + s: {u, s} < scaled, or equal for s = 0
  assign too_small = !scaled[47] && (below48({7'd0, unsigned_b, read_b[39]}, scaled)
                                     || (!read_b[39] && {7'd0, unsigned_b, 1'b0} == scaled));

  // register file ports
  logic [1:0] sum_group;
  logic [2:0] sum_index;

  assign sum_group = sum_target[4:3];
  assign sum_index = sum_target[2:0];

  always_comb begin
    read_a_index = 4'(request_index);
    read_b_index = THETA_BASE + 4'(term);
    if (sum_valid) begin
      case (sum_group)
        GROUP_MATRIX: read_a_index = {1'b0, sum_index};
        GROUP_RESIDUAL: read_a_index = RESIDUAL_BASE + 4'(sum_index);
        default: read_a_index = ROW_BASE + 4'(sum_index[0]);
      endcase
    end
    case (state)
      MULTIPLY: if (group == GROUP_RESIDUAL) read_b_index = ROW_BASE + 4'(term[0]);
      ORDER: begin
        read_a_index = RESIDUAL_BASE + 4'(order_first);
        read_b_index = RESIDUAL_BASE + 4'(order_second);
      end
      SCALE: read_b_index = 4'(entry(largest, largest));
      TEST: begin
        read_a_index = THETA_BASE + 4'(pivot);
        read_b_index = RESIDUAL_BASE + 4'(pivot);
      end
      STEP: begin
        read_a_index = RESIDUAL_BASE + 4'(step);
        read_b_index = 4'(entry(step, pivot));
      end
      default: ;
    endcase
  end

  // shared 49-bit adder, operands registered
  logic        present_valid;
  logic [48:0] present_a;
  logic [48:0] present_b;
  logic [48:0] present_source;
  logic        present_carry;
  logic        present_saturate;
  logic        present_order;
  logic [3:0]  present_index;
  logic [1:0]  present_threshold;

  logic        adder_valid;
  logic [48:0] adder_a;
  logic [48:0] adder_b;
  logic        adder_carry;
  logic        adder_saturate;
  logic        adder_order;
  logic [3:0]  adder_index;
  logic [1:0]  adder_threshold;
  logic [48:0] adder_sum;
  logic        order_result;

  // a subtraction inverts the second operand and carries one in
  always_comb begin
    present_valid = 1'b0;
    present_a = 49'(signed'(read_a));
    present_source = 49'd1 << exponent;
    present_carry = read_b[39];
    present_saturate = 1'b0;
    present_order = 1'b0;
    present_index = read_a_index;
    present_threshold = {read_a[39], read_b[39]};
    if (state == LOAD && est_rvalid && return_index < CANDIDATE_WORD) begin
      // forgetting on the way in
      present_valid = 1'b1;
      present_a = 49'(signed'(return_value));
      present_source = (return_index < THETA_WORD) ? 49'(signed'(shifted)) : 49'd0;
      present_carry = return_index < THETA_WORD;
      present_index = 4'(return_index);
    end else if (sum_valid) begin
      present_valid = 1'b1;
      present_carry = 1'b0;
      present_saturate = 1'b1;
      case (sum_group)
        GROUP_VOLTAGE: begin
          if (sum_index[2])
            present_a = '0;
          present_source = 49'(signed'(sum_high[27:6]));
        end
        GROUP_ERROR: begin
          present_a = 49'(signed'(sat16(read_a[33:0])));
          present_source = 49'(signed'({sum_high, sum_low[23:16]}));
          present_carry = 1'b1;
        end
        GROUP_MATRIX: present_source = 49'(signed'(sum_high));
        default: present_source = 49'({sum_high, sum_low});
      endcase
    end else if (state == ORDER && order != 3'd3) begin
      present_valid = 1'b1;
      present_a = {9'd0, unsigned_a};
      present_source = {9'd0, unsigned_b};
      present_carry = 1'b1;
      present_order = 1'b1;
      present_index = {2'd0, order[1:0]};
    end else if (state == TEST && !too_small) begin
      present_valid = 1'b1;
    end else if (state == STEP) begin
      present_valid = 1'b1;
      present_source = 49'(signed'(shifted));
      present_carry = !direction_negative;
      present_saturate = 1'b1;
    end
  end

  assign present_b = present_source ^ {49{present_carry}};

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n)
      adder_valid <= 1'b0;
    else
      adder_valid <= present_valid;
  end

  always_ff @(posedge busy_clk) begin
    adder_a <= present_a;
    adder_b <= present_b;
    adder_carry <= present_carry;
    adder_saturate <= present_saturate;
    adder_order <= present_order;
    adder_index <= present_index;
    adder_threshold <= present_threshold;
  end

  assign adder_sum = add49(adder_a, adder_b, adder_carry);

  // |r_a| >= |r_b| from u_a - u_b and the two signs
  always_comb begin
    case (adder_threshold)
      2'b01: order_result = !adder_sum[48] && adder_sum != 49'd0;
      2'b10: order_result = !adder_sum[48] || adder_sum == {49{1'b1}};
      default: order_result = !adder_sum[48];
    endcase
  end

  always_ff @(posedge busy_clk) begin
    if (adder_valid && adder_order) begin
      if (adder_index == 4'd0)
        larger01 <= order_result;
      if (adder_index == 4'd1)
        larger02 <= order_result;
      if (adder_index == 4'd2)
        larger12 <= order_result;
    end
  end

  // one write port: the adder, or the parameters as they are written out
  always_comb begin
    write_enable = adder_valid && !adder_order;
    write_index = adder_index;
    write_value = adder_saturate ? sat40(adder_sum) : adder_sum[39:0];
    if (state == WRITE && request_free && request_want && request_index >= THETA_WORD) begin
      write_enable = 1'b1;
      write_index = 4'(request_index);
      write_value = 40'(signed'(theta_bounded));
    end
  end

  logic voltage_clk;

  clock_gate u_voltage_gate (
    .clk(clk),
    .enable(state == LOAD && est_rvalid && return_index >= CANDIDATE_WORD),
    .test_enable(test_enable),
    .gated_clk(voltage_clk)
  );

  always_ff @(posedge voltage_clk) begin
    if (state_history[axis][return_lag][0]) begin
      voltage_alpha <= est_rdata[47:32];
      voltage_beta <= est_rdata[63:48];
    end else begin
      voltage_alpha <= est_rdata[15:0];
      voltage_beta <= est_rdata[31:16];
    end
  end

  always_ff @(posedge busy_clk) begin
    if (state == SCALE) begin
      scaled <= shifted;
    end else if (state == TEST && too_small) begin
      scaled <= $signed(scaled) >>> 1;
    end
  end

  // sequence of one sample
  logic pipeline_empty;

  assign pipeline_empty = !operand_valid && !product_valid && !sum_valid && !adder_valid;

  always_ff @(posedge busy_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axis <= 2'd0;
      update <= 1'b0;
      initializing <= 1'b0;
      hold <= '0;
      enabled_before <= '0;
      request_index <= '0;
      return_index <= '0;
      voltage_busy <= 1'b0;
      voltage_count <= '0;
      voltage_lag <= '0;
      group <= '0;
      target <= '0;
      chunk <= '0;
      term <= '0;
      pivot <= '0;
      exponent <= '0;
      bit_count <= '0;
      iteration <= '0;
      step <= '0;
      order <= '0;
      phi_step <= '0;
      direction_negative <= 1'b0;
    end else begin
      if (request_free && request_want)
        request_index <= request_index + 5'd1;
      if (est_rvalid)
        return_index <= return_index + 5'd1;

      if (state == LOAD && est_rvalid && return_index >= CANDIDATE_WORD) begin
        voltage_busy <= 1'b1;
        voltage_count <= 2'd0;
        voltage_lag <= return_lag;
      end else if (voltage_busy) begin
        voltage_count <= voltage_count + 2'd1;
        if (voltage_count == 2'd3)
          voltage_busy <= 1'b0;
      end

      case (state)
        IDLE: begin
          axis <= 2'd0;
          if (sample_count == START_CYCLE)
            state <= SELECT;
        end

        SELECT: begin
          phi_step <= phi_step + 2'd1;
          if (phi_step == 2'd3)
            state <= MEASURE;
        end

        MEASURE: state <= TOTAL;

        TOTAL: state <= DECIDE;

        DECIDE: begin
          hold[axis] <= hold_next;
          enabled_before[axis] <= est_en[axis];
          update <= update_next;
          initializing <= initialize;
          group <= GROUP_ERROR;
          target <= '0;
          chunk <= '0;
          term <= '0;
          if (initialize) begin
            request_index <= '0;
            state <= WRITE;
          end else if (update_next) begin
            request_index <= '0;
            return_index <= '0;
            state <= LOAD;
          end else begin
            request_index <= THETA_WORD;
            return_index <= THETA_WORD;
            state <= LOAD;
          end
        end

        LOAD: begin
          if (!update && return_index == CANDIDATE_WORD && !adder_valid)
            state <= RESULT;
          if (update && return_index > LAST_WORD && !voltage_busy)
            state <= MULTIPLY;
        end

        MULTIPLY: begin
          term <= term + 2'd1;
          if (term == term_last) begin
            term <= '0;
            chunk <= chunk + 3'd1;
            if (chunk == chunk_last) begin
              chunk <= '0;
              target <= target + 3'd1;
              if (target == target_last) begin
                target <= '0;
                group <= group + 2'd1;
                if (group == GROUP_RESIDUAL)
                  state <= DRAIN;
              end
            end
          end
        end

        DRAIN: begin
          exponent <= first_exponent;
          bit_count <= 5'd1;
          iteration <= '0;
          order <= '0;
          if (pipeline_empty)
            state <= ORDER;
        end

        ORDER: begin
          order <= order + 3'd1;
          if (order == 3'd3)
            state <= SCALE;
        end

        SCALE: begin
          pivot <= largest;
          state <= TEST;
        end

        TEST: begin
          step <= '0;
          direction_negative <= read_b[39];
          if (too_small) begin
            exponent <= exponent - 5'd1;
            bit_count <= bit_count + 5'd1;
            if (bit_count >= bit_limit) begin
              request_index <= '0;
              state <= WRITE;
            end
          end else begin
            state <= STEP;
          end
        end

        STEP: begin
          step <= step + 2'd1;
          if (step == 2'd2) begin
            iteration <= iteration + 4'd1;
            order <= '0;
            state <= ORDER;
            if (iteration + 4'd1 == iterations) begin
              request_index <= '0;
              state <= WRITE;
            end
          end
        end

        // the last residual lands in the first cycle here, well before its own request
        WRITE: begin
          if (request_index == CANDIDATE_WORD && request_free)
            state <= RESULT;
        end

        RESULT: begin
          state <= SELECT;
          if (axis == 2'd3)
            state <= IDLE;
          if (update && publish_en[axis] && !swap_pending[axis]
              && theta_word[1] != {9'd0, bounds[2], 8'd0}
              && theta_word[1] != {9'd0, bounds[3], 8'd0})
            state <= PUBLISH;
          else
            axis <= axis + 2'd1;
        end

        PUBLISH: begin
          if (!publish_busy) begin
            axis <= axis + 2'd1;
            state <= (axis == 2'd3) ? IDLE : SELECT;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // results
  assign result_valid = state == RESULT;
  assign result_axis = axis;
  assign result_r = theta_word[0][31:0];
  assign result_l = theta_word[1][31:0];
  assign result_psi = theta_word[2][31:0];
  assign result_excitation = excitation;

  assign publish_valid = state == PUBLISH && !publish_busy;
  assign publish_axis = axis;
  assign publish_r = theta_word[0][31:0];
  assign publish_l = theta_word[1][31:0];
  assign publish_psi = theta_word[2][31:0];

endmodule
