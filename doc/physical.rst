Floorplan, clocking and power
=============================

The chip is one flat level. Its outline follows from the synthesized cell area and the macro arrangement below, and was fixed at RTL freeze (commit c952505).

Outline
-------

Utilization is the standard-cell area at the floorplan, with every flop already its scan twin, over the core area less the macros' area. It starts at 52%. The core is fixed at 3,800 sites by 483 rows; release 1.2's gated netlist, without the enable multiplexers that its clock gates replace, fills it to 50.4%.

========================================  ==================  =====================================
Figure                                    Plan                Flow (LANES = 5, frozen RTL c952505)
========================================  ==================  =====================================
logic cells at synthesis                  about 31,000        76,663
cell area at the floorplan, scan flops    0.73 mm2            1.244 mm2
SRAM area                                 0.93 mm2            0.933 mm2
utilization at the floorplan              52%                 51.9%
core                                      about 1.54 mm       1,824.00 x 1,825.74 um
die                                       2.24 mm             2,526 x 2,526 um (6,380,676 um2)
========================================  ==================  =====================================

At most twenty pads a side, each 80 um wide, with 180 um corner cells, the 70 um bond pads and the 70 um seal-ring offset, need a die of 2,243 um. The core that the cells need at 52% is larger, so the core and not the pads sets the die, and the pads of each side are spread evenly along their row. A 1 um filler separates supply pads that would otherwise abut, because the kit's supply pads break its spacing rules when they touch.

Macros
------

The SRAMs are unrotated or mirrored about the x axis only, lie on the manufacturing grid, and keep a halo of 20 um where they face logic. Their pins are all on one long edge, spread evenly along it, with the address and controls in the middle. Over an SRAM, Metal1 to Metal4 are blocked and Metal5 carries the grid's east-west straps, so no signal crosses an SRAM.

* The four coefficient SRAMs (784 x 119 um) stand in two rows, axes 0 and 1 flush with the top core edge (R0, pins facing south) and axes 2 and 3 flush with the bottom edge (mirrored, pins facing north), each row flush with the left edge. The second SRAM of a row starts 844.80 um from the left edge, which leaves a routing gap of 60.32 um between the two. Every coefficient SRAM thus faces the logic between the rows with its whole pin edge.
* The four capture SRAMs (417 x 336 um) form one column flush with the right core edge, centred between the rows: from the bottom, axis 3 (mirrored) and axis 2 around a 60 um channel, 4 um, then axis 1 (mirrored) and axis 0 around a second 60 um channel. Each channel opens west to the logic and carries a soft placement blockage, so that the placer leaves it to the registers that serve its SRAMs.
* Between the rows remain 1,588 um, and the capture column takes 1,470 um, which leaves 60.5 um below it and 57.9 um above it under the rows' east ends, and bands of 20.5 and 17.9 um of rows between the halos.

