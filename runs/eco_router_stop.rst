ECO stage: the detailed router's stop in a guides-tiles pass
==========================================================

``make signoff`` from a clean clone at commit fd6bfbb ended in the ECO stage, on two machines::

   Error: eco.tcl, 696 eco: detailed routing stopped: vector<bool>::_M_fill_insert
   make: *** [Makefile:172: build/flow/stamps/eco.done] Error 2

so neither revision reached sign-off. Release 1.2's final revision met the same stop in its fourth ECO round at
commit e735dfa (runs/release_1_2_final.rst), and the route mending trial of release 1.1's base revision met it in a
guides-tiles pass (runs/release_1_1_base.rst). This record gives the cause as read in the router's source, the three
changes to the stage, the trials that test them, and what has not been run.

Cause
-----

Read in OpenROAD's detailed router (FlexDR::searchRepair, FlexDRFlow::determineNextFlow, FlexDR::guideTilesFlow and
FlexGridGraph::initGrids), not in a debugger on this design:

- A pass after the first three that starts with at most 100 violations runs as a guides-tiles pass. For each
  violation it takes every guide box of the violation's nets that covers it, as the database holds them, and merges
  two boxes of one direction wherever they overlap, again and again, with no limit on the size. Each merged box is
  routed by one worker, whatever the thread count.
- A worker's grid has a node for every track and access point coordinate in x and y on each of the 7 routing
  layers, counted in a 32-bit integer, and the router sizes a vector<bool> at three times that count. Past
  715,827,882 nodes the product overflows and the vector's resize throws the length error
  "vector<bool>::_M_fill_insert". Below it, such a worker takes memory in proportion to its area.
- Guide boxes that are large in both directions come from the stage's own guides over a net's pins' box (flow/
  detour.tcl, box_guides), on every layer. Every one of the 425,577 guides of the route stage's global route
  (5_1_grt.odb of the run below) is one gcell (7.2 um) wide, and 3,154 of them are over 32 gcells (230.4 um) long;
  strips merge into boxes only as wide as the strips that overlap at a violation. The mending trial that stopped
  (runs/release_1_1_base.rst) had guided its 4 detoured nets over their pins' boxes.

Changes
-------

Commit 043fdf8: a round whose detailed route the router stops with an exception other than DRT-1010 is started
again, once, in a new process from the last whole round's checkpoint (flow/eco.tcl, request_restart, and the
Makefile's loop over attempts, logged to 5_4_eco_restart<N>.log). A stop in round 1, which has no checkpoint, or a
second stop of a restarted round ends the stage.

Commit 8dcb239: before each detailed route of the ECO and route mending stages, every guide box longer than 32
gcells on a side was cut into abutting pieces of at most 32 gcells a side, on the same layers and with the same
flags (flow/detour.tcl, cut_guides), so that a guides-tiles worker takes only the pieces at its violations.

Commit ea38aab: only guide boxes over 32 gcells on both sides are cut; strips stay whole. The ECO run below showed
that cutting the global router's strips left shorts that the uncut route cleared. ``make guide-cut-check`` checks
the cut on guides made on the placed design, a strip across the core kept whole among them, and
``make guide-cut-check-bad`` must fail on a cut whose last piece runs past its guide and on a cut that also cuts
strips (both in CI). Commit 4a0a6ce changes only comments in flow/eco.tcl; since the stage's key is the hash of its
inputs, a run stopped at ea38aab resumes at 4a0a6ce only with ECO_RESUME_FROM.

Runs
----

All on one machine of 15 cores and 47 GB. ``make route NUM_CORES=8`` from synthesis in a clean clone of main at
commit 50afcd9 (01:16 to 03:18), whose stage inputs up to the route stage are those of every later commit named
here. The route stage left 23 violations, as in release 1.2's run. Each run below started from that clone's work
folder, or a copy of it.

Guide trial
~~~~~~~~~~~

runs/trials/guide_workers.tcl, at 2 threads on two copies side by side: the 20 nets of the route stage's violations
and 144 signal nets of 4 to 8 pins, whose wires it removes, each get one guide over the core on Metal1 to Metal5,
the shape of a box guide at its largest; with GUIDE_TRIAL=cut those guides are cut by cut_guides first (at commit
69359c7, which also cut strips: 3,938 boxes into 104,009 pieces). The detailed route then runs 6 passes. Violations
after each pass::

   whole:  1302 65 40, then killed in the fourth pass, a guides-tiles pass
   cut:    1302 65 40 3 2 2 2, ended after 4,507 s

