Release 1.1, final revision
===========================

Release 1.1 recovers power without changing the block at its ports. frame_ctrl and cell_perm sit behind a sixth
root gate (u_cg_control) that closes while the block is drained, the running branch passes a seventh root gate that
is always enabled (u_cg_running), and the FIFO's landing register loads only with a read (commit 03a24f5). The tree
builder uses sg13g2_buf_8 and adds no dummy loads, the running and control branches take sg13g2_buf_8 spokes and
regional buffers, and pairs of their balancing buffers become sg13g2_dlygate4sd1_1 (commits f1cd2f3, 226dc42 and
cf235f1). The reason for each change is release 1.0.1's power budget (runs/power_budget_release_1_0_1.rst).

The run is ``make signoff NUM_CORES=8`` in a clean clone of main. The clone was made at commit f1cd2f3 and ran
synthesis, floorplan and placement there. It was advanced four times while the screening below went on, each time
to a commit that changed only flow/cts.mk, flow/pre_cts.tcl, flow/post_cts.tcl or flow/eco.tcl, and each time the
stamps ran the flow again from the clock tree stage. Every stage from the clock tree on ran at commit cf235f1, the
release's commit, whose placement inputs equal those of f1cd2f3. After the finishing stage the recipe was started
again with ``SIGNOFF_ARGS="--record -j 6"``, which ran no stage again.

.. image:: images/release_1_1_final.png
   :width: 600

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis, floorplan, global placement and placement (commit f1cd2f3)
     - 00:11
     - 9
   * - clock tree (commit cf235f1)
     - 01:19
     - 4
   * - global routing (84 tracks of overflow, 56 on Metal4)
     - 01:36
     - 17
   * - detailed routing and fill cells (42 violations left at its last pass)
     - 02:12
     - 36
   * - ECO stage, three rounds
     - 04:07
     - 115
   * - metal fill, final report and GDS
     - 04:11
     - 4
   * - ``make signoff``: `signoff run` beside the project's checks
     - 05:10
     - 59

The ECO stage gave::

   eco before: setup -0.923 ns, hold -0.016 ns, 156 pins over their slew limit, 87 over their capacitance limit
   eco round1: setup -0.119 ns, hold -0.017 ns, 4 pins over their slew limit, 2 over their capacitance limit
   eco round2: setup 0.202 ns, hold 0.036 ns, 2 pins over their slew limit, 0 over their capacitance limit
   eco round3: setup 0.309 ns, hold 0.050 ns, 0 pins over their slew limit, 0 over their capacitance limit

The first round's worst setup path ran from u_level.u_pos_xbar.reserve[7] to u_level.u_bit_perm.loop_value[3][7],
which the second round repaired. Its detailed routes never reached zero violations: the last one ended at 79, 72 of
them Metal4 shorts of two nets (net23084, a repair buffer's 750 um output, and _31932_) with the supply pins at the
bottom edge of position bank 5, at x = 2120 to 2165 um and y = 750 to 758 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
     - Target
   * - idle standard-cell power, typical corner (``make idle-power``)
     - 2.628 mW
     - 1.003 mW
     - at most 1.0 mW, missed by 0.003 mW
   * - full-load standard-cell power, typical corner
     - 42.904 mW
     - 38.126 mW (-11.1%)
     - at most 38.6 mW, met
   * - sign-off's power check over the workload window
     - 68.43 mW
     - see the sign-off section
     -
   * - clk_core insertion and skew, slow corner (``make clock-report``)
     - 2.683 and 0.473 ns
     - 2.791 and 0.492 ns
     - 3.0 and 0.6 ns, met
   * - clk_core insertion and skew, fast corner
     - 1.281 and 0.276 ns
     - 1.289 and 0.246 ns
     - met
   * - mean clock arrival at the port registers, slow and fast
     - 2.517 and 1.162 ns
     - 2.563 and 1.173 ns (+0.046 and +0.011 ns)
     - within 0.10 ns, met
   * - port register spread, slow and fast
     - 0.117 and 0.061 ns
     - 0.109 and 0.051 ns
     - 0.25 ns, met
   * - SRAM clock lead on clk_core, slow and fast
     - 0.161 to 0.371 and 0.064 to 0.166 ns
     - 0.142 to 0.284 and 0.040 to 0.145 ns
     - the ECO rule of the specification (SRAM clock lead)
   * - ECO stage's last setup and hold
     - +0.449 and +0.029 ns
     - +0.309 and +0.050 ns
     -
   * - utilization (``make check-floorplan``)
     - 51.4%
     - 51.4%
     -
   * - scan (``make scan-sim``)
     - 6,927 flip-flops in 2,154 cycles
     - 6,927 flip-flops in 2,154 cycles
     - every chain shifts, met
   * - idle against full load
     - 6.1%
     - 2.6%
     - at most 15%, met

The frame average at 1% busy, with totals that include the SRAMs, is 0.99 x 1.053 + 0.01 x 63.368 = 1.676 mW, against
0.99 x 2.679 + 0.01 x 68.145 = 3.333 mW in release 1.0.1.

Power by branch
---------------

``make power-budget`` on the final database, standard cells in mW:

.. list-table::
   :header-rows: 1

   * - Branch
     - Idle, 1.0.1
     - Idle, 1.1
     - Full load, 1.0.1
     - Full load, 1.1
   * - hub and trunk
     - 0.075
     - 0.074
     - 0.075
     - 0.074
   * - running branch (ungated in 1.0.1, always-open gate in 1.1), tree, balancing and registers
     - 2.390
     - 0.799
     - 2.423
     - 0.816
   * - control branch (frame_ctrl, cell_perm)
     - on the running branch
     - 0.003
     - on the running branch
     - 0.951
   * - bank branch
     - 0.004
     - 0.004
     - 22.932
     - 20.537
   * - lanes branch
     - 0.003
     - 0.003
     - 7.027
     - 5.900
   * - store branch
     - 0.003
     - 0.003
     - 2.218
     - 1.931
   * - reencoder branch
     - 0.002
     - 0.002
     - 1.091
     - 0.890
   * - stream branch
     - 0.002
     - 0.002
     - 1.049
     - 0.954
   * - clk_fe
     - 0.143
     - 0.108
     - 0.150
     - 0.114
   * - logic and the rest
     - 0.006
     - 0.006
     - 5.939
     - 5.958
   * - standard cells
     - 2.628
     - 1.003
     - 42.904
     - 38.126

At idle the running branch still draws 0.799 of the 1.003 mW: 0.439 mW in its tree, of which its eight spoke
buffers and five regional buffers carry the three regions of its registers at the south edge, 0.193 mW in 26
balancing cells, since those regions are early against the tree's target, and 0.163 mW in its registers (the FIFO's
read side with both synchronizer chains). The idle target is missed by 0.003 mW.

