full_15: release 1.2 with the function repairs
==============================================

full_15 is ``make gds views`` of the RTL with the clock gating of release 1.2 and the function repairs, in
one build folder that started empty, restarted from the stage whose inputs changed. Figures are the
flow's own at the slow corner with the stage's parasitics, not the sign-off command's. The rows are in
``runs/runs.csv``.

Chain heads resized in placement
--------------------------------

The first placement (``1f4161d``) ended at -7.80 ns, TNS -860.41 ns, against -0.04 ns on trial_12d::

   Startpoint: hrx_data[3] (input port clocked by hclk)
   Endpoint: u_core.u_sequencer.u_predictor.pred_addr[1]$_DFF_P_
    17.406 v u_core.u_sequencer.u_predictor.pred_addr[1]$_DFF_P_/SCD (sg13g2_sdfrbpq_2)
    -7.796   slack (VIOLATED)

``pred_addr[1]`` heads scan chain 3. ``constraints/host_link.sdc`` disables the SCD check of each chain head
on its cell, and the register was ``sg13g2_sdfrbpq_1`` after global placement and ``sg13g2_sdfrbpq_2``
after ``repair_design``. OpenSTA drops the disabled arc with the swapped cell, so ``repair_setup`` then
worked on this false miss ahead of the real ones. From ``4f7a47d`` the stages set the arcs again after each
repair that can resize (``disable_scan_head_checks``), and the ECO stage too from ``74084fc``. The next
placement ended at -0.00 ns, TNS -0.01 ns.

Delay chains below gates in generate arrays
-------------------------------------------

