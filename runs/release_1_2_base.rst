Release 1.2, base revision
==========================

The base revision takes the reset entry mend of release 1.2 (commit 18575b2), which eco/base/rtl.patch leaves in
place, since the patch removes only the iterative decoding. Its layout was built again from synthesis twice.

First run: floorplan without the pin-edge strips
------------------------------------------------

``make finish REVISION=base NUM_CORES=7`` in a clean clone at commit f40606a, with the base revision's floorplan as
release 1.1 built it, without the 20 um pin-edge strips of the final revision. Synthesis gave 42,466 cells. Global
routing ended at 108 tracks of overflow after its 30 extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal1           16264          5807           35.70%             1 /  0 /  1
   Metal3          441751        226310           51.23%             2 /  0 /  7
   Metal4          400769        116672           29.11%             0 /  2 / 74
   Metal5         1273969        147089           11.55%             2 /  1 / 26
   Total          2342362        610213           26.05%             5 /  3 / 108
   [INFO GRT-0018] Total wirelength: 5431852 um

Of the 98 gcells with overflow, 97 lie in the lower channel east of the spine, at x = 2000 to 2500 um and y = 600 to
800 um, between the pin edge of the bank above it and that of the south-east store below it
(runs/images/release_1_2_base_congestion.png). That is the place of the final revision's 84 tracks in release 1.1's
first run, which the pin-edge strips took away. The run was stopped in its detailed route's first pass, at 29,436
violations.

Second run: the strips
----------------------

The same clone and commit with the strips (``FLOORPLAN_SETTINGS=`` on make's command line, which commit edc58af then
made the base revision's setting). Global routing ended with no overflow on any layer and 5,067,331 um of wire, and
its repair left setup at +0.38 ns and hold at +0.05 ns. The objection that kept the strips off the base revision in
release 1.0, a -3.35 ns path through a gate placed 460 um from its loads (runs/base_rebuild_run.rst), did not recur:
setup was +0.133 ns after the clock tree's repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to placement
     - 00:20
     - 42,466 cells after synthesis
   * - clock tree
     - 00:27
     - setup +0.133 ns after the tree's repair, 885 hold buffers
   * - global routing
     - 00:36
     - 0 overflow, 5,067,331 um; setup +0.38 ns, hold +0.05 ns
   * - detailed routing and fill cells
     - 01:31
     - 38 violations left at its last pass
   * - ECO stage, round 1
     - about 02:50
     - from setup -2.097 ns, hold -0.039 ns, 90 slew and 72 capacitance pins, 356 antenna nets; after it setup -5.393 ns, hold -0.168 ns, 41 slew and 12 capacitance pins
   * - ECO stage, round 2
     - about 04:15
     - setup +0.435 ns, hold -0.004 ns, 5 slew pins and 1 capacitance pin; its first detailed route ended its 24 passes at 21 violations, and the routes after its two antenna repairs at 23 and 25
   * - ECO stage, round 3
     - stopped
     - started with 87 nets rerouted; stopped in its first detailed route at about 04:35

The ECO stage's detailed routes of the base revision settle at 21 to 25 violations and do not go lower, as in release
1.1's base runs (runs/release_1_1_base.rst), while the final revision's reach 5. The route mending stage, which routes
the nets of such violations again with new guides, runs only after the ECO stage and so was not reached. As in the
final revision, the first round's reroute made its worst path: u_level.u_pos_bank.write_word[28] to
write_value[30] through _63307_, an sg13g2_a21oi_2 that drove 0.975 pF at a slew of 6.26 ns.

ECO stage again
---------------

A clean clone at commit 3bc878d, whose stage inputs equal those of f40606a with the strips, ran ``make signoff
REVISION=base NUM_CORES=7 SIGNOFF_ARGS="--record -j 6"`` on the second run's build folder, so it began at the ECO
stage. Rounds 1 and 2 repeated the second run's figures, and round 3 ended::

   eco round3: setup 0.326 ns, hold 0.023 ns, 4 pins over their slew limit, 0 over their capacitance limit

Round 3 rerouted 87 nets. Its detailed routes, by violations after each pass::

   first route:          11511 1099 708 146 128 90 87 70 70 30 26 26 25 25 25 25 25 25 25 25 25 25 25 25
   after antenna repair:  1322  162 142  56  52 52 25 25 25 25 25 25 25 25 25 25 25 25 25 25
   second repair:           25 (16 passes), with 0 antenna violations found
   third repair:            25 (16 passes), with 0 antenna violations found

repair_antennas returns true also when it finds no violation, so the loop repaired and routed again twice with
nothing to repair. The log has no time stamps, so the cost of those two routes was not measured. Commit c003872 puts the antenna check before each repair. The
round left 4 slew pins, so round 4, the last, began at about 10:05 with 30 nets rerouted. The latest flip-flop clock
pin stayed at 2.869 to 3.028 ns through the rounds, so the base revision did not meet the final revision's detoured
clock leaf net (runs/release_1_2_final.rst).

Round 4's routes, by violations after each pass::

   first route:          11486 879 660 120 75 25 25 25 25 25 25 25 25 25 25 25 25 25 25 (11 antenna violations)
   after antenna repair:   939  79  68  29 25 25 25 25 25 25 25 25 25 25 25 25 25 25 (2 antenna violations)

The round was in its second antenna repair's route when this record was written (11:15). Since round 4 is the last,
the stage then writes its database whatever is left, and the route mending stage takes the remaining violations.

The run did not reach the end of the ECO stage within the session's time, so no final database, sign-off report or
power figure exists for release 1.2's base revision. Its latest layout and sign-off are release 1.0.1's (commit
8184a7a, runs/release_1_0_1_base.rst).

Layout of the routed database before the ECO stage, with the strips (5_3_fillcell.odb):

.. image:: images/release_1_2_base_routed.png

Not done
--------

- The ECO stage's later rounds, route mending, the final report, the GDS and ``make signoff REVISION=base``.
- No power or clock figure was read on this run's databases.