Control gate
------------

u_cg_control is closed for 133,485 of 149,771 clk_core cycles of the idle run and 437 of 187,494 of the workload
run (RTL, a probe bound into the bench once). Its enable is launched from registers at the leaves and captured at
the hub, so its path starts late and ends early. Timed on the final database with sign-off's parasitics and the
functional SDC, one corner to a session, its gating check has +1.628 ns of setup and +3.711 ns of hold slack at the
slow corner and +7.556 and +1.409 ns at the fast corner. Sign-off's slack check covers these checks in both modes.

Sign-off
--------

``signoff run`` (with ``--record -j 6``) ended in SIGNOFF FAIL, with 26 checks passing, routing and lvs failing and
the mutants open. Lock, rebuilt, levels, faults and record were not applicable. From its report::

   FAIL  routing      4 of 6 items passed, 959 s
           fail rules/Short/Metal4: 6 in .../routing/violations.txt: VDD and net23084 at 2162.418 754.110 um, ...
           fail shorts: 2 shorts: VSS to _31932_ on Via4 at 2120.640 750.540 um, VDD to net23084 on Via4 at 2162.415 750.540 um
   FAIL  lvs          11 of 12 items passed, 1255 s
           fail shorts: 2 shorts: VDD [clkdelay_424/VDD (1652.88, 954.45)] with net23084 [_43949_/A1 (1648.32, 1321.11)],
                        VSS [clkdelay_424/VSS (1652.88, 954.45)] with _31932_ [_67396_/Y (2173.20, 708.75)]
   OPEN  mutants      1 of 2 items passed, 1943 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 3195 s
   SIGNOFF FAIL drm_demap (not signed off): 26 passed; failed: routing, lvs; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0.1
     - Release 1.1
   * - setup, func, slow corner
     - +0.449 ns
     - +0.324 ns
   * - hold, func, fast corner
     - +0.029 ns
     - +0.050 ns
   * - setup and hold, shift mode
     - +4.615 and +0.050 ns
     - +5.833 and +0.052 ns
   * - power over the workload window
     - 68.43 mW
     - 63.69 mW
   * - static IR drop
     - 0.081%
     - 0.080% (0.956 mV)
   * - clock slew at the clock pins, worst
     - 112 ps
     - 80 ps
   * - DRC, antennas, electrical
     - clean
     - clean
   * - routing and LVS
     - clean
     - 2 shorts to the supplies
   * - mutants (all, control)
     - 23 of 30, 16 of 20
     - 24 of 30, 16 of 20
   * - cell area (sign-off)
     - 941,790 um2
     - 909,441 um2

The two shorts are the nets that the ECO stage's routes left shorted at the bottom edge of position bank 5 (Stages).
One attempt at mending them was made outside the flow, on a copy of 5_route.odb: their wires were destroyed, a
Metal4 obstruction was laid over the bottom 22 um of every SRAM, and the nets were routed again globally and in
detail. The router ended at 17 violations with the same two nets still shorted to the supplies at x = 2145 and 2158
um. Both nets run along the macro's bottom edge: _31932_ from an sg13g2_o21ai_1 35 um below it to a mux beside its
west end, and net23084 from a repair buffer below its east end to loads 750 um to the north-west. That stage was
therefore not added to the flow. Moving those cells away from the macro's edge before the ECO stage's routes has not been
tried.

A second attempt laid the obstruction on Metal5 as well. Its first routing pass ended at 899 violations, because
the existing routes over the SRAMs' edges then lay in the obstruction, and it was stopped there.

