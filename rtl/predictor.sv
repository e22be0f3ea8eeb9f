module predictor import foggia_pkg::*; (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  next_active,
  input  logic [4:0]            next_slot,
  input  logic [1:0]            axis,
  input  logic [7:0]            strobe_number,
  input  logic [7:0][15:0]      phase_current,
  input  logic [3:0][71:0]      reference,
  input  logic [3:0]            active_bank,
  input  logic [3:0][5:0][2:0]  state_history,
  output logic                  pred_req,
  output logic [1:0]            pred_axis,
  output logic [7:0]            pred_addr,
  input  logic [63:0]           pred_rdata,
  input  logic                  rotate,
  output logic [7:0][31:0]      g1_table,
  output logic [7:0][31:0]      ag1_table,
  output logic [7:0][31:0]      g2_ring,
  output logic [31:0]           p1,
  output logic [31:0]           p2,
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

  // every register of an axis loads at a fixed slot, its edge count from PRED_START
  // a read requested at slot c is on the bus at slot c + 4 and in the held copy at c + 5
  // a rotation issued at slot t returns at slot t + 2, straight into its own next operands

  localparam int W = 34;
  localparam int HI = W - 14;
  localparam int ROWS = 12;

  localparam logic [2:0] COEF_BUS = 3'd0;
  localparam logic [2:0] COEF_HELD = 3'd1;
  localparam logic [2:0] COEF_FIRST = 3'd2;
  localparam logic [2:0] COEF_SECOND = 3'd3;
  localparam logic [2:0] COEF_MODEL = 3'd4;
  localparam logic [2:0] COEF_STEP = 3'd5;
  localparam logic [2:0] COEF_DELAY = 3'd6;

  localparam logic [2:0] VECTOR_CURRENT = 3'd0;
  localparam logic [2:0] VECTOR_BYPASS = 3'd1;
  localparam logic [2:0] VECTOR_BUS = 3'd2;
  localparam logic [2:0] VECTOR_HELD = 3'd3;
  localparam logic [2:0] VECTOR_TABLE = 3'd4;

  localparam logic [1:0] HALF_LOW = 2'd0;
  localparam logic [1:0] HALF_HIGH = 2'd1;
  localparam logic [1:0] HALF_PREVIOUS = 2'd2;
  localparam logic [1:0] HALF_OLDER = 2'd3;

  localparam logic [1:0] ADD_NONE = 2'd0;
  localparam logic [1:0] ADD_STATE = 2'd1;
  localparam logic [1:0] ADD_MEASURED = 2'd2;

  // t16 = 16 sixteens + units, the units being r or 8
  localparam logic [1:0] OFFSET_NONE = 2'd0;
  localparam logic [1:0] OFFSET_PLUS_ONE = 2'd1;
  localparam logic [1:0] OFFSET_MINUS_ONE = 2'd2;
  localparam logic [1:0] OFFSET_MINUS_TWO = 2'd3;
  localparam logic [1:0] UNITS_NONE = 2'd0;
  localparam logic [1:0] UNITS_STATE = 2'd1;
  localparam logic [1:0] UNITS_EIGHT = 2'd2;

  localparam logic [2:0] DEST_NONE = 3'd0;
  localparam logic [2:0] DEST_MEASURED = 3'd1;
  localparam logic [2:0] DEST_PREDICTED = 3'd2;
  localparam logic [2:0] DEST_FREE = 3'd3;
  localparam logic [2:0] DEST_STATE = 3'd4;
  localparam logic [2:0] DEST_G1 = 3'd5;
  localparam logic [2:0] DEST_AG1 = 3'd6;
  localparam logic [2:0] DEST_G2 = 3'd7;

  typedef struct packed {
    logic       valid;
    logic [2:0] coef;
    logic [2:0] vector;
    logic [1:0] half;
    logic [1:0] add;
    logic       emf;
    logic       post;
    logic [2:0] dest;
    logic [2:0] index;
  } rotation_t;

  function automatic rotation_t rotation(input logic [2:0] coef, input logic [2:0] vector, input logic [1:0] half,
                                         input logic [1:0] add, input logic emf, input logic post,
                                         input logic [2:0] dest, input logic [2:0] index);
    return '{valid: 1'b1, coef: coef, vector: vector, half: half, add: add, emf: emf, post: post, dest: dest, index: index};
  endfunction

  function automatic logic [15:0] sat16(input logic signed [21:0] value);
    if (value > 22'sd32767)
      return 16'h7fff;
    if (value < -22'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // radix-4 Booth rows of a * b modulo 2^W, sign extensions folded into one constant row
  function automatic logic [9:0][W-1:0] booth_rows(input logic [16:0] a, input logic [15:0] b);
    logic [9:0][W-1:0] r;
    logic [17:0] bx;
    logic [17:0] magnitude;
    logic [17:0] partial;
    logic one;
    logic two;
    logic negative;
    r = '0;
    bx = {b[15], b, 1'b0};
    for (int i = 0; i < 8; i++) begin
      one = bx[2*i] ^ bx[2*i+1];
      two = (bx[2*i+2] & ~bx[2*i+1] & ~bx[2*i]) | (~bx[2*i+2] & bx[2*i+1] & bx[2*i]);
      negative = bx[2*i+2];
      magnitude = one ? {a[16], a} : (two ? {a, 1'b0} : 18'd0);
      partial = negative ? ~magnitude : magnitude;
      r[i] = W'({~partial[17], partial[16:0]}) << (2 * i);
      r[8][2*i] = negative;
      r[9] = r[9] - (W'(1) << (17 + 2 * i));
    end
    return r;
  endfunction

  function automatic logic [1:0][W-1:0] reduce(input logic [ROWS-1:0][W-1:0] row_in);
    logic [ROWS-1:0][W-1:0] r;
    logic [ROWS-1:0][W-1:0] n;
    int count;
    int next;
    r = row_in;
    count = ROWS;
    for (int level = 0; level < 8; level++) begin
      if (count > 2) begin
        next = 0;
        n = '0;
        for (int g = 0; g < ROWS / 3; g++) begin
          if (3 * g + 2 < count) begin
            n[next] = r[3*g] ^ r[3*g+1] ^ r[3*g+2];
            n[next+1] = ((r[3*g] & r[3*g+1]) | (r[3*g] & r[3*g+2]) | (r[3*g+1] & r[3*g+2])) << 1;
            next = next + 2;
          end
        end
        for (int j = 0; j < 2; j++) begin
          if (3 * (count / 3) + j < count) begin
            n[next] = r[3 * (count / 3) + j];
            next = next + 1;
          end
        end
        r = n;
        count = next;
      end
    end
    return {r[1], r[0]};
  endfunction

  // prefix adder, a + b + carry modulo 2^W
  function automatic logic [W-1:0] add(input logic [W-1:0] a, input logic [W-1:0] b, input logic carry);
    logic [W-1:0] generate_bits;
    logic [W-1:0] propagate_bits;
    logic [W-1:0] half_sum;
    logic [W-1:0] next_generate;
    logic [W-1:0] next_propagate;
    half_sum = a ^ b;
    generate_bits = a & b;
    propagate_bits = half_sum;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry);
    for (int distance = 1; distance < W; distance = distance * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int i = distance; i < W; i++) begin
        next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        next_propagate[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return half_sum ^ {generate_bits[W-2:0], carry};
  endfunction

  function automatic logic [1:0][W-1:0] csa(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // high halves of a carry-save product and the carry out of its low 14 bits
  function automatic logic [2*HI:0] split(input logic [1:0][W-1:0] product);
    logic [14:0] low;
    low = {1'b0, product[0][13:0]} + {1'b0, product[1][13:0]};
    return {product[1][W-1:14], product[0][W-1:14], low[14]};
  endfunction

  // sum of four rows as two
  function automatic logic [1:0][HI-1:0] compress(input logic [HI-1:0] a, input logic [HI-1:0] b,
                                                   input logic [HI-1:0] c, input logic [HI-1:0] d);
    logic [HI-1:0] sum1;
    logic [HI-1:0] carry1;
    logic [HI-1:0] sum2;
    logic [HI-1:0] carry2;
    sum1 = a ^ b ^ c;
    carry1 = ((a & b) | (a & c) | (b & c)) << 1;
    sum2 = sum1 ^ carry1 ^ d;
    carry2 = ((sum1 & carry1) | (sum1 & d) | (carry1 & d)) << 1;
    return {carry2, sum2};
  endfunction

  // sat16(x + sat16(total)) with stepped = total + x formed beside total, not after it
  function automatic logic [15:0] step_sum(input logic [HI-1:0] total, input logic [HI-1:0] stepped, input logic [15:0] x);
    if ($signed(total) > 20'sd32767)
      return sat16(22'(signed'(x)) + 22'sd32767);
    if ($signed(total) < -20'sd32768)
      return sat16(22'(signed'(x)) - 22'sd32768);
    return sat16(22'(signed'(stepped)));
  endfunction

  // axis inputs
  logic [71:0] axis_reference;
  logic [15:0] omega;
  logic [15:0] theta_reference;
  logic [15:0] iq_reference;
  logic [15:0] id_reference;
  logic [7:0]  age;
  logic [15:0] current_a;
  logic [15:0] current_b;
  logic [2:0]  state_previous;
  logic [2:0]  state_older;
  logic [7:0]  bank_base;
  logic [15:0] delay_length;
  logic        state_offset;

  assign axis_reference = reference[axis];
  assign omega = axis_reference[15:0];
  assign theta_reference = axis_reference[31:16];
  assign iq_reference = axis_reference[47:32];
  assign id_reference = axis_reference[63:48];
  assign age = strobe_number - axis_reference[71:64];
  assign current_a = phase_current[2*axis];
  assign current_b = phase_current[2*axis+1];
  assign state_previous = state_history[axis][0];
  assign state_older = state_history[axis][1];
  assign bank_base = active_bank[axis] ? BANK1_BASE : BANK0_BASE;

  always_comb begin
    delay_length = 16'(delay_step(0));
    state_offset = 1'(state_t16(0));
    for (int a = 1; a < AXES; a++) begin
      if (axis == 2'(a)) begin
        delay_length = 16'(delay_step(a));
        state_offset = 1'(state_t16(a));
      end
    end
  end

  // slot decode, registered from the next slot so that every select leaves a flop
  localparam logic [1:0] ADDRESS_BANK = 2'd0;
  localparam logic [1:0] ADDRESS_OLDER = 2'd1;
  localparam logic [1:0] ADDRESS_PREVIOUS = 2'd2;
  localparam logic [1:0] ADDRESS_ANGLE = 2'd3;

  localparam logic [2:0] SCALAR_OMEGA = 3'd0;
  localparam logic [2:0] SCALAR_CURRENT_A = 3'd1;
  localparam logic [2:0] SCALAR_CURRENT_B = 3'd2;
  localparam logic [2:0] SCALAR_EMF = 3'd3;
  localparam logic [2:0] SCALAR_SINE = 3'd4;
  localparam logic [2:0] SCALAR_COSINE = 3'd5;

  localparam logic [2:0] FACTOR_AGE = 3'd0;
  localparam logic [2:0] FACTOR_ROTATION = 3'd1;
  localparam logic [2:0] FACTOR_ALPHA = 3'd2;
  localparam logic [2:0] FACTOR_BETA = 3'd3;
  localparam logic [2:0] FACTOR_SPEED = 3'd4;

  typedef struct packed {
    logic       request;
    logic [1:0] address;
    logic [2:0] word;
    logic       load_base;
    logic       load_offset;
    logic [1:0] offset_sixteens;
    logic [1:0] offset_units;
    logic       angle_direct;
    logic       scalar_valid;
    logic [2:0] scalar_a;
    logic [2:0] scalar_b;
    logic       scalar_accumulate;
    logic       load_model;
    logic       load_first;
    logic       load_second;
    logic       load_turn;
    logic       load_rotation;
    logic       load_emf;
    logic       load_currents;
    logic       load_error_first;
    logic       load_error_second;
    logic       load_zalpha;
    logic       load_zbeta;
    rotation_t  issue_first;
    rotation_t  issue_second;
  } control_t;

  function automatic control_t decode(input logic [4:0] step);
    control_t c;
    c = '0;
    case (step)
      5'd0: begin
        c.request = 1'b1;
        c.scalar_valid = 1'b1;
        c.scalar_a = SCALAR_OMEGA;
        c.scalar_b = FACTOR_AGE;
      end
      5'd1: begin
        c.request = 1'b1;
        c.address = ADDRESS_OLDER;
        c.load_base = 1'b1;
        c.load_offset = 1'b1;
        c.offset_sixteens = OFFSET_MINUS_TWO;
        c.offset_units = UNITS_EIGHT;
        c.scalar_valid = 1'b1;
        c.scalar_a = SCALAR_OMEGA;
        c.scalar_b = FACTOR_SPEED;
      end
      5'd2: begin
        c.request = 1'b1;
        c.address = ADDRESS_ANGLE;
        c.angle_direct = 1'b1;
        c.load_turn = 1'b1;
        c.load_offset = 1'b1;
        c.offset_units = UNITS_STATE;
      end
      5'd3: begin
        c.request = 1'b1;
        c.address = ADDRESS_ANGLE;
        c.load_rotation = 1'b1;
        c.scalar_valid = 1'b1;
        c.scalar_a = SCALAR_CURRENT_A;
        c.scalar_b = FACTOR_ALPHA;
      end
      5'd4: begin
        c.request = 1'b1;
        c.word = 3'd1;
        c.load_model = 1'b1;
        c.load_offset = 1'b1;
        c.offset_sixteens = OFFSET_PLUS_ONE;
        c.offset_units = UNITS_STATE;
        c.scalar_valid = 1'b1;
        c.scalar_a = SCALAR_CURRENT_B;
        c.scalar_b = FACTOR_BETA;
        c.scalar_accumulate = 1'b1;
      end
      5'd5: begin
        c.request = 1'b1;
        c.address = ADDRESS_ANGLE;
        c.load_offset = 1'b1;
        c.offset_sixteens = OFFSET_MINUS_ONE;
        c.offset_units = UNITS_STATE;
        c.scalar_valid = 1'b1;
        c.scalar_a = SCALAR_EMF;
        c.scalar_b = FACTOR_ROTATION;
      end
      5'd6: begin
        c.request = 1'b1;
        c.address = ADDRESS_ANGLE;
        c.load_currents = 1'b1;
        c.issue_first = rotation(COEF_BUS, VECTOR_CURRENT, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_MEASURED, 3'd0);
        c.issue_second = rotation(COEF_BUS, VECTOR_HELD, HALF_OLDER, ADD_NONE, 1'b0, 1'b0, DEST_STATE, 3'd0);
      end
      5'd7: begin
        c.request = 1'b1;
        c.address = ADDRESS_PREVIOUS;
        c.load_first = 1'b1;
        c.load_emf = 1'b1;
      end
      5'd8: begin
        c.request = 1'b1;
        c.word = 3'd2;
        c.issue_first = rotation(COEF_STEP, VECTOR_BYPASS, HALF_LOW, ADD_STATE, 1'b1, 1'b0, DEST_NONE, 3'd0);
        c.issue_second = rotation(COEF_FIRST, VECTOR_BUS, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_G1, 3'd0);
      end
      5'd9: begin
        c.request = 1'b1;
        c.word = 3'd1;
        c.load_second = 1'b1;
        c.issue_first = rotation(COEF_FIRST, VECTOR_HELD, HALF_HIGH, ADD_NONE, 1'b0, 1'b0, DEST_G1, 3'd1);
        c.issue_second = rotation(COEF_BUS, VECTOR_HELD, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_G2, 3'd0);
      end
      5'd10: begin
        c.request = 1'b1;
        c.word = 3'd3;
        c.issue_first = rotation(COEF_DELAY, VECTOR_BYPASS, HALF_LOW, ADD_MEASURED, 1'b0, 1'b0, DEST_NONE, 3'd0);
        c.issue_second = rotation(COEF_MODEL, VECTOR_BYPASS, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_AG1, 3'd0);
      end
      5'd11: begin
        c.request = 1'b1;
        c.word = 3'd2;
        c.issue_first = rotation(COEF_MODEL, VECTOR_BYPASS, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_AG1, 3'd1);
        c.issue_second = rotation(COEF_HELD, VECTOR_BUS, HALF_PREVIOUS, ADD_NONE, 1'b0, 1'b0, DEST_STATE, 3'd0);
      end
      5'd12: begin
        c.request = 1'b1;
        c.word = 3'd4;
        c.issue_first = rotation(COEF_STEP, VECTOR_BYPASS, HALF_LOW, ADD_STATE, 1'b1, 1'b1, DEST_PREDICTED, 3'd0);
        c.issue_second = rotation(COEF_FIRST, VECTOR_BUS, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_G1, 3'd2);
      end
      5'd13: begin
        c.load_offset = 1'b1;
        c.offset_sixteens = OFFSET_MINUS_TWO;
        c.issue_first = rotation(COEF_SECOND, VECTOR_BUS, HALF_HIGH, ADD_NONE, 1'b0, 1'b0, DEST_G2, 3'd1);
        c.issue_second = rotation(COEF_FIRST, VECTOR_HELD, HALF_HIGH, ADD_NONE, 1'b0, 1'b0, DEST_G1, 3'd3);
      end
      5'd14: begin
        c.request = 1'b1;
        c.address = ADDRESS_ANGLE;
        c.issue_first = rotation(COEF_STEP, VECTOR_BYPASS, HALF_LOW, ADD_NONE, 1'b1, 1'b1, DEST_FREE, 3'd0);
        c.issue_second = rotation(COEF_SECOND, VECTOR_BUS, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_G2, 3'd4);
      end
      5'd15: begin
        c.request = 1'b1;
        c.word = 3'd3;
        c.issue_first = rotation(COEF_SECOND, VECTOR_BUS, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_G2, 3'd2);
        c.issue_second = rotation(COEF_SECOND, VECTOR_HELD, HALF_HIGH, ADD_NONE, 1'b0, 1'b0, DEST_G2, 3'd5);
      end
      5'd16: begin
        c.request = 1'b1;
        c.word = 3'd4;
        c.issue_first = rotation(COEF_STEP, VECTOR_BYPASS, HALF_LOW, ADD_NONE, 1'b1, 1'b1, DEST_FREE, 3'd0);
        c.issue_second = rotation(COEF_SECOND, VECTOR_HELD, HALF_HIGH, ADD_NONE, 1'b0, 1'b0, DEST_G2, 3'd3);
      end
      5'd17: begin
        c.load_error_first = 1'b1;
        c.issue_first = rotation(COEF_SECOND, VECTOR_HELD, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_G2, 3'd6);
        c.issue_second = rotation(COEF_SECOND, VECTOR_HELD, HALF_HIGH, ADD_NONE, 1'b0, 1'b0, DEST_G2, 3'd7);
      end
      5'd18: begin
        c.scalar_valid = 1'b1;
        c.scalar_a = SCALAR_SINE;
        c.scalar_b = FACTOR_ROTATION;
        c.issue_second = rotation(COEF_MODEL, VECTOR_TABLE, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_AG1, 3'd2);
      end
      5'd19: begin
        c.load_error_second = 1'b1;
        c.scalar_valid = 1'b1;
        c.scalar_a = SCALAR_COSINE;
        c.scalar_b = FACTOR_ROTATION;
        c.issue_first = rotation(COEF_FIRST, VECTOR_BUS, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_G1, 3'd4);
        c.issue_second = rotation(COEF_MODEL, VECTOR_TABLE, HALF_HIGH, ADD_NONE, 1'b0, 1'b0, DEST_AG1, 3'd3);
      end
      5'd20: begin
        c.load_zalpha = 1'b1;
        c.issue_first = rotation(COEF_FIRST, VECTOR_BUS, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_G1, 3'd6);
        c.issue_second = rotation(COEF_FIRST, VECTOR_HELD, HALF_HIGH, ADD_NONE, 1'b0, 1'b0, DEST_G1, 3'd5);
      end
      5'd21: begin
        c.load_zbeta = 1'b1;
        c.issue_first = rotation(COEF_MODEL, VECTOR_BYPASS, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_AG1, 3'd4);
        c.issue_second = rotation(COEF_FIRST, VECTOR_HELD, HALF_HIGH, ADD_NONE, 1'b0, 1'b0, DEST_G1, 3'd7);
      end
      5'd22: begin
        c.issue_first = rotation(COEF_MODEL, VECTOR_BYPASS, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_AG1, 3'd6);
        c.issue_second = rotation(COEF_MODEL, VECTOR_BYPASS, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_AG1, 3'd5);
      end
      5'd23: begin
        c.issue_second = rotation(COEF_MODEL, VECTOR_BYPASS, HALF_LOW, ADD_NONE, 1'b0, 1'b0, DEST_AG1, 3'd7);
      end
      default: ;
    endcase
    return c;
  endfunction

  // registers without a load condition run from the first slot load until the
  // last rotation has finished, three edges after next_active falls
  logic [2:0] active_history;
  logic       window_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      active_history <= '0;
    else
      active_history <= {active_history[1:0], next_active};
  end

  clock_gate u_window_gate (
    .clk(clk),
    .enable(next_active || active_history != 3'd0),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  control_t control;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n)
      control <= '0;
    else if (next_active)
      control <= decode(next_slot);
    else
      control <= '0;
  end

  logic        request;
  logic [7:0]  request_address;
  logic        scalar_valid;
  logic [15:0] scalar_a_next;
  logic [15:0] scalar_b_next;
  logic        scalar_accumulate_next;
  rotation_t   issue [2];

  logic [15:0] bus_sine_sin;
  logic [15:0] held_sine_cos;
  logic [23:0] angle_sum;
  logic [15:0] model_a;
  logic [15:0] model_e;
  logic [15:0] rotation_d;

  assign request = control.request;
  assign scalar_valid = control.scalar_valid;
  assign scalar_accumulate_next = control.scalar_accumulate;
  assign issue[0] = control.issue_first;
  assign issue[1] = control.issue_second;

  always_comb begin
    case (control.address)
      ADDRESS_OLDER: request_address = bank_base + 8'd1 + 8'(state_older[2:1]);
      ADDRESS_PREVIOUS: request_address = bank_base + 8'd1 + 8'(state_previous[2:1]);
      ADDRESS_ANGLE: request_address = SINE_BASE + 8'(angle_sum[23:17]);
      default: request_address = bank_base + 8'(control.word);
    endcase
    case (control.scalar_a)
      SCALAR_OMEGA: scalar_a_next = omega;
      SCALAR_CURRENT_A: scalar_a_next = current_a;
      SCALAR_CURRENT_B: scalar_a_next = current_b;
      SCALAR_EMF: scalar_a_next = model_e;
      SCALAR_SINE: scalar_a_next = bus_sine_sin;
      default: scalar_a_next = held_sine_cos;
    endcase
    case (control.scalar_b)
      FACTOR_AGE: scalar_b_next = {8'd0, age};
      FACTOR_ROTATION: scalar_b_next = rotation_d;
      FACTOR_ALPHA: scalar_b_next = 16'd9459;
      FACTOR_BETA: scalar_b_next = 16'd18918;
      default: scalar_b_next = 16'd3217;
    endcase
  end

  // sine table and coefficient reads
  logic [4:0]  sine_half;
  logic [63:0] held_word;
  logic [31:0] bus_sine;
  logic [31:0] held_sine;
  logic [31:0] first_sine;
  logic [31:0] second_sine;

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n)
      pred_req <= 1'b0;
    else
      pred_req <= request;
  end

  always_ff @(posedge window_clk) begin
    sine_half <= {sine_half[3:0], angle_sum[16]};
    held_word <= pred_rdata;
  end

  logic request_clk;

  clock_gate u_request_gate (
    .clk(clk),
    .enable(request),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    pred_addr <= request_address;
    pred_axis <= axis;
  end

  assign bus_sine = sine_half[3] ? pred_rdata[63:32] : pred_rdata[31:0];
  assign held_sine = sine_half[4] ? held_word[63:32] : held_word[31:0];
  assign bus_sine_sin = bus_sine[15:0];
  assign held_sine_cos = held_sine[31:16];

  logic model_clk;
  logic first_sine_clk;
  logic second_sine_clk;

  clock_gate u_model_gate (
    .clk(clk),
    .enable(control.load_model),
    .test_enable(test_enable),
    .gated_clk(model_clk)
  );

  clock_gate u_first_sine_gate (
    .clk(clk),
    .enable(control.load_first),
    .test_enable(test_enable),
    .gated_clk(first_sine_clk)
  );

  clock_gate u_second_sine_gate (
    .clk(clk),
    .enable(control.load_second),
    .test_enable(test_enable),
    .gated_clk(second_sine_clk)
  );

  always_ff @(posedge model_clk) begin
    model_a <= pred_rdata[15:0];
    model_e <= pred_rdata[31:16];
  end

  always_ff @(posedge first_sine_clk)
    first_sine <= bus_sine;

  always_ff @(posedge second_sine_clk)
    second_sine <= bus_sine;

  // scalar products
  logic [15:0]        scalar_a;
  logic [15:0]        scalar_b;
  logic               scalar_accumulate;
  logic [1:0][W-1:0]  scalar_product;
  logic [ROWS-1:0][W-1:0] scalar_rows;
  logic [W-1:0]       scalar_value;
  logic [19:0]        turn_count;
  logic [19:0]        emf_inverted;
  logic [15:0]        ibeta_value;

  logic scalar_clk;

  clock_gate u_scalar_gate (
    .clk(clk),
    .enable(scalar_valid),
    .test_enable(test_enable),
    .gated_clk(scalar_clk)
  );

  always_ff @(posedge scalar_clk) begin
    scalar_a <= scalar_a_next;
    scalar_b <= scalar_b_next;
    scalar_accumulate <= scalar_accumulate_next;
  end

  always_comb begin
    scalar_rows = '0;
    scalar_rows[9:0] = booth_rows({scalar_a[15], scalar_a}, scalar_b);
    if (scalar_accumulate) begin
      scalar_rows[10] = scalar_product[0];
      scalar_rows[11] = scalar_product[1];
    end
  end

  always_ff @(posedge window_clk)
    scalar_product <= reduce(scalar_rows);

  assign scalar_value = add(scalar_product[0], scalar_product[1], 1'b0);
  assign ibeta_value = sat16(22'(signed'(scalar_value[W-1:14])));

  logic turn_clk;
  logic rotation_clk;
  logic emf_clk;

  clock_gate u_turn_gate (
    .clk(clk),
    .enable(control.load_turn),
    .test_enable(test_enable),
    .gated_clk(turn_clk)
  );

  clock_gate u_rotation_gate (
    .clk(clk),
    .enable(control.load_rotation),
    .test_enable(test_enable),
    .gated_clk(rotation_clk)
  );

  clock_gate u_emf_gate (
    .clk(clk),
    .enable(control.load_emf),
    .test_enable(test_enable),
    .gated_clk(emf_clk)
  );

  always_ff @(posedge turn_clk)
    turn_count <= scalar_value[19:0];

  always_ff @(posedge rotation_clk)
    rotation_d <= scalar_value[30:15];

  always_ff @(posedge emf_clk)
    emf_inverted <= ~scalar_value[33:14];

  // sine index of theta(t16), bits 23:16 of ((theta_ref + 128) << 8) + 16 omega age + omega t16
  logic [23:0] angle_base;
  logic [21:0] angle_offset;

  logic [21:0] offset_next;

  always_comb begin
    case (control.offset_sixteens)
      OFFSET_PLUS_ONE: offset_next = 22'(signed'(omega)) << 4;
      OFFSET_MINUS_ONE: offset_next = -(22'(signed'(omega)) << 4);
      OFFSET_MINUS_TWO: offset_next = -(22'(signed'(omega)) << 5);
      default: offset_next = '0;
    endcase
    if (control.offset_units == UNITS_EIGHT)
      offset_next = offset_next + (22'(signed'(omega)) << 3);
    else if (control.offset_units == UNITS_STATE && state_offset)
      offset_next = offset_next + 22'(signed'(omega));
  end

  logic base_clk;
  logic offset_clk;

  clock_gate u_base_gate (
    .clk(clk),
    .enable(control.load_base),
    .test_enable(test_enable),
    .gated_clk(base_clk)
  );

  clock_gate u_offset_gate (
    .clk(clk),
    .enable(control.load_offset),
    .test_enable(test_enable),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge base_clk)
    angle_base <= {theta_reference + 16'd128, 8'd0};

  always_ff @(posedge offset_clk)
    angle_offset <= offset_next;

  logic [1:0][W-1:0] angle_rows;
  logic [W-1:0]      angle_total;

  always_comb begin
    if (control.angle_direct)
      angle_rows = csa(W'(angle_base), W'({scalar_product[0][19:0], 4'd0}), W'({scalar_product[1][19:0], 4'd0}));
    else
      angle_rows = csa(W'(angle_base), W'({turn_count, 4'd0}), '0);
    angle_rows = csa(angle_rows[0], angle_rows[1], W'(signed'(angle_offset)));
    angle_total = add(angle_rows[0], angle_rows[1], 1'b0);
    angle_sum = angle_total[23:0];
  end

  // rotators
  logic [31:0]        result [2];
  rotation_t          finished [2];
  logic [31:0]        measured;
  logic [31:0]        predicted;
  logic [31:0]        free_current;
  logic [31:0]        state_term;
  logic [15:0]        ialpha;
  logic [15:0]        ibeta;

  for (genvar r = 0; r < 2; r++) begin : gen_rotator
    logic [16:0] coef_c;
    logic [15:0] coef_s;
    logic [15:0] vector_x;
    logic [15:0] vector_y;
    rotation_t   operation;
    logic [16:0] next_c;
    logic [15:0] next_s;
    logic [31:0] next_vector;
    logic [63:0] source_word;
    logic        source_half;

    // operands
    always_comb begin
      case (issue[r].coef)
        COEF_BUS: begin
          next_c = 17'(signed'(bus_sine[31:16]));
          next_s = bus_sine[15:0];
        end
        COEF_HELD: begin
          next_c = 17'(signed'(held_sine[31:16]));
          next_s = held_sine[15:0];
        end
        COEF_FIRST: begin
          next_c = 17'(signed'(first_sine[31:16]));
          next_s = first_sine[15:0];
        end
        COEF_SECOND: begin
          next_c = 17'(signed'(second_sine[31:16]));
          next_s = second_sine[15:0];
        end
        COEF_MODEL: begin
          next_c = 17'(signed'(model_a));
          next_s = rotation_d;
        end
        COEF_STEP: begin
          next_c = 17'(signed'(model_a)) - 17'd16384;
          next_s = rotation_d;
        end
        default: begin
          next_c = 17'(delay_length);
          next_s = '0;
        end
      endcase
      case (issue[r].half)
        HALF_LOW: source_half = 1'b0;
        HALF_HIGH: source_half = 1'b1;
        HALF_PREVIOUS: source_half = state_previous[0];
        default: source_half = state_older[0];
      endcase
      source_word = issue[r].vector == VECTOR_HELD ? held_word : pred_rdata;
      case (issue[r].vector)
        VECTOR_CURRENT: next_vector = {ibeta_value, current_a};
        VECTOR_BYPASS: next_vector = result[r];
        VECTOR_TABLE: next_vector = source_half ? g1_table[3] : g1_table[2];
        default: next_vector = source_half ? source_word[63:32] : source_word[31:0];
      endcase
    end

    logic operand_clk;

    clock_gate u_operand_gate (
      .clk(clk),
      .enable(issue[r].valid),
      .test_enable(test_enable),
      .gated_clk(operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      coef_c <= next_c;
      coef_s <= next_s;
      vector_x <= next_vector[15:0];
      vector_y <= next_vector[31:16];
    end

    // only the first rotator runs model steps
    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        operation <= '0;
      end else begin
        operation <= issue[r];
        if (r != 0) begin
          operation.add <= ADD_NONE;
          operation.emf <= 1'b0;
          operation.post <= 1'b0;
        end
      end
    end

    // products
    logic [ROWS-1:0][W-1:0] rows_cx;
    logic [ROWS-1:0][W-1:0] rows_sy;
    logic [ROWS-1:0][W-1:0] rows_cy;
    logic [ROWS-1:0][W-1:0] rows_sx;
    logic [2*HI:0] part_cx;
    logic [2*HI:0] part_sy;
    logic [2*HI:0] part_cy;
    logic [2*HI:0] part_sx;
    logic [1:0][HI-1:0] sum_d_next;
    logic [1:0][HI-1:0] sum_q_next;

    always_comb begin
      rows_cx = '0;
      rows_sy = '0;
      rows_cy = '0;
      rows_sx = '0;
      rows_cx[9:0] = booth_rows(coef_c, vector_x);
      rows_sy[9:0] = booth_rows({coef_s[15], coef_s}, vector_y);
      rows_cy[9:0] = booth_rows(coef_c, vector_y);
      rows_sx[9:0] = booth_rows({coef_s[15], coef_s}, vector_x);
      // the two negations in q, of s x and of the back-emf term, each need a one
      rows_cy[9] = rows_cy[9] + (W'(operation.emf ? 2 : 1) << 14);
      part_cx = split(reduce(rows_cx));
      part_sy = split(reduce(rows_sy));
      part_cy = split(reduce(rows_cy));
      part_sx = split(reduce(rows_sx));
      sum_d_next = compress(part_cx[HI:1], part_cx[2*HI:HI+1], part_sy[HI:1], part_sy[2*HI:HI+1]);
      sum_q_next = compress(part_cy[HI:1], part_cy[2*HI:HI+1], ~part_sx[HI:1], ~part_sx[2*HI:HI+1]);
      sum_d_next[1][0] = part_sy[0];
      sum_q_next[1][0] = ~part_sx[0];
    end

    logic [HI-2:0]      sum_d_low;
    logic [HI-1:0]      sum_d_high;
    logic [1:0][HI-1:0] sum_d;
    logic [1:0][HI-1:0] sum_q;
    logic               carry_d;
    logic               carry_q;
    logic [15:0]        post_x;
    logic [15:0]        post_y;
    rotation_t          finish;

    assign finished[r] = finish;

    // the compressor sets the top bit of the first d sum for every input, so that bit is not stored
    assign sum_d = {sum_d_high, 1'b1, sum_d_low};

    always_ff @(posedge window_clk) begin
      sum_d_low <= sum_d_next[0][HI-2:0];
      sum_d_high <= sum_d_next[1];
      sum_q <= sum_q_next;
      carry_d <= part_cx[0];
      carry_q <= part_cy[0];
      post_x <= vector_x;
      post_y <= vector_y;
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n)
        finish <= '0;
      else
        finish <= operation;
    end

    // sums and saturation
    logic [HI-1:0] add_d;
    logic [HI-1:0] add_q;
    logic [HI-1:0] emf_q;
    logic [HI-1:0] total_d;
    logic [HI-1:0] total_q;
    logic [HI-1:0] stepped_d;
    logic [HI-1:0] stepped_q;
    logic [1:0][W-1:0] rows_d;
    logic [1:0][W-1:0] rows_q;
    logic [1:0][W-1:0] rows_stepped_d;
    logic [1:0][W-1:0] rows_stepped_q;
    logic [W-1:0]  sum_total_d;
    logic [W-1:0]  sum_total_q;
    logic [W-1:0]  sum_stepped_d;
    logic [W-1:0]  sum_stepped_q;
    logic [15:0]   out_d;
    logic [15:0]   out_q;

    always_comb begin
      case (finish.add)
        ADD_STATE: begin
          add_d = HI'(signed'(state_term[15:0]));
          add_q = HI'(signed'(state_term[31:16]));
        end
        ADD_MEASURED: begin
          add_d = HI'(signed'(measured[15:0]));
          add_q = HI'(signed'(measured[31:16]));
        end
        default: begin
          add_d = '0;
          add_q = '0;
        end
      endcase
      emf_q = finish.emf ? emf_inverted : '0;
      rows_d = csa(W'(sum_d[0]), W'(sum_d[1]), W'(add_d));
      rows_q = csa(W'(sum_q[0]), W'(sum_q[1]), W'(add_q));
      rows_q = csa(rows_q[0], rows_q[1], W'(emf_q));
      rows_stepped_d = csa(rows_d[0], rows_d[1], W'(signed'(post_x)));
      rows_stepped_q = csa(rows_q[0], rows_q[1], W'(signed'(post_y)));
      sum_total_d = add(rows_d[0], rows_d[1], carry_d);
      sum_total_q = add(rows_q[0], rows_q[1], carry_q);
      sum_stepped_d = add(rows_stepped_d[0], rows_stepped_d[1], carry_d);
      sum_stepped_q = add(rows_stepped_q[0], rows_stepped_q[1], carry_q);
      total_d = sum_total_d[HI-1:0];
      total_q = sum_total_q[HI-1:0];
      stepped_d = sum_stepped_d[HI-1:0];
      stepped_q = sum_stepped_q[HI-1:0];
      if (finish.post) begin
        out_d = step_sum(total_d, stepped_d, post_x);
        out_q = step_sum(total_q, stepped_q, post_y);
      end else begin
        out_d = sat16(22'(signed'(total_d)));
        out_q = sat16(22'(signed'(total_q)));
      end
      result[r] = {out_q, out_d};
    end
  end

  // results, each table entry has one source rotator in the schedule
  localparam logic [7:0] G1_FROM_SECOND = 8'b1010_1101;
  localparam logic [7:0] G2_FROM_SECOND = 8'b1011_1001;

  function automatic logic written(input rotation_t finish, input logic [2:0] dest, input int index);
    return finish.valid && finish.dest == dest && finish.index == 3'(index);
  endfunction

  logic measured_clk;
  logic predicted_clk;
  logic free_clk;
  logic state_term_clk;

  clock_gate u_measured_gate (
    .clk(clk),
    .enable(finished[0].valid && finished[0].dest == DEST_MEASURED),
    .test_enable(test_enable),
    .gated_clk(measured_clk)
  );

  clock_gate u_predicted_gate (
    .clk(clk),
    .enable(finished[0].valid && finished[0].dest == DEST_PREDICTED),
    .test_enable(test_enable),
    .gated_clk(predicted_clk)
  );

  clock_gate u_free_gate (
    .clk(clk),
    .enable(finished[0].valid && finished[0].dest == DEST_FREE),
    .test_enable(test_enable),
    .gated_clk(free_clk)
  );

  clock_gate u_state_term_gate (
    .clk(clk),
    .enable(finished[1].valid && finished[1].dest == DEST_STATE),
    .test_enable(test_enable),
    .gated_clk(state_term_clk)
  );

  always_ff @(posedge measured_clk)
    measured <= result[0];

  always_ff @(posedge predicted_clk)
    predicted <= result[0];

  always_ff @(posedge free_clk)
    free_current <= result[0];

  always_ff @(posedge state_term_clk)
    state_term <= result[1];

  for (genvar i = 0; i < 8; i++) begin : gen_table
    logic        g1_written;
    logic        ag1_written;
    logic        g2_written;
    logic        g1_clk;
    logic        ag1_clk;
    logic        g2_clk;
    logic [31:0] g1_entry;
    logic [31:0] ag1_entry;
    logic [31:0] g2_entry;

    assign g1_written = written(finished[G1_FROM_SECOND[i]], DEST_G1, i);
    assign ag1_written = written(finished[G1_FROM_SECOND[i]], DEST_AG1, i);
    assign g2_written = written(finished[G2_FROM_SECOND[i]], DEST_G2, i);

    clock_gate u_g1_gate (
      .clk(clk),
      .enable(g1_written),
      .test_enable(test_enable),
      .gated_clk(g1_clk)
    );

    clock_gate u_ag1_gate (
      .clk(clk),
      .enable(ag1_written),
      .test_enable(test_enable),
      .gated_clk(ag1_clk)
    );

    clock_gate u_g2_gate (
      .clk(clk),
      .enable(g2_written || rotate),
      .test_enable(test_enable),
      .gated_clk(g2_clk)
    );

    always_ff @(posedge g1_clk)
      g1_entry <= result[G1_FROM_SECOND[i]];

    always_ff @(posedge ag1_clk)
      ag1_entry <= result[G1_FROM_SECOND[i]];

    // the ring turns by LANES states per issue cycle, so lane l always reads position l
    always_ff @(posedge g2_clk) begin
      if (g2_written)
        g2_entry <= result[G2_FROM_SECOND[i]];
      else
        g2_entry <= g2_ring[(i + LANES) % 8];
    end

    assign g1_table[i] = g1_entry;
    assign ag1_table[i] = ag1_entry;
    assign g2_ring[i] = g2_entry;
  end

  // errors against the reference
  logic error_first_clk;
  logic error_second_clk;

  clock_gate u_error_first_gate (
    .clk(clk),
    .enable(control.load_error_first),
    .test_enable(test_enable),
    .gated_clk(error_first_clk)
  );

  clock_gate u_error_second_gate (
    .clk(clk),
    .enable(control.load_error_second),
    .test_enable(test_enable),
    .gated_clk(error_second_clk)
  );

  always_ff @(posedge error_first_clk)
    p1 <= {sat16(22'(signed'(iq_reference)) - 22'(signed'(free_current[31:16]))),
           sat16(22'(signed'(id_reference)) - 22'(signed'(free_current[15:0])))};

  always_ff @(posedge error_second_clk)
    p2 <= {sat16(22'(signed'(iq_reference)) - 22'(signed'(free_current[31:16]))),
           sat16(22'(signed'(id_reference)) - 22'(signed'(free_current[15:0])))};

  // estimator handoff
  logic currents_clk;
  logic zalpha_clk;
  logic zbeta_clk;

  clock_gate u_currents_gate (
    .clk(clk),
    .enable(control.load_currents),
    .test_enable(test_enable),
    .gated_clk(currents_clk)
  );

  clock_gate u_zalpha_gate (
    .clk(clk),
    .enable(control.load_zalpha),
    .test_enable(test_enable),
    .gated_clk(zalpha_clk)
  );

  clock_gate u_zbeta_gate (
    .clk(clk),
    .enable(control.load_zbeta),
    .test_enable(test_enable),
    .gated_clk(zbeta_clk)
  );

  always_ff @(posedge currents_clk) begin
    ialpha <= current_a;
    ibeta <= ibeta_value;
  end

  always_ff @(posedge zalpha_clk)
    handoff_zalpha <= 16'(-scalar_value[29:14]);

  always_ff @(posedge zbeta_clk) begin
    handoff_zbeta <= scalar_value[29:14];
    handoff_axis <= axis;
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n)
      handoff_valid <= 1'b0;
    else
      handoff_valid <= control.load_zbeta;
  end

  assign handoff_ialpha = ialpha;
  assign handoff_ibeta = ibeta;
  assign handoff_xd = measured[15:0];
  assign handoff_xq = measured[31:16];
  assign handoff_pd = predicted[15:0];
  assign handoff_pq = predicted[31:16];

endmodule
