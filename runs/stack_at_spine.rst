South stack against the spine
=============================

The fifth arrangement of the macros, from commit 92c588a, and the runs that decided it. The figures below come from
`make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` in an empty work folder on commit ac56af7 (with the ECO changes of
the next two commits), unless a line names another run. An earlier run of the same stages on commits 92c588a and
c2df682, with 8 threads up to global routing, gave the same global route and the same detailed routing passes.

.. image:: images/stack_at_spine.png
   :width: 600

The picture is the database after the clock tree (4_cts.odb) of this run.

Why the arrangement changed
---------------------------

Detailed routing of the hub tree's database (runs/clock_tree_spokes.rst) was stopped after its fourth optimization
pass with 12,718 violations. Its last report (5_route_drc.rpt-5.rpt, 10,825 markers) was read by place and type:

.. list-table::
   :header-rows: 1

   * - Type and layer
     - Markers
   * - Short, Metal5
     - 8,062
   * - Short, Metal4
     - 1,919
   * - Spacing, Metal4
     - 483
   * - Spacing, Metal5
     - 178
   * - Cut spacing, Via4
     - 132
   * - other
     - 51

10,447 of the 10,825 markers lay in the box x 0 to 600 um, y 0 to 400 um: Metal5 shorts between signal nets over
the FIFO (y 40 to 140 um) and over bank 6 (y 220 to 380 um), and Metal4 shorts against the SRAMs' supply pins
beside them. The global router's overflow map of the same database had its Metal4 and Metal5 overflow in the same
box. The inner channel between the FIFO and bank 6 held 2,402 cells over 46,216 um2, 76% of its area, among them
588 delay cells of clk_fe's hold repair and the tie cells of both macros' BIST and mask pins. Its only way out was
over the store beside the stack: tie cells stood 300 to 400 um from their pins, and nets such as the tie of
FIFO pin A_BIST_BM[7] were given guides out to x = 1,570 um and back.

The store that stood between the stack and the spine now stands at the west edge, and the stack of the FIFO and
banks 6 and 7 stands against the spine, so that the inner channel opens onto the spine at its east end and onto
the 60 um gap beside the store at its west end. The s_cell\_ pins moved to the west edge of the lower channel,
which runs straight to the spine. The spine, the band and the north tier are unchanged. The floorplan check now
asks that the FIFO stand against the macro-free column that holds the spine.

Global routing
--------------

flow/global_route_stage.tcl now also repairs design and timing on the global route's parasitics and reroutes the
nets that the repair touched.

.. list-table::
   :header-rows: 1

   * - Database
     - Overflow after 30 iterations
     - Setup WNS before repair
     - Hold WNS before repair
   * - hub tree, stack at the west edge (runs/clock_tree_spokes.rst)
     - 5,533 (Metal4 3,656, Metal5 1,258, Metal3 453)
     - -4.32 ns
     - -0.43 ns
   * - stack against the spine
     - 866 (Metal4 756, Metal5 69, Metal2 26, Metal3 14)
     - +0.11 ns
     - -0.31 ns

Nothing overflows at the south stack any more. The Metal4 overflow that remains lies inside the macro outlines next
to their pin edges, up to 60 um in: under the north stores (y 1,245 to 1,310 um), in bank row 0 (y 1,137 to
1,174 um), in the band's lower row (y 741 to 800 um) and at the tops of the south tier (y 597 to 662 um). The
router's grid gives those gcells a little Metal4 capacity and it routes pin escapes vertically into them. Repair
added 73 buffers for slew, fanout and capacitance and 2 hold buffers, and left setup at +0.08 ns and hold at
-0.00 ns with the flow constraints (RSZ-0064: a few hold checks not repaired within the 0.05 ns margin).

