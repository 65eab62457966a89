Pin-edge strips for the final revision
======================================

The final revision's first global route on the flow of the pocket run, with the pin plan and the ECO stage of
3a41b4b, ended at 130 tracks of overflow, against 16 for the base revision on the same flow. It ran as ``make
final-flow FINAL_STAGE=global-route NUM_CORES=6`` on the patched copy of the RTL, the way runs/final_trial.rst did.
117 of the 130 tracks were on Metal4, in gcells at the pin edges on both sides of the lower channel (stores 3 and 4
below it, banks 3, 4 and 5 above it) and at the upper channel's pin edges west of the spine. The rows in front of
the pins held the port registers and their fanout.

.. image:: images/congestion_final_edges_none.png
   :width: 600

Global routing congestion of the final revision without the strips (scripts/congestion_map.py), 130 tracks.

Each macro's pin edge got a partial placement blockage beyond its 4 um halo, over the macro's width. The floorplan
script writes the strips next to the pocket box, flow/macro_place.tcl sets them for global placement, and
flow/supply_connect.tcl removes them with the pocket's before detailed placement. Four depths and densities ran to
the end of global routing, with the final revision's RTL in rtl/ at commit 7100244, the depth taken from the
environment and the density from the make line (``make global-route NUM_CORES=4``). The last three reused the second's
synthesis.

.. list-table::
   :header-rows: 1

   * - Strip depth, density
     - Overflow (Metal2, Metal3, Metal4, Metal5)
     - Wire length (um)
     - Setup, hold after repair at global route (ns)
   * - none
     - 130 (5, 0, 117, 8)
     - 5,422,334
     - +0.50, +0.05
   * - 12 um, 50%
     - 76 (2, 1, 71, 2)
     - 5,183,676
     - +0.40, +0.02
   * - 20 um, 40%
     - 13 (0, 0, 13, 0)
     - 5,232,693
     - +0.60, -0.02
   * - 20 um, 25%
     - 552 (5, 7, 464, 76)
     - 5,669,524
     - -0.26, -0.22
   * - 28 um, 40%
     - 65 (1, 1, 54, 9)
     - 5,551,416
     - -0.04, -0.01

At 25% or over 28 um the cells pushed out of the strips filled the channel centres, the wire grew by 5 to 8%, and
the overflow rose again. The figures are not monotonic in either setting, so the placement's response to the strips
is partly chance, and 13 tracks is the figure of one placement, not a margin. At 20 um and 40% the lower channel
is clear, and the 13 tracks left are at the upper channel's east end, where the base revision's 16 lie.

.. image:: images/congestion_final_edges.png
   :width: 600

Global routing congestion of the final revision with 20 um strips at 40%, 13 tracks.

The flow keeps 20 um and 40% (commit dc9540e). The base revision was tagged on the flow before the strips and
rebuilds from its tag with that flow.
