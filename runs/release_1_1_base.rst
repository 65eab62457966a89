Release 1.1, base revision
==========================

The base revision takes the same power changes as the final revision. eco/base/rtl.patch was written again at
commit 03a24f5, so that it still removes only the iterative decoding, and ``make lockstep-release-base`` runs the
new base RTL beside release 1.0.1's base RTL on every run of the base testbench and on the harness around the clock
gates, with no output differing in any cycle (doc/verification.rst, Lockstep with release 1.0.1).

The run is ``make signoff REVISION=base NUM_CORES=7`` in a clean clone of main, made and advanced exactly as the
final revision's (run record "Release 1.1, final revision"): synthesis to placement at commit f1cd2f3, every stage
from the clock tree on at commit cf235f1. It did not finish. The ECO stage's detailed routes did not converge, and
the run was stopped in the ECO stage's second round at 04:37, after 2 h 19 min in that stage, because a further two
rounds at about seven minutes a routing pass would not have ended within the session. No final database, sign-off
report or power figure exists for the base revision of release 1.1, and release 1.0.1's base revision (commit
8184a7a) remains the latest base revision built.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to placement (commit f1cd2f3)
     - 00:08
     - 42,295 cells after synthesis (42,301 in release 1.0.1)
   * - clock tree (commit cf235f1)
     - 01:20
     - 2.768 ns of insertion, 0.507 ns of skew, port register mean 2.661 ns at the slow corner (placement estimates), clock report passing
   * - global routing
     - 01:31
     - 60 tracks of overflow, 55 of them on Metal4 (16 in release 1.0.1)
   * - detailed routing
     - 02:18
     - 97 violations left at its last pass, 95 of them shorts on Metal4 and Metal5
   * - ECO stage, round 1
     - 04:34
     - setup -0.716 to +0.428 ns, hold -0.054 to -0.034 ns, slew pins 104 to 41, capacitance pins 69 to 10; four detailed routes of 24 passes each ended at 130 to 134 violations (97 Metal4 and 25 Metal5 shorts in the last)
   * - ECO stage, round 2
     - stopped at 04:37
     - 228 nets rerouted, detailed routing not finished

The ECO log of each round::

   eco before: setup -0.716 ns, hold -0.054 ns, 104 pins over their slew limit, 69 over their capacitance limit
   eco round1: setup 0.428 ns, hold -0.034 ns, 41 pins over their slew limit, 10 over their capacitance limit

First ECO round
---------------

In release 1.0.1 the base revision's first ECO round took setup from -0.887 to -2.381 ns before the second round
repaired it, and the path was not kept. The ECO stage now prints the worst setup path after each extraction
(commit be26986). In this run the first round took setup from -0.716 to +0.428 ns, with its worst path from
pass_busy to u_level.read_enable[3], so the worsening did not recur and its cause could not be read from this run.
It stays open.

Cause of the stop
-----------------

The new RTL gives a new placement, and its global routing ends with 60 tracks of overflow against 16 in release
1.0.1, nearly all on Metal4. Detailed routing then leaves 97 shorts, and each ECO round's routes start from them, so
every pass works through them again at about seven minutes a pass on seven threads. The final revision's run shows
the same kind of miss: its last route kept 79 violations, 72 of them two nets shorted to the supply pins at the
bottom edge of position bank 5, which sign-off's routing and lvs checks find. The floorplan's pin-edge strips, which
took the final revision's overflow from 130 to 13 in release 1.0 (runs/pin_edge_trials.rst), are left out of the
base revision's floorplan, as in release 1.0.1.

Second run (commit 9d56c8f)
---------------------------

Commit 9d56c8f changes only the global route stage's reserves (Metal3 10%, Metal4 and Metal5 none,
runs/global_route_reserves.rst). The run is ``make signoff REVISION=base NUM_CORES=7 SIGNOFF_ARGS="--record -j 6"``
in a clean clone of main at that commit, whose build folder was a copy of the first run's: the stamps hold the hashes
of each stage's inputs, which are unchanged up to the clock tree, so the run began at global routing. It was stopped
again in the ECO stage, at 10:24 in its second round, so that the final revision's run could finish its sign-off
within the session; no final database, power or sign-off figure exists for the base revision of release 1.1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - global routing
     - 07:40
     - no overflow (60 tracks in the first run), 5,058,576 um of wire; after the stage's repair, setup +0.07 ns and hold -0.07 ns on the global route's parasitics (flow constraints)
   * - detailed routing
     - 08:28
     - 74 violations left at its twelfth pass (97 in the first run): 69 shorts and 5 Metal2 spacing items, 7 of the shorts to VDD or VSS
   * - ECO stage, round 1
     - 09:54
     - setup -1.502 to -0.834 ns, hold -0.024 to -0.056 ns, slew pins 127 to 31, capacitance pins 56 to 10; its four detailed routes (after the repairs, then after each of three antenna repairs) ended at 26, 50, 68 and 87 violations
   * - ECO stage, round 2
     - stopped at 10:24
     - 216 nets rerouted, the first detailed route at 157 violations after nine passes

The violations that the ECO stage's routes keep are of the kind that the first run left: Metal4 wires of signal nets
from y = 750.4 to 757.8 um over the bottom edge of banks 3 and 4, across the SRAMs' own Metal4 supply pins under the
first pair of the SRAM grid's Metal5 straps, and Metal5 shorts between signal nets at the pin edges of banks 3 and 4
(y = 742 to 750 um) and of store 3 (y = 596 to 635 um). Global routing had no overflow there, so the guides allow the
climb: a gcell that straddles a pin edge counts the Metal5 tracks over the macro, which are reached only through the
macro's own Metal4.

First ECO round
~~~~~~~~~~~~~~~

This run's first round, like the first run's, improved setup (-1.502 to -0.834 ns). Its worst path after the round
starts at the port register m_metric_tdata[33], whose output net reads 0.660 pF and 4.1 ns of slew at the slow corner
after the round's reroute, through a repair buffer at 0.667 pF to the port. That is the mechanism that
runs/routing_capacity.rst read in an earlier run (a resized gate's input net rerouted from 138 fF to 727 fF in a
crowded channel), and the next round repairs such nets. Release 1.0.1's worsening (-0.887 to -2.381 ns) was not seen
again in either run, and its own path was not kept, so its cause is not read; a rerouted net of this kind is the
mechanism that both runs show.
