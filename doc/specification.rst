Specification
=============

Foggia-MPC is a four-axis predictive current controller for robot-joint servo drives. Every 20 us it takes two phase currents of each axis from external sigma-delta modulators, predicts each axis's currents two steps ahead for all 64 sequences of the eight inverter states, applies the first state of the cheapest sequence with dead time, and updates the axis's resistance, inductance and flux linkage. It is one flat level, ``foggia``, in IHP SG13G2 at 100 MHz, with eight SRAMs in a 74-pad ring. The ports, packets, registers and memory maps are in the interface chapter. This chapter gives the algorithm exactly, so that the behavioural model in ``model/`` and the RTL in ``rtl/`` compute the same bits.

Sample timing
-------------

The sample timer counts clk cycles from 0 to 1999 and the modulator divider from 0 to 4. Both start at 0 in the first cycle after the clk-domain reset is released. The strobe is the clk edge at which the sample counter returns to 0, so the first strobe is 2000 edges after the release. The strobe number k counts the strobes from 1.

The modulator clocks rise at the strobe edge and at every fifth edge, and fall two edges after each rise. They are high during reset, so rise 0 is the release itself and the first rise seen at the pads is rise 1. The modulator bit m (counted from 0 after the release) is sampled by clk at the fourth edge after rise m. Rise 400k is the strobe edge of strobe k, so the last bit of sample k is sampled one edge before the strobe.

Cycle c of a sample means the clk edge c edges after the strobe edge. Each axis has a fixed schedule, given by two constants in ``foggia_pkg``: ``PRED_START[a]``, the edge at which the axis's sample enters the predictor, and ``GATE_CYCLE[a]``, the edge at which its gate register loads the decision. ``GATE_CYCLE[a]`` is even. The per-axis latency is ``GATE_CYCLE[a] - PRED_START[a]`` (at most 44 cycles) and the sample latency is ``GATE_CYCLE[3]`` (at most 176). The fraction of a sample from the strobe to the new state is delta_a = GATE_CYCLE[a] / 2000.

Number formats
--------------

All arithmetic is on two's-complement integers. A product is exact, and shifts are arithmetic, which rounds towards minus infinity.

=========  =====  =================================================================
Quantity   Bits   Meaning
=========  =====  =================================================================
current    16     counts; the decimator maps full scale to about +-15625
voltage    16     counts, in the scale the host chooses for the candidate table
frac       16     Q2.14: 16384 is 1.0 (a, sine, cosine, step lengths, weights)
angle      16     unsigned, 2^16 per electrical turn
speed      16     Q12.4 angle LSB per sample
cost       33     unsigned
parameter  32     Q16.16 (R, L, psi of the estimator)
RLS        40     correlation matrix and residual entries
=========  =====  =================================================================

Two operations are used throughout:

* ``fmul(x, y) = (x * y) >>> 14``, the exact product shifted by 14;
* ``sat16(v)``, v clamped to -32768..32767.

A sum written inside ``sat16`` is formed exactly before it is clamped.

Decimators
----------

Each of the eight decimators is a sinc3 filter with decimation 400 on its modulator bit x (0 or 1). At each modulator bit, three 26-bit integrators (wrapping modulo 2^26) update in cascade with the new values: ``I1 += x``, then ``I2 += I1``, then ``I3 += I2``. At each strobe, after the last bit of the sample, the comb forms ``C1 = I3 - I3'``, ``C2 = C1 - C1'``, ``C3 = C2 - C2'`` modulo 2^26, where the primed values are those stored at the previous strobe (0 after reset). The output y = C3 lies in 0..64,000,000, and the current is ``i = (y - 32,000,000) >>> 11``.

The response is the convolution of three boxcars of 400 bits, 1,198 bits long. Its centre lies 598.5 bits before the newest bit, which is about 1.5 samples before the strobe, and the predictor takes the measurement as the current at exactly 1.5 samples before it.

Angle, speed and tables
-----------------------

