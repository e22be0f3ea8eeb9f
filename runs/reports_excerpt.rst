Supply and timing reports
=========================

Foggia's supply grid and timing are reported from the final database and one sign-off run by
``make reports`` (reports.mk). The target reads the run's parasitics, its static IR solution and its
report.json, and writes plain text reports, two drop maps and a summary into ``$(REPORTS)``, by
default ``$(BUILD)/reports``. The run is named by ``SIGNOFF_RUN`` (default ``build/signoff/foggia``).
The layout is not rebuilt, and every report is made anew on each call.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - inputs.txt
     - database, sign-off run, commit and sha256 of every input
     - scripts/reports.py inputs
   * - ir_drop.txt, ir_drop_VDD.png, ir_drop_VSS.png
     - static drop of each rail at 1.25 times the workload's power against 2% of 1.20 V, worst
       instances, drop maps
     - scripts/reports.py grid
   * - current_density.txt
     - current density by element class against 70% of the LEF's DC limit, worst elements of each
       class, current of each core supply pad
     - scripts/reports.py grid
   * - timing_MODE_CORNER.txt
     - setup, hold, recovery and removal, worst path of each clock group, clock pairs, port paths,
       slew, capacitance and fanout, full worst paths
     - scripts/timing_reports.tcl, one session for each of func and shift at slow, typ and fast
   * - SUMMARY.txt
     - one line per figure of every report
     - scripts/reports.py summary