After global placement, every cell of a coefficient SRAM wrapper (139 each in release 1.1, 143 with release 1.2's gates) is moved to a band just outside the halo in front of its SRAM's pin edge, and legalization spreads them. Up to release 1.1 each kept its own x, clamped to the SRAM's extent, which stacked about 60 cells at each row gap's mouth; from commit 1533dee a cell that shares a net of two or three pins with an SRAM pin goes to that pin's x (runs/release12_trials.rst). Left to the placer, the read registers went towards their loads and left long nets on the SRAMs' weak outputs.

The pads behind a row reach the logic along the strip between the core edge and the pad ring, through the row's gap or past its east end. Past the east end of each row, beside the eastern coefficient SRAM, the core's corner is closed by the SRAM, the capture column and the core edge, and opens to the logic only through the 20 um band under the capture column; from commit 8637c5b it has no rows, since release 1.2's first trial placed argmin and lane registers there and their wires went round (runs/release12_trials.rst). The clk, rst_n, mod_data[6] and mod_data[7] pads face the rows' west ends.

The decimators and sample timer are placed near the west pads, the predictor, estimator and coefficient update between the rows, the lanes and argmin tree beside them, the host link and register file under the north host pads, and the gate drives near the south and east pads. These places come from the placer, led by the pads and macros; no region constraint is used. Global placement aims at a density of 0.55, close to the 52% average, because the cell area grows by about 27% after it (tie cells, repair buffers, the clock tree's buffers and delay cells, the reset tree). At 0.65 the estimator's region reached 95 to 111% of its area after the clock tree on full_11, and the ECO stage's resized cells found no room there.

Floorplan revision
~~~~~~~~~~~~~~~~~~

The first routed layout kept the coefficient SRAMs as two facing pairs in the northwest corner, each pair around a 150 um channel with the pin registers. Every coefficient SRAM signal (64 read data, 64 write data, 64 bit mask, 8 address and the controls) then left a 784 um channel through its east mouth. Routed, those wires were up to three times their placed length, the worst of 929 slew and 340 capacitance misses lay on them, and the channel registers were the latest clock sinks (3.62 ns insertion, 1.01 ns skew at slow). The rows arrangement above replaced it after both were taken through the same flow (runs/floorplan_trial.rst).

Clocks
------

==========  ===================================  ===============  ===============
Clock       Source                               func             shift
==========  ===================================  ===============  ===============
clk         pad at the southwest corner          10 ns            40 ns
hclk        pad on the north side                40 ns, async     40 ns
mod_clk0/1  clk/5, generated on the output pads  50 ns            not defined
htx_clk     hclk forwarded to its pad            40 ns            40 ns
==========  ===================================  ===============  ===============

Setup uncertainty is 0.3 ns on clk and the modulator clocks and 1.2 ns on hclk and htx_clk; hold uncertainty is 0.05 ns.

Clock tree
----------

Insertion from the pad is at most 3.5 ns and skew at most 0.6 ns at every corner, to every register and SRAM clock pin. The clk pad stands at the southwest corner, while the leaves' centroid lies near the middle of the logic, about 0.8 mm east and 0.6 mm north of it. The tree is built in five steps (flow/cts.tcl).

#. Trunk. Buffers (sg13g2_buf_16) at equal spacing of at most 600 um carry clk from the pad east and then north to the centroid of its leaves. Its wires have twice the default width and spacing on Metal2 to Metal5, which halves their resistance and keeps coupling off the longest clock wires.
#. Gate copies. The placer spreads the registers behind one clock gate over up to 1.1 mm (the lane array's gate clocks 1,014 registers, the predictor's window gate 422), which would give those branches twice the depth of the rest of the tree. Each gate is copied, with the same enable and test enable, until every copy clocks at most 48 registers within 150 um, and each copy is placed at the centre of its group.
#. Channel taps. The clock pins of the registers in each channel between facing SRAMs (the two capture channels) hang on a buffer at the channel's mouth to the logic, so that their subtree stays inside the channel and a single clock wire enters it. In the channel floorplan of the first routed layout, an upper branch had joined points below an SRAM to points inside a channel, and at global route its wire went round the SRAM (0.6 pF and 1.4 ns, run full_grt_6).
#. Tree. The tree builder clusters leaves by eight, since every kit cell has a fanout limit of 8 that binds clock nets too, and buffers wires every 300 um. Its leaf buffers are sg13g2_buf_4 and its other buffers sg13g2_buf_8 (release 1.2; release 1.1's tree used sg13g2_buf_16 throughout), and the buffers below clock gates are sg13g2_buf_4.
#. Late branches. A tap buffer, a clock gate and an SRAM clock pin hang on the tree as leaves, so the registers below a tap or a gate, and the SRAM itself, come a level or more after the registers that the tree reaches directly. Each such branch input that arrives more than 80 ps late against the mean of all clock pins moves up the tree, one buffer at a time, onto the input net of the buffer that drove it (at most four passes).
#. Branch balancing. Each branch (a gate copy, the ungated register tree, a tap, each SRAM) is measured at the slow corner, and delay cells go in at the input of every branch whose mean arrival is more than 80 ps early, in two passes. The target is the latest branch that lies within 80 ps of the next one, so that up to four lone late branches are left late instead of setting the target for all the others (on full_15 one gate copy at the northeast edge stood 0.216 ns above the rest). From commit d9c37d2 (release 1.2), a gate whose enable has more than 0.5 ns of setup slack at its early clock takes its delay cells below it, on the gated clock, where they switch only while the gate is open; the gate's own clock stays early, and its registers are clocked as before. On trial_12e 1,299 of 1,621 delay cells stood below gates (runs/release12_trials.rst), but until commit 4c26b1e the chains below the gates of generate arrays were not inserted, so those branches stayed early (runs/full15.rst).

On full_14, the signed-off layout of release 1.1, clk reaches its sinks 2.383 to 2.953 ns after the pad pin at slow (skew 0.570 ns), 1.530 to 1.931 ns at typical (0.401 ns) and 1.053 to 1.344 ns at fast (0.290 ns); hclk 1.171 to 1.362 ns at slow (0.191 ns), 0.726 to 0.849 ns at typical and 0.474 to 0.562 ns at fast (scripts/clock_tree.sh with the sign-off run's parasitics, runs/full14_signoff.rst). The earliest clk sink is u_coef_ram3's SRAM clock pin, aimed early for the hold of its inputs, and the latest a decimator register behind a copy of its clock gate. The insertion of that register divides along its path as follows (``make clock-budget``, runs/clock_budget.rst; each stage with the wire before it):

=====================================  ======  =========  =========  =========
Part                                   Stages  slow (ns)  typ (ns)   fast (ns)
=====================================  ======  =========  =========  =========
pad cell (sg13g2_IOPadIn)              1       0.150      0.095      0.059
trunk (sg13g2_buf_16)                  4       0.652      0.427      0.300
top levels 0 to 3 of the tree          4       0.601      0.386      0.267
lower levels and leaf buffer           3       0.789      0.544      0.403
balancing delay cell                   1       0.199      0.121      0.078
clock gate copy (sg13g2_slgcp_1)       1       0.264      0.168      0.109
levels below the gate                  2       0.297      0.191      0.127
insertion                              16      2.953      1.931      1.344
=====================================  ======  =========  =========  =========

Of the 3.5 ns, the pad cell, the trunk and the top levels take 1.40 ns at slow and the leaves below them 1.55 ns, and 0.55 ns is left. On full_11 the figures were 3.085 and 0.642 ns at slow, a skew miss of 42 ps between an SRAM clock pin aimed early and a register of the same SRAM; the ECO stage has since aimed no SRAM clock pin more than 0.5 ns before the latest register, and full_13 is the first layout built with that limit.

On full_17, the signed-off layout of release 1.2, clk reaches its sinks 2.524 to 3.102 ns after the pad pin at slow (skew 0.578 ns), 1.581 to 1.971 ns at typical (0.390 ns) and 1.048 to 1.333 ns at fast (0.284 ns), and hclk 1.793 to 2.098 ns at slow (0.304 ns), 1.098 to 1.306 ns at typical and 0.708 to 0.864 ns at fast. Its latest clk sink is a coefficient SRAM wrapper register (``u_coef_ram2.memory_enable``) on the ungated register tree, whose root stands behind two balancing delay cells that hold it back to the gated branches (0.962 ns of the 3.102 ns at slow); the pad cell takes 0.147 ns, the trunk 0.638 ns, the top levels 0.725 ns and the lower levels 0.630 ns (runs/clock_budget.rst).

An SRAM's input pins need about 1.0 ns of hold at slow (0.85 ns on the address), against about 0.35 ns of clock-to-output from the register beside them. Each SRAM clock pin is therefore balanced to arrive 0.3 ns before its pin registers, which also gives the read path time, and hold repair adds the rest as delay cells. The lead counts against the skew limit, which the project's check measures over every register and SRAM clock pin. The ECO stage therefore aims no SRAM clock pin more than 0.5 ns before the latest register clock pin.

After the tree, clocks are propagated in every later stage, and setup and hold are repaired at the slow and fast corners. The clock-tree stage legalizes after its hold repair and then sizes cells once more for setup, because legalization spreads the repairs' new cells over full rows (runs/cts_legalization.rst). Port budgets count from each clock's edge at its pad, as the specification states them, so the insertion inside the chip is part of every port path.

Reset tree
----------

Each of the three reset synchronizers drives its domain through a test-mode multiplexer, and the core reset reaches 3,001 asynchronous reset pins and 4 gate inputs through one inverter. flow/reset_tree.tcl, the first step of the clock-tree repair stage, takes out the fanout buffers that placement put on these nets and builds each as a tree: leaf groups of at most 8 pins within 120 um (the Liberty's fanout limit), groups of groups above, a buf_4, buf_8 or buf_16 at each group's centre by its load, and every net under 140 fF on the placement estimate, since one long net in ten was extracted at 1.9 times that estimate on the first routed layout. Buffers stay out of the SRAMs and their halos, and the pins inside a capture channel leave it through its mouth. On the rows floorplan the core tree is 13 levels and 534 buffers deep and reaches its latest pin 5.97 ns after the clock edge at slow, which leaves 6.1 ns of recovery slack (runs/reset_tree.rst). Placement's repair had built chains of sg13g2_buf_1 there, one of which drove 559 fF, and recovery missed by 1.60 ns on the first routed layout.

Timing exceptions
-----------------

============================================  ===============================================================
Exception                                     Reason and proof
============================================  ===============================================================
mod_data to clk, multicycle 4 setup, 3 hold   the capture registers load four edges after the modulator clock rises; the testbench moves the data at random inside the 2 to 22 ns window and checks every decimator output
gate_h, gate_l, fault_n, multicycle 2 and 1   the output registers load only on even cycles; the testbench asserts that no such output changes in consecutive cycles
clk and hclk crossings, max delay 10 ns       Gray pointers and flags through two-flop synchronizers, with hold false
rst_n, hrst_n, trip_n, max delay 10 ns        asynchronous inputs into synchronizers
scan data pins in func                        scan enable is held low, so the first register of each chain ignores its scan input
============================================  ===============================================================

Power grid
----------

A ring of two 10 um bands, on TopMetal1 on the west and east sides and on TopMetal2 on the north and south sides, joins the twelve core supply pads. Straps of 6 um at a 60 um pitch run north-south on TopMetal1 and east-west on TopMetal2 over the whole core, SRAMs included, and Metal1 follow-pin rails join TopMetal1. Over each SRAM, Metal5 straps of 4 um at a 20 um pitch cross its Metal4 supply pins and join TopMetal1.

pdngen joins the west and east pads to the ring with TopMetal2 straps. On the north and south sides the ring bands and the pads' rails would need a strap that crosses the other net on its own layer, so flow/pad_straps.tcl draws them: the VDD pads, whose rail lies farther from the core, get a TopMetal2 strap from their rail across the VSS rail to the outer (VDD) band, and the VSS pads a TopMetal1 strap that continues their rail across the outer band to the inner (VSS) band, joined there by TopVia2 cuts. Each strap keeps 2 um from every shape of the other net on its layer, so a pad's strap can be split around a core strap, and is drawn as fingers of at most 25 um with 5 um between them, since a top-metal shape wider than 30 um needs slits.

The sizing rests on an estimated 75 mW (1.25 times the top of a 40 to 60 mW estimate), or 62.5 mA a rail at 1.2 V, about 10.4 mA a pad (runs/pdn_first_sizing.rst). The project's check (scripts/power_grid.py) holds the sign-off command's measured currents and drops, scaled to 1.25 times the workload's power, to the 2% drop and the 70% current-density limits on every ring segment, strap, via and pad connection.

Sizing against the signed-off layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On full_13 and full_14 alike (their pad currents differ by less than 0.01 mA) the workload draws 52.03 mW, 8.51 mW of it in the pad cells, so the core grid carries 43.52 mW, 36.3 mA a rail; at 1.25 times that, 45.3 mA a rail (``make reports``, runs/reports_excerpt.rst). The pads do not share it evenly: the largest, ``u_pad_vdd_north_0``, carries 10.5 mA (23% of VDD), and the smallest, ``u_pad_vdd_east``, 5.3 mA. The busiest pad thus carries about the estimate's average of 10.4 mA, since the estimate of 75 mW lies 15% above the measured 65.0 mW and counted no share for the pad cells.

Each class of element against 70% of the LEF's DC limit, at 1.25 times the workload (share of that limit, worst element):

.. list-table::
   :header-rows: 1

   * - Class
     - Width or cuts
     - Limit at 70%
     - Worst current
     - Share
   * - ring band beside a pad (TopMetal2)
     - 10 um
     - 112 mA
     - 4.0 mA (VDD, north-east)
     - 3.6%
   * - strap over an SRAM (Metal5)
     - 4 um
     - 5.6 mA
     - 0.23 mA
     - 4.1%
   * - strap (TopMetal1)
     - 6 um
     - 63 mA
     - 1.8 mA
     - 2.9%
   * - via array (Via1 to Via4, two cuts)
     - 2 cuts
     - 0.56 mA
     - 0.048 mA
     - 8.6%
   * - pad connection (TopVia2, one cut of a VSS pad strap)
     - 1 cut
     - 7.0 mA
     - 0.75 mA
     - 10.8%
   * - follow-pin rail (Metal1)
     - 0.44 um
     - 0.31 mA
     - 0.087 mA
     - 28.3%

The grid binds first at the Metal1 follow-pin rails, which the cell rows fix, and then at the single TopVia2 cuts of the VSS pad straps; the ring and the straps stay under 5% of the limit. The drop binds nowhere: 3.17 mV on VDD (0.264%) and 3.03 mV on VSS (0.252%) against 24 mV. The margins are therefore 7.6 times on the drop, 9 times on the pad connections and 3.5 times on the rails. The ring's 10 um bands and the straps' 60 um pitch are kept from the first sizing and are not narrowed, since the straps lie on the top metals, which no signal uses, and the margins cover a workload well above the one measured. Cell pins, judged at Metal1's least width where their shapes are outside the DEF, reach 71% of the limit; those are the cells' own wiring, outside the grid, and the figure is an upper estimate.

Release 1.2 (full_17) draws 24.01 mW in the same workload, 8.52 mW of it in the pad cells, so at 1.25 times that the six pads of each rail carry 16.1 mA in all, the busiest (``u_pad_vdd_north_0``) 3.58 mA. The drop is 1.27 mV on VDD (0.106%) and 1.35 mV on VSS (0.113%), and the largest shares are 16.6% on a Metal1 rail, 4.0% on a TopVia2 cut of a VSS pad strap and 31.4% on cell pins, the last again an upper estimate (runs/reports_excerpt.rst). The grid is the one sized above for release 1.1's load, which is more than twice release 1.2's.

Workload power by group
-----------------------

The sign-off command's power check gives the testbench's sustained workload at typical. The groups come
from ``scripts/power_breakdown.tcl`` and ``scripts/power_breakdown.py`` on the final database with the
sign-off run's parasitics and activity (runs/power_breakdown.rst).

==========================================  ==========================  ==========================
Group (mW)                                  Release 1.1                 Release 1.2
==========================================  ==========================  ==========================
clock tree and tap buffers                  21.70                       6.84
balancing delay cells                       3.49                        1.35
clock gates and copies                      1.04                        1.65
hclk tree and clk trunk                     0.67                        0.33
register clock pins                         13.72                       2.39
registers (data)                            1.14                        1.20
combinational logic                         2.04                        1.84
SRAMs                                       0.03                        0.03
pad cells                                   8.51                        8.52
core (without pad cells)                    43.83                       15.63
sum (sign-off figure)                       52.34 (52.03)               24.14 (24.01)
==========================================  ==========================  ==========================

Release 1.1's column is the final database of the clean run of its commit (0d46b85), whose sign-off
power equals full_14's 52.03 mW; that layout differs from full_14 only in the ECO stage's third round
(runs/baseline_0d46b85.rst). Release 1.2's column is full_17, its signed-off layout (runs/full17.rst).
The clock gates and the smaller tree buffers of release 1.2 take the core from 43.83 to 15.63 mW.

Routing
-------

Signals and clocks route on Metal2 to Metal5, with Metal1 left to the cells' pins and rails and the top metals to the grid. Global routing derates Metal2 by 0.3, Metal3 by 0.2 and Metal4 and Metal5 by 0.1, which keeps the two lower layers a little sparser for the detailed router's pin access. It leaves Metal4 and Metal5 at 16% and 6% of their capacity, and the detailed route takes 100 to 120 minutes, most of it in the first three passes and in the last few violations. A stronger derating (0.65, 0.5, 0.15 and 0.15) moved the long wires up, but its detours around the cleared overflow took setup at global route from -1.24 to -5.59 ns (runs/route_layers.rst).

Wire parasitics in every stage come from flow/layers.tcl, whose layer and via values are fitted to the sign-off extraction of the first routed layout (runs/grt_correlation.rst): about 0.44 ohm/um on Metal2 to Metal5, 20 ohm a via, and 0.16 to 0.20 fF/um at the nominal corner, scaled by 1.12 at slow and 0.88 at fast as sign-off scales them. With the platform's values, Metal5 had 2.7 times too little capacitance, and the global route's delay on the worst paths was 23% below the extraction's.

Wires and timing are repaired on the global route's parasitics, and the changed nets are routed again incrementally. That repair sizes, swaps pins and clones, but neither buffers nor removes buffers: buffer removal stopped the incremental route (GRT-0228), and buffering strung chains of up to 42 sg13g2_buf_1 cells onto the worst path. Fanout buffers of the two smallest sizes on failing paths with an output slew over 0.3 ns go to sg13g2_buf_4. Gates of the weakest size (``_1``) on failing paths whose output slew exceeds 0.6 ns at slow then get an sg13g2_buf_4 at their output, because many of them (a22oi, nand3b, o21ai) have no larger size, and sizing runs once more, and again after the legalization and incremental route. Antenna diodes (sg13g2_antennanp) go in on the global route's wires with a 20% margin, and only the nets that their legalization touched are routed again. On the clock-tree database of full_10 and full_11 these steps took setup at global route to -0.71 ns (TNS -35 ns), against -1.69 ns (TNS -420 ns) with a full second route after the diodes and no buffering of weak gates (runs/grt_repair.rst). The net from the clock pad to the trunk keeps the default width, since the trunk's double-width rule put a 0.4 um wire on the pad's 0.29 um p2c pin, inside the pad's Metal2 obstruction. Detailed routing checks antennas once more, and the nets still over the ratio get diodes and are routed again. Fill cells go in last, plain fill only, because the kit's decap cells break its Metal1 spacing rule next to some cells.

An ECO stage (flow/eco.tcl, runs/eco_stage.rst) then extracts the routed wires as sign-off does and times them in each mode and corner. It moves clock branches that routing has put off the median arrival by more than 0.1 ns, by changing the size of their delay cells, repairs slew, capacitance and fanout, sizes cells for setup, and puts delay cells in front of every endpoint within 0.02 ns of a hold miss. Slew is repaired with a 10% margin, since four long wires that the stage's view had passed missed the limit after full_11's round. In legalization the cells within 20 um and two rows of a resized or new cell may move aside, and every other cell keeps its site; with all of them held, resized cells moved a median of 12 um and up to 108 um, and the round's sizing gained 48 ps where its view had gained 0.88 ns. Only the nets whose cells were added, resized or moved are routed again, since the detailed router keeps every other wire. A net that the extraction finds in pieces afterwards loses its wires and is routed again, and the stage fails if one remains.

Three steps came from the ECO stage's runs on full_13 (runs/eco_stage.rst). Nets that exceed the fanout limit of 8 only by their antenna diodes are held from repair_design, since sign-off counts a diode as capacitance and not as fanout, and buffering 30 such nets had set the worst setup path (-0.632 ns). A setup-failing register whose paths onward have slack to spare (at least the miss plus 0.3 ns) gets a delay cell at its clock pin, so its clock comes later by the miss, within a limit of the lesser of the median clock arrival plus 0.4 ns and the earliest clock pin (SRAMs included) plus 0.55 ns, which keeps skew under 0.6 ns; 42 of 49 misses after the first round and 7 of 12 after the second were repaired this way, most of them the estimator's ``scaled`` registers with 5.2 ns or more of slack onward. The branch balancing leaves the registers behind those delay cells alone. A detailed route that stops converging (no fewer violations in three passes) frees the wires of every net with a cell within 5 um of a violation and routes them again, at most three times; without it, round 2 had stalled on four violations in the estimator. The stage ends at the first round in which every measurement is clean, or after six rounds (three until full_16, which needed six): on full_13 after two rounds, with setup 0.001 ns and hold 0.030 ns over func and shift at slow and fast, and slew, capacitance, antennas and routing met, and on full_14 after three, with setup 0.001 ns and hold 0.022 ns. A pin counts as over its slew or capacitance limit when either OpenSTA's list of violators or its ranked list shows it so, since the first leaves out some pins that the second gives a negative slack; on full_14 that gave the SRAM data outputs coef_ram1 A_DOUT[63] and capture_ram1 A_DOUT[18] (0.86 and 0.06 fF over 64 fF at slow) a buffer each. The typical corner is not part of that measurement; sign-off times it.

Four more steps came from full_16 (runs/full16.rst). A gated branch that is late by more than the tolerance and has no delay cell to make smaller has its gate, and each buffer below it, moved to the centre of its driver and loads where that centre is more than 40 um away, and placement then frees and legalizes the moved cells; on full_15 one gate copy 310 um from both its driver and its buffer had set the clk skew at 0.759 ns. On each missing path, the first load after a run of two or more buffers is moved onto the earliest net of that run that is driven by a buffer or inverter and has fewer than eight loads, which shortens the chains that repair_design builds on nets of some hundred loads. The round's own session, which times both corners on the last extraction with changed nets estimated from placement, can miss a path that the measurement finds short, so it repairs setup to 0.08 ns, and each check session names the buffers and inverters of size 1 and 2 on the paths that it finds short, which the next round sizes to 4.

Stream-out
----------

flow/gds.tcl writes the final database's DEF, and flow/gds.py reads it in KLayout with the technology, cell and SRAM LEFs, replaces every cell by its layout from the kit (standard cells, I/O cells, SRAMs) and the bond pad's from the platform, and adds the seal ring and fill in the top cell ``foggia`` itself. Labels go on the pin datatype that the kit's LVS deck reads. The seal ring is the kit's own generator at the die size. Fill is drawn inside the seal ring: Activ and GatPoly squares away from every cell's outline and the bond-pad openings, and metal pieces that follow the free space of each layer, down to the rules' least filler width (1 um, 5 um on the top metals) and kept 0.45 um (top metals 3.1 um) from the layer's own shapes. Tiles of about 200 um aim at 47.5% density, and the tiles of any 800 um window that would fall under 35% are raised, up to 65% (runs/metal_fill.rst). The kit's rules ask for 35 to 60% on each of Metal1 to Metal5 over the die and at least 25% in every 800 um window. Plain filler cells in the rows keep GatPoly clear of its lower limit (about 18% of the die against 15% without them). The stage stops if any cell is left without a layout.