At strobe k the active reference of axis a holds seq, id_ref, iq_ref, theta_ref and omega. Its age is ``(k - seq) mod 256``. The angle at a time t16 sixteenths of a sample after the strobe is::

    theta(t16) = (theta_ref + ((omega * (16 * age + t16)) >>> 8)) mod 2^16

The rotation per sample in radians, in Q2.14, is ``D = (omega * 3217) >>> 15``.

The sine and cosine of an angle come from the axis's sine table: the index is ``((theta + 128) >> 8) mod 256``, and the entry is in word ``index >> 1`` at the half that ``index[0]`` selects (interface chapter). The rotation into the rotor frame is::

    P(theta)(alpha, beta) = ( sat16(fmul(cos, alpha) + fmul(sin, beta)),
                              sat16(fmul(cos, beta) - fmul(sin, alpha)) )

Five instants are used. Each is rounded to sixteenths of a sample, with r_a = round(16 delta_a) rounded half up:

========  ======================  ====================================================
t16       Instant                 Use
========  ======================  ====================================================
-32       t_k - 2 samples         centre of the estimator's difference window
-24       t_k - 1.5 samples       centre of the decimator window, measured frame
r_a - 16  previous state begins   frame of the second delay step
r_a       new state begins        frame of the first prediction step
r_a + 16  one sample later        frame of the second prediction step
========  ======================  ====================================================

Motor model
-----------

Each axis is a surface permanent-magnet motor with equal d and q inductance. With R in ohms, L in henries, psi in volt-seconds and omega in rad/s, its rotor-frame model is::

    L did/dt = vd - R id + omega L iq
    L diq/dt = vq - R iq - omega L id - omega psi

Stepped forward by one sample with the explicit Euler rule and written in the chip's units, this gives ``i' = A i + B v + c`` with::

    A = | a   D |     a = 1 - R/L (Q2.14)     c = (0, -fmul(D, e))
        | -D  a |     u(s) = B v(s) = v(s)/L   e = psi/L in current counts

where L, R and psi are in the normalised units of the estimator below. The active coefficient bank holds a, e and u(s) of the eight states s in the stationary frame.

One model step of length h (frac) from the rotor-frame current x with the stationary-frame term w and frame angle theta is::

    (Ud, Uq) = P(theta)(w)
    dd = sat16(fmul(a - 16384, xd) + fmul(D, xq) + Ud)
    dq = sat16(fmul(a - 16384, xq) - fmul(D, xd) - fmul(D, e) + Uq)
    step(x, w, theta, h) = ( sat16(xd + fmul(h, dd)), sat16(xq + fmul(h, dq)) )

With h = 16384 the product ``fmul(h, d)`` is d itself. A step with w = 0 omits U.

Predictor
---------

The predictor handles the axes in order 0 to 3. For axis a at strobe k, with ia and ib its phase A and B currents, s_{k-1} the state it applies now (decided at strobe k-1) and s_{k-2} the one before:

1. Stationary frame: ``ialpha = ia``, ``ibeta = sat16((9459 * (ia + 2 ib)) >>> 14)``.
2. Measured rotor-frame current: ``x0 = P(theta(-24))(ialpha, ibeta)``.
3. First delay step, from the decimator's centre to the start of s_{k-1}: ``x1 = step(x0, u(s_{k-2}), theta(-24), H1_a)`` with ``H1_a = round(16384 (0.5 + delta_a))``.
4. Second delay step, over the sample in which s_{k-1} applies: ``x2 = step(x1, u(s_{k-1}), theta(r_a - 16), 16384)``. x2 is the current when the new state takes effect.
5. Common terms: ``f0 = step(x2, 0, -, 16384)`` and ``f1 = step(f0, 0, -, 16384)``.
6. Per-state terms for each state s: ``g1(s) = P(theta(r_a))(u(s))``, ``g2(s) = P(theta(r_a + 16))(u(s))``, and ``Ag1(s) = (sat16(fmul(a, g1d) + fmul(D, g1q)), sat16(fmul(a, g1q) - fmul(D, g1d)))``.
7. Error terms: ``p1 = (sat16(id_ref - f0d), sat16(iq_ref - f0q))`` and ``p2 = (sat16(id_ref - f1d), sat16(iq_ref - f1q))``.

