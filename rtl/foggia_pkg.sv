package foggia_pkg;

  // sizing
  localparam int LANES = 5;
  localparam int AXES = 4;
  localparam int STATES = 8;
  localparam int SEQUENCES = 64;

  // sample period in clk cycles, modulator divider
  localparam int SAMPLE_CYCLES = 2000;
  localparam int MOD_DIVIDE = 5;
  localparam int DECIMATION = 400;

  // number formats
  localparam int CUR_W = 16;    // current, counts
  localparam int VOLT_W = 16;   // voltage, counts
  localparam int FRAC_W = 16;   // Q2.14 coefficient, sine, cosine
  localparam int FRAC_ONE = 16384;
  localparam int ANGLE_W = 16;  // 2^16 per electrical turn
  localparam int SPEED_W = 16;  // Q12.4 angle LSB per sample
  localparam int COST_W = 33;
  localparam int CIC_W = 26;
  localparam int THETA_W = 32;  // Q16.16 estimator parameter
  localparam int ACC_W = 40;    // estimator correlation and residual

  // coefficient SRAM map (word addresses)
  localparam logic [7:0] SINE_BASE = 8'h00;
  localparam logic [7:0] BANK0_BASE = 8'h80;
  localparam logic [7:0] BANK1_BASE = 8'h90;
  localparam logic [7:0] CAND_BASE = 8'hA0;
  localparam logic [7:0] EST_BASE = 8'hB0;

  // axis schedule, cycles after the strobe edge
  // an axis enters the predictor every 24 cycles and its lanes issue from cycle 19 after its start,
  // or 20 with seven lanes, which need the late table entries sooner
  // the decision follows the last issue cycle by five stages and the gate register
  // the first start keeps every gate cycle even
  function automatic int pred_start(input int axis);
    int latency;
    latency = 24 + (LANES > 6 ? 1 : 0) + (SEQUENCES + LANES - 1) / LANES;
    return 1 + (latency + 1) % 2 + 24 * axis;
  endfunction

  function automatic int gate_cycle(input int axis);
    return pred_start(axis) + 24 + (LANES > 6 ? 1 : 0) + (SEQUENCES + LANES - 1) / LANES;
  endfunction

  // first delay step length, round(16384 (0.5 + delta)), delta = gate_cycle / 2000
  function automatic int delay_step(input int axis);
    return (16384 * (1000 + gate_cycle(axis)) + 1000) / 2000;
  endfunction

  // new-state instant in sixteenths of a sample, rounded half up
  function automatic int state_t16(input int axis);
    return (16 * gate_cycle(axis) + 1000) / 2000;
  endfunction

  // cumulative cubic B-spline on its first half, x = t / 2000, scaled by 24 * 2000^4
  function automatic longint bspline_half(input longint t);
    longint k;
    k = 2000;
    if (t <= 0)
      return 0;
    if (t <= k)
      return t * t * t * t;
    return k * k * k * k - 3 * t * t * t * t + 16 * t * t * t * k - 24 * t * t * k * k + 16 * t * k * k * k - 5 * k * k * k * k;
  endfunction

  function automatic longint bspline_cum(input longint t);
    longint k;
    k = 2000;
    if (t >= 4 * k)
      return 24 * k * k * k * k;
    if (t > 2 * k)
      return 24 * k * k * k * k - bspline_half(4 * k - t);
    return bspline_half(t);
  endfunction

  // estimator voltage weight of state s(k-j), j = 1..5, Q2.14
  function automatic int voltage_weight(input int axis, input int j);
    longint lo;
    longint hi;
    longint scale;
    hi = 2000 * j - gate_cycle(axis);
    lo = hi - 2000;
    scale = 24 * 64'd2000 * 2000 * 2000 * 2000;
    return int'(((bspline_cum(hi) - bspline_cum(lo)) * 16384 + scale / 2) / scale);
  endfunction

  // datapath schedule
  localparam int AXIS_INTERVAL = pred_start(1) - pred_start(0);
  localparam int ISSUE_CYCLES = (SEQUENCES + LANES - 1) / LANES;
  localparam int ISSUE_SLOT = gate_cycle(0) - pred_start(0) - ISSUE_CYCLES - 4;

endpackage
