Integration notes
=================

drm_demap is placed once in the receiver SoC, between the OFDM demodulator and the Viterbi decoder. It is delivered as a hard block with GDS, an abstract LEF, Liberty timing models at the slow, typical and fast corners, the final netlist with and without fill cells, SPEF at each corner and the SDC of each mode at each corner. The base revision and the final revision share the outline, the pins, the ports and their budgets, and differ in the iteration field (see Final revision) and in their figures as built. The figures in these notes are those of the final revision.

Status of the figures
---------------------

Neither revision is signed off, and every figure in these notes comes from a layout that does not pass sign-off. Each figure names its run. The final revision, now in rtl/, is the release, and its hand-off figures come from its runs from a clean checkout and the views built from their final database. Release 1.0.1 (commit 8184a7a) repeated the final run's databases bit for bit, so the figures that name the final run or the reference run's views hold for it. The base revision's figures appear only where the notes compare the two revisions, and come from the mended run of commit 3a41b4b. Release 1.0.1 also builds the base revision from this tree (``make signoff REVISION=base``, run record "Release 1.0.1, base revision"), and its figures are given in that record and the README, not here.

.. list-table::
   :header-rows: 1

   * - Run
     - What it is
     - Sign-off status of its layout
   * - the final run
     - ``make signoff`` of the final revision from a clean checkout (run record "make signoff of the final revision from a clean checkout"). The clone was made at commit 1641f1a and advanced to commit 83014c1 before the finishing stage, with the same inputs to every stage. Sign-off, the project's clock report, the idle power script, the floorplan check and the scan simulation ran on its final database.
     - SIGNOFF OPEN, so the final revision is not signed off. 28 checks pass, among them setup (+0.449 ns at the slow corner), hold (+0.029 ns at the fast corner), shift mode (setup +4.615 ns at the slow corner and hold +0.050 ns at the fast corner), electrical with no pin over its slew or capacitance limit, routing, DRC, LVS, antennas, IR and the clock checks. The mutants are the only open check, with 22 of 30 caught (73%, against 85%), and the release run fails on them alone. ``make signoff`` from a clean checkout of commit 921754d (run record "make signoff of the final revision with the base revision as reference") repeated this run, with databases the same bit for bit and every figure the same but the mutants, of which the benches catch 23 of 30 with the extra bench that runs the base revision as reference, and 22 by the design's own bench. Lock, rebuilt, levels, faults and record were not applicable. The project's clock report passes, with clk_core at 2.683 ns of insertion delay and 0.473 ns of skew at the slow corner.
   * - the reference run's views
     - ``make views`` of the current scripts on a copy of the work folder of ``make signoff`` from a clean checkout of commit 921754d (run record "make signoff of the final revision with the base revision as reference"), whose final database is the final run's bit for bit. ``make views-timing`` and ``make views-timing-bad`` ran on these views against that run's sign-off report. The views and the figures read from them (models, SPEF, LEF, SDC and their flat timing) come from this build, whose views check passed (run record "Hand-off views with the antenna diodes and an SDC per corner").
     - The final run's layout, as above.
   * - the release run
     - ``make signoff`` of the final revision from a clean clone of commit 8184a7a (run record "Release 1.0.1, final revision"), whose routed and final databases equal the final run's bit for bit. Its views, built and timed by the same ``make signoff`` with the scripts of that commit, are the views handed over.
     - SIGNOFF OPEN, as for the final run: 28 checks pass and the mutants are open, 23 of 30 with the extra bench and 22 of 30 by the design's own bench. The release run, ``signoff run --release`` on its work folder, fails on the mutants alone.
   * - the mended run
     - The base revision's whole run made at commit 3a41b4b (run record "Whole run with the pin plan and the mending ECO stage").
     - SIGNOFF FAIL, with the mutants and electrical open.