The states s_{k-1} and s_{k-2} are 0 where the axis was disabled at that strobe, and after reset.

Evaluation lanes and argmin
---------------------------

Sequence q (0 to 63) applies s1 = q >> 3 in the first step and s2 = q mod 8 in the second. The sequencer issues the sequences of an axis in order of q, ``LANES`` per cycle, lane l of issue cycle n taking q = n LANES + l. A lane computes::

    e1 = ( sat16(p1d - g1d(s1)), sat16(p1q - g1q(s1)) )
    e2 = ( sat16(p2d - Ag1d(s1) - g2d(s2)), sat16(p2q - Ag1q(s1) - g2q(s2)) )
    n  = popcount(s_{k-1} xor s1) + popcount(s1 xor s2)
    J  = e1d^2 + e1q^2 + e2d^2 + e2q^2 + LAMBDA * n

The argmin tree takes the smallest J over the lanes of each cycle and keeps a running minimum over the cycles of the axis. On equal costs the smaller q wins. The decision is s1 of the winning sequence. A disabled axis records state 0 instead.

Gate drive
----------

The gate register of axis a loads the decision at cycle ``GATE_CYCLE[a]``. Bit p of the state turns on the high switch of phase p, and its complement the low switch. When a phase's target changes, the switch that conducted turns off at the load edge, and the other turns on ``2 * DEADTIME`` edges later; with DEADTIME = 0 it turns on at the load edge. When an axis becomes enabled, every phase waits one dead time, counted from the strobe at which the enable is copied, before its first switch turns on. Until the axis's first decision loads, its gate register holds state 0, so the low switches turn on after that dead time. A decision that loads before an enable's dead time has ended turns its switches on when that dead time ends. With DEADTIME = 0 the low switches of a newly enabled axis turn on at cycle 2. An axis disabled at a strobe turns its switches off at cycle 2. A disabled or tripped axis, and one whose references are lost, holds both switches of every phase off, and its gate register holds state 0 and takes no decision. Gate outputs and ``fault_n`` change only at even cycles.

Estimator
---------

The estimator identifies R, L and psi of each running axis from the measured currents and the applied states, with exponentially weighted recursive least squares solved by dichotomous coordinate descent (ERLS-DCD), the multiplier-free update named in the reference thesis (Modeling, System Identification, and Control of Interleaved DC-DC Converters, doctoral thesis, 2019, section 2.4.3 and table 2.6). It runs after the four decisions of each sample and finishes before the next strobe.

Regression
~~~~~~~~~~

The two rows come from the voltage equations of the motor. Expressed in the stationary frame, the rows are the rotor-frame rows turned by the rotor angle, so the sums of products that the update forms, and hence every estimate, are the same as in the rotor frame.

The difference of two successive decimator outputs is the current filtered by a cubic B-spline four samples long, whose integrals over the four unit intervals are 1/24, 11/24, 11/24 and 1/24. The voltage that matches it is the applied state weighted by the same kernel. Since each state begins delta_a after its strobe, the kernel covers the states s_{k-1} to s_{k-5}, with weights::

    W_a[j] = C(min(4, j - delta_a)) - C(max(0, j - 1 - delta_a)),  j = 1..5

where C is the cumulative integral of the cubic B-spline on 0..4 (C(1) = 1/24, C(2) = 1/2, C(3) = 23/24, C(4) = 1). The weights, in frac and rounded to nearest, are computed by constant functions of ``foggia_pkg`` from ``GATE_CYCLE``, together with ``H1`` and ``r``.

For axis a at strobe k, with i(k) the stationary-frame current of step 1 of the predictor and i(k-1) that of the previous strobe (0 after reset), and v(s) the candidate table:

* current ``ibar = ((ialpha(k) + ialpha(k-1)) >>> 1, (ibeta(k) + ibeta(k-1)) >>> 1)``;
* difference ``di = (sat16(ialpha(k) - ialpha(k-1)), sat16(ibeta(k) - ibeta(k-1)))``;
* back-EMF direction ``z = (-fmul(D, sin), fmul(D, cos))`` at theta(-32);
* voltage ``vbar = sat16(sum over j of fmul(W_a[j], v(s_{k-j})))`` for each component;
* excitation ``|dialpha| + |dibeta|``.

The rows are ``phi_alpha = (ibar_alpha, di_alpha, z_alpha)`` with ``y_alpha = vbar_alpha``, and ``phi_beta`` and ``y_beta`` likewise. The parameters theta = (R, L, psi) are Q16.16 in the units that make ``y = (phi . theta) >>> 16``. R and L are then in volt counts per current count (L per sample), and psi in volt counts per unit of z.

Update
~~~~~~

With M, NU, MB and Q0 from ``RLS_CFG``, Rm the correlation matrix and r the residual of the axis:

1. Forgetting, for every entry X of Rm and r: ``X = X - (X >>> M)``.
2. Errors, for each row: ``eps = y - ((phi0 theta0 + phi1 theta1 + phi2 theta2) >>> 16)``.
3. ``Rm[i][j] += (phi_alpha[i] phi_alpha[j] + phi_beta[i] phi_beta[j]) >>> 8``.
4. ``r[i] += (eps_alpha phi_alpha[i] + eps_beta phi_beta[i]) >>> 8``.
5. Dichotomous coordinate descent on ``Rm dtheta = r``, with dtheta = 0, step exponent q = Q0 and bit count b = 1::

       repeat NU times:
           p = the first index of the largest |r[j]|
           while 2^17 |r[p]| <= Rm[p][p] 2^q:
               q = q - 1, b = b + 1
               if b > MB: stop
           s = +1 if r[p] >= 0, else -1
           dtheta[p] += s 2^q
           r[j] -= s ((Rm[j][p] 2^q) >>> 16) for j = 0, 1, 2

6. ``theta = theta + dtheta``, each component clamped to its bounds (the register value shifted left by 8), first to the upper bound and then to the lower, so that a lower bound above the upper one wins. The remaining r is stored as the residual.

Sums in steps 2 to 4 are formed exactly and eps is not saturated. Every write of an Rm or r entry, in the descent too, saturates at 40 bits. A stop ends the descent without a step in that iteration.

Hold, initialization and publication
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``EST_EN[a]`` (as copied at the strobe) changes from 0 to 1, the estimator initializes the axis at that strobe: Rm = 256 I, r = 0, and each parameter the midpoint of its bounds, ``(MIN + MAX) << 7``. A hold counter is set to 5 at a strobe at which the state is initialized, the axis is not running or ``EST_EN[a]`` is 0. At any other strobe it counts down by one, stopping at 0, and the update condition below reads the new value, so the first update comes at the fifth strobe after the estimator is enabled on a running axis. The update of step 1 to 6 is made only at a strobe at which the axis runs, ``EST_EN[a]`` is set, the hold counter is 0 and the excitation is at least ``EXC_FLOOR``. Otherwise the state is left unchanged. The stored i(k-1) is updated at every strobe, and the state is initialized even when the axis is not running. The predictor and lanes of a disabled axis still run, so its measured and predicted currents and its cost are computed as usual, and only the recorded decision is 0.

After an update, if ``PUBLISH_EN[a]`` is set, no bank swap is pending, and L lies strictly between its bounds, the coefficient update writes the inactive bank::

    b = min(floor(2^36 / L), 2^24 - 1)
    a = sat16(16384 - ((R b) >>> 22))
    e = sat16((psi b) >>> 22)
    u(s) = (sat16((v_alpha(s) b) >>> 20), sat16((v_beta(s) b) >>> 20))

and word 5 of the bank with R, L and psi in Q8.8 (bits 23:8). Word 5 is written first, then word 0 and words 1 to 4. The swap is then pending and takes place at the next strobe. A publication is not atomic: ``rst_n`` in its middle leaves the words written so far, and the bank is not swapped.