The target fails when an input is missing, when the run was not made from ``$(BUILD)/6_final.odb``
(its report.json must list the database's sha256), when a session stops, or when a figure is missing
or is not a number. A family of checks that a mode does not have (removal in shift) is given as
``none``. Limits that are missed are reported, and they do not fail the target.

Supply drop and current density are computed with the parsers and the current assignment of
scripts/power_grid.py, which is imported. The drops and currents of the solver are scaled by 1.25,
because the grid is linear. The current of a supply pad is the sum of the solver's currents across
the edge of its bond pad. The timing sessions read the run's SPEF of their corner, the libraries of
flow/kit.tcl and the constraints through ``read_constraints`` with the clocks propagated, and they
enable recovery and removal checks. The output pads' pad pins named by ``[[timing.macro_pin]]`` in
signoff/foggia.toml (33 pins) are left out of the slew, capacitance and fanout counts.

Each report ends with a block of figures, one name and value per line, and SUMMARY.txt collects
them. Setup and recovery are kept apart by the check of each endpoint. A reset that reaches an
asynchronous pin through a ``set_max_delay`` falls in OpenSTA's path delay group, and is counted as
recovery here.

full_17
-------

The signed-off layout of release 1.2, full_17, was reported from build/foggia/6_final.odb (sha256
804cebff18c51fe4) with its sign-off run build/signoff/foggia (verdict PASS, runs/full17.rst), in a
checkout of ``8c5ba68``, with ``make reports`` beside the release run, in 275 s. SUMMARY.txt holds 130
figures. The workload's power is 24.01 mW, so the drops and currents are those at 30.01 mW.

The supply reports give full_16's drops (1.27 mV and 1.35 mV, 0.106% and 0.113%) and the same worst
element of every current-density class at the same printed share, and the pad currents differ from
full_16's by at most 0.004 mA (16.140 mA on VDD and 16.141 mA on VSS in all). The timing differs::

   timing_func_slow.txt
   check       worst_ns     tns_ns   failing  worst endpoint
   setup          0.017      0.000         0  u_core.g_decimator[5].u_sinc3.current[14]$_DFF_PN0_/D
   hold           0.119      0.000         0  u_core.u_coef_ram3.u_sram/A_ADDR[1]
   recovery       6.007      0.000         0  u_core.g_axis[1].u_gate_drive.elapsed[14]$_DFFE_PN0P_/RESET_B
   removal        0.986      0.000         0  u_core.u_link_tx.rsp_started$_DFF_PN0_/RESET_B

   timing_shift_slow.txt
   hold           0.018      0.000         0  u_core.g_decimator[0].u_sinc3.sample$_DFFE_PN0P_/D

Slew, capacitance and fanout give the same worst pins and values as on full_16.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
     - Port setup / hold (ns)
     - Slew, capacitance, fanout failing
   * - func, slow
     - 0.017
     - 0.119
     - 6.007
     - 0.986
     - 1.351 / 0.422
     - 0, 0, 0
   * - func, typ
     - 3.766
     - 0.052
     - 7.386
     - 0.575
     - 5.378 / 0.242
     - 0, 0, 0
   * - func, fast
     - 5.881
     - 0.023
     - 8.145
     - 0.346
     - 7.522 / 0.032
     - 0, 0, 0
   * - shift, slow
     - 3.210
     - 0.018
     - 5.966
     - none
     - 3.210 / 0.018
     - 0, 0, 0
   * - shift, typ
     - 5.942
     - 0.052
     - 7.501
     - none
     - 5.942 / 0.242
     - 0, 0, 0
   * - shift, fast
     - 7.478
     - 0.023
     - 8.357
     - none
     - 7.478 / 0.032
     - 0, 0, 0

Setup and hold of every mode and corner agree with the sign-off run's slack figures to the
picosecond.

full_16
-------

The signed-off layout of release 1.2, full_16, was reported from build/foggia/6_final.odb (sha256
7d388dde20a9c362) with its sign-off run build/signoff/foggia (verdict PASS, runs/full16.rst), in a
checkout of ``7eb7120``, with ``make reports`` beside the release run, in 271 s. SUMMARY.txt holds
130 figures. The workload's power is 24.01 mW, so the drops and currents are those at 30.01 mW.

ir_drop.txt::

   rail   drop_mv  drop_pct verdict     pins  worst pin
   VDD       1.27     0.106 PASS      189923  clkbuf_4_10_0_clk_trunk_3_net/VDD Metal1 (1675.16, 760.23)
   VSS       1.35     0.113 PASS      189915  clkbuf_regs_0_clk/VSS Metal1 (1103.28, 1262.13)

current_density.txt (worst element of each class on the rail where it is largest, and the pad
currents)::

   class           rail elements  over share_pct   density   limit unit   layer      worst element
   ring segment    VDD         4     0       1.2    0.1371  11.200 mA/um  TopMetal2  ring at (2018.50, 2195.50), 1.371 mA, 10.00 um wide
   strap           VDD      1258     0       1.4    0.0198   1.400 mA/um  Metal5     stripe at (513.90, 2167.72), 0.079 mA, 4.00 um wide
   via array       VDD     31030     0       3.6    0.0101   0.280 mA/cut Via1       via1_2_6000_440_1_2_410_410 at (1660.88, 759.78), 0.020 mA, 2 cuts
   pad connection  VSS      1467     0       4.0    0.2766   7.000 mA/cut TopVia2    TopVia2EWNS at (1021.05, 337.17), 0.277 mA, 1 cut
   rail            VSS      1481     0      16.6    0.1159   0.700 mA/um  Metal1     followpin at (1708.03, 1701.00), 0.051 mA, 0.44 um wide
   macro pin       VSS       416     0       1.6    0.0229   1.400 mA/um  Metal4     u_core.u_coef_ram1.u_sram/VSS! at (1935.15, 2114.11), 0.064 mA, 2.81 um wide
   cell pin        VSS     62485     0      31.4    0.2197   0.700 mA/um  Metal1     minimum width at (1696.16, 1859.50), 0.035 mA, 0.16 um wide

     rail current_ma share_pct  bond pad (um)                pad
     VDD       3.585      22.2  (526, 2386) to (596, 2456)   u_pad_vdd_north_0
     VSS       3.466      21.5  (70, 1461) to (140, 1531)    u_pad_vss_west
     VDD      16.142     100.0  6 pads
     VSS      16.145     100.0  6 pads

The cell pin share is an estimate at the minimum width, as before.

timing_func_slow.txt::

   check       worst_ns     tns_ns   failing  worst endpoint
   setup          0.096      0.000         0  u_core.u_estimator.adder_b[0]$_DFF_P_/D
   hold           0.120      0.000         0  u_core.u_coef_ram3.u_sram/A_ADDR[1]
   recovery       6.008      0.000         0  u_core.g_axis[1].u_gate_drive.elapsed[14]$_DFFE_PN0P_/RESET_B
   removal        0.981      0.000         0  u_core.u_link_tx.rsp_started$_DFF_PN0_/RESET_B

   check             failing      limit      value      slack  worst pin
   max_slew                0     0.5952     0.5237     0.0715  u_core.u_capture_ram3.u_sram/A_MEN
   max_capacitance         0     0.0640     0.0631     0.0009  u_core.u_capture_ram2.u_sram/A_DOUT[25]
   max_fanout              0          8          8          0  fanout18246/X

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
     - Port setup / hold (ns)
     - Slew, capacitance, fanout failing
   * - func, slow
     - 0.096
     - 0.120
     - 6.008
     - 0.981
     - 1.376 / 0.422
     - 0, 0, 0
   * - func, typ
     - 3.869
     - 0.052
     - 7.386
     - 0.572
     - 5.401 / 0.258
     - 0, 0, 0
   * - func, fast
     - 5.920
     - 0.023
     - 8.145
     - 0.345
     - 7.541 / 0.046
     - 0, 0, 0
   * - shift, slow
     - 3.210
     - 0.051
     - 5.966
     - none
     - 3.210 / 0.051
     - 0, 0, 0
   * - shift, typ
     - 5.911
     - 0.052
     - 7.501
     - none
     - 5.911 / 0.267
     - 0, 0, 0
   * - shift, fast
     - 7.461
     - 0.023
     - 8.357
     - none
     - 7.461 / 0.047
     - 0, 0, 0

Setup and hold of every mode and corner agree with the sign-off run's slack figures to the
picosecond. Shift setup at slow is 3.210 ns against full_14's 5.536 ns. Its worst endpoint is the
enable of a clock gate that release 1.2 added (the GATE pin of
``u_core.u_reg_file.gen_reference[2].u_reference_gate.u_cell_copy13``), a clock-gating check that
release 1.1 did not have.

full_14
-------

The signed-off layout of release 1.1, full_14, was reported from build/foggia/6_final.odb (sha256
1fbca3af29c9d46b) with its sign-off run build/signoff/foggia (verdict PASS, runs/full14_signoff.rst),
in a checkout of ``c6b4f97`` with the run records being written (``c6b4f97+``), with
``make -j3 reports`` beside the release run. SUMMARY.txt holds 130 figures. The workload's power is
52.03 mW, so the drops and currents are those at 65.04 mW.

ir_drop.txt::

   rail   drop_mv  drop_pct verdict     pins  worst pin
   VDD       3.17     0.264 PASS      189120  FILLER_336_2011/VDD Metal1 (1318.08, 1621.62)
   VSS       3.03     0.252 PASS      189112  FILLER_377_2889/VSS Metal1 (1737.84, 1776.60)

current_density.txt gives the same worst element of every class as on full_13, at the same share
(10.8% for a TopVia2 cut of a VSS pad connection, 28.3% for a Metal1 rail), except cell pins at
70.6% (an estimate at the minimum width). The twelve pad currents equal full_13's to 0.01 mA (VDD
45.333 mA and VSS 45.334 mA in all).