The first three passes are the same in both. In the fourth, the uncut process grew to 29.8 GB resident and the
kernel's out-of-memory killer ended it (make's Error 137), with other runs on the machine. The
exception itself was not seen. With the guides cut, the same pass took 23 minutes at a peak of 8.7 GB and left 3
violations. The trial shows a guides-tiles worker growing with its guides' area; that the worker behind the stops
was of this kind is read from the source, not seen.

Restart trial
~~~~~~~~~~~~~

runs/trials/eco_router_stop.diff applied to a clean clone at commit 69359c7, on a copy of the work folder,
``make eco NUM_CORES=3``: round 1 repairs nothing, so that it is short, and round 2's first detailed route throws
the router's message unless the round was started again. The stage stopped, the Makefile started it again, and the
new process took round 1's checkpoint and ran round 2 again::

   Error: eco.tcl, 740 eco: detailed routing stopped in round 2 (trial stop: vector<bool>::_M_fill_insert), the stage starts again after round 1
   eco: started again after a router stop, cefc13aac99b9e895994ccd34a7b8c8b9ff0437fe0049f93a6772452c1611125 2 {trial stop: vector<bool>::_M_fill_insert}
   eco: round 2 started again from the checkpoint after a router stop
   eco: resumed after round 1, setup -1.143 ns, hold -0.021 ns, 1 antenna violations

Round 2's repairs in the new process were the same as in the first (133 drivers made stronger, 69 buffers, 705 nets
rerouted), but its global route left 569 guide boxes over 32 gcells on a side, where the first process's left 594: the
global router keeps its own guides between the rounds of one process. The machine's processes ended at 07:49, in
that route's first pass, so the restarted round was not seen to its end.

ECO runs
~~~~~~~~

**Strips cut (commit 69359c7).** ``make eco NUM_CORES=8`` in the route stage's clone, from 03:18. Violations after
each pass of round 1's first detailed route, against a control at commit 50afcd9 without the cut (``make eco
NUM_CORES=4`` on a copy of the work folder)::

   cut (8 threads):        7231 1002 922 55 23 23 15 15 12 12 11 11 10 10 8 8 7 7 7 7 7 7 7 7
   not cut (4 threads):    7231 1002 922 55 22 22 14 13 13 10 10 10 10 8 11 3 3 3 2 2 2 2

