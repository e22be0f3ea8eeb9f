full_16: release 1.2 with the coefficient update's product restructured
=======================================================================

full_16 is ``make signoff`` of release 1.2's RTL in a checkout that started with an empty build folder.
It was started at ``178a669``, and the checkout was moved to ``eb97314`` while detailed routing ran, before
the ECO stage read its inputs. The two commits differ only in ``flow/eco.tcl`` and one sentence of the
specification, so every stage before the ECO stage had the same inputs at both. Stage figures are the
flow's own at the slow corner with the stage's parasitics. The rows are in ``runs/runs.csv``.

Coefficient update product
--------------------------

full_15 ended its ECO stage at -0.622 ns on ``u_coef_update.operand_chunk[1]`` to ``product[24]``, with
about 10.2 ns of logic. The product of a 17-bit signed and an 8-bit unsigned operand was written as five
Booth terms, each negated by its own increment, added one after another: ten ripple additions in series.
From ``178a669`` the five terms and a row of their negation bits are reduced by three levels of full
adders to two rows, which a prefix adder sums. The function is the same. A Verilator simulation of all
2^25 operand pairs compared the new function with the old one and with a signed multiply and found no
mismatch; with the negation row left out, the same comparison reported mismatches. Synthesis grew by 127
cells (72,419 to 72,546), and no product path is among the misses of any stage below.

Late clock branch
-----------------

scripts/clock_tree.sh on full_15's final database, with the ECO stage's last extraction, failed::

   clk    u_pad_clk/pad    9367    2.776    3.535    0.759  ... / u_core.g_decimator[7].u_sinc3.previous_comb2[0]$_DFF_PN0_/CLK
   CLOCK-TREE FAIL: slow: clk insertion 3.535 ns over 3.5, clk skew 0.759 ns over 0.6

Only three registers were later than 3.58 ns (from the pad's input pin), all below one copy of
``g_decimator[7]``'s output gate. The copy stood at (1706, 2007) um, while the leaf buffer that clocks it
and the buffer below it stood together at (2016 to 2018, 2018 to 2026) um, so its input and output
wires each ran 310 um from a ``sg13g2_slgcp_1``, the kit's only gate size. Without those three
registers the spread was 0.504 ns.

The ECO stage's branch step could only resize or add delay cells. From ``eb97314`` a branch that is late
by more than the tolerance and has no delay cell to make smaller has its gate, and each buffer below it,
moved to the centre of its driver and loads where that is more than 40 um away, and the round's
placement frees and legalizes the moved cells and routes their nets again. The ECO stage's first round
with this change, run on full_15's routed database, relocated 6 branches (9 cells) and ended at setup
-0.706 ns and hold -0.019 ns with no router violation, against -0.734 ns and -0.024 ns without it.
scripts/clock_tree.sh on that round's database, with its extraction (the slow file standing in at
typical), then passed::

   clk    u_pad_clk/pad    9367    2.704    3.251    0.547  u_core.u_coef_ram0.u_sram/A_CLK / u_core.u_capture_ram3.rdata[0]$_DFF_P_/CLK
   CLOCK-TREE PASS

That trial was stopped after its first round.

Stages
------

==========================  =================  ============  ======================================
Stage                       WNS / TNS (ns)     Hold (ns)     Note
==========================  =================  ============  ======================================
synthesis                   --                 --            72,546 cells, 1,063,780 um2, 2 min
placement                   -0.04 / -0.29      -0.67 ideal   4 min
clock tree                  -0.63 / -29.83     0.02          target 3.211 ns, no branch left late
global route                -0.82 / -23.50     0.05          overflow 0, 68 endpoints, 9 min
detailed route              --                 --            0 violations, 5.55 m, 43 min
ECO round 0 (routed)        -0.181             -0.305        2 slew, 3 capacitance, 8 antenna nets
ECO round 1                 -0.045             0.018         no other miss, 23 min
==========================  =================  ============  ======================================

