Release 1.2, final revision
===========================

Release 1.2 mends two RTL defects of both revisions and builds the final revision's layout again from synthesis.

Cause
-----

cell_fifo kept s_cell_tready high for two clk_fe edges after rst_core_n fell, because the clk_fe side's flag of the
core (u_core_flag) was reset only by the clk_fe reset and learned of the core reset through its two-stage
synchronizer. A beat 0 offered from the first clk_fe edge after the fall was taken at the second and flushed with the
FIFO, so the core read beats 1 to 4 with no beat 0 before them and discarded the whole frame. The second defect was a
pass limit missed at four lanes, N = 3096 and N1 = 2064 at multiplier 21 taking 903 cycles against 900, which the
bit permutation proof never met since it ran every N1 only at N = 4096 (runs/bit_perm_full_proof.rst). The full sweep
shows no failing pass at LANES 2 and 1,514 at four lanes, which no queue depth mends, so the specification allows
LANES 2 alone and the built configuration is unchanged by it.

Change
------

Commit 18575b2: u_core_flag is reset by rst_fe_n and the rst_core_n pin together, so that s_cell_tready falls at the
core reset's assertion and the packet waits until after the release. The flag is still released only through its two
stages, after fe_ready_core has risen, so it arrives no later than the pointer. The netlist gains one AND gate at the
flag's reset and synthesizes to 42,930 cells (42,916 in release 1.1). Commit f40606a carries the comments and the
reset ports' constraint comment, and the layout run started from a clean clone at that commit. Every later commit up
to the release commit changes no input of a flow stage, so ``make signoff`` at the release commit reused the stages.

Run
---

``make finish NUM_CORES=7`` in a clean clone of main at commit f40606a, beside the base revision's run on seven more
threads, built the stages from synthesis to detailed routing and was stopped in the ECO stage's third round. A clean
clone at commit 3bc878d, whose stage inputs equal those of f40606a, then ran ``make signoff NUM_CORES=7
SIGNOFF_ARGS="--record -j 6"`` on that build folder, so it began at the ECO stage. Its rounds repeated the first run's
figures to the last digit and went one round further.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to placement
     - 23:40
     - 42,930 cells after synthesis
   * - clock tree
     - 23:43
     - setup +0.172 ns after the tree's repair, 918 hold buffers
   * - global routing
     - 23:48
     - 0 overflow on every layer, 5,065,862 um of wire; setup +0.05 ns, hold -0.03 ns after its repair
   * - detailed routing and fill cells
     - 00:55
     - 23 violations left at its last pass (29,904 after the first)
   * - ECO stage, round 1 (second day, clone at 3bc878d)
     - about 06:00
     - from setup -1.116 ns, hold -0.044 ns, 109 slew and 70 capacitance pins, 345 antenna nets; after it setup -5.351 ns and hold -1.451 ns
   * - ECO stage, round 2
     - about 07:15
     - setup +0.512 ns, hold -0.023 ns, 3 slew pins, 0 capacitance pins
   * - ECO stage, round 3
     - 09:00
     - 792 nets rerouted, 5 violations after its first detailed route, no antenna violation; setup +0.331 ns, hold +0.015 ns, 0 slew and 0 capacitance pins
   * - ECO stage, round 4
     - stopped at 09:03
     - begun on the clock skew alone, with three more delay buffers on each of the 22 SRAM clock pins; stopped, since it could not mend its cause

The first round's worsening comes from its reroute. Its worst path ran from u_level.u_metric_stream.tag_half[0] to
queue_data[130] through place22375, an sg13g2_buf_2 that drove 1.515 pF with a slew of 7.86 ns after the incremental
global route had taken its net around the congestion, and the second round buffered it::

   eco round1: setup -5.351 ns, hold -1.451 ns, 71 pins over their slew limit, 13 over their capacitance limit
   eco round2: setup 0.512 ns, hold -0.023 ns, 3 pins over their slew limit, 0 over their capacitance limit
   eco round3: setup 0.331 ns, hold 0.015 ns, 0 pins over their slew limit, 0 over their capacitance limit

Clock skew after the first round
--------------------------------