Release 1.1 (commit 717c038) changes the final revision's netlist and clock tree (run records "Release 1.1, final revision", "Release 1.1, final revision, second run" and "Release 1.1, final revision, third run: detours routed again"). Its third run's layout passes every sign-off check but the mutants (SIGNOFF OPEN; the release run fails on the mutants alone), so it is not handed over as signed off. The power and clock sections give its figures. Release 1.2 (commit c75a939, run record "Release 1.2, final revision") mends two RTL defects and builds the final revision's layout again from synthesis. Its layout also passes every sign-off check but the mutants (SIGNOFF OPEN), so it is not handed over as signed off either. The IR and power sections give its figures where they name it. The port timing and model figures below are still those of release 1.0.1's views, since release 1.1's views were built by its ``make signoff`` but not read into these notes. The figures are those of the final revision's current layout, and the views of the signed-off release will replace them.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports
     - Placement
     - Budget
   * - OFDM demodulator
     - s_cell\_
     - across the die, west
     - 20 ns in and out on clk_fe
   * - Viterbi decoder
     - m_metric\_, s_dec\_
     - abutting the east edge
     - 4.4 ns in and out on clk_core
   * - interrupt controller
     - status\_
     - across the die, north
     - 6.1 ns out on clk_core
   * - clock and reset generation
     - clk_core, clk_fe, rst_core_n, rst_fe_n
     - north
     -
   * - scan controller
     - scan_en, test_mode, scan_in, scan_out
     - north
     - 20 ns in and out in shift mode

Hand-off views
--------------

``make views FLOW_WORK=<work folder>`` builds the views of a finished run into ``<work folder>/views`` from its final database (results/ihp-sg13g2/drm_demap/base/6_final.odb). It reruns no stage of the flow, and the views are not committed. Each revision's views come from its own run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - drm_demap.gds
     - the layout with the kit's cells and SRAMs merged, streamed from the final database
   * - drm_demap.lef
     - abstract with the signal pins, the supply pins and obstructions over Metal1 to TopMetal1
   * - drm_demap_slow.lib, drm_demap_typ.lib, drm_demap_fast.lib
     - timing models of the functional mode at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and -40 C
   * - drm_demap.v
     - the final netlist without the cells that have no signal pin (fill cells), and with the 514 antenna diodes, on which the SPEF has nodes
   * - drm_demap_physical.v
     - the final netlist with the fill cells and the supply ports (the block has no tap and no decap cells)
   * - drm_demap_slow.spef, drm_demap_typ.spef, drm_demap_fast.spef
     - parasitics of every net at each corner
   * - drm_demap_func_slow.sdc, drm_demap_func_typ.sdc, drm_demap_func_fast.sdc, drm_demap_shift_slow.sdc, drm_demap_shift_typ.sdc, drm_demap_shift_fast.sdc
     - the constraints of each mode at each corner, written out from the block's SDC on the final database

The GDS is streamed from the final database itself rather than copied from the flow's GDS, so it holds the same cells as the netlists. In the first build of the views (run record "Hand-off views of the second ECO round") the flow's own GDS was older than its database and held 453 antenna diodes against the database's 490.

The Liberty models are written in one openroad session for each corner with only that corner's libraries loaded, because with several corners loaded the fast model takes the slow corner's clock-to-output and hides hold misses at the chip level. They are written from the corner's functional SDC without the driving cells of the inputs, whose delay the writer would count into every arc. The writer sets the SDC's derates and port loads aside, so the arcs carry no on-chip variation derate, and the chip applies its own to the block as to its cells. Every arc refers to the clock at the block's clock pin and includes the clock tree. An output's capacitance in the model is the wire inside the block, and its clock-to-output table is indexed by the whole net's capacitance, which the chip's timer forms from that pin capacitance and its own wire and loads. Read this way at 20 fF outside the block, the reference run's models gave the clock-to-output of four outputs (m_metric_tlast, m_metric_tdata[63], status_idle and s_cell_tready) within 6.7 ps of the block's own timing, which ``make views-timing`` takes flat from drm_demap_physical.v with its SPEF at each corner, without derate and with an ideal edge at the clock pin. The model was the earlier at every output, edge and corner, by 0.5 to 0.8 ps at s_cell_tready, 1.2 to 1.7 ps at status_idle, 2.9 to 4.3 ps at m_metric_tlast and 2.7 to 6.7 ps at m_metric_tdata[63], with both arrivals read to 1 fs.

The models have these limits:

- Each output has one clock-to-output arc, from its latest path, and each input's setup and hold are the largest over its paths.
- The reset pins carry a setup arc from the bound inside the block (see Resets), and the chip times the resets as asynchronous inputs.
- VDD and VSS appear as plain input pins, as the writer gives them.
- Shift mode is not modelled. test_mode and scan_en are held at 0, so they have no arcs. Scan at the chip level is timed flat, from either netlist with the SPEF and the shift SDC of the same corner.

The SPEF comes from one extraction with the kit's rules, which are nominal. As in sign-off, the slow corner takes their capacitance times 1.12 and the fast corner times 0.88. In the reference run's views the totals are 887.4, 792.3 and 697.2 pF over 53,272 nets, equal to sign-off's own extraction of the same database.

