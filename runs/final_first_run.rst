First whole run of the final revision
=====================================

The final revision, with its RTL in rtl/, through every stage in a work tree of commit 0af3cbc: the flow of the base
tag with the pin-edge strips of runs/pin_edge_trials.rst (20 um at 40%) and the ECO stage that keeps sg13g2_buf_1 and
_2 from repair_design and mends the drivers again after the hold repair. Synthesis is that of the strip trials,
matched by the stage hash. ``make finish`` ran with six threads to the end of detailed routing and with eight from
the ECO stage on. The steps of `make signoff` then ran at the same commit as two jobs side by side: ``make signoff
SIGNOFF_CHECKS= SIGNOFF_ARGS="--record -j 6"`` (the base revision's floorplan built from the tag base-1.0, then
`signoff run`), and the project's checks of SIGNOFF_CHECKS one after another on the same work folder.

.. image:: images/final_first_run.png
   :width: 600

Placement and routing
---------------------

The pins come from the pin plan, so they are the base revision's. check-floorplan reads 51.4% utilization at global
placement (CI at commit 255fe58). Global routing ended at 13 tracks of overflow, all on Metal4 at the upper channel's
east end, as in the strip trial, with setup +0.60 ns and hold -0.02 ns after its repair on the flow constraints.
Detailed routing ran its twelve passes: 27,839, 11,543, 10,704, 908, 237, 179, 150, 119, 95, 30, 29 and 29
violations, against 29 after the same passes on the base revision. Floorplan to the end of detailed routing took 57
minutes.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Extracted parasitics, flow constraints
     - Before
     - After round 1
     - After round 2
     - After round 3
   * - setup, slow corner
     - -1.583 ns
     - -0.870 ns
     - +0.274 ns
     - +0.517 ns
   * - hold, fast corner
     - -0.054 ns
     - -0.001 ns
     - -0.040 ns
     - +0.046 ns
   * - pins over slew and capacitance
     - 117 and 81
     - 15 and 9
     - 1 and 1
     - 1 and 1
   * - antenna nets
     - 274
     - 0
     - 0
     - 0
   * - drivers made stronger, buffers added by the mending
     - 93 and 57
     - 14 and 13
     - 2 and 0
     -
   * - nets rerouted
     - 660
     - 128
     - 22
     -

Every detailed route of the stage ended at 0 violations. In the first round the skew step delayed 17 SRAM clock pins
behind the latest flip-flop clock pin, u_level.read_data[71] at 2.803 ns. The second mending pass of each round,
after the hold repair, buffered again 23 nets in the first round and 2 in the second that the first pass had
buffered, since a buffered net reads its old extracted wire until the round's extraction; those nets carry two
sg13g2_buf_8 in series. Commit fdba213 stops this, after this run.

Sign-off
--------

`signoff run` compared the final layout with the base revision's floorplan built from base-1.0 (commit c10a6f4),
and ended in SIGNOFF FAIL with 24 checks passing: electrical and mutants are open, and routing, antenna and lvs
failed only on their pending rows. runs/signoff.csv is this run's record.

.. list-table::
   :header-rows: 1

   * - Check
     - Final revision (this run)
     - Base revision (runs/mended_run.rst)
   * - frozen
     - passes: the pins and the outline equal the base revision's
     - not applicable
   * - slack
     - passes: setup +0.486 ns in func at the slow corner, hold +0.046 ns at the fast corner; shift mode +4.664 and
       +0.052 ns
     - +0.372 and +0.041 ns
   * - routing, lvs, antenna
     - 0 violations and 0 shorts, LVS clean, 0 antenna nets; each check failed only on a pending row of the commit
       under which nothing fails any more
     - the same
   * - electrical
     - 1 pin over slew and 1 over capacitance at the slow corner, none at typical: store 2's A_ADDR[8] at 0.608 ns
       against 0.5952 ns, and bank 5's A_DOUT[11] at 70.4 fF against 64 fF
     - 4 and 1
   * - clocks, ir, power, gatesim, equiv, coverage
     - pass; IR drop 0.082% on VSS (0.99 mV) and 0.066% on VDD; 68.43 mW at the workload
     - pass
   * - rtl
     - passes (45 of 26,012 compare points rest on 20,000 random cycles)
     - passes (45 of 25,815)
   * - mutants
     - 22 of 30 caught and 16 of 20 in control logic (2 more proved equivalent), open; the survivors have the base
       revision's numbers
     - 22 of 30, open
   * - drc
     - 0 violations over 862 KLayout rules (density not checked by the command)
     - 0 violations

Project checks
--------------

Every project check and bad case passed on the final database. check-floorplan reads 51.4% utilization, against
50.9% for the base revision. scan-sim shifts 6,927 flip-flops through 8 chains in 2,154 cycles, and reset-sim passes.
idle-power gives 6.1% (2.628 mW against 42.908 mW at the typical corner, under the final bench's workload and idle
runs), and the hand-off views build and pass their check, with 886.1, 791.2 and 696.2 pF of SPEF over 53,295 nets.
The clock report passes at both corners: clk_core insertion 2.677 ns and skew 0.466 ns at the slow corner (1.277 and
0.269 ns fast), port register spread 0.114 ns, and clk_fe 1.712 and 0.454 ns. The SRAM lead spreads from 0.169 to
0.331 ns at the slow corner, off the planned 0.3 to 0.4 ns, as the skew step in the ECO stage trades it for skew.
