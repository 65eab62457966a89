Release 1.2, base revision
==========================

The base revision takes the reset entry mend of release 1.2 (commit 18575b2), which eco/base/rtl.patch leaves in
place, since the patch removes only the iterative decoding. Its layout was built again from synthesis twice.

First run: floorplan without the pin-edge strips
------------------------------------------------

``make finish REVISION=base NUM_CORES=7`` in a clean clone at commit f40606a, with the base revision's floorplan as
release 1.1 built it, without the 20 um pin-edge strips of the final revision. Synthesis gave 42,466 cells. Global
routing ended at 108 tracks of overflow after its 30 extra iterations::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal1           16264          5807           35.70%             1 /  0 /  1
   Metal3          441751        226310           51.23%             2 /  0 /  7
   Metal4          400769        116672           29.11%             0 /  2 / 74
   Metal5         1273969        147089           11.55%             2 /  1 / 26
   Total          2342362        610213           26.05%             5 /  3 / 108
   [INFO GRT-0018] Total wirelength: 5431852 um

Of the 98 gcells with overflow, 97 lie in the lower channel east of the spine, at x = 2000 to 2500 um and y = 600 to
800 um, between the pin edge of the bank above it and that of the south-east store below it
(runs/images/release_1_2_base_congestion.png). That is the place of the final revision's 84 tracks in release 1.1's
first run, which the pin-edge strips took away. The run was stopped in its detailed route's first pass, at 29,436
violations.

Second run: the strips
----------------------

