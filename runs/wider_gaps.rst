Wider gaps beside the west macros
=================================

A global route of the stack-at-spine floorplan (runs/stack_at_spine.rst) with more room for vertical wiring beside
the west macros. It ran on a working copy of commit da92203 in which flow/floorplan.py had SIDE_GAP = 45 um (the gap
between the first and second north stores, 10 um before) and FEEDTHROUGH = 84 um (the gap between the west bank
columns and between the west south store and the stack, 60 um before), `make global-route NUM_CORES=8` with
synthesis copied from the stack-at-spine run (same RTL and inputs, matched by the stage hashes). It was stopped after
the first global route, during repair. The change did not land.

.. image:: images/wider_gaps.png
   :width: 600

The picture is the database after the clock tree (4_cts.odb) of this run.

Why
---

The guide counts of runs/stack_at_spine.rst show that the channels carry more east-west nets than their tracks
hold, and that a net reaches Metal5 over a macro only from a vertical layer beside it. The 10 um gap between the
first two north stores gave that access to about 20 Metal4 tracks. A wider gap and wider feedthroughs should let
the upper and lower channels' surplus climb to Metal5 over the second store and the second bank column.
The pin window, and with it the spine, narrowed from 439.8 to 404.8 um (the rule is 400 um).

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stack at spine
     - Wider gaps
   * - Overflow after 30 iterations
     - 866 (Metal4 756, Metal5 69, Metal2 26, Metal3 14, Metal1 1)
     - 1,093 (Metal4 945, Metal5 105, Metal2 21, Metal3 21, Metal1 1)
   * - Wire length
     - 5,480,611 um
     - 5,759,733 um
   * - Overflow in the upper channel, x 800 to 1,600 um
     - 250
     - 10
   * - Overflow in the upper channel, x 2,000 to 2,800 um
     - 48
     - 223
   * - Overflow in the lower channel, x 0 to 1,600 um
     - 243
     - 317
   * - Overflow in the lower channel, x 2,000 to 2,800 um
     - 122
     - 344

The regional figures are sums of the overflow column of the final congestion report (congestion.rpt) in 400 um
bins. The wider gap emptied the upper channel between the first store gap and the spine, as intended, but the
overflow moved east of the spine, where store 2 and bank 2 have no gap on their west side but the spine itself,
and into the lower channel. Whether the narrower spine pushed logic into the channels' mouths was not measured. The total rose
by 26%, so the floorplan stays as it was. This is the third arrangement (after the stack at the west edge and the
stack at the spine, with the region adjustment of runs/stack_at_spine.rst as a flow change between them) that
leaves global routing with overflow in this outline; the routing target stays open with the best figure, 866
tracks, and its cause.
