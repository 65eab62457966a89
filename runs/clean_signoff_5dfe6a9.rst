make signoff of both revisions from clean clones at commit 5dfe6a9
===================================================================

``make signoff`` from a clean checkout must rebuild each revision from synthesis to sign-off's verdict in one go.
Since commit fd6bfbb, whose clean runs stopped in the ECO stage on an exception from the detailed router
(runs/eco_router_stop.rst), no run had done so: the final revision's last finished layout (commit ea38aab) was
routed at commit 50afcd9, took ECO rounds 1 and 2 from a run at commit 69359c7 and resumed through ECO_RESUME_FROM,
and the base revision's (commit 3bc878d) was built by a flow without the ECO stage's later changes. This record
gives two clean runs at commit 5dfe6a9 and what they reached.

Runs
----

Two clean clones of main at commit 5dfe6a9, each with an empty work folder, on one machine of 15 cores and 47 GB.
No ECO_RESUME_FROM was given, and no work folder was copied from another run. Both ran side by side from 06:27 UTC,
with only PATH, PDK_ROOT and an empty HOME in the environment::

   make signoff NUM_CORES=7
   make signoff REVISION=base NUM_CORES=7

.. list-table::
   :header-rows: 1

   * - Stage (UTC)
     - Final revision
     - Base revision
   * - synthesis to global routing
     - 06:27 to 06:50 (the base floorplan first)
     - 06:27 to 06:49
   * - detailed routing and fill cells
     - 06:50 to 08:12
     - 06:49 to 08:06
   * - ECO stage
     - from 08:12; round 3's second detailed route at 13:44
     - from 08:06; round 3's detailed routing at 13:44

Neither run reached sign-off's verdict. Both were stopped by hand at 13:44 UTC, 7 h 17 min after their start, in the
ECO stage's third round: the work session that ran them was ending, and every process on the machine ends with it.
The ECO stage alone had then run 5 h 32 min (final) and 5 h 38 min (base), and up to two more rounds, route mending,
finishing and sign-off (whose DRC alone takes about 85 minutes) were still to come.

ECO stage
---------

Violations after each pass of each detailed route (5_4_eco.log), and the ECO stage's figures at the end of each
round:

::

   final  before:  setup -1.116 ns, hold -0.044 ns, 109 slew pins, 70 capacitance pins
          round 1: 711 nets rerouted; setup -5.612 ns, hold +0.035 ns, 67 slew pins, 17 capacitance pins
                   first route: 7231 1002 922 55 22 22 14 13 13 10 10 10 10 8 11 3 3 3 2 2 2 2
                   second route: 18268 2090 1706 129 17 7 7 5 5 5 5 4 4 3 3 3 3 3 3 2 2 2 2 2
          round 2: 163 nets rerouted; setup +0.547 ns, hold +0.040 ns, 2 slew pins, 0 capacitance pins
          round 3: 26 nets rerouted; second route in its fourth pass (1686 143 108 8) when stopped
   base   before:  setup -2.097 ns, hold -0.039 ns, 90 slew pins, 72 capacitance pins
          round 1: 812 nets rerouted; setup -5.393 ns, hold -0.168 ns, 41 slew pins, 12 capacitance pins
          round 2: 555 nets rerouted; setup +0.435 ns, hold -0.004 ns, 5 slew pins, 1 capacitance pin
          round 3: 87 nets rerouted; detailed routing when stopped

The base revision's figures after rounds 1 and 2 are those of release 1.2's base run at commit 3bc878d
(runs/release_1_2_base.rst).

No route of either run stopped with an exception, and no guide box was over 32 gcells on both sides in any of
them, so the cut of commit ea38aab cut nothing. The first route of round 1 of the final revision ended with the same
violations after each pass as the control route without any cut at commit 50afcd9 (runs/eco_router_stop.rst).

The guides-tiles workers
------------------------

A guides-tiles pass makes one worker of the merged guide boxes at the violations (flow/detour.tcl, cut_guides).
Passes of the final revision's run that took over 20 minutes, each with its processor time about equal to its
elapsed time, so with one of the 7 threads busy, and the process's peak memory at its end (5_4_eco.log)::

   round 1, first route,  pass 4: 32 min 29 s, peak 14.4 GB
   round 1, second route, pass 5: 39 min 33 s, peak 15.7 GB
   third route of the stage, pass 4: 23 min 48 s
   sixth route of the stage, pass 3: 20 min 44 s

At 10:02, in the second of these, gdb's backtrace of the process showed the main thread in
FlexDRWorker::initMazeCost_fixedObj, under FlexDRWorker::init, FlexDR::processWorkersBatch and
FlexDR::guideTilesFlow, at 13.4 GB resident, with the other threads idle. In the base revision's run the longest such
passes took 35 min 8 s and 23 min 4 s (its eighth route), at peaks of 8.6 and 9.0 GB. No box was cut in any of these routes,
so these workers were merged from strips. They are of the kind whose grid overflows the router's node count when it
covers most of the core, the stop at commit fd6bfbb; none of these grew that far.

Trial: strips cut
-----------------

The final revision's ECO round 1 again (``make eco NUM_CORES=7 ECO_ROUNDS=1``), on a copy of the work folder of the
run above after detailed routing, at commit 5dfe6a9 with one change: cut_guides cut every guide box over 32 gcells on
either side, strips too, as at commit 8dcb239. Its four routes cut 3,310, 505, 67 and 12 boxes. Violations after
each pass::

   first route:  7231 1002 922 55 23 23 15 15 12 12 11 11 10 10 8 8 7 7 7 7 7 7 7 7
   second route: 18068 2038 1705 207 90 39 19 19 13 13 13 12 12 10 10 10 10 13 13 11 11 11 11 11
   third route:  3794 317 227 28 15 15 15 15 14 14 14 14 14 14 14 13 13 13 13 13
   fourth route: 329 31 31 15 15 15 15 15 15 14 14 14 13 13 13 13 13

Its longest guides-tiles pass took 6 min 10 s, and the process's peak was 8.6 GB, where the run above took 32 and
40 minutes at 14.4 and 15.7 GB in its first two routes. The round ended at setup -5.588 ns and hold +0.036 ns, and
took 2 h 7 min (10:31 to 12:38) beside the two runs. As in
runs/eco_router_stop.rst, the cut strips left more violations at the end of each route: 7, 11, 13 and 13, against
2 and 2 for the first two routes of the run above.

What this shows and what it does not
------------------------------------

- The guide cut of commit ea38aab does not remove the stop's cause: with no box to cut, the guides-tiles passes of
  both revisions still built single workers that ran 20 to 40 minutes on one thread at up to 15.7 GB. Whether a
  later pass builds one large enough to overflow was not reached in these runs.
- Cutting strips too bounded those workers (6 minutes, 8.6 GB) but left 7 to 13 violations at the end of each route
  of round 1, which the later rounds and the route mending stage would have to clear; that was not run.
- The comments in flow/detour.tcl and flow/eco.tcl now say that the cut bounds only a worker made of one box.

What was not run
----------------

- Either revision's ``make signoff`` to sign-off's verdict from a clean checkout. The runs above were ended at
  13:44 UTC, before the ECO stage had finished, since every process on the machine ends with the session.
- A restarted round: no route stopped.
- A change to the guide cut or to the router's merging of guides, tested on a whole run.

Layout
------

The final revision's routed database before the ECO stage, 5_3_fillcell.odb of the run above (flow/image_view.tcl):

.. image:: images/clean_signoff_5dfe6a9.png
   :width: 600
