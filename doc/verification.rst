Verification
============

The design is verified by one self-checking top-level testbench, ``foggia_tb`` in ``tb/``, against the bit-accurate reference model in ``model/``. The testbench was written from this specification and the interface chapter, independently of the RTL, and instantiates the pad-ring top ``foggia`` as ``dut``. It touches only the pads.

Testbench
---------

The testbench contains:

* a plant for each axis: a surface permanent-magnet motor in continuous time (R 0.5 ohm, L 1 mH, psi 0.01 V s, 48 V bus), fed by the inverter that the gate outputs form, with a leg whose switches are both off conducting through the diode that its current selects;
* two second-order sigma-delta modulators per axis. Each bit is given a random time inside the 2 ns to 22 ns window after its modulator clock edge at the pad, and is driven at the falling clk edge of the clk cycle in which that time falls. The pads are sampled only by rising clk edges, so the design sees the same bits as at the random time. Every decimator output is compared with the model, which is how the multicycle constraint on ``mod_data`` is shown to hold;
* a host that loads the tables and banks, configures and enables the axes, sends references every sample with the strobe number taken from the status packets, reads back, and arms and reads the captures, checking every response and status packet. hclk starts at the falling clk edge of the clk cycle in which its random offset falls, and the receive nibbles change at the first clk edge 2 ns or more after the rising edge of hclk;
* the model, fed with the bits that were sent, the references as latched and the configuration as shadowed. Every decision observed at the gate pins and every capture word read out is compared with it.

The tables that a run needs are loaded before its axes start. A run loads only the sine words around the angles that its axes pass through, because the whole table of four axes takes 1,024 write packets. The capture run writes the rest of its sine tables while the axes run, 24 samples ahead of the angles.

The sign-off command also runs the testbench on the netlists from random starts and from all ones, which fill the SRAMs and the testbench's own variables. The testbench makes its objects at 1 ns and acts on no pin change before then, since the changes at time 0 come from the start values alone. On read-back it expects known contents only in the SRAM words that the host has written and in those that the chip writes: the estimator state (words 0xB0 to 0xBB) once the estimator of the axis is enabled, and the six words of the inactive bank at each publication.

Assertions active in every run:

* no gate output or ``fault_n`` changes in two consecutive clk cycles (this proves the two-cycle output paths);
* the first gate edge of a new decision falls exactly at ``GATE_CYCLE[a]`` after the strobe;
* per-axis latency at most 44 cycles and sample latency at most 176 cycles on every sample;
* both switches of a phase are never on together, and the dead time holds;
* an axis that runs, or that captures select 1 to 3, reads no sine word that the testbench has not loaded.

Each run prints ``FIGURE axis_latency_cycles``, ``FIGURE sample_latency_cycles`` and ``FIGURE evaluation_cycles`` once at its end, as the worst over the run, followed by ``BENCH PASS`` or ``BENCH FAIL``.

Runs
----

