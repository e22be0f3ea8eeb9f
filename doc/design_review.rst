Design review
=============

The plan was reviewed before design work began, and again later from the requirements and the plan alone. Each finding below gives the failing case, its severity, the fix taken into the specification or the reason for none, and the test, script or run that covers it. A cover marked *planned* does not exist yet and is listed in ``signoff/pending``, and a finding marked *open* has a cover that has not run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The sinc3 output is centred 1.5 samples before the strobe, and the new state starts a fraction of a sample after it, so a prediction from i(k) over one step had a loop delay of about 1.5 samples against 1.0 assumed.
     - serious
     - Two delay steps from the filter centre through the last two applied states, then the prediction from the instant the new state takes effect (specification, Predictor).
     - Bench run ``step`` (predicted x2 against the plant) and every decision of every run against the model.
   * - R2
     - One table of per-state terms for both steps, although the rotor turns 2.9 degrees per sample at 400 Hz.
     - minor
     - g1 at the first step's angle, g2 at the second's, A g1 from the model matrix.
     - Every decision against the model; workload run at speed.
   * - R3
     - The host could not see when the strobe falls, and a stale angle was used twice or a packet lost.
     - serious
     - Status packet at every strobe with the strobe number, reference packets carry the strobe at which their angle is valid, extrapolation by speed, reference watchdog.
     - Bench run ``references`` (across the strobe, a lost packet, the watchdog).
   * - R4
     - A configuration write in the middle of an evaluation split one axis's sequences between two penalties.
     - minor
     - Every field that the sample pipeline reads is shadowed and copied at the strobe.
     - Bench run ``lambda``.
   * - R5
     - A link reset left the axes on a frozen angle, and a read popped before the reset was answered after it.
     - serious
     - Watchdog disables the axes; a link reset drops any response not yet sent and flushes both FIFOs.
     - Bench run ``rst_link``.
   * - R6
     - The estimator learned from false rows while tripped or at standstill, so L could reach zero and Ts/L overflow.
     - serious
     - Hold while disabled, tripped or below the excitation floor, and for five samples after initialization or enable; clamps; publication only while L is strictly inside its bounds.
     - Bench runs ``estimator`` and ``trip``.
   * - R7
     - ``rst_n`` could corrupt SRAM contents that survive it, or tear the estimator state.
     - serious
     - No asynchronous reset on SRAM pin registers, enables cleared synchronously, estimator state reinitialized when the estimator is enabled, tables kept.
     - Bench run ``rst_core`` (tables read back after a reset in mid-traffic); gate-level runs of the same bench.
   * - R8
     - Scan shift cleared the chains through the reset synchronizers.
     - serious
     - In test mode each synchronized reset is taken from its pad.
     - ``scripts/scan_flush.sh`` flushes every scan chain of the final netlist. It passed on the routed layout ``routed_fill_1`` in 169 s (First sign-off of a routed layout, The whole run), and on full_10, the flow's own layout, through four chains of 558 and 3 x 3,116 registers in 6,296 shift cycles (Whole sign-off of the flow's layout full_10).
   * - R9
     - A trip or a fault clear could change a gate output in consecutive cycles, breaking the two-cycle output paths.
     - serious
     - Gate and ``fault_n`` registers load only on even cycles of the sample.
     - Bench assertion in every run; run ``trip`` places trips at the end of a dead time.
   * - R10
     - The locked cell count of 62,000 lets synthesis reach 93,000 cells before the size check fails.
     - serious as reported
     - None. The locked figure is twice the planned size by rule, and the planned size is held by ``LANES`` and the cell count of each synthesis.
     - Cell count of every synthesis in the run table.
   * - R11
     - A pad-limited die and 52% utilization disagreed, and two coefficient SRAMs did not fit one edge.
     - serious
     - Utilization is standard-cell area over the core less the macros; the macros form a coefficient block at the northwest and capture pairs at the northeast and southeast.
     - Floorplan check in CI; the placement run.
   * - R12
     - The capture SRAM's clock-to-output is 7.3 ns, not 5.2 ns.
     - minor
     - No gate between a capture SRAM's output and its register, whose clock is not earlier than the SRAM's.
     - Placed and signed-off timing at the slow corner.
   * - R13
     - The latency goals see only the last value a run prints.
     - minor
     - Each run prints each latency figure once, at its end, as the worst over the run.
     - Bench assertions of both limits on every sample.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - ``rst_n`` falling just before a clk edge during an estimator write clears the address registers asynchronously while the SRAM pin registers sample them, so a write can land in the sine table, which the host does not reload.
     - serious
     - The clk-domain logic that feeds SRAM pins, the SRAM enables included, is reset by a synchronously asserted copy of ``rst_n``, so every pin register changes only at a clock edge. Only the gate outputs and ``fault_n`` clear at once. (An earlier form blocked the enables from the synchronizer's first stage, which then fed more than its second stage; the crossings check rejected it.)
     - Bench run ``rst_core`` (tables read back); static timing of the reset paths. Not observable in zero-delay simulation.
   * - S2
     - An ``hrst_n`` alone clears the write pointer of the command FIFO at once, and the clk side samples several Gray bits changing together, sees a false fill level and executes stale entries.
     - serious
     - FIFO flush handshake: each side stops, acknowledges through a synchronizer, and only then clears its pointers synchronously (interface, FIFO reset handshake).
     - Bench run ``rst_link``; crossing check of the pointers and flags.
   * - S3
     - A capture read-out at full rate fills the response FIFO, stalls the register file and then the command FIFO, and reference packets are dropped until the watchdog stops the axis. Status packets queued while hclk is stopped, or arriving faster than the transmitter sends them, can also take every entry, and the response of a read that the receiver has accepted is then lost, so its outstanding count never falls again.
     - serious
     - At most four reads outstanding, enforced by the receiver, and a status packet queued only while four entries of the response FIFO stay free after it (interface, Host transmit link). Every accepted read then finds room for its response, so the register file never waits for response space and references are always taken.
     - Bench runs ``capture``, ``link_errors`` (overrun) and ``references`` (reads from the first edge after a stop of hclk, and on an hclk that runs one cycle in 2 us).
   * - S4
     - The instant at which the host's angle is valid was undefined, so a late packet turned the frame by up to one sample of rotation.
     - serious
     - The reference carries the strobe number at which its angle is valid, and the extrapolation counts from that strobe.
     - Bench run ``references``.
   * - S5
     - The estimator's voltage was one delayed state, while the difference of two sinc3 outputs is weighted over four samples (1/24, 11/24, 11/24, 1/24).
     - serious
     - Five states of history and B-spline weights shifted by each axis's latency; the hold after initialization or enable lasts five samples.
     - Bench run ``estimator`` against the plant.

Host link reset
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - ``hrst_n`` falling inside the setup and hold window of the hclk edge at which the receiver pushes a command resets the receiver's header and the FIFO's write state while the entry's flops and the write pointer sample the push. The pointer can then advance over an entry that holds a stale or torn command, and since the flush request and the pointer cross through separate synchronizers, the clk side can pop and execute it before the flush arrives. A write of 25 to ``DEADTIME`` that loses address bit 2 becomes a write of 0x19 to ``CTRL``.
     - serious
     - The receiver and the command FIFO's write side take ``hrst_n`` through a second synchronizer that asserts it two hclk edges after the pad (``u_core.u_reset_link``), so the push, the entry and the pointer all settle at one edge. The transmitter and the ``htx`` outputs keep the immediate reset that the interface requires.
     - Static timing of the reset paths (recovery and removal of the new tree). Zero-delay simulation cannot show the fault; the bench run ``rst_link`` lets ``hrst_n`` fall at the push edge in both orders of events and checks that only whole commands sent by the host are executed.

Coefficient SRAM floorplan
--------------------------

The first sign-off of a routed layout traced its worst slew, capacitance and clock-tree misses to the channels of the coefficient SRAMs. The floorplan revision and the faults that it must avoid are listed below in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - The facing pairs of coefficient SRAMs force every coefficient SRAM signal through the 150 um mouth of a channel. Routed, the wires into and out of the channels are up to three times their placed length, and the worst of the 929 slew and 340 capacitance misses at slow lie on them. The channels' registers are the latest clock sinks, with an insertion of 3.62 ns and a skew of 1.01 ns at slow against limits of 3.5 ns and 0.6 ns.
     - serious
     - The coefficient SRAMs stand in two rows along the north and south core edges, with their pin edges facing the logic between the rows and a routing gap of 60 um in each row. The capture SRAMs form one column on the east edge. Each SRAM's clock pin is balanced ahead of its pin registers for hold (F4).
     - Both floorplans taken through the same flow to detailed routing and extracted as sign-off extracts (runs/floorplan_trial.rst): rows against channels at slow, setup -0.894 against -2.044 ns, slew misses 6 against 118, capacitance misses 6 against 59, clock skew 0.590 against 1.156 ns. The rows are kept. The ECO round was not applied to either, since the channel run stopped in its antenna repair.
   * - F2
     - An SRAM row blocks Metal1 to Metal4, and Metal5 carries the grid's straps over it, so no signal can cross a row, and the pads behind a row have no direct way to the logic.
     - serious
     - No route crosses a row. The 60 um gap between the two SRAMs of a row and the strips past the rows' east ends serve as the routes from the pads behind a row.
     - The rows layout rows_r1 routed with no global-route overflow and no router violation, and no port path missed setup in its sign-off run (runs/rows_signoff.rst). On full_10, the flow's own layout after its ECO round, every port path meets setup and hold in both modes, at ``htx_data[2]`` (fast) and from ``mod_data`` (shift) too (runs/full10_signoff.rst).
   * - F3
     - The capture column, centred between the rows on the east edge, leaves bands of only about 18 and 20 um between the halos under the rows' east ends, and the pin registers in front of that part of each row must fit in them.
     - minor
     - Every cell of a coefficient SRAM wrapper is placed in a band just outside the halo in front of the SRAM's pin edge, at its own x, and legalization spreads the cells.
     - Legal placement of the rows layout, and the floorplan check's pin-register test (every register within 100 um of its pin edge; legalization spread them up to 82 um deep where the column leaves little room).
   * - F4
     - With the pin registers as ordinary sinks of the clock tree, they are clocked at about the same time as their SRAM, and the SRAM's input hold of about 1 ns at slow exceeds their clock-to-output of about 0.35 ns.
     - serious
     - Each SRAM's clock pin is balanced 0.3 ns ahead of its pin registers, which also gives the read path time.
     - Hold at the SRAM input pins in sign-off: on rows_r1 one coefficient SRAM pin missed by 0.013 ns at slow; on full_10 and full_11 after their ECO rounds every SRAM pin meets hold at every corner (runs/full10_signoff.rst, runs/full11_signoff.rst). The lead also sets the clock skew at slow, 0.642 ns on full_11 against 0.6 ns, so the ECO stage now aims no SRAM clock pin more than 0.5 ns before the latest register clock pin.
   * - F5
     - A floorplan trial judged at global route cannot see the fault of F1. Repair at global route met slew and capacitance on the global route's estimate, and the routed wires were longer again.
     - serious
     - Both floorplans go to detailed route, extraction and repair before they are compared.
     - The comparison of F1, made on detailed routes with extracted parasitics; with the fitted parasitics the global route ranked the two floorplans as the detailed routes did.

Clock gating for release 1.2
----------------------------

The clock gating of release 1.2 (the gated groups of the specification's clock gating section, with the SRAM wrappers' address, write data and read data gates) was reviewed from the specification and the change alone. The SRAM access order did not change: chip select was already high only for a read or a write. The findings are listed in the same form.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - With ``test_mode`` or ``scan_en`` high, every gate is held open, so in a capture cycle of a test pattern a gated register loads its data input where the enable multiplexer it replaced held its value. The function in test mode is therefore not the function of release 1.1.
     - minor
     - None in the design: the gates are open in test mode by intent, so that shifting and capture never depend on a functional enable, and the specification's clock gating section says so. A pattern generator works from the netlist with the gates open. Functional mode is unchanged, since both test pins are low there.
     - Equivalence of the gated netlist with the RTL holds ``scan_en`` and ``test_mode`` low (the sign-off command's [[inserted]] entry). The scan flush of ``make signoff-checks`` shifts every chain through the open gates; on the 1.2 layout it is *open* until that layout is routed. Mutant 12 of the sign-off command's mutant run (one gate's test enable stuck low) shows at no pad for the same reason and is listed in ``signoff/pending``.
   * - G2
     - A simulator that sees ``rst_n`` low from time zero, with no falling edge, applies an asynchronous reset only at a clock edge. Registers behind a gate whose enable does not include the reset then stay at X until the gate first opens, since they get no edge. The gate drive's count gate and the sequencer's control gate had no reset term.
     - serious
     - Both enables are ORed with ``!rst_n``, as the register file's gates already were, so that every gated register loads its reset value while the reset is low.
     - The four-state reset check (``make four-state``, in CI) simulates the synthesized netlist with every flop at X at the start and passes on the gated netlist: every output known from the first sample or before the reset is released.

Changes to the plan
-------------------

The specification differs from the plan where the findings above required it, and in two further points.

* The estimator forms its rows in the stationary frame. The rotor-frame rows are the same rows turned by the rotor angle, so the sums of products in the update are equal, and the voltage weights need no rotation.
* The coefficient banks hold the per-state terms u(s) in the stationary frame, so that the predictor turns each of them into the rotor frame at the angle of each step.
