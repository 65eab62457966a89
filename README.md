# drm_demap

drm_demap is the DRM30 multilevel demapper and cell deinterleaver of the receiver SoC. It takes equalized cells from the OFDM demodulator on clk_fe, undoes the long cell interleaving over five frames, computes max-log bit metrics for one coding level at a time on clk_core at 90 MHz, streams them in decoder order to the Viterbi decoder beside it, and re-encodes the decoded bits into decisions that prune the constellation for the next level. It is one flat level in IHP SG13G2 with fourteen SRAM macros, built with OpenROAD-flow-scripts.

![Final layout of the base revision's latest whole run, runs/mended_run.rst](runs/images/mended_run.png)

The design is **not signed off**. Two revisions are planned in one outline and pin set: the base revision, which is built and in closure, and the final revision, which adds iterative multistage decoding. The tree holds the final revision's RTL, testbench and cases, and the base revision is built from the tag base-1.0 (commit c10a6f4). The latest whole run of the base revision (runs/mended_run.rst, commit 3a41b4b, with the pin plan) went through every stage to GDS, `signoff run` in both modes at every corner and the project's checks. Timing, clocks, routing, DRC, LVS, antennas, IR drop and the netlist checks pass, and every project check passes, the clock report included. It leaves 4 slew pins and 1 capacitance pin and the mutants open. Global routing ends at 16 tracks of overflow, which detailed routing and the ECO stage resolve to 0 violations. The final revision's first whole run (runs/final_first_run.rst, commit 0af3cbc) kept the base revision's pins and outline, which sign-off's frozen check confirms, passes timing, clocks, routing, DRC, LVS, antennas, IR drop, the netlist checks and every project check, with 1 slew pin, 1 capacitance pin and the mutants open. Each miss is listed below and in signoff/pending.

## RTL

The base revision's RTL was frozen at commit 5eacaed. Every later change names its reason: the removed multiplier in demap_lane (d0b5805, the requirement that every cell serve the function) and a deeper decision FIFO in pos_xbar at three and four lanes (ae6cf19, a failing bit permutation proof; the built configuration at two lanes is unchanged). The outline is fixed at a core of 2803.20 x 1867.32 um (die 2823.36 x 1890.00 um), 51.1% utilization of the base netlist when it was set. The final revision's RTL measures 42,872 cells against the base's 42,301 (+1.35%) and 737,649 um2 of cell area against 730,100 um2 (+1.03%), well under the planned 8%, and adds no logic to reach a size.

## Targets and results

Each figure names the run that made it. The base revision's figures come from runs/mended_run.rst (commit 3a41b4b) unless a row names another run. The final revision's come from its first whole run (runs/final_first_run.rst, commit 0af3cbc) unless a row names another run.

| Target | Specification | Base revision | Final revision |
|---|---|---|---|
| clk_core period, slow corner | 11.111 ns | setup +0.372 ns at sign-off (func), shift mode +5.403 ns, met | setup +0.486 ns at sign-off (func), shift mode +4.664 ns, met |
| hold | met at every corner | +0.041 ns at the fast corner (func), +0.041 ns (shift), met | +0.046 ns at the fast corner (func), +0.052 ns (shift), met |
| clk_core insertion delay and skew | at most 3.0 ns and 0.6 ns | 2.815 ns and 0.522 ns at the slow corner, 1.327 ns and 0.272 ns at the fast corner; port register spread 0.106 and 0.077 ns against 0.25; met (`make clock-report`) | 2.677 ns and 0.466 ns at the slow corner, 1.277 ns and 0.269 ns at the fast corner; port register spread 0.114 and 0.070 ns; met (`make clock-report`) |
| clock slew | 150 ps at the clock pins | met (sign-off clocks check) | met (sign-off clocks check) |
| routing | Metal1 to Metal5, no overflow | 16 tracks of overflow after global routing (2 in runs/capacity_run.rst), missed; 0 detailed-route violations after the ECO stage; sign-off: 0 violations, 0 shorts | 13 tracks of overflow after global routing (130 without the pin-edge strips, runs/pin_edge_trials.rst), missed; sign-off: 0 violations, 0 shorts |
| antennas | none | 0 nets after the ECO stage (289 before it), met | 0 nets after the ECO stage (274 before it), met |
| DRC and LVS | clean | DRC clean over 862 rules (density not checked by the command); LVS clean, met | DRC clean over 862 rules (density not checked by the command); LVS clean, met |
| slew and capacitance | the cells' limits | 4 pins over slew (bank 7's write data, up to 0.978 ns against 0.595 ns) and 1 over capacitance (304.8 fF against 300 fF) at the slow corner, the 4 slew pins at typical too, missed | 1 pin over slew (store 2's A_ADDR[8], 0.608 ns against 0.595 ns) and 1 over capacitance (bank 5's A_DOUT[11], 70.4 fF against 64 fF) at the slow corner, none at typical, missed |
| final netlist against the RTL | matches | sign-off's rtl check passes (45 of 25,815 compare points rest on 20,000 random cycles); equiv and gatesim pass | sign-off's rtl check passes (45 of 26,012 compare points rest on 20,000 random cycles); equiv and gatesim pass |
| static IR drop | 3% per rail | 0.187% (2.25 mV) at 63.07 mW, the workload's power | 0.082% (0.99 mV) on VSS at 68.43 mW, the workload's power |
| level pass at N = 4096 | at most 4096 / LANES + 126 cycles (2,174 at two lanes) | 2,075 cycles (bench) | 2,075 cycles for the first pass; every pass held by the pass_limit assertion in the assertion build of the final bench |
| frame cycles with iterations | within the frame period | 22,711 cycles busy for the workload's first frame (bench) | 22,709 without iterations, 35,004 with one and 49,057 with two (final bench) |
| lanes | 2 to 4 | 2 (runs/synthesis_lanes.rst) | 2 |
| size | about 30,000 instances | 42,301 cells after synthesis, macros and buffers included | 42,872 cells (+1.35%) |
| utilization | 51% of the base netlist at the outline, about 55% for the final revision | 51.1% when the outline was set; 50.9% in this run (`make check-floorplan`) | 51.4% (`make check-floorplan`) |
| scan chains | every chain shifts, none ends on a synchronizer | 8 chains shift 6,861 flip-flops in 2,136 cycles on the final netlist (`make scan-sim`) | 8 chains shift 6,927 flip-flops in 2,154 cycles on the final netlist (`make scan-sim`) |
| reset | no control output unknown after reset | passes on the final netlist (`make reset-sim`) | passes on the final netlist (`make reset-sim`) |
| idle power | at most 15% of full-load standard-cell power | 6.1% (2.429 mW against 40.088 mW, typical corner, final netlist with extracted parasitics; `make idle-power`) | 6.1% (2.628 mW against 42.908 mW, typical corner, final netlist under the final bench; `make idle-power`) |
| testbench | every run passes | 12 of 12 runs, and the assertion build | 12 of 12 runs of the final bench on the final RTL |
| coverage | 90% of lines and branches | passes | passes (sign-off) |
| mutants | 26 of 30, and 14 of 20 in control logic | 22 of 30 and 16 of 20, open | 22 of 30 and 16 of 20, open (2 more proved equivalent by the command) |

