Release 1.0.1, final revision
=============================

The final revision through every stage with ``make base-floorplan finish NUM_CORES=8`` in a clean clone of main at
commit e6bf7cd, which builds the base revision's floorplan from the tree for the frozen check. The clone was then
advanced to commit 8184a7a, the release's commit, and ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 6"``.
Between the two commits no input of any flow stage changed (RTL, design.json, constraints and every stage script
are the same; only the testbench, its cases, the views scripts, the documents and the project checks moved), so
``make signoff`` found every stage's inputs unchanged and ran no stage again. The RTL's two changes of commit
e1adfaa, pos_xbar's overflow assertions disabled in reset and the lane count read from DRM_DEMAP_LANES, leave the
synthesized netlist the same as release 1.0's.

.. image:: images/release_1_0_1_final.png
   :width: 600

The run repeated runs/reference_signoff_run.rst exactly: 3_place.odb, 4_cts.odb, 5_1_grt.odb, 5_2_route.odb,
5_route.odb, 6_final.odb and 6_final.v are bit for bit those of that run (6_final.gds differs only in its
timestamps). The base revision's floorplan, now built from this tree with REVISION=base, is bit for bit the start
database that the frozen check read in that run, which was built from the tagged base revision.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - base revision's floorplan from the tree
     - 15:19
     - 2
   * - synthesis and floorplan
     - 15:21
     - 2
   * - global placement, placement
     - 15:27
     - 6
   * - clock tree
     - 15:30
     - 3
   * - global routing (13 tracks of overflow, all on Metal4 at the upper channel's east end)
     - 15:39
     - 9
   * - detailed routing and fill cells
     - 16:21
     - 42
   * - ECO stage, two rounds
     - 17:33
     - 72
   * - metal fill, final report and GDS
     - 17:37
     - 4
   * - ``make signoff``: `signoff run` beside the project's checks, then views-timing and its bad cases
     - 18:37
     - 56

The ECO stage's rounds gave the same figures as before: setup -1.583, +0.162 and +0.449 ns, hold -0.054, -0.021
and +0.029 ns, with no pin over its slew or capacitance limit after the second round::

   eco round2: setup 0.449 ns, hold 0.029 ns, 0 pins over their slew limit, 0 over their capacitance limit
   eco skew: latest flip-flop clock pin u_level.read_data[71]$_DFF_P_/CLK at 2.756 ns, SRAM clock pins held at or after 2.206 ns

Sign-off
--------

`signoff run` ended in **SIGNOFF OPEN** with 28 checks passing and the mutants open (the drm_demap:mutants row of
signoff/pending). Lock, rebuilt, levels and faults were not applicable, and record wrote 31 figures to
runs/signoff.csv, which is committed with this record. The recipe then printed "signoff: not signed off: SIGNOFF OPEN
drm_demap (not signed off): 28 passed; open: mutants" and "signoff: failed: signoff", and make stopped with an error.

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
     - pass; coverage 100% of lines and 99.83% of branches with the new s_dec_last, status_error and FIFO checks
   * - frozen
     - passes, pins and outline against the base revision's floorplan built from the tree
   * - mutants
     - open: 23 of 30 (76.7%, bar 26) and 16 of 20 in control logic (bar 14); 22 of 30 by the design's own bench
       alone, which binds at a release

New bench figures against runs/reference_signoff_run.rst: frames_dropped_by_reset rose from 11 to 12, since the
reset_fe case now carries s_dec_last errors, and the FIFO figures are new (workload fills the FIFO once, with 257
words held when s_cell_tready falls and 2 clk_fe cycles to its rise; iteration fills it 23 times with up to 260).

Release bars
------------

``signoff run signoff/drm_demap.toml --release`` on the same work folder (--out build/signoff_release) ended in
**SIGNOFF FAIL** with 29 checks passing and the
mutants failed: with the design's own bench alone, as a release counts them, 22 of 30 were caught (73.3%, bar 85%)
and 16 of 20 in control logic, and a release admits no open item. Record passed its 33 items against the figures
that the sign-off run had just written. DRC noted that the kit's extra rules were not run, as for every release of
over 10,000 cells::

   FAIL  mutants      1 of 2 items passed, 1076 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)
   SIGNOFF FAIL drm_demap (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults

Project checks
--------------

Every project check and bad case passed:

- check-floorplan: 51.4% utilization;
- scan-sim: 8 chains shift 6,927 flip-flops in 2,154 shift cycles; scan-sim-bad fails on the skipped link;
- reset-sim passes, and reset-sim-bad fails;
- clock-report: clk_core insertion 2.683 ns and skew 0.473 ns at the slow corner, 1.281 ns and 0.276 ns at the fast
  corner; port register spread 0.117 and 0.061 ns; clk_fe 1.710 and 0.456 ns slow, 0.863 and 0.191 ns fast; SRAM lead
  0.162 to 0.333 ns slow (reported); clock-report-bad fails as it must;
- idle-power: 2.628 mW idle against 42.904 mW in the processing window, 6.1% (limit 15%), of which the clock tree
  draws 2.137 mW;
- views built and checked, with the antenna diodes in drm_demap.v and an SDC for each mode and corner, and
  views-check-bad fails on each of its five planted faults;
- sram-lead: clk_core SRAM leads 0.161 to 0.371 ns at the slow corner, every SRAM path meeting setup and hold;
- views-timing: 50 figures, the flat slacks from either netlist within 0.001 ns of sign-off's (func setup
  +0.448521 ns, hold +0.029112 ns; shift +4.614609 ns and +0.049566 ns), 0 partly annotated drivers in either
  netlist at every corner, and every reference register at sign-off's arrival; views-timing-bad fails on its four
  faults.

Not run here: the three-lane bench (``make lanes-bench-3``), a listed miss, and ``make mutant-proofs``.
