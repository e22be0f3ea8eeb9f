Integration notes
=================

Foggia-MPC is delivered as a complete chip, the flat level ``foggia`` in IHP SG13G2 on a die of 2,526 x 2,526 um, with 56 signal pads and 18 supply pads in one ring. The pads' behaviour, the packets and the registers are specified in the interface chapter, and the pad ring's place in the floorplan in the physical design chapter.

The design is not signed off (README, Status). Figures measured on a layout come from the first whole sign-off run, on the layout ``routed_fill_1``, unless another run is named. That layout is the detailed route's checkpoint with fill cells of the earlier channels floorplan, built by the flow scripts of commit ``e4e57e6`` (First sign-off of a routed layout). The present flow places the SRAMs in rows, and that layout has not yet been through sign-off. The pad ring is the same in both.

Pads
----

The pad cells are 80 um wide and 180 um deep, and stand in one row a side between the 180 um corner cells. flow/floorplan.tcl spreads the pads of each side evenly over its row of 1,886 um (the die less twice the 320 um of seal-ring offset, bond pad and pad cell), with a 1 um filler between any two supply pads that would otherwise abut. The pitch is therefore 93.5 um on the west and north sides, 103.2 um on the south side and 115.5 um on the east side, 1 um more between supply pads. Each cell's 70 x 70 um bond pad is centred on it, 70 um to 140 um in from the die edge. Signal ports are pinned on Metal5 of their bond pad, and supply ports on TopMetal2.

Pads are counted from the southwest corner, west and east sides from south to north, north and south sides from west to east. The centre is that of the pad cell and of its bond pad along the side, in um from the die's southwest corner (y on the west and east sides, x on the north and south sides). It was computed by the placement rule of flow/floorplan.tcl, which rounds each pad's start to 1 um and places the cell from there. The figures agree, for all 74 pads, with build/foggia/2_floorplan.odb of commit ``0dcd6c8``, with build/trial_rows/2_floorplan.odb and with the final DEF of routed_fill_1.

