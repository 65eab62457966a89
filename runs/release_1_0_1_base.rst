Release 1.0.1, base revision
============================

The base revision built from this tree for the first time, with ``make finish REVISION=base NUM_CORES=7`` in a clean
clone of main at commit e6bf7cd. REVISION=base applies eco/base/rtl.patch and eco/base/tb.patch to a copy in
build/revision_base, whose design.json names the copied RTL, testbench and cases, and builds the floorplan without
the pin-edge strips in build/flow_base. The clone was then advanced to commit 8184a7a, the release's commit, and ran
``make signoff REVISION=base NUM_CORES=7 SIGNOFF_ARGS="--record -j 6"`` with signoff/drm_demap_base.toml. No input of
a flow stage changed between the two commits. eco/base/tb.patch was written again in between, and the copy's
testbench and cases are the same file for file.

.. image:: images/release_1_0_1_base.png
   :width: 600

Against release 1.0's base revision
-----------------------------------

Release 1.0 built the base revision from commit e9a2f6f, which is not in main's history (runs/base_rebuild_run.rst).
The copy's RTL, testbench and cases equal that commit's, but for the two same-line changes of commit e1adfaa that the
copy takes from the tree (pos_xbar's overflow assertions disabled in reset, the lane count read from
DRM_DEMAP_LANES with a default of 2), and the case path of the copy's testbench. The flow scripts are the same but
for the floorplan's pin-edge strips, which REVISION=base leaves out.

- 1_2_yosys.v differs only in the source paths of its attributes (build/revision_base/rtl/ for rtl/).
- 2_floorplan.odb, 3_place.odb, 4_cts.odb, 5_1_grt.odb, 5_2_route.odb, 5_route.odb, 6_final.odb and 6_final.v are bit
  for bit those of runs/base_rebuild_run.rst. The synthesized netlist's attributes do not reach the database.
- Every figure of sign-off and of the project checks below is that record's. The differences in the run itself are
  the recipe, which now fails on SIGNOFF OPEN, the views scripts, which keep the antenna diodes in drm_demap.v and
  write an SDC for each mode and corner, and the two checks that release 1.0 had not, sram-lead and views-timing.

The base revision's floorplan that the final revision's frozen check reads (``make base-floorplan``) is built in the
same way, and is bit for bit this run's 2_floorplan.odb.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis and floorplan
     - 15:19
     - 2
   * - global placement, placement
     - 15:25
     - 6
   * - clock tree
     - 15:28
     - 3
   * - global routing (16 tracks of overflow, 13 on Metal4 and 3 on Metal3, at the upper channel's east end)
     - 15:37
     - 9
   * - detailed routing and fill cells
     - 16:21
     - 44
   * - ECO stage, two rounds
     - 18:22
     - 121
   * - metal fill, final report and GDS
     - 18:25
     - 3
   * - ``make signoff``: `signoff run` beside the project's checks, then views-timing and its bad cases
     - 19:24
     - 53

The ECO stage's rounds took setup at the slow corner from -0.887 ns to -2.381 ns and +0.411 ns, and hold at the fast
corner from -0.108 ns to -0.000 ns and +0.024 ns, as in release 1.0::

   eco round2: setup 0.411 ns, hold 0.024 ns, 0 pins over their slew limit, 0 over their capacitance limit

Sign-off
--------

`signoff run signoff/drm_demap_base.toml` ended in **SIGNOFF OPEN** with 27 checks passing and the mutants open (the
drm_demap_base:mutants row of signoff/pending). Lock, frozen, rebuilt, levels and faults were not applicable (the
base revision's configuration freezes nothing), and record wrote 20 figures under the name drm_demap_base to
runs/signoff.csv, committed with this record. The recipe then failed on the verdict, as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, func
     - setup +0.411 ns slow, +3.198 ns typical, +3.757 ns fast; hold +0.118, +0.058 and +0.024 ns
   * - slack, shift
     - setup +5.873 ns slow, +7.883 ns typical, +9.030 ns fast; hold +0.153, +0.088 and +0.050 ns
   * - electrical
     - passes, 19 of 19 items
   * - clocks
     - passes: clock slew 56.4 ps at worst, clk_core arrival 2.561 ns (slow)
   * - routing, drc, lvs, antenna
     - pass: 0 router violations, 0 DRC violations, LVS clean, 0 antenna nets
   * - ir, power
     - 0.187% (2.242 mV); 63.07 mW over the workload
   * - rtl, equiv, gatesim, coverage
     - pass; coverage 99.00% of lines and 98.60% of branches
   * - mutants
     - open: 22 of 30 (73.3%, bar 26) and 16 of 20 in control logic (bar 14), survivors 0, 12, 17, 19, 21, 26, 27 and
       30, and 94, 96, 97 and 99 in control logic

The release bars were not run on the base revision. With the base revision's own bench as its only bench, they would
count the same 22 of 30 and fail on the mutants.

Project checks
--------------

Every project check and bad case passed:

- check-floorplan: 50.9% utilization;
- scan-sim: 8 chains shift 6,861 flip-flops in 2,136 shift cycles; scan-sim-bad fails;
- reset-sim passes, and reset-sim-bad fails;
- clock-report: clk_core insertion 2.820 ns and skew 0.538 ns at the slow corner, 1.319 ns and 0.261 ns at the fast
  corner; port register spread 0.102 and 0.075 ns; clk_fe 1.894 and 0.533 ns slow; clock-report-bad fails;
- idle-power: 2.425 mW idle against 40.082 mW in the processing window, 6.1%;
- views built and checked (631 antenna diodes in drm_demap.v), and views-check-bad fails on each planted fault;
- sram-lead: clk_core SRAM leads 0.184 to 0.432 ns at the slow corner, every SRAM path meeting setup and hold, the
  least margins the store's read data (+0.783 ns of setup, slow) and store 0's address hold (+0.024 ns, fast);
- views-timing: 50 figures, the flat slacks from either netlist within 0.001 ns of sign-off's (func setup +0.411446 ns, hold +0.023678 ns; shift +5.872612 ns and +0.050094 ns), 0 partly annotated drivers in either netlist at every corner; views-timing-bad fails on its four faults.
