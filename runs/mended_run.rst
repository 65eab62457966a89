Whole run with the pin plan and the mending ECO stage
=====================================================

The base revision through every stage to GDS, `signoff run` and the project's checks, in a work tree of main. It
began at commit 7d47cdd, whose flow places the pins from the pin plan (flow/pin_plan.tcl) and skips the flow's own
pin placement, and ran ``make signoff NUM_CORES=8 SIGNOFF_ARGS="--record -j 6"``. Synthesis is the pocket run's,
matched by the stage hash. When detailed routing was stamped the make was stopped and started again at commit
3a41b4b, whose only changes are the ECO stage's (flow/eco.tcl, flow/eco.mk and the eco rule of the Makefile), so
the ECO stage and everything after it ran with them. runs/signoff.csv is this run's record.

.. image:: images/mended_run.png
   :width: 600

Placement and routing
---------------------

With the pin plan the pins are those of the pocket run, and floorplan, placement, clock tree, global routing and
detailed routing gave the pocket run's figures: 16 tracks of global overflow (Metal4 13, Metal3 3) at the upper
channel's east end, and 29 violations after the twelve passes of detailed routing. The global placement pass that
served only the flow's pin placement, 16 minutes in the pocket run, is gone, and floorplan to the end of detailed
routing took 44 minutes.

ECO stage
---------

The stage now mends the drivers of pins over their slew or capacitance limit before repair_design, on the extracted
wires of their nets: a standard cell takes the next stronger cell of its kind, and a driver without one, or an SRAM
output, gets an sg13g2_buf_8 beside its pin. SRAM clock pins earlier than the latest flip-flop clock pin less
0.55 ns get sg13g2_buf_2 in front of them. Antennas are repaired up to three times a round, each with a detailed
route, detailed routing runs up to 24 passes, and the stage has three rounds.

.. list-table::
   :header-rows: 1

   * - Extracted parasitics, flow constraints
     - Before
     - After round 1
     - After round 2
     - After round 3
   * - setup, slow corner
     - -0.887 ns
     - -1.533 ns
     - +0.478 ns
     - +0.372 ns
   * - hold, fast corner
     - -0.108 ns
     - -0.002 ns
     - +0.016 ns
     - +0.041 ns
   * - pins over slew and capacitance
     - 86 and 57
     - 71 and 25
     - 9 and 4
     - 4 and 1
   * - antenna nets
     - 289
     - 3
     - 0
     - 0
   * - drivers made stronger, buffers added by the mending
     - 65 and 31
     - 34 and 13
     - 8 and 0
     -
   * - nets rerouted
     - 423
     - 152
     - 33
     -

Every detailed route of the stage ended at 0 violations. In the first round the skew step delayed 12 SRAM clock
pins: the fifo's read clock by two buffers (2.208 to 2.416 ns) and 11 others by one (about 0.1 ns each); the second
round delayed bank 3's two clock pins. The stage took 2 hours 35 minutes at eight threads beside the final
revision's flow, against 45 minutes with two rounds in the pocket run.

Sign-off
--------

`signoff run` ended in SIGNOFF FAIL with 23 checks passing. routing, antenna and lvs failed only on their pending rows,
under which nothing fails any more, and the command asks to remove them. electrical and mutants stay open.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Pocket run
   * - slack
     - passes: setup +0.372 ns in func at the slow corner, hold +0.041 ns at the fast corner; shift mode +5.403 and
       +0.041 ns
     - +0.398 and +0.041 ns
   * - routing
     - 0 violations, 0 shorts, 0 open nets
     - 2 shorts
   * - lvs
     - 187,782 instances, 53,054 nets and 140 ports compared; 0 opens, 0 shorts
     - 2 shorts
   * - antenna
     - 0 nets
     - 4
   * - drc
     - 0 violations over 862 KLayout rules (density not checked by the command)
     - 0
   * - electrical
     - 4 pins over slew and 1 over capacitance at the slow corner, the same 4 over slew at typical: bank 7's
       B_DIN[2] and B_DIN[18] at 0.978 and 0.975 ns against 0.5952 ns, behind wire25367, and B_DIN[3] and
       B_DIN[19] at 0.837 and 0.836 ns, behind wire25366, two sg13g2_buf_1 that the third round's repair_design put
       on the wire-load model in front of them; place22398/X at 304.8 fF against 300 fF
     - 50 and 35
   * - mutants
     - 22 of 30 caught (2 others proved equivalent), open
     - 22 of 30
   * - clocks, ir, power
     - pass; IR drop 0.187% on VSS (2.25 mV) and 0.062% on VDD; 63.07 mW at the workload
     - 0.187%, 63.03 mW
   * - passing
     - design, size, bench, structure, placement, grid, crossings, equiv, parasitics, corners, coverage, constrained,
       exceptions, sdc, macros, gatesim and rtl
     -

Project checks
--------------

Every project check of `make signoff` passes on the final database. check-floorplan reads 50.9% utilization, and
scan-sim shifts 6,861 flip-flops through 8 chains in 2,136 cycles. reset-sim passes. idle-power gives 6.1% (2.429 mW
against 40.088 mW, limit 15%). The hand-off views build and pass their check, and every bad case of scan-sim,
reset-sim, clock-report and the views check fails as it must.

The clock report passes at both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - clk_core slow
     - clk_core fast
     - clk_fe slow
     - Limit
   * - insertion delay
     - 2.815 ns
     - 1.327 ns
     - 1.860 ns
     - 3.0 ns
   * - skew
     - 0.522 ns
     - 0.272 ns
     - 0.533 ns
     - 0.6 ns
   * - port register spread
     - 0.106 ns
     - 0.077 ns
     - 0.089 ns
     - 0.25 ns
   * - SRAM lead
     - 0.188 to 0.408 ns
     - 0.083 to 0.188 ns
     - 0.409 ns
     - 0.3 to 0.4 ns planned

The skew step took back part of the SRAM lead: at the slow corner it spreads from 0.188 ns (the fifo's read clock,
which the two buffers overshot) to 0.408 ns, off the planned 0.3 to 0.4 ns. The lead was built for hold at the SRAM
inputs, and the stage's hold repair covered what it gave up: fast-corner hold is +0.041 ns, as in the pocket run.

What follows
------------

The four slew pins and the capacitance pin are the only misses of the layout. The slew pins sit behind two
repair_design buffers of the last round, whose new nets the repair read as free wire. The ECO stage after this run
keeps sg13g2_buf_1 and _2 from repair_design and mends the drivers once more after the hold repair (commit 0af3cbc),
which this run did not have.
