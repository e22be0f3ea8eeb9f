Global route congestion: tie net and supply via stacks
======================================================

The first global routes of the clock-tree database did not converge. With Metal2 and Metal3 derated by
0.65 and 0.5 (commit 25b7716's placement), the router was still adding extra iterations after twenty;
at 0.5 and 0.4, on the frozen RTL (commit c952505), likewise. Two causes were found and fixed.

One net of 7,052 pins::

   [WARNING GRT-0281] Net _132636_ has a large fanout of 7052 terminals.

was a single ``sg13g2_tiehi`` driving the reset pins of every flop without a reset. The placement
stage now gives each tied pin a tie cell of its own (``repair_tie_fanout``: 7,051 high and 880 low).

A short route of three congestion iterations on the clock-tree database (commit e070411, four threads,
38 s) then still ended with 9,056 overflow, almost all of it vertical and on gcells of no capacity::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          420586        185732           44.16%             0 /  6 / 4303
   Metal3          676866        269417           39.80%             4 /  1 / 565
   Metal4          719300        210588           29.28%             0 /  5 / 3974
   Metal5          944782        119004           12.60%             6 /  0 / 214

Usage was only 28% overall. The congestion map (runs/congestion_pdn_stacks.png, northwest quarter)
shows red columns at the pitch of the TopMetal1 straps, two per 60 um, across the logic and the SRAM
channels alike. pdngen had joined the Metal1 rails to the 6 um straps with via stacks as wide as the
straps, so each stack took twelve Metal2 and Metal4 tracks at every row, and a cell under a strap had
no vertical access to its pins. The stacks are now two cuts wide (``add_pdn_connect -max_columns 2``):
0.7 um on Metal2 to Metal4, against 6 um before.

A trial that rebuilt the grid on the placed database to measure the change was stopped after ten
minutes in pdngen. On the next full run (commit e2ab390) the same short route still ended with 7,638
overflow, now almost all over the coefficient SRAMs themselves::

   u_core.coef_rdata[N]            4,704 overflowing gcells crossed
   u_core.u_coef_ramN.write_data   4,196
   u_core.u_coef_ramN.address      1,088

The placer had pulled the read and write registers of the coefficient SRAMs out of their channels
towards their loads, so their wires ran north-south over the lower SRAM of each pair, where Metal2 to
Metal4 are blocked. A placement region per channel for those registers stopped the detailed placer
(648 cells refused, repair buffers and tie cells among them, which belong to no region). Instead, each
wrapper's 139 cells are now moved into the channel that their SRAM's pins face after global placement
(commit 581b28c), and the wires leave the channels through their east mouths.

.. list-table:: Global route of the clock-tree database
   :header-rows: 1

   * - Run
     - Derating M2/M3/M4/M5
     - Congestion iterations
     - Overflow
   * - grt_quick_5 (via stacks 6 um wide)
     - 0.5 / 0.4 / 0.15 / 0.15
     - 3
     - 9,056
   * - grt_quick_6 (stacks two cuts wide)
     - 0.5 / 0.4 / 0.15 / 0.15
     - 3
     - 7,638
   * - registers in the channels, short route
     - 0.5 / 0.4 / 0.15 / 0.15
     - 3
     - 13,934
   * - the same, full route
     - 0.5 / 0.4 / 0.15 / 0.15
     - stopped after 35 extra iterations
     - not converged
   * - the same, full route
     - 0.3 / 0.2 / 0.1 / 0.1
     - 50
     - 498 (453 in the flow's run)

The short route with the registers in the channels shows more overflow after three iterations, since
every channel wire now has to find the east mouth, but the full route converges where the earlier
ones did not. What is left lies at the channels' east mouths (x 1,100 to 1,200 um, y 1,500 to
2,050 um), mostly on Metal3 and Metal5. Detailed routing was started with it (runs/runs.csv).

Wider channels, channel clock taps and repair at global route
-------------------------------------------------------------

The full route of full_grt_6 left its overflow at the channels' east mouths, and its timing showed why
the channels mattered for timing too (setup -6.50 ns, hold -2.81 ns). The two worst kinds of path read
on that database:

* Clock. One branch of the tree joined a buffer below coefficient SRAM 3 (789, 1365) to one inside the
  channel above it (789, 1686). Metal2 to Metal4 are blocked over the SRAM, so the route went round
  through a mouth: 0.615 pF and 1.41 ns of wire on one net, and the channel's registers were clocked up
  to 7.2 ns after the pad against about 2.7 ns elsewhere.
* Data. Gates placed below the SRAMs drove registers in the channels over the same detour.

Run grt_7 (commit 522dd9b) made two changes: the channels are 150 um instead of 100 um, and the clock
pins in each channel hang on one buffer at the channel's mouth, so that their subtree stays in the
channel (flow/cts.tcl). The global route then needed no extra iteration and ended with no overflow in
8 minutes (83 before), with setup -4.36 ns and hold -0.43 ns. The worst paths were now small gates
(nor3_1, nand4_1, a21oi_1) driving about 0.3 pF into the channels with 3 to 6 ns of slew: placement
had seen those wires as straight lines across the SRAMs.

Run grt_8 added electrical, setup and hold repair on the global route's parasitics (flow/grt.tcl)::

   [INFO RSZ-0034] Found 117 slew violations.
   [INFO RSZ-0036] Found 149 capacitance violations.
   [INFO RSZ-0038] Inserted 215 buffers in 247 nets.
   setup: WNS -2.608 ns, 1,852 endpoints at the start; final 0.000, 0 endpoints
   [INFO RSZ-0032] Inserted 40 hold buffers.   (hold WNS -0.462 -> +0.051)

but the incremental route that follows stopped::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (102, 75) usage=65535 limit=3400

after optimize_mirroring had flipped 42,050 cells between the start and the end of the incremental
route. Mirroring is no longer run there.

Run grt_9, without the mirroring, repaired the same way (setup 0.000 ns and hold +0.051 ns on the
global route's parasitics), and its incremental route then stopped on the overflow that it left::

   [ERROR GRT-0116] Global routing finished with congestion.

The incremental route is now allowed to end with congestion, like the first route, and its overflow
is summed from its congestion report, since it prints no table of its own.

Run grt_10 (commit of this record) completed: after the repair and the incremental route, with the
estimate on the global route's wires,

   worst slack max -0.72 ns, TNS -50.11 ns; worst slack min 0.00 ns; overflow 0

(no congestion report was written by the incremental route). The channels' registers are still
clocked latest: 3.76 ns from the pad against 2.57 ns for the earliest register. On the worst such
branch, a leaf buffer of the main tree drives 0.224 pF towards the tap (0.69 ns), and branch balancing
had put a delay buffer ahead of the tap, since with placement parasitics that branch was early.