The same clone and commit with the strips (``FLOORPLAN_SETTINGS=`` on make's command line, which commit edc58af then
made the base revision's setting). Global routing ended with no overflow on any layer and 5,067,331 um of wire, and
its repair left setup at +0.38 ns and hold at +0.05 ns. The objection that kept the strips off the base revision in
release 1.0, a -3.35 ns path through a gate placed 460 um from its loads (runs/base_rebuild_run.rst), did not recur:
setup was +0.133 ns after the clock tree's repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to placement
     - 00:20
     - 42,466 cells after synthesis
   * - clock tree
     - 00:27
     - setup +0.133 ns after the tree's repair, 885 hold buffers
   * - global routing
     - 00:36
     - 0 overflow, 5,067,331 um; setup +0.38 ns, hold +0.05 ns
   * - detailed routing and fill cells
     - 01:31
     - 38 violations left at its last pass
   * - ECO stage, round 1
     - about 02:50
     - from setup -2.097 ns, hold -0.039 ns, 90 slew and 72 capacitance pins, 356 antenna nets; after it setup -5.393 ns, hold -0.168 ns, 41 slew and 12 capacitance pins
   * - ECO stage, round 2
     - about 04:15
     - setup +0.435 ns, hold -0.004 ns, 5 slew pins and 1 capacitance pin; its first detailed route ended its 24 passes at 21 violations, and the routes after its two antenna repairs at 23 and 25
   * - ECO stage, round 3
     - stopped
     - started with 87 nets rerouted; stopped in its first detailed route at about 04:35

The ECO stage's detailed routes of the base revision settle at 21 to 25 violations and do not go lower, as in release
1.1's base runs (runs/release_1_1_base.rst), while the final revision's reach 5. The route mending stage, which routes
the nets of such violations again with new guides, runs only after the ECO stage and so was not reached. As in the
final revision, the first round's reroute made its worst path: u_level.u_pos_bank.write_word[28] to
write_value[30] through _63307_, an sg13g2_a21oi_2 that drove 0.975 pF at a slew of 6.26 ns.

ECO stage again
---------------

A clean clone at commit 3bc878d, whose stage inputs equal those of f40606a with the strips, ran ``make signoff
REVISION=base NUM_CORES=7 SIGNOFF_ARGS="--record -j 6"`` on the second run's build folder, so it began at the ECO
stage. Rounds 1 and 2 repeated the second run's figures, and round 3 ended::

   eco round3: setup 0.326 ns, hold 0.023 ns, 4 pins over their slew limit, 0 over their capacitance limit

Round 3 rerouted 87 nets. Its detailed routes, by violations after each pass::

   first route:          11511 1099 708 146 128 90 87 70 70 30 26 26 25 25 25 25 25 25 25 25 25 25 25 25
   after antenna repair:  1322  162 142  56  52 52 25 25 25 25 25 25 25 25 25 25 25 25 25 25
   second repair:           25 (16 passes), with 0 antenna violations found
   third repair:            25 (16 passes), with 0 antenna violations found

repair_antennas returns true also when it finds no violation, so the loop repaired and routed again twice with
nothing to repair. The log has no time stamps, so the cost of those two routes was not measured. Commit c003872 puts the antenna check before each repair. The
round left 4 slew pins, so round 4, the last, began at about 10:05 with 30 nets rerouted. The latest flip-flop clock
pin stayed at 2.869 to 3.028 ns through the rounds, so the base revision did not meet the final revision's detoured
clock leaf net (runs/release_1_2_final.rst).

Round 4's routes, by violations after each pass::

   first route:          11486 879 660 120 75 25 25 25 25 25 25 25 25 25 25 25 25 25 25 (11 antenna violations)
   after antenna repair:   939  79  68  29 25 25 25 25 25 25 25 25 25 25 25 25 25 25 (2 antenna violations)

Round 4 routed a third time after its second repair, with 0 antenna violations found (25 violations after 16
passes), since the loop at that commit repaired before it checked. Round 4 ended::

   eco round4: setup 0.316 ns, hold 0.002 ns, 2 pins over their slew limit, 0 over their capacitance limit

Round 4 is the last (ECO_ROUNDS = 4), so the stage wrote its database with those 2 slew pins on the ECO stage's
own extraction. The route mending stage then found the 25 violations on 7 nets and 4 detoured nets, the longest
eco1_mend_6825732 at 4,963 um of wire for 244 um of half perimeter::

   mend: 25 violations left by the ECO stage, 7 nets: net23286 net22539 net23042 net22572 net22573 net22535 net21964
   mend: 4 detoured nets
   mend: 0 violations left
   mend: 0 detoured nets left

The finishing stage wrote 6_final.odb and the GDS at about 12:10, and the run's sign-off ended at 13:12::

   SIGNOFF OPEN drm_demap_base (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

That clone lay outside the project's parent folder, so sign-off's lock check found no lock and was not applicable.

Sign-off again, with the lock
-----------------------------

A clean clone at commit 3bc878d beside the project's own checkout ran ``make signoff REVISION=base NUM_CORES=6
SIGNOFF_ARGS="--record -j 6"`` on the same build folder. Every stage was up to date, so it ran only the project's
checks and sign-off (77 minutes)::

   PASS  lock         1 of 1 items passed, 0 s
   ...
   OPEN  mutants      1 of 2 items passed, 1662 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (3 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 3472 s
   SIGNOFF OPEN drm_demap_base (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every check but the mutants passed. The mutant draw of this run left 0, 13, 17, 21, 27, 30 and 33 alive, and 94, 96,
97 and 99 in control logic (16 of 20). Survivor 13 inverts the clock at the store's clock gate, as 12 of the pending row's
list (release 1.0.1's draw) does. Survivor 33, bit_perm's copy_mode without a reset, is not in that list and has not
been studied; 12, 19 and 26 of that list were not drawn or were caught in this draw. The run wrote its 20 figures to runs/signoff.csv.

Sign-off's figures (build/signoff/drm_demap_base/report.json):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup, func
     - +0.272 ns
     - +2.870 ns
     - +3.973 ns
   * - hold, func
     - +0.018 ns
     - +0.009 ns
     - +0.002 ns
   * - setup, shift
     - +5.813 ns
     - +7.937 ns
     - +9.119 ns
   * - hold, shift
     - +0.117 ns
     - +0.079 ns
     - +0.052 ns

Also from that report: 42,452 cells after synthesis, 53,246 placed, 0 router violations, 0 DRC violations, 4,177,645
um of wire, clock skew 0.431 ns, port skew 0.210 ns, clock slew 74.7 ps, static IR drop 0.195% (2.335 mV), and
59.378 mW of power with the SRAMs (22.804 mW of it in the macros).

The project's checks in the same run, all passing:

- check-floorplan: utilization 50.8%, 8 scan chains of 91 to 971 flip-flops.
- scan-sim: 8 chains shift 6,862 flip-flops in 2,142 shift cycles; scan-sim-bad fails on a chain that skips a flop.
- reset-sim: no control output unknown after reset; reset-sim-bad fails.
- clock-report: slow corner, clk_core insertion delay 2.788 ns and skew 0.401 ns, port register spread 0.196 ns;
  clk_fe 1.831 ns and 0.443 ns; fast corner, clk_core 1.292 ns and 0.213 ns, spread 0.113 ns. clock-report-bad
  fails.
- idle-power (typical corner): idle standard-cell power 0.945 mW against 36.339 mW in the workload window (2.6%,
  limit 15%); with the SRAMs 0.996 and 59.115 mW.
- sram-lead: SRAM clock leads of 0.006 to 0.192 ns on clk_core at the slow corner, worst hold into an SRAM +0.018 ns
  (store 2's A_DIN[24]).
- reset-ready: s_cell_tready 4.524 ns after rst_core_n at the slow corner.
- views-timing: 50 figures, flat slacks from either netlist within 0.001 ns of sign-off's; views-timing-bad fails on
  its faults.

Release 1.1's power targets against this layout: idle standard-cell power 0.945 mW meets 1.0 mW. Full-load
standard-cell power 36.339 mW misses the target of at least 10% below release 1.0.1's 40.082 mW (36.074 mW) by
0.265 mW, 9.3% below it; the routed database before the ECO stage read 35.859 mW, so the ECO stage's repairs and hold
buffers added 0.48 mW. The frame average at 1% busy is 0.99 x 0.996 + 0.01 x 59.115 = 1.577 mW.

Layout of the final database (6_final.odb, flow/save_image.tcl):

.. image:: images/release_1_2_base.png
   :width: 600

Layout of the routed database before the ECO stage, with the strips (5_3_fillcell.odb):

.. image:: images/release_1_2_base_routed.png

Not done
--------

- The layout was built by the flow at commits f40606a and 3bc878d. Later commits change the ECO stage
  (flow/eco.tcl), which this layout did not run again.
- Mutant survivor 33 of this draw was later proved to change no output by make mutant-proofs, through three
  miters (doc/verification.rst, Mutants); sign-off counts it as a survivor.
- Full-load standard-cell power misses release 1.1's target by 0.265 mW (signoff/pending, power-base-load).