## Open items

- Global routing misses its target by 16 tracks of overflow at the upper channel's east end. Placement density 0.78, Metal5 straps over the SRAMs every 80 um and a Metal3 reserve of 15% took it from 120 to 2 tracks (runs/routing_capacity.rst), and a partial placement blockage over the pocket above the fifo removed the detours that the capacity run's crowded pocket caused, at 16 tracks (runs/pocket_run.rst). Detailed routing and the ECO stage resolve the overflow: sign-off finds 0 violations and LVS is clean (runs/mended_run.rst).
- Slew and capacitance: 4 slew pins and 1 capacitance pin at the slow corner. The ECO stage now mends the drivers on their extracted nets (86 and 57 pins before it), and the four slew pins sit behind two sg13g2_buf_1 that the last round's repair_design put on the wire-load model. The stage after this run keeps those buffers from repair_design and mends the drivers again after the hold repair (commit 0af3cbc); no whole base run has used it.
- Clocks pass. The ECO stage delays SRAM clock pins that arrive more than 0.55 ns before the latest flip-flop, which took slow-corner skew from 0.684 to 0.522 ns and leaves the SRAM lead between 0.188 and 0.408 ns against 0.3 to 0.4 ns planned. Hold at the SRAM inputs is repaired, at +0.041 ns.
- Hand-off views: timed flat from drm_demap.v (the netlist without physical cells) with the views' SPEF, OpenSTA leaves 35 drivers partly annotated in the mended run's views, since 325 nets of the SPEF have nodes on antenna diodes that this netlist lacks; in the capacity run's views this read -0.005 ns of fast-corner hold against sign-off's +0.048 ns, and doc/integration.rst tells the chip to time flat from drm_demap_physical.v. The views check does not look for partly annotated drivers. The views' SDC keeps the port delays' reference registers that the block's SDC picks at the slow corner, while sign-off picks them again at each corner, so at the fast corner the views time clk_core input hold and output setup 0.020 ns tighter than sign-off (hold +0.037 ns at scan_in[3] against +0.041 ns) and input setup and output hold 0.020 ns looser.
- Mutants: 22 of 30 caught (bar 26). Three survivors are proved on their units to change no output that is used (`make mutant-proofs`). Six others need queue states that no bench run reaches at two lanes and that a sweep of 30,000 passes of the RTL never reached (model/queue_peaks.py), and two add decision reads that change no output in any run. The paced noisy run and the stream gap and pass length checks did not catch any of them. The evidence for each is in signoff/pending.
- The final revision's design review (doc/design_review.rst, FR1 to FR13) is settled in the specification. Its tests are in the final bench for FR1 to FR3, FR5, FR6, FR8, FR10 and FR11. The lockstep run of both RTLs (FR4, `make lockstep`) passes every base run with the iteration field cleared, and a reset_fe run with s_dec_last errors. The final revision's sign-off configuration holds its pins and outline against the base revision's floorplan ([frozen], from `make base-floorplan` of base-1.0), and the frozen check passed on its first whole run (runs/final_first_run.rst). Its global routing ended at 130 tracks of overflow on the base tag's flow, mostly on Metal4 at the lower channel's pin edges, and at 13 with 20 um strips at 40% placement density along every macro's pin edge (runs/pin_edge_trials.rst), which the flow now keeps. That run's sign-off leaves 1 slew pin and 1 capacitance pin at SRAM pins and the mutants open. It ran the steps of `make signoff` as two parallel jobs at commit 0af3cbc, and main has since changed the ECO stage (fdba213, a net is buffered once in a round), so no `make signoff` of main's head has run yet, and the base revision has not yet been rebuilt from its tag.
- The locked limits give cells = 60000, while the requirements plan about 30,000 instances. The project works to its measured size.