=====  ===  ======  =========================  ===================  ======  =====  =============================================
Side   No.  Centre  Pad                        Cell                 Dir     Drive  Function
=====  ===  ======  =========================  ===================  ======  =====  =============================================
West   1    373     clk                        sg13g2_IOPadIn       in             core clock, 100 MHz
West   2    467     rst_n                      sg13g2_IOPadIn       in             core reset, active low
West   3    560     trip_n[0]                  sg13g2_IOPadIn       in             trip of axis 0, active low
West   4    654     trip_n[1]                  sg13g2_IOPadIn       in             trip of axis 1, active low
West   5    747     trip_n[2]                  sg13g2_IOPadIn       in             trip of axis 2, active low
West   6    841     trip_n[3]                  sg13g2_IOPadIn       in             trip of axis 3, active low
West   7    934     mod_clk0                   sg13g2_IOPadOut16mA  out     16 mA  modulator clock of axes 0 and 1, clk/5
West   8    1028    mod_data[0]                sg13g2_IOPadIn       in             modulator bitstream, axis 0 phase A
West   9    1121    mod_data[1]                sg13g2_IOPadIn       in             modulator bitstream, axis 0 phase B
West   10   1215    mod_data[2]                sg13g2_IOPadIn       in             modulator bitstream, axis 1 phase A
West   11   1308    mod_data[3]                sg13g2_IOPadIn       in             modulator bitstream, axis 1 phase B
West   12   1402    VDD (u_pad_vdd_west)       sg13g2_IOPadVdd      supply         core supply, 1.2 V
West   13   1496    VSS (u_pad_vss_west)       sg13g2_IOPadVss      supply         core ground
West   14   1591    IOVDD (u_pad_iovdd_west)   sg13g2_IOPadIOVdd    supply         pad ring supply, 3.3 V
West   15   1685    IOVSS (u_pad_iovss_west)   sg13g2_IOPadIOVss    supply         pad ring ground
West   16   1779    mod_clk1                   sg13g2_IOPadOut16mA  out     16 mA  modulator clock of axes 2 and 3, clk/5
West   17   1872    mod_data[4]                sg13g2_IOPadIn       in             modulator bitstream, axis 2 phase A
West   18   1966    mod_data[5]                sg13g2_IOPadIn       in             modulator bitstream, axis 2 phase B
West   19   2059    mod_data[6]                sg13g2_IOPadIn       in             modulator bitstream, axis 3 phase A
West   20   2153    mod_data[7]                sg13g2_IOPadIn       in             modulator bitstream, axis 3 phase B
North  1    374     test_mode                  sg13g2_IOPadIn       in             scan test select, low in operation
North  2    467     scan_en                    sg13g2_IOPadIn       in             scan shift enable, low in operation
North  3    561     VDD (u_pad_vdd_north_0)    sg13g2_IOPadVdd      supply         core supply, 1.2 V
North  4    655     VSS (u_pad_vss_north_0)    sg13g2_IOPadVss      supply         core ground
North  5    749     hrst_n                     sg13g2_IOPadIn       in             host link reset, active low
North  6    842     hclk                       sg13g2_IOPadIn       in             host link clock, 25 MHz
North  7    936     hrx_frame                  sg13g2_IOPadIn       in             receive frame
North  8    1029    hrx_data[0]                sg13g2_IOPadIn       in             receive nibble bit 0, scan input of chain 0
North  9    1123    hrx_data[1]                sg13g2_IOPadIn       in             receive nibble bit 1, scan input of chain 1
North  10   1216    hrx_data[2]                sg13g2_IOPadIn       in             receive nibble bit 2, scan input of chain 2
North  11   1310    hrx_data[3]                sg13g2_IOPadIn       in             receive nibble bit 3, scan input of chain 3
North  12   1403    htx_clk                    sg13g2_IOPadOut16mA  out     16 mA  forwarded hclk
North  13   1497    htx_frame                  sg13g2_IOPadOut16mA  out     16 mA  transmit frame
North  14   1590    htx_data[0]                sg13g2_IOPadOut16mA  out     16 mA  transmit nibble bit 0, scan output of chain 0
North  15   1684    htx_data[1]                sg13g2_IOPadOut16mA  out     16 mA  transmit nibble bit 1, scan output of chain 1
North  16   1777    htx_data[2]                sg13g2_IOPadOut16mA  out     16 mA  transmit nibble bit 2, scan output of chain 2
North  17   1871    htx_data[3]                sg13g2_IOPadOut16mA  out     16 mA  transmit nibble bit 3, scan output of chain 3
North  18   1964    VSS (u_pad_vss_north_1)    sg13g2_IOPadVss      supply         core ground
North  19   2059    VDD (u_pad_vdd_north_1)    sg13g2_IOPadVdd      supply         core supply, 1.2 V
North  20   2152    fault_n                    sg13g2_IOPadOut16mA  out     16 mA  fault, active low
South  1    383     gate_h[0]                  sg13g2_IOPadOut16mA  out     16 mA  high-side gate, axis 0 phase 0
South  2    486     gate_l[0]                  sg13g2_IOPadOut16mA  out     16 mA  low-side gate, axis 0 phase 0
South  3    590     gate_h[1]                  sg13g2_IOPadOut16mA  out     16 mA  high-side gate, axis 0 phase 1
South  4    693     gate_l[1]                  sg13g2_IOPadOut16mA  out     16 mA  low-side gate, axis 0 phase 1
South  5    796     gate_h[2]                  sg13g2_IOPadOut16mA  out     16 mA  high-side gate, axis 0 phase 2
South  6    899     gate_l[2]                  sg13g2_IOPadOut16mA  out     16 mA  low-side gate, axis 0 phase 2
South  7    1002    VSS (u_pad_vss_south_0)    sg13g2_IOPadVss      supply         core ground
South  8    1107    VDD (u_pad_vdd_south_0)    sg13g2_IOPadVdd      supply         core supply, 1.2 V
South  9    1211    IOVSS (u_pad_iovss_south)  sg13g2_IOPadIOVss    supply         pad ring ground
South  10   1315    IOVDD (u_pad_iovdd_south)  sg13g2_IOPadIOVdd    supply         pad ring supply, 3.3 V
South  11   1419    VDD (u_pad_vdd_south_1)    sg13g2_IOPadVdd      supply         core supply, 1.2 V
South  12   1524    VSS (u_pad_vss_south_1)    sg13g2_IOPadVss      supply         core ground
South  13   1627    gate_h[3]                  sg13g2_IOPadOut16mA  out     16 mA  high-side gate, axis 1 phase 0
South  14   1730    gate_l[3]                  sg13g2_IOPadOut16mA  out     16 mA  low-side gate, axis 1 phase 0
South  15   1833    gate_h[4]                  sg13g2_IOPadOut16mA  out     16 mA  high-side gate, axis 1 phase 1
South  16   1936    gate_l[4]                  sg13g2_IOPadOut16mA  out     16 mA  low-side gate, axis 1 phase 1
South  17   2040    gate_h[5]                  sg13g2_IOPadOut16mA  out     16 mA  high-side gate, axis 1 phase 2
South  18   2143    gate_l[5]                  sg13g2_IOPadOut16mA  out     16 mA  low-side gate, axis 1 phase 2
East   1    395     gate_h[6]                  sg13g2_IOPadOut16mA  out     16 mA  high-side gate, axis 2 phase 0
East   2    511     gate_l[6]                  sg13g2_IOPadOut16mA  out     16 mA  low-side gate, axis 2 phase 0
East   3    626     gate_h[7]                  sg13g2_IOPadOut16mA  out     16 mA  high-side gate, axis 2 phase 1
East   4    742     gate_l[7]                  sg13g2_IOPadOut16mA  out     16 mA  low-side gate, axis 2 phase 1
East   5    857     gate_h[8]                  sg13g2_IOPadOut16mA  out     16 mA  high-side gate, axis 2 phase 2
East   6    973     gate_l[8]                  sg13g2_IOPadOut16mA  out     16 mA  low-side gate, axis 2 phase 2
East   7    1088    IOVSS (u_pad_iovss_east)   sg13g2_IOPadIOVss    supply         pad ring ground
East   8    1205    IOVDD (u_pad_iovdd_east)   sg13g2_IOPadIOVdd    supply         pad ring supply, 3.3 V
East   9    1321    VDD (u_pad_vdd_east)       sg13g2_IOPadVdd      supply         core supply, 1.2 V
East   10   1438    VSS (u_pad_vss_east)       sg13g2_IOPadVss      supply         core ground
East   11   1553    gate_h[9]                  sg13g2_IOPadOut16mA  out     16 mA  high-side gate, axis 3 phase 0
East   12   1669    gate_l[9]                  sg13g2_IOPadOut16mA  out     16 mA  low-side gate, axis 3 phase 0
East   13   1784    gate_h[10]                 sg13g2_IOPadOut16mA  out     16 mA  high-side gate, axis 3 phase 1
East   14   1900    gate_l[10]                 sg13g2_IOPadOut16mA  out     16 mA  low-side gate, axis 3 phase 1
East   15   2015    gate_h[11]                 sg13g2_IOPadOut16mA  out     16 mA  high-side gate, axis 3 phase 2
East   16   2131    gate_l[11]                 sg13g2_IOPadOut16mA  out     16 mA  low-side gate, axis 3 phase 2
=====  ===  ======  =========================  ===================  ======  =====  =============================================