The release run, ``signoff run --release -j 6`` on the same work folder (its own output folder), ended in SIGNOFF
FAIL with 27 checks passing. At a release the mutants count the design's own bench alone, 23 of 30 (76.7%) with
16 of 20 in control logic, so they fail rather than stay open, and routing and lvs fail on the same two shorts::

   FAIL  mutants      1 of 2 items passed, 1418 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL drm_demap (not signed off): 27 passed; failed: mutants, routing, lvs; not applicable: lock, rebuilt, levels, faults

The survivors by the design's own bench are 0, 13, 17, 19, 21, 27 and 30, and 94, 96, 97 and 99 in control logic.
13 (u_cg_store's clock inverted at its gate) is the one that the extra bench catches.

Screening
---------

Each idea was first tried at the clock tree stage on release 1.0.1's own placement (its 3_place.odb rebuilt by
make in a copy of that run's work folder, only the tree stage run again), with placement estimates. The power
column is the timer's clock group at the typical corner with every clock running (no activity file), the other
columns the clock report at the slow corner. Release 1.0.1's tree has 0.094 ns of skew margin at this stage, so
the 0.2 ns margin that the plan asks for is not met by the reference itself, and ideas were judged against it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock tree
     - Insertion
     - Skew
     - Port register mean
     - Balancing cells
     - Outcome
   * - reference
     - release 1.0.1's tree
     - 27.0 mW
     - 2.696 ns
     - 0.506 ns
     - 2.604 ns
     - 775
     -
   * - 1
     - tree builder on sg13g2_buf_8
     - 21.7 mW
     - 2.768 ns
     - 0.497 ns
     - 2.676 ns
     - 795
     - taken
   * - 2
     - 1, with sg13g2_buf_2 balancing buffers
     - 18.5 mW
     - 2.898 ns
     - 0.722 ns
     - 2.678 ns
     - 968
     - balancing did not converge in six rounds, skew over its limit; dropped
   * - 3
     - 1, with sg13g2_buf_4 balancing buffers
     - not measured
     - not measured
     - not measured
     - not measured
     - 634 to 855
     - balancing oscillated between rounds; stopped in round 5
   * - 4
     - 1, with sg13g2_buf_8 leaf and split buffers
     - 21.4 mW
     - 2.780 ns
     - 0.489 ns
     - 2.689 ns
     - 881
     - the balancing target rose by 0.037 ns for 0.3 mW; dropped
   * - 5
     - 1, each pair of balancing buffers ahead of the last two merged into one sg13g2_dlygate4sd1_1
     - 21.2 mW
     - 2.860 ns
     - 1.111 ns
     - 2.685 ns
     - 702
     - the SRAM branch search stopped at delay cells, and the FIFO's read clock led by 0.947 ns; searches fixed
   * - 6
     - 5, with the sink and tap searches passing delay cells
     - 20.9 mW
     - 2.782 ns
     - 0.502 ns
     - 2.671 ns
     - 702
     - 45 pairs merged
   * - 7
     - 6, with sg13g2_buf_4 in the tree builder's sink clusters
     - 20.7 mW
     - 2.782 ns
     - 0.502 ns
     - 2.672 ns
     - 713
     - 110 of 1,494 builder buffers took it, 0.2 mW; dropped
   * - 8
     - 1, pairs ahead of the last one merged
     - 20.5 mW
     - 2.773 ns
     - 0.525 ns
     - 2.665 ns
     - 683
     - taken, then dropped on the new RTL's placement (below)
   * - 9
     - 1, no dummy loads, merge on the running and control branches only
     - 21.1 mW
     - 2.772 ns
     - 0.501 ns
     - 2.669 ns
     - 755
     - taken
   * - 10
     - 9, sg13g2_buf_8 spokes and regional buffers on the running and control branches
     - 21.0 mW
     - 2.737 ns
     - 0.502 ns
     - 2.655 ns
     - 756
     - taken

On this release's own placement of the final revision, the same tree stage gave these figures, with the power
from ``make power-budget`` (placement estimates, typical corner, the bench's windows). Release 1.0.1's tree stage
gave 2.547 mW idle and 41.565 mW at full load by the same script, against 2.628 and 42.904 mW on its final
database, so the tree stage reads about 3% low on both.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion
     - Skew
     - Port register mean
     - Idle
     - Full load
   * - release 1.0.1's own placement and tree
     - 2.696 ns
     - 0.506 ns
     - 2.604 ns
     - 2.547 mW
     - 41.565 mW
   * - trial 1
     - 2.760 ns
     - 0.467 ns
     - 2.691 ns
     - 1.108 mW
     - 37.552 mW
   * - trial 8
     - 2.833 ns
     - 0.556 ns
     - 2.719 ns
     - not measured
     - not measured
   * - trial 9
     - 2.774 ns
     - 0.481 ns
     - 2.690 ns
     - 0.993 mW
     - 37.165 mW
   * - trial 10, this release
     - 2.758 ns
     - 0.484 ns
     - 2.686 ns
     - 0.948 mW
     - 36.867 mW
