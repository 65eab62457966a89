make signoff of the final revision from a clean checkout
========================================================

The final revision through every stage from a clean clone of main, with ``make signoff NUM_CORES=8
SIGNOFF_ARGS="--record -j 6"``. The clone was made at commit 1641f1a, whose ECO stage mends every pin within 10% of
its slew or capacitance limit and may run a fourth round. When the ECO stage was stamped, before the finishing stage,
the clone's checkout was advanced to commit 83014c1, which only drops the electrical row from signoff/pending and
rewords the make-signoff row; every input of every stage is the same at both commits, and the make went on. The base
revision's floorplan for the frozen check was built by make from the tag base-1.0. `make signoff` ran `signoff run`
beside the project's checks, as its recipe now does. runs/signoff.csv is this run's record.

.. image:: images/final_signoff_run.png
   :width: 600

Placement and routing
---------------------

Synthesis, floorplan, placement, clock tree and global routing gave the figures of runs/final_first_run.rst: 42,858
cells after synthesis, 51.4% utilization at global placement (`make check-floorplan`), 13 tracks of global overflow,
all on Metal4 at the upper channel's east end, with setup +0.60 ns and hold -0.02 ns after the global route's repair.
Detailed routing ended its twelve passes at 29 violations, as before. Floorplan to the end of detailed routing took
45 minutes at eight threads.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Extracted parasitics, flow constraints
     - Before
     - After round 1
     - After round 2
   * - setup, slow corner
     - -1.583 ns
     - +0.162 ns
     - +0.449 ns
   * - hold, fast corner
     - -0.054 ns
     - -0.021 ns
     - +0.029 ns
   * - pins over slew and capacitance
     - 117 and 81
     - 18 and 10
     - 0 and 0
   * - antenna nets
     - 274
     - 1
     - 0
   * - drivers made stronger, buffers added by the mending
     - 163 and 52
     - 34 and 14
     -
   * - nets rerouted
     - 819
     - 190
     -

With the 10% margin the first mending pass took 208 drivers against 122 in the first run, and the stage ended after
two rounds, with no miss left, in 65 minutes. The mending's log line "pins over their limits left on the timer's
view" counts the pins within the margin as well (40 after the first round's mending, 7 after the second's); the
extraction lines count the pins over the limits. The second mending pass of each round, after the hold repair,
changed no driver, so no net was buffered twice. The report's last row of each check was outside the margin in every
pass, so the guard that stops the stage did not fire; on the first run's last extraction a margin of 0.97 made it
stop, as it must.

Sign-off
--------

`signoff run` ended in **SIGNOFF OPEN** with 28 checks passing and the mutants open (the drm_demap:mutants row of
signoff/pending); lock, rebuilt, levels, faults and record were not applicable. The frozen check passed against the
base revision's floorplan built from base-1.0.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, func
     - setup +0.449 ns slow, +2.918 ns typical, +3.883 ns fast; hold +0.092, +0.075 and +0.029 ns
   * - slack, shift
     - setup +4.615 ns slow, +7.268 ns typical, +8.790 ns fast; hold +0.200, +0.105 and +0.050 ns
   * - electrical
     - passes, 19 of 19 items: no pin over its slew or capacitance limit at any corner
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
     - open: 22 of 30 (73.3%, bar 26) and 16 of 20 in control logic (bar 14); survivors as in signoff/pending

`make signoff` printed "signoff: every check ran and passed", since `signoff run` exits 0 on SIGNOFF OPEN and the
recipe read only its exit status; the verdict above is the command's last line.

Project checks
--------------

Every project check and bad case passed:

- check-floorplan: 51.4% utilization, eight scan chains of 91 and 976 or 977 flip-flops;
- scan-sim: 8 chains shift 6,927 flip-flops in 2,154 shift cycles; scan-sim-bad fails on the skipped link;
- reset-sim passes, and reset-sim-bad fails;
- clock-report: clk_core insertion 2.683 ns and skew 0.473 ns at the slow corner, 1.281 ns and 0.276 ns at the fast
  corner; port register spread 0.117 and 0.061 ns; clk_fe skew 0.456 and 0.191 ns. The SRAM lead is 0.162 to
  0.333 ns at the slow corner, off the planned 0.3 to 0.4 ns, which the report prints and does not judge;
  clock-report-bad fails as it must;
- idle-power: 2.628 mW idle against 42.904 mW in the processing window, 6.1% (limit 15%);
- views built and checked, and views-check-bad fails on each of its four planted faults.

Release run
-----------

On the same work folder and the same checkout, ``signoff run signoff/drm_demap.toml --release -D flow=build/flow -D
base=build/base_floorplan/flow -j 6 --out build/signoff_release`` ended in **SIGNOFF FAIL** with 29 checks passing
and one failing: mutants, at 22 of 30 (73.3% against 85%), the release bars making the pending row a failure. Lock,
rebuilt, levels and faults were not applicable. Its figures are those of the sign-off above, and its record check
matched all 29 figures of runs/signoff.csv. The command noted that the kit's extra DRC rules were not run, since the
release has over 10,000 cells, and that density was not checked.