============  ==============================================================================================
Run           Content
============  ==============================================================================================
workload      all four axes evaluating every sample, all four captures writing, estimator and publication on; the activity for power
config        table load and read-back, order of writes and reads
capture       arm, 1,024 words, read-out compared with the model, a capture write against a host read; writes with ARM = 0 and another SELECT while busy and after DONE, which change neither the flags nor the record
trip          a trip on each axis at the end of a dead time, trip against FAULT_CLEAR, ``fault_n``; a trip cleared and the axis enabled again in the same sample, whose restart drives state 0 until its first decision; 40 ``STATUS`` reads against a trip stepped by 2 ns, never showing an axis tripped and enabled, and 40 ``CTRL`` reads at the same falls, none showing ``AXIS_EN`` for a trip that ``STATUS`` showed
rst_core      ``rst_n`` alone in mid-traffic, an access in the first cycle after it ends, tables kept, estimator reinitialized; ``rst_n`` at cycle 370 of a sample in which every axis publishes, after which each word of the inactive banks holds its old or its published value, the active banks are unchanged and axis 0's bank is part written
rst_link      ``hrst_n`` alone in mid-traffic, axes disabled by the watchdog, no stale response, a read in the first cycle after it; resets with reads outstanding or waiting for the SRAM, then four reads in a row and a burst; ``hrst_n`` falling at the edge that pushes a write of ``DEADTIME``, before and after that edge in the same time step, after which only whole commands have been executed
link_errors   CRC errors, also on packets of 16 to 24 bytes, unknown headers, short and long packets, a write and a read with a good CRC and one nibble more, more than four outstanding reads; each count driven past 255, the overruns by bursts of reads from unmapped addresses with the axes stopped
references    references across the strobe, a lost packet, extrapolation from the strobe number, the watchdog; hclk stopped for ten strobes, after which the queued status packets come out in order; four reads from the first edge after a stop of twelve strobes, and eight reads on an hclk that runs one cycle in 2 us, each answered
estimator     convergence towards the plant's R, L and psi; publication and bank swap; axes 1 and 2 stopped with zero references while 0 and 3 turn, their estimator state read back unchanged after 12 samples below the excitation floor, and an update at the first sample above it
lambda        LAMBDA written during an evaluation takes effect at the next strobe
step          a current step; the predicted current from a capture against the plant within 160 counts
datapath      full-range tables, banks and references with any speed on axes 1 to 3, sent in a new order every sample and to one axis alone; every capture select, each on two or more axes and 0 to 5 on axis 0; RLS_CFG written during a sample; decisions of axis 0 won or lost by less than LAMBDA against the first issue cycle
============  ==============================================================================================

A packet with an odd number of nibbles is a format error whatever its CRC, and the odd packets of the link_errors run carry a good CRC over their whole bytes followed by a nibble of zeros, which a CRC taken over that nibble too also finds good, so that only the format check can discard them. A publication cut by ``rst_n`` leaves the words written so far. The bench accepts a part-written bank word by word, and on the RTL the reset at cycle 370 leaves words 0, 1 and 5 of axis 0's bank new and words 2 to 4 old. Stepped through the sample by 20 cycles, the reset left axis 0's bank part written from cycle 300 to 440 and the banks of axes 1 to 3 in later windows up to about cycle 980. The rst_core run fails if no bank is left part written, since the reset would then have missed the publications.

A status packet may be missing outside a pause of hclk only where three or more reads were outstanding at its strobe, since the response FIFO then keeps its entries for their responses. The ``hrst_n`` test of the rst_link run passes on the RTL before the receiver's reset was made synchronous too, because in zero-delay simulation every flip-flop samples the values from before the time step whichever event comes first. It shows that a command pushed at that edge is whole, not that a torn one cannot occur, which rests on the design review's row H1.

What the testbench does not cover yet is listed in ``signoff/pending``.

Checks of the checks
--------------------

The testbench's checks were each seen to fail on a deliberately corrupted copy of the pads: a gate edge one cycle late, a swapped state, both gates of a phase high, a glitch on ``fault_n``, a lost modulator clock, corrupted modulator bits, lost transmit packets, an axis two cycles late, stretched high-side pulses and a corrupted receive nibble. The order check of status packets after a pause of hclk failed on an RTL mutant that inverts the low bit of the response FIFO's synchronized read pointer, and the plan of axis 0 in the datapath run failed on copies of the model whose first issue cycle costs one LAMBDA more or less, or takes the LAMBDA of the previous sample. The sine word assertion failed, in ten of the twelve runs, on a testbench whose estimate of the table-load time counted all 128 sine words of each axis (``axis 0 reads sine word 13 at strobe 14, which the bench has not loaded`` in the workload run). That change is kept as ``tests/cases/bench_sine_load_bad.patch``. The check of writes with ARM = 0 failed on a register model that stores SELECT from such a write (``tests/cases/bench_capture_select_bad.patch``). The check of packets with an odd number of nibbles failed when the host link left out the extra nibble, so that the chip answered the read (``tests/cases/bench_odd_nibbles_bad.patch``). The saturation of the overrun count failed on a bench that counts dropped reads modulo 256 (``tests/cases/bench_overrun_saturation_bad.patch``). The standstill phase failed on a model that updates the estimator below the excitation floor, which the estimator run without that phase had passed (``tests/cases/bench_standstill_bad.patch``). The check of the inactive banks after a reset in a publication failed on a bench that expects every publication to complete (``tests/cases/bench_publish_reset_bad.patch``). Mutants of the RTL are drawn and run by the sign-off command.

