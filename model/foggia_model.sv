package foggia_model_pkg;
  import foggia_pkg::*;

  function automatic int fmul(input int x, input int y);
    longint product;
    product = longint'(x) * longint'(y);
    return int'(product >>> 14);
  endfunction

  function automatic int sat16(input longint v);
    if (v > 32767)
      return 32767;
    if (v < -32768)
      return -32768;
    return int'(v);
  endfunction

  function automatic longint sat40(input longint v);
    longint limit;
    limit = 64'sd1 <<< 39;
    if (v > limit - 1)
      return limit - 1;
    if (v < -limit)
      return -limit;
    return v;
  endfunction

  function automatic int sext16(input int v);
    return int'($signed(16'(v)));
  endfunction

  function automatic longint sext40(input longint unsigned word);
    return longint'(word << 24) >>> 24;
  endfunction

  function automatic int field16(input longint unsigned word, input int index);
    return int'($signed(16'(word >> (16 * index))));
  endfunction

  function automatic int clamp(input int value, input int lower, input int upper);
    int bounded;
    bounded = value;
    if (bounded > upper)
      bounded = upper;
    if (bounded < lower)
      bounded = lower;
    return bounded;
  endfunction

  function automatic longint magnitude(input longint v);
    return (v < 0) ? -v : v;
  endfunction

  function automatic int popcount3(input int v);
    return (v & 1) + ((v >> 1) & 1) + ((v >> 2) & 1);
  endfunction

  // (x 2^q) >>> 16 without forming the 64-bit product
  function automatic longint scale_step(input longint x, input int q);
    if (q >= 16)
      return x <<< (q - 16);
    return x >>> (16 - q);
  endfunction

  // dichotomous coordinate descent on matrix dtheta = residual, dtheta in 2^-16 units
  function automatic void dcd(input longint matrix[3][3], inout longint residual[3], output longint dtheta[3],
                              input int nu, input int mb, input int q0);
    int q;
    int b;
    int p;
    bit stop;
    longint direction;

    for (int i = 0; i < 3; i++)
      dtheta[i] = 0;
    q = q0;
    b = 1;
    stop = 0;
    for (int iteration = 0; iteration < nu && !stop; iteration++) begin
      p = 0;
      for (int j = 1; j < 3; j++)
        if (magnitude(residual[j]) > magnitude(residual[p]))
          p = j;
      while ((magnitude(residual[p]) <<< 17) <= (matrix[p][p] <<< q)) begin
        q = q - 1;
        b = b + 1;
        if (b > mb) begin
          stop = 1;
          break;
        end
      end
      if (!stop) begin
        direction = (residual[p] >= 0) ? 1 : -1;
        dtheta[p] += direction * (64'sd1 <<< q);
        for (int j = 0; j < 3; j++)
          residual[j] = sat40(residual[j] - direction * scale_step(matrix[j][p], q));
      end
    end
  endfunction

  // rotation into the rotor frame
  function automatic void park(input int sine, input int cosine, input int alpha, input int beta, output int d, output int q);
    d = sat16(longint'(fmul(cosine, alpha)) + longint'(fmul(sine, beta)));
    q = sat16(longint'(fmul(cosine, beta)) - longint'(fmul(sine, alpha)));
  endfunction

  // one model step of length h from x with the rotated term u
  function automatic void model_step(input int xd, input int xq, input int ud, input int uq, input int a, input int d,
                                     input int e, input int h, output int nd, output int nq);
    int dd;
    int dq;
    dd = sat16(longint'(fmul(a - 16384, xd)) + longint'(fmul(d, xq)) + longint'(ud));
    dq = sat16(longint'(fmul(a - 16384, xq)) - longint'(fmul(d, xd)) - longint'(fmul(d, e)) + longint'(uq));
    nd = sat16(longint'(xd) + longint'(fmul(h, dd)));
    nq = sat16(longint'(xq) + longint'(fmul(h, dq)));
  endfunction

  class sinc3_model;
    localparam int MASK = (1 << CIC_W) - 1;

    int integ1;
    int integ2;
    int integ3;
    int integ3_last;
    int comb1_last;
    int comb2_last;
    int y;

    function new();
      integ1 = 0;
      integ2 = 0;
      integ3 = 0;
      integ3_last = 0;
      comb1_last = 0;
      comb2_last = 0;
      y = 0;
    endfunction

    function void push(input bit x);
      integ1 = (integ1 + int'(x)) & MASK;
      integ2 = (integ2 + integ1) & MASK;
      integ3 = (integ3 + integ2) & MASK;
    endfunction

    function int strobe();
      int comb1;
      int comb2;
      comb1 = (integ3 - integ3_last) & MASK;
      comb2 = (comb1 - comb1_last) & MASK;
      y = (comb2 - comb2_last) & MASK;
      integ3_last = integ3;
      comb1_last = comb1;
      comb2_last = comb2;
      return (y - 32000000) >>> 11;
    endfunction
  endclass

  typedef struct {
    int seq;
    int id_ref;
    int iq_ref;
    int theta;
    int omega;
  } reference_t;

  typedef struct {
    int ialpha, ibeta, zalpha, zbeta;
    int x0d, x0q, x2d, x2q;
    int decision;
    longint cost;
  } axis_result_t;

  class foggia_model;
    longint unsigned coef_mem[4][256];

    int lambda;
    int exc_floor;
    int rls_m, rls_nu, rls_mb, rls_q0;
    int bounds[6];
    bit axis_run[4], est_en[4], publish_en[4], bank_sel[4];

    int history[4][6];
    int prev_ialpha[4], prev_ibeta[4];
    int hold[4];
    bit est_en_prev[4];
    bit active_bank[4], swap_pending[4];

    axis_result_t result[4];
    bit est_updated[4], published[4];
    int est_r[4], est_l[4], est_psi[4];
    int excitation[4];

    function new();
      foreach (coef_mem[a, w])
        coef_mem[a][w] = 0;
      lambda = 'h100;
      exc_floor = 16;
      rls_m = 8;
      rls_nu = 4;
      rls_mb = 16;
      rls_q0 = 20;
      bounds = '{0, 'hFFFF, 'h100, 'hFFFF, 0, 'hFFFF};
      foreach (axis_run[a]) begin
        axis_run[a] = 0;
        est_en[a] = 0;
        publish_en[a] = 0;
        bank_sel[a] = 0;
      end
      reset();
    endfunction

    function void reset();
      foreach (history[a, j])
        history[a][j] = 0;
      foreach (hold[a]) begin
        prev_ialpha[a] = 0;
        prev_ibeta[a] = 0;
        hold[a] = 0;
        est_en_prev[a] = 0;
        active_bank[a] = 0;
        swap_pending[a] = 0;
        est_updated[a] = 0;
        published[a] = 0;
        est_r[a] = 0;
        est_l[a] = 0;
        est_psi[a] = 0;
        excitation[a] = 0;
        result[a] = '{default: 0};
      end
    endfunction

    // angle at t16 sixteenths of a sample after strobe k
    function int angle(input reference_t active_reference, input int k, input int t16);
      int age;
      int offset;
      longint advance;
      age = (k - active_reference.seq) & 255;
      offset = 16 * age + t16;
      advance = (longint'(sext16(active_reference.omega)) * longint'(offset)) >>> 8;
      return int'((longint'(active_reference.theta) + advance) & 64'hFFFF);
    endfunction

    function void sine_cosine(input int a, input int theta, output int sine, output int cosine);
      int index;
      longint unsigned word;
      index = ((theta + 128) >> 8) & 255;
      word = coef_mem[a][int'(SINE_BASE) + (index >> 1)];
      sine = field16(word, 2 * (index & 1));
      cosine = field16(word, 2 * (index & 1) + 1);
    endfunction

    function void rotate(input int a, input int theta, input int alpha, input int beta, output int d, output int q);
      int sine;
      int cosine;
      sine_cosine(a, theta, sine, cosine);
      park(sine, cosine, alpha, beta, d, q);
    endfunction

    // voltage pair of state s from a table packed as the u words
    function void table_pair(input int a, input int base, input int s, output int alpha, output int beta);
      longint unsigned word;
      word = coef_mem[a][base + (s >> 1)];
      alpha = field16(word, 2 * (s & 1));
      beta = field16(word, 2 * (s & 1) + 1);
    endfunction

    // bound i of the register pairs in Q16.16
    function longint bound(input int i);
      int field;
      field = bounds[i] & 32'hFFFF;
      return longint'(field) <<< 8;
    endfunction

    function int bank_base(input bit bank);
      return bank ? int'(BANK1_BASE) : int'(BANK0_BASE);
    endfunction

    function void predict_axis(input int a, input int k, input int ia, input int ib, input reference_t active_reference);
      int base;
      int coef_a, coef_e, d;
      int omega;
      int r16, h1;
      int previous1, previous2;
      int ialpha, ibeta;
      int x0d, x0q, x1d, x1q, x2d, x2q;
      int f0d, f0q, f1d, f1q;
      int ud, uq, wd, wq;
      int g1d[8], g1q[8], g2d[8], g2q[8], ag1d[8], ag1q[8];
      int p1d, p1q, p2d, p2q;
      int sine, cosine;
      int penalty;
      longint best_cost;
      int best_q;

      // active bank and speed
      base = bank_base(active_bank[a]);
      coef_a = field16(coef_mem[a][base], 0);
      coef_e = field16(coef_mem[a][base], 1);
      omega = sext16(active_reference.omega);
      d = int'((longint'(omega) * 3217) >>> 15);
      r16 = state_t16(a);
      h1 = delay_step(a);
      previous1 = history[a][0];
      previous2 = history[a][1];

      // stationary and measured rotor-frame current
      ialpha = sext16(ia);
      ibeta = sat16((longint'(9459) * (longint'(sext16(ia)) + 2 * longint'(sext16(ib)))) >>> 14);
      rotate(a, angle(active_reference, k, -24), ialpha, ibeta, x0d, x0q);

      // delay steps
      table_pair(a, base + 1, previous2, wd, wq);
      rotate(a, angle(active_reference, k, -24), wd, wq, ud, uq);
      model_step(x0d, x0q, ud, uq, coef_a, d, coef_e, h1, x1d, x1q);
      table_pair(a, base + 1, previous1, wd, wq);
      rotate(a, angle(active_reference, k, r16 - 16), wd, wq, ud, uq);
      model_step(x1d, x1q, ud, uq, coef_a, d, coef_e, FRAC_ONE, x2d, x2q);

      // common terms
      model_step(x2d, x2q, 0, 0, coef_a, d, coef_e, FRAC_ONE, f0d, f0q);
      model_step(f0d, f0q, 0, 0, coef_a, d, coef_e, FRAC_ONE, f1d, f1q);

      // per-state terms
      for (int s = 0; s < STATES; s++) begin
        table_pair(a, base + 1, s, wd, wq);
        rotate(a, angle(active_reference, k, r16), wd, wq, g1d[s], g1q[s]);
        rotate(a, angle(active_reference, k, r16 + 16), wd, wq, g2d[s], g2q[s]);
        ag1d[s] = sat16(longint'(fmul(coef_a, g1d[s])) + longint'(fmul(d, g1q[s])));
        ag1q[s] = sat16(longint'(fmul(coef_a, g1q[s])) - longint'(fmul(d, g1d[s])));
      end

      // error terms
      p1d = sat16(longint'(sext16(active_reference.id_ref)) - longint'(f0d));
      p1q = sat16(longint'(sext16(active_reference.iq_ref)) - longint'(f0q));
      p2d = sat16(longint'(sext16(active_reference.id_ref)) - longint'(f1d));
      p2q = sat16(longint'(sext16(active_reference.iq_ref)) - longint'(f1q));

      // sequences and first minimum
      penalty = lambda & 32'hFFFF;
      best_cost = 0;
      best_q = 0;
      for (int q = 0; q < SEQUENCES; q++) begin
        int s1, s2;
        int transitions;
        longint e1d, e1q, e2d, e2q;
        longint cost;
        s1 = q >> 3;
        s2 = q & 7;
        e1d = longint'(sat16(longint'(p1d) - longint'(g1d[s1])));
        e1q = longint'(sat16(longint'(p1q) - longint'(g1q[s1])));
        e2d = longint'(sat16(longint'(p2d) - longint'(ag1d[s1]) - longint'(g2d[s2])));
        e2q = longint'(sat16(longint'(p2q) - longint'(ag1q[s1]) - longint'(g2q[s2])));
        transitions = popcount3(previous1 ^ s1) + popcount3(s1 ^ s2);
        cost = e1d * e1d + e1q * e1q + e2d * e2d + e2q * e2q
             + longint'(penalty) * longint'(transitions);
        if (q == 0 || cost < best_cost) begin
          best_cost = cost;
          best_q = q;
        end
      end

      // decision and history
      for (int j = 5; j > 0; j--)
        history[a][j] = history[a][j - 1];
      history[a][0] = axis_run[a] ? (best_q >> 3) : 0;

      // handoff
      sine_cosine(a, angle(active_reference, k, -32), sine, cosine);
      result[a].ialpha = ialpha;
      result[a].ibeta = ibeta;
      result[a].zalpha = -fmul(d, sine);
      result[a].zbeta = fmul(d, cosine);
      result[a].x0d = x0d;
      result[a].x0q = x0q;
      result[a].x2d = x2d;
      result[a].x2q = x2q;
      result[a].decision = history[a][0];
      result[a].cost = best_cost;
    endfunction

    // estimator state words
    function int matrix_word(input int i, input int j);
      int lower, upper;
      lower = (i < j) ? i : j;
      upper = (i < j) ? j : i;
      case (lower)
        0: return int'(EST_BASE) + upper;
        1: return int'(EST_BASE) + 2 + upper;
        default: return int'(EST_BASE) + 5;
      endcase
    endfunction

    function void initialize_estimator(input int a);
      for (int i = 0; i < 3; i++)
        for (int j = i; j < 3; j++)
          coef_mem[a][matrix_word(i, j)] = (i == j) ? 64'd256 : 64'd0;
      for (int i = 0; i < 3; i++) begin
        coef_mem[a][int'(EST_BASE) + 6 + i] = 0;
        coef_mem[a][int'(EST_BASE) + 9 + i] = (bound(2 * i) + bound(2 * i + 1)) >>> 1;
      end
    endfunction

    function void update_estimator(input int a, input longint phi_alpha[3], input longint phi_beta[3],
                                   input longint y_alpha, input longint y_beta);
      longint matrix[3][3];
      longint residual[3];
      longint estimate[3];
      longint dtheta[3];
      longint eps_alpha, eps_beta;
      int m, nu, mb, q0;

      m = clamp(rls_m & 32'hF, 4, 12);
      nu = clamp(rls_nu & 'hF, 1, 8);
      mb = clamp(rls_mb & 'h1F, 1, 16);
      q0 = clamp(rls_q0 & 'h1F, 16, 24);

      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++)
          matrix[i][j] = sext40(coef_mem[a][matrix_word(i, j)]);
        residual[i] = sext40(coef_mem[a][int'(EST_BASE) + 6 + i]);
        estimate[i] = longint'(int'(coef_mem[a][int'(EST_BASE) + 9 + i]));
      end

      // forgetting
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++)
          matrix[i][j] = matrix[i][j] - (matrix[i][j] >>> m);
        residual[i] = residual[i] - (residual[i] >>> m);
      end

      // errors
      eps_alpha = y_alpha - ((phi_alpha[0] * estimate[0] + phi_alpha[1] * estimate[1] + phi_alpha[2] * estimate[2]) >>> 16);
      eps_beta = y_beta - ((phi_beta[0] * estimate[0] + phi_beta[1] * estimate[1] + phi_beta[2] * estimate[2]) >>> 16);

      // correlation and residual
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++)
          matrix[i][j] = sat40(matrix[i][j] + ((phi_alpha[i] * phi_alpha[j] + phi_beta[i] * phi_beta[j]) >>> 8));
        residual[i] = sat40(residual[i] + ((eps_alpha * phi_alpha[i] + eps_beta * phi_beta[i]) >>> 8));
      end

      dcd(matrix, residual, dtheta, nu, mb, q0);

      // parameters within bounds
      for (int i = 0; i < 3; i++) begin
        longint value;
        value = estimate[i] + dtheta[i];
        if (value > bound(2 * i + 1))
          value = bound(2 * i + 1);
        if (value < bound(2 * i))
          value = bound(2 * i);
        estimate[i] = value;
      end

      // write back
      for (int i = 0; i < 3; i++) begin
        for (int j = i; j < 3; j++)
          coef_mem[a][matrix_word(i, j)] = longint'(matrix[i][j]);
        coef_mem[a][int'(EST_BASE) + 6 + i] = longint'(residual[i]);
        coef_mem[a][int'(EST_BASE) + 9 + i] = longint'(estimate[i]);
      end
    endfunction

    function void publish(input int a);
      int r, l, psi;
      longint inverse;
      int coef_a, coef_e;
      int base;
      int va, vb;
      longint unsigned word;

      r = int'(coef_mem[a][int'(EST_BASE) + 9]);
      l = int'(coef_mem[a][int'(EST_BASE) + 10]);
      psi = int'(coef_mem[a][int'(EST_BASE) + 11]);
      inverse = (64'sd1 <<< 36) / longint'(l);
      if (inverse > (1 << 24) - 1)
        inverse = (1 << 24) - 1;
      coef_a = sat16(16384 - ((longint'(r) * inverse) >>> 22));
      coef_e = sat16((longint'(psi) * inverse) >>> 22);
      base = bank_base(!active_bank[a]);

      coef_mem[a][base] = {32'd0, 16'(coef_e), 16'(coef_a)};
      for (int w = 0; w < 4; w++) begin
        word = 0;
        for (int half = 0; half < 2; half++) begin
          table_pair(a, int'(CAND_BASE), 2 * w + half, va, vb);
          word[32 * half +: 16] = 16'(sat16((longint'(va) * inverse) >>> 20));
          word[32 * half + 16 +: 16] = 16'(sat16((longint'(vb) * inverse) >>> 20));
        end
        coef_mem[a][base + 1 + w] = word;
      end
      coef_mem[a][base + 5] = {16'd0, 16'(psi >> 8), 16'(l >> 8), 16'(r >> 8)};
      swap_pending[a] = 1;
    endfunction

    function void estimate_axis(input int a);
      int ialpha, ibeta;
      int dalpha, dbeta;
      longint weighted_alpha, weighted_beta;
      longint phi_alpha[3], phi_beta[3];
      int va, vb;
      bit update;

      ialpha = result[a].ialpha;
      ibeta = result[a].ibeta;

      // regression rows
      dalpha = sat16(longint'(ialpha) - longint'(prev_ialpha[a]));
      dbeta = sat16(longint'(ibeta) - longint'(prev_ibeta[a]));
      phi_alpha[0] = (longint'(ialpha) + longint'(prev_ialpha[a])) >>> 1;
      phi_beta[0] = (longint'(ibeta) + longint'(prev_ibeta[a])) >>> 1;
      phi_alpha[1] = longint'(dalpha);
      phi_beta[1] = longint'(dbeta);
      phi_alpha[2] = longint'(result[a].zalpha);
      phi_beta[2] = longint'(result[a].zbeta);
      weighted_alpha = 0;
      weighted_beta = 0;
      for (int j = 1; j <= 5; j++) begin
        table_pair(a, int'(CAND_BASE), history[a][j], va, vb);
        weighted_alpha += longint'(fmul(voltage_weight(a, j), va));
        weighted_beta += longint'(fmul(voltage_weight(a, j), vb));
      end
      excitation[a] = ((dalpha < 0) ? -dalpha : dalpha) + ((dbeta < 0) ? -dbeta : dbeta);
      prev_ialpha[a] = ialpha;
      prev_ibeta[a] = ibeta;

      // initialization and hold
      if (est_en[a] && !est_en_prev[a])
        initialize_estimator(a);
      if ((est_en[a] && !est_en_prev[a]) || !axis_run[a] || !est_en[a])
        hold[a] = 5;
      else if (hold[a] > 0)
        hold[a] = hold[a] - 1;
      est_en_prev[a] = est_en[a];

      update = axis_run[a] && est_en[a] && hold[a] == 0 && excitation[a] >= (exc_floor & 32'hFFFF);
      est_updated[a] = update;
      published[a] = 0;
      if (update) begin
        update_estimator(a, phi_alpha, phi_beta, longint'(sat16(weighted_alpha)), longint'(sat16(weighted_beta)));
        if (publish_en[a] && !swap_pending[a]) begin
          longint l;
          l = longint'(int'(coef_mem[a][int'(EST_BASE) + 10]));
          if (l > bound(2) && l < bound(3)) begin
            publish(a);
            published[a] = 1;
          end
        end
      end

      est_r[a] = int'(coef_mem[a][int'(EST_BASE) + 9]);
      est_l[a] = int'(coef_mem[a][int'(EST_BASE) + 10]);
      est_psi[a] = int'(coef_mem[a][int'(EST_BASE) + 11]);
    endfunction

    function void sample(input int k, input int ia[4], input int ib[4], input reference_t refs[4]);
      // bank selection
      for (int a = 0; a < AXES; a++) begin
        if (!publish_en[a]) begin
          active_bank[a] = bank_sel[a];
          swap_pending[a] = 0;
        end
        else if (swap_pending[a]) begin
          active_bank[a] = !active_bank[a];
          swap_pending[a] = 0;
        end
      end

      for (int a = 0; a < AXES; a++)
        predict_axis(a, k, ia[a], ib[a], refs[a]);

      for (int a = 0; a < AXES; a++)
        estimate_axis(a);
    endfunction
  endclass

endpackage
