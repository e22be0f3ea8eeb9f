Bench tests for five faults of 6157f50
======================================

Five faults found in the RTL of commit ``6157f50`` had passed the testbench. A test for each was added to the run where it belongs, written from the interface and specification chapters, and each was run on ``6157f50`` (a worktree with the new ``tb/`` copied over it) and on the mended RTL, committed as ``1f4161d`` while the tests were written and unchanged since. No run was added, and ``model/foggia_model.sv`` and ``design.json`` are unchanged.

Tests
-----

===================  ===========  ======================================================================================================================================================================================================================================================================================================================================
Test                 Run          Content
===================  ===========  ======================================================================================================================================================================================================================================================================================================================================
reads_after_pause    references   hclk held low for 12 strobes with no host traffic, then reads of 0x0004 to 0x0007 back to back from its first edge, one idle cycle apart; every read answered, ``LINK_ERRORS`` unchanged, eight reads at 25 MHz after them
reads_on_slow_clock  references   hclk running one 40 ns cycle in every 2 us, eight reads posted together with four outstanding at most; every read answered, then ``LINK_ERRORS`` and four reads at 25 MHz
restart_after_trip   trip         DEADTIME = 3, axis 0 tripped for 50 cycles after its gate load in a sample whose decision turns a high switch on, ``FAULT_CLEAR`` = 0x000F and ``CTRL`` = 0x000F in the same sample; from the strobe that copies the enable to the first load, no high switch, both switches off for the dead time and gate_l = 111 after it
status_across_trip   trip         40 ``STATUS`` reads, each against a trip of one axis that falls 86.3 ns to 164.3 ns after the edge that samples the read's last nibble, in steps of 2 ns; each read shows the axis enabled or tripped, never both
long_crc_errors      link_errors  write headers of 15, 16, 17 and 24 bytes with a bad CRC, ``LINK_ERRORS`` read after each; one CRC error more and no format error
reset_at_push        rst_link     a write of 25 to ``DEADTIME`` (holding 24) with ``hrst_n`` falling at the hclk edge that pushes it into the command FIFO, the third after the edge that samples its last nibble, once before and once after that edge in the same time step; ``DEADTIME`` then reads 24 or 25 and registers 0x0000 to 0x0015 read as the bench expects
===================  ===========  ======================================================================================================================================================================================================================================================================================================================================

Three checks of the bench were changed with them.

* A status packet is queued only while four entries of the response FIFO stay free after it (interface chapter, Host transmit link). The bench now accepts a gap of up to four status packets outside a pause of hclk, provided that three or more reads were outstanding at each strobe in the gap. Without this the link_errors run failed on the mended RTL in its burst of 14 reads, with ``ERROR: status packet seq 43, 42 expected``.
* The enabled flag read as ``AXIS_EN`` as copied is now cleared by a trip or a references-lost fault, as the Register map states for ``STATUS``. Before, a ``STATUS`` of 0x001F after a trip of axis 0 was accepted.
* An axis tripped since the last strobe counts as starting at the next strobe, even when it is enabled again within the sample, so the gate checks expect the enable's dead time from that strobe (specification chapter, Gate drive).

The model was checked against the restart of fault 2. At the strobe that copies the enable, the model takes the decision of the trip's sample as s_{k-1}, since the axis was enabled at that strobe (specification chapter, Predictor). On the mended RTL the decision of that sample matched the pins, so the model was left as it is.

Results
-------

Each test on ``6157f50`` was run with the tests of the same run that fail before it taken out of a scratch copy, so that each message below is the test's own. The trials of status_across_trip enable the axes again only in the sample after the clear, so that they do not also meet fault 2.

===================  ======================================================================================================================  ==============================================
Test                 6157f50                                                                                                                 1f4161d
===================  ======================================================================================================================  ==============================================
reads_after_pause    ``ERROR: read of 00000007 sent from the first hclk edge after a stop of 12 strobes was not answered, 3 of 4 answered``  pass
reads_on_slow_clock  ``ERROR: response for address 00000005, the oldest read is for 00000004``                                               pass
restart_after_trip   ``ERROR: axis 0 restarted at strobe 43: gate_h 111 at cycle 6, no high switch before its first load at cycle 38``       pass
status_across_trip   ``ERROR: STATUS 000000f8 with axis 3 tripped 116.3 ns after the read's last nibble, 00000078 or 000000f0 expected``     pass, 20 reads before the trip and 20 after it
long_crc_errors      ``ERROR: LINK_ERRORS 00000a03 after a packet of 16 bytes with a bad CRC, 00000904 expected (one CRC error more)``       pass
reset_at_push        pass, ``DEADTIME`` 24 in both orders                                                                                    pass, ``DEADTIME`` 25 in both orders
===================  ======================================================================================================================  ==============================================

reset_at_push passes on both RTLs. In zero-delay simulation every flip-flop that the edge clocks samples the values from before the time step, whichever event is processed first, and Verilator resumes a process after ``#0`` in the same evaluation, so both orders give the same result. On both RTLs the command FIFO's write pointer advances at that edge. The RTL of ``6157f50`` then discards the write in the flush, and the mended RTL executes it, which the interface chapter allows for a packet taken before the receiver's reset. The torn entry that the mend removes needs a delay between the reset and the clock at the flip-flops, which this bench does not model.