The first round's clock slew mending put an sg13g2_buf_8 (clkeco1_0) on the one clock pin over 150 ps, a clock gate's
CLK on the stream leaf net clknet_1_0__leaf_clkregion_stream_4_1_net. That changed the leaf net's pins, so it lost
its wire and was routed again by the congested incremental global route. Its guides ran 6,008 um for 570 um of half
perimeter, and the round's extraction gave the net 0.805 pF. The sinks behind it came late, and so did the
first round's hold miss (-1.451 ns at u_level.u_metric_stream.issued[0]/SCD)::

   eco skew: latest flip-flop clock pin u_level.u_pos_xbar.reserve[4]$_DFF_PN1_/CLK at 2.826 ns (before round 1)
   eco skew: latest flip-flop clock pin u_level.u_metric_stream.issued[0]$_DFFE_PN0P_/CLK at 4.572 ns (round 2)
   eco skew: latest flip-flop clock pin u_level.u_metric_stream.issued[0]$_DFFE_PN0P_/CLK at 4.389 ns (round 3)
   eco skew: latest flip-flop clock pin u_level.u_metric_stream.issued[0]$_DFFE_PN0P_/CLK at 4.393 ns (round 4)

The skew mending holds every SRAM clock pin within 0.55 ns of the latest flip-flop clock pin, at most three buffers a
pin and round. It followed the detoured leaf net, so that the 22 SRAM clock pins carried six or seven delay buffers each
after round 3 (store 0's A_CLK went from 2.239 ns to 2.991 ns), and round 4 began with the skew as its only miss and put three more on each of the 22 pins. Nothing in
the stage routes an untouched net again, so no round could mend the cause. The clock report (0.6 ns of skew) and the
SRAM lead check would both have failed on the result, and the run was stopped.

Change
~~~~~~

Commit 125c340: after each round's incremental global route, a rerouted net whose guides are longer than three times
its pins' half perimeter plus 300 um gets guides over its pins' box, widened by two gcells, on every signal layer.
That is the route mending stage's repair of a detour, which had brought release 1.1's six detoured nets to within 10%
of their half perimeters, now applied before the detailed route. The detour procedures moved to flow/detour.tcl,
which both stages source. Each round also writes its database and state, so that a stopped ECO stage resumes after
its last whole round when its inputs and thread count are unchanged, and it writes the detours left after its route
to the log.

Second ECO run: every detoured net guided over its box
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=7 SIGNOFF_ARGS="--record -j 6"`` in the clone at commit 125c340, on the same route stage
database. The first round found 35 of its 711 rerouted nets with detoured guides, among them the stream leaf net and
17 of the round's own buffer nets::

   eco round 1: clknet_1_0__leaf_clkregion_stream_4_1_net guided over its pins' box, 6007.7 um of guides for 569.8 um of half perimeter
   eco round 1: u_cell_store.g_macro\[1\].u_sram.write_data\[19\] guided over its pins' box, 10274.4 um of guides for 119.7 um of half perimeter
   eco round 1: eco1_mend_3526000 guided over its pins' box, 10864.8 um of guides for 260.1 um of half perimeter
   eco round 1: 35 rerouted nets guided over their pins' box

The round's first detailed route did not converge. Its violations after each pass, against the first run's same
route::

   box guides:  8214 1377 1260 454 387 379 372 353 349 322 286 246 233 232 203 198 197 270 221
   detours:     7207  996  916  44  24  24  14  13  13   9   9   8   8   6   6   6   4   5   5   5   5   4   4   4   4

The passes took three to five minutes each, and the route would have gone on through its 24 passes and then through
each antenna repair's route with the same violations, so the run was stopped at 10:16 in its nineteenth pass. The
detoured signal nets run around channels that are full on the global router's view. Guided over their boxes, 35 of
them at once crowd those channels, where release 1.1's mending stage had six. The violations were not read by place,
since the router writes its report only at the end of a route.

Commit ad4a5f4: only clock nets are guided over their boxes, a net of CLOCK type or with a clock pin. Signal net
detours stay as before, for the later rounds' repairs and the mending stage.

Third ECO run: clock nets guided over their boxes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same command in a clone at commit c003872, started at 10:22. That commit adds one more change to ad4a5f4: the
antenna check now comes before each antenna repair and its detailed route, since repair_antennas also returns true
when it finds no violation, and the base revision's third round routed twice more for that reason
(runs/release_1_2_base.rst).

Only the stream leaf net was guided over its box in round 1::

   eco round 1: clknet_1_0__leaf_clkregion_stream_4_1_net guided over its pins' box, 6007.7 um of guides for 569.8 um of half perimeter
   eco round 1: 1 rerouted clock nets guided over their pins' box

The round's first detailed route converged as in the first run, and its antenna repair's route began::

   first route:          7231 1002 922 55 22 22 14 13 13 10 10 10 10 8 11 3 3 3 2 2 2 2
   after antenna repair: 18268 2090 1706 129 17 (351 antenna violations repaired; still routing at 11:15)

The round then ended, and its database was saved for a resume::

   eco round1: setup -5.612 ns, hold 0.035 ns, 67 pins over their slew limit, 17 over their capacitance limit

The guides held through round 1: 22 nets were detoured after its route, all of them signal nets, and round 2 began
with the latest flip-flop clock where it was before the stage::

   eco skew: latest flip-flop clock pin u_level.u_pos_xbar.lane_tag_valid[3]$_DFF_PN0_/CLK at 2.838 ns, SRAM clock pins held at or after 2.288 ns

So hold at +0.035 ns, against -1.451 ns in the first run, came with the clock on time. Setup fell as in the first
run (-5.351 ns there), from the signal nets that the round detoured.

Round 2 rerouted 163 nets, none of them a clock net with detoured guides by the stage's reading, and ended::

   eco round2: setup 0.567 ns, hold -1.585 ns, 3 pins over their slew limit, 0 over their capacitance limit
   eco round 2: detour clknet_1_0__leaf_clkregion_stream_4_1_net, 4949.0 um of wire for 569.8 um of half perimeter

The leaf net was detoured again, and round 3 began on the late clock::

   eco skew: latest flip-flop clock pin u_level.u_metric_stream.issued[0]$_DFFE_PN0P_/CLK at 4.709 ns, SRAM clock pins held at or after 4.159 ns

Round 3 ended at setup +0.299 ns, hold +0.002 ns and 3 slew pins, with the leaf net still at 4,949 um, and round 4
began at 4.705 ns on the same flip-flop. Rounds 2 to 4 put 57 delay buffers on the SRAM clock pins, three at a time
on most of the 22 pins in rounds 3 and 4 (u_cell_fifo's B_CLK from 2.331 to 2.661 ns, then from 2.685 to 2.972
ns). Round 4 was routing at the stop (14:23).

The database that round 3 saved was read afterwards. The leaf net's guides there were the global router's from round
1, 6,007.7 um for 569.8 um of half perimeter, not the box, and it drives clkeco1_0 at (1822.1, 563.2) um, about 300
um west of its other sinks, four clock buffers and its driver at x = 2124 to 2241 um. The stage read guides only on
the nets whose wires it had removed. The leaf net was not among them in round 2, so the detoured guides stood, and the
detailed router, which follows a net's guides wherever it rips the net up, routed it along them again. Whether the
router or an antenna repair ripped it up was not read.

Commit e735dfa: after the round's global route and after each antenna repair the guides of every clock net are read,
and those that detour are guided over the pins' box; after the route, a clock net whose wire is a detour loses it and
is routed again over the box, at most twice, within the round; a clock net found detoured at a round's start is
routed again in it and the skew step waits for the next round; and a detoured clock net starts a round by itself. On
round 3's saved database the wire check found the leaf net alone, in 6.7 s, and the guide check took 1.8 s.

Fourth ECO run: every clock net's guides read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 6"`` in a clean clone at commit e735dfa beside the project's
checkout, on the same build folder, started at 15:38 from the routed database. Round 1 repeated the third run's
figures exactly, at eight threads against seven (setup -5.612 ns, hold +0.035 ns, 67 slew and 17 capacitance pins,
22 detoured signal nets), and ended at about 17:58. The leaf net's box guides of round 1 read 2,268 um by the
guides' measure, over three times the half perimeter plus 300 um, so each later guide check guided it over the box
again, which changes nothing. Round 2 began with the clock on time, and after its global route the leaf net had
the global router's round-1 guides again, which the stage now reads::

   eco skew: latest flip-flop clock pin u_level.u_pos_xbar.lane_tag_valid[3]$_DFF_PN0_/CLK at 2.838 ns, SRAM clock pins held at or after 2.288 ns
   eco round 2: 163 nets rerouted
   eco round 2: clknet_1_0__leaf_clkregion_stream_4_1_net guided over its pins' box, 6007.7 um of guides for 569.8 um of half perimeter

Round 2 ended at about 19:10 with the leaf net routed within its box, and the clock on time::

   eco round2: setup 0.547 ns, hold 0.040 ns, 2 pins over their slew limit, 0 over their capacitance limit
   eco round 2: 5 detoured nets after the route
   eco skew: latest flip-flop clock pin u_level.u_pos_xbar.lane_tag_valid[3]$_DFF_PN0_/CLK at 2.842 ns, SRAM clock pins held at or after 2.292 ns

The 5 detoured nets are signal nets (the longest eco1_mend_225967, 8,872 um for 1,510 um of half perimeter), left
to the route mending stage. The skew step delayed 12 SRAM clock pins by one buffer each in round 1, 1 in round 2
and none in round 3, against 57 buffers over rounds 2 to 4 of the third run. The 2 slew pins, on one net that no
step of the stage could mend further, started round 3, which rerouted 26 nets. The detailed routes of the run so
far, by violations after each pass::

   round 1, first route:           5440 994 922 55 22 22 14 13 13 10 10 10 10 8 11 3 3 3 2 2 2 2 (351 antenna violations)
   round 1, after antenna repair: 15075 2090 1706 129 17 7 7 5 5 5 5 4 4 3 3 3 3 3 3 2 2 2 2 2 (25)
   round 1, second repair:         2253 249 146 16 7 7 2 2 2 2 2 2 2 2 2 2 2 2 2 2 (4)
   round 1, third repair:           152 12 6 2 2 2 2 2 2 2 2 2 2 2 2 2 2
   round 2, first route:          11176 1415 1083 63 2 2 2 2 2 2 2 2 2 2 2 2 2 2 (19)
   round 2, after antenna repair:  1310 118 68 11 11 3 3 2 2 2 2 2 2 2 2 2 2 2 2 2 2 (2)
   round 2, second repair:          165 15 8 2 2 2 2 2 2 2 2 2 2 2 2 2 2
   round 3, first route:           9028 827 549 64 4 4 2 2 2 2 2 2 2 2 2 2 2 2 2 2 (18)
   round 3, after antenna repair:  1364 143 108 8 5 5 2 2 2 2 2 2 2 2 2 2 2 2 2 2 (3)

Round 3's route after its first antenna repair took 49 minutes, about 45 of them in its fourth pass (from 8 to 5
violations), by the times at which the log grew. Its second repair's route followed, and round 3 ended at about 20:22::

   eco round3: setup 0.361 ns, hold 0.043 ns, 2 pins over their slew limit, 0 over their capacitance limit
   eco round 3: 5 detoured nets after the route

