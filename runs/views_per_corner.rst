Hand-off views with the antenna diodes and an SDC per corner
============================================================

The views of the final revision built again from the final database of ``make signoff`` from a clean checkout of
commit 921754d (run record "make signoff of the final revision with the base revision as reference"), with the views
scripts of commit d5de993. The work folder's results linked to that run's, its layout technology and floorplan
outline were copied, and VIEWS_SIGNOFF named that run's sign-off report, so no stage of the flow and no sign-off ran
again. At two threads ``make views`` took 3 min, ``make views-check-bad`` 34 s, ``make views-timing`` 4 min and
``make views-timing-bad`` 16 min. Every target passed, and each bad target failed on every one of its faults.

Logical netlist
---------------

The views wrote drm_demap.v without every physical cell, the 514 antenna diodes (sg13g2_antennanp) among them. The
SPEF comes from the database, which has them, so 294 nets have nodes on diode pins that drm_demap.v lacks. Timed from
drm_demap.v, OpenSTA warned 2,815 times at each corner (``Warning 1648: ... instance ANTENNA_5:A not found.``), left
41 drivers partly annotated, and read hold -0.016 ns at the fast corner at bank 4's B_DIN[2].

drm_demap.v now leaves out only the cells without a signal pin, which are the fill cells in this layout, and keeps the
diodes. The views check fails on a cell without a signal pin in drm_demap.v and on a cell with one that drm_demap.v
lacks, and ``make views-timing`` fails on a partly annotated driver or a timer warning of either netlist, and on
drm_demap.v's functional slacks more than 1 ps from sign-off's. Both netlists leave the same 754 drivers unannotated,
the tree's dummy loads and unused SRAM outputs, which load nothing and have no SPEF net. drm_demap_physical.v adds
its VDD and VSS ports to them.

Reference registers
-------------------

The views' SDC of each mode was written once, in a session with the slow corner's libraries and SPEF, so its port
delays counted from the registers that the block's SDC chose at the slow corner. Sign-off chooses them again in its
session of each mode and corner. Each mode now has an SDC for each corner, written in a session with only that
corner's libraries and SPEF, and each model is written from its corner's functional SDC. The models came out the same as
before, byte for byte.

A chip team times the block one corner at a time, as the models already need, and a timer that takes constraints
per analysis view (one session a corner, or a constraint mode per corner) reads the SDC of its corner without change.
The three SDCs of a mode differ only in their reference pins. Keeping one SDC and stating the offset in the
integration notes would have left the chip's flat port timing up to 0.010 ns away from sign-off's at the fast corner,
so the SDC per corner was chosen.

At the slow corner the views chose u_cell_store.landing[2][0] for clk_core where sign-off chose
u_cell_store.buffer[0][16]. Both arrive at 2.446344 ns, and every other register is sign-off's own.

Liberty models
--------------

flow/views_model.tcl reads only the libraries of its corner in each session, and was left as it was. ``make
views-check-bad`` still fails on a fast model with the slow model's delays, with "MISS drm_demap_fast.lib:
clock-to-output not below the typ model's at 84 of 84 outputs".

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (views of the same database, run record "make signoff of the final revision with the base revision as reference")
     - After
     - Sign-off
   * - drm_demap.v, partly annotated drivers at each corner
     - 41
     - 0
     -
   * - drm_demap.v, timer warnings at each corner
     - 2,815
     - 0
     -
   * - drm_demap.v, functional setup at the slow corner
     - +0.466640 ns
     - +0.448521 ns
     - +0.448523 ns
   * - drm_demap.v, functional hold at the fast corner
     - -0.016199 ns
     - +0.029112 ns
     - +0.029112 ns
   * - clk_core reference register at the fast corner
     - 1.059144 ns, 0.010258 ns early
     - 1.069402 ns
     - 1.069402 ns
   * - clk_fe reference register at the fast corner
     - 0.769499 ns, 0.008672 ns late
     - 0.760827 ns
     - 0.760827 ns
   * - hold at the clk_core inputs at the fast corner
     - +0.196252 ns
     - +0.205998 ns
     - +0.205997 ns
   * - setup at the clk_core outputs at the fast corner
     - +3.871916 ns
     - +3.882687 ns
     - +3.882687 ns

drm_demap_physical.v gave sign-off's slacks before and after: functional setup +0.448521 ns at the slow corner and
hold +0.029112 ns at the fast corner, shift setup +4.614609 ns and hold +0.049566 ns. The reference registers'
arrivals equal sign-off's to 1 fs at every corner in both modes.

Bad cases
---------

.. list-table::
   :header-rows: 1

   * - Target and fault
     - Line that fails it
   * - views-check-bad, drm_demap.v without its diodes
     - MISS drm_demap.v: lacks 514 cells with a signal pin that drm_demap_physical.v has ({'sg13g2_antennanp': 514})
   * - views-timing-bad, the slow SPEF as the fast one
     - MISS flat func hold at fast: +0.034597 ns differs from sign-off's +0.029112 ns by more than 0.001 ns
   * - views-timing-bad, drm_demap_physical.v without its diodes
     - MISS drm_demap_physical.v physical_func at slow: 41 drivers partly annotated
   * - views-timing-bad, drm_demap.v without its diodes
     - MISS drm_demap.v logical_func at slow: 41 drivers partly annotated
   * - views-timing-bad, the slow corner's SDCs as the fast ones
     - MISS reference register of clk_core in func at fast: the views' u_cell_store.landing[2][0]$_DFF_P_/CLK at 1.059144 ns, sign-off's u_level.u_pos_bank.g_bank[4].u_sram.write_address[5]$_DFF_P_/CLK at 1.069402 ns, the views' 0.010258 ns earlier

The other four faults of views-check-bad failed as before.

Not run
-------

DRC and LVS were not run on the views' GDS, and ``make signoff`` was not run as a whole. drm_demap.v was timed in
functional mode alone. The typical corner's slacks were not compared with sign-off's, only its reference registers.
