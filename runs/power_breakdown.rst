Power breakdown and the first fixes (estimates)
===============================================

scripts/power_breakdown.tcl reads a database, the typical Liberty, and the activity that the sign-off
command's workload simulation writes (``activity/activity.tcl`` of ``signoff run --only power``), and gives
each instance's power, the clock pins' share of each register, and the read, write and standby shares of
each SRAM. scripts/power_breakdown.py groups them by clock network, unit, SRAM and pad, and checks the sum
against the sign-off figure within 2% (tests/cases/power_breakdown_bad_total.sh is its bad input). The
figures below are **estimates** at the clock-tree stage (5_1_cts_tree.odb, placement parasitics), not the
sign-off run's: the table on the final database of a clean run is still open.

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
