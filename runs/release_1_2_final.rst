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
threads. It did not reach the end of the ECO stage within the session's time, so no final database, sign-off report or
power figure exists for release 1.2's final revision, and the latest final revision built is release 1.1's (commit
717c038, runs/release_1_1_final_detours.rst), without the reset mend.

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
   * - ECO stage, round 1
     - 02:05
     - from setup -1.116 ns, hold -0.044 ns, 109 slew and 70 capacitance pins, 345 antenna nets; after it setup -5.351 ns and hold -1.451 ns
   * - ECO stage, round 2
     - 03:10
     - setup +0.512 ns, hold -0.023 ns, 3 slew pins, 0 capacitance pins
   * - ECO stage, round 3
     - stopped
     - started at about 03:10 with 792 nets rerouted; its first detailed route went from 20,680 violations to 5 in its 24 passes, at up to 13 minutes a pass, and the route after its antenna repair was at 134 violations when the run was stopped at about 04:35

The first round's worsening comes from its reroute. Its worst path ran from u_level.u_metric_stream.tag_half[0] to
queue_data[130] through place22375, an sg13g2_buf_2 that drove 1.515 pF with a slew of 7.86 ns after the incremental
global route had taken its net around the congestion, and the second round buffered it::

   eco round1: setup -5.351 ns, hold -1.451 ns, 71 pins over their slew limit, 13 over their capacitance limit
   eco round2: setup 0.512 ns, hold -0.023 ns, 3 pins over their slew limit, 0 over their capacitance limit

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

- The ECO stage's last rounds, route mending, the final report, the GDS and ``make signoff``, so release 1.2 has no
  figure of timing, power, clocks, DRC or LVS for the final revision.
- The power and clock measurements of release 1.1 (idle 1.005 mW) were not repeated.
