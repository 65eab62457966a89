Base revision rebuilt from its tag
==================================

The base revision rebuilt with ``make signoff`` from a clean clone checked out at a tag, after the final revision
had landed. Two tags were tried; the first was stopped in its ECO stage and removed.

Trial with the pin-edge strips (stopped)
----------------------------------------

The first tag took every flow script of the main line at commit 1641f1a onto base-1.0: the ECO stage's 10% margin
and fourth round, and the floorplan's pin-edge strips (20 um at 40% placement density along every macro's pin edge,
runs/pin_edge_trials.rst). It ran ``make signoff NUM_CORES=6 SIGNOFF_ARGS="--record -j 6"``.

- Global routing ended at 24 tracks of overflow (Metal4 19, Metal5 4, Metal2 1), against 16 without the strips, with
  setup -0.19 ns after the global route's repair. Detailed routing ended its passes at 6 violations.
- On the extracted wires the ECO stage began at setup -3.347 ns, hold +0.014 ns, 84 slew and 47 capacitance pins and
  326 antenna nets. The worst path, from u_level.u_pos_xbar.skid_valid to u_level.u_pos_bank.write_value[47], runs
  through _35818_, an sg13g2_nand2_1 at (1705, 1145) um whose net _04319_ reaches its two loads at (1923, 688) and
  (2315, 692) um: 254 fF at 2.35 ns of slew, with 1.85 ns in that gate and 1.92 ns in the next. The net stays under
  the gate's slew and capacitance limits by more than the mending's margin, and the stage's setup repair sizes cells
  only; at the start of its first round it read the worst path at -0.605 ns, on a view where the nets that the round
  had changed read the wire-load model (EST-0027), and the round's extraction put it back at -3.337 ns, with hold at
  -0.056 ns. Which change made the view read the path 2.7 ns shorter was not traced.
- The run was stopped there. The final revision's placement with the same strips has no such path (its ECO stage
  began at -1.583 ns), and base-1.0's floorplan began the stage at -0.887 ns in runs/mended_run.rst, so the next tag
  keeps base-1.0's floorplan and changes only the ECO stage.

Rebuild from base-1.1
---------------------

base-1.1 (commit e9a2f6f) is base-1.0 with the main line's ECO stage (flow/eco.tcl and flow/eco.mk of commit 1641f1a,
and the Makefile's eco rule and signoff recipe), and signoff/pending without the electrical row. RTL, testbench,
pins, outline, floorplan and the other flow scripts are base-1.0's. It ran ``make signoff NUM_CORES=7
SIGNOFF_ARGS="--record -j 6"`` in a clean clone.

.. image:: images/base_rebuild_run.png
   :width: 600

Synthesis, floorplan, placement, clock tree and global routing gave the mended run's figures: 16 tracks of global
overflow at the upper channel's east end, with setup +0.64 ns and hold -0.04 ns after the global route's repair.
Floorplan to the end of detailed routing took 48 minutes at seven threads.

.. list-table::
   :header-rows: 1

   * - Extracted parasitics, flow constraints
     - Before
     - After round 1
     - After round 2
   * - setup, slow corner
     - -0.887 ns
     - -2.381 ns
     - +0.411 ns
   * - hold, fast corner
     - -0.108 ns
     - -0.000 ns
     - +0.024 ns
   * - pins over slew and capacitance
     - 86 and 57
     - 41 and 9
     - 0 and 0
   * - antenna nets
     - 289
     - 0
     - 0
   * - drivers made stronger, buffers added by the mending
     - 145 and 48
     - 41 and 20
     -
   * - nets rerouted
     - 652
     - 149
     -

The stage ended after two rounds, with no miss left, in 1 hour 51 minutes. The first round's reroute left setup at
-2.381 ns, which the second round's sizing repaired; the path behind that figure was not read.

Sign-off
--------

`signoff run` ended in **SIGNOFF OPEN** with 27 checks passing and only the mutants open; lock, frozen, rebuilt,
levels, faults and record were not applicable (the base revision's configuration has no frozen table). Its
runs/signoff.csv, written by ``--record`` in the clone, is kept as runs/base_rebuild_signoff.csv.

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
     - passes
   * - routing, drc, lvs, antenna
     - pass: 0 router violations, 0 DRC violations, LVS clean, 0 antenna nets
   * - ir, power
     - 0.187% (2.242 mV); 63.07 mW over the workload
   * - rtl, equiv, gatesim, coverage
     - pass; coverage 99.00% of lines and 98.60% of branches
   * - mutants
     - open: 22 of 30 (73.3%, bar 26), as on base-1.0

`make signoff` printed "signoff: every check ran and passed", since its recipe at this tag reads only the command's
exit status, which is 0 on SIGNOFF OPEN.

Project checks
--------------

Every project check and bad case passed:

- check-floorplan: 50.9% utilization;
- scan-sim: 8 chains shift 6,861 flip-flops in 2,136 shift cycles;
- reset-sim passes;
- clock-report: clk_core insertion 2.820 ns and skew 0.538 ns at the slow corner, 1.319 ns and 0.261 ns at the fast
  corner; port register spread 0.102 and 0.075 ns; clk_fe 1.894 ns and 0.533 ns at the slow corner. The SRAM lead
  is 0.186 to 0.409 ns at the slow corner, off the planned 0.3 to 0.4 ns, which the report prints and does not judge;
- idle-power: 2.425 mW idle against 40.082 mW in the processing window, 6.1%;
- views built and checked, and every bad case failed as it must.