Gate output ``gate_h[3a+p]`` drives the high-side switch and ``gate_l[3a+p]`` the low-side switch of phase p of axis a. Each ``htx_data`` pad is driven through a test multiplexer (``sg13g2_mux2_2``) that ``test_mode`` switches from the transmit nibble to the end of a scan chain.

Pad cells
~~~~~~~~~

The figures below are taken from the kit's IO Liberty files (``sg13g2_io_slow_1p08V_3p0V_125C``, ``sg13g2_io_typ_1p2V_3p3V_25C`` and ``sg13g2_io_fast_1p32V_3p6V_m40C``), which sign-off reads for the pads. Delays and transitions are interpolated in load between the tables' 9 pF and 12 pF entries, at their 0.17 ns input transition entry.

==============================================  ===============  ===============  ===============
Figure                                          slow             typical          fast
==============================================  ===============  ===============  ===============
VDD, IOVDD, temperature                         1.08 V, 3.0 V,   1.20 V, 3.3 V,   1.32 V, 3.6 V,
                                                125 C            25 C             -40 C
sg13g2_IOPadIn, capacitance at the pad          0.221 pF         0.221 pF         0.221 pF
sg13g2_IOPadIn, largest transition at the pad   3.5 ns           3.5 ns           3.5 ns
sg13g2_IOPadOut16mA, drive current              16 mA            16 mA            16 mA
sg13g2_IOPadOut16mA, largest capacitance        2.10 pF          4.21 pF          6.50 pF
delay to the pad at 10 pF, rise / fall          4.29 / 4.05 ns   2.63 / 2.27 ns   1.87 / 1.51 ns
transition at the pad at 10 pF, rise / fall     3.75 / 3.55 ns   2.45 / 2.26 ns   1.73 / 1.61 ns
==============================================  ===============  ===============  ===============

