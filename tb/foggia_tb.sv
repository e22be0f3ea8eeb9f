`timescale 1ns / 1ps

module foggia_tb;
  import foggia_pkg::*;
  import foggia_model_pkg::*;
  import bench_pkg::*;
  import plant_pkg::*;
  import gate_check_pkg::*;

  // motor, inverter and measurement scales
  localparam real RESISTANCE = 0.5;
  localparam real INDUCTANCE = 1.0e-3;
  localparam real FLUX = 0.01;
  localparam real BUS_VOLTAGE = 48.0;
  localparam real AMPERES_FULL_SCALE = 20.0;
  localparam real COUNTS_PER_AMPERE = 15625.0 / AMPERES_FULL_SCALE;
  localparam real COUNTS_PER_VOLT = 500.0;
  localparam real PI = 3.141592653589793;

  // bench margins in clk cycles
  localparam longint WRITE_MARGIN = 200;
  localparam longint REFERENCE_MARGIN = 200;
  localparam longint CLEAR_LATENCY = 200;

  // largest distance of the predicted x2 from the plant's current, in counts (1% of full scale)
  localparam real STEP_BOUND = 160.0;

  // estimator run: samples after the estimators start, and how near the plant the estimates must end
  localparam int ESTIMATOR_SAMPLES = 60;
  localparam real ESTIMATE_R_TOLERANCE = 0.2;
  localparam real ESTIMATE_L_TOLERANCE = 0.05;
  localparam real ESTIMATE_PSI_TOLERANCE = 0.05;

  // estimator run: samples that the stopped axes hold below the excitation floor
  localparam int STANDSTILL_SAMPLES = 12;

  // rst_core run: cycle of a sample at which rst_n falls while axis 0 writes its inactive bank. Stepped through
  // the sample by 20 cycles, the reset left that bank part written from cycle 300 to 440.
  localparam longint PUBLISH_RESET_CYCLE = 370;

  // trip run: STATUS reads and then CTRL reads against a trip, the first fall in ns after the edge that samples
  // the read's last nibble, then one every 2 ns
  localparam int STATUS_TRIALS = 40;
  localparam real STATUS_FIRST_NS = 86.3;

  // capture run: samples of sine table loaded ahead of the angles
  localparam int CAPTURE_LEAD = 24;

  // datapath run: LAMBDA, and the lone voltage term of state 1 in the table of axis 0
  localparam int MARGIN_LAMBDA = 'h8000;
  localparam int MARGIN_STEP = 4;

  // pins
  logic        clk;
  logic        rst_n;
  logic        hclk;
  logic        hrst_n;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  trip_n;
  logic [7:0]  mod_data;
  wire         mod_clk0;
  wire         mod_clk1;
  wire         hrx_frame;
  wire  [3:0]  hrx_data;
  wire         htx_clk;
  wire         htx_frame;
  wire  [3:0]  htx_data;
  wire         fault_n;
  wire  [11:0] gate_h;
  wire  [11:0] gate_l;

  foggia dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .trip_n    (trip_n),
    .mod_clk0  (mod_clk0),
    .mod_clk1  (mod_clk1),
    .mod_data  (mod_data),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .hrst_n    (hrst_n),
    .hclk      (hclk),
    .hrx_frame (hrx_frame),
    .hrx_data  (hrx_data),
    .htx_clk   (htx_clk),
    .htx_frame (htx_frame),
    .htx_data  (htx_data),
    .fault_n   (fault_n),
    .gate_h    (gate_h),
    .gate_l    (gate_l)
  );

  longint cycle;

  host_link u_host (
    .clk       (clk),
    .hclk      (hclk),
    .hrst_n    (hrst_n),
    .cycle     (cycle),
    .hrx_frame (hrx_frame),
    .hrx_data  (hrx_data),
    .htx_clk   (htx_clk),
    .htx_frame (htx_frame),
    .htx_data  (htx_data)
  );

  // run control
  string test_name;
  real period_ns;
  real sample_seconds;
  int seed;
  bit finished;

  // time base
  realtime last_edge_time;

  // clk-domain reset and sample timing as seen from the pins
  bit core_reset;
  longint pad_release_edge;
  longint release_edge;
  bit timing_known;
  int strobe_count;
  int global_strobe;
  longint strobe_edge;
  longint next_strobe;
  bit [7:0] mod_history[8];
  bit last_mod_clk0;

  // reference model and its decimators
  foggia_model model;
  sinc3_model sinc[8];
  int phase_current[8];
  longint unsigned coef_previous[4][256];
  bit coef_known[4][256];
  int unsigned holding[4];

  // plants and modulators
  motor_plant plant[4];
  sigma_delta modulator[8];
  int speed_code[4];
  int legs[4][3];
  bit [7:0] mod_next;
  longint mod_due[8];

  // registers as the bench expects them
  int unsigned ctrl_now;
  int unsigned lambda_now;
  int unsigned deadtime_now;
  int unsigned watchdog_now;
  int unsigned rls_now;
  int unsigned exc_now;
  int unsigned bound_now[6];
  int unsigned ctrl_shadow;
  int unsigned lambda_shadow;
  int unsigned deadtime_shadow;
  int unsigned watchdog_shadow;
  int unsigned rls_shadow;
  int unsigned exc_shadow;
  int unsigned bound_shadow[6];
  longint last_config_end;
  bit tripped[4];
  bit lost[4];
  bit running[4];
  bit halted[4];
  int count_early[4];
  int count_late[4];
  bit late_copy[4];
  reference_t active_ref[4];
  reference_t pending_ref[4];
  bit pending_valid[4];
  bit pending_either[4];
  longint pending_end[4];
  int crc_errors;
  int format_errors;
  int overruns;

  // gate and fault outputs, with two readings of an axis that starts: its first dead time counted from its
  // gate load, or from the strobe that enables it
  gate_checker gates[2][4];
  bit plausible[2][4];
  bit load_pending[4];
  longint load_at[4];
  bit load_run[4];
  int load_state[4];
  int load_dead[4];
  longint load_enable[4];
  bit [5:0] last_pins[4];
  longint next_check[4];
  longint decode_at[4];
  bit decode_run[4];
  int decode_state[4];
  bit fault_expect;
  longint fault_loose_until;
  bit last_fault_n;
  longint fault_changed_edge;
  int worst_axis_latency;
  int worst_sample_latency;
  int worst_evaluation;
  longint trip_sample_edge[4];

  // status packets
  bit snapshot_valid[256];
  bit snapshot_crowded[256];
  int unsigned snapshot_flags[3][256];
  bit status_seen;
  int status_next_seq;
  int errors_seen;

  // captures, in global strobe numbers
  bit capture_busy[4];
  bit capture_done[4];
  int capture_select[4];
  int capture_start[4];
  int capture_last[4];
  int unsigned capture_word[4][1024];
  int unsigned capture_mask[4][1024];
  int unsigned capture_old[4][1024];
  int unsigned capture_old_mask[4][1024];
  int capture_written[4][1024];

  // plant current when each axis's new state takes effect, by global strobe
  real plant_d[4][1024];
  real plant_q[4][1024];
  int model_x2d[4][1024];
  int model_x2q[4][1024];

  // host
  host_op op_queue[$];
  host_op outstanding[$];
  host_op stale[$];
  packet_t reference_queue[$];
  int reference_axis[$];
  reference_t reference_content[$];
  bit sending;
  bit host_hold;
  bit feed[4];
  int feed_age[4];
  int feed_skip[4];
  bit feed_corrupt[4];
  int profile;
  int ref_id[4];
  int ref_iq[4];
  int capture_next_read[4];
  event strobe_event;
  longint reset_asserted;
  bit hclk_paused;
  bit hclk_slow;
  int reset_at_rise;
  bit status_gap;
  int error_slack;
  int angle_center[4];
  int margin_close;

  // clocks
  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    sample_seconds = 2000.0 * period_ns * 1.0e-9;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The host clock is asynchronous to clk, started at a fractional offset. Its period is four periods of the
  // 10 ns clk, so every edge falls at the same point of a clk cycle, and only that cycle matters to the design.
  // The start is therefore moved to the falling clk edge of the same cycle, which spares the simulation a time
  // step at every hclk edge.
  initial begin
    real offset;
    real period;
    hclk = 0;
    offset = 3.217 + 0.001 * real'($urandom_range(0, 5000));
    period = 10.0;
    void'($value$plusargs("period_ns=%f", period));
    if (period == 10.0)
      offset = (offset < 5.0) ? 0.0 : 10.0;
    #(offset);
    forever begin
      #20.0;
      if (!hclk && !hclk_paused && reset_at_rise != 0) begin
        // hrst_n falls in the time step of this rising edge, in the order asked for
        if (reset_at_rise == 1) begin
          hrst_n = 0;
          #0;
          hclk = 1;
        end
        else begin
          hclk = 1;
          #0;
          hrst_n = 0;
        end
        reset_at_rise = 0;
      end
      else if (hclk || !hclk_paused)
        hclk = ~hclk;
    end
  end

  // the gate checks of axis a run again at the next edge
  function automatic void touch(input int a);
    next_check[a] = 0;
  endfunction

  // the reading of a starting axis that the pins still agree with
  function automatic int reading(input int a);
    return plausible[0][a] ? 0 : 1;
  endfunction

  // the first error ends the run, since Verilator stops at an $error
  function automatic void fail(input string text);
    if (!finished) begin
      finished = 1;
      $display("ERROR: %s", text);
      print_figures();
      $display("BENCH FAIL");
    end
    $error("%s", text);
  endfunction

  function automatic void print_figures();
    $display("FIGURE axis_latency_cycles %0d", worst_axis_latency);
    $display("FIGURE sample_latency_cycles %0d", worst_sample_latency);
    $display("FIGURE evaluation_cycles %0d", worst_evaluation);
  endfunction

  // chip units of the motor
  function automatic real resistance_counts();
    return RESISTANCE * COUNTS_PER_VOLT / COUNTS_PER_AMPERE;
  endfunction

  function automatic real inductance_counts();
    return INDUCTANCE * COUNTS_PER_VOLT / (COUNTS_PER_AMPERE * sample_seconds);
  endfunction

  function automatic real flux_counts();
    return COUNTS_PER_VOLT * FLUX / (16384.0 * sample_seconds);
  endfunction

  function automatic int round_int(input real value);
    return (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
  endfunction

  // inverter voltage of a state in counts
  function automatic void state_voltage(input int state, output int alpha, output int beta);
    real sa, sb, sc;
    sa = state[0];
    sb = state[1];
    sc = state[2];
    alpha = round_int(COUNTS_PER_VOLT * BUS_VOLTAGE * (2.0 * sa - sb - sc) / 3.0);
    beta = round_int(COUNTS_PER_VOLT * BUS_VOLTAGE * (sb - sc) / SQRT3);
  endfunction

  function automatic longint unsigned pack4(input int f0, input int f1, input int f2, input int f3);
    return {16'(f3), 16'(f2), 16'(f1), 16'(f0)};
  endfunction

  // table words
  function automatic longint unsigned sine_word(input int word);
    int f[4];
    for (int half = 0; half < 2; half++) begin
      real angle;
      angle = 2.0 * PI * real'(2 * word + half) / 256.0;
      f[2 * half] = round_int(16384.0 * $sin(angle));
      f[2 * half + 1] = round_int(16384.0 * $cos(angle));
    end
    return pack4(f[0], f[1], f[2], f[3]);
  endfunction

  function automatic longint unsigned candidate_word(input int word);
    int a0, b0, a1, b1;
    state_voltage(2 * word, a0, b0);
    state_voltage(2 * word + 1, a1, b1);
    return pack4(a0, b0, a1, b1);
  endfunction

  // coefficient bank word from R, L and psi in chip units
  function automatic longint unsigned bank_word(input int word, input real r, input real l, input real psi);
    int a0, b0, a1, b1;
    if (word == 0)
      return pack4(round_int(16384.0 * (1.0 - r / l)), round_int(16384.0 * psi / l), 0, 0);
    if (word == 5)
      return pack4(round_int(256.0 * r), round_int(256.0 * l), round_int(256.0 * psi), 0);
    state_voltage(2 * word - 2, a0, b0);
    state_voltage(2 * word - 1, a1, b1);
    return pack4(round_int(a0 / l), round_int(b0 / l), round_int(a1 / l), round_int(b1 / l));
  endfunction

  function automatic int angle_code(input real angle);
    real turns;
    turns = angle / (2.0 * PI);
    turns = turns - $floor(turns);
    return round_int(65536.0 * turns) & 'hFFFF;
  endfunction

  // seconds of clk edge n, valid for edges near the current one
  function automatic real edge_seconds(input longint clock_edge);
    return (last_edge_time + real'(clock_edge - cycle) * period_ns) * 1.0e-9;
  endfunction

  function automatic longint strobe_edge_of(input int k);
    return release_edge + 2000 * longint'(k);
  endfunction

  // reset state

  function automatic void register_defaults();
    ctrl_now = 0;
    lambda_now = 'h100;
    deadtime_now = 25;
    watchdog_now = 2;
    rls_now = 'h141048;
    exc_now = 16;
    bound_now = '{0, 'hFFFF, 'h100, 'hFFFF, 0, 'hFFFF};
    ctrl_shadow = ctrl_now;
    lambda_shadow = lambda_now;
    deadtime_shadow = deadtime_now;
    watchdog_shadow = watchdog_now;
    rls_shadow = rls_now;
    exc_shadow = exc_now;
    bound_shadow = bound_now;
    last_config_end = 0;
    crc_errors = 0;
    format_errors = 0;
    overruns = 0;
    errors_seen = 0;
    for (int a = 0; a < 4; a++) begin
      tripped[a] = 0;
      lost[a] = 0;
      running[a] = 0;
      halted[a] = 0;
      count_early[a] = 0;
      count_late[a] = 0;
      late_copy[a] = 0;
      active_ref[a] = '{default: 0};
      pending_ref[a] = '{default: 0};
      pending_valid[a] = 0;
      pending_either[a] = 0;
      pending_end[a] = 0;
      load_pending[a] = 0;
      load_enable[a] = NEVER;
      decode_at[a] = NEVER;
      capture_busy[a] = 0;
      capture_done[a] = 0;
      capture_select[a] = 0;
      capture_last[a] = -1;
    end
    for (int i = 0; i < 256; i++) begin
      snapshot_valid[i] = 0;
      snapshot_crowded[i] = 0;
    end
  endfunction

  // the clk-domain reset as the bench follows it
  function automatic void core_reset_begin();
    core_reset = 1;
    reset_asserted = cycle;
    timing_known = 0;
    pad_release_edge = -1;
    strobe_count = 0;
    status_seen = 0;
    model.reset();
    register_defaults();
    for (int a = 0; a < 4; a++)
      for (int r = 0; r < 2; r++)
        gates[r][a].reset();
    for (int a = 0; a < 4; a++)
      touch(a);
    fault_expect = 0;
    fault_loose_until = NEVER;
    foreach (outstanding[i])
      outstanding[i].may_drop = 1;
  endfunction

  // rst_n clears the gate outputs and sets fault_n at once
  always @(negedge rst_n)
    if (model != null) begin
      core_reset_begin();
      #(0.5);
      if (gate_h !== 0 || gate_l !== 0 || fault_n !== 1)
        fail($sformatf("gates %h %h and fault_n %b 0.5 ns after rst_n fell", gate_h, gate_l, fault_n));
    end

  // the sample timer located from the modulator clock: the first rise at least four edges after the pad release is rise 1
  function automatic void locate_timing(input longint clock_edge);
    release_edge = clock_edge - 5;
    timing_known = 1;
    core_reset = 0;
    strobe_count = 0;
    strobe_edge = release_edge;
    next_strobe = release_edge + 2000;
    for (int ch = 0; ch < 8; ch++) begin
      sinc[ch] = new();
      sinc[ch].push(mod_history[(release_edge + 4) % 8][ch]);
    end
  endfunction

  // strobe

  function automatic bit lost_now(input int a, input int early, input int late);
    int limit;
    bit fault_early, fault_late;
    limit = (watchdog_shadow & 15) == 0 ? 1 : int'(watchdog_shadow & 15);
    fault_early = early >= limit;
    fault_late = late >= limit;
    if (fault_early != fault_late)
      fail($sformatf("axis %0d: the watchdog outcome depends on when a reference crossing strobe %0d was taken", a, strobe_count));
    return fault_early;
  endfunction

  // Axis flags of the status packet (by axis) or the STATUS register (by field). The enabled flag is read
  // as the axis running (variant 0), AXIS_EN as copied at the strobe and cleared by a fault (1), or the
  // AXIS_EN register bit (2).
  function automatic int unsigned status_flags(input int variant, input bit register);
    int unsigned flags;
    flags = 0;
    for (int a = 0; a < 4; a++) begin
      bit [3:0] field;
      case (variant)
        0: field[0] = ctrl_shadow[a] && !tripped[a] && !lost[a];
        1: field[0] = ctrl_shadow[a];
        default: field[0] = ctrl_now[a];
      endcase
      field[1] = tripped[a];
      field[2] = lost[a];
      field[3] = model.active_bank[a];
      for (int f = 0; f < 4; f++)
        if (field[f])
          flags |= register ? (1 << (4 * f + a)) : (1 << (4 * a + f));
    end
    return flags;
  endfunction

  function automatic int error_total();
    int total;
    total = crc_errors + format_errors + overruns;
    return (total > 255) ? 255 : total;
  endfunction

  function automatic void capture_value(input int a, input int select, output int unsigned word, output int unsigned mask);
    word = 0;
    mask = 32'hFFFF_FFFF;
    case (select)
      0: word = {16'(phase_current[2 * a + 1]), 16'(phase_current[2 * a])};
      1: word = {16'(model.result[a].x0q), 16'(model.result[a].x0d)};
      2: word = {16'(model.result[a].x2q), 16'(model.result[a].x2d)};
      3: word = {model.result[a].cost[32:17], 13'd0, 3'(model.result[a].decision)};
      4: word = {16'(model.est_l[a] >>> 8), 16'(model.est_r[a] >>> 8)};
      5: word = {16'(model.excitation[a]), 16'(model.est_psi[a] >>> 8)};
      default: word = 0;
    endcase
  endfunction

  function automatic void process_strobe(input longint clock_edge);
    int ia[4];
    int ib[4];
    reference_t refs[4];
    bit copied[4];
    bit was_running[4];

    strobe_count++;
    global_strobe++;
    -> strobe_event;
    strobe_edge = clock_edge;
    next_strobe = clock_edge + 2000;

    // latency of the sample that ends here
    for (int a = 0; a < 4; a++)
      if (gates[reading(a)][a].load_changes && gates[reading(a)][a].load_edge < clock_edge) begin
        longint first;
        int observed;
        gate_checker g;
        g = gates[reading(a)][a];
        first = g.first_change;
        if (first != g.load_edge)
          fail($sformatf("axis %0d: first gate edge of a change at cycle %0d after the strobe, GATE_CYCLE is %0d", a,
                         first - (g.load_edge - gate_cycle(a)), gate_cycle(a)));
        observed = int'(first - (g.load_edge - gate_cycle(a)));
        if (observed - pred_start(a) > worst_axis_latency)
          worst_axis_latency = observed - pred_start(a);
        // evaluation: from the first axis entering the predictor to this axis's gate load
        if (observed - pred_start(0) > worst_evaluation)
          worst_evaluation = observed - pred_start(0);
        if (observed - pred_start(a) > 44)
          fail($sformatf("axis %0d: latency %0d cycles, limit 44", a, observed - pred_start(a)));
        if (a == 3) begin
          if (observed > worst_sample_latency)
            worst_sample_latency = observed;
          if (observed > 176)
            fail($sformatf("sample latency %0d cycles, limit 176", observed));
        end
        for (int r = 0; r < 2; r++)
          gates[r][a].load_changes = 0;
      end

    // decimators
    for (int ch = 0; ch < 8; ch++)
      phase_current[ch] = sinc[ch].strobe();
    for (int a = 0; a < 4; a++) begin
      ia[a] = phase_current[2 * a];
      ib[a] = phase_current[2 * a + 1];
    end

    // configuration as shadowed
    if (last_config_end > clock_edge - WRITE_MARGIN)
      fail($sformatf("a shadowed write ended %0d cycles before strobe %0d; the bench cannot tell its sample",
                     clock_edge - last_config_end, strobe_count));
    ctrl_shadow = ctrl_now;
    lambda_shadow = lambda_now;
    deadtime_shadow = deadtime_now;
    watchdog_shadow = watchdog_now;
    rls_shadow = rls_now;
    exc_shadow = exc_now;
    bound_shadow = bound_now;

    // references and the watchdog
    for (int a = 0; a < 4; a++) begin
      bit enabled;
      copied[a] = 0;
      // an axis tripped since the last strobe starts again at this one, even when it is enabled again already
      was_running[a] = running[a] && !halted[a];
      halted[a] = 0;
      enabled = ctrl_shadow[a] && !tripped[a] && !lost[a];
      if (pending_valid[a] && pending_end[a] <= clock_edge - REFERENCE_MARGIN) begin
        active_ref[a] = pending_ref[a];
        pending_valid[a] = 0;
        copied[a] = 1;
        count_early[a] = 0;
        count_late[a] = 0;
        late_copy[a] = 0;
      end
      else if (pending_valid[a] && pending_either[a]) begin
        active_ref[a] = pending_ref[a];
        pending_valid[a] = 0;
        copied[a] = 1;
        count_early[a] = 0;
        count_late[a] = enabled ? count_late[a] + 1 : 0;
        late_copy[a] = 1;
      end
      else begin
        if (pending_valid[a])
          fail($sformatf("axis %0d: a reference ended %0d cycles before strobe %0d; the bench cannot tell its sample", a,
                         clock_edge - pending_end[a], strobe_count));
        count_early[a] = enabled ? count_early[a] + 1 : 0;
        count_late[a] = (enabled && !late_copy[a]) ? count_late[a] + 1 : 0;
        late_copy[a] = 0;
      end
      if (!enabled) begin
        count_early[a] = 0;
        count_late[a] = 0;
      end
      else if (lost_now(a, count_early[a], count_late[a])) begin
        lost[a] = 1;
        ctrl_now[a] = 0;
        ctrl_shadow[a] = 0;
        fault_loose_until = clock_edge + 4;
      end
      running[a] = ctrl_shadow[a] && !tripped[a] && !lost[a];
      refs[a] = active_ref[a];
    end

    // sine words of this sample, on the axes whose results are checked
    for (int a = 0; a < 4; a++)
      if (running[a] || (capture_busy[a] && capture_select[a] >= 1 && capture_select[a] <= 3)) begin
        int instants[5];
        instants = '{-32, -24, state_t16(a) - 16, state_t16(a), state_t16(a) + 16};
        foreach (instants[i]) begin
          int w;
          w = (((model.angle(refs[a], strobe_count, instants[i]) + 128) >> 8) & 255) >> 1;
          if (!coef_known[a][w])
            fail($sformatf("axis %0d reads sine word %0d at strobe %0d, which the bench has not loaded", a, w,
                           strobe_count));
        end
      end

    // reference model
    for (int a = 0; a < 4; a++)
      for (int w = 0; w < 256; w++)
        coef_previous[a][w] = model.coef_mem[a][w];
    model.lambda = int'(lambda_shadow & 'hFFFF);
    model.exc_floor = int'(exc_shadow & 'hFFFF);
    model.rls_m = int'(rls_shadow & 'hF);
    model.rls_nu = int'((rls_shadow >> 4) & 'hF);
    model.rls_mb = int'((rls_shadow >> 8) & 'h1F);
    model.rls_q0 = int'((rls_shadow >> 16) & 'h1F);
    for (int i = 0; i < 6; i++)
      model.bounds[i] = int'(bound_shadow[i] & 'hFFFF);
    for (int a = 0; a < 4; a++) begin
      model.axis_run[a] = running[a];
      model.est_en[a] = ctrl_shadow[4 + a];
      model.publish_en[a] = ctrl_shadow[8 + a];
      model.bank_sel[a] = ctrl_shadow[12 + a];
    end
    model.sample(strobe_count, ia, ib, refs);
    // words the chip writes: the estimator state from its initialization, the inactive bank at a publication
    for (int a = 0; a < 4; a++) begin
      if (model.est_en[a])
        for (int w = 'hB0; w < 'hBC; w++)
          coef_known[a][w] = 1;
      if (model.published[a])
        for (int w = 0; w < 6; w++)
          coef_known[a][model.bank_base(!model.active_bank[a]) + w] = 1;
      model_x2d[a][global_strobe % 1024] = model.result[a].x2d;
      model_x2q[a][global_strobe % 1024] = model.result[a].x2q;
    end

    // gate loads of this sample
    for (int a = 0; a < 4; a++) begin
      load_pending[a] = 1;
      load_at[a] = clock_edge + gate_cycle(a);
      load_run[a] = running[a];
      load_state[a] = model.result[a].decision;
      load_dead[a] = 2 * int'(deadtime_shadow & 'hFF);
      load_enable[a] = (running[a] && !was_running[a]) ? clock_edge : NEVER;
      touch(a);
      if (was_running[a] && !running[a])
        for (int r = 0; r < 2; r++)
          gates[r][a].soften(load_at[a]);
    end

    // status packet of this strobe
    snapshot_valid[strobe_count & 255] = 1;
    snapshot_crowded[strobe_count & 255] = outstanding.size() >= 3;
    for (int variant = 0; variant < 3; variant++)
      snapshot_flags[variant][strobe_count & 255] = status_flags(variant, 0);

    // captures
    for (int a = 0; a < 4; a++)
      if (capture_busy[a]) begin
        int index;
        index = global_strobe - capture_start[a];
        if (index >= 0 && index < 1024) begin
          capture_old[a][index] = capture_word[a][index];
          capture_old_mask[a][index] = capture_mask[a][index];
          capture_value(a, capture_select[a], capture_word[a][index], capture_mask[a][index]);
          if (capture_written[a][index] == 0)
            capture_old_mask[a][index] = 0;
          capture_written[a][index] = global_strobe;
          if (index == 1023) begin
            capture_busy[a] = 0;
            capture_done[a] = 1;
            capture_last[a] = global_strobe;
          end
        end
      end
  endfunction

  // clk edges

  always @(posedge clk) begin
    real seconds;
    cycle = cycle + 1;
    seconds = last_edge_time * 1.0e-9;
    if (plant[0] != null)
      for (int a = 0; a < 4; a++)
        plant[a].step(seconds, ($realtime - last_edge_time) * 1.0e-9, legs[a]);
    last_edge_time = $realtime;
    mod_history[cycle % 8] = mod_data;
    if (rst_n && core_reset && pad_release_edge < 0)
      pad_release_edge = cycle;
    if (timing_known && rst_n) begin
      if (cycle >= release_edge + 9 && (cycle - release_edge) % 5 == 4)
        for (int ch = 0; ch < 8; ch++)
          sinc[ch].push(mod_data[ch]);
      if (cycle == next_strobe)
        process_strobe(cycle);
      for (int a = 0; a < 4; a++)
        if (cycle == strobe_edge + gate_cycle(a) && strobe_count > 0) begin
          real d, q;
          plant[a].rotor_current(seconds + period_ns * 1.0e-9, d, q);
          plant_d[a][global_strobe % 1024] = d * COUNTS_PER_AMPERE;
          plant_q[a][global_strobe % 1024] = q * COUNTS_PER_AMPERE;
        end
    end
  end

  // the objects are made at 1 ns, and clk can fall at time 0 when it starts at 1
  always @(negedge clk)
    if (model != null) begin
      longint clock_edge;
      bit even;
      clock_edge = cycle;

      // modulator bits due in this clk cycle
      for (int ch = 0; ch < 8; ch++)
        if (mod_due[ch] == clock_edge)
          mod_data[ch] = mod_next[ch];

      // modulator clocks
      if (rst_n && !timing_known && pad_release_edge >= 0 && mod_clk0 && !last_mod_clk0 && clock_edge >= pad_release_edge + 4)
        locate_timing(clock_edge);
      if (timing_known && rst_n && clock_edge >= release_edge + 5) begin
        bit expected;
        expected = ((clock_edge - release_edge) % 5) < 2;
        if (mod_clk0 !== expected || mod_clk1 !== expected)
          fail($sformatf("modulator clocks %b%b at edge %0d, %0d expected", mod_clk1, mod_clk0, clock_edge - release_edge, expected));
      end
      last_mod_clk0 = mod_clk0;

      // gate outputs
      if (!timing_known || !rst_n) begin
        if ((gate_h !== 0 || gate_l !== 0) && clock_edge > 2)
          fail($sformatf("gate outputs %h %h while the core is in reset", gate_h, gate_l));
        if (fault_n !== 1 && !rst_n && clock_edge > 2)
          fail("fault_n is low while the core is in reset");
        for (int a = 0; a < 4; a++) begin
          for (int r = 0; r < 2; r++) begin
            gates[r][a].last_high = gate_h[3 * a +: 3];
            gates[r][a].last_low = gate_l[3 * a +: 3];
          end
        end
        last_fault_n = fault_n;
      end
      else begin
        even = ((clock_edge - release_edge) % 2) == 0;
        for (int a = 0; a < 4; a++) begin
          bit [5:0] pins;
          pins = {gate_l[3 * a +: 3], gate_h[3 * a +: 3]};
          // nothing to check while the pins and their expected values hold
          if (pins == last_pins[a] && clock_edge < next_check[a])
            continue;
          if (load_pending[a] && clock_edge == load_at[a]) begin
            for (int r = 0; r < 2; r++)
              gates[r][a].load(clock_edge, load_run[a], load_state[a], load_dead[a]);
            load_pending[a] = 0;
            decode_at[a] = clock_edge + load_dead[a];
            decode_run[a] = load_run[a];
            decode_state[a] = load_state[a];
          end
          if (clock_edge == load_enable[a])
            for (int r = 0; r < 2; r++)
              gates[r][a].enable(clock_edge, load_dead[a]);
          next_check[a] = load_pending[a] ? load_at[a] : 64'sh7FFF_FFFF_FFFF;
          if (load_enable[a] > clock_edge && load_enable[a] < next_check[a])
            next_check[a] = load_enable[a];
          if (decode_at[a] > clock_edge && decode_at[a] < next_check[a])
            next_check[a] = decode_at[a];
          for (int r = 0; r < 2; r++)
            if (plausible[r][a]) begin
              longint next;
              gates[r][a].advance(clock_edge);
              gates[r][a].check(clock_edge, even, gate_h[3 * a +: 3], gate_l[3 * a +: 3]);
              next = gates[r][a].next_event(clock_edge);
              if (next < next_check[a])
                next_check[a] = next;
              if (gates[r][a].messages.size() > 0) begin
                plausible[r][a] = 0;
                if (!plausible[1 - r][a])
                  fail(gates[r][a].messages[0]);
              end
            end
          last_pins[a] = pins;
          if (clock_edge == decode_at[a] && decode_run[a] && !tripped[a]) begin
            int shown;
            shown = gates[0][a].decode(gate_h[3 * a +: 3], gate_l[3 * a +: 3]);
            if (shown != decode_state[a])
              fail($sformatf("axis %0d sample %0d: state %0d at the gate pins, the model decided %0d", a, strobe_count, shown,
                             decode_state[a]));
          end
        end

        // fault output
        fault_expect = 0;
        for (int a = 0; a < 4; a++)
          if (tripped[a] || lost[a])
            fault_expect = 1;
        if (fault_n !== last_fault_n) begin
          if (fault_changed_edge == clock_edge - 1)
            fail($sformatf("fault_n changed in consecutive cycles at edge %0d", clock_edge));
          if (!even)
            fail($sformatf("fault_n changed at an odd cycle, edge %0d", clock_edge));
          fault_changed_edge = clock_edge;
        end
        if (fault_n !== !fault_expect && clock_edge >= fault_loose_until)
          fail($sformatf("fault_n is %b at edge %0d, %b expected", fault_n, clock_edge, !fault_expect));
        last_fault_n = fault_n;
      end

      // legs for the next plant step
      for (int a = 0; a < 4; a++)
        for (int p = 0; p < 3; p++)
          legs[a][p] = gate_h[3 * a + p] ? LEG_HIGH : (gate_l[3 * a + p] ? LEG_LOW : LEG_OFF);
    end

  // modulators

  // Each bit changes at a random time 2 to 22 ns after its modulator clock rises, the whole valid window at the pad.
  // The decimator outputs are compared bit for bit with the bench's own decimators, which proves the four-cycle
  // multicycle path from the modulator clock to the capturing clk edge. The pads are sampled by rising clk edges
  // only, so a bit is driven at the falling edge inside the clk cycle that its time falls in: the design sees the
  // same bits at every edge, and the bench spends no time step of its own on a bit.
  function automatic void modulate(input int first);
    for (int i = 0; i < 4; i++) begin
      real x;
      real delay;
      x = plant[(first + i) / 2].phase_current((first + i) % 2) / AMPERES_FULL_SCALE;
      x = (x > 0.9) ? 0.9 : ((x < -0.9) ? -0.9 : x);
      mod_next[first + i] = modulator[first + i].next(x);
      delay = 2.0 + 20.0 * real'($urandom_range(0, 10000)) / 10000.0;
      mod_due[first + i] = cycle + longint'($floor(delay / period_ns));
    end
  endfunction

  always @(posedge mod_clk0)
    if (plant[0] != null)
      modulate(0);

  always @(posedge mod_clk1)
    if (plant[0] != null)
      modulate(4);

  // host link traffic

  function automatic longint packet_cycles(input packet_t packet);
    return longint'($ceil(40.0 * real'(2 * packet.length + int'(packet.trailing_nibble) + 2) / period_ns));
  endfunction

  function automatic bit may_start(input host_op op);
    if (cycle < op.not_before)
      return 0;
    if (op.kind == OP_READ && !op.beyond_limit && outstanding.size() >= 4)
      return 0;
    if (op.sync) begin
      if (!timing_known)
        return 0;
      if (cycle + packet_cycles(op.packet) + WRITE_MARGIN >= next_strobe)
        return 0;
      if (cycle < strobe_edge + 20)
        return 0;
    end
    return 1;
  endfunction

  // read data the chip may return for an address now
  function automatic void read_values(input int addr, inout int unsigned values[$], output bit any);
    any = 0;
    if (addr >= COEF_WINDOW && addr < CAPTURE_WINDOW) begin
      int a, offset, w, h;
      a = (addr - COEF_WINDOW) >> 12;
      offset = (addr - COEF_WINDOW) & 'hFFF;
      if (a > 3 || offset >= 512) begin
        values.push_back(0);
        return;
      end
      w = offset >> 1;
      h = offset & 1;
      if (!coef_known[a][w]) begin
        any = 1;
        return;
      end
      values.push_back(32'(model.coef_mem[a][w] >> (32 * h)));
      values.push_back(32'(coef_previous[a][w] >> (32 * h)));
      return;
    end
    if (addr >= CAPTURE_WINDOW) begin
      int a, w;
      a = (addr - CAPTURE_WINDOW) >> 12;
      w = (addr - CAPTURE_WINDOW) & 'hFFF;
      if (addr >= 'hC000 || w >= 1024) begin
        values.push_back(0);
        return;
      end
      if (capture_written[a][w] == 0) begin
        any = 1;
        return;
      end
      // the word of the current sample may still be the old one
      if (capture_written[a][w] == global_strobe && capture_old_mask[a][w] == 0) begin
        any = 1;
        return;
      end
      values.push_back(capture_word[a][w]);
      if (capture_mask[a][w] != 32'hFFFF_FFFF) begin
        any = 1;
        return;
      end
      if (capture_written[a][w] == global_strobe) begin
        values.push_back(capture_old[a][w]);
        if (capture_old_mask[a][w] != 32'hFFFF_FFFF)
          any = 1;
      end
      return;
    end
    case (addr)
      ADDR_ID: values.push_back(CHIP_ID);
      ADDR_CTRL: values.push_back(ctrl_now & 'hFFFF);
      ADDR_STATUS: begin
        for (int variant = 0; variant < 3; variant++)
          values.push_back(status_flags(variant, 1));
      end
      ADDR_LAMBDA: values.push_back(lambda_now & 'hFFFF);
      ADDR_DEADTIME: values.push_back(deadtime_now & 'hFF);
      ADDR_WATCHDOG: values.push_back(watchdog_now & 'hF);
      ADDR_RLS_CFG: values.push_back(rls_now & RLS_CFG_MASK);
      ADDR_EXC_FLOOR: values.push_back(exc_now & 'hFFFF);
      ADDR_LINK_ERRORS: values.push_back(crc_errors | (format_errors << 8) | (overruns << 16));
      ADDR_SAMPLE: values.push_back(strobe_count);
      default: begin
        if (addr >= ADDR_R_MIN && addr < ADDR_R_MIN + 6)
          values.push_back(bound_now[addr - ADDR_R_MIN] & 'hFFFF);
        else if (addr >= ADDR_CAPTURE && addr < ADDR_CAPTURE + 4) begin
          int a;
          a = addr - ADDR_CAPTURE;
          values.push_back((capture_select[a] << 1) | (int'(capture_done[a]) << 4) | (int'(capture_busy[a]) << 5));
          // the last word and the flags may land anywhere in its sample
          if (capture_done[a] && capture_last[a] == global_strobe)
            values.push_back((capture_select[a] << 1) | (1 << 5));
        end
        else
          values.push_back(0);
      end
    endcase
  endfunction

  function automatic void count_error(input int kind);
    if (kind == EXPECT_CRC && crc_errors < 255)
      crc_errors++;
    if (kind == EXPECT_FORMAT && format_errors < 255)
      format_errors++;
  endfunction

  // effect of a packet that the chip has received completely
  function automatic void packet_done(input host_op op, input longint end_cycle);
    op.end_cycle = end_cycle;
    op.sent = 1;
    if (core_reset || !timing_known) begin
      // discarded by the link while the core is in reset, or answered from memory that the reset keeps
      op.may_drop = 1;
      if (op.kind == OP_READ) begin
        bit any;
        outstanding.push_back(op);
        op.accept_any = 1;
        if (op.addr >= COEF_WINDOW && op.addr < CAPTURE_WINDOW) begin
          read_values(op.addr, op.accept, any);
          op.accept_any = any;
          op.accept_strobe = global_strobe;
        end
      end
      else
        op.done = 1;
      return;
    end
    if (op.cut) begin
      op.done = 1;
      return;
    end
    if (op.expect_error != EXPECT_NONE) begin
      count_error(op.expect_error);
      op.done = 1;
      return;
    end
    if (op.kind == OP_REFERENCE) begin
      reference_t content;
      content.seq = op.reference[0];
      content.id_ref = op.reference[1];
      content.iq_ref = op.reference[2];
      content.theta = op.reference[3];
      content.omega = op.reference[4];
      reference_done(op.reference[5], content, end_cycle, op.either);
      op.done = 1;
      return;
    end
    if (op.kind == OP_READ) begin
      bit any;
      read_values(op.addr, op.accept, any);
      op.accept_any = any;
      op.accept_strobe = global_strobe;
      outstanding.push_back(op);
      return;
    end
    if (op.kind == OP_WRITE)
      apply_write(op.addr, op.data, end_cycle);
    op.done = 1;
  endfunction

  function automatic void apply_write(input int addr, input int unsigned data, input longint end_cycle);
    if (addr >= COEF_WINDOW && addr < CAPTURE_WINDOW) begin
      int a, offset, w;
      a = (addr - COEF_WINDOW) >> 12;
      offset = (addr - COEF_WINDOW) & 'hFFF;
      if (a > 3 || offset >= 512)
        return;
      w = offset >> 1;
      if ((offset & 1) == 0)
        holding[a] = data;
      else begin
        model.coef_mem[a][w] = {data, holding[a]};
        coef_previous[a][w] = {data, holding[a]};
        coef_known[a][w] = 1;
      end
      return;
    end
    case (addr)
      ADDR_CTRL: begin
        ctrl_now = data & 'hFFFF;
        last_config_end = end_cycle;
      end
      ADDR_FAULT_CLEAR:
        for (int a = 0; a < 4; a++) begin
          if (data[a] && tripped[a] && trip_n[a] === 1 && end_cycle > trip_sample_edge[a] + 4) begin
            tripped[a] = 0;
            for (int r = 0; r < 2; r++)
              gates[r][a].clear_trip();
            touch(a);
            fault_loose_until = end_cycle + CLEAR_LATENCY;
          end
          if (data[4 + a] && lost[a]) begin
            lost[a] = 0;
            fault_loose_until = end_cycle + CLEAR_LATENCY;
          end
        end
      ADDR_LAMBDA: begin
        lambda_now = data & 'hFFFF;
        last_config_end = end_cycle;
      end
      ADDR_DEADTIME: begin
        deadtime_now = data & 'hFF;
        last_config_end = end_cycle;
      end
      ADDR_WATCHDOG: begin
        watchdog_now = data & 'hF;
        last_config_end = end_cycle;
      end
      ADDR_RLS_CFG: begin
        rls_now = data & RLS_CFG_MASK;
        last_config_end = end_cycle;
      end
      ADDR_EXC_FLOOR: begin
        exc_now = data & 'hFFFF;
        last_config_end = end_cycle;
      end
      default: begin
        if (addr >= ADDR_R_MIN && addr < ADDR_R_MIN + 6) begin
          bound_now[addr - ADDR_R_MIN] = data & 'hFFFF;
          last_config_end = end_cycle;
        end
        if (addr >= ADDR_CAPTURE && addr < ADDR_CAPTURE + 4 && data[0]) begin
          int a;
          a = addr - ADDR_CAPTURE;
          capture_select[a] = int'((data >> 1) & 7);
          capture_busy[a] = 1;
          capture_done[a] = 0;
          capture_start[a] = global_strobe + 1;
        end
      end
    endcase
  endfunction

  function automatic void reference_done(input int a, input reference_t content, input longint end_cycle, input bit either);
    if (core_reset || !timing_known)
      return;
    pending_ref[a] = content;
    pending_valid[a] = 1;
    pending_end[a] = end_cycle;
    pending_either[a] = either;
  endfunction

  // one reference for strobe k + 1, sent after the status packet of strobe k
  function automatic void queue_references(input int seq);
    int order[4];
    order = '{0, 1, 2, 3};
    // the datapath run sends the axes in a new order every sample, so that each axis's reference is often not the last
    if (profile == 2)
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = $urandom_range(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    foreach (order[i]) begin
      reference_t content;
      packet_t packet;
      int a;
      int age;
      longint target;
      a = order[i];
      if (!feed[a])
        continue;
      if (feed_skip[a] > 0) begin
        feed_skip[a]--;
        continue;
      end
      age = feed_age[a];
      target = strobe_edge_of(strobe_count + 1 - age);
      content.seq = (seq + 1 - age) & 255;
      reference_values(a, strobe_count + 1, content.id_ref, content.iq_ref);
      reference_angle(a, target, content.theta, content.omega);
      packet = reference_packet(a, content.seq, content.id_ref, content.iq_ref, content.theta, content.omega);
      if (feed_corrupt[a]) begin
        packet.data[packet.length - 1] ^= 8'h5A;
        feed_corrupt[a] = 0;
        content.seq = -1;
      end
      reference_queue.push_back(packet);
      reference_axis.push_back(a);
      reference_content.push_back(content);
    end
  endfunction

  // current references of axis a for strobe k
  function automatic void reference_values(input int a, input int k, output int id, output int iq);
    id = ref_id[a];
    iq = ref_iq[a];
    if (profile == 1) begin
      id = (((k + 5 * a) / 16) % 2 == 1) ? 1200 : -1200;
      iq = 2500 + (((k + 3 * a) / 11) % 3 - 1) * 1500;
      if (a == 1)
        iq = -iq;
    end
    if (profile == 2) begin
      id = (a == 0) ? 0 : extreme_field();
      iq = (a == 0) ? margin_error(k) : extreme_field();
    end
  endfunction

  // Angle and speed of a reference: the plant's, or on the datapath run's axes 1 to 3 any speed and an angle
  // within 2,048 of the centre of the sine words loaded.
  function automatic void reference_angle(input int a, input longint target, output int theta, output int omega);
    if (profile == 2 && a != 0) begin
      theta = (angle_center[a] + int'($urandom_range(0, 4096)) - 2048) & 'hFFFF;
      omega = wrap16(longint'($urandom));
    end
    else begin
      theta = angle_code(plant[a].angle_at(edge_seconds(target)));
      omega = speed_code[a];
    end
  endfunction

  // a table or reference field: an extreme value one time in four, else any
  function automatic int extreme_field();
    case ($urandom_range(0, 15))
      0: return 32767;
      1: return -32768;
      2: return -1;
      3: return 1;
      default: return wrap16(longint'($urandom));
    endcase
  endfunction

  function automatic longint unsigned extreme_word();
    return pack4(extreme_field(), extreme_field(), extreme_field(), extreme_field());
  endfunction

  // Current error of axis 0 in the datapath run, in a cycle of 12 samples: +700 keeps state 0, +3000 moves
  // to state 1, -700 keeps state 1 and -3000 moves back to state 0.
  function automatic int margin_error(input int k);
    case (k % 12)
      0, 1, 2, 3: return 700;
      4, 5: return 3000;
      6, 7, 8, 9: return -700;
      default: return -3000;
    endcase
  endfunction

  initial begin : host_sender
    host_op op;
    packet_t packet;
    longint end_cycle;
    sending = 0;
    #1;
    forever begin
      @(posedge hclk);
      if (!hrst_n || host_hold)
        continue;
      if (reference_queue.size() > 0) begin
        int a;
        reference_t content;
        packet = reference_queue.pop_front();
        a = reference_axis.pop_front();
        content = reference_content.pop_front();
        sending = 1;
        u_host.send(packet, end_cycle);
        sending = 0;
        if (content.seq >= 0)
          reference_done(a, content, end_cycle, 0);
        else
          count_error(EXPECT_CRC);
      end
      else if (op_queue.size() > 0 && may_start(op_queue[0])) begin
        op = op_queue.pop_front();
        sending = 1;
        u_host.send(op.packet, end_cycle);
        sending = 0;
        packet_done(op, end_cycle);
      end
    end
  end

  // reads that the overrun rule may have dropped, not yet known
  function automatic int undecided_reads();
    int count;
    count = 0;
    foreach (outstanding[i])
      if (outstanding[i].beyond_limit)
        count++;
    return count;
  endfunction

  // status and response packets
  function automatic void handle_status(input packet_t packet);
    int seq;
    int unsigned flags;
    int reported;
    seq = packet.data[1];
    flags = get16(packet, 2);
    reported = packet.data[4];
    // a status packet already on its way when rst_n fell may still arrive
    if (!timing_known) begin
      if (packet.start_cycle > reset_asserted + 300)
        fail($sformatf("status packet seq %0d while the core is in reset", seq));
      return;
    end
    // After a pause of hclk the response FIFO may have dropped status packets, but those sent keep their order.
    if (status_gap || hclk_slow) begin
      if (status_seen && ((seq - status_next_seq) & 255) > 32)
        fail($sformatf("status packet seq %0d after the host clock paused, %0d or later expected", seq, status_next_seq));
      if (((strobe_count - seq) & 255) > 32)
        fail($sformatf("status packet seq %0d arrived after strobe %0d", seq, strobe_count));
      if (seq == (strobe_count & 255))
        status_gap = 0;
    end
    else begin
      // A status packet is dropped when fewer than four entries of the response FIFO would stay free after it,
      // so a gap is allowed only over strobes at which three or more reads were outstanding.
      if (status_seen && seq != status_next_seq) begin
        bit crowded;
        crowded = ((seq - status_next_seq) & 255) <= 4;
        for (int s = status_next_seq; s != seq; s = (s + 1) & 255)
          if (!snapshot_valid[s] || !snapshot_crowded[s])
            crowded = 0;
        if (!crowded)
          fail($sformatf("status packet seq %0d, %0d expected", seq, status_next_seq));
      end
      if (seq != (strobe_count & 255) && seq != ((strobe_count - 1) & 255))
        fail($sformatf("status packet seq %0d arrived after strobe %0d", seq, strobe_count));
    end
    status_seen = 1;
    status_next_seq = (seq + 1) & 255;
    if (!snapshot_valid[seq])
      fail($sformatf("status packet seq %0d for a strobe the bench has not seen", seq));
    else if (flags != snapshot_flags[0][seq] && flags != snapshot_flags[1][seq] && flags != snapshot_flags[2][seq])
      fail($sformatf("status packet seq %0d: axis flags %h, %h expected", seq, flags, snapshot_flags[0][seq]));
    if (reported < errors_seen || reported > error_total() + undecided_reads() + error_slack)
      fail($sformatf("status packet seq %0d: %0d link errors, between %0d and %0d expected", seq, reported, errors_seen,
                     error_total() + undecided_reads() + error_slack));
    errors_seen = reported;
    if (seq == (strobe_count & 255))
      queue_references(seq);
  endfunction

  function automatic void handle_response(input packet_t packet);
    int addr;
    int unsigned data;
    host_op op;
    addr = get16(packet, 1);
    data = get32(packet, 3);

    // reads that the chip dropped by the overrun rule, or lost in a reset
    while (outstanding.size() > 0 && outstanding[0].addr != addr && outstanding[0].may_drop) begin
      op = outstanding.pop_front();
      op.dropped = 1;
      op.done = 1;
      if (op.beyond_limit && !core_reset && overruns < 255)
        overruns++;
    end
    if (outstanding.size() == 0 || outstanding[0].addr != addr) begin
      foreach (stale[i])
        if (stale[i].addr == addr)
          fail($sformatf("response for address %h, read before a link reset", addr));
      if (outstanding.size() == 0)
        fail($sformatf("response for address %h without an outstanding read", addr));
      else
        fail($sformatf("response for address %h, the oldest read is for %h", addr, outstanding[0].addr));
      return;
    end
    op = outstanding.pop_front();
    op.rdata = data;
    op.response_cycle = packet.start_cycle;
    op.done = 1;
    if (op.check && !op.accept_any) begin
      int unsigned now_values[$];
      bit any;
      bit good;
      // values after a strobe that fell between the request and the response
      any = 0;
      if (global_strobe != op.accept_strobe)
        read_values(addr, now_values, any);
      good = any;
      foreach (op.accept[i])
        if (op.accept[i] == data)
          good = 1;
      foreach (now_values[i])
        if (now_values[i] == data)
          good = 1;
      if (!good)
        fail($sformatf("read of %h returned %h, %h expected", addr, data, (op.accept.size() > 0) ? op.accept[0] : 0));
    end
  endfunction

  initial begin : host_receiver
    packet_t packet;
    #1;
    forever begin
      @(negedge hclk);

      // a read that may be lost and has had no answer for 40 us is taken as lost
      while (outstanding.size() > 0 && outstanding[0].may_drop && cycle > outstanding[0].end_cycle + 4000) begin
        host_op op;
        op = outstanding.pop_front();
        op.dropped = 1;
        op.done = 1;
        if (op.beyond_limit && !core_reset && overruns < 255)
          overruns++;
      end
      while (u_host.receive(packet)) begin
        if (packet.cut) begin
          if (hrst_n && timing_known && !(packet.length == 0))
            fail($sformatf("transmit packet of %0d nibbles cut short outside a link reset", 2 * packet.length));
          continue;
        end
        if (packet.length < 2 || crc8(packet.data, packet.length - 1) != packet.data[packet.length - 1]) begin
          fail($sformatf("transmit packet with a bad CRC, %0d bytes, header %h", packet.length, packet.data[0]));
          continue;
        end
        if (packet.data[0] == HEADER_STATUS && packet.length == 6)
          handle_status(packet);
        else if (packet.data[0] == HEADER_RESPONSE && packet.length == 8)
          handle_response(packet);
        else
          fail($sformatf("transmit packet with header %h and %0d bytes", packet.data[0], packet.length));
      end
    end
  end

  // host operations used by the tests

  task automatic post(input host_op op);
    op_queue.push_back(op);
  endtask

  task automatic wait_cycles(input int count);
    #(period_ns * real'(count));
  endtask

  task automatic wait_done(input host_op op);
    longint deadline;
    deadline = cycle + 200000;
    while (!op.done && cycle < deadline)
      @(posedge hclk);
    if (!op.done)
      fail($sformatf("no response to the read of %h", op.addr));
  endtask

  task automatic write_register(input int addr, input int unsigned data);
    host_op op;
    op = new(OP_WRITE, addr, data);
    op.sync = 1;
    post(op);
  endtask

  task automatic write_memory(input int addr, input int unsigned data);
    host_op op;
    op = new(OP_WRITE, addr, data);
    post(op);
  endtask

  task automatic read_check(input int addr);
    host_op op;
    op = new(OP_READ, addr, 0);
    post(op);
  endtask

  task automatic read(input int addr, output int unsigned data);
    host_op op;
    op = new(OP_READ, addr, 0);
    op.check = 0;
    post(op);
    wait_done(op);
    data = op.rdata;
  endtask

  task automatic read_expect(input int addr, input int unsigned expected, input int unsigned mask);
    int unsigned data;
    read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("read of %h returned %h, %h expected under mask %h", addr, data, expected, mask));
  endtask

  // a packet of any shape; expect_error is the count it must raise
  task automatic send_raw(input packet_t packet, input int expect_error);
    host_op op;
    op = new(OP_RAW, 0, 0);
    op.packet = packet;
    op.expect_error = expect_error;
    post(op);
  endtask

  // a packet sent so that its last nibble is sampled near clk edge target
  function automatic longint start_for(input packet_t packet, input longint target);
    return target - longint'($ceil(40.0 * real'(2 * packet.length + int'(packet.trailing_nibble) + 1) / period_ns));
  endfunction

  task automatic drain();
    longint deadline;
    deadline = cycle + 50000 + 200 * longint'(op_queue.size());
    while ((op_queue.size() > 0 || outstanding.size() > 0 || sending) && cycle < deadline)
      @(posedge hclk);
    if (cycle >= deadline)
      fail("host operations did not complete");
  endtask

  task automatic wait_strobes(input int count);
    repeat (count) @(strobe_event);
  endtask

  task automatic write_word(input int a, input int w, input longint unsigned value);
    write_memory(coef_addr(a, w, 0), value[31:0]);
    write_memory(coef_addr(a, w, 1), value[63:32]);
  endtask

  // Sine words that the angles of axis a reach between two times, with 8 entries on either side, or all of
  // them. Loading all 128 words of the four axes over the link takes 1,024 writes, so short runs load only the
  // part they use.
  function automatic void sine_words(input int a, input real first_seconds, input real last_seconds, input bit all,
                                     output bit wanted[128]);
    int first;
    int last;
    first = int'($floor(plant[a].angle_at(first_seconds) * 128.0 / PI));
    last = int'($floor(plant[a].angle_at(last_seconds) * 128.0 / PI));
    if (first > last) begin
      int swap;
      swap = first;
      first = last;
      last = swap;
    end
    for (int w = 0; w < 128; w++)
      wanted[w] = all || last - first > 200;
    for (int i = first - 8; i <= last + 8; i++)
      wanted[((i % 256 + 256) % 256) >> 1] = 1;
  endfunction

  task automatic load_sine(input int a, input real first_seconds, input real last_seconds, input bit all);
    bit wanted[128];
    sine_words(a, first_seconds, last_seconds, all, wanted);
    for (int w = 0; w < 128; w++)
      if (wanted[w] && !coef_known[a][w])
        write_word(a, w, sine_word(w));
  endtask

  // Time at which the tables of all four axes, loaded from now on, are in and the axes run. A table word takes
  // two write packets of 18 hclk cycles, and the references take about a fifth of the link, so a word takes
  // 1.8 us. The axes start about two samples after the last word.
  function automatic real tables_ready(input int span);
    bit wanted[128];
    int words;
    real now_seconds;
    now_seconds = $realtime * 1.0e-9;
    words = 40;
    for (int a = 0; a < 4; a++) begin
      sine_words(a, now_seconds, now_seconds + real'(span) * sample_seconds, 0, wanted);
      foreach (wanted[w])
        if (wanted[w] && !coef_known[a][w])
          words++;
    end
    return now_seconds + real'(words) * 1.8e-6 + 2.0 * sample_seconds;
  endfunction

  // candidate table and bank 0, and bank 1 with a flux 20% high when asked
  task automatic load_tables(input int a, input bit both_banks);
    for (int w = 0; w < 4; w++)
      write_word(a, 'hA0 + w, candidate_word(w));
    for (int w = 0; w < 6; w++) begin
      write_word(a, 'h80 + w, bank_word(w, resistance_counts(), inductance_counts(), flux_counts()));
      if (both_banks)
        write_word(a, 'h90 + w, bank_word(w, resistance_counts(), inductance_counts(), 1.2 * flux_counts()));
    end
  endtask

  task automatic wait_timing();
    longint deadline;
    deadline = cycle + 100;
    while (!timing_known && cycle < deadline)
      @(posedge clk);
    if (!timing_known)
      fail("the modulator clock did not start after the reset");
  endtask

  // references flowing, then the axes of mask enabled with the rest of control
  task automatic start_axes(input int mask, input int unsigned control);
    bit starting;
    starting = 0;
    for (int a = 0; a < 4; a++)
      if (mask[a] && !feed[a]) begin
        feed[a] = 1;
        starting = 1;
      end
    if (starting)
      wait_strobes(1);
    write_register(ADDR_CTRL, (ctrl_now & 'hF) | control | mask);
    drain();
    wait_strobes(1);
  endtask

  // Tables, dead time, references and axes, for a run that lasts span samples once its axes run. The sine
  // words are those of the angles from the start of the axes to the end of the run, and two samples more on
  // either side.
  task automatic bring_up(input int mask, input int unsigned control, input int dead, input int span);
    real start;
    wait_timing();
    read_expect(ADDR_ID, CHIP_ID, 32'hFFFF_FFFF);
    start = tables_ready(span);
    for (int a = 0; a < 4; a++) begin
      feed[a] = mask[a];
      load_sine(a, start - 2.0 * sample_seconds, start + real'(span + 2) * sample_seconds, 0);
      load_tables(a, 0);
    end
    write_register(ADDR_DEADTIME, dead);
    start_axes(mask, control);
  endtask

  task automatic arm_capture(input int a, input int select);
    write_register(ADDR_CAPTURE + a, (select << 1) | 1);
  endtask

  // read up to count completed capture words of each axis
  task automatic follow_captures(input int count);
    for (int a = 0; a < 4; a++)
      for (int i = 0; i < count; i++) begin
        int w;
        w = capture_next_read[a];
        if (w < 1024 && capture_written[a][w] != 0 && capture_written[a][w] < global_strobe) begin
          read_check(capture_addr(a, w));
          capture_next_read[a]++;
        end
      end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      print_figures();
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // runs

  // all four axes evaluating, estimators publishing and captures writing
  task automatic run_workload();
    profile = 1;
    bring_up(4'hF, 32'h0FF0, 25, 30);
    for (int a = 0; a < 4; a++)
      arm_capture(a, a);
    drain();
    $display("FIGURE sustained_start_ns %0d", longint'($realtime));
    for (int s = 0; s < 24; s++) begin
      wait_strobes(1);
      follow_captures(1);
      if (s % 8 == 0) begin
        read_check(ADDR_STATUS);
        read_check(ADDR_SAMPLE);
      end
    end
    $display("FIGURE sustained_end_ns %0d", longint'($realtime));
    drain();
  endtask

  // register defaults, masks and order, the coefficient window, then bank selection and dead time on running axes
  task automatic run_config();
    int unsigned before_write;
    int unsigned after_write;
    int unmapped[10];
    unmapped = '{'h000F, 'h0016, 'h00FF, 'h1234, 'h3FFF, 'h4200, 'h4FFF, 'h7FFF, 'h8400, 'hC000};
    wait_timing();

    // defaults
    for (int addr = 0; addr < 'h16; addr++)
      read_check(addr);
    foreach (unmapped[i])
      read_check(unmapped[i]);
    drain();

    // fields, reserved bits and the order of a write and the reads around it
    for (int addr = ADDR_LAMBDA; addr <= ADDR_R_MIN + 5; addr++) begin
      read_check(addr);
      write_register(addr, 32'hFFFF_FFFF);
      read_check(addr);
      write_register(addr, 32'h0000_5A5A ^ addr);
      read_check(addr);
    end
    write_register(ADDR_CTRL, 32'hFFFF_FFF0);
    read_check(ADDR_CTRL);
    write_register(ADDR_CTRL, 0);
    read_check(ADDR_CTRL);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      read_check(unmapped[i]);
    end
    write_register(ADDR_ID, 0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_LINK_ERRORS, 32'hFFFF_FFFF);
    write_register(ADDR_SAMPLE, 0);
    write_register(ADDR_FAULT_CLEAR, 32'hFF);
    for (int addr = 0; addr < 'h16; addr++)
      if (addr < ADDR_CAPTURE || addr >= ADDR_CAPTURE + 4)
        read_check(addr);
    write_register(ADDR_LAMBDA, 'h100);
    write_register(ADDR_DEADTIME, 25);
    write_register(ADDR_WATCHDOG, 2);
    write_register(ADDR_RLS_CFG, 'h141048);
    write_register(ADDR_EXC_FLOOR, 16);
    for (int i = 0; i < 6; i++)
      write_register(ADDR_R_MIN + i, (i % 2 == 0) ? ((i == 2) ? 'h100 : 0) : 'hFFFF);
    drain();

    // tables of every axis, read back in full for axis 0 and in part for the others
    for (int a = 0; a < 4; a++) begin
      load_sine(a, 0.0, 0.0, 1);
      load_tables(a, 1);
    end
    for (int w = 0; w < 256; w++)
      if (coef_known[0][w]) begin
        read_check(coef_addr(0, w, 0));
        read_check(coef_addr(0, w, 1));
      end
    for (int a = 1; a < 4; a++)
      for (int i = 0; i < 16; i++) begin
        int w;
        w = (i < 12) ? $urandom_range(0, 127) : ((i < 14) ? 'h80 + $urandom_range(0, 5) : 'hA0 + $urandom_range(0, 3));
        read_check(coef_addr(a, w, $urandom_range(0, 1)));
      end

    // the holding register: a half 0 write is not seen until half 1, and each axis has its own
    write_word(1, 'hC0, 64'h0123_4567_89AB_CDEF);
    write_memory(coef_addr(1, 'hC0, 0), 32'h1111_2222);
    read_check(coef_addr(1, 'hC0, 0));
    read_check(coef_addr(1, 'hC0, 1));
    write_memory(coef_addr(2, 'hC1, 0), 32'h3333_4444);
    write_memory(coef_addr(1, 'hC1, 1), 32'h5555_6666);
    write_memory(coef_addr(2, 'hC1, 1), 32'h7777_8888);
    write_memory(coef_addr(1, 'hC0, 1), 32'h9999_AAAA);
    for (int a = 1; a < 3; a++)
      for (int w = 'hC0; w < 'hC2; w++)
        for (int h = 0; h < 2; h++)
          read_check(coef_addr(a, w, h));

    // the capture window is read only
    read(capture_addr(2, 5), before_write);
    write_memory(capture_addr(2, 5), ~before_write);
    read(capture_addr(2, 5), after_write);
    if (after_write != before_write)
      fail($sformatf("a write to the capture window changed word 5 of axis 2 from %h to %h", before_write, after_write));
    drain();

    // bank selection and dead time while the axes run
    start_axes(4'hF, 0);
    wait_strobes(3);
    write_register(ADDR_CTRL, 32'hA00F);
    read_check(ADDR_CTRL);
    wait_strobes(3);
    read_check(ADDR_STATUS);
    write_register(ADDR_DEADTIME, 0);
    wait_strobes(3);
    write_register(ADDR_DEADTIME, 3);
    wait_strobes(3);
    write_register(ADDR_DEADTIME, 200);
    wait_strobes(3);
    write_register(ADDR_CTRL, 32'h500F);
    wait_strobes(3);
    read_check(ADDR_STATUS);
    drain();
  endtask

  // Reads faster than the responses drain, from the coefficient words of two axes. A read may be dropped only
  // when four earlier reads are still waiting for their responses to start, and some read must be dropped.
  task automatic read_burst(input int count, input int first_axis);
    int addresses[$];
    int dropped;
    for (int i = 0; i < count; i++)
      addresses.push_back(coef_addr(first_axis + i / 8, 'hA0 + (i % 4), i / 4 % 2));
    burst_reads(addresses, dropped);
    if (dropped == 0)
      fail("no read of the burst was dropped");
  endtask

  // Bursts of reads from unmapped addresses, each read once, until more than 255 of them have been dropped. The
  // axes and their references stop first, so that the reads have the whole link and the drops come faster.
  task automatic saturate_overruns();
    int addresses[$];
    int dropped;
    int total;
    int next;
    write_register(ADDR_CTRL, 0);
    drain();
    wait_strobes(1);
    for (int a = 0; a < 4; a++)
      feed[a] = 0;
    total = 0;
    next = 'h0100;
    while (total < 260) begin
      addresses.delete();
      for (int i = 0; i < 330; i++)
        addresses.push_back(next++);
      burst_reads(addresses, dropped);
      if (dropped == 0)
        fail("no read of the burst was dropped");
      total += dropped;
    end
    $display("link_errors: %0d reads dropped in %0d reads from unmapped addresses", total, next - 'h0100);
    if (overruns != 255)
      fail($sformatf("%0d reads dropped, and the bench counts %0d overruns", total, overruns));
    read_check(ADDR_LINK_ERRORS);
    drain();
    wait_strobes(2);
  endtask

  // reads posted back to back, each either answered or dropped by the overrun rule, and LINK_ERRORS after them
  task automatic burst_reads(input int addresses[$], output int dropped);
    host_op burst[$];
    host_op op;
    foreach (addresses[i]) begin
      op = new(OP_READ, addresses[i], 0);
      op.beyond_limit = 1;
      op.may_drop = 1;
      burst.push_back(op);
      post(op);
    end
    while (!burst[burst.size() - 1].sent)
      @(posedge hclk);
    wait_cycles(3000);

    // the dropped reads at the end of the burst are known only once this response has come
    op = new(OP_READ, ADDR_LINK_ERRORS, 0);
    op.beyond_limit = 1;
    op.check = 0;
    post(op);
    drain();
    if (op.rdata != (crc_errors | (format_errors << 8) | (overruns << 16)))
      fail($sformatf("LINK_ERRORS %h after a burst of reads, %0d %0d %0d expected", op.rdata, crc_errors, format_errors,
                     overruns));
    dropped = 0;
    foreach (burst[i]) begin
      int later;
      if (!burst[i].done)
        fail($sformatf("read %0d of the burst neither answered nor dropped", i));
      later = 0;
      for (int j = 0; j < i; j++)
        if (!burst[j].dropped && burst[j].response_cycle > burst[i].end_cycle + (burst[i].dropped ? 0 : 40))
          later++;
      if (burst[i].dropped) begin
        dropped++;
        if (later < 4)
          fail($sformatf("read %0d of the burst was dropped with %0d reads outstanding", i, later));
      end
      else if (later > 3)
        fail($sformatf("read %0d of the burst was accepted with %0d reads outstanding", i, later));
    end
  endtask

  // packets of the wrong shape or CRC, more than four reads outstanding, and the saturating counts
  task automatic run_link_errors();
    packet_t packet;
    bring_up(4'hF, 0, 25, 32);

    // a reference lost to a CRC error
    feed_corrupt[1] = 1;
    wait_strobes(3);

    // a write with a bad CRC is not executed
    packet = write_packet(ADDR_LAMBDA, 'h55);
    packet.data[packet.length - 1] ^= 8'h01;
    send_raw(packet, EXPECT_CRC);
    read_check(ADDR_LAMBDA);

    // unknown headers and wrong lengths, each with a good CRC
    packet = write_packet(ADDR_LAMBDA, 'h66);
    packet.data[0] = 8'h44;
    packet.length -= 1;
    seal(packet);
    send_raw(packet, EXPECT_FORMAT);
    packet = reference_packet(0, 1, 0, 0, 0, 0);
    packet.data[0] = 8'h14;
    packet.length -= 1;
    seal(packet);
    send_raw(packet, EXPECT_FORMAT);
    packet = write_packet(ADDR_LAMBDA, 'h77);
    packet.length -= 2;
    seal(packet);
    send_raw(packet, EXPECT_FORMAT);
    packet = write_packet(ADDR_LAMBDA, 'h88);
    packet.length -= 1;
    packet.data[packet.length] = 8'h12;
    packet.length += 1;
    seal(packet);
    send_raw(packet, EXPECT_FORMAT);
    packet = read_packet(ADDR_ID);
    packet.length -= 2;
    seal(packet);
    send_raw(packet, EXPECT_FORMAT);
    packet = reference_packet(2, 1, 0, 0, 0, 0);
    packet.length -= 1;
    packet.data[packet.length] = 8'h00;
    packet.length += 1;
    seal(packet);
    send_raw(packet, EXPECT_FORMAT);
    packet = '{default: 0};
    packet.data[0] = HEADER_STATUS;
    packet.length = 5;
    seal(packet);
    send_raw(packet, EXPECT_FORMAT);

    // A whole write and a whole read, each with a good CRC and a nibble of zeros after it. The CRC still checks
    // when the lone nibble is taken into it, so only the odd count can discard them.
    packet = write_packet(ADDR_LAMBDA, 'h99);
    packet.trailing_nibble = 1;
    send_raw(packet, EXPECT_FORMAT);
    packet = read_packet(ADDR_ID);
    packet.trailing_nibble = 1;
    send_raw(packet, EXPECT_FORMAT);
    read_check(ADDR_LAMBDA);
    read_check(ADDR_LINK_ERRORS);
    drain();
    wait_strobes(2);

    // packets of whole bytes too long for any header, with a bad CRC
    long_crc_errors();

    // a burst of reads faster than the responses drain, so that some are dropped
    read_burst(14, 0);

    // the counts saturate at 255, and so does their sum in the status packet
    for (int i = 0; i < 258; i++) begin
      packet = write_packet(ADDR_EXC_FLOOR, i);
      packet.data[packet.length - 1] ^= 8'h80;
      send_raw(packet, EXPECT_CRC);
    end
    read_check(ADDR_LINK_ERRORS);
    for (int i = 0; i < 258; i++) begin
      packet = '{default: 0};
      packet.data[0] = 8'h44;
      packet.length = 1;
      seal(packet);
      send_raw(packet, EXPECT_FORMAT);
    end
    read_check(ADDR_LINK_ERRORS);
    read_check(ADDR_EXC_FLOOR);
    drain();
    wait_strobes(2);
    if (errors_seen != 255)
      fail($sformatf("status packets report %0d link errors, 255 expected", errors_seen));

    // the overrun count past 255
    saturate_overruns();
  endtask

  // A packet of whole bytes is checked for its CRC before its length, so a long one with a bad CRC is a
  // CRC error. The receiver's nibble count stops at 31, which 16 bytes and more reach.
  task automatic long_crc_errors();
    int lengths[4];
    lengths = '{15, 16, 17, 24};
    foreach (lengths[i]) begin
      packet_t packet;
      int unsigned value;
      int unsigned expected;
      packet = '{default: 0};
      packet.data[0] = HEADER_WRITE;
      for (int b = 1; b < lengths[i] - 1; b++)
        packet.data[b] = 8'h11;
      packet.data[lengths[i] - 1] = crc8(packet.data, lengths[i] - 1) ^ 8'h01;
      packet.length = lengths[i];
      send_raw(packet, EXPECT_CRC);
      read(ADDR_LINK_ERRORS, value);
      expected = crc_errors | (format_errors << 8) | (overruns << 16);
      if (value != expected)
        fail($sformatf("LINK_ERRORS %h after a packet of %0d bytes with a bad CRC, %h expected (one CRC error more)", value,
                       lengths[i], expected));
    end
  endtask

  // a reference sent so that it completes at clk edge target, with the content of strobe k
  task automatic send_reference_at(input int a, input int k, input longint target, input bit either);
    host_op op;
    op = new(OP_REFERENCE, 0, 0);
    op.reference[0] = k & 255;
    reference_values(a, k, op.reference[1], op.reference[2]);
    op.reference[3] = angle_code(plant[a].angle_at(edge_seconds(strobe_edge_of(k))));
    op.reference[4] = speed_code[a];
    op.reference[5] = a;
    op.packet = reference_packet(a, op.reference[0], op.reference[1], op.reference[2], op.reference[3], op.reference[4]);
    op.either = either;
    op.not_before = start_for(op.packet, target);
    post(op);
  endtask

  // references across the strobe, lost and old ones, and the watchdog
  task automatic run_references();
    int offsets[8];
    offsets = '{-400, -150, -60, -12, 0, 14, 60, 150};
    bring_up(4'hF, 0, 25, 40);

    // Around the strobe a reference carries the angle of its own seq, so that taking it at either strobe gives
    // the same angles; only the watchdog count differs, and the bench follows both.
    for (int round = 0; round < 2; round++) begin
      int k;
      wait_strobes(1);
      k = strobe_count;
      for (int a = 0; a < 4; a++) begin
        feed_skip[a] = 1;
        send_reference_at(a, k + 1, strobe_edge_of(k + 1) + offsets[4 * round + a], 1);
      end
      drain();
    end

    // a reference lost to a CRC error, and references that are several samples old
    feed_corrupt[2] = 1;
    feed_age[0] = 3;
    feed_age[1] = 1;
    wait_strobes(4);
    feed_age[0] = 0;
    feed_age[1] = 0;
    read_check(ADDR_LINK_ERRORS);

    // the watchdog: WATCHDOG strobes without a reference disable the axis until it is cleared and enabled
    feed[3] = 0;
    wait_strobes(3);
    read_check(ADDR_STATUS);
    read_check(ADDR_CTRL);
    write_register(ADDR_FAULT_CLEAR, 1 << 7);
    read_check(ADDR_STATUS);
    write_register(ADDR_WATCHDOG, 0);
    start_axes(4'h8, 0);

    // WATCHDOG = 0 acts as 1
    feed_skip[1] = 1;
    wait_strobes(2);
    read_check(ADDR_STATUS);
    write_register(ADDR_FAULT_CLEAR, 1 << 5);
    write_register(ADDR_WATCHDOG, 3);
    start_axes(4'h2, 0);

    // two strobes without references stay under WATCHDOG = 3
    feed_skip[0] = 2;
    wait_strobes(3);
    read_check(ADDR_STATUS);
    drain();

    // hclk stops for ten strobes, and the watchdog stops the axes meanwhile
    pause_host_clock(10);
    read_check(ADDR_STATUS);
    drain();

    // reads that meet a response FIFO full of status packets
    reads_after_pause();
    reads_on_slow_clock();
  endtask

  // Reads are refused only as overruns, so each read that the link accepts must be answered, however many
  // status packets wait ahead of its response.
  task automatic expect_answered(input host_op reads[$], input string context_text);
    int answered;
    answered = 0;
    foreach (reads[i])
      if (reads[i].done && !reads[i].dropped)
        answered++;
    foreach (reads[i])
      if (!reads[i].done || reads[i].dropped)
        fail($sformatf("read of %h %s was not answered, %0d of %0d answered", reads[i].addr, context_text, answered,
                       reads.size()));
  endtask

  // hclk held low for 12 strobes, so that status packets fill the response FIFO, then four reads back to back
  // from its first edge, and reads at the full rate after them
  task automatic reads_after_pause();
    host_op reads[$];
    longint deadline;
    for (int a = 0; a < 4; a++)
      feed[a] = 0;
    drain();
    wait_strobes(1);
    wait_cycles(300);
    host_hold = 1;
    while (sending)
      @(posedge hclk);
    hclk_paused = 1;
    wait_strobes(12);
    status_gap = 1;
    for (int i = 0; i < 4; i++) begin
      host_op op;
      int address;
      address = ADDR_LAMBDA + i;
      op = new(OP_READ, address, 0);
      op.may_drop = 1;
      reads.push_back(op);
    end
    sending = 1;
    hclk_paused = 0;
    foreach (reads[i]) begin
      longint end_cycle;
      u_host.send(reads[i].packet, end_cycle);
      packet_done(reads[i], end_cycle);
    end
    sending = 0;
    host_hold = 0;
    deadline = cycle + 6000;
    while (!reads[3].done && cycle < deadline)
      @(posedge hclk);
    expect_answered(reads, "sent from the first hclk edge after a stop of 12 strobes");
    read_check(ADDR_LINK_ERRORS);
    for (int i = 0; i < 8; i++)
      read_check(ADDR_LAMBDA + i % 4);
    drain();
  endtask

  // Eight reads on an hclk that runs one cycle in every 2 us, slower than the status packets come, posted
  // together so that the host keeps four outstanding; then LINK_ERRORS and reads at the full rate.
  task automatic reads_on_slow_clock();
    host_op reads[$];
    longint deadline;
    hclk_slow = 1;
    fork
      while (hclk_slow) begin
        @(posedge hclk);
        if (!hclk_slow)
          break;
        hclk_paused = 1;
        #(1990.0);
        hclk_paused = 0;
      end
    join_none
    for (int i = 0; i < 8; i++) begin
      host_op op;
      int address;
      address = ADDR_LAMBDA + i % 4;
      op = new(OP_READ, address, 0);
      op.check = 0;
      reads.push_back(op);
      post(op);
    end
    deadline = cycle + 200000;
    while (cycle < deadline) begin
      int waiting;
      waiting = 0;
      foreach (reads[i])
        if (!reads[i].done)
          waiting++;
      if (waiting == 0 || (op_queue.size() == 0 && !sending && outstanding.size() > 0 &&
                           cycle > outstanding[0].end_cycle + 40000))
        break;
      @(posedge clk);
    end
    hclk_slow = 0;
    hclk_paused = 0;
    status_gap = 1;
    expect_answered(reads, "on an hclk of one cycle in 2 us");
    read_check(ADDR_LINK_ERRORS);
    for (int i = 0; i < 4; i++)
      read_check(ADDR_LAMBDA + i);
    drain();
    wait_strobes(2);
  endtask

  // Stop hclk after the status packet of a strobe, with an even number of packets sent since the last flush so
  // that the read pointer of the response FIFO is even, and start it again. The packets queued meanwhile must
  // come out in the order of their strobes, with none repeated.
  task automatic pause_host_clock(input int strobes);
    int guard;
    guard = 0;
    do begin
      wait_strobes(1);
      wait_cycles(300);
      if (u_host.frames % 2 != 0) begin
        read_check(ADDR_ID);
        drain();
      end
      guard++;
      if (guard > 10)
        fail("no quiet time to stop the host clock");
    end while (u_host.frames % 2 != 0 || cycle > strobe_edge + 1500 || htx_frame || sending ||
               op_queue.size() > 0 || outstanding.size() > 0 || reference_queue.size() > 0);
    hclk_paused = 1;
    wait_strobes(strobes);
    status_gap = 1;
    hclk_paused = 0;
    wait_strobes(2);
    if (status_gap)
      fail("the status packets did not catch up after the host clock started again");
  endtask

  // trip the axis a at the edge offset before the next turn-on after a dead time
  task automatic trip_at_turn_on(input int a, input int offset);
    longint sample_edge;
    int guard;
    guard = 0;
    do begin
      wait_strobes(1);
      guard++;
    end while ((model.result[a].decision == model.history[a][1] || !running[a]) && guard < 40);
    if (guard >= 40)
      fail($sformatf("axis %0d kept its state for 40 samples", a));
    sample_edge = strobe_edge + gate_cycle(a) + 2 * (deadtime_shadow & 'hFF) - offset;
    while (cycle < sample_edge - 1)
      @(negedge clk);
    #(period_ns * 0.2);
    drive_trip(a, 0, sample_edge);
  endtask

  function automatic void drive_trip(input int a, input bit level, input longint sample_edge);
    trip_n[a] = level;
    if (!level) begin
      trip_sample_edge[a] = sample_edge;
      if (!tripped[a]) begin
        tripped[a] = 1;
        halted[a] = 1;
        ctrl_now[a] = 0;
        ctrl_shadow[a] = 0;
        for (int r = 0; r < 2; r++)
          gates[r][a].trip(sample_edge);
        touch(a);
        fault_loose_until = sample_edge + 6;
      end
    end
  endfunction

  // trips at the end of a dead time, FAULT_CLEAR against a trip that is still low, and fault_n
  task automatic run_trip();
    host_op op;
    longint target;
    bring_up(4'hF, 32'h00F0, 25, 36);
    arm_capture(0, 4);
    arm_capture(1, 5);
    for (int a = 0; a < 4; a++) begin
      trip_at_turn_on(a, 3 - a);
      wait_cycles(300);
      read_check(ADDR_STATUS);
      read_check(ADDR_CTRL);
      follow_captures(4);

      // the trip input is still low, so the clear loses
      write_register(ADDR_FAULT_CLEAR, 1 << a);
      read_check(ADDR_STATUS);
      drain();
      wait_cycles(200);
      trip_n[a] = 1;
      wait_cycles(100);

      // a second trip that starts as the clear arrives wins
      wait_strobes(1);
      target = strobe_edge + 1000;
      op = new(OP_WRITE, ADDR_FAULT_CLEAR, 1 << a);
      op.not_before = start_for(op.packet, target);
      post(op);
      while (cycle < target - 3)
        @(negedge clk);
      #(period_ns * 0.3);
      drive_trip(a, 0, cycle + 1);
      wait_cycles(60);
      trip_n[a] = 1;
      drain();
      wait_cycles(100);
      read_check(ADDR_STATUS);

      // a clear with the input high, then the axis is enabled again
      write_register(ADDR_FAULT_CLEAR, 1 << a);
      read_check(ADDR_STATUS);
      drain();
      start_axes(1 << a, 0);
      follow_captures(4);
    end
    wait_strobes(3);
    follow_captures(8);
    drain();

    // a restart in the sample of the trip, and STATUS read as trips fall, on sine words loaded ahead
    for (int a = 0; a < 4; a++)
      load_sine(a, $realtime * 1.0e-9, $realtime * 1.0e-9 + 45.0 * sample_seconds, 0);
    drain();
    restart_after_trip();
    reads_across_trip(ADDR_STATUS);

    // CTRL read as trips fall, on more sine words
    for (int a = 0; a < 4; a++)
      load_sine(a, $realtime * 1.0e-9, $realtime * 1.0e-9 + 30.0 * sample_seconds, 0);
    drain();
    reads_across_trip(ADDR_CTRL);
    wait_strobes(2);
    drain();
  endtask

  // Axis 0 trips after its gate load in sample k and is cleared and enabled again in the same sample. From
  // strobe k + 1 its gate register must hold state 0 until its first decision loads, so that the low switches
  // turn on one dead time after the strobe and no high switch turns on before the load.
  task automatic restart_after_trip();
    host_op clear;
    host_op enable;
    longint trip_edge;
    longint enable_edge;
    longint load_edge;
    int dead;
    int guard;
    write_register(ADDR_DEADTIME, 3);
    drain();
    wait_strobes(2);
    dead = 2 * int'(deadtime_shadow & 'hFF);

    // a sample whose decision turns on a high switch
    guard = 0;
    do begin
      wait_strobes(1);
      guard++;
    end while ((model.result[0].decision == 0 || !running[0]) && guard < 40);
    if (guard >= 40)
      fail("axis 0 decided state 0 for 40 samples");
    enable_edge = strobe_edge + 2000;
    load_edge = enable_edge + gate_cycle(0);

    // the trip once the state is on, then the clear and the enable
    trip_edge = strobe_edge + gate_cycle(0) + dead + 10;
    while (cycle < trip_edge - 1)
      @(negedge clk);
    #(period_ns * 0.2);
    drive_trip(0, 0, trip_edge);
    wait_cycles(50);
    trip_n[0] = 1;
    clear = new(OP_WRITE, ADDR_FAULT_CLEAR, 'h000F);
    clear.sync = 1;
    post(clear);
    enable = new(OP_WRITE, ADDR_CTRL, ctrl_now | 'h000F);
    enable.sync = 1;
    post(enable);
    while (!enable.done && cycle < enable_edge)
      @(posedge clk);
    if (!enable.done || !clear.done || tripped[0])
      fail("axis 0 was not cleared and enabled again in the sample of its trip");

    // gate pins of axis 0 from the strobe that copies the enable to its first load
    while (cycle < enable_edge - 1)
      @(negedge clk);
    forever begin
      @(posedge clk);
      #(1.0);
      if (cycle >= load_edge)
        break;
      if (gate_h[2:0] !== 3'b000)
        fail($sformatf("axis 0 restarted at strobe %0d: gate_h %b at cycle %0d, no high switch before its first load at cycle %0d",
                       strobe_count, gate_h[2:0], cycle - enable_edge, gate_cycle(0)));
      if (cycle < enable_edge + dead && gate_l[2:0] !== 3'b000)
        fail($sformatf("axis 0 restarted at strobe %0d: gate_l %b at cycle %0d, inside the dead time of %0d edges",
                       strobe_count, gate_l[2:0], cycle - enable_edge, dead));
      if (cycle >= enable_edge + dead && gate_l[2:0] !== 3'b111)
        fail($sformatf("axis 0 restarted at strobe %0d: gate_l %b at cycle %0d, state 0 (gate_l 111) expected after the dead time of %0d edges",
                       strobe_count, gate_l[2:0], cycle - enable_edge, dead));
    end
    drain();
    wait_strobes(2);
  endtask

  // trip run: whether the STATUS read of each trial showed the trip
  bit status_saw_trip[STATUS_TRIALS];

  // A STATUS read executed as a trip falls shows the axis either enabled and not tripped or tripped and not
  // enabled, since a fault clears AXIS_EN at once. Each round trips the four axes in turn, and the fall moves
  // by 2 ns from one trial to the next.
  //
  // CTRL holds no trip flag, so a CTRL read is judged by the STATUS read of the same trial, which must run
  // first. With the 10 ns clk every hclk edge falls at one place in a clk cycle, so both reads execute in the
  // same clk cycle counted from the fall, and a trip that STATUS showed must also have cleared AXIS_EN in CTRL.
  task automatic reads_across_trip(input int addr);
    string name;
    int shown[2];
    name = (addr == ADDR_CTRL) ? "CTRL" : "STATUS";
    shown = '{0, 0};
    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      host_op op;
      int a;
      int unsigned clear_value;
      int unsigned tripped_value;
      longint deadline;
      real fall_ns;
      a = trial % 4;
      if (a == 0) begin
        wait_strobes(1);
        while (cycle < strobe_edge + 600)
          @(posedge clk);
      end
      if (!running[a])
        fail($sformatf("axis %0d does not run for the %s trial %0d", a, name, trial));

      // a quiet link, then the read
      while (sending || reference_queue.size() > 0 || op_queue.size() > 0 || outstanding.size() > 0)
        @(posedge hclk);
      host_hold = 1;
      while (sending)
        @(posedge hclk);
      op = new(OP_READ, addr, 0);
      op.check = 0;
      clear_value = (addr == ADDR_CTRL) ? ctrl_now & 'hFFFF : status_flags(0, 1);
      @(posedge hclk);
      fork
        begin
          longint end_cycle;
          sending = 1;
          u_host.send(op.packet, end_cycle);
          sending = 0;
          packet_done(op, end_cycle);
        end
      join_none

      // the read's last nibble is sampled nine hclk edges on
      fall_ns = STATUS_FIRST_NS + 2.0 * real'(trial);
      #(360.0 + fall_ns);
      drive_trip(a, 0, cycle + 1);
      tripped_value = (addr == ADDR_CTRL) ? ctrl_now & 'hFFFF : status_flags(0, 1);
      wait_cycles(50);
      trip_n[a] = 1;
      deadline = cycle + 1000;
      while (!op.done && cycle < deadline)
        @(posedge hclk);
      host_hold = 0;
      if (!op.done)
        fail($sformatf("no response to the %s read of trial %0d", name, trial));
      if (op.rdata != clear_value && op.rdata != tripped_value)
        fail($sformatf("%s %h with axis %0d tripped %0.1f ns after the read's last nibble, %h or %h expected", name, op.rdata,
                       a, fall_ns, clear_value, tripped_value));
      if (addr == ADDR_CTRL && status_saw_trip[trial] && op.rdata != tripped_value)
        fail($sformatf("CTRL %h with axis %0d tripped %0.1f ns after the read's last nibble, which STATUS showed, %h expected",
                       op.rdata, a, fall_ns, tripped_value));
      if (addr == ADDR_STATUS)
        status_saw_trip[trial] = op.rdata == tripped_value;
      shown[op.rdata == tripped_value]++;

      // The axes are cleared, and enabled in the next sample, so that these trials do not also restart
      // an axis in the sample of its trip.
      if (a == 3 || trial == STATUS_TRIALS - 1) begin
        write_register(ADDR_FAULT_CLEAR, 'h000F);
        drain();
        wait_strobes(1);
        write_register(ADDR_CTRL, ctrl_now | 'h000F);
        drain();
      end
    end
    $display("trip: %0d %s reads against a trip, %0d before it and %0d after it", STATUS_TRIALS, name, shown[0], shown[1]);
    if (shown[0] == 0 || shown[1] == 0)
      fail($sformatf("the %s reads against a trip did not straddle it", name));
  endtask

  // rst_n alone in mid-traffic, an access as it ends, tables kept and the estimator initialized again
  task automatic run_rst_core();
    host_op op;
    host_op first_write;
    host_op first_read;
    int unsigned value;
    longint assert_edge;
    bring_up(4'hF, 32'h00F0, 25, 56);
    for (int a = 0; a < 4; a++)
      arm_capture(a, a);
    drain();
    wait_strobes(6);

    // reads and references in flight when the reset comes, somewhere in the middle of a sample
    for (int i = 0; i < 6; i++)
      read_check(coef_addr(1, 'hA0 + i % 4, i % 2));
    assert_edge = strobe_edge + 300 + $urandom_range(0, 600);
    while (cycle < assert_edge)
      @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 0;
    op = new(OP_READ, ADDR_ID, 0);
    op.may_drop = 1;
    post(op);
    wait_cycles(40);

    // the first accesses complete at the first edges after the release: a register write and a table read
    first_write = new(OP_WRITE, ADDR_LAMBDA, 'h0ABC);
    first_write.not_before = start_for(first_write.packet, cycle + 60);
    post(first_write);
    first_read = new(OP_READ, coef_addr(3, 'hA1, 1), 0);
    first_read.may_drop = 1;
    post(first_read);
    while (cycle < first_write.not_before + 4 * (2 * first_write.packet.length + 1) - 1)
      @(posedge clk);
    #(period_ns * 0.45);
    rst_n = 1;
    wait_timing();
    drain();

    // the write landed or was discarded, and nothing else
    read(ADDR_LAMBDA, value);
    if (value != 'h100 && value != 'h0ABC)
      fail($sformatf("LAMBDA is %h after a write at the end of the reset", value));
    lambda_now = value;

    // registers at their defaults, tables as loaded
    for (int addr = 0; addr < 'h16; addr++)
      read_check(addr);
    for (int a = 0; a < 4; a++)
      for (int w = 0; w < 256; w++)
        if (coef_known[a][w] && w < 'hB0)
          read_check(coef_addr(a, w, w % 2));
    drain();

    // axes and estimators again, with the estimator state back at its initial values
    start_axes(4'hF, 32'h00F0);
    for (int a = 0; a < 4; a++)
      for (int w = 'hB0; w < 'hBC; w++)
        read_check(coef_addr(a, w, 0));
    wait_strobes(4);
    for (int a = 0; a < 4; a++)
      arm_capture(a, 4 + a % 2);
    wait_strobes(8);
    follow_captures(8);
    drain();

    // rst_n during a publication
    reset_in_publication();
  endtask

  // Publication on every axis, and rst_n at PUBLISH_RESET_CYCLE of a sample in which all four publish. Each word of
  // an inactive bank must then hold what it held before or what the publication wrote, the active banks must be
  // as they were, and the reset must have left some bank part written.
  task automatic reset_in_publication();
    longint unsigned old_word[4][6];
    longint unsigned new_word[4][6];
    int base[4];
    int guard;
    int torn;
    bit all;
    host_op reads[$];
    host_op op;
    int address;

    start_axes(4'hF, 32'h0FF0);
    guard = 0;
    do begin
      wait_strobes(1);
      all = 1;
      for (int a = 0; a < 4; a++)
        if (!model.published[a])
          all = 0;
      guard++;
    end while (!all && guard < 8);
    if (!all)
      fail("the axes did not all publish in one sample");
    for (int a = 0; a < 4; a++) begin
      base[a] = model.bank_base(!model.active_bank[a]);
      for (int w = 0; w < 6; w++) begin
        old_word[a][w] = coef_previous[a][base[a] + w];
        new_word[a][w] = model.coef_mem[a][base[a] + w];
      end
    end
    while (cycle < strobe_edge + PUBLISH_RESET_CYCLE)
      @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 0;
    wait_cycles(20);
    #(period_ns * 0.2);
    rst_n = 1;
    wait_timing();
    drain();

    // both halves of each inactive bank word, and the active banks
    for (int a = 0; a < 4; a++)
      for (int r = 0; r < 12; r++) begin
        address = coef_addr(a, base[a] + r / 2, r % 2);
        op = new(OP_READ, address, 0);
        op.check = 0;
        reads.push_back(op);
        post(op);
      end
    for (int a = 0; a < 4; a++)
      for (int w = 0; w < 6; w++)
        read_check(coef_addr(a, model.bank_base(base[a] == int'(BANK0_BASE)) + w, w % 2));
    drain();

    // each word old or new, and the bench's copy of the SRAM as read
    torn = 0;
    for (int a = 0; a < 4; a++) begin
      string shown;
      int old_count;
      int new_count;
      shown = "";
      old_count = 0;
      new_count = 0;
      for (int w = 0; w < 6; w++) begin
        longint unsigned value;
        value = {reads[12 * a + 2 * w + 1].rdata, reads[12 * a + 2 * w].rdata};
        if (value != old_word[a][w] && value != new_word[a][w])
          fail($sformatf("axis %0d: bank word %h is %h after rst_n in its publication, %h before and %h published", a,
                         base[a] + w, value, old_word[a][w], new_word[a][w]));
        if (old_word[a][w] == new_word[a][w])
          shown = {shown, "="};
        else if (value == new_word[a][w]) begin
          shown = {shown, "n"};
          new_count++;
        end
        else begin
          shown = {shown, "o"};
          old_count++;
        end
        model.coef_mem[a][base[a] + w] = value;
        coef_previous[a][base[a] + w] = value;
      end
      if (old_count > 0 && new_count > 0)
        torn++;
      $display("rst_core: axis %0d bank %h after rst_n at cycle %0d of its publication: %s", a, base[a],
               PUBLISH_RESET_CYCLE, shown);
    end
    if (torn == 0)
      fail($sformatf("rst_n at cycle %0d left no inactive bank part written, so it missed the publications",
                     PUBLISH_RESET_CYCLE));
  endtask

  // hrst_n alone in mid-traffic: no stale response, the watchdog stops the axes, a read right after the reset
  task automatic run_rst_link();
    host_op op;
    host_op late;
    bring_up(4'hF, 0, 25, 36);
    wait_strobes(2);

    // responses on their way when the link resets
    wait_cycles(1200);
    for (int i = 0; i < 4; i++)
      read_check(coef_addr(2, 'hA0 + i, 0));
    while (!htx_frame || outstanding.size() < 2)
      @(posedge hclk);
    repeat (3) @(posedge hclk);
    host_hold = 1;
    while (sending)
      @(posedge hclk);
    #(7.1);
    link_reset_begin();

    // the core keeps running on old references until the watchdog stops every axis
    wait_strobes(3);
    while (cycle < strobe_edge + 500)
      @(posedge clk);
    @(posedge hclk);
    #(9.3);
    hrst_n = 1;

    // the first read starts as the link leaves reset, two hclk edges after the pad
    repeat (2) @(posedge hclk);
    late = new(OP_READ, ADDR_STATUS, 0);
    post(late);
    host_hold = 0;
    wait_done(late);
    if (late.dropped)
      fail("the read right after the link reset was not answered");
    for (int a = 0; a < 4; a++)
      if (!lost[a])
        fail($sformatf("axis %0d still runs after the link reset", a));
    write_register(ADDR_FAULT_CLEAR, 32'hF0);
    read_check(ADDR_STATUS);
    drain();
    start_axes(4'hF, 0);
    wait_strobes(2);

    // a write cut by a short link reset: the part after the reset must be discarded, and may count as an error
    write_word(0, 'hC3, 64'h0000_0000_0BAD_F00D);
    drain();
    wait_strobes(1);
    while (cycle < strobe_edge + 1000)
      @(posedge clk);
    op = new(OP_WRITE, coef_addr(0, 'hC3, 1), 32'h1234_5678);
    op.cut = 1;
    post(op);
    while (!sending)
      @(posedge hclk);
    repeat (2) @(posedge hclk);
    #(4.7);
    link_reset_begin();
    repeat (8) @(posedge hclk);
    #(5.1);
    hrst_n = 1;
    wait_done(op);
    resync_link_errors();
    read_check(coef_addr(0, 'hC3, 0));
    read_check(coef_addr(0, 'hC3, 1));
    drain();

    // a short reset in the middle of a sample, and a read from the first edge after the pad
    wait_strobes(1);
    while (cycle < strobe_edge + 1300)
      @(posedge clk);
    host_hold = 1;
    while (sending)
      @(posedge hclk);
    read_check(ADDR_ID);
    #(3.3);
    link_reset_begin();
    repeat (12) @(posedge hclk);
    #(11.9);
    hrst_n = 1;
    op = new(OP_READ, ADDR_SAMPLE, 0);
    op.may_drop = 1;
    post(op);
    host_hold = 0;
    wait_cycles(2000);
    read_check(ADDR_SAMPLE);
    read_check(ADDR_STATUS);
    wait_strobes(3);
    drain();

    // the axes stop, so that link resets in every sample leave the watchdog quiet
    write_register(ADDR_CTRL, 0);
    drain();
    wait_strobes(1);
    for (int a = 0; a < 4; a++)
      feed[a] = 0;

    // a link reset with reads outstanding, then four reads in a row and a burst, counted from zero again
    for (int i = 0; i < 10; i++) begin
      op = new(OP_READ, coef_addr(3, 'hA0 + i % 4, i / 4 % 2), 0);
      op.beyond_limit = 1;
      op.may_drop = 1;
      post(op);
    end
    while (!op.sent)
      @(posedge hclk);
    host_hold = 1;
    #(6.3);
    link_reset_begin();
    repeat (10) @(posedge hclk);
    #(8.7);
    hrst_n = 1;
    repeat (2) @(posedge hclk);
    host_hold = 0;
    resync_link_errors();
    for (int i = 0; i < 4; i++)
      read_check(ADDR_R_MIN + i);
    drain();
    read_burst(12, 1);

    // Link resets while a coefficient read that ends just before a strobe waits for the SRAM behind the
    // predictor. No response to it may follow the reset, and a read after the reset is answered.
    for (int i = 0; i < 5; i++) begin
      wait_strobes(1);
      op = new(OP_READ, coef_addr(2, 'hA0 + i % 4, 1), 0);
      op.not_before = start_for(op.packet, strobe_edge + 1987);
      post(op);
      while (!op.sent)
        @(posedge clk);
      host_hold = 1;
      while (cycle < op.end_cycle + 8 + 5 * i)
        @(posedge clk);
      #(period_ns * 0.37);
      link_reset_begin();
      repeat (9) @(posedge hclk);
      #(6.1);
      hrst_n = 1;
      repeat (2) @(posedge hclk);
      host_hold = 0;
      read_check(ADDR_SAMPLE);
      drain();
    end

    // hrst_n at the edge that pushes a write into the command FIFO
    reset_at_push();
  endtask

  // A write of 25 to DEADTIME, which holds 24, with hrst_n falling at the hclk edge at which the receiver
  // pushes it: the third edge after the one that samples its last nibble. The reset comes first in one trial
  // and the edge first in the other, in the same time step. The write may land or be discarded, but no other
  // register may change.
  task automatic reset_at_push();
    for (int trial = 0; trial < 2; trial++) begin
      host_op op;
      longint end_cycle;
      int unsigned value;
      string order;
      write_register(ADDR_DEADTIME, 24);
      drain();
      wait_strobes(1);
      wait_cycles(300);
      host_hold = 1;
      while (sending)
        @(posedge hclk);
      op = new(OP_WRITE, ADDR_DEADTIME, 25);
      sending = 1;
      u_host.send(op.packet, end_cycle);
      sending = 0;
      repeat (2) @(posedge hclk);
      reset_at_rise = trial + 1;
      @(negedge hrst_n);
      link_reset_begin();
      repeat (10) @(posedge hclk);
      #(7.3);
      hrst_n = 1;
      repeat (2) @(posedge hclk);
      host_hold = 0;

      // the write whole or not at all, and every register as before
      order = (trial == 0) ? "reset first" : "edge first";
      read(ADDR_DEADTIME, value);
      if (value != 24 && value != 25)
        fail($sformatf("DEADTIME is %0d after hrst_n at the push of a write of 25, %s, 24 or 25 expected", value, order));
      $display("rst_link: hrst_n at the push of a write of 25 to DEADTIME, %s: DEADTIME %0d", order, value);
      deadtime_now = value;
      last_config_end = end_cycle;
      resync_link_errors();
      for (int addr = 0; addr < 'h16; addr++)
        read_check(addr);
      drain();
    end
  endtask

  // LINK_ERRORS after a packet that may or may not have counted as one error, or reads lost in a link reset
  task automatic resync_link_errors();
    int unsigned value;
    int crc, format, overrun;
    read(ADDR_LINK_ERRORS, value);
    crc = value & 'hFF;
    format = (value >> 8) & 'hFF;
    overrun = (value >> 16) & 'hFF;
    if (overrun < overruns || overrun > overruns + error_slack || crc < crc_errors || format < format_errors ||
        crc + format > crc_errors + format_errors + 1)
      fail($sformatf("LINK_ERRORS %h after a cut packet, %0d %0d %0d before it", value, crc_errors, format_errors, overruns));
    crc_errors = crc;
    format_errors = format;
    overruns = overrun;
    error_slack = 0;
  endtask

  // hrst_n asserted by the host: every answer still owed is now stale
  function automatic void link_reset_begin();
    hrst_n = 0;
    status_seen = 0;
    foreach (outstanding[i]) begin
      stale.push_back(outstanding[i]);
      if (outstanding[i].beyond_limit)
        error_slack++;
    end
    outstanding.delete();
    reference_queue.delete();
    reference_axis.delete();
    reference_content.delete();
  endfunction

  // hrst_n ends a transmit packet at once
  always @(negedge hrst_n)
    if (model != null) begin
      #(1.0);
      if (htx_frame !== 0)
        fail("htx_frame is still high 1 ns after hrst_n fell");
    end

  always @(negedge hclk)
    if (!hrst_n && htx_frame === 1 && model != null)
      fail("htx_frame is high while the link is in reset");

  // 1,024 words of each axis, read while the capture runs, with the word being written read as well
  task automatic run_capture();
    profile = 1;
    bring_up(4'hF, 32'h0FF0, 25, CAPTURE_LEAD);
    for (int a = 0; a < 4; a++)
      arm_capture(a, 4 + a);
    drain();
    wait_strobes(6);
    for (int a = 0; a < 4; a++)
      arm_capture(a, a);
    drain();
    for (int a = 0; a < 4; a++)
      capture_next_read[a] = 0;
    for (int s = 0; s < 1040; s++) begin
      wait_strobes(1);
      if (s < 6)
        for (int a = 0; a < 4; a++)
          if (capture_busy[a])
            read_check(capture_addr(a, global_strobe - capture_start[a]));
      follow_captures(2);
      if (s % 64 == 0)
        for (int a = 0; a < 4; a++)
          read_check(ADDR_CAPTURE + a);
      if (s == 8)
        disarmed_capture_writes();

      // The rest of the sine tables is written while the axes run, CAPTURE_LEAD samples ahead of the angles,
      // so that no write goes to a word that an axis reads in the same sample.
      for (int a = 0; a < 4; a++)
        load_sine(a, $realtime * 1.0e-9, $realtime * 1.0e-9 + real'(CAPTURE_LEAD) * sample_seconds, 0);
      if (!capture_busy[0] && !capture_busy[1] && !capture_busy[2] && !capture_busy[3])
        break;
    end

    // the last words and the flags, two strobes after the records ended
    wait_strobes(2);
    follow_captures(16);
    for (int a = 0; a < 4; a++) begin
      if (capture_next_read[a] != 1024)
        fail($sformatf("axis %0d: %0d capture words read, 1,024 expected", a, capture_next_read[a]));
      read_check(ADDR_CAPTURE + a);
      read_check(capture_addr(a, 0));
      read_check(capture_addr(a, 1023));
    end
    drain();

    // with DONE set, and the records kept
    disarmed_capture_writes();
    wait_strobes(2);
    for (int a = 0; a < 4; a++) begin
      read_check(capture_addr(a, 0));
      read_check(capture_addr(a, 1023));
    end
    drain();
  endtask

  // CAPTURE_a written with ARM = 0, another SELECT and the read-only bits set, then read back
  task automatic disarmed_capture_writes();
    for (int a = 0; a < 4; a++) begin
      write_register(ADDR_CAPTURE + a, (((capture_select[a] + 3) & 7) << 1) | 'h30);
      read_check(ADDR_CAPTURE + a);
    end
  endtask

  // LAMBDA and DEADTIME written while the lanes evaluate take effect at the next strobe
  task automatic run_lambda();
    int offsets[6];
    offsets = '{6, 20, 44, 70, 100, 130};
    bring_up(4'hF, 0, 25, 28);
    foreach (offsets[i]) begin
      host_op op;
      wait_strobes(1);
      op = new(OP_WRITE, (i == 3) ? ADDR_DEADTIME : ADDR_LAMBDA, (i == 3) ? 6 : ((i % 2 == 0) ? 'h7FFF : 0));
      op.not_before = start_for(op.packet, strobe_edge + 2000 + offsets[i]);
      post(op);
      drain();
      wait_strobes(1);
    end
    wait_strobes(2);
  endtask

  // a step of iq_ref on axis 0, with the predicted current x2 of a capture against the plant
  task automatic run_step();
    int start;
    real worst;
    ref_iq[0] = 0;
    bring_up(4'hF, 0, 25, 36);
    arm_capture(0, 2);
    arm_capture(1, 1);
    arm_capture(2, 3);
    arm_capture(3, 0);
    drain();
    wait_strobes(6);
    ref_iq[0] = 6000;
    wait_strobes(20);
    follow_captures(40);
    drain();
    start = capture_start[0];
    worst = 0.0;
    for (int w = 0; w < capture_next_read[0]; w++) begin
      int k;
      real error_d;
      real error_q;
      k = (start + w) % 1024;
      error_d = real'(model_x2d[0][k]) - plant_d[0][k];
      error_q = real'(model_x2q[0][k]) - plant_q[0][k];
      if ($sqrt(error_d * error_d + error_q * error_q) > worst)
        worst = $sqrt(error_d * error_d + error_q * error_q);
    end
    $display("step: largest error of x2 against the plant %0.0f counts over %0d samples", worst, capture_next_read[0]);
    if (worst > STEP_BOUND)
      fail($sformatf("x2 differs from the plant by %0.0f counts, bound %0.0f", worst, STEP_BOUND));
  endtask

  // Axis 0 of the datapath run: a rotation by the identity at every angle loaded, no decay, no speed and a
  // table whose only voltage term is MARGIN_STEP counts in q for state 1. With g that term and p the q error,
  // the costs of (1, 1) and (0, 0) differ by 6 p g - 5 g^2 beside the switching penalty, so a current error of
  // 700 or -700 keeps the previous state by a margin of about half of LAMBDA. The first issue cycle then holds
  // the winner or the runner-up, and a change of its costs by one LAMBDA changes the decision.
  task automatic load_margin_tables();
    int index;
    index = ((angle_code(plant[0].angle_at($realtime * 1.0e-9)) + 128) >> 8) & 255;
    for (int i = -8; i <= 8; i += 2)
      write_word(0, ((index + i) & 255) >> 1, pack4(0, 16384, 0, 16384));
    write_word(0, 'h80, pack4(16384, 0, 0, 0));
    write_word(0, 'h81, pack4(0, 0, 0, MARGIN_STEP));
    for (int w = 2; w < 6; w++)
      write_word(0, 'h80 + w, 0);
    for (int w = 0; w < 4; w++)
      write_word(0, 'hA0 + w, candidate_word(w));
  endtask

  // sine words within 40 entries of a random centre, bank 0 and the candidate table, all of extreme fields
  task automatic load_extreme_tables(input int a);
    bit written[128];
    int index;
    foreach (written[w])
      written[w] = 0;
    angle_center[a] = $urandom_range(0, 'hFFFF);
    index = ((angle_center[a] + 128) >> 8) & 255;
    for (int i = -40; i <= 40; i++) begin
      int w;
      w = ((index + i) & 255) >> 1;
      if (!written[w]) begin
        written[w] = 1;
        write_word(a, w, extreme_word());
      end
    end
    for (int w = 0; w < 6; w++)
      write_word(a, 'h80 + w, extreme_word());
    for (int w = 0; w < 4; w++)
      write_word(a, 'hA0 + w, extreme_word());
  endtask

  // The decision of axis 0 against its plan: with S the previous state, state 1 wins when
  // 6 p g - 5 g^2 > LAMBDA (1 - 2 S), and a close call is one within LAMBDA of that bound.
  function automatic void check_margin();
    int error;
    int previous;
    int lambda;
    int bound;
    int delta;
    int expected;
    if (!running[0] || !model.axis_run[0])
      return;
    error = sext16(active_ref[0].iq_ref);
    previous = model.history[0][1];
    lambda = model.lambda;
    bound = lambda * (1 - 2 * previous);
    delta = 6 * error * MARGIN_STEP - 5 * MARGIN_STEP * MARGIN_STEP;
    expected = (delta > bound) ? 1 : 0;
    if (delta - bound < lambda && bound - delta < lambda)
      margin_close++;
    if (previous > 1 || model.result[0].decision != expected)
      fail($sformatf("axis 0 decided %0d for a q error of %0d after state %0d; the margin plan no longer holds",
                     model.result[0].decision, error, previous));
  endfunction

  // extreme tables and references on axes 1 to 3 in a new order every sample, one axis alone in two samples,
  // every capture select, RLS_CFG written during a sample, and decisions of axis 0 by less than LAMBDA
  task automatic run_datapath();
    int selects[6][4];
    int unsigned settings[6];
    int offsets[6];
    host_op op;
    bit lambda_lowered;
    bit lambda_restored;
    selects = '{'{3, 5, 4, 0}, '{5, 4, 1, 2}, '{1, 6, 5, 3}, '{2, 0, 7, 5}, '{4, 3, 2, 1}, '{0, 7, 6, 4}};
    settings = '{'h18_0314, 'h10_108C, 'h1F_000F, 'h12_0A66, 'h0B_0521, 'h14_1048};
    offsets = '{10, 40, 75, 110, 150, 30};
    lambda_lowered = 0;
    lambda_restored = 0;
    profile = 2;
    wait_timing();
    read_expect(ADDR_ID, CHIP_ID, 32'hFFFF_FFFF);
    load_margin_tables();
    for (int a = 1; a < 4; a++)
      load_extreme_tables(a);
    write_register(ADDR_LAMBDA, MARGIN_LAMBDA);
    start_axes(4'hF, 32'h00F0);

    for (int phase = 0; phase < 6; phase++) begin
      follow_captures(4);
      for (int a = 0; a < 4; a++) begin
        arm_capture(a, selects[phase][a]);
        capture_next_read[a] = 0;
      end
      for (int step = 0; step < 4; step++) begin
        int sample;
        sample = 4 * phase + step;
        wait_strobes(1);
        check_margin();

        // a lower LAMBDA from a sample that keeps state 1 by less than the old LAMBDA, and back
        if (sample >= 10 && !lambda_lowered && strobe_count % 12 == 5) begin
          write_register(ADDR_LAMBDA, MARGIN_LAMBDA / 4);
          lambda_lowered = 1;
        end
        else if (lambda_lowered && !lambda_restored && strobe_count % 12 == 9) begin
          write_register(ADDR_LAMBDA, MARGIN_LAMBDA);
          lambda_restored = 1;
        end
        follow_captures(4);

        // the next sample has a reference for one axis only
        if (sample == 5 || sample == 14)
          for (int a = 0; a < 4; a++)
            feed_skip[a] = (a == sample % 4) ? 0 : 1;

        // RLS_CFG lands in the next sample, before or while its estimates are formed
        if (sample >= 8 && sample < 20 && sample % 2 == 0) begin
          op = new(OP_WRITE, ADDR_RLS_CFG, settings[(sample - 8) / 2]);
          op.not_before = start_for(op.packet, strobe_edge + 2000 + offsets[(sample - 8) / 2]);
          post(op);
        end
        if (sample >= 8)
          for (int a = 0; a < 4; a++)
            read_check(coef_addr(a, 'hB9 + sample % 3, 0));
      end
    end
    wait_strobes(1);
    check_margin();
    follow_captures(4);
    drain();
    $display("datapath: %0d decisions of axis 0 within LAMBDA of the first issue cycle", margin_close);
    if (margin_close < 8)
      fail($sformatf("only %0d close decisions on axis 0", margin_close));
    if (!lambda_restored)
      fail("LAMBDA was not lowered and restored in the samples planned for it");
  endtask

  // convergence of R, L and psi towards the plant, publication into the inactive bank and the swap
  task automatic run_estimator();
    real truth[3];
    real estimate[3];
    real tolerance[3];
    string names[3];
    truth[0] = resistance_counts();
    truth[1] = inductance_counts();
    truth[2] = flux_counts();
    tolerance[0] = ESTIMATE_R_TOLERANCE;
    tolerance[1] = ESTIMATE_L_TOLERANCE;
    tolerance[2] = ESTIMATE_PSI_TOLERANCE;
    names = '{"R", "L", "psi"};
    profile = 1;

    // bounds around the plant, from half to twice R and 0.6 to 1.5 times L and psi
    write_register(ADDR_R_MIN, round_int(128.0 * truth[0]));
    write_register(ADDR_R_MIN + 1, round_int(512.0 * truth[0]));
    write_register(ADDR_R_MIN + 2, round_int(153.6 * truth[1]));
    write_register(ADDR_R_MIN + 3, round_int(384.0 * truth[1]));
    write_register(ADDR_R_MIN + 4, round_int(153.6 * truth[2]));
    write_register(ADDR_R_MIN + 5, round_int(384.0 * truth[2]));
    bring_up(4'hF, 32'h0FF0, 2, ESTIMATOR_SAMPLES + 6);
    for (int a = 0; a < 4; a++)
      arm_capture(a, 4 + a % 2);
    drain();
    for (int s = 0; s < ESTIMATOR_SAMPLES; s++) begin
      wait_strobes(1);
      follow_captures(1);
      if (s % 10 == 5)
        for (int a = 0; a < 4; a++) begin
          read_check(coef_addr(a, 'hB9 + s / 10 % 3, 0));
          read_check(coef_addr(a, model.active_bank[a] ? 'h90 : 'h80, 0));
        end
      if (s % 20 == 0)
        read_check(ADDR_STATUS);
    end
    drain();
    for (int a = 0; a < 4; a++) begin
      estimate[0] = real'(model.est_r[a]) / 65536.0;
      estimate[1] = real'(model.est_l[a]) / 65536.0;
      estimate[2] = real'(model.est_psi[a]) / 65536.0;
      $display("axis %0d estimates: R %0.3f L %0.2f psi %0.2f, plant %0.3f %0.2f %0.2f", a, estimate[0], estimate[1],
               estimate[2], truth[0], truth[1], truth[2]);
      for (int i = 0; i < 3; i++)
        if (estimate[i] < truth[i] * (1.0 - tolerance[i]) || estimate[i] > truth[i] * (1.0 + tolerance[i]))
          fail($sformatf("axis %0d: %s estimate %0.3f, plant %0.3f, tolerance %0.0f%%", a, names[i], estimate[i], truth[i],
                         100.0 * tolerance[i]));
    end
    estimator_standstill();
  endtask

  // Axes 1 and 2 stop with zero current references while 0 and 3 keep turning on sine words loaded ahead of
  // their angles. Once their excitation is below the floor, their estimator state must stay as it is for
  // STANDSTILL_SAMPLES, and a current step must then be followed by an update at the first sample above the
  // floor, since low excitation sets no hold count.
  task automatic estimator_standstill();
    int axes[2];
    longint unsigned held[2][12];
    host_op reads[$];
    host_op op;
    int address;
    int guard;
    int largest;
    bit settled;
    bit above[2];
    axes = '{1, 2};
    profile = 0;
    for (int a = 0; a < 4; a += 3)
      load_sine(a, $realtime * 1.0e-9, $realtime * 1.0e-9 + real'(STANDSTILL_SAMPLES + 40) * sample_seconds, 0);
    foreach (axes[i]) begin
      plant[axes[i]].angle_start = plant[axes[i]].angle_at($realtime * 1.0e-9);
      plant[axes[i]].speed = 0.0;
      speed_code[axes[i]] = 0;
      ref_iq[axes[i]] = 0;
    end

    // settling
    guard = 0;
    do begin
      wait_strobes(1);
      follow_captures(1);
      settled = 1;
      foreach (axes[i])
        if (model.excitation[axes[i]] >= model.exc_floor)
          settled = 0;
      guard++;
    end while (!settled && guard < 24);
    if (!settled)
      fail("axes 1 and 2 did not settle below the excitation floor at standstill");
    foreach (axes[i])
      for (int w = 0; w < 12; w++)
        held[i][w] = model.coef_mem[axes[i]][int'(EST_BASE) + w];

    // the hold, with the estimator state read back in its last samples
    largest = 0;
    for (int s = 0; s < STANDSTILL_SAMPLES; s++) begin
      wait_strobes(1);
      follow_captures(1);
      foreach (axes[i]) begin
        if (model.excitation[axes[i]] >= model.exc_floor)
          fail($sformatf("axis %0d: excitation %0d at strobe %0d, at or above the floor at standstill", axes[i],
                         model.excitation[axes[i]], strobe_count));
        if (model.excitation[axes[i]] > largest)
          largest = model.excitation[axes[i]];
      end
      if (s == STANDSTILL_SAMPLES - 4)
        foreach (axes[i])
          for (int r = 0; r < 24; r++) begin
            // the address goes through a variable, since Verilator passed 0 to new() for the call written in place
            address = coef_addr(axes[i], int'(EST_BASE) + r / 2, r % 2);
            op = new(OP_READ, address, 0);
            reads.push_back(op);
            post(op);
          end
    end
    drain();
    foreach (reads[n]) begin
      int i;
      int r;
      i = n / 24;
      r = n % 24;
      if (reads[n].rdata != 32'(held[i][r / 2] >> (32 * (r % 2))))
        fail($sformatf("axis %0d: estimator word %h half %0d is %h after %0d samples below the floor, %h before", axes[i],
                       int'(EST_BASE) + r / 2, r % 2, reads[n].rdata, STANDSTILL_SAMPLES,
                       32'(held[i][r / 2] >> (32 * (r % 2)))));
    end
    $display("estimator: axes 1 and 2 held for %0d samples at standstill to strobe %0d, excitation at most %0d, floor %0d",
             STANDSTILL_SAMPLES, strobe_count, largest, model.exc_floor);

    // a current step, and the update at the first sample above the floor
    ref_iq[1] = 3000;
    ref_iq[2] = -3000;
    above = '{0, 0};
    guard = 0;
    while (!(above[0] && above[1]) && guard < 6) begin
      wait_strobes(1);
      follow_captures(1);
      foreach (axes[i])
        if (!above[i] && model.excitation[axes[i]] >= model.exc_floor) begin
          above[i] = 1;
          if (!model.est_updated[axes[i]])
            fail($sformatf("axis %0d: no update in the model at strobe %0d, the first above the floor", axes[i],
                           strobe_count));
        end
      guard++;
    end
    if (!(above[0] && above[1]))
      fail("the current step did not take axes 1 and 2 above the excitation floor");
    foreach (axes[i])
      for (int w = 0; w < 12; w++)
        read_check(coef_addr(axes[i], int'(EST_BASE) + w, 0));
    wait_strobes(1);
    follow_captures(4);
    drain();
  endtask



  initial begin : main
    longint limit_ns;
    rst_n = 0;
    hrst_n = 0;
    test_mode = 0;
    scan_en = 0;
    trip_n = 4'hF;
    mod_data = 0;
    for (int ch = 0; ch < 8; ch++)
      mod_due[ch] = NEVER;
    cycle = 0;
    last_edge_time = 0;
    finished = 0;
    core_reset = 1;
    timing_known = 0;
    pad_release_edge = -1;
    release_edge = 0;
    strobe_count = 0;
    global_strobe = 0;
    strobe_edge = 0;
    next_strobe = 0;
    last_mod_clk0 = 0;
    worst_axis_latency = 0;
    worst_sample_latency = 0;
    worst_evaluation = 0;
    fault_changed_edge = NEVER;
    last_fault_n = 1;
    status_seen = 0;
    status_next_seq = 0;
    host_hold = 0;
    profile = 0;
    speed_code = '{4096, -3072, 8192, 2048};
    hclk_paused = 0;
    hclk_slow = 0;
    reset_at_rise = 0;
    status_gap = 0;
    error_slack = 0;
    margin_close = 0;
    for (int a = 0; a < 4; a++) begin
      feed[a] = 0;
      feed_age[a] = 0;
      feed_skip[a] = 0;
      feed_corrupt[a] = 0;
      ref_id[a] = 0;
      ref_iq[a] = 2000;
      holding[a] = 0;
      trip_sample_edge[a] = NEVER;
      capture_next_read[a] = 0;
      for (int w = 0; w < 256; w++)
        coef_known[a][w] = 0;
      for (int w = 0; w < 1024; w++) begin
        capture_written[a][w] = 0;
        capture_word[a][w] = 0;
        capture_mask[a][w] = 0;
        capture_old[a][w] = 0;
        capture_old_mask[a][w] = 0;
      end
    end
    for (int i = 0; i < 8; i++)
      mod_history[i] = 0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // the margin axis of the datapath run stands still
    if (test_name == "datapath")
      speed_code[0] = 0;

    // the schedule in the package against the specification's limits
    for (int a = 0; a < 4; a++)
      if (gate_cycle(a) - pred_start(a) > 44 || gate_cycle(a) % 2 != 0 || gate_cycle(3) > 176)
        fail($sformatf("axis %0d: PRED_START %0d and GATE_CYCLE %0d break the latency limits", a, pred_start(a),
                       gate_cycle(a)));

    #1;
    model = new();
    for (int a = 0; a < 4; a++) begin
      for (int r = 0; r < 2; r++) begin
        gates[r][a] = new(a, r == 1);
        plausible[r][a] = 1;
      end
      plant[a] = new(RESISTANCE, INDUCTANCE, FLUX,
                     2.0 * PI * real'(speed_code[a]) / (16.0 * 65536.0 * sample_seconds), BUS_VOLTAGE,
                     0.37 + 1.3 * a);
      legs[a] = '{LEG_OFF, LEG_OFF, LEG_OFF};
    end
    for (int ch = 0; ch < 8; ch++)
      modulator[ch] = new();
    core_reset_begin();

    // resets held for more than eight cycles of their clocks
    #(400.0 + 7.3);
    hrst_n = 1;
    #(170.0);
    rst_n = 1;

    limit_ns = 6_000_000;
    case (test_name)
      "capture": limit_ns = 30_000_000;
      "estimator": limit_ns = 12_000_000;
      default: ;
    endcase
    fork
      begin
        #(limit_ns);
        fail($sformatf("run %s did not finish in %0d ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "config": run_config();
      "link_errors": run_link_errors();
      "references": run_references();
      "trip": run_trip();
      "rst_core": run_rst_core();
      "rst_link": run_rst_link();
      "capture": run_capture();
      "lambda": run_lambda();
      "step": run_step();
      "estimator": run_estimator();
      "datapath": run_datapath();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
