First whole sign-off run
========================

The frozen RTL (5eacaed) in the fixed outline, through every stage to GDS, then `signoff run` of every check in
both modes at every corner, and the project's own checks on the final database, with 12 threads. Synthesis to
global routing ran as `make signoff NUM_CORES=12 SIGNOFF_ARGS=--record` in a fresh clone of commit cab23b6 with an
empty work folder. The later stages were started again three times in a copy of that work folder, each time from
the stage that had changed, as the runs showed what the later stages needed:

- Detailed routing ran to its 20-pass limit of that commit at first: from the thirteenth pass on, each pass took
  20 to 40 minutes, and after the pass the stock stage repaired antennas (235 diodes) and began a whole detailed
  route again. It was stopped. Commit 47d7126 stops detailed routing after twelve passes (iterations 0 to 11) and
  moves antenna repair into the ECO stage. The route stage ran with those two settings on make's command line
  (DETAILED_ROUTE_END_ITERATION=11 SKIP_ANTENNA_REPAIR_POST_DRT=1), and flow/route.mk kept the content of cab23b6,
  since flow/route.mk is also an input of global routing, which would otherwise have run again to the same result.
- The ECO stage of commit 47d7126 repaired timing and then stopped in detailed routing with DRT-1010, on 76 nets
  whose wires from off-grid SRAM pins held a non-orthogonal Metal2 segment in the route stage's output. Commit
  276624e reroutes such nets. Its run read the extracted SPEF with STA-1652 warnings (a node such as
  clkdelay_482:10 read as a pin of the instance clkdelay_482): 1,293 clock tree nets share their buffer's name,
  which Verilog also forbids. Commit f4d00bf renames those nets at the start of the ECO stage, and the ECO stage
  ran a third time from the routed database with that commit.
- From the restart of the route stage on, make was given SIGNOFF_ARGS="--record -j 6", so that the sign-off command would run six
  checks at a time; it has not run.

Every stage that was not redone kept its inputs' hashes (checked with the stamps' sha256 lists).

.. image:: images/first_signoff.png
   :width: 600

The picture is the routed and filled database (5_3_fillcell.odb) of this run. Metal5 (red) fills both channels
from edge to edge, and few Metal5 wires cross the macros, which a net can reach only from the gaps and the spine.

Global routing
--------------

Banks 6 and 7 stand 0.15 um higher than in runs/stack_at_spine.rst, and pin access reported no DRT-0418. The rest
of the floorplan is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stack at spine (ac56af7)
     - This run (cab23b6)
   * - Overflow after 30 iterations
     - 866 (Metal4 756, Metal5 69, Metal2 26, Metal3 14, Metal1 1)
     - 709 (Metal4 567, Metal5 102, Metal2 21, Metal3 18, Metal1 1)
   * - Wire length
     - 5,480,611 um
     - 5,575,773 um
   * - Setup and hold WNS before repair (flow constraints)
     - +0.11 / -0.31 ns
     - -1.18 / -0.36 ns
   * - Setup and hold WNS after repair
     - +0.08 / -0.00 ns
     - +0.11 / -0.27 ns

Repair at global route inserted 90 buffers in 68 nets for slew, fanout and capacitance. Hold repair found 203
endpoints and left two (RSZ-0064), both on scan data inputs: u_level.read_data[105] at -0.27 ns and
u_level.u_pos_bank.g_bank[0].u_sram.write_address[8] at -0.13 ns. The first path's capture clock passes
clksplit_19, a fanout-split buffer of the bank clock whose input net carries 0.41 pF with the global route's
wiring: 0.57 ns for that stage at the fast corner, against about 0.06 ns for the tree's other buffers. A trial on
this database (delay cells by insert_buffer in front of both pins) brought hold to +0.05 ns, and the ECO stage now
does the same for the endpoints that repair_timing leaves.

Detailed routing
----------------

Twelve passes (iterations 0 to 11), 44 minutes on 12 threads. Violations after each pass:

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
     - 23,600
     - 7,124
     - 6,328
     - 1,858
     - 1,556
     - 1,456
     - 1,340
     - 1,295
     - 1,245
     - 1,192
     - 1,073
     - 1,044