## Use

The project needs these tools on the machine: the sign-off command `signoff` (the project's sign-off, configured in signoff/), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, Python 3.11 with NumPy and, for `make views`, the klayout module, and the IHP SG13G2 kit in `$PDK_ROOT`.

The tree builds and signs off the final revision. The base revision is built from its tag, with its own sign-off configuration:

```
git checkout base-1.0
make signoff
```

`make signoff` on the final revision first builds the base revision's floorplan from the tag with `make base-floorplan` and passes its folder to `signoff run` (-D base), whose frozen check compares the final layout's pins and outline with it. CI has no build of the tag. Its sign-off steps (`make signoff-function` and `make signoff-early`) leave the frozen check out, so CI does not judge the frozen pins and outline. Without the base floorplan the frozen check fails on the missing start database, so only `make signoff` with the tag present judges them. The lockstep run needs no tag, since it builds the base revision from eco/base/.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs every step below in order |
| `make model-check` | the reference model's tests and the bit permutation proof |
| `make bench-assert`, `make bench-assert-bad` | the testbench built with the RTL assertions on, and the same on pos_xbar without its same-word hold, and on pos_xbar without that hold in its decision writes alone (noisy run), each of which must fail |
| `make lockstep`, `make lockstep-bad` | the base revision's copy (`make base-rtl` and `make base-tb` in build/lockstep/base) and a renamed copy of rtl/ in one simulation under the base testbench, every output compared in every cycle of both clocks on every base run with the iteration field cleared and on s_dec_last errors, and the same with one iteration in one packet and with a re-encoder that always ends by count, which must fail |
| `make signoff-function` | `signoff run` of lock, design, bench, coverage and mutants |
| `make ci-flow` | synthesis, floorplan and global placement, with the constraints checked on the placed design |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-floorplan-bad` | the same check on a floorplan that must fail |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make place` | placement through detailed placement, with setup repair |
| `make cts` | the clock tree from flow/pre_cts.tcl and flow/post_cts.tcl, with timing repair |
| `make global-route`, `make route`, `make eco`, `make finish` | global routing with repair, detailed routing with fill cells, the ECO stage on the routed database (hold delay cells, timing repair and antenna repair, flow/eco.tcl), and metal fill, final report and GDS |
| `make signoff` | the base revision's floorplan (`make base-floorplan`), the whole flow to GDS, `signoff run` of every check with the frozen pins and outline judged against that floorplan, and the project's own checks on the final database (SIGNOFF_ARGS=--record renews runs/signoff.csv) |
| `make scan-sim`, `make scan-sim-bad` | shifts a pattern through every scan chain of the final netlist, and the same on a chain that skips a flop, which must fail |
| `make reset-sim`, `make reset-sim-bad` | four-state simulation of the final netlist through both resets, and the same with one status register unreset, which must fail |
| `make clock-report`, `make clock-report-bad` | insertion delay, skew and port register spread at both corners, and the same on a placement without a tree and on a delayed sink, which must fail |
| `make idle-power` | idle against workload-window standard-cell power from gate-level activity |
| `make views`, `make views-check-bad` | the hand-off views of a finished run (FLOW_WORK) in FLOW_WORK/views, checked against each other, and the check on four planted faults, which must fail |
| `make triage` | the channels' east-west demand against their free tracks on a placed database, by unit and macro, and the worst setup paths with their ends' places (TRIAGE_DB) |
| `make base-rtl`, `make base-tb` | the base revision's RTL (eco/base/rtl.patch) and its testbench and cases (eco/base/tb.patch) applied to copies in BASE_COPY (default build/base), whose cases must equal those of `tests/cases/generate.py --revision base` |
| `make base-patches` | eco/base/ written by git from rtl/, tb/ and the case folders of this tree back to those of BASE_REF |
| `make base-floorplan` | the base revision's floorplan, built by make from an export of BASE_REF (default the tag base-1.0) in BASE_WORK, the start database of sign-off's frozen check |
| `make pin-plan` | flow/pin_plan.tcl, every signal pin of a placed base database (PIN_SOURCE), from which both revisions' floorplans place their pins |
| `make mutant-proofs` | proofs on their units that three surviving mutants change no output that is used, with a control for each kind of proof that must differ (outside CI) |

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| tb/ | the self-checking testbench |
| model/ | the Python reference model and the bit permutation proof |
| tests/cases/ | test inputs and expected outputs written by tests/cases/generate.py from the model |
| constraints/ | SDC for the func and shift modes |
| flow/ | ORFS configuration, Tcl hooks and the floorplan generator |
| scripts/ | the floorplan check and the project's netlist and clock checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| eco/base/ | the base revision's RTL, testbench and cases as patches against the tree, applied to a copy for the lockstep run |
| doc/ | specification, interface, coding facts, verification, integration notes and design review |
| runs/ | the table of runs and a record of each |