The first four passes are the same; the routes part in the fifth, the first guides-tiles pass. The cut route
kept 7 violations through its last 8 passes, and every later route of rounds 1 and 2 ended with 11 to 13; the report
of the last route before the stop (5_eco_drc.rpt, round 3's first route, 13 violations) holds 13 shorts on Metal5, all in one band at y = 742 to 750 um between four nets
(net22705 to net22709) and two (net22674, net22677). The control's route ended with 2 violations, both on Metal5 in
the same band. Round 2 ended at 06:31 with setup +0.420 ns, hold +0.048 ns and 2 slew pins. The machine's processes
ended at 07:51, in round 3; its checkpoint after round 2 stayed in the work folder. The control was stopped in its
round 1 for the cores.

The likely cause, reasoned and not read in the router: a guides-tiles worker over a cut strip covers at most 32
gcells of it, and its wires cross the worker's edges at fixed points, so a short between long parallel wires can
only be mended by jogs inside the piece. Commit ea38aab
keeps strips whole and cuts only boxes over 32 gcells on both sides.

**Resumed, strips cut (commit 69359c7).** ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 6"`` in the same
clone, from 14:25. Every stage before the ECO stage was up to date, and the stage took its own checkpoint::

   eco: resumed after round 2, setup 0.420 ns, hold 0.048 ns, 0 antenna violations

   round 3, first route:           10852 844 498 38 0
   round 3, after antenna repair:   1057 88 50 0
   round 3, second repair:           115 8 2 0
   round 4, first route:           10841 740 500 100 8 6 6 0
   round 4, after antenna repair:    469 44 21 0
   round 4, second repair:            11 4 3 0
   mending, 5 detoured nets:         504 31 23 0

The 13 shorts of round 2 did not come back after round 3's first route. Round 4 ended at setup +0.567 ns, hold
+0.051 ns and 2 slew pins with 5 detoured nets, which the route mending stage routed again::

   mend: 0 violations left
   mend: 0 detoured nets left

No route stopped, so the restart was not taken.

**Resumed, strips whole (commit ea38aab).** ``make signoff NUM_CORES=7 SIGNOFF_ARGS="--record -j 6"
ECO_RESUME_FROM=1c8f357811802feb313735836b0d9cb8fe2a2fc07e40eff96acb8214d41960a9`` in a clean clone at commit
ea38aab, on a copy of the same work folder taken before round 3, from 14:28. The change to flow/detour.tcl gives the
stage a new key, so it took the checkpoint after round 2 of the run above by that run's key::

   round 3, first route:           10852 844 498 38 0
   round 3, after antenna repair:   1057 88 50 0
   round 3, second repair:           265 5 3 0
   round 4, first route:           10883 744 513 85 31 30 30 0
   round 4, after antenna repair:    446 18 7 0
   mending, 5 detoured nets:         501 36 24 0

No guide box was over 32 gcells on both sides in any route of rounds 3 and 4, so nothing was cut. The first
guides-tiles pass of round 4's first route took 28 minutes (85 to 31 violations) and the next 10, where with strips
cut the same pass took 10.5 minutes (100 to 8): in rounds 3 and 4, cutting strips left no violation and routed
faster. The case for ea38aab rests on rounds 1 and 2 alone: with strips cut, round 1's first route ended with 7
violations where the uncut control ended with 2, and every later route of those rounds with 11 to 13. Round 4 ended at setup +0.405 ns, hold
+0.051 ns and 2 slew pins with 5 detoured nets, and the route mending stage left 0 violations and 0 detoured nets.
The two runs part from round 3's second antenna repair on, at 8 and 7 threads.

Sign-off
~~~~~~~~

Both runs went on through finishing, sign-off and the project's checks. The clones lie outside the project's
checkout, so sign-off's lock check found no lock to compare (N/A); ``signoff run signoff/drm_demap.toml --only
lock`` in the checkout, with its own --out, passed 2 of 2 items on the same signoff/ files. Sign-off at ea38aab::

   PASS  routing      6 of 6 items passed, 1621 s
   PASS  lvs          12 of 12 items passed, 2016 s
   OPEN  mutants      1 of 2 items passed, 2446 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 5039 s
   SIGNOFF OPEN drm_demap (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

and at 69359c7 the same verdict, with drc passing at 5021 s. Sign-off's figures (build/signoff/drm_demap/report.json
of each run):

.. list-table::
   :header-rows: 1

   * - Figure
     - 69359c7
     - ea38aab
   * - setup, func, slow / typical / fast
     - +0.567 / +3.245 / +3.917 ns
     - +0.541 / +3.249 / +3.910 ns
   * - hold, func, slow / typical / fast
     - +0.109 / +0.071 / +0.038 ns
     - +0.109 / +0.071 / +0.038 ns
   * - setup, shift, slow
     - +5.057 ns
     - +5.100 ns
   * - hold, shift, fast
     - +0.052 ns
     - +0.053 ns
   * - placed cells, cell area
     - 53,538, 907,430 um2
     - 53,541, 907,447 um2
   * - wire, router and DRC violations
     - 4,154,351 um, 0, 0
     - 4,154,407 um, 0, 0
   * - clock skew, port skew, clock slew
     - 0.326 ns, 0.177 ns, 81.3 ps
     - 0.330 ns, 0.181 ns, 81.4 ps
   * - static IR drop, power with the SRAMs
     - 0.057% (0.682 mV), 63.332 mW
     - 0.057% (0.683 mV), 63.330 mW

Hold at the fast corner is +0.038 ns in both, against +0.050 ns in release 1.2's layout; it is met. The project's
checks at ea38aab: utilization 51.3%; scan-sim shifts 8 chains of 6,925 flip-flops in 2,154 cycles; reset-sim
passes; clock-report passes; idle standard-cell power 0.919 mW against 37.794 mW in the workload window (2.4%);
s_cell_tready 6.840 ns after rst_core_n at the slow corner (reset-ready); views-timing's 50 figures within 0.001 ns
of sign-off's. The recipe then fails on the verdict, as it does on any verdict but SIGNOFF PASS.

Layout of the final database at ea38aab (6_final.odb, flow/save_image.tcl):

.. image:: images/eco_router_stop.png
   :width: 600

What was not run
~~~~~~~~~~~~~~~~

- ``make signoff`` at ea38aab in one go from synthesis, whose ECO rounds 1 and 2 would then keep strips whole
  (about 15 hours on eight threads). Rounds 1 and 2 of the layout above cut strips.
- The base revision with these changes (``make signoff REVISION=base``).
- A restarted round to its end: no route of the ECO runs stopped, and the restart trial's restarted round 2 was
  in its first route when the machine's processes ended.
- The exception itself on this design: no run here stopped with it, and the uncut whole-core guides of the guide
  trial exhausted memory first.

CI runs the flow to global placement only, and no output of a CI-sized run can show a stop that comes hours into
the ECO stage's detailed routes; ``make guide-cut-check`` and ``make guide-cut-check-bad`` check the cut there.
