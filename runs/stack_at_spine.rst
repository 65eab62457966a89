South stack against the spine
=============================

The fifth arrangement of the macros, from commit 92c588a, and the runs that decided it. The run is `make eco` in a
clean work folder on that commit and c2df682 (synthesis reused from the same RTL), with 8 threads up to global
routing and 12 in detailed routing.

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