timing_func_slow.txt::

   check       worst_ns     tns_ns   failing  worst endpoint
   setup          0.001      0.000         0  u_core.u_estimator.scaled[3]$_DFFE_PP_/D
   hold           0.104      0.000         0  u_core.u_coef_ram2.u_sram/A_DIN[3]
   recovery       6.065      0.000         0  u_core.g_axis[1].u_gate_drive.elapsed[4]$_DFFE_PN0P_/RESET_B
   removal        1.242      0.000         0  u_core.g_axis[1].u_gate_drive.u_trip_sync.stage1$_DFF_PN1_/RESET_B

   check             failing      limit      value      slack  worst pin
   max_slew                0     0.5952     0.4617     0.1335  u_core.u_capture_ram2.u_sram/A_DIN[9]
   max_capacitance         0     0.0640     0.0636     0.0004  u_core.u_capture_ram3.u_sram/A_DOUT[24]
   max_fanout              0          8          8          0  _152013_/Y

The capacitance row now counts OpenSTA's ranked list as well as its violators' list (commit
``c79a07c``), and no pin is over in either: the two SRAM outputs of full_13 drive a buffer each, and
the nearest pin to its limit is ``A_DOUT[24]`` of u_capture_ram3, 0.4 fF under 64 fF at slow.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
     - Port setup / hold (ns)
     - Slew, capacitance, fanout failing
   * - func, slow
     - 0.001
     - 0.104
     - 6.065
     - 1.242
     - 1.736 / 0.740
     - 0, 0, 0
   * - func, typ
     - 3.695
     - 0.089
     - 7.432
     - 0.739
     - 5.576 / 0.256
     - 0, 0, 0
   * - func, fast
     - 5.783
     - 0.022
     - 8.184
     - 0.469
     - 7.614 / 0.023
     - 0, 0, 0
   * - shift, slow
     - 5.536
     - 0.037
     - 5.937
     - none
     - 5.575 / 0.037
     - 0, 0, 0
   * - shift, typ
     - 7.216
     - 0.089
     - 7.475
     - none
     - 7.216 / 0.326
     - 0, 0, 0
   * - shift, fast
     - 8.179
     - 0.022
     - 8.338
     - none
     - 8.179 / 0.067
     - 0, 0, 0

