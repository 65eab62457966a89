# drm_demap

drm_demap is the DRM30 multilevel demapper and cell deinterleaver of the receiver SoC. It takes equalized cells from the OFDM demodulator on clk_fe, undoes the long cell interleaving over five frames, computes max-log bit metrics for one coding level at a time on clk_core at 90 MHz, streams them in decoder order to the Viterbi decoder beside it, and re-encodes the decoded bits into decisions that prune the constellation for the next level. It is one flat level in IHP SG13G2 with fourteen SRAM macros, built with OpenROAD-flow-scripts.

![Layout of the final revision, runs/reference_signoff_run.rst](runs/images/reference_signoff_run.png)

The final revision is **not signed off**: its `make signoff` from a clean checkout (runs/reference_signoff_run.rst, commit 921754d) ends in SIGNOFF OPEN, with every check of the sign-off command passing except the mutants (23 of 30 caught against a bar of 26), and every project check passing, so the target fails. Its databases are bit for bit those of the earlier run of commit 83014c1 (runs/final_signoff_run.rst). Two revisions share one outline and pin set: the base revision and the final revision, which adds iterative multistage decoding. The tree holds the final revision's RTL, testbench and cases. The base revision is built from the tag base-1.1 (commit e9a2f6f), base-1.0's RTL, pins, floorplan and flow with the main line's ECO stage. Its `make signoff` from a clean checkout of that tag (runs/base_rebuild_run.rst) also ends in SIGNOFF OPEN with only the mutants open, and every project check passes. The earlier tag base-1.0 (runs/mended_run.rst) left 4 slew pins and 1 capacitance pin open as well. Global routing of both revisions ends with overflow (13 and 16 tracks), which detailed routing resolves. Each miss is listed below and in signoff/pending.

## RTL

The base revision's RTL was frozen at commit 5eacaed. Every later change names its reason: the removed multiplier in demap_lane (d0b5805, the requirement that every cell serve the function) and a deeper decision FIFO in pos_xbar at three and four lanes (ae6cf19, a failing bit permutation proof; the built configuration at two lanes is unchanged). The outline is fixed at a core of 2803.20 x 1867.32 um (die 2823.36 x 1890.00 um), 51.1% utilization of the base netlist when it was set. The final revision's RTL measures 42,872 cells against the base's 42,301 (+1.35%) and 737,649 um2 of cell area against 730,100 um2 (+1.03%), well under the planned 8%, and adds no logic to reach a size.

## Targets and results

Each figure names the run that made it. The base revision's figures come from its rebuild from the tag base-1.1 (runs/base_rebuild_run.rst, commit e9a2f6f) unless a row names another run. The final revision's come from its `make signoff` from a clean checkout (runs/reference_signoff_run.rst, commit 921754d), which repeated every figure of runs/final_signoff_run.rst (commit 83014c1) but the mutants, unless a row names another run.