Latency
-------

The schedule is fixed by ``pred_start()`` and ``gate_cycle()`` in ``foggia_pkg``. An axis enters the predictor every 24 cycles, from edge 1 or 2 so that every gate cycle is even. With ``LANES`` = 5:

================================================  ======
Step                                              Cycles
================================================  ======
SRAM reads, rotation, delay steps, common terms   19
issue of 64 sequences, 5 per cycle                13
lane pipeline, argmin tree and running minimum    4
gate register                                     1
per axis, ``GATE_CYCLE - PRED_START``             37
four axes, ``GATE_CYCLE[3]``                      110
================================================  ======

The predictor of axis a+1 runs while the lanes of axis a evaluate. The switching penalty of every sequence needs the state that the previous decision loaded, and the decision must load within the fixed latency that the predictor assumes as its computation delay, so neither the argmin tree nor the decision feedback is pipelined beyond this schedule.

Sizing
------

``LANES`` was set after the first synthesis of the full RTL, before clock gating, to the value whose cell count came nearest the planned 31,000. Cells are logic cells of the flow's synthesis at the slow corner, without buffers, ties, pads and macros.

=====  ===========  ===============  ==============
LANES  Logic cells  Area (um2)       Per-axis cycles
=====  ===========  ===============  ==============
5      84,904       1,156,223        37
6      88,452       1,184,079        35
7      92,717       1,232,927        37
=====  ===========  ===============  ==============

The plan's 31,000 cells assumed about 2,300 cells per lane and a few thousand for the predictor. In this library a 16 x 16 product takes about 1,100 cells, and the predictor needs nine of them to finish an axis in 19 cycles, so the datapath alone is about 36,000 cells. With ``LANES`` = 5 the frozen RTL of release 1.1 synthesizes to 76,663 logic cells (1,100,481 um2). The RTL of release 1.2, with the clock gates of the clock gating section in place of enable multiplexers, synthesizes to 72,546 logic cells (1,063,780 um2) at commit ``178a669``, and this is the planned size from here on.

The cells by unit below were generated by ``scripts/cell_count.tcl`` from the frozen RTL of commit ``c952505``, with the flow's mapping at the slow corner and the hierarchy kept. Clock gates form a row of their own wherever they are instantiated, and the synchronizer flops of the FIFOs and gate drives count with their unit.