The last report (5_route_drc.rpt, 1,044 markers): Metal5 shorts 570, Metal4 shorts 371, Metal5 spacing 60, Metal4
spacing 31, Via4 cut spacing 9, Metal2 spacing 2, Metal2 short 1. By place (400 um bins), the most lie in the lower
channel east of the spine (277 at x 2,000 to 2,400 um, y 400 to 800 um) and at the west pin edges of both channels,
where global routing overflowed. The first attempt's thirteenth pass brought 1,044 to 925 in about 40 minutes.
check_antennas found 149 nets (168 pins) over the antenna ratio after the route stage.

ECO stage
---------

On the routed database with extracted parasitics (flow constraints, the slow and fast corners) setup read
-0.524 ns (TNS -4.86 ns) and hold -0.325 ns, and check_antennas found 149 nets. One round of flow/eco.tcl then ran:

- repair_timing resized two cells for setup and inserted 25 hold buffers; its own figures after the repair were
  +0.132 ns setup and +0.050 ns hold, so the delay-cell step found no endpoint below zero;
- legalization moved only the new and resized cells (the others were locked), and 151 nets lost their wires for
  rerouting;
- detailed routing stopped on reading the database with DRT-1010 for non-orthogonal Metal2 segments on nets from
  SRAM pins: 75, 75, 75, 72, 71 and so on down to 37 nets in the eleventh try, about 1.5 minutes a try, each time
  on nets that the earlier tries had not named.

When this record was written the ECO stage was still in those tries. Its detailed routing, antenna repair and
extraction, the finishing stages, GDS, `signoff run` and the project's checks of the final database had not run,
and runs/signoff.csv was not renewed. This run is therefore not an end-to-end sign-off run; runs/release_run.rst is.

Cause of DRT-1010
-----------------

After the run had ended, the routed and filled database of this run (5_3_fillcell.odb) was read again and each
signal net's wire was walked by skew_nets of flow/eco.tcl, which follows the detailed router's reader
(io::Parser::updateNetRouting in OpenROAD: a path ends at a path, via or end code, or where the next plain point turns, and the look-ahead reads
only plain points). The walk found no net that the reader would read as a non-orthogonal segment. After
extract_parasitics on the same database it found 2,191, and all 810 nets that the ECO stage's tries had named
(DRT-1010 on Metal2 and Metal3) were among them. Extraction reorders the routed wires and joins a net's paths;
where a joined path turns at a point that carries a wire extension, the reader's look-ahead misses the turn and
reads one segment from before the turn to after it. check_antennas alone changed no wire.

Commit 77acd09 therefore extracts in a process of its own, on a copy of the database, and reads back only the
SPEF, so that the database routed again keeps the wires as the router wrote them. Before each detailed route it
replays the reader's walk and removes the wires of any net that would still be misread, and it keeps the retry on
DRT-1010 as the last resort. Run on this run's routed database with 3 threads, the ECO stage read setup -0.524 ns
and hold -0.325 ns as before, rerouted the same 151 nets, found 0 nets to drop and started detailed routing without
DRT-1010.

Project checks on this run's global-route database
--------------------------------------------------

Run on 5_1_grt.odb of this run (make scan-sim, reset-sim, clock-report, scan-sim-bad and reset-sim-bad with SIM_DB
and CLOCK_DB set to it), since no final database existed:

- scan-sim: PASS, 8 chains shift 6,881 flip-flops in 2,144 shift cycles. It first failed to build, since Verilator
  refuses an instance that shares a net's name (the clock tree's buffers); the netlist copy now renames them.
- reset-sim: PASS, no control output is x or z after reset. Icarus refused the same names at first.
- scan-sim-bad and reset-sim-bad: fail as they must (chain 3 loses one bit; status_error unknown).
- clock-report: PASS at both corners, with placement estimates (the script uses them on a database without wires).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - clk_core insertion (limit 3.0 ns)
     - 2.872 ns
     - 1.516 ns
   * - clk_core skew (limit 0.6 ns)
     - 0.505 ns
     - 0.342 ns
   * - clk_core port register spread (limit 0.25 ns)
     - 0.052 ns
     - 0.107 ns
   * - clk_fe insertion and skew
     - 1.951 / 0.386 ns
     - 1.179 / 0.209 ns
   * - clk_fe port register spread
     - 0.046 ns
     - 0.045 ns