The misses at global route were 17 decimator comb registers (the worst from
``u_sample_timer.comb_step[0]``, through a chain of nine fanout buffers of 1.6 ns, with 0.5 ns of clock
skew against it), 32 predictor table entries and 6 rotator registers, and a few of the predictor's
other registers. In the routed measurement of round 0 only five setup endpoints missed.
ECO rounds 4 to 6
-----------------

Rounds 2 and 3 gained nothing (-0.050 and -0.055 ns). Sign-off's own run on the round 3 layout failed
only its slack check, on the same figure::

   FAIL  slack        38 of 39 items passed, 165 s
        fail setup/func/slow_1p08V_125C: -0.055439 ns (at least 0), u_core.u_sample_timer.comb_step[0]$_DFF_PN0_/Q
        to u_core.g_decimator[5].u_sinc3.current[14]$_DFF_PN0_/D; 4 of 21362 endpoints miss, by 0.1599 ns in all

Three of the four misses were the decimator comb path above, which passed eight ``sg13g2_buf_16`` fanout
buffers and an ``sg13g2_inv_16`` of one repair_design chain, each load of the chain on the next buffer.
Sizing had nothing left on it, and the capture registers could not take a later clock, since their own
paths onward had less than the 0.3 ns that the skew step keeps. The ECO stage now moves the first load
after a run of two or more buffers on a missing path onto the earliest net of the run that has room
under the fanout limit of eight and is driven by a buffer or inverter. Round 4, resumed from round 3's
database, moved two loads and left one endpoint at -0.050 ns::

   eco: 2 loads moved past buffer runs
   eco: round 4 setup -0.050 ns hold 0.023 ns slew misses 0 cap misses 0 antenna nets 0 drc 0 open nets 0 (16 min)

The last miss, ``u_reg_file.state[2]`` to ``u_reg_file.rsp_wdata[29]``, runs through two ``sg13g2_buf_1``
and two ``sg13g2_buf_2`` fanout buffers of 0.5 to 0.7 ns each and an ``sg13g2_a221oi_1`` of 1.55 ns. The
round's own session, which times both corners with the extracted wires of the last measurement and the
placement estimate of changed nets, did not see it: its repair at the margin of 0.01 ns reported only
the decimator endpoints. Round 5 repaired in the session to 0.08 ns, which resized two other cells and
ended at -0.033 ns on the same path, unchanged. The check sessions now also return the endpoints they
find short, and round 6 sizes the buffers and inverters of size 1 and 2 on those paths to 4.

Round 5 resized two other cells and left the path as it was (-0.033 ns), and a first form of the last
step, which sized the small cells on the session's own worst path to each measured endpoint, sized 12
cells elsewhere and ended at -0.051 ns, since the session's worst path to ``rsp_wdata[29]`` ran through
other cells. With the check sessions naming the cells, round 6, resumed from round 5, sized the seven
buffers and inverters of the measured path to 4::

   eco: 7 buffers and inverters on measured setup misses sized to 4
   eco: round 6 setup 0.096 ns hold 0.023 ns slew misses 0 cap misses 0 antenna nets 0 drc 0 open nets 0 (23 min)
   eco: func_slow setup 0.096 ns (0 endpoints) hold 0.120 ns
   eco: func_fast setup 5.920 ns (0 endpoints) hold 0.023 ns
   eco: shift_slow setup 3.210 ns (0 endpoints) hold 0.051 ns
   eco: shift_fast setup 7.461 ns (0 endpoints) hold 0.023 ns

So the layout is rounds 1 to 3 of ``eb97314``, round 4 of the buffer run step, round 5 of the wider
margin, and round 6 of ``dda5bfe``, each resumed from the round before. ``make signoff`` of ``dda5bfe``
from a clean checkout would run all these steps from round 1 and reach a different layout; that run,
of ``a2169b2``, is full_17 (runs/full17.rst).

Sign-off of the round 3 layout
------------------------------