The clock tree on this placement passes the project's clock report at both corners (make clock-report on
4_cts.odb, placement estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - clk_core insertion (limit 3.0 ns)
     - 2.823 ns
     - 1.477 ns
   * - clk_core skew (limit 0.6 ns)
     - 0.518 ns
     - 0.315 ns
   * - clk_core port register spread (limit 0.25 ns)
     - 0.061 ns
     - 0.109 ns
   * - SRAM clock lead
     - 0.304 to 0.410 ns
     - 0.127 to 0.200 ns
   * - clk_fe insertion and skew
     - 1.992 / 0.369 ns
     - 1.208 / 0.194 ns

The tree's repair inserted 929 hold buffers and left no setup miss with the flow constraints.

What holds the overflow
-----------------------

Every overflowing gcell in the final congestion report lies inside a macro outline, up to 60 um from its pin edge,
and reads capacity 0 and usage 1 on a vertical edge: one net climbs through a macro where Metal2 to Metal4 are
blocked. A region adjustment that took Metal2 to Metal4 capacity off the macro interiors (commit ac56af7) changed
no figure of the global route (866 tracks, the same on every layer, 5,480,611 um of wire), since those edges had no
capacity to take. It was removed again.

The route guides (route.guide of this run) were counted across vertical lines through the channels, between the
band and the north stores (y 1,100 to 1,330 um, the upper channel and the macro rows beside it) and between the
south tier and the band (y 560 to 820 um, the lower channel):

.. list-table::
   :header-rows: 1

   * - Line
     - Nets across the upper channel
     - Nets across the lower channel
   * - x = 400 um
     - 256
     - 347
   * - x = 1,000 um
     - 277
     - 322
   * - x = 1,300 um
     - 334
     - 340
   * - x = 2,300 um
     - (not counted)
     - 355

A 70 um channel holds about 167 tracks on each horizontal layer; after the layer adjustments (Metal1 0.8,
Metal3 0.45, Metal5 0.1) about 275 east-west tracks remain. Metal5 over a macro is open, but a net can reach it
only from a vertical layer beside the macro: from a gap between macros or from the spine. The west north stores
stand 10 um apart and the west bank columns 60 um apart, so the nets that do not fit in the channel take the short
way up through the macro's blocked edge instead. Detailed routing then has no legal path for them: its violations
sit at the same pin edges (below).

The cells in the channels were counted on 4_cts.odb: the upper channel west of the pin window (x 10 to 1,589 um)
holds 2,906 cells on 49% of its area (755 tielo, 321 tiehi, 426 scan flip-flops of the macro interfaces), the lower
channel west of the spine 3,440 cells on 64%.

Pin access of banks 6 and 7
---------------------------

Detailed routing's pin access reported DRT-0418 (no pins on routing grid) for 152 pins of bank 6 and 152 of bank 7,
and for no other macro. The SRAM's shallowest pins reach 0.26 um in from its edge, and the Metal3 tracks run every
0.42 um from the die origin: bank 6's pin strip (y 232.31 to 232.57 um) and bank 7's (y 671.59 to 671.85 um) hold no
track. Commit cab23b6 raises the pair by 0.15 um, to the first place where both strips hold a track, and the
floorplan generator stops on any macro whose pins miss the tracks (its test, pin_strip_on_track, returns false for
this run's places of banks 6 and 7, and true for every macro of commit cab23b6). The release run on that commit
reported no DRT-0418.

Detailed routing
----------------

Detailed routing (12 threads) of this run's global route, violations after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - Violations
     - 24,048
     - 7,650
     - 6,983
     - 2,364
     - 1,975
     - 1,842
     - 1,735
     - 1,664
     - 1,573
     - 1,480
     - 1,363
     - 1,303

The earlier run on commits 92c588a and c2df682 gave the same counts pass for pass. The twelfth pass ran on one
thread for over 15 minutes at 40% with 1,286 violations, and the run was stopped there, since the release run on
commit cab23b6 needed the cores. In the earlier run's fifth-pass report (1,842 markers), 1,168 were Metal5 shorts
between signal nets and 513 Metal4 shorts against VDD and VSS, in the channels at y 600 to 800 um and 1,100 to
1,310 um: the places where global routing sent nets through the macros' blocked edges.
