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