Every output is timed into 10 pF, and every input is driven by a ``sg13g2_buf_4`` (constraints/board.sdc, signoff/foggia.limits.toml). 10 pF is above the output pad's capacitance limit at every corner, so sign-off excepts the 33 output pad pins from that limit (signoff/foggia.toml). The output pad's delay tables reach 15 pF, which keeps the board load inside the characterized range. A board that loads an output with more than 15 pF is outside the timing shown here.

Supplies
--------

The core runs from VDD at 1.2 V and the pad ring from IOVDD at 3.3 V, and sign-off pairs them at its corners as in the table above. Six VDD and six VSS pads feed the core ring, two pairs on each of the north and south sides and one pair on each of the west and east sides. Three IOVDD and three IOVSS pads, on the west, south and east sides, feed the pad ring. The pad cells also carry VDD and VSS along the ring as rails joined by abutment. Every supply pad must be bonded, because the drop and current density below were computed with all twelve core pads as ideal sources.

The sign-off command reports the drop of each rail but not the current of each pad. ``make reports`` sums, for each bond pad, the branch currents of the sign-off run's static solution that leave it (scripts/reports.py grid, current_density.txt). The figures below are those of full_17, the layout of release 1.2 (runs/full17.rst, runs/reports_excerpt.rst): the workload run's sustained window at the typical corner, with 15.50 mW of cell and SRAM power in the solution (the run's 24.01 mW less the pad cells' 8.51 mW). The six pads of each rail add up to 12.91 mA, which is that power at 1.20 V. The report gives them at 1.25 times the workload, as in the last column.

=================  ======  ======  ======  ============  ================
Pad                Side    Centre  Rail    Current (mA)  At 1.25 x (mA)
=================  ======  ======  ======  ============  ================
u_pad_vdd_west     West    1402    VDD     2.29          2.86
u_pad_vdd_north_0  North   561     VDD     2.87          3.58
u_pad_vdd_north_1  North   2059    VDD     2.12          2.65
u_pad_vdd_south_0  South   1107    VDD     2.06          2.58
u_pad_vdd_south_1  South   1419    VDD     1.98          2.47
u_pad_vdd_east     East    1321    VDD     1.59          1.99
u_pad_vss_west     West    1496    VSS     2.77          3.46
u_pad_vss_north_0  North   655     VSS     2.29          2.87
u_pad_vss_north_1  North   1964    VSS     1.89          2.36
u_pad_vss_south_0  South   1002    VSS     1.87          2.34
u_pad_vss_south_1  South   1524    VSS     1.96          2.45
u_pad_vss_east     East    1438    VSS     2.13          2.66
=================  ======  ======  ======  ============  ================