.. list-table::
   :header-rows: 1
   :widths: 22 38 10 10 10 10

   * - Unit
     - Instance path
     - Instances
     - Logic cells
     - Flops
     - Area (um2)
   * - Evaluation lanes
     - ``u_core.u_sequencer.gen_lane[*].u_lane``
     - 5
     - 15,765
     - 635
     - 165,566
   * - First-step error units
     - ``u_core.u_sequencer.gen_first[*].u_first``
     - 2
     - 6,306
     - 254
     - 66,226
   * - Argmin tree
     - ``u_core.u_sequencer.u_argmin``
     - 1
     - 1,861
     - 113
     - 20,505
   * - Sequencer
     - ``u_core.u_sequencer``
     - 1
     - 3,311
     - 308
     - 40,199
   * - Predictor
     - ``u_core.u_sequencer.u_predictor``
     - 1
     - 18,252
     - 1,810
     - 244,567
   * - Estimator (RLS-DCD)
     - ``u_core.u_estimator``
     - 1
     - 9,271
     - 1,421
     - 140,386
   * - Coefficient update
     - ``u_core.u_coef_update``
     - 1
     - 2,273
     - 342
     - 34,370
   * - Coefficient arbiter
     - ``u_core.u_coef_arbiter``
     - 1
     - 1,131
     - 21
     - 10,769
   * - Coefficient RAM wrappers
     - ``u_core.u_coef_ram*``
     - 4
     - 1,440
     - 556
     - 35,003
   * - Capture RAM wrappers
     - ``u_core.u_capture_ram*``
     - 4
     - 832
     - 308
     - 19,138
   * - Capture control
     - ``u_core.g_axis[*].u_capture``
     - 4
     - 1,149
     - 52
     - 12,338
   * - Decimators (sinc3)
     - ``u_core.g_decimator[*].u_sinc3``
     - 8
     - 7,833
     - 1,592
     - 137,303
   * - Sample timer
     - ``u_core.u_sample_timer``
     - 1
     - 92
     - 23
     - 1,720
   * - Gate drives
     - ``u_core.g_axis[*].u_gate_drive``
     - 4
     - 1,356
     - 144
     - 17,185
   * - Modulator clocks
     - ``u_core.u_mod_clock``
     - 1
     - 17
     - 4
     - 301
   * - Host link receiver
     - ``u_core.u_link_rx``
     - 1
     - 801
     - 139
     - 12,345
   * - Host link transmitter
     - ``u_core.u_link_tx``
     - 1
     - 402
     - 72
     - 6,289
   * - CDC FIFOs
     - ``u_core.u_cmd_fifo``, ``u_core.u_rsp_fifo``
     - 2
     - 4,160
     - 842
     - 70,012
   * - Register file
     - ``u_core.u_reg_file``
     - 1
     - 5,108
     - 1,391
     - 102,885
   * - Reset synchronizers
     - ``u_core.u_reset_core``, ``u_core.u_reset_gate``, ``u_core.u_reset_host``
     - 3
     - 18
     - 6
     - 435
   * - Clock gates
     - every ``clock_gate`` instance
     - 128
     - 128
     - 0
     - 3,948
   * - Core top level
     - ``u_core``
     - 1
     - 200
     - 10
     - 2,225
   * - Top level and pads
     - ``foggia``
     - 1
     - 4
     - 0
     - 80
   * - Total
     -
     - 177
     - 81,710
     - 10,043
     - 1,143,797

The units add up to 81,710 logic cells (1,143,797 um2) and 10,043 flops, which is 5,047 cells (6.6%), 43,316 um2 (3.9%) and 137 flops more than the flat synthesis of ``flow/synth.tcl``. Each module is mapped alone, so constant inputs and unused outputs are not propagated through its ports and no logic is shared across them. About 2,100 cells of the difference lie in the two first-step error units, which are whole evaluation lanes with two inputs tied to zero and the cost output unused. Flattened into the sequencer before synthesis, they and the sequencer take 7,531 cells instead of 9,617. With the whole hierarchy flattened before ``synth``, the same script gives 76,139 cells (1,099,459 um2) and 9,906 flops. That is within 0.7% of the flat count, and the rest is ABC's result on a netlist elaborated with hierarchy rather than flat.

Clock gating
------------

Registers that load together share one clock gate (the kit cell with test enable, behind the ``clock_gate`` wrapper), so that their enable multiplexers are removed and their clock stops while they hold. Gated groups are the lanes with their feed registers, the sequencer's slot, issue and pipeline control, the two argmin stages, the predictor's registers and tables, the estimator and coefficient update, the capture controllers, the decimators' integrators and comb, each axis's state history and its gate drive's gate register and dead-time counters, the register file's strobe copies, host-written registers, reference and coefficient-write buffers and command, request and response words, each word of the two CDC FIFOs, on the FIFO's write clock, and in each SRAM wrapper the address, the write data and the read data, each on its own gate. The read data gate opens only at the edge after a read, since the macro holds ``A_DOUT`` between reads. The register file's gates of asynchronously reset registers also open while its reset is low, so that a reset held from time zero, which a simulator sees without a falling edge, still loads their reset values. Every gate takes the root clock, and no gate stands behind another. In test mode and during scan shift every gate is held open.

RTL freeze
----------

The RTL was frozen at commit ``c952505``, after the crossings and rtl checks on the placed netlist called for the last changes (the core reset synchronizer and the constant register bits, recorded in runs/netlist_checks.rst). From then on an RTL change needs a reason from a report, a review or a failing test, named in its commit. The outline is fixed with it: a die of 2,526 x 2,526 um (6,380,676 um2) around a core of 1,824.00 x 1,825.74 um, set by the core at 52% utilization and not by the pads.