Setup and hold of every mode and corner agree with the sign-off run's slack figures to the
picosecond.

full_13
-------

The signed-off layout full_13 was reported from build/foggia/6_final.odb (sha256 f6c9b78f2bee32f4)
with its sign-off run build/signoff/foggia (verdict PASS, runs/full13_signoff.rst), in a checkout of
``6387b7b``, with ``make -j3 reports``. It took about 3 minutes beside the release run of the sign-off
command (12 threads). The workload's power is 52.03 mW, so the drops and currents are those at
65.04 mW. SUMMARY.txt holds 130 figures.

ir_drop.txt::

   rail   drop_mv  drop_pct verdict     pins  worst pin
   VDD       3.17     0.264 PASS      189124  FILLER_336_2011/VDD Metal1 (1318.08, 1621.62)
   VSS       3.03     0.252 PASS      189116  FILLER_377_2889/VSS Metal1 (1737.84, 1776.60)

current_density.txt (worst element of each class on the rail where it is largest, and the pad
currents)::

   class           rail elements  over share_pct   density   limit unit   layer      worst element
   ring segment    VDD         4     0       3.6    0.4005  11.200 mA/um  TopMetal2  ring at (2018.50, 2195.50), 4.005 mA, 10.00 um wide
   strap           VDD      1258     0       4.1    0.0580   1.400 mA/um  Metal5     stripe at (513.90, 2167.72), 0.232 mA, 4.00 um wide
   via array       VSS     31972     0       8.6    0.0241   0.280 mA/cut Via1       via1_2_6000_440_1_2_410_410 at (1090.88, 2018.52), 0.048 mA, 2 cuts
   pad connection  VSS      1467     0      10.8    0.7535   7.000 mA/cut TopVia2    TopVia2EWNS at (1021.05, 337.17), 0.754 mA, 1 cut
   rail            VSS      1554     0      28.3    0.1984   0.700 mA/um  Metal1     followpin at (550.84, 2018.52), 0.087 mA, 0.44 um wide
   macro pin       VSS       416     0       4.7    0.0660   1.400 mA/um  Metal4     u_core.u_coef_ram1.u_sram/VSS! at (1935.15, 2114.11), 0.185 mA, 2.81 um wide
   cell pin        VSS     71884     0      71.2    0.4987   0.700 mA/um  Metal1     minimum width at (1692.41, 566.77), 0.080 mA, 0.16 um wide

     rail current_ma share_pct  bond pad (um)                pad
     VDD      10.527      23.2  (526, 2386) to (596, 2456)   u_pad_vdd_north_0
     VSS       9.794      21.6  (70, 1461) to (140, 1531)    u_pad_vss_west
     VDD      45.336     100.0  6 pads
     VSS      45.335     100.0  6 pads