At 1.25 times the workload (scripts/power_grid.py) the static drop is 0.106% on VDD and 0.113% on VSS against a limit of 2%. The ring, straps, vias and pad connections reach at most 4.0% of the allowed current density (70% of the LEF's DC limit), at a TopVia2 cut of a south VSS pad strap. The largest pad current, 3.58 mA at ``u_pad_vdd_north_0``, is 22% of its rail's total. The grid was sized for release 1.1's workload of 52.03 mW, which gave 0.264% and 0.252% of drop and 10.8% of the density limit at the same via (doc/physical.rst, Power grid).

The IR check does not analyse IOVDD and IOVSS, since they feed no logic cell or macro, and the power check does not divide the pad cells' 8.51 mW between VDD and IOVDD. The IOVDD and IOVSS pad currents, and the pad cells' own share of the VDD and VSS pad currents, are therefore not measured.

Clocks
------

==================  =================================================  ==========  ====================  ===================
Clock               Source                                             func        shift                 Uncertainty,
                                                                                                         setup / hold
==================  =================================================  ==========  ====================  ===================
clk                 board, west pad 1 (y 373 um)                       10 ns       40 ns                 0.3 / 0.05 ns
hclk                host, north pad 6 (x 842 um), asynchronous to clk  40 ns       40 ns                 1.2 / 0.05 ns
mod_clk0, mod_clk1  generated from clk at their output pads,           50 ns       not defined, timed    0.3 / 0.05 ns
                    high for 2 and low for 3 clk periods                           as data against clk
htx_clk             hclk forwarded to its output pad                   40 ns       40 ns                 1.2 / 0.05 ns
==================  =================================================  ==========  ====================  ===================

The clocks are defined in constraints/clk.sdc, hclk.sdc and mod_clk.sdc, and selected per mode by func.sdc and shift.sdc. Both modulator clocks come from one divider register (rtl/mod_clock.sv), so they are in phase. They rise at the clk edge at which the divider count returns to 0 and stay high while the core is in reset. ``htx_clk`` is ``hclk`` passed through the core to its pad.

Every port budget is counted from its clock's edge at the pad, so the insertion delay of the tree is part of every port path. On full_17, the signed-off layout of release 1.2, clk reaches its sinks 2.524 to 3.102 ns after the pad at slow (skew 0.578 ns), 1.581 to 1.971 ns at typical (0.390 ns) and 1.048 to 1.333 ns at fast (0.284 ns), against limits of 3.5 ns and 0.6 ns. hclk reaches them 1.793 to 2.098 ns after the pad at slow (0.304 ns), 1.098 to 1.306 ns at typical and 0.708 to 0.864 ns at fast (scripts/clock_tree.sh with the sign-off run's parasitics, runs/full17.rst).

Port timing
-----------

In functional mode (constraints/func.sdc) the budgets are these. An input delay gives the window, after the clock's edge at its pad, in which the board may change the input. An output delay gives the setup (max) and hold (min) that the board's receiver needs at the pad, before and after the capturing edge.

===========================  ===  ========  ===============  ===================================================
Ports                        Dir  Clock     Delay min / max  At the pads
===========================  ===  ========  ===============  ===================================================
mod_data[3:0]                in   mod_clk0  2.0 / 22.0 ns    changes 2 to 22 ns after the modulator clock rises,
                                                             taken at the fourth clk edge after that rise
mod_data[7:4]                in   mod_clk1  2.0 / 22.0 ns    as mod_data[3:0]
hrx_frame, hrx_data[3:0]     in   hclk      2.0 / 16.0 ns    changes 2 to 16 ns after hclk rises, taken at the
                                                             next rising edge
htx_frame, htx_data[3:0]     out  htx_clk   0.0 / 18.0 ns    valid 18 ns before the next rising edge of htx_clk,
                                                             held until that edge
gate_h, gate_l, fault_n      out  clk       0.0 / 8.0 ns     settles at most 12 ns after the clk edge that
                                                             launched it (two periods less 8 ns)
rst_n, hrst_n, trip_n[3:0]   in             10 ns max        asynchronous, into synchronizers
test_mode, scan_en           in             constant 0       held low
===========================  ===  ========  ===============  ===================================================

In shift mode (constraints/shift.sdc) both clock pins run at 25 MHz and the test pins are held high. The modulator clocks are not defined as clocks, and ``mod_data``, the gate and fault outputs and the modulator clock pads are timed against clk.

================================================================  ===  ========  ===============
Ports                                                             Dir  Clock     Delay min / max
================================================================  ===  ========  ===============
hrx_frame, hrx_data[0]                                            in   hclk      2.0 / 16.0 ns
hrx_data[3:1], mod_data[7:0]                                      in   clk       2.0 / 16.0 ns
htx_frame, htx_data[0]                                            out  htx_clk   0.0 / 18.0 ns
htx_data[3:1], gate_h, gate_l, fault_n, mod_clk0, mod_clk1        out  clk       0.0 / 18.0 ns
rst_n, hrst_n, trip_n[3:0]                                        in             10 ns max
test_mode, scan_en                                                in             constant 1
================================================================  ===  ========  ===============