The SDC of each mode is the block's own, sourced on the final database and written out, so it needs none of the block's scripts. Its port delays count from the register nearest the mean clock arrival (``-reference_pin``), and both clocks are propagated. That register differs between corners, so each mode has an SDC for each corner, written in a session with only that corner's libraries and SPEF loaded, as sign-off chooses the register in its session of each mode and corner. The chip times the block one corner at a time, as the models already require, and every timer that takes constraints per analysis view can read the SDC of its corner. One SDC for every corner was the alternative, and it timed the ports at the fast corner up to 0.010 ns away from sign-off. The three SDCs of a mode differ only in their reference pins.

.. list-table::
   :header-rows: 1

   * - Corner
     - clk_core reference register
     - clk_fe reference register
   * - slow
     - u_cell_store.landing[2][0]$_DFF_P_/CLK, 2.446 ns
     - u_rst_fe.released$_DFF_PN0_/CLK, 1.647 ns
   * - typical
     - u_level.u_pos_xbar.skid_rank[8]$_DFF_P_/CLK, 1.566 ns
     - u_rst_fe.u_sync.stage[0]$_DFF_PN0_/CLK, 1.091 ns
   * - fast
     - u_level.u_pos_bank.g_bank[4].u_sram.write_address[5]$_DFF_P_/CLK, 1.069 ns
     - u_cell_fifo.u_sram.write_data[1]$_SDFFCE_PP0P_/CLK, 0.761 ns

The arrivals are taken midway between early and late, in functional and in shift mode alike. At the slow corner sign-off chose u_cell_store.buffer[0][16]$_DFFE_PP_/CLK for clk_core, whose arrival is the same to 1 fs, and every other register is sign-off's own.

