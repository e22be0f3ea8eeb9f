Detailed routing of the frozen RTL
==================================

The first detailed route of the frozen RTL (commit 6b32752's scripts, global route full_grt_6 with 453
overflow at the coefficient channels' mouths, fill cells already placed, 12 threads) converged::

   iteration 0            60,955 violations
   iteration 1            34,460
   iteration 2            32,889
   iteration 3            about 9,400
   stubborn tiles, 7th    0
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 08:34:39, elapsed time = 00:48:33

so the global route's overflow at the channel mouths did not stop it. The stage then failed::

   [INFO ANT-0002] Found 391 net violations.
   [INFO ANT-0001] Found 437 pin violations.
   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
   [INFO DPL-0034] Detailed placement failed on the following 804 instances:
   [ERROR DPL-0036] Detailed placement failed.

Fill cells had taken every free site, so none of the diodes could be legalized, and the stage ended
before writing its database. The stage now routes without fill, writes a checkpoint
(6_2_1_detailed.odb), repairs antennas in one round, routes the touched nets again and places the fill
last (commit e62996a).

Second detailed route (150 um channels, repair at global route)
---------------------------------------------------------------

Run full_drt_7 routed the database of grt_10 (commit e4e57e6's scripts, 12 threads) with the stage as
corrected: route, checkpoint, antenna repair, route again, fill. The first route::

   iteration 0   62,498 violations   15.2 min
   iteration 1   36,906              13.9 min
   iteration 2   34,424              15.7 min
   iteration 3    2,750               5.6 min
   iteration 4      380
   iteration 6       61
   11th (guides)      0
   [INFO DRT-0267] cpu time = 09:24:21, elapsed time = 00:58:46

Antenna check on the routed wires, then one round of repair::

   [INFO ANT-0002] Found 391 net violations.
   [INFO ANT-0001] Found 428 pin violations.

The diodes' legalization moved neighbouring cells, so the second route started from 25,884
violations (4,487, 3,836, 952, 576, 481 in the next iterations, 2 to 4 minutes each).