Both modes apply a derate of 0.95 (early) and 1.05 (late) to cell and net delays (constraints/board.sdc).

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Paths
     - Exception
     - Reason
   * - mod_data to clk (func)
     - multicycle, setup 4 and hold 3, at the end clock
     - The decimator input registers load only when the divider count is 3, four clk edges after the edge that raised the modulator clock. The testbench moves mod_data at random inside the 2 to 22 ns window and checks every decimator output against the model.
   * - clk to gate_h, gate_l, fault_n (func)
     - multicycle, setup 2 and hold 1
     - The gate and fault registers load only on even clk cycles counted from the strobe. The testbench asserts that no such output changes in two consecutive cycles.
   * - between clk and hclk (both modes)
     - max delay 10 ns without clock latency, hold false
     - Every crossing passes a two-flop synchronizer or a Gray-coded FIFO pointer. The bound keeps the bits of a pointer within one clk period of each other.
   * - from rst_n, hrst_n, trip_n (both modes)
     - max delay 10 ns, hold false
     - Asynchronous inputs into synchronizers.
   * - hrx_data[3:1] to the scan input of the first register of chains 1 to 3 (func)
     - timing from CLK to SCD disabled
     - Scan enable is low, so these registers take nothing from the pins, but the kit's scan flops check SCD whatever SCE is.
   * - hrx_data[3:1] to the link receiver's input registers (shift)
     - timing from CLK to D disabled
     - Scan enable is high and the pins are timed against clk for chains 1 to 3.
   * - test_mode, scan_en
     - case analysis, 0 in func and 1 in shift
     - Static test pins.

The sign-off run's sdc check passed on these budgets. Two port paths missed there: output hold at ``htx_data[2]`` by 0.034 ns at fast (func), and hold from ``hrx_data[3]`` to a scan input by 0.228 ns at slow (shift).

Resets
------

Each reset pad is taken through a synchronizer of two flops. In test mode each synchronizer is bypassed and the pad drives its reset tree directly (rtl/reset_sync.sv).

===================  =======  ====================================  ================================  ==============================================
Synchronizer         Pad      Asserted                              Released                          Registers
===================  =======  ====================================  ================================  ==============================================
u_core.u_reset_gate  rst_n    at once                               second clk edge after the pad     the four gate drives (gate outputs, trip
                                                                    rises                             synchronizers and latches) and fault_n
u_core.u_reset_core  rst_n    second clk edge after the pad falls   second clk edge after the pad     the rest of the clk domain
                                                                    rises
u_core.u_reset_host  hrst_n   at once                               second hclk edge after the pad    host link transmitter and the response
                                                                    rises                             FIFO's read side
u_core.u_reset_link  hrst_n   second hclk edge after the pad falls  second hclk edge after the pad    host link receiver and the command FIFO's
                                                                    rises                             write side
===================  =======  ====================================  ================================  ==============================================

The core reset is asserted synchronously so that no register that feeds an SRAM pin changes between clock edges. The receiver's reset is asserted synchronously for the same reason at the command FIFO, whose entry and write pointer must change at the same edge. The SRAM enables take it as a synchronous reset and clear one edge later, and the SRAM address and data registers have no reset (rtl/coef_ram.sv, rtl/capture_ram.sv).

Both clocks must run while their resets are asserted, and each reset must be held for at least 8 cycles of its own clock. The two resets are independent and can be released in either order. scripts/four_state_reset.sh simulates both orders on the final netlist from an all-unknown start and passed on routed_fill_1. The testbench releases ``hrst_n`` first and ``rst_n`` 170 ns later. The sample timer and the modulator divider start at 0 in the first clk cycle after the core's release, and the first strobe comes 2,000 clk edges after it.

Recovery missed by 1.60 ns at slow in functional mode on routed_fill_1 (1.18 ns in shift), through chains of small buffers that placement had put on the reset nets. The flow now builds each reset net as a designed tree, which left 6.1 ns of recovery slack at slow on the rows floorplan with placement parasitics (Reset distribution tree). It has not yet been timed on a routed layout.

Bring-up sequence
-----------------