After the CTRL read change (``e7cfaaf``) the flow ran again from synthesis. The clock tree stage set its
target at 3.489 ns, against 3.26 ns before, and global route ended at -1.57 ns, TNS -150.89 ns, hold
0.04 ns, with no overflow. Its worst path had 0.9 ns of clock skew against it::

   3.554 ^ u_core.u_sample_timer.comb_step[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
   2.648 ^ u_core.g_decimator[7].u_sinc3.current[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)   (+10 ns)
   -1.569   slack (VIOLATED)

The gated branch of ``g_decimator[7]``'s output registers had received no delay. The balancing log
held warnings of the form::

   [WARNING STA-0363] pin 'clkbuf_0_u_core.u_reg_file.gen_reference\\[2\\].reference_clk/A' not found.
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified

A delay chain below a gate is inserted before the gate's loads, which are the tree's buffers. Their
names carry the escaped brackets of a generate array, and as one list of names they reached ``get_pins``
escaped twice and matched nothing, so every gated branch in a generate array stayed early. Each load is
now found by its own name (``flow/clock_balance.tcl``). The same fault was in every run since delay
chains went below gates (``d9c37d2``), trial_12e included.

The target itself came from one copy of ``g_decimator[7]``'s output gate at the northeast edge, 0.216 ns
after every other branch, which the tree's lift could not move up since the buffer above it was full.
The first pass now takes as target the latest branch within the tolerance of the next, and leaves up to
four such outliers late.

==========================  ===============  ==================  =================  ========================
Clock tree stage            Target (ns)      Delay cells, pass 1  Delay cells, pass 2  Earliest branch after it
==========================  ===============  ==================  =================  ========================
``e7cfaaf``                 3.489            1,482               805                2.513 ns
with ``clock_balance.tcl``  3.273            1,009               45                 2.864 ns
==========================  ===============  ==================  =================  ========================

Stages with the fixes
---------------------

==========================  =================  ===========================  ===========================
Stage (commit)              WNS / TNS (ns)     Hold (ns)                    Note
==========================  =================  ===========================  ===========================
placement (``e7cfaaf``)     -0.85 / -22.08     -0.67 (clocks ideal)         predictor rotator path
clock tree (``4c26b1e``)    -0.92 / -3.28      0.01                         target 3.273 ns
global route (``4c26b1e``)  -1.13 / -10.53     0.04                         overflow 0, 60 endpoints
==========================  =================  ===========================  ===========================

The worst path after the clock tree and at global route is one product of the coefficient update, from
``u_coef_update.operand_chunk[1]`` to ``u_coef_update.product[24]``, with about 10.2 ns of logic; the
netlist of ``e7cfaaf`` has 384 cells fewer than that of ``74084fc``, whose worst path after the clock tree
was a predictor rotator path at -0.38 ns. scripts/clock_tree.sh on the clock tree database with placement parasitics gives a clk skew
of 0.784 ns at slow against the 0.6 ns limit, from ``u_coef_ram2``'s SRAM clock pin (2.632 ns) to a
register below the branch left late (3.416 ns), and 0.502 ns at typical and 0.322 ns at fast. The ECO
stage aims every SRAM clock pin within 0.5 ns of the latest register, which this estimate has not seen.

Routing
-------

``runs/full15_routed.png`` is the routed database. Detailed routing took 35 minutes for the whole stage, its first pass 27.6 minutes (trial_12d 84.6,
release 1.1's baseline 148.9), and ended with no violations (3,587, 494, 414, 19 and 0 after its
iterations) and 5.47 m of wire. The ECO stage's round 0 measured setup -0.872 ns, hold -0.396 ns, one
slew and ten capacitance misses and four antenna nets.

ECO stage
---------

The ECO stage's first round stopped in its clock branch step::

   eco: round 0 setup -0.872 ns hold -0.396 ns slew misses 1 cap misses 10 antenna nets 4 drc - open nets 0 (1 min)
   [ERROR EST-0104] inconsistent parasitics state

A copy of the stage with each branch shift caught showed 4 of 26 shifts failing, each where
``insert_buffer`` added a delay cell to a branch that had no delay chain of its own (the clock pins of
``u_capture_ram3`` and ``u_coef_ram0``, and two gate copies), while the shifts that only resized chains
went through. After them the round went on through the register skew, repair, long wires and hold::

   eco: clock median 3.224 ns, range 3.068 to 3.827 ns, 12 branches moved with 16 delay cell changes
   eco: 8 of 8 setup misses given a later clock, limit 3.545 ns, latest clock pin 3.829 ns
   eco: 130 hold endpoints given delay cells

From ``05cbc67`` the stage leaves such a branch unshifted and counts it. The stage was started again
from the routed database with that change::

   eco: clock median 3.224 ns, range 3.068 to 3.827 ns, 12 branches moved with 16 delay cell changes, 4 not shifted
   eco: 2 nets in pieces routed again: clk_trunk_1_net clk_trunk_2_net
   eco: round 1 setup -0.734 ns hold -0.024 ns slew misses 0 cap misses 2 antenna nets 0 drc 0 open nets 0 (21 min)

Seven endpoints missed setup after round 1, and the worst hold was 0.005 ns short at ``u_coef_ram2``'s
``A_ADDR[3]`` at slow. The stage's rounds only size cells, swap pins and shift clock branches, so a miss
of 0.73 ns on the coefficient update's product path needs a change before the layout. The next rounds
moved setup little::

   eco: round 2 setup -0.628 ns hold 0.004 ns slew misses 0 cap misses 1 antenna nets 0 drc 0 open nets 0 (16 min)
   eco: round 3 setup -0.622 ns hold 0.022 ns slew misses 0 cap misses 0 antenna nets 0 drc 0 open nets 0 (14 min)

The final database, GDS and views were being built when the work was landed, and the sign-off command
has not run on full_15.

Gate-level runs
---------------

The sign-off command's gatesim check passed all twelve bench runs, the repair tests included, on the
synthesized netlist of ``e7cfaaf`` and on full_15's placed database (``--only gatesim`` with the layout
variable pointed at ``4_place.odb``)::

   PASS  gatesim      24 of 24 items passed, 566 s

The four-state reset simulation passed on the synthesized netlist of ``74084fc`` (``FOUR-STATE PASS``), and
the floorplan check (``check_floorplan: all passed``) and the early sign-off (``SIGNOFF PARTIAL``, 4 passed)
on its placed database.
