Power breakdown and the first fixes (estimates)
===============================================

scripts/power_breakdown.tcl reads a database, the typical Liberty, and the activity that the sign-off
command's workload simulation writes (``activity/activity.tcl`` of ``signoff run --only power``), and gives
each instance's power, the clock pins' share of each register, and the read, write and standby shares of
each SRAM. scripts/power_breakdown.py groups them by clock network, unit, SRAM and pad, and checks the sum
against the sign-off figure within 2% (tests/cases/power_breakdown_bad_total.sh is its bad input). The
first two tables below are on final databases (the baseline's and release 1.2's), with the sign-off
command's typical parasitics and activity; the later tables are **estimates** on trial databases with
placement parasitics.

Baseline: final database of the clean run of 0d46b85
----------------------------------------------------

The clean ``make signoff`` of release 1.1's commit (runs/baseline_0d46b85.rst) is the baseline. Its final
database, read with the sign-off run's ``parasitics/typ_1p20V_25C.spef`` and ``activity/activity.tcl``,
gives a sum of 52.344 mW against the sign-off command's 52.032 mW (+0.60%, ``POWER-BREAKDOWN PASS``)::

   POWER_DB=build/foggia/6_final.odb POWER_SPEF=build/signoff/foggia/parasitics/typ_1p20V_25C.spef \
   POWER_ACTIVITY=build/signoff/foggia/activity/activity.tcl POWER_OUT=OUT/instances.tsv \
     openroad -no_init -exit scripts/power_breakdown.tcl
   python3 scripts/power_breakdown.py OUT/instances.tsv build/signoff/foggia/activity/activity.tcl 52.0315

.. list-table:: Workload power of the baseline's final database, typical corner (mW)
   :header-rows: 1

   * - Group
     - Share
     - mW
   * - clock network
     - tree and tap buffers (every one sg13g2_buf_16)
     - 21.698
   * -
     - balancing delay cells
     - 3.486
   * -
     - clock gates and their copies
     - 1.044
   * -
     - hclk tree and clk trunk
     - 0.666
   * - register clock pins
     - register file 5.744, coefficient memory path 2.356, host link and FIFOs 2.098, capture 1.378,
       gate drives 0.608, decimators 0.463, estimator 0.384, the rest 0.690
     - 13.721
   * - registers (data)
     - decimators 0.437, estimator 0.332, predictor 0.147, the rest 0.226
     - 1.142
   * - combinational logic
     - estimator 0.764, decimators 0.309, coefficient memory path 0.275, predictor 0.270, lanes 0.151,
       the rest 0.273
     - 2.042
   * - SRAMs
     - four coefficient SRAMs 0.016 read, 0.008 write, 0.008 standby; capture SRAMs under 0.001
     - 0.034
   * - pad cells
     - set by the board's loads
     - 8.511
   * - core (without pad cells)
     -
     - 43.834
   * - total
     -
     - 52.344

Clock network and register clock pins together are 40.6 mW, 93% of the core. Activity behind the
shares, from the same listing: the four capture gates pass every edge (duty 1.000); the estimator's and
coefficient update's busy gates pass 30.0% and 23.3%, each decimator's integrator gate 20.0%, and the
remaining gates 0.2 to 16%. Each coefficient SRAM is read 42.6 and written 14.5 times a sample, each
capture SRAM about once of each, with chip select only for the access. The lanes' registered outputs
toggle 11,490 times a sample over 635 bits, and the estimator's adder and product operands 7,757
(``adder_b``, 49 bits), 4,903 (``adder_a``) and 3,961 (``product``); their combinational power is
0.151 mW for the lanes and 0.764 mW for the estimator, so operand isolation could recover at most about
0.9 mW, and less than the clock network's shares. The listing counts toggles over the whole sample and
does not separate those while a result is unused; that split is not made here.

Release 1.2: final database of full_16
--------------------------------------

The signed-off layout of release 1.2 (runs/full16.rst), read the same way with its sign-off run's typical
parasitics and activity, gives 24.146 mW against the sign-off command's 24.011 mW (+0.56%,
``POWER-BREAKDOWN PASS``).