Either netlist can be timed flat with the SPEF. drm_demap.v keeps the antenna diodes, so OpenSTA annotates every driver of both netlists fully. 754 drivers have no net in the SPEF, since nothing loads them (the tree's dummy loads and unused SRAM outputs), and drm_demap_physical.v adds its two supply ports to them.

``make views-timing`` times the views flat in OpenSTA, in one session for each corner, with the SPEF and SDC of that corner alone. It times drm_demap_physical.v in both modes and drm_demap.v in functional mode, and compares the worst setup slack at the slow corner and the worst hold slack at the fast corner with sign-off's report of the same database (VIEWS_SIGNOFF). It also compares each reference register's clock arrival with that of sign-off's register at every corner and mode, and the worst hold slack at the clk_core inputs and setup slack at the clk_core outputs at the fast corner with sign-off's. It fails on a difference of more than 1 ps, on a partly annotated driver of either netlist and on a timer warning. Timed this way, the reference run's views give the slacks that sign-off found on the same database.

.. list-table::
   :header-rows: 1

   * - Mode and check
     - drm_demap_physical.v
     - drm_demap.v
     - Sign-off
   * - functional, setup at the slow corner
     - +0.449 ns
     - +0.449 ns
     - +0.449 ns
   * - functional, hold at the fast corner (an address input of position bank 5)
     - +0.029 ns
     - +0.029 ns
     - +0.029 ns
   * - shift, setup at the slow corner (rst_core_n to a reset pin)
     - +4.615 ns
     - not timed
     - +4.615 ns
   * - shift, hold at the fast corner
     - +0.050 ns
     - not timed
     - +0.050 ns
   * - functional, hold at the clk_core inputs at the fast corner
     - +0.206 ns
     - not timed
     - +0.206 ns
   * - functional, setup at the clk_core outputs at the fast corner
     - +3.883 ns
     - not timed
     - +3.883 ns

``make views-timing-bad`` must fail on four sets of views: the slow SPEF in place of the fast one, drm_demap_physical.v without its antenna diodes, drm_demap.v without them, and the slow corner's SDCs in place of the fast ones. Without the diodes, either netlist leaves 41 drivers partly annotated, and drm_demap.v then reads hold -0.016 ns at the fast corner.

``make views`` ends with a check of the views against each other, which fails on a missing or empty view and on any of these:

- the netlists' ports unlike the LEF pins, the Liberty pins or the SPEF ports, a cell without a signal pin in drm_demap.v, or a cell with one that drm_demap.v lacks
- a LEF size other than the run's die, a core other than 2803.20 x 1867.32 um, or a pin off its floorplan edge or layer
- a model's library name or conditions unlike its corner, or its clock-to-output at any output not below the next slower model's
- SPEF totals out of the ratio of their corners
- an SDC's clocks, case analysis or names unlike its mode and the netlist, for each mode and corner
- a GDS whose extent, layers, vias or cell counts differ from the die and the physical netlist, or with shapes on TopVia2 or TopMetal2

``make views-check-bad`` plants five faults in copies of the views (a fast model with the slow delays, a LEF without s_dec_ready, an empty SPEF, a GDS without the technology's vias and a drm_demap.v without its antenna diodes), and the check must fail on each.

Outline and pins
----------------

The die is 2823.36 x 1890.00 um with its origin at the lower left corner, and the core is 2803.20 x 1867.32 um from (10.08, 11.34) um. The floorplan script gives each group of pins a window on its edge. The pin placer placed each group within its window on a placed base revision, and the floorplan of either revision places every signal pin where that placement put it (flow/pin_plan.tcl), so both revisions have the same pins. Every signal pin is a rectangle 0.20 um wide that reaches 0.72 um in from the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Window (floorplan)
     - Pins (final run)
   * - west
     - s_cell\_
     - Metal3
     - y from 642.04 to 738.14 um
     - y from 642.18 to 671.58 um
   * - east
     - m_metric\_, s_dec\_
     - Metal3
     - y from 642.04 to 1247.96 um
     - y from 642.18 to 918.54 um
   * - north
     - clk_core, clk_fe, rst_core_n, rst_fe_n, scan_en, test_mode, scan_in, scan_out, status\_
     - Metal2
     - x from 1593.04 to 2024.80 um
     - x from 1593.12 to 2024.16 um

The east pins face the Viterbi decoder. Within the north window, clk_fe stands at x = 1600.80 um and clk_core at 1832.16 um. The LEF gives every pin's place. The pins of the final run span the same ranges as those of the mended run, and sign-off's frozen check passed on the final revision's pins and outline against the base revision's floorplan, which release 1.0.1 builds from this tree (make base-floorplan) bit for bit as before.

Supply and power grid
---------------------

The supply pins are the TopMetal1 straps of the block's grid, 37 for VDD and 37 for VSS. They are 4.0 um wide, 75.6 um apart for each net with the two nets alternating, and run the full height of the die from the south edge to the north edge. The first VSS strap is at x = 28.08 um and the first VDD strap at 65.88 um. TopMetal1 also carries the grid across the SRAMs, which joins their Metal4 supply pins through Metal5 straps. The block uses no TopVia2 or TopMetal2, so TopMetal2 is left free for the chip, and the views check holds the LEF and the GDS to that.

The static IR drop budget is 3% on each rail, shared between the block and the chip, since their drops add. Sign-off measured the block's own drop in release 1.2's final layout (run record "Release 1.2, final revision") as 0.056% (0.669 mV) on VSS and 0.057% (0.684 mV) on VDD at the workload's power of 63.33 mW (0.081% and 0.066% at 68.43 mW in the first final run), with every TopMetal1 strap held at the supply along its whole length. The chip's grid must therefore feed every strap along its length, for example by TopMetal2 straps across them with vias at each crossing, and keep its own drop to the straps within the rest of the 3%.

Power
-----

Power is measured by the project's idle power script (``make idle-power``) and split by clock branch with ``make power-budget``, both on the final database of release 1.1's final revision (run record "Release 1.1, final revision, third run: detours routed again"). Release 1.2's rows come from ``make idle-power`` in ``make signoff`` on its final database (run record "Release 1.2, final revision"); ``make power-budget`` was not run on it, so the branch table below stays release 1.1's. The scripts take the typical corner, the final netlist with the flow's extraction and the testbench's activity in two windows: full load, the processing window of the workload run (835,183 to 1,380,305 ns), and idle, both clocks running and no frame in process (522 to 1,465,973 ns of the idle run). The clock tree holds the buffers, delay cells and clock gates of both clocks, the registers are the flip-flops, and the logic is every other standard cell, the hold delay cells included.

.. list-table::
   :header-rows: 1

   * - Window and release
     - Clock tree
     - Registers
     - Logic
     - Standard cells
     - SRAMs
     - Total
   * - full load, release 1.0.1
     - 23.143 mW
     - 13.821 mW
     - 5.939 mW
     - 42.904 mW
     - 25.242 mW
     - 68.145 mW
   * - full load, release 1.1
     - 18.570 mW
     - 13.721 mW
     - 6.027 mW
     - 38.318 mW
     - 25.242 mW
     - 63.559 mW
   * - full load, release 1.2
     - 18.324 mW
     - 13.699 mW
     - 5.773 mW
     - 37.796 mW
     - 25.242 mW
     - 63.038 mW
   * - idle, release 1.0.1
     - 2.137 mW
     - 0.485 mW
     - 0.005 mW
     - 2.628 mW
     - 0.051 mW
     - 2.679 mW
   * - idle, release 1.1
     - 0.792 mW
     - 0.208 mW
     - 0.006 mW
     - 1.005 mW
     - 0.051 mW
     - 1.056 mW
   * - idle, release 1.2
     - 0.708 mW
     - 0.208 mW
     - 0.005 mW
     - 0.922 mW
     - 0.051 mW
     - 0.973 mW

Idle standard-cell power is 2.4% of full load in release 1.2 (2.6% in release 1.1), within the specification's 15%, and 0.922 mW meets release 1.1's target of 1.0 mW, which release 1.1 missed at 1.005 mW. In release 1.1 frame_ctrl and cell_perm sit behind a root gate that closes while the block is drained, so that only the trunk, the running branch (the FIFO's read side with its synchronizers and the core reset synchronizer) and clk_fe keep switching at idle. At full load the clock tree is built from sg13g2_buf_8 below the regional buffers, without the tree builder's dummy loads.

.. list-table::
   :header-rows: 1

   * - Branch (``make power-budget``)
     - Idle, 1.0.1
     - Idle, 1.1
     - Full load, 1.0.1
     - Full load, 1.1
   * - hub and trunk
     - 0.075 mW
     - 0.075 mW
     - 0.075 mW
     - 0.075 mW
   * - running branch: tree, balancing cells and registers
     - 2.390 mW
     - 0.801 mW
     - 2.423 mW
     - 0.818 mW
   * - control branch (frame_ctrl, cell_perm)
     - on the running branch
     - 0.003 mW
     - on the running branch
     - 0.940 mW
   * - bank, lanes, store, reencoder and stream branches
     - 0.014 mW
     - 0.014 mW
     - 34.317 mW
     - 30.342 mW
   * - clk_fe
     - 0.143 mW
     - 0.108 mW
     - 0.150 mW
     - 0.114 mW
   * - logic outside the branches
     - 0.006 mW
     - 0.006 mW
     - 5.939 mW
     - 6.027 mW

The block is busy for under 1% of each 400 ms frame. At a busy fraction b the frame's average power is (1 - b) x P_idle + b x P_full. At b = 0.01 and with the SRAMs included that is 0.99 x 1.056 + 0.01 x 63.559 = 1.681 mW in release 1.1 (1.676 mW in its first run and 1.681 mW in its second), against 0.99 x 2.679 + 0.01 x 68.145 = 3.333 mW in release 1.0.1. Sign-off's power check over the workload window is given in the run record. The base revision of release 1.1 was not built to the end, so it has no final power figure. On its routed database before the ECO stage (run record "Release 1.1, base revision", Figures of the routed database before the ECO stage) the same scripts give 0.919 mW idle and 35.859 mW at full load, and 0.99 x 0.970 + 0.01 x 58.635 = 1.547 mW over a frame, against 3.080 mW in release 1.0.1.

Clocks
------

clk_core runs at 11.111 ns (90 MHz) and clk_fe at 40.690 ns (24.576 MHz). They are asynchronous to each other, and every crossing between them is inside the block. Both pins are on the north edge, and each clock has its own tree in the block. clk_core's insertion delay is limited to 3.0 ns and its skew to 0.6 ns at every corner, so that the Viterbi decoder can balance its tree against the block's.

.. list-table::
   :header-rows: 1

   * - Clock and corner
     - Latest sink (release 1.1)
     - Earliest sink (release 1.1)
     - Skew (release 1.1)
     - Mean at port registers (release 1.1)
     - Model clock tree, least and most (release 1.0.1's views)
   * - clk_core, slow
     - 2.815 ns
     - 2.406 ns
     - 0.409 ns
     - 2.590 ns
     - 2.096 and 2.571 ns
   * - clk_core, typical
     - not measured
     - not measured
     - not measured
     - not measured
     - 1.337 and 1.667 ns
   * - clk_core, fast
     - 1.296 ns
     - 1.091 ns
     - 0.205 ns
     - 1.189 ns
     - 0.916 and 1.163 ns
   * - clk_fe, slow
     - 1.863 ns
     - 1.416 ns
     - 0.447 ns
     - 1.803 ns
     - 0.925 and 1.360 ns
   * - clk_fe, typical
     - not measured
     - not measured
     - not measured
     - not measured
     - 0.667 and 0.941 ns
   * - clk_fe, fast
     - 0.982 ns
     - 0.799 ns
     - 0.182 ns
     - 0.960 ns
     - 0.502 and 0.682 ns

The first four columns come from the project's clock report, which reads late rising arrivals from the clock pin to every sink, SRAM clock pins included, with the functional SDC's 5% derate and the flow's nominal extraction. The model column gives the min_clock_tree_path and max_clock_tree_path arcs of release 1.0.1's models (the reference run's views), without derate and with each corner's scaled extraction.

The release 1.1 columns come from its third run's final database (run record "Release 1.1, final revision, third run: detours routed again"), whose clock tree and ECO stage are the second run's. clk_core meets its insertion and skew limits at both corners. At the slow corner the latest sink is a read word register of the level datapath and the earliest a write data register of position store 3. The ECO stage's rule (specification, SRAM clock lead) holds, but in the second run, whose ECO stage this run keeps, it delayed the SRAM clock pins twice, so that they arrive up to 0.177 ns after the mean of the registers at their ports and at most 0.033 ns before it at the slow corner (-0.081 to +0.007 ns at the fast corner; ``make sram-lead``), against a lead of 0.142 to 0.284 ns in release 1.1's first run. Every SRAM path meets setup and hold at both corners; the least margins are store 2's read data (+0.237 ns of setup at the slow corner, the block's worst setup path) and bank 7's mask inputs (+0.058 ns of hold at the slow corner). The port budgets count from the mean arrival at the block's port registers, so the Viterbi decoder's registers on the m_metric\_ and s_dec\_ ports should be clocked near that mean: 2.590 ns after the block's clk_core pin at the slow corner and 1.189 ns at the fast corner in release 1.1, against 2.517 and 1.162 ns in release 1.0.1. The move of 0.073 and 0.027 ns is within the 0.10 ns set for release 1.1, so it is not stated as an interface change. The port registers of clk_core spread 0.091 ns from their mean at the slow corner, within the specification's 0.25 ns. The model column still gives release 1.0.1's views. Release 1.1's views were built by its ``make signoff``, and their figures have not been read into this table. In release 1.2's final layout (run record "Release 1.2, final revision", ``make clock-report`` and ``make sram-lead`` in its ``make signoff``) clk_core's insertion delay is 2.761 ns and its skew 0.522 ns at the slow corner (1.271 and 0.255 ns at the fast corner), the mean at the port registers 2.596 and 1.191 ns, within 0.10 ns of release 1.0.1's, with a spread of 0.150 ns at the slow corner, and the SRAM clock pins lead the registers at their ports by 0.271 to 0.379 ns at the slow corner and 0.106 to 0.155 ns at the fast corner; the least hold margin into an SRAM is +0.050 ns at the fast corner and the least read setup margin +0.970 ns (store 2's read data, slow corner). The table's columns have not been rewritten with these figures.

Port timing
-----------

The block's SDC sets these delays outside each port. They are the budgets that the chip must meet, and they count from the mean clock arrival at the block's port registers. Inputs are driven by an sg13g2_buf_4 and outputs see 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - s_cell_tvalid, s_cell_tdata, s_cell_tuser, s_cell_tlast
     - clk_fe
     - 20.0 and 0 ns
     -
   * - s_cell_tready
     - clk_fe
     -
     - 20.0 and 0 ns
   * - m_metric_tready, s_dec_valid, s_dec_data, s_dec_last
     - clk_core
     - 4.4 and 0 ns
     -
   * - m_metric_tvalid, m_metric_tdata, m_metric_tlast, m_metric_tuser, s_dec_ready
     - clk_core
     -
     - 4.4 and 0 ns
   * - status_busy, status_frame_done, status_error, status_idle
     - clk_core
     -
     - 6.1 and 0 ns
   * - scan_in[0]
     - clk_fe
     - 20.0 and 0 ns in shift mode, 5.5 and 0 ns in functional mode
     -
   * - scan_out[0]
     - clk_fe
     -
     - 20.0 and 0 ns in shift mode, 5.5 and 0 ns in functional mode
   * - scan_in[7:1]
     - clk_core
     - 20.0 and 0 ns in shift mode, 5.5 and 0 ns in functional mode
     -
   * - scan_out[7:1]
     - clk_core
     -
     - 20.0 and 0 ns in shift mode, 5.5 and 0 ns in functional mode
   * - rst_core_n, rst_fe_n
     - none
     - asynchronous (see Resets)
     -
   * - scan_en, test_mode
     - none
     - held by case analysis in each mode
     -

The block as built gives these figures at its pins, read from the reference run's models. Clock-to-output is quoted at 20 fF outside the block, as the range over a group's bits of each bit's later edge. Setup and hold are the largest over a group's bits and edges. All refer to the clock at the block's pin.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clock
     - Clock-to-output, slow
     - Typical
     - Fast
   * - m_metric_tdata
     - clk_core
     - 3.262 to 5.753 ns
     - 2.056 to 3.520 ns
     - 1.376 to 2.248 ns
   * - m_metric_tvalid
     - clk_core
     - 4.282 ns
     - 2.664 ns
     - 1.767 ns
   * - m_metric_tlast
     - clk_core
     - 3.679 ns
     - 2.302 ns
     - 1.522 ns
   * - m_metric_tuser
     - clk_core
     - 3.280 to 4.201 ns
     - 2.068 to 2.607 ns
     - 1.384 to 1.700 ns
   * - s_dec_ready
     - clk_core
     - 3.509 ns
     - 2.211 ns
     - 1.484 ns
   * - status\_
     - clk_core
     - 3.914 to 4.458 ns
     - 2.429 to 2.743 ns
     - 1.597 to 1.790 ns
   * - s_cell_tready
     - clk_fe
     - 8.905 ns
     - 5.515 ns
     - 3.643 ns
   * - scan_out
     - clk_core, and clk_fe for scan_out[0]
     - 3.305 to 4.641 ns
     - 2.066 to 2.922 ns
     - 1.375 to 1.938 ns

.. list-table::
   :header-rows: 1

   * - Inputs
     - Clock
     - Setup, slow, typical, fast
     - Hold, slow, typical, fast
   * - m_metric_tready
     - clk_core
     - 2.716, 1.464, 0.801 ns
     - 1.104, 0.753, 0.556 ns
   * - s_dec_valid
     - clk_core
     - 0.887, 0.403, 0.146 ns
     - 0.665, 0.534, 0.428 ns
   * - s_dec_data
     - clk_core
     - -0.310, -0.307, -0.285 ns
     - 1.385, 0.935, 0.679 ns
   * - s_dec_last
     - clk_core
     - -0.911, -0.599, -0.428 ns
     - 1.483, 0.945, 0.660 ns
   * - s_cell_tvalid
     - clk_fe
     - 2.335, 1.261, 0.726 ns
     - -1.722, -0.926, -0.523 ns
   * - s_cell_tdata
     - clk_fe
     - 4.888, 2.776, 1.674 ns
     - -1.633, -0.874, -0.505 ns
   * - s_cell_tuser
     - clk_fe
     - 4.692, 2.695, 1.614 ns
     - -2.366, -1.312, -0.769 ns
   * - s_cell_tlast
     - clk_fe
     - 2.765, 1.557, 0.912 ns
     - -2.482, -1.387, -0.843 ns
   * - scan_in[7:1]
     - clk_core
     - -0.290, -0.303, -0.318 ns
     - 1.413, 0.919, 0.635 ns
   * - scan_in[0]
     - clk_fe
     - 2.494, 1.375, 0.794 ns
     - -2.167, -1.164, -0.673 ns

The hold figures of the clk_core inputs from the decoder (up to 1.483 ns at the slow corner) come from the block's clock tree. The decoder's data must stay at the pins that long after the edge at the block's clk_core pin, which a decoder clocked near the block's mean port-register arrival gives. Sign-off of the final run timed every port against its budget and found no slack miss.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion and release
     - Minimum length
   * - rst_core_n
     - clk_core
     - asserted asynchronously, released through a two-stage synchronizer on clk_core
     - 8 clk_fe cycles (326 ns), both clocks running
   * - rst_fe_n
     - clk_fe
     - asserted asynchronously, released through a two-stage synchronizer on clk_fe
     - 8 clk_fe cycles (326 ns), both clocks running

Each side holds a flag of the other side's reset, and the rst_core_n pin also clears the clk_fe side's flag at once, so s_cell_tready is low while the core is in reset. The outcome of each reset alone and of both is given in the interface chapter, section Resets. After rst_core_n rises, m_metric_tvalid and s_dec_ready stay low for at least 2 clk_core cycles. s_cell_tready rises within 6 clk_fe cycles after the later of the two releases. The Viterbi decoder must share rst_core_n, because a core reset in the middle of a metric stream leaves the decoder's packet open.

Inside the block each reset pin's paths are bounded to 11.111 ns and have no hold check, so the chip drives the resets as asynchronous signals and needs no timing relation to either clock. In test mode (test_mode = 1) both resets bypass the synchronizers and act straight from the pins.

Scan and test mode
------------------

Every flip-flop is a scan flip-flop on one of eight chains, each in one clock domain, from scan_in[k] to scan_out[k]. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops (final run)
   * - 0
     - clk_fe
     - 91
   * - 1, 3, 5 and 7
     - clk_core
     - 977 each
   * - 2, 4 and 6
     - clk_core
     - 976 each

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - test_mode
     - scan_en
   * - functional
     - clk_core 11.111 ns, clk_fe 40.690 ns
     - 0
     - 0
   * - shift
     - both 50.0 ns (20 MHz)
     - 1
     - 1

The chip drives test_mode = 1 for the whole test and scan_en = 1 during shift. test_mode disables every SRAM and bypasses the reset synchronizers, and scan_en drives the test enable of every clock gate. The SRAMs' BIST ports are tied off inside the block. In shift mode every scan port has 20 ns in and out. In the final run the project's scan simulation shifted a pattern through all eight chains of the final netlist (6,927 flip-flops) in 2,154 cycles.

Final revision
--------------

The final revision adds iterative multistage decoding in the same outline, pins, ports and reset lengths. Bits 19:17 of beat 0 of the configuration packet give the number of iterations I, from 0 to 7 (interface chapter, sections Configuration packet and Final revision). The base revision reads the field and ignores it. With I = 0 in every packet the final revision behaves as the base revision cycle for cycle at every output in functional mode, so the chip can take the final revision in place of the base one with the field at zero. A frame with I iterations has P = L + I (L - 1) passes, which the Viterbi decoder must count (see Viterbi decoder). The figures of these notes are the final revision's, from its run from a clean checkout and the views that ``make signoff`` built there.

Viterbi decoder
---------------

The block sends no frame number and no configuration with its metrics. m_metric_tuser carries only the level and the fill of a beat, and the pins are final, so it cannot be widened. The decoder therefore takes the configuration of every frame that the block outputs (N, N1, the code rates and, in the final revision, I) from the software that builds the configuration packets, in the order in which the block completes frames: at depth 1 every good frame in order of arrival, and at depth 5 deinterleaved frame o with the packet of received frame o, once received frame o + 4 has ended, with no output for the four frames after a store restart. Since the level tag repeats within a frame, the decoder finds the first pass of each frame by counting the P = L + I (L - 1) passes of the frame before it. It ends every pass with s_dec_last on the beat that completes the pass's M bits. In a frame with I = 0 a missing s_dec_last makes the block discard beats up to the next s_dec_last before it begins the next pass.

A dropped frame sends no beat, so the metric and decoded-bit ports show the decoder nothing of it. Every framing error and every clk_fe reset drops frames and raises status_error, and a change of N, N1, constellation, robustness mode or depth restarts the store without an error, which the software sees in its own packets. status_error also rises on an s_dec_last error, which drops nothing, and the software cannot tell the causes apart. After status_error the only frame from before the error that can still be output is the one in process, which runs to its end. Which later frames are lost depends on the beat that the error hit, which the ports do not show. The software therefore recovers by holding the demodulator at a frame boundary, waiting for status_idle, and asserting rst_core_n, which resets the decoder as well. Both then start with an empty list of frames from the next packet, and status_error is clear. The chip may also route status_busy to the decoder, since it rises before the first metric beat of every frame and is low between frames. The decoder can then mark each frame's start without counting passes, but it still needs the configuration list from the software.

Requirements on the chip
------------------------

- The Viterbi decoder must share rst_core_n, and its registers on the m_metric\_ and s_dec\_ ports should be clocked near the block's mean port-register arrival.
- Both clocks must run during either reset, and each reset must last at least 8 clk_fe cycles (326 ns).
- The demodulator sends a configuration packet before every frame. The software that builds the packet must choose N1 so that 2 N1 is a whole number of puncturing periods of every level's part A rate, as the standard requires. The block does not check this.
- status_error is sticky and is cleared only by a packet with the clear bit set. status_frame_done and status_busy are levels.
- TopMetal2 is left to the chip. The chip's grid feeds every TopMetal1 strap of the block along its length and keeps its own drop within the 3% budget less the block's share.
- In test mode the chip drives test_mode = 1 for the whole test, and scan_en during shift.
- The chip times the block with the model of each corner in a session of its own, and applies its own on-chip variation derate to the block's arcs. Flat timing of the block uses either netlist with the SPEF and the SDC of the same corner.
