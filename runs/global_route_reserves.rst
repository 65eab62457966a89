Global route reserves on release 1.1's placements
=================================================

Global routes of release 1.1's clock tree databases (4_cts.odb of the run from commit cf235f1, runs/release_1_1_final.rst
and runs/release_1_1_base.rst), each with the flow's routing layers and reserves (flow/fastroute.tcl,
flow/global_route.tcl of that commit) and one change to the reserves, by runs/trials/global_route_reserves.tcl at three
threads. The trials route once, with 30 congestion iterations, and do not repair; the baselines are the first global
route of each run's stage (5_1_grt.log), which is the same route before its repair.

Where release 1.1's runs failed
-------------------------------

The final revision's global route ended at 84 tracks of overflow (Metal3 4, Metal4 56, Metal5 24), against 13 in
release 1.0.1 on the same floorplan. Every Metal4 item is a gcell of no capacity inside a macro next to its pin edge:
along store 4's top edge (y 605 to 634 um) and bank 5's bottom edge (y 742 to 763 um), where the global router took
nets from the lower channel east of the spine up to Metal5 over the macros. The channel's horizontal items lie at its
mouth on the spine (x 2066 to 2110 um), one to three tracks over a capacity of 20 to 29 in each gcell. Over release
1.0.1's guides, 430 nets crossed the channel at x = 2070 um; over release 1.1's, 451.

Detailed routing then shorted two of those nets (net23084 and _31932_) to VDD and VSS: each climbs on Metal4 from
y 750.4 to 757.8 um, under the first pair of the SRAM grid's Metal5 straps (10 and 14 um above the pin edge), across
bank 5's own Metal4 supply pins. The base revision's shorts lie at the same height over bank 3 and at store 3's and
store 4's pin edges.

Metal5 carries no supply in the channels and no cell pins, and Metal4 in the channels only the vertical crossings, so
their reserves withheld tracks that the channel lacked.

Trials
------

.. list-table::
   :header-rows: 1

   * - Database
     - Reserves (Metal3, Metal4, Metal5)
     - Overflow (Metal3, Metal4, Metal5)
     - Wire length (um)
   * - final revision
     - 15%, 5%, 10% (the flow of cf235f1)
     - 84 (4, 56, 24)
     - 5,433,278
   * - final revision
     - 15%, 5%, 0%
     - not settled: stopped at the 27th congestion iteration with overflow left
     - not read
   * - final revision
     - 10%, 5%, 0%, with Metal4 and Metal5 obstructed 18 um into each macro from its pin edge
     - not settled: stopped at the 20th congestion iteration with overflow left
     - not read
   * - final revision
     - 10%, 5%, 0%
     - 6 (1, 4, 1)
     - 5,341,154
   * - final revision
     - 10%, 0%, 0%
     - 1 (0, 1, 0)
     - 5,292,302
   * - base revision
     - 15%, 5%, 10% (the flow of cf235f1)
     - 60 (2, 55, 1) and 2 on Metal2
     - 5,171,428
   * - base revision
     - 10%, 5%, 0%
     - 9 (0, 8, 1)
     - 5,097,182
   * - base revision
     - 10%, 0%, 0%
     - 0
     - 5,056,934

The last reserves (Metal3 10%, Metal4 and Metal5 none) are in flow/global_route.tcl from commit 9d56c8f. The final
revision's one remaining item is a Metal4 gcell inside store 4 at its pin edge (x 2606 um, y 626 um). The trials say
nothing of detailed routing, which keeps the reserves' room for vias and pin escapes; the whole runs from that commit
are recorded in runs/release_1_1_mended_final.rst and runs/release_1_1_base.rst (Second run).