timing_func_slow.txt::

   check       worst_ns     tns_ns   failing  worst endpoint
   setup          0.001      0.000         0  u_core.u_coef_ram3.write_data[63]$_DFFE_PP_/D
   hold           0.102      0.000         0  u_core.u_coef_ram2.u_sram/A_DIN[3]
   recovery       6.062      0.000         0  u_core.g_axis[1].u_gate_drive.elapsed[4]$_DFFE_PN0P_/RESET_B
   removal        1.242      0.000         0  u_core.g_axis[1].u_gate_drive.u_trip_sync.stage1$_DFF_PN1_/RESET_B

   check             failing      limit      value      slack  worst pin
   max_slew                0     0.5952     0.4617     0.1335  u_core.u_capture_ram2.u_sram/A_DIN[9]
   max_capacitance         0     0.0640     0.0649    -0.0009  u_core.u_coef_ram1.u_sram/A_DOUT[63]
   max_fanout              0          8          8          0  _152013_/Y

timing_func_fast.txt::

   hold           0.030      0.000         0  htx_data[2]

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
     - Port setup / hold (ns)
     - Slew, capacitance, fanout failing
   * - func, slow
     - 0.001
     - 0.102
     - 6.062
     - 1.242
     - 1.743 / 0.763
     - 0, 0, 0
   * - func, typ
     - 3.688
     - 0.088
     - 7.427
     - 0.739
     - 5.582 / 0.269
     - 0, 0, 0
   * - func, fast
     - 5.778
     - 0.030
     - 8.181
     - 0.469
     - 7.619 / 0.030
     - 0, 0, 0
   * - shift, slow
     - 5.537
     - 0.043
     - 5.931
     - none
     - 5.575 / 0.043
     - 0, 0, 0
   * - shift, typ
     - 7.217
     - 0.088
     - 7.472
     - none
     - 7.217 / 0.325
     - 0, 0, 0
   * - shift, fast
     - 8.179
     - 0.032
     - 8.337
     - none
     - 8.179 / 0.066
     - 0, 0, 0

Setup and hold of every mode and corner agree with the sign-off run's slack figures to the
picosecond. The capacitance row shows a negative slack with 0 failing: OpenSTA's ranked list gives
``A_DOUT[63]`` of u_coef_ram1 0.0649 pF against 0.064 pF at slow (and ``A_DOUT[18]`` of u_capture_ram1
0.06 fF over), while its violators' list, from which the report counted failing pins, leaves both
out. Sign-off's electrical check passed with 0 pins over. Since commit ``c79a07c`` the report counts
such pins as failing; it has not been run again on full_13. full_14 buffers both pins (above).

full_11
-------

The flow's layout full_11 was reported from build/foggia/6_final.odb (sha256 b0d12455c374f202) with
its sign-off run build/signoff/foggia (verdict FAIL, runs/full11_signoff.rst), in a checkout of
``b1de5e8``, with ``make reports``. It took 6 minutes, one session at a time, beside a detailed route
of 12 threads. The workload's power is 52.90 mW, so the drops are those at 66.13 mW.

ir_drop.txt::

   rail   drop_mv  drop_pct verdict     pins  worst pin
   VDD       3.34     0.278 PASS      186328  clkbuf_5_9_0_clk_trunk_3_net_regs/VDD Metal1 (1290.00, 1522.83)
   VSS       3.55     0.296 PASS      186320  clkbuf_5_26__f_clk_trunk_3_net/VSS Metal1 (1367.28, 1519.95)

