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