``make signoff`` went on from round 3's database to the final database, GDS and views, and the sign-off
command failed only its slack check (28 passed; frozen, rebuilt, levels, faults and record not
applicable to a block without a frozen table). Its figures include 24.012 mW of workload power at
typical, against 52.03 mW on release 1.1, and a hold slack of 0.023 ns. The project's checks that follow
it passed: scan flush, four-state reset, supply drop (1.27 mV on VDD, 0.106%; 1.35 mV on VSS, 0.113%)
and the clock tree::

   clk    u_pad_clk/pad    9367    2.522    3.102    0.580  u_core.u_coef_ram1.u_sram/A_CLK / u_core.u_coef_ram2.write_enable$_SDFF_PN0_/CLK
   CLOCK-TREE PASS

Prefix adders in synthesis
--------------------------

Every miss above sits on a long carry chain behind a skewed or buffered start. A trial (trial_sklansky)
synthesized the same RTL with the kit's generic adders mapped to Sklansky prefix adders
(``synth -extra-map +/choices/sklansky.v``): 72,905 cells (+359), -0.08 ns at placement, -0.01 ns
(TNS -0.01 ns) after the clock tree against -0.63 ns (TNS -29.83 ns), and -0.42 ns (TNS -12.45 ns) at
global route against -0.82 ns (TNS -23.50 ns), with no overflow. It was stopped there and is not in
the flow.

Sign-off of the round 6 layout
------------------------------

``make signoff`` at ``dda5bfe`` went on from round 6's database to the final database, GDS and views,
and the sign-off command passed::

   PASS  slack        39 of 39 items passed, 187 s
   PASS  lvs          24 of 24 items passed
   PASS  drc          3 of 3 items passed, 4365 s
   SIGNOFF PASS foggia: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=24.011 period_ns=10 setup_slack_ns=0.095808 hold_slack_ns=0.022922 timed_endpoints=49310

The project's checks that follow it passed::

   SCAN-FLUSH PASS
   FOUR-STATE PASS
   clk    u_pad_clk/pad    9367    2.498    3.076    0.578  u_core.u_coef_ram1.u_sram/A_CLK / u_core.u_coef_ram2.memory_enable$_SDFF_PN0_/CLK
   CLOCK-TREE PASS
   PASS drop VDD: 1.27 mV, 0.106% of 1.200 V (limit 2.0%, headroom 1.894 points)
   PASS drop VSS: 1.35 mV, 0.113% of 1.200 V (limit 2.0%, headroom 1.887 points)
   POWER-GRID PASS

==============  ===================  ===================
Figure          Round 3 layout       Round 6 layout
==============  ===================  ===================
setup (ns)      -0.055               0.096
hold (ns)       0.023                0.023
power (mW)      24.012               24.011
sign-off        FAIL (slack), 28     PASS, 29
==============  ===================  ===================

Release run
-----------

The release run ``signoff run signoff/foggia.toml --release`` was made on the same build in a checkout
of ``7eb7120``, whose flow, constraints and RTL equal ``dda5bfe``'s and whose runs/signoff.csv holds
the record of the round 6 sign-off, with 7 jobs beside the clean run below, in 2,142 s::

   PASS  mutants      2 of 2 items passed, 1680 s
   PASS  lvs          24 of 24 items passed, 2135 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS foggia: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its report gives ``"release": true`` and nothing not run. Two of its notes are weaknesses of the
judgement, not misses: the RTL comparison proves 31,748 of 31,757 compare points and rests 9 (the
estimator's ``product[16]`` and eight more) on 20,000 random cycles, and the mutant run's survivors
are 12 and 93, both in signoff/pending. ``make views-check`` passed nine of nine on the hand-off
folder (runs/handoff_views.rst), ``make reports`` gave 130 figures (runs/reports_excerpt.rst), and the
power breakdown of the final database summed to 24.146 mW against the command's 24.011 mW (+0.56%,
runs/power_breakdown.rst).