Run times
---------

Times are from the bench built as the sign-off command builds it, with the twelve runs eight at a time. Wall times vary by about 0.5 s from one build to the next. The other eight runs are unchanged in simulated time.

===========  =================  ================  ============  ===========
Run          Simulated, before  Simulated, after  Wall, before  Wall, after
===========  =================  ================  ============  ===========
trip         0.689 ms           1.341 ms          1.3 s         1.5 s
references   0.962 ms           1.681 ms          1.3 s         1.5 s
link_errors  1.141 ms           1.161 ms          2.1 s         1.8 s
rst_link     0.843 ms           0.924 ms          1.4 s         0.8 s
all twelve                                        39 s (sum)    37 s (sum)
===========  =================  ================  ============  ===========

The capture run takes 21 s of the sum and sets the length of a parallel run.

Commands
--------

::

   git -C /work/main worktree add --detach /var/cache/foggia/tbh/before 6157f50
   signoff run signoff/foggia.toml --only lock,design,bench -j 8 --out /var/cache/foggia/tbh/bench
   signoff run signoff/foggia.toml --only design,bench -j 8 --out /var/cache/foggia/tbh/bench_before   # in the worktree
   /var/cache/foggia/tbh/sim.sh ROOT OUT [RUN ...]   # the same Verilator build, and the runs with their times

On ``4f7a47d`` with the new bench the sign-off command gave::

   PASS  bench        16 of 16 items passed, 95 s

and on ``6157f50``, with the new bench::

   FAIL  bench        13 of 16 items passed, 88 s
           fail run/test=trip: BENCH FAIL, after: ERROR: axis 0 restarted at strobe 43: gate_h 111 at cycle 6, ...
           fail run/test=link_errors: BENCH FAIL, after: ERROR: LINK_ERRORS 00000a03 after a packet of 16 bytes ...
           fail run/test=references: BENCH FAIL, after: ERROR: read of 00000007 sent from the first hclk edge ...

Both took longer than the 51 s of an earlier run of the old bench because other jobs shared the machine.

Not checked
-----------

* The status packet form of fault 3, a trip whose synchronized fall lands in the cycle of a strobe, has no test. The flags of every status packet are still checked against the bench's state at the strobe, which no longer accepts an axis both enabled and tripped.
* The gate checks still accept a second reading of a starting axis, with its first dead time counted from the gate load, which the Gate drive section does not allow. The restart test checks the pins itself, so it does not rely on either reading.
* A ``STATUS`` read may still show ``AXIS_EN`` of ``CTRL`` before the strobe copies it.
* After reset_at_push only the registers are read back, not the coefficient window.
* The Runs table of the verification chapter does not list the new phases yet.

CTRL read against a trip
------------------------

On the RTL of ``f752260`` the ``AXIS_EN`` bit of ``CTRL`` clears one clk cycle after the trip latch sets, so a read of ``CTRL`` executed in that cycle showed the axis enabled while ``STATUS`` showed it tripped (interface chapter, Axis enable and faults). status_across_trip became reads_across_trip, which the trip run calls for ``STATUS`` and then for ``CTRL`` with the same 40 falls. A ``CTRL`` read carries no trip flag, so it is judged by the ``STATUS`` read of the same trial. Every hclk edge falls at one place in a clk cycle at 10 ns, so both reads execute in the same cycle counted from the fall, and a trip that the ``STATUS`` read showed must have cleared ``AXIS_EN``. More sine words are loaded between the two sweeps, which leaves the ``STATUS`` trials as they were.

The test was run with the sign-off command on ``f752260`` in a worktree with the new ``tb/foggia_tb.sv`` and on ``e7cfaaf``.

=======  =================================================================================================================================================================  ====================================================================
RTL      Sign-off                                                                                                                                                           Trip run
=======  =================================================================================================================================================================  ====================================================================
f752260  ``fail run/test=trip: BENCH FAIL, after: ERROR: CTRL 00000008 with axis 3 tripped 116.3 ns after the read's last nibble, which STATUS showed, 00000000 expected``  fails at 1.512 ms
e7cfaaf  ``PASS  bench        16 of 16 items passed, 90 s``                                                                                                                 ``trip: 40 CTRL reads against a trip, 20 before it and 20 after it``
=======  =================================================================================================================================================================  ====================================================================

With the check turned into a message, five trials failed on ``f752260``, the falls from 116.3 ns to 124.3 ns, one on each axis and two on axis 3. These are the last five falls that the ``STATUS`` reads showed as tripped, and they span one clk cycle.

The trip run now simulates 1.801 ms instead of 1.341 ms. The ten rounds of the second sweep take 20 samples, and the sine words take three more. In the sign-off command's runs, four at a time, the trip run took 1.9 s before and 2.2 s to 2.6 s after. All twelve runs took 36.6 s before and 36.1 s after, as the capture run varies by more than the trip run gained. An earlier run of the new bench under a heavier load took 47 s, with 28 s in the capture run, and the command noted that the runs were over 40 s.

The ``CTRL`` check holds only at a clk period of 10 ns, where the hclk start is moved onto a clk edge, and only after the ``STATUS`` sweep of the same run. A ``CTRL`` read that shows ``AXIS_EN`` cleared before ``STATUS`` shows the trip is accepted.