.. list-table:: Workload power of full_16's final database, typical corner (mW)
   :header-rows: 1

   * - Group
     - Share
     - mW
   * - clock network
     - tree and tap buffers 6.842, clock gates and their copies 1.652, balancing delay cells 1.347,
       hclk tree 0.228, clk trunk 0.101
     - 10.168
   * - register clock pins
     - decimators 0.463, host link and FIFOs 0.386, estimator 0.384, register file 0.205, coefficient
       memory path 0.186, the rest 0.763
     - 2.387
   * - registers (data)
     - decimators 0.435, estimator 0.327, predictor 0.148, the rest 0.292
     - 1.202
   * - combinational logic
     - estimator 0.654, decimators 0.286, predictor 0.278, coefficient memory path 0.237, lanes 0.145,
       the rest 0.239
     - 1.839
   * - SRAMs
     - four coefficient SRAMs 0.016 read, 0.008 write, 0.008 standby; capture SRAMs under 0.001
     - 0.034
   * - pad cells
     - set by the board's loads
     - 8.516
   * - core (without pad cells)
     -
     - 15.630
   * - total
     -
     - 24.146

The core takes 15.63 mW against the baseline's 43.83 mW (-64%). Clock network and register clock pins
are 12.56 mW, 80% of the core, against 40.6 mW. The clock gates' duty in the listing is that of the
baseline for the gates that it had (estimator busy 30.0%, coefficient update busy 23.3%, decimator
integrators 20.0%). The gates of release 1.2 on the register file, FIFO words and SRAM wrapper
registers pass at most 2.9% of the edges (a coefficient SRAM's address gate), and some of the register
file's none in the sampled sample.

full_17, the layout of release 1.2 that ``make signoff`` rebuilds, read the same way, gives 24.143 mW
against the sign-off command's 24.008 mW (+0.56%, ``POWER-BREAKDOWN PASS``). Every group equals
full_16's within 0.005 mW (tree and tap buffers 6.838 mW, clk trunk 0.102 mW, core 15.628 mW).

Estimates at the clock-tree stage
---------------------------------

.. list-table:: Workload power at the clock-tree stage, typical corner (mW)
   :header-rows: 1

   * - Share
     - full_14 netlist, stock tree
     - gated RTL, stock tree
     - gated RTL, resized tree
   * - tree and tap buffers
     - 18.09
     - 9.69
     - 3.40
   * - balancing delay cells
     - 3.13
     - 3.43
     - 3.23
   * - clock gates and copies
     - 1.05
     - 1.61
     - 1.55
   * - register clock pins
     - 13.72
     - 2.56
     - 2.56
   * - registers (data), combinational logic, SRAMs, hclk tree, trunk
     - 3.79
     - 3.57
     - 3.39
   * - core (without pads)
     - 39.77
     - 20.86
     - 14.14
   * - pad cells
     - 8.51
     - 8.52
     - 8.52

Of full_14's core power at this stage, 92% was the clock network. 2,995 registers on the free clock loaded
in 1 to 60 of the 2,000 cycles of a sample (register file 5.7 mW of clock pins, SRAM wrapper pin and read
registers 2.4 mW, CDC FIFO words 2.1 mW, capture 1.4 mW, gate drives 0.6 mW), and the tree builder chose
sg13g2_buf_16 for every buffer. The SRAMs take 0.03 mW: chip select is high only for an access (42.6
reads and 14.5 writes per coefficient SRAM per sample, about one of each per capture SRAM).

Fixes on branch power-int, merged at this commit: 59 clock gates on the existing load conditions (register
file, FIFO words, SRAM wrapper registers, gate drive counters, sequencer control; capture gate opened only
on arm, strobe or write), leaf buffers sg13g2_buf_4 and tree buffers sg13g2_buf_8, buffers below gates
resized to sg13g2_buf_4, and a fixed balancing target across passes. The locked testbench passes on the
new RTL; coverage and mutants passed on each half of the change (survivors in signoff/pending). No
layout of the new RTL has been routed, and its timing after the clock tree's repair has not been seen.
The resized tree's balance target is 3.18 ns at slow against 3.11 ns before (placement parasitics).