current_density.txt (VDD ring and strap, VSS pad connection, the largest and the total pad currents)::

   ring segment    VDD         4     0       3.7    0.4103  11.200 mA/um  TopMetal2  ring at (2018.50, 2195.50), 4.103 mA, 10.00 um wide
   strap           VDD      1258     0       4.3    0.0596   1.400 mA/um  Metal5     stripe at (513.90, 2167.72), 0.238 mA, 4.00 um wide
   pad connection  VSS      1467     0      11.1    0.7739   7.000 mA/cut TopVia2    TopVia2EWNS at (1021.05, 337.17), 0.774 mA, 1 cut
   cell pin        VSS     74826     0      60.7    0.4251   0.700 mA/um  Metal1     minimum width at (1749.99, 1625.38), 0.068 mA, 0.16 um wide
     VDD      10.762      23.3  (526, 2386) to (596, 2456)   u_pad_vdd_north_0
     VDD      46.245     100.0  6 pads
     VSS      46.243     100.0  6 pads

timing_func_slow.txt::

   setup         -0.698   -185.312       634  u_core.u_estimator.scaled[41]$_DFFE_PP_/D
   hold           0.073      0.000         0  u_core.u_coef_ram3.u_sram/A_DIN[40]
   recovery       6.234      0.000         0  u_core.g_axis[1].u_gate_drive.elapsed[12]$_DFFE_PN0P_/RESET_B
   removal        1.278      0.000         0  u_core.g_axis[1].u_gate_drive.u_trip_sync.stage1$_DFF_PN1_/RESET_B
   max_slew                9     2.5074     2.6058    -0.0984  _199210_/B1
   max_fanout              6          8         10         -2  clkbuf_5_29__f_clk_trunk_3_net/X

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
     - Slew, capacitance, fanout failing
   * - func, slow
     - -0.698
     - 0.073
     - 6.234
     - 1.278
     - 9, 0, 6
   * - func, typ
     - 3.337
     - 0.054
     - 7.547
     - 0.748
     - 0, 0, 6
   * - func, fast
     - 5.565
     - 0.005
     - 8.266
     - 0.465
     - 0, 0, 6
   * - shift, slow
     - 5.407
     - 0.073
     - 6.094
     - none
     - 9, 0, 6
   * - shift, typ
     - 7.175
     - 0.054
     - 7.586
     - none
     - 0, 0, 6
   * - shift, fast
     - 8.141
     - 0.020
     - 8.413
     - none
     - 0, 0, 6

Setup, hold and slew agree with the sign-off run. The six fanout misses are not sign-off's: each
of those six drivers has at most eight loads besides antenna diodes (2, 3, 1, 1, 5 and 2 diodes),
and sign-off counts diodes as capacitance and not as fanout, while OpenSTA's count includes them.
scripts/timing_reports.tcl now counts a driver's loads again without the diodes. Its func session at
slow, run again on full_11 with that change (40 s), gives::

   max_fanout              0          8          8          0  clkbuf_5_29__f_clk_trunk_3_net/X

The other five sessions were not run again.

First routed layout
-------------------

The reports below were made from build/foggia_r2/6_final.odb (sha256 af273a78db24cca0) with its
sign-off run build/signoff/foggia (verdict FAIL), at commit accac9e with the report scripts not yet
committed::

   make -j3 reports BUILD=build/foggia_r2 SIGNOFF_RUN=build/signoff/foggia \
     REPORTS=/var/cache/foggia/reports/out

It took 96 to 130 s with three sessions at a time, on a machine busy with flow runs. The supply
reports take 19 s, and each timing session 30 to 40 s with two threads.

ir_drop.txt::

   The workload's power is 54.49 mW (power_mw of the sign-off run). The solver's drops are scaled by 1.25, which
   gives the drop at 68.11 mW, and judged against 2% of 1.20 V (24.0 mV).

   rail   drop_mv  drop_pct verdict     pins  worst pin
   VDD       4.15     0.346 PASS      184536  FILLER_279_1724/VDD Metal1 (1178.64, 1402.38)
   VSS       3.58     0.299 PASS      184528  FILLER_376_2872/VSS Metal1 (1729.68, 1769.04)