#. Hold ``rst_n`` and ``hrst_n`` low for at least 8 cycles of their clocks with both clocks running, and keep ``test_mode`` and ``scan_en`` low.
#. Release both resets. Every axis is disabled and every gate output is low.
#. Read ``ID``. Load the sine table and the candidate table of each axis, and a coefficient bank, through write packets, and read them back. The tables survive both resets, so this is needed after power-up only.
#. Set the bounds, ``RLS_CFG``, ``EXC_FLOOR``, ``LAMBDA`` and ``DEADTIME``. Select the loaded bank with ``BANK_SEL``.
#. Start sending reference packets for every axis at every sample, with the strobe number taken from the status packets.
#. Set ``AXIS_EN``, then ``EST_EN`` and ``PUBLISH_EN`` as needed.

References must arrive at every strobe. An axis whose references stop for ``WATCHDOG`` strobes is disabled with its gates low and ``fault_n`` low.

Faults
------

``trip_n[a]`` low turns off every switch of axis a by the fourth clk edge after ``trip_n[a]`` is sampled low, at most 50 ns after it falls, and latches. ``fault_n`` goes low for a trip or for lost references. The host clears a fault with ``FAULT_CLEAR`` and enables the axis again with ``AXIS_EN``. A trip that is still present when the clear is written is kept.

Test mode and scan
------------------

Every flop of the design is a scan flop, stitched into four chains after global placement (flow/scan_chains.tcl). The chains share the host link pads, so no pad is added for test.

=====  =====  =========  ===========  ===========
Chain  Clock  Registers  Scan input   Scan output
=====  =====  =========  ===========  ===========
0      hclk   558        hrx_data[0]  htx_data[0]
1      clk    3,116      hrx_data[1]  htx_data[1]
2      clk    3,116      hrx_data[2]  htx_data[2]
3      clk    3,116      hrx_data[3]  htx_data[3]
=====  =====  =========  ===========  ===========

The lengths are those of the flush on routed_fill_1 (build/scan_flush/sim.log) and of the present flow's stitching (build/foggia/4_place.log), 9,906 registers in all. Registers are ordered by place in bands 40 um high, so the order within a chain changes with every placement. No chain ends in the first stage of a synchronizer.

The pins act as follows:

* ``test_mode`` high switches the ``htx_data`` pads to the chain ends, bypasses the three reset synchronizers and holds every clock gate open.
* ``scan_en`` drives the scan enable of every scan flop directly and also holds every clock gate open, whatever the level of ``test_mode``. It must therefore be low in normal operation.
* Shift runs at up to 25 MHz (40 ns) on both ``clk`` and ``hclk``. The tester holds ``rst_n`` and ``hrst_n`` high while it shifts, since the reset pads drive the reset trees directly in test mode.

scripts/scan_flush.sh traces the four chains in the final netlist and shifts random bits through them in Verilator, with both clocks pulsed together at 40 ns, data applied 5 ns after the falling edge and outputs strobed 5 ns before the rising edge (tb/scan_flush_tb.sv). On routed_fill_1 it shifted 6,296 cycles and compared 5,738 bits of chain 0 and 3,180 bits of each other chain without a mismatch (169 s). In the sign-off run, shift mode met setup and missed hold by 0.228 ns and recovery by 1.18 ns at slow, as above. The flush is the only test of the chains. No test patterns for the capture cycle have been generated.

SRAM test pins
--------------