| Target | Specification | Base revision | Final revision |
|---|---|---|---|
| clk_core period, slow corner | 11.111 ns | setup +0.411 ns at sign-off (func), shift mode +5.873 ns, met | setup +0.449 ns at sign-off (func), shift mode +4.615 ns, met |
| hold | met at every corner | +0.024 ns at the fast corner (func), +0.050 ns (shift), met | +0.029 ns at the fast corner (func), +0.050 ns (shift), met |
| clk_core insertion delay and skew | at most 3.0 ns and 0.6 ns | 2.820 ns and 0.538 ns at the slow corner, 1.319 ns and 0.261 ns at the fast corner; port register spread 0.102 and 0.075 ns against 0.25; met (`make clock-report`) | 2.683 ns and 0.473 ns at the slow corner, 1.281 ns and 0.276 ns at the fast corner; port register spread 0.117 and 0.061 ns; met (`make clock-report`) |
| clock slew | 150 ps at the clock pins | 56 ps at worst, met (sign-off clocks check) | 112 ps at worst, met (sign-off clocks check) |
| routing | Metal1 to Metal5, no overflow | 16 tracks of overflow after global routing (2 in runs/capacity_run.rst), missed; sign-off: 0 violations, 0 shorts | 13 tracks of overflow after global routing (130 without the pin-edge strips, runs/pin_edge_trials.rst), missed; sign-off: 0 violations, 0 shorts |
| antennas | none | 0 nets after the ECO stage (289 before it), met | 0 nets after the ECO stage (274 before it), met |
| DRC and LVS | clean | DRC clean over 862 rules (density not checked by the command); LVS clean, met | DRC clean over 862 rules (density not checked by the command); LVS clean, met |
| slew and capacitance | the cells' limits | no pin over its slew or capacitance limit at any corner (sign-off electrical), met | no pin over its slew or capacitance limit at any corner (sign-off electrical, 19 of 19 items), met |
| final netlist against the RTL | matches | sign-off's rtl, equiv and gatesim checks pass | sign-off's rtl, equiv and gatesim checks pass |
| static IR drop | 3% per rail | 0.187% (2.242 mV) at 63.07 mW, the workload's power, met | 0.081% (0.976 mV) at 68.43 mW, the workload's power, met |
| level pass at N = 4096 | at most 4096 / LANES + 126 cycles (2,174 at two lanes) | 2,075 cycles (bench) | 2,075 cycles for the first pass; every pass held by the pass_limit assertion in the assertion build of the final bench; 1,082 cycles against 1,150 at four lanes and 1,393 against 1,492 at three (`make lanes-bench`) |
| frame cycles with iterations | within the frame period | 22,711 cycles busy for the workload's first frame (bench) | 22,709 without iterations, 35,004 with one and 49,057 with two (final bench) |
| lanes | 2 to 4 | 2 (runs/synthesis_lanes.rst) | 2 |
| size | about 30,000 instances | 42,301 cells after synthesis, macros and buffers included | 42,872 cells (+1.35%, runs/final_trial.rst); sign-off counts 42,858 after synthesis in this run |
| utilization | 51% of the base netlist at the outline, about 55% for the final revision | 51.1% when the outline was set; 50.9% in this run (`make check-floorplan`) | 51.4% (`make check-floorplan`) |
| scan chains | every chain shifts, none ends on a synchronizer | 8 chains shift 6,861 flip-flops in 2,136 cycles on the final netlist (`make scan-sim`) | 8 chains shift 6,927 flip-flops in 2,154 cycles on the final netlist (`make scan-sim`) |
| reset | no control output unknown after reset | passes on the final netlist (`make reset-sim`) | passes on the final netlist (`make reset-sim`) |
| idle power | at most 15% of full-load standard-cell power | 6.1% (2.425 mW against 40.082 mW, typical corner; `make idle-power`) | 6.1% (2.628 mW against 42.904 mW, typical corner, final netlist under the final bench; `make idle-power`) |
| testbench | every run passes | 12 of 12 runs, and the assertion build | 12 of 12 runs of the final bench on the final RTL |
| coverage | 90% of lines and branches | 99.00% of lines and 98.60% of branches (sign-off), met | 99.85% of lines and 99.66% of branches (sign-off), met |
| mutants | 26 of 30, and 14 of 20 in control logic | 22 of 30 and 16 of 20, open | 23 of 30 (22 by the design's own bench) and 16 of 20, open |

## Open items

- Mutants: 23 of 30 caught (bar 26) and 16 of 20 in control logic (bar 14) on the final revision (runs/reference_signoff_run.rst), 22 of 30 by the design's own bench alone, which is the count that binds at a release. The base revision's run counts 22 of 30 (runs/base_rebuild_run.rst), and its survivors carry the same numbers. Three attempts are recorded, with the evidence for each survivor in signoff/pending and doc/verification.rst (Mutants). First, the paced noisy run and the stream gap and pass length checks caught none. Second, every output was compared in every cycle for each survivor, three survivors were proved on their units to change no output that is used (`make mutant-proofs`), and the queue searches (model/queue_peaks.py and the bit permutation proof's sweeps) found none of the states that six others need at two lanes. Third, the base revision's RTL runs beside the design as a cycle-exact reference in an extra bench, on the ten runs with the iteration field at 0 (`make base-reference`), and catches mutant 12. Of the seven survivors of the 30, 19 and 26 change no output of their units (26 under two assumptions on its inputs), 17, 21, 27 and 30 need states that two lanes do not reach, and 0 adds reads whose write holds moved no output in any run, so even a test that caught 0 would reach 24. A fourth attempt ran the testbench at four and three lanes (`make lanes-bench`, doc/verification.rst, Lane benches). It reaches the states of 17, 21, 27, 30, 97 and 99 and catches the same changes in copies of the RTL, but sign-off's mutant check inserts its mutants into the RTL at two lanes and failed with the lane benches before its first mutant, so they stay out of sign-off and the count stays 23 of 30. This is the only check that the sign-off command leaves open on the final revision, so its release run fails.
- Global routing misses its target: 13 tracks of overflow on the final revision and 16 on the base revision, at the upper channel's east end. Placement density 0.78, Metal5 straps over the SRAMs every 80 um and a Metal3 reserve of 15% took it from 120 to 2 tracks (runs/routing_capacity.rst), a partial placement blockage over the pocket above the fifo removed the detours of the capacity run's crowded pocket, at 16 tracks (runs/pocket_run.rst), and 20 um pin-edge strips at 40% density took the final revision from 130 to 13 (runs/pin_edge_trials.rst). On the base revision the same strips gave 24 tracks and a -3.35 ns setup path through a gate placed 460 um from its loads, which the ECO stage's first round left at -3.34 ns (runs/base_rebuild_run.rst), so base-1.1 keeps base-1.0's floorplan. Detailed routing and the ECO stage resolve the overflow: sign-off finds 0 violations and LVS is clean in both revisions.
- Clocks pass. The ECO stage delays SRAM clock pins that arrive more than 0.55 ns before the latest flip-flop, which leaves the final revision's SRAM lead at 0.162 to 0.333 ns at the slow corner against 0.3 to 0.4 ns planned. Hold at the SRAM inputs is repaired, at +0.029 ns or more.
- At the tags 1.0 and base-1.1, `make signoff` prints "every check ran and passed" when `signoff run` ends in SIGNOFF OPEN, since the command exits 0 on open items and the recipe read only its exit status (runs/final_signoff_run.rst, runs/base_rebuild_run.rst). After the tag 1.0 the recipe fails unless the command's last verdict is SIGNOFF PASS, and prints that verdict, as it did in runs/reference_signoff_run.rst.
- Hand-off views: DRC and LVS run on the flow's GDS (6_final.gds), not on the views' GDS, which is streamed again from the same final database and is only compared with drm_demap_physical.v master by master, with its routing vias counted. drm_demap.v is timed flat in functional mode alone, and shift mode from drm_demap_physical.v. The views built with the current scripts from the final database of runs/reference_signoff_run.rst (commit 921754d) time as sign-off does from either netlist, with every driver annotated and every port delay's reference register at sign-off's arrival at each corner (`make views-timing`, runs/views_per_corner.rst).
- pos_xbar's no_metric_overflow assertion is not disabled in reset.
- `make lanes-bench` passes every run at four lanes and fails workload and iteration at three, which stop at the bound between passes, since the specification gives the copy's cycles a set only at two and four lanes.
- The final revision's design review (doc/design_review.rst, FR1 to FR13) is settled in the specification. Its tests are in the final bench for FR1 to FR3, FR5, FR6, FR8, FR10 and FR11. The lockstep run of both RTLs (FR4, `make lockstep`) passes every base run with the iteration field cleared, and a reset_fe run with s_dec_last errors.
- The locked limits give cells = 60000, while the requirements plan about 30,000 instances. The project works to its measured size.

## Use

The project needs these tools on the machine: the sign-off command `signoff` (the project's sign-off, configured in signoff/), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, Python 3.11 with NumPy and, for `make views`, the klayout module, and the IHP SG13G2 kit in `$PDK_ROOT`.

The tree builds and signs off the final revision. The release of the final revision is tagged 1.0, and `signoff run signoff/drm_demap.toml --release` on its run fails on the mutants alone (runs/final_signoff_run.rst). The base revision is built from its tag, with its own sign-off configuration:

```
git checkout base-1.1
make signoff
```

`make signoff` on the final revision first builds the base revision's floorplan from the tag with `make base-floorplan` and passes its folder to `signoff run` (-D base), whose frozen check compares the final layout's pins and outline with it. CI has no build of the tag. Its sign-off steps (`make signoff-function` and `make signoff-early`) leave the frozen check out, so CI does not judge the frozen pins and outline. Without the base floorplan the frozen check fails on the missing start database, so only `make signoff` with the tag present judges them. The lockstep run needs no tag, since it builds the base revision from eco/base/.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs every step below in order |
| `make model-check` | the reference model's tests and the bit permutation proof |
| `make bench-assert`, `make bench-assert-bad` | the testbench built with the RTL assertions on and the decision latency check (tests/decision_latency.sv) bound in, and the same on pos_xbar without its same-word hold, and on pos_xbar without that hold in its decision writes alone (noisy run), each of which must fail |
| `make bench-decoder-bad`, `make bench-error-bad`, `make bench-fifo-bad`, `make bench-latency-bad` | the assertion build on a copy of one RTL file with a fault, or on a copy of a case with a wrong expected value, each of which must fail on the bench's check of the s_dec_last rules, status_error, the cell FIFO or the decision latency |
| `make lockstep`, `make lockstep-bad` | the base revision's copy (`make base-rtl` and `make base-tb` in build/lockstep/base) and a renamed copy of rtl/ in one simulation under the base testbench, every output compared in every cycle of both clocks on every base run with the iteration field cleared and on s_dec_last errors, and the same with one iteration in one packet and with a re-encoder that always ends by count, which must fail |
| `make base-reference`, `make base-reference-bad` | the base revision's RTL renamed base_* in build/base_reference, which sign-off's extra bench (tests/base_reference.sv) runs beside the design as a cycle-exact reference on the ten runs with the iteration field at 0, and the assertion build with the reference on the workload run (two iterations), which must fail |
| `make signoff-function` | `make base-reference`, then `signoff run` of lock, design, bench, coverage and mutants |
| `make ci-flow` | synthesis, floorplan and global placement, with the constraints checked on the placed design |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-floorplan-bad` | the same check on a floorplan that must fail |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make place` | placement through detailed placement, with setup repair |
| `make cts` | the clock tree from flow/pre_cts.tcl and flow/post_cts.tcl, with timing repair |
| `make global-route`, `make route`, `make eco`, `make finish` | global routing with repair, detailed routing with fill cells, the ECO stage on the routed database (hold delay cells, timing repair and antenna repair, flow/eco.tcl), and metal fill, final report and GDS |
| `make signoff` | the base revision's floorplan (`make base-floorplan`) and reference (`make base-reference`), the whole flow to GDS, `signoff run` of every check with the frozen pins and outline judged against that floorplan, and the project's own checks on the final database, `make views-timing` and its bad cases after sign-off's report (SIGNOFF_ARGS=--record renews runs/signoff.csv) |
| `make scan-sim`, `make scan-sim-bad` | shifts a pattern through every scan chain of the final netlist, and the same on a chain that skips a flop, which must fail |
| `make reset-sim`, `make reset-sim-bad` | four-state simulation of the final netlist through both resets, and the same with one status register unreset, which must fail |
| `make clock-report`, `make clock-report-bad` | insertion delay, skew and port register spread at both corners, and the same on a placement without a tree and on a delayed sink, which must fail |
| `make idle-power` | idle against workload-window standard-cell power from gate-level activity |
| `make sram-lead` | each SRAM clock pin's lead on the registers at its port and the worst setup and hold slacks into and out of every SRAM port, at the slow and fast corners in func mode, on the final database with the views' SPEF (FLOW_WORK), in FLOW_WORK/sram_lead/sram_lead.rpt; a report that judges nothing and fails only when it can't read its inputs |
| `make views`, `make views-check-bad` | the hand-off views of a finished run (FLOW_WORK) in FLOW_WORK/views, with an SDC for each mode and corner, checked against each other, and the check on five planted faults, which must fail |
| `make views-timing`, `make views-timing-bad` | flat timing of the views in OpenSTA, one session a corner, from both netlists against sign-off's report of the same run (VIEWS_SIGNOFF, default build/signoff/drm_demap), with every driver annotated, each model's clock-to-output against the block's own and each SDC's reference registers against sign-off's, in FLOW_WORK/views_timing/views_timing.rpt, and the same on views with the slow SPEF as the fast one, on either netlist without its antenna diodes and on the slow corner's SDCs as the fast ones, each of which must fail |
| `make triage` | the channels' east-west demand against their free tracks on a placed database, by unit and macro, and the worst setup paths with their ends' places (TRIAGE_DB) |
| `make base-rtl`, `make base-tb` | the base revision's RTL (eco/base/rtl.patch) and its testbench and cases (eco/base/tb.patch) applied to copies in BASE_COPY (default build/base), whose cases must equal those of `tests/cases/generate.py --revision base` |
| `make base-patches` | eco/base/ written by git from rtl/, tb/ and the case folders of this tree back to those of BASE_REF |
| `make base-floorplan` | the base revision's floorplan, built by make from an export of BASE_REF (default the tag base-1.0) in BASE_WORK, the start database of sign-off's frozen check |
| `make pin-plan` | flow/pin_plan.tcl, every signal pin of a placed base database (PIN_SOURCE), from which both revisions' floorplans place their pins |
| `make mutant-proofs` | proofs on their units that three surviving mutants change no output that is used, with a control for each kind of proof that must differ (outside CI) |
| `make lanes-bench`, `make lanes-bench-bad` | the assertion build with DRM_DEMAP_LANES at 4 and at 3 for the RTL and the testbench, every run of the bench at each, which fails at three lanes on the two runs that check the bound between passes; and the four-lane bench around a top fixed at two lanes, which must fail the workload's pass limit (outside CI and sign-off) |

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