The project's own checks
------------------------

The sign-off command does not trace scan chains, simulate with unknowns, or measure the targets below, so short scripts of the project's own stand in. Each ends with a PASS or FAIL line and exits non-zero on a failure, and each was seen to fail on the bad input kept in ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - Script
     - What it checks
     - Bad input
   * - ``scripts/scan_flush.sh``
     - traces the four chains from ``hrx_data`` to the test multiplexers in front of ``htx_data`` and shifts random bits through all of them in Verilator at 25 MHz in shift mode
     - ``scan_flush_bad_input.tcl`` breaks a register's scan input, reset or clock
   * - ``scripts/four_state_reset.sh``
     - simulates a gate netlist in Icarus from an all-unknown start, with both reset orders, and fails if a control output is unknown after reset or off its reset value
     - ``four_state_reset_bad_input.py`` removes the reset of a trip latch
   * - ``scripts/clock_tree.sh``
     - insertion (at most 3.5 ns) and skew (at most 0.6 ns) from each clock pad to every register and SRAM clock pin, one corner per session
     - ``clock_tree_placed.sh`` runs it on the placed database, which has no tree
   * - ``scripts/power_grid.py``
     - the sign-off command's supply currents and drops scaled to 1.25 times the workload: at most 2% drop per rail, and under 70% of the LEF's DC limit on every ring segment, strap, via and pad connection
     - ``power_grid/`` holds a strap over its limit, a rail over 2%, a missing column and a stray via
   * - ``scripts/link_timing.sh``
     - sweeps the phase of hclk against clk in Verilator on the RTL. For a write of ``LAMBDA``, an ARM and a reference it finds the time from the push into the command FIFO to the first strobe at which the command takes effect, and after a reset of either domain, or of both in either order, the time within which a whole packet is discarded. It fails if a command takes effect later than one that missed, or if a whole packet is counted as an error
     - ``link_timing_bad/`` holds a write that took effect 3 cycles before the strobe and one that missed at 4
   * - ``scripts/check_floorplan.tcl``
     - utilization, keep-outs and channel blockages, pad sides and order, the SRAM rows (flush edges, pin edges facing the logic, the row gap), the capture column (order, channels, bands), the pin registers in front of each coefficient SRAM, scan chains and routing layers of the placed database, in CI
     - ``check_floorplan_bad_input.tcl`` (a mirrored SRAM, swapped pads, a missing channel blockage), and the channel floorplan

The interface's host link figures rest on ``scripts/link_timing.sh`` (runs/link_timing.rst). In zero-delay simulation a write or a reference takes effect at a strobe when it is pushed more than 4 clk cycles before it, and an ARM more than 5, and the latest whole packet discarded completes 4.74 hclk cycles after the later release. Each synchronizer can add one cycle of its own clock in silicon. That is one clk cycle for the write pointer, which gives the 5 and 6 cycles of the interface, and at most two cycles of each clock on the reset handshake's path, which gives its 8 hclk cycles.

Skew is the spread of the late arrivals of the rising edge over the sinks, with the constraints' derates on every arrival. Taken as OpenSTA does, latest late arrival against earliest early arrival, it is about 0.3 ns larger at the slow corner.