Both SRAM macros (``RM_IHPSG13_1P_256x64_c2_bm_bist`` for the coefficients, ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` for the captures) have a BIST port of their own. The wrappers tie it off, so no pad reaches it.

=============================================================  =================  ==============================================
Macro pins                                                     Tied to            Effect
=============================================================  =================  ==============================================
A_BIST_EN                                                      0                  the functional port is in use
A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN                 0
A_BIST_ADDR, A_BIST_DIN, A_BIST_BM                             all zeros
A_BM                                                           all ones           every bit of a word is written
A_DLY                                                          1
=============================================================  =================  ==============================================

The SRAMs are on no scan chain. They can be tested only through the host link: the coefficient SRAMs by write and read packets in their memory window, and the capture SRAMs by a capture run and reads of their window, which is read only (interface chapter, Memory windows).

Hand-off views
--------------

``make views`` writes the hand-off folder ``$(BUILD)/handoff`` from the final stage's database and files (views.mk), and ``make views-check`` reads every view back with a tool that uses it (scripts/views_check.sh).

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - File
     - View
     - Made by
     - Read back by
   * - foggia.gds
     - layout with seal ring and fill, a copy of 6_final.gds
     - flow/gds.tcl, flow/gds.py
     - KLayout
   * - foggia.lef
     - abstract of the chip, 60 pins
     - flow/final.tcl
     - OpenROAD
   * - foggia.v, foggia_pg.v
     - final netlist without and with supply pins
     - flow/final.tcl
     - OpenSTA, OpenROAD
   * - foggia_slow.lib, foggia_typ.lib, foggia_fast.lib
     - timing model of the chip at each corner, functional mode
     - flow/views.tcl, ``CORNER``
     - OpenSTA
   * - foggia_slow.spef, foggia_typ.spef, foggia_fast.spef
     - extracted parasitics, capacitance unit 1.12, 1 and 0.88 pF
     - flow/views.tcl, ``CORNER``
     - OpenSTA, OpenROAD
   * - foggia_func.sdc, foggia_shift.sdc
     - constraints of each mode, written after the mode is read
     - flow/views.tcl, ``MODE``
     - OpenSTA
   * - MANIFEST.tsv
     - stage, generator and sha256 of each view, with the database's sha256 and the commit in its header (``+`` for uncommitted changes)
     - views.mk
     - scripts/views_check.sh

Each corner is a session of its own. It reads the corner's Liberty files and the functional constraints, sets sign-off's cut resistances, extracts with the kit's IHP_rcx_patterns.rules, writes the SPEF, reads it back and writes the model from it. The rules file holds a single model, so the three SPEF files hold the same extraction, and sign-off's capacitance scale of 1.12 at slow and 0.88 at fast is carried in each file's ``*C_UNIT`` line. A user of the views needs to know three things:

* Recovery, removal and clock-gating checks are timer settings, not constraints, so they are not in the SDC files and must be enabled to time the views as sign-off does.
* The 56 nets between a port and its pad have no parasitics, because the bond pad joins them without a routed wire.
* The timing models hold no arcs for ``htx_clk``, ``mod_clk0`` and ``mod_clk1``. The model writer relates those outputs, which carry generated clocks, to themselves, and readers drop such groups (OpenSTA's Warning 1212); flow/views.tcl takes them out. The forwarded clocks are timed by the SDC files. The models are written in functional mode only.

The views of record are those of full_17, the signed-off layout of release 1.2 (database sha256 beginning 804cebff, views written by ``make signoff`` at commit ``a2169b2``; runs/handoff_views.rst). ``make views-check`` passed nine of nine checks in 240 s, and the read-back of the netlist and SPEF with the kit's Liberty gives sign-off's worst setup and hold slacks to 0.1 ps in func at slow, typical and fast and in shift at slow.

Open items
----------

Sign-off has no open item; signoff/pending lists what the testbench does not cover. The items that bear on integration are these:

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Item
     - State
     - Source
   * - sign-off
     - ``SIGNOFF PASS`` on full_17 from ``make signoff`` of a clean checkout (29 passed); and again from the release run (``--release``, 30 passed with the record); the project's checks pass
     - README, runs/full17.rst
   * - setup and hold
     - met in both modes at every corner, port paths included; setup at slow in func holds 0.017 ns and hold at slow in shift 0.018 ns, so the layout has little margin beyond the limits
     - runs/full17.rst
   * - clock tree
     - clk insertion 3.102 ns and skew 0.578 ns at slow, met at every corner
     - runs/full17.rst
   * - supply pads
     - IOVDD and IOVSS currents not measured. The 1 um filler between supply pads was checked only with the pads unrotated (runs/pad_filler_drc.rst, Supply pads that abut).
     - this chapter, Supplies
   * - output load
     - the 10 pF board load is above the output pad's Liberty limit at every corner, and is excepted in sign-off
     - signoff/foggia.toml
   * - test
     - the flush is the only test of the scan chains, and the SRAMs' BIST port is tied off
     - this chapter, Test mode and scan
   * - hand-off views
     - timing models in functional mode only; shift mode read back at slow only
     - Hand-off views
