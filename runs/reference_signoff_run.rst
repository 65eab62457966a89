make signoff of the final revision with the base revision as reference
=====================================================================

The final revision through every stage from a clean clone of main at commit 921754d, with ``make signoff NUM_CORES=8
SIGNOFF_ARGS="--record -j 6"``. The commit adds the extra bench that runs the base revision's RTL beside the design
as a cycle-exact reference (doc/verification.rst, Mutants), and the recipe that fails unless `signoff run` ends in
SIGNOFF PASS. No input of any flow stage differs from commit 83014c1 of runs/final_signoff_run.rst, and the run
repeated that run exactly: the routed database (5_2_route.odb) and the final database (6_final.odb) are bit for bit
the same, and so is every figure of sign-off and of the project's checks. runs/signoff.csv is unchanged by its
record.

.. image:: images/reference_signoff_run.png
   :width: 600

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - base revision's floorplan from the tag base-1.0
     - 07:37
     - 2
   * - synthesis and floorplan
     - 07:40
     - 2
   * - global placement, placement
     - 07:48
     - 8
   * - clock tree
     - 07:51
     - 3
   * - global routing (13 tracks of overflow, all on Metal4 at the upper channel's east end)
     - 08:00
     - 8
   * - detailed routing and fill cells
     - 08:35
     - 36
   * - ECO stage, two rounds
     - 09:44
     - 69
   * - metal fill, final report and GDS
     - 09:47
     - 3
   * - `signoff run`, beside the project's checks
     - 10:27
     - 40

The whole make took 171 minutes at eight threads.

The ECO stage took setup at the slow corner from -1.583 ns to +0.162 ns and +0.449 ns, and hold at the fast corner
from -0.054 ns to -0.021 ns and +0.029 ns, with 117 and 81 pins over their slew and capacitance limits before it and
none after the second round, and 274 antenna nets before it and none after.

Sign-off
--------

`signoff run` ended in **SIGNOFF OPEN** with 28 checks passing and the mutants open (the drm_demap:mutants row of
signoff/pending). Lock, rebuilt, levels, faults and record were not applicable. The recipe then printed
"signoff: not signed off: SIGNOFF OPEN drm_demap (not signed off): 28 passed; open: mutants; ..." and "signoff:
failed: signoff", and make stopped with an error, as the recipe now requires.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, func
     - setup +0.449 ns slow, +2.918 ns typical, +3.883 ns fast; hold +0.092, +0.075 and +0.029 ns
   * - slack, shift
     - setup +4.615 ns slow, +7.268 ns typical, +8.790 ns fast; hold +0.200, +0.105 and +0.050 ns
   * - electrical
     - passes, 19 of 19 items
   * - clocks
     - passes: clock slew 112.4 ps at worst, clk_core arrival 2.446 ns (slow)
   * - routing, drc, lvs, antenna
     - pass: 0 router violations, 0 DRC violations, LVS clean, 0 antenna nets
   * - ir, power
     - 0.081% (0.976 mV); 68.43 mW over the workload
   * - rtl, equiv, gatesim, coverage
     - pass; coverage 99.85% of lines and 99.66% of branches
   * - frozen
     - passes, pins and outline against base-1.0's floorplan
   * - mutants
     - open: 23 of 30 (76.7%, bar 26) and 16 of 20 in control logic (bar 14); 22 of 30 (73.3%) by the design's own
       bench alone, which binds at a release; the extra bench catches mutant 12

The mutant check took 1,553 s inside the whole run, against 1,179 s in the run before the extra bench. The release run
was not repeated on this database. With the design's own bench alone binding there, its mutant count stays at 22 of
30, and it fails as in runs/final_signoff_run.rst.

Project checks
--------------

Every project check and bad case passed, with the figures of runs/final_signoff_run.rst:

- check-floorplan: 51.4% utilization, eight scan chains of 91 and 976 or 977 flip-flops;
- scan-sim: 8 chains shift 6,927 flip-flops in 2,154 shift cycles; scan-sim-bad fails on the skipped link;
- reset-sim passes, and reset-sim-bad fails;
- clock-report: clk_core insertion 2.683 ns and skew 0.473 ns at the slow corner, 1.281 ns and 0.276 ns at the fast
  corner; port register spread 0.117 and 0.061 ns; clk_fe skew 0.456 and 0.191 ns; SRAM lead 0.162 to 0.333 ns at
  the slow corner, off the planned 0.3 to 0.4 ns; clock-report-bad fails as it must;
- idle-power: 2.628 mW idle against 42.904 mW in the processing window, 6.1% (limit 15%);
- views built and checked, and views-check-bad fails on each of its four planted faults.

The recipe of commit 921754d had no views timing. ``make views-timing`` and ``make views-timing-bad`` of commit
728b141, whose recipe runs them after sign-off, were run afterwards on this run's views and sign-off report:
views-timing reported 37 figures in 3 minutes at two threads, with the physical netlist's flat slacks within 0.001 ns of
sign-off's (func setup +0.448521 ns against +0.448523 ns at the slow corner, hold +0.029112 ns at the fast corner,
shift +4.614609 ns and +0.049566 ns). From drm_demap.v it read 41 partly annotated drivers at each corner and fast
hold of -0.016199 ns at bank 4's B_DIN[2], the weakness listed in the README. views-timing-bad failed on both of its
faults, with "MISS flat func hold at fast: +0.034597 ns differs from sign-off's +0.029112 ns by more than 0.001 ns" on
the slow SPEF in place of the fast one and "41 drivers partly annotated" on drm_demap.v in place of the physical
netlist.