current_density.txt::

   class           rail elements  over share_pct   density   limit unit   layer      worst element
   ring segment    VDD         8     0       4.0    0.4429  11.200 mA/um  TopMetal2  ring at (1058.88, 325.76), 4.429 mA, 10.00 um wide
   strap           VDD      1280     0       3.6    0.0501   1.400 mA/um  Metal5     stripe at (513.90, 2167.72), 0.200 mA, 4.00 um wide
   via array       VSS     31391     0      10.2    0.0287   0.280 mA/cut Via1       via1_2_6000_440_1_2_410_410 at (1690.88, 1769.04), 0.057 mA, 2 cuts
   pad connection  VSS      1467     0      14.1    0.9879   7.000 mA/cut TopVia2    TopVia2EWNS at (1021.05, 337.17), 0.988 mA, 1 cut
   cell pin        VDD     82847     0      64.3    0.4501   0.700 mA/um  Metal1     minimum width at (877.43, 1304.22), 0.072 mA, 0.16 um wide

     rail current_ma share_pct  bond pad (um)                pad
     VDD       9.249      19.3  (1072, 70) to (1142, 140)    u_pad_vdd_south_0
     VSS      10.827      22.6  (70, 1461) to (140, 1531)    u_pad_vss_west
     VDD      47.889     100.0  6 pads
     VSS      47.888     100.0  6 pads

timing_func_slow.txt::

   check       worst_ns     tns_ns   failing  worst endpoint
   setup         -5.130  -1032.742      1591  u_core.u_sequencer.u_predictor.gen_rotator[1].vector_x[14]$_DFF_P_/D
   hold          -0.116     -0.116         1  u_core.u_coef_ram1.u_sram/A_DIN[14]
   recovery      -1.601   -136.161       436  u_core.u_sequencer.u_argmin.best_cost[13]$_DFF_PN0_/RESET_B
   removal        1.462      0.000         0  u_core.u_cmd_fifo.write_ack$_DFF_PN0_/RESET_B

   check             failing      limit      value      slack  worst pin
   max_slew              929     2.5074     5.9136    -3.4062  u_core.u_coef_ram3.address[4]$_DFFE_PP_/D
   max_capacitance       340     0.3000     0.7283    -0.4283  u_core.u_coef_ram1.rdata[23]$_DFF_P_/Q

timing_shift_slow.txt::

   setup          0.332      0.000         0  u_core.u_coef_ram3.write_enable$_SDFF_PN0_/D
   recovery      -1.175    -40.506       130  u_core.u_sequencer.u_argmin.best_cost[13]$_DFF_PN0_/RESET_B
   rst_n        in  max   none      recovery           0.000    10.801     9.626    -1.175  u_core.u_sequencer.u_argmin.best_cost[13]$_DFF_PN0_/RESET_B
   hrx_data[3]  in  min   clk       hold               2.000     2.590     2.818    -0.228  u_core.u_sequencer.u_predictor.gen_table[4].g2_entry[3]$_DFF_P_/SCD

timing_func_fast.txt::

   htx_data[2]  out min   htx_clk   output hold        0.000     2.306     2.340    -0.034  u_core.u_link_tx.htx_data[2]$_DFF_PN0_/Q

The worst setup and hold slack of every mode and corner agrees with the slack figures of the sign-off
run to the picosecond, except for setup in shift. There the run's setup figures (-1.175, 3.509 and
6.160 ns at slow, typ and fast) are the recovery slack of rst_n above, and the reports give setup as
0.332, 4.457 and 6.759 ns. The slew and
capacitance counts agree with the run's own reports once the board pins are taken out.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
     - Slew, capacitance failing
   * - func, slow
     - -5.130
     - -0.116
     - -1.601
     - 1.462
     - 929, 340
   * - func, typ
     - 1.321
     - -0.090
     - 3.138
     - 0.843
     - 36, 280
   * - func, fast
     - 4.675
     - -0.090
     - 5.799
     - 0.503
     - 0, 200
   * - shift, slow
     - 0.332
     - -0.228
     - -1.175
     - none
     - 929, 340
   * - shift, typ
     - 4.457
     - -0.090
     - 3.509
     - none
     - 36, 280
   * - shift, fast
     - 6.759
     - -0.090
     - 6.160
     - none
     - 0, 200

Rows layout
-----------