The 2 slew pins are _45117_/B1 and place20404/A at 2.750 ns against 2.507 ns (the stage's report of round 3), both
loads of eco1_mend_225967, the longest of the 5 detoured signal nets, whose driver the stage can make no stronger.
The route mending stage routes such a net again over its pins' box, as it did in release 1.1's third run. Round 4,
the last (ECO_ROUNDS = 4), began with 10 nets rerouted and the leaf net again guided over its box. Its first
detailed route stopped in its fifth pass, at about 20:44 by the log's last write, with an exception from the
detailed router, and the ECO stage failed with it::

   round 4, first route: 8756 867 523 116 70, then in the fifth pass:
   Error: eco.tcl, 669 eco: detailed routing stopped: vector<bool>::_M_fill_insert
   make: *** [Makefile:169: build/flow/stamps/eco.done] Error 2

route_in_detail at e735dfa retried only the router's DRT-1010 stop, so this exception ended the stage, and
5_route.odb was not written. The cause inside the router was not read. Round 3's saved database and state
(eco_resume.odb, eco_resume.txt and round 3's extractions) stayed in the build folder.

Fifth ECO run: resumed after round 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit c75a939 changes two things in the ECO stage. route_in_detail routes again with one thread fewer, at most
twice, when the detailed router stops with any error but DRT-1010, and restores the thread count after it, since at a
fixed thread count the same call would stop again. And ECO_RESUME_FROM names the key of a checkpoint written by a run
with other stage inputs, which the stage then takes. The key of a checkpoint is the hash of eco.sum and NUM_CORES, so
the change to flow/eco.tcl alone would have made the stage start again from 5_3_fillcell.odb, about four hours before
round 4. The change between e735dfa and c75a939 touches only the branch that a router stop takes and the reading of
the checkpoint, and rounds 1 to 3 of the fourth run took neither.

``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 6"
ECO_RESUME_FROM=419bf1edb86cde0c82d0c366d6b7dd17eb04c9fb136d6c8fc4412de44a6479a8`` in a clean clone at commit c75a939
beside the project's checkout, on the same build folder, started at 21:36. Every stage before the ECO stage was up to
date, and the stage took round 3's checkpoint::

   eco: checkpoint of the run with key 419bf1edb86cde0c82d0c366d6b7dd17eb04c9fb136d6c8fc4412de44a6479a8 taken (ECO_RESUME_FROM)
   eco: resumed after round 3, setup 0.361 ns, hold 0.043 ns, 0 antenna violations

The resumed round 4 is not the round 4 of the fourth run. Its repairs were the same (2 drivers made stronger for the
slew pins, 2 hold buffers, 10 nets rerouted), but after the incremental global route the leaf net's guides read 2,268
um, the box guides that round 3 had saved in the database, where the fourth run's round 4 read the global router's
6,007.7 um of round 1 again. The global router keeps its own guides between the rounds of one process, and a resumed
process starts from the database's. The detailed routes then differed, by violations after each pass::

   fourth run, round 4, first route:   8756 867 523 116 70, stopped in the fifth pass
   fifth run, round 4, first route:   10570 905 571 79 9 1 1 1 0
   fifth run, after antenna repair:     665 63 38 0 (11 antenna nets, 21 diodes)

No route of the fifth run stopped, so the retry at fewer threads did not run, and whether it gets past such a stop is
not known. Round 4, the last, ended at 22:17::

   eco round4: setup 0.466 ns, hold 0.049 ns, 2 pins over their slew limit, 0 over their capacitance limit
   eco round 4: 5 detoured nets after the route

The 2 slew pins are still the loads of eco1_mend_225967, 8,868 um of wire for 1,510 um of half perimeter. The route
mending stage found no violation and the 5 detoured nets, guided each over its pins' box and routed them again
(497 31 22 0 violations by pass), and ended at 22:47::

   mend: 0 violations left
   mend: 0 detoured nets left

Finishing wrote 6_final.odb and the GDS at 22:50, and the run's sign-off ended at 23:48::

   PASS  lock         2 of 2 items passed, 0 s
   ...
   PASS  electrical   19 of 19 items passed, 244 s
   PASS  slack        39 of 39 items passed, 245 s
   ...
   PASS  routing      6 of 6 items passed, 672 s
   PASS  ir           2 of 2 items passed, 835 s
   PASS  lvs          12 of 12 items passed, 912 s
   OPEN  mutants      1 of 2 items passed, 1513 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 2431 s
   SIGNOFF OPEN drm_demap (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Every check but the mutants passed, the lock and the frozen pins and outline among them. The mutant draw left the
same survivors as release 1.1's and CI's sign-off function run: 0, 17, 19, 21, 27 and 30, and 94, 96, 97 and 99 in
control logic (16 of 20). The run wrote its 31 figures to runs/signoff.csv, and the recipe failed on the verdict, as
it does on any verdict but SIGNOFF PASS.

Sign-off's figures (build/signoff/drm_demap/report.json):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup, func
     - +0.466 ns
     - +3.240 ns
     - +3.923 ns
   * - hold, func
     - +0.110 ns
     - +0.071 ns
     - +0.050 ns
   * - setup, shift
     - +5.109 ns
     - +7.509 ns
     - +8.861 ns
   * - hold, shift
     - +0.155 ns
     - +0.086 ns
     - +0.053 ns

Also from that report: 42,916 cells after synthesis by sign-off's count, 53,544 placed, 907,374 um2 of cell area,
0 router violations, 0 DRC violations, 4,151,833 um of wire, clock skew 0.320 ns, port skew 0.174 ns, clock slew
81.4 ps, static IR drop 0.057% (0.684 mV), and 63.331 mW of power with the SRAMs (25.280 mW of it in the macros).

The project's checks in the same run, all passing:

- check-floorplan: utilization 51.3%, 8 scan chains of 91 to 977 flip-flops.
- scan-sim: 8 chains shift 6,925 flip-flops in 2,154 shift cycles; scan-sim-bad fails on a chain that skips a flop.
- reset-sim: no control output unknown after reset; reset-sim-bad fails.
- clock-report: slow corner, clk_core insertion delay 2.761 ns and skew 0.522 ns, port register spread 0.150 ns
  (mean 2.596 ns); clk_fe 1.709 ns and 0.522 ns; fast corner, clk_core 1.271 ns and 0.255 ns, spread 0.076 ns
  (mean 1.191 ns). clock-report-bad fails.
- idle-power (typical corner): idle standard-cell power 0.922 mW against 37.796 mW in the workload window (2.4%,
  limit 15%); with the SRAMs 0.973 and 63.038 mW.
- sram-lead: SRAM clock leads on clk_core of 0.271 to 0.379 ns at the slow corner and 0.106 to 0.155 ns at the
  fast corner; worst hold into an SRAM +0.050 ns at the fast corner (bank 6's B_BM[6] and store 2's A_DIN[40]),
  +0.110 ns at the slow corner; worst SRAM read setup +0.970 ns (store 2's A_DOUT[9], slow corner); latest clk_core
  flip-flop clock 2.839 ns at the slow corner.
- reset-ready: s_cell_tready 6.815 ns after rst_core_n at the slow corner, against the interface's 11.111 ns.
- views-timing: 50 figures, flat slacks from either netlist within 0.001 ns of sign-off's; views-timing-bad fails on
  its faults.

Release 1.1's power targets against this layout: idle standard-cell power 0.922 mW meets 1.0 mW (1.005 mW in
release 1.1). Full-load standard-cell power 37.796 mW is 11.9% below release 1.0.1's 42.904 mW, and meets the
target of at least 10% below it. The frame average at 1% busy is 0.99 x 0.973 + 0.01 x 63.038 = 1.594 mW. Which of
release 1.2's changes moved idle power from 1.005 to 0.922 mW was not read.

Rebuilding this layout from committed files takes the same two steps: ``make eco NUM_CORES=8`` at e735dfa from the
route stage's database, which stops in round 4 as above and leaves round 3's checkpoint, then ``make signoff
NUM_CORES=8 ECO_RESUME_FROM=<that checkpoint's key>`` at c75a939 or later with the same ECO inputs. A run at c75a939
from the route stage's database without a stop makes a different round 4, as the resume shows, and has not been run.

Layout of the final database (6_final.odb, flow/save_image.tcl):

.. image:: images/release_1_2_final.png
   :width: 600

The route stage's database before the ECO stage gives the reset mend's path from rst_core_n to s_cell_tready, through
the clear of u_cell_fifo.core_ready_fe, at 6.825 ns at the slow corner with the ECO stage's first extraction
(scripts/reset_ready.tcl, which ``make reset-ready`` runs on the final database), against the interface chapter's
11.111 ns. Three hold delay cells behind the flag take 2.34 ns of it::

   u_cell_fifo.core_ready_fe$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)      2.412
   hold25065/X (sg13g2_dlygate4sd3_1)                            3.041
   hold25018/X (sg13g2_dlygate4sd3_1)                            3.850
   hold25066/X (sg13g2_dlygate4sd3_1)                            4.751
   s_cell_tready (out)                                           6.825

Layout of the routed database before the ECO stage (5_3_fillcell.odb):

.. image:: images/release_1_2_final_routed.png

Not done
--------

- Sign-off's mutant check is open at 24 of 30 (bar 26 of 30), with 16 of 20 in control logic.
- The retry of a stopped detailed route at fewer threads has never run: the fifth run's routes did not stop.
- The fifth run's round 4 started from a checkpoint, so it differs from the round 4 that a run without a stop makes
  at c75a939; that run has not been made.
- The box guides of commit ad4a5f4 were judged on the ECO stage's rounds of the third to fifth runs alone; rounds 3
  and 4 of the fifth run left 5 detoured signal nets, which the route mending stage routed again.
- The skew step never takes back a delay buffer: the 13 SRAM clock delay buffers of rounds 1 and 2 stay.