The rows floorplan was reported from build/rows_r1/6_final.odb (sha256 25c342b768fbf529) with its
sign-off run build/signoff/rows_r1 (verdict FAIL), at the same commit, in 131 s. The workload's power
is 48.84 mW, so the drops are those at 61.05 mW.

ir_drop.txt and current_density.txt::

   VDD       3.26     0.272 PASS      188450  FILLER_333_2297/VDD Metal1 (1453.68, 1606.50)
   VSS       3.55     0.296 PASS      188442  FILLER_330_2872/VSS Metal1 (1729.68, 1595.16)
   pad connection  VSS      1467     0       9.9    0.6904   7.000 mA/cut TopVia2    TopVia2EWNS at (1021.05, 337.17), 0.690 mA, 1 cut
   cell pin        VDD     78783     0      70.2    0.4913   0.700 mA/um  Metal1     minimum width at (888.06, 1629.21), 0.079 mA, 0.16 um wide
     VDD       9.887      23.5  (526, 2386) to (596, 2456)   u_pad_vdd_north_0
     VDD      42.014     100.0  6 pads

timing_func_slow.txt::

   setup         -0.907   -151.103       476  u_core.u_estimator.bit_count[4]$_DFFE_PN0P_/D
   hold          -0.079     -0.139         5  u_core.u_sequencer.u_predictor.gen_table[4].g1_entry[30]$_DFF_P_/SCD
   max_fanout             51          8         78        -70  clkbuf_4_6_0_clk_trunk_3/X

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Recovery (ns)
     - Removal (ns)
     - Slew, capacitance, fanout failing
   * - func, slow
     - -0.907
     - -0.079
     - 1.212
     - 2.283
     - 7, 8, 51
   * - func, typ
     - 3.178
     - -0.133
     - 4.658
     - 1.270
     - 0, 1, 51
   * - func, fast
     - 5.446
     - -0.153
     - 6.518
     - 0.706
     - 0, 0, 51
   * - shift, slow
     - 1.940
     - -0.172
     - 1.246
     - none
     - 7, 8, 51
   * - shift, typ
     - 5.135
     - -0.133
     - 4.797
     - none
     - 0, 1, 51
   * - shift, fast
     - 6.914
     - -0.153
     - 6.734
     - none
     - 0, 0, 51

Setup and hold agree with the sign-off run's figures, and in shift its setup figure is again the
recovery slack of rst_n. The slew, capacitance and fanout counts agree with the run's reports less
the board pins. Of the 51 fanout failures, 26 are clock tree buffers (up to a fanout of 78), and the
rest are data buffers and registers.

The first try on this layout stopped in the func sessions with ``unparsed line of report_check_types
-max_fanout: _163216_/Y 8 9 (VIOLATED)``. OpenSTA leaves the slack of a pin one over its fanout limit
blank, and the script now takes that slack from the limit and the fanout. The reports of foggia_r2
above were made again with the changed script.

Bad input
---------

tests/cases/reports_missing_current.sh links the files of a sign-off run into a scratch folder
without ir/VDD.current.csv and runs ``make reports`` on it. On build/foggia_r2 with
build/signoff/foggia it printed::

   REPORTS FAIL: missing input: build/reports_cases/missing_current/signoff/ir/VDD.current.csv
   make: *** [reports.mk:29: build/reports_cases/missing_current/reports/inputs.txt] Error 1
   bad input caught

No timing session was started and no summary was left. The summary step was also given, by hand,
a copy of the reports with one figure removed and one made unreadable. It stopped with
``ir_drop.txt: no figure drop_VSS_mv`` and ``timing_func_typ.txt: hold_slack_ns is '-0.09x'``.

Not checked
-----------

The reports were made with reports.mk read beside the Makefile (``make -f Makefile -f reports.mk``),
because the Makefile does not include it yet. The sign-off command was not run for these reports,
and the drop is scaled from its one solution at the workload's power. The pad currents were checked
only by their sum on each rail, which equals 1.25 times the solver's total power over 1.20 V (46.0 mW
for foggia_r2 and 40.3 mW for rows_r1 in its logs). No limit is applied to a pad's current.
