# drm_demap

drm_demap is the DRM30 multilevel demapper and cell deinterleaver of the receiver SoC. It takes equalized cells from the OFDM demodulator on clk_fe, undoes the long cell interleaving over five frames, computes max-log bit metrics for one coding level at a time on clk_core at 90 MHz, streams them in decoder order to the Viterbi decoder beside it, and re-encodes the decoded bits into decisions that prune the constellation for the next level. It is one flat level in IHP SG13G2 with fourteen SRAM macros, built with OpenROAD-flow-scripts.

![Layout of the final revision, release 1.2, runs/release_1_2_final.rst](runs/images/release_1_2_final.png)

Neither revision is **signed off**. Release 1.2 mends two defects of both revisions. A core reset now holds s_cell_tready low from its assertion, where a beat taken in its first two clk_fe cycles was flushed and its frame lost (commit 18575b2). The bit permutation proof now runs every N1 at every N: at LANES 2, the built configuration, all 32,558,409 passes keep at least 95 cycles within the pass limit, and since 1,514 passes miss it at four lanes at any queue depth, the specification allows LANES 2 alone (runs/bit_perm_full_proof.rst). The RTL, testbench and proof of release 1.2 pass every step of CI, with sign-off's mutant check open at 24 of 30 against a bar of 26. Both revisions' layouts were built again from synthesis at commit f40606a, the base revision's floorplan now with the final revision's pin-edge strips, which took its global route from 108 tracks of overflow to none. The base revision's layout reached `make signoff REVISION=base` at commit 3bc878d: every project check passed, and sign-off ended in SIGNOFF OPEN with only the mutants open (23 of 30); its full-load standard-cell power misses release 1.1's target by 0.265 mW (runs/release_1_2_base.rst). The final revision's layout reached `make signoff` at commit c75a939: every project check passed, and sign-off ended in SIGNOFF OPEN with only the mutants open (24 of 30), at setup +0.466 ns and hold +0.050 ns, with idle standard-cell power at 0.922 mW against the target of 1.0 mW (runs/release_1_2_final.rst). Its ECO stage ran rounds 1 to 3 at commit e735dfa and round 4 on at commit c75a939, from round 3's checkpoint (runs/release_1_2_final.rst). Two revisions share one outline and pin set: the base revision and the final revision, which adds iterative multistage decoding. The tree holds the final revision's RTL, testbench and cases, and the base revision's as patches in eco/base/. Each miss is listed below and in signoff/pending.

## Releases

Only main is delivered, so a release is named by the commit on main whose inputs built it. No target reads a tag or another git reference, apart from `make release-patches`, which writes eco/release_1_0_1/ from release 1.0.1's commit. An earlier release is rebuilt from a clean clone of main checked out at its commit, for example release 1.0.1 with `git checkout 8184a7a`, then `make signoff` and `make signoff REVISION=base`.

| Release | Revision | Commit | Run record | Sign-off |
|---|---|---|---|---|
| 1.2 | final | c75a939 (f40606a from synthesis to detailed routing, e735dfa for ECO rounds 1 to 3, c75a939 from round 4 on, resumed from round 3's checkpoint) | runs/release_1_2_final.rst | SIGNOFF OPEN, mutants open; every project check of `make signoff` passed |
| 1.2 | base | 3bc878d (f40606a with the pin-edge strips from synthesis to detailed routing, whose inputs 3bc878d keeps) | runs/release_1_2_base.rst | SIGNOFF OPEN, mutants open; every project check of `make signoff REVISION=base` passed |
| 1.1 | final | 717c038 | runs/release_1_1_final_detours.rst | SIGNOFF OPEN, mutants open; release run SIGNOFF FAIL on the mutants alone |
| 1.1, second run | final | 03b98f3 | runs/release_1_1_mended_final.rst | SIGNOFF FAIL, electrical (two slew pins) and mutants |
| 1.1, first run | final | cf235f1 | runs/release_1_1_final.rst | SIGNOFF FAIL, routing, lvs and mutants |
| 1.1 | base | 458f263, 9d56c8f and cf235f1 | runs/release_1_1_base.rst | not built to the end: the ECO stage was stopped in all three runs; power and clocks read on the routed database before it |
| 1.0.1 | final | 8184a7a | runs/release_1_0_1_final.rst | SIGNOFF OPEN, mutants open |
| 1.0.1 | base | 8184a7a | runs/release_1_0_1_base.rst | SIGNOFF OPEN, mutants open |
| 1.0 | final | 83014c1 | runs/final_signoff_run.rst | SIGNOFF OPEN, mutants open |
| 1.0 | base | e9a2f6f, not on main | runs/base_rebuild_run.rst | SIGNOFF OPEN, mutants open |

Release 1.0's base revision was built from a commit outside main's history, whose inputs were the RTL, testbench, pins, floorplan and flow of commit 3a41b4b with the main line's ECO stage. Release 1.0.1 builds it from eco/base/ and this tree's flow with the floorplan's pin-edge strips left out. Its synthesized netlist differs from release 1.0's only in the source paths of its attributes, and every database from the floorplan to the final one is the same bit for bit (runs/release_1_0_1_base.rst).

## RTL

The base revision's RTL was frozen at commit 5eacaed. Every later change names its reason: the removed multiplier in demap_lane (d0b5805, the requirement that every cell serve the function), a deeper decision FIFO in pos_xbar at three and four lanes (ae6cf19, a failing bit permutation proof; the built configuration at two lanes is unchanged), and in release 1.0.1 pos_xbar's queue overflow assertions disabled in reset and the lane count taken from DRM_DEMAP_LANES where a bench defines it (e1adfaa, for the lockstep run from a random start and the lane benches). Neither change moves a synthesized cell: the final revision's netlist is the same as release 1.0's. Release 1.1 changes the RTL of both revisions for power (03a24f5, the power budget of release 1.0.1 in runs/power_budget_release_1_0_1.rst): two root clock gates for the control units and the running branch, and the FIFO's landing register loaded only with a read. Release 1.2 mends cell_fifo in both revisions (18575b2): the rst_core_n pin clears the clk_fe side's flag of the core at once, so s_cell_tready is low while the core is in reset and no beat is taken and then flushed. The lockstep against release 1.0.1 (`make lockstep-release`), whose copies take the same mend (eco/release_1_0_1/mend.patch), finds no output of either revision moved in any cycle by the power changes. The specification allows LANES 2 alone: at four lanes 1,514 of the bit permutation proof's 32,558,409 passes miss the pass limit, by up to 14 cycles, and no queue depth mends it, and at three lanes the bound between passes is not given. Three and four lanes still elaborate for the lane benches. The final revision now synthesizes to 42,916 cells and the base revision to 42,295. The outline is fixed at a core of 2803.20 x 1867.32 um (die 2823.36 x 1890.00 um), 51.1% utilization of the base netlist when it was set. The final revision's RTL measures 42,872 cells against the base's 42,301 (+1.35%) and 737,649 um2 of cell area against 730,100 um2 (+1.03%), well under the planned 8%, and adds no logic to reach a size.

## Targets and results

Each figure names the run that made it. The rows of the RTL, testbench and proof (level pass, frame cycles, lanes, testbench, coverage and mutants) are release 1.2's, from CI's steps at commit 07212ca and the full proof of runs/bit_perm_full_proof.rst; CI at commit 1f40dd0, with the status monitor's rule for clk_fe resets that may act either way, gave the same coverage and mutant figures. CI at commit ea38aab passed 23 of 23 steps, in 36 minutes on four cores with an empty HOME, and at commit 8dcf0c3, whose ECO stage differs only in comments, 23 of 23 in 28 minutes on eight cores. Later commits change only documents and comments; CI was not run again on them. Every layout figure of the final revision comes from release 1.2's `make signoff` at commit c75a939 (runs/release_1_2_final.rst), unless a row names another run. Every layout figure of the base revision comes from release 1.2's `make signoff REVISION=base` at commit 3bc878d (runs/release_1_2_base.rst), unless a row names another run.

| Target | Specification | Base revision | Final revision |
|---|---|---|---|
| clk_core period, slow corner | 11.111 ns | setup +0.272 ns at sign-off (func), shift mode +5.813 ns, met | setup +0.466 ns at sign-off (func), shift mode +5.109 ns, met |
| hold | met at every corner | +0.002 ns at the fast corner (func), +0.052 ns (shift), met | +0.050 ns at the fast corner (func), +0.053 ns (shift), met |
| clk_core insertion delay and skew | at most 3.0 ns and 0.6 ns | 2.788 ns and 0.401 ns at the slow corner, 1.292 ns and 0.213 ns at the fast corner; port register spread 0.196 and 0.113 ns against 0.25; met (`make clock-report`) | 2.761 ns and 0.522 ns at the slow corner, 1.271 ns and 0.255 ns at the fast corner; port register spread 0.150 and 0.076 ns; mean at the port registers 2.596 and 1.191 ns, within 0.10 ns of release 1.0.1's 2.517 and 1.162 ns; met (`make clock-report`) |
| clock slew | 150 ps at the clock pins | 75 ps at worst, met (sign-off clocks check) | 81 ps at worst, met (sign-off clocks check) |
| routing | Metal1 to Metal5, no overflow | 16 tracks of overflow after global routing (2 in runs/capacity_run.rst); 0 in release 1.2's layout with the pin-edge strips, against 108 without them (runs/release_1_2_base.rst), met at global route; the route mending stage left 0 router violations and 0 detoured nets, and sign-off's routing check passes, met | 0 tracks of overflow after global routing in release 1.2's layout, met at global route; 1 track in release 1.1 (84 in its first run, 13 in release 1.0.1); the route mending stage left 0 router violations and 0 detoured nets (5 before it), and sign-off's routing check passes, met |
| antennas | none | 0 nets at sign-off, met | 0 nets after the route mending stage (check_antennas) and at sign-off, met |
| DRC and LVS | clean | DRC clean (density not checked by the command); LVS clean, met | DRC clean (density not checked by the command), met; LVS clean, met |
| slew and capacitance | the cells' limits | no pin over its slew or capacitance limit at any corner (sign-off electrical), met | no pin over its slew or capacitance limit at any corner (sign-off electrical, 19 of 19 items), met; the ECO stage's last round left two slew pins on the loads of one detoured net, which the route mending stage routed again |
| final netlist against the RTL | matches | sign-off's rtl, equiv and gatesim checks pass | sign-off's rtl, equiv and gatesim checks pass |
| static IR drop | 3% per rail | 0.195% (2.335 mV) at 59.38 mW, the workload's power, met | 0.057% (0.684 mV) at 63.33 mW, the workload's power, met |
| level pass at N = 4096 | at most 4096 / LANES + 126 cycles (2,174 at two lanes) | 2,075 cycles (bench) | 2,075 cycles for the first pass; every pass held by the pass_limit assertion in the assertion build of the final bench; at every N and N1 at least 95 cycles within ceil(N / 2) + 126 (`make bit-perm-proof-full`, runs/bit_perm_full_proof.rst); at four lanes, which the specification does not allow, 1,082 cycles against the requirements' 1,150 at N = 4096 (`make lanes-bench-4`), and 1,514 passes of other N over the limit |
| frame cycles with iterations | within the frame period | 22,711 cycles busy for the workload's first frame (bench) | 22,709 without iterations, 35,004 with one and 49,057 with two (final bench) |
| lanes | 2 to 4 accepted by the requirements; the specification allows 2 | 2 (runs/synthesis_lanes.rst) | 2 |
| size | about 30,000 instances | 42,466 cells after synthesis in release 1.2, macros and buffers included (42,452 by sign-off's count; 42,301 in release 1.0.1) | 42,930 cells after synthesis in release 1.2 (42,916 in release 1.1, 42,872 in release 1.0, runs/final_trial.rst); sign-off counts 42,916 against the locked limit of 60,000, which is twice the planned size (signoff/pending, size-limit) |
| utilization | 51% of the base netlist at the outline, about 55% for the final revision | 51.1% when the outline was set; 50.8% in release 1.2 (`make check-floorplan`) | 51.3% (`make check-floorplan`) |
| scan chains | every chain shifts, none ends on a synchronizer | 8 chains shift 6,862 flip-flops in 2,142 cycles on the final netlist (`make scan-sim`), met | 8 chains shift 6,925 flip-flops in 2,154 cycles on the final netlist (`make scan-sim`), met |
| reset | no control output unknown after reset | passes on the final netlist (`make reset-sim`) | passes on the final netlist (`make reset-sim`) |
| idle power | at most 15% of full-load standard-cell power | 2.6% (0.945 mW against 36.339 mW, typical corner; `make idle-power`), met | 2.4% (0.922 mW against 37.796 mW, typical corner; `make idle-power`), met |
| idle standard-cell power (release 1.1) | at most 1.0 mW, typical corner | 0.945 mW (`make idle-power`), met (2.425 mW in release 1.0.1) | 0.922 mW (`make idle-power`), met; 1.005 mW in release 1.1, missed by 0.005 mW |
| full-load standard-cell power (release 1.1) | at least 10% below release 1.0.1's: 38.6 mW final, 36.0 mW base | 36.339 mW, 9.3% below 40.082 mW, missed by 0.265 mW (signoff/pending, power-base-load); 35.859 mW on the routed database before the ECO stage | 37.796 mW, 11.9% below 42.904 mW (38.318 mW in release 1.1); sign-off's power check 63.33 mW with the SRAMs; met |
| frame average at 1% busy (release 1.1) | given with its formula | 0.99 x 0.996 + 0.01 x 59.115 = 1.577 mW (0.99 x 2.476 + 0.01 x 62.859 = 3.080 mW in release 1.0.1) | 0.99 x 0.973 + 0.01 x 63.038 = 1.594 mW, against 3.333 mW in release 1.0.1 |
| testbench | every run passes | 12 of 12 runs, and the assertion build (`make base-function`) | 13 of 13 runs of the final bench on the final RTL, its twelve and part_lengths (`make bench-assert`, `make signoff-function`) |
| coverage | 90% of lines and branches | 99.00% of lines and 98.61% of branches (sign-off), met | 100% of lines and 99.8% of branches (`make signoff-function`), met |
| mutants | 26 of 30, and 14 of 20 in control logic | 23 of 30 and 16 of 20 (sign-off), open | 24 of 30 (23 by the design's own bench) and 16 of 20 (sign-off and `make signoff-function`), open |

## Open items

- Neither revision is signed off: the last finished layouts of both end in SIGNOFF OPEN on the mutants alone (signoff/pending, make-signoff).
- `make signoff` from a clean checkout has not been shown to reach sign-off's verdict for either revision (signoff/pending, clean-signoff). Clean runs of both revisions at commit 5dfe6a9, in one go from synthesis on 7 threads each, were stopped by hand at 13:44 UTC in the ECO stage's third round, 7 h 17 min in, as the work session that ran them ended (runs/clean_signoff_5dfe6a9.rst). The last finished layouts are the final revision's at commit ea38aab, whose stages up to detailed routing ran at commit 50afcd9 and whose ECO rounds 1 and 2 ran at commit 69359c7, resumed through ECO_RESUME_FROM (runs/eco_router_stop.rst), and the base revision's at commit 3bc878d, whose flow predates the guide cut and the restart (runs/release_1_2_base.rst).
- Release 1.2's final layout was built in two steps: the ECO stage's rounds 1 to 3 at commit e735dfa, whose round 4 stopped on an exception from the detailed router (vector<bool>::_M_fill_insert), then round 4, route mending, finishing and sign-off at commit c75a939 from round 3's checkpoint (ECO_RESUME_FROM, runs/release_1_2_final.rst). The base revision's layout was built by the flow at commit 3bc878d and not again with the later ECO stage changes.
- The detailed router's stop is not mended: clean runs of `make signoff` at commit fd6bfbb stopped in the ECO stage (`Error: eco.tcl, 696 eco: detailed routing stopped: vector<bool>::_M_fill_insert`), and no clean run has passed the ECO stage since. The ECO and route mending stages cut every guide box over 32 gcells on both sides into pieces before each detailed route, and a round that the router stops is started again once, in a new process, from the last whole round's checkpoint, which only a trial has shown (runs/eco_router_stop.rst). In the clean runs at commit 5dfe6a9 the cut cut nothing, and guides-tiles passes still ran single workers merged from strips for 20 to 40 minutes on one thread at up to 15.7 GB, the kind of worker that overflows the router's count when it covers most of the core. Cutting strips as well bounded them in a trial of round 1 (6 minutes, 8.6 GB) but left 7 to 13 violations after each route (runs/clean_signoff_5dfe6a9.rst). The final revision's `make signoff` at commit ea38aab, resumed as above, reached SIGNOFF OPEN with only the mutants open, every project check passed, at setup +0.541 ns (slow corner) and hold +0.038 ns (fast corner). CI runs the flow to global placement, so only `make guide-cut-check` and its bad cases cover the cut there.
- ECO stage: its incremental global route, which ends with congestion, takes some rerouted nets around the core, and a round's setup slack can fall by several nanoseconds until the next round repairs the nets that it detoured. Every clock net's guides are read after each global route and antenna repair, a detoured clock net is guided over its pins' box, and a clock wire still detoured after the route is routed again within the round. Signal nets keep their detours for the later rounds and the route mending stage, which routes again any net over three times its pins' half perimeter plus 300 um. The skew step never takes back a delay buffer (13 on the SRAM clock pins in release 1.2's final layout).
- Power: the base revision's full-load standard-cell power, 36.339 mW, misses release 1.1's target of 36.074 mW by 0.265 mW (signoff/pending, power-base-load). The final revision meets both of release 1.1's power targets: 0.922 mW at idle against 1.0 mW, and 37.796 mW at full load, 11.9% below release 1.0.1's.
- Mutants: 24 of 30 caught (bar 26) and 16 of 20 in control logic (bar 14) on release 1.2's final RTL, 23 of 30 by the design's own bench, with the same survivors as in release 1.1 (0, 17, 19, 21, 27 and 30, and 94, 96, 97 and 99), for which doc/verification.rst (Mutants) gives the evidence. The base revision's is 23 of 30 and 16 of 20 in `make signoff REVISION=base` at commit 3bc878d; `make mutant-proofs` proves that its survivor 33 (bit_perm's copy_mode without a reset) changes no output, since every read of copy_mode waits for a start that loads it (doc/verification.rst, Mutants); sign-off's own proof leaves it undecided, so it counts as a survivor.
- The reset mend: s_cell_tready falls 6.815 ns after rst_core_n at the slow corner on release 1.2's final database, and 4.524 ns on the base revision's (`make reset-ready`, scripts/reset_ready.tcl), against the interface's 11.111 ns. Sign-off does not time that path, which runs through a flip-flop's clear.
- Clocks pass. The ECO stage delays each SRAM clock pin that arrives more than 0.55 ns before the latest flip-flop. In release 1.1 the lead of the final revision's SRAMs on their port registers is -0.177 to +0.033 ns at the slow corner (`make sram-lead`), since the ECO stage delayed each pin in two rounds, against 0.161 to 0.371 ns in release 1.0.1. The specification (SRAM clock lead) gives this rule and the margins that it leaves, in place of the 0.3 to 0.4 ns first planned. In release 1.2's final layout the leads on clk_core are 0.271 to 0.379 ns at the slow corner and 0.106 to 0.155 ns at the fast corner. Hold at the SRAM inputs is repaired, at +0.050 ns or more at the fast corner in release 1.2's final layout (+0.110 ns at the slow corner).
- Hand-off views: DRC and LVS run on the flow's GDS (6_final.gds), not on the views' GDS, which is streamed again from the same final database and is only compared with drm_demap_physical.v master by master, with its routing vias counted. drm_demap.v is timed flat in functional mode alone, and shift mode from drm_demap_physical.v, and the typical corner's slacks are not compared with sign-off's. The views of the release run keep the antenna diodes in drm_demap.v and give an SDC for each mode and corner. They time as sign-off does from either netlist, with every driver annotated and every port delay's reference register at sign-off's arrival at each corner (`make views-timing`, runs/release_1_0_1_final.rst and runs/views_per_corner.rst).
- `make lanes-bench` fails at three lanes, which the specification does not allow: workload, iteration, reset_fe and part_lengths stop on the bound between passes, which has no value there (signoff/pending, lanes-bench).
- The testbench holds status_error's rise to 4 core cycles after rst_fe_n and after a beat with an s_dec_last error, as the interface chapter gives. The rise after a framing drop and the fall after a clear are checked only in order, a new error in the same cycle as a clear cannot be made at the ports, and the decision latency is checked only in workload, iteration and reset_fe (doc/verification.rst, Not covered).
- The final revision's design review (doc/design_review.rst, FR1 to FR13) is settled in the specification. Its tests are in the final bench for FR1 to FR3, FR5, FR6, FR8, FR10 and FR11. The lockstep run of both RTLs (FR4, `make lockstep`) passes every base run with the iteration field cleared, and a reset_fe run with s_dec_last errors.

## Use

The project needs these tools on the machine: the sign-off command `signoff` (the project's sign-off, configured in signoff/), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD and OpenSTA, Yosys with read_slang, Verilator, Icarus Verilog, Python 3.11 with NumPy and, for `make views`, the klayout module, and the IHP SG13G2 kit in `$PDK_ROOT`.

The tree builds both revisions. Each has its own work folder and sign-off configuration:

```
make signoff                  # final revision: build/flow, signoff/drm_demap.toml
make signoff REVISION=base    # base revision: build/flow_base, signoff/drm_demap_base.toml
```

With REVISION=base the Makefile applies eco/base/ to a copy in build/revision_base, whose design.json names the copied RTL, testbench and cases, and builds its floorplan with the same pin-edge strips. `make signoff` on the final revision first builds the base revision's floorplan in the same way (`make base-floorplan`, in build/base_floorplan) and passes its folder to `signoff run` (-D base), whose frozen check compares the final layout's pins and outline with it. CI's sign-off steps (`make signoff-function`, `make base-function` and `make signoff-early`) leave the frozen check out, so only `make signoff` judges the frozen pins and outline. `signoff run signoff/drm_demap.toml --release` on the final revision's run fails on the mutants (runs/release_1_0_1_final.rst).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: installs what it needs and runs every step below in order |
| `make model-check` | the reference model's tests, the bit permutation proof, its engine's cross-check against the NumPy model and the engine's bad cases |
| `make bench-assert`, `make bench-assert-bad` | the testbench built with the RTL assertions on and the decision latency check (tests/decision_latency.sv) bound in, and the same on pos_xbar without its same-word hold, and on pos_xbar without that hold in its decision writes alone (noisy run), each of which must fail |
| `make bench-decoder-bad`, `make bench-error-bad`, `make bench-framing-bad`, `make bench-fifo-bad`, `make bench-latency-bad` | the assertion build on a copy of one RTL file with a fault, or on a copy of a case with a wrong expected value, each of which must fail on the bench's check of the s_dec_last rules, status_error, the metric beats after a framing error, the cell FIFO or the decision latency |
| `make lockstep`, `make lockstep-bad` | the base revision's copy (`make base-rtl` and `make base-tb` in build/lockstep/base) and a renamed copy of rtl/ in one simulation under the base testbench, every output compared in every cycle of both clocks on every base run with the iteration field cleared and on s_dec_last errors, and the same with one iteration in one packet and with a re-encoder that always ends by count, which must fail |
| `make lockstep-release`, `make lockstep-release-bad` | each revision beside release 1.0.1's RTL of the same revision (eco/release_1_0_1/), renamed, every output compared in every cycle of both clocks on every run of the revision's own testbench and on the harness's stimulus around the clock gates (tests/release_harness.sv); `make lockstep-release-final` and `make lockstep-release-base` run one revision each; the bad target runs the harness on the final RTL with a control gate that opens a cycle late and with the clk_fe reset flag clocked behind it, each of which must fail |
| `make base-reference`, `make base-reference-bad` | the base revision's RTL renamed base_* in build/base_reference, which sign-off's extra bench (tests/base_reference.sv) runs beside the design as a cycle-exact reference on the ten runs with the iteration field at 0, and the assertion build with the reference on the workload run (two iterations), which must fail |
| `make signoff-function` | `make base-reference`, then `signoff run` of lock, design, bench, coverage and mutants |
| `make base-function` | the base revision's copy from eco/base/, then `signoff run signoff/drm_demap_base.toml` of lock, design and bench |
| `make ci-flow` | synthesis, floorplan and global placement, with the constraints checked on the placed design |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make check-floorplan-bad` | the same check on a floorplan that must fail |
| `make guide-cut-check`, `make guide-cut-check-bad` | the cutting of guide boxes over 32 gcells on both sides that the ECO and route mending stages run before each detailed route (flow/detour.tcl, cut_guides), on guides made on the placed design (scripts/cut_guides_check.tcl): every piece of such a box within 32 gcells a side and inside it, on its layers and with its flags, the pieces covering it without overlap, and a strip one gcell high across the core and a short guide kept whole; and the same on a cut whose last piece runs past its guide and on a cut that also cuts strips, each of which must fail |
| `make signoff-early` | `signoff run --early` on the placed database |
| `make place` | placement through detailed placement, with setup repair |
| `make cts` | the clock tree from flow/pre_cts.tcl and flow/post_cts.tcl, with timing repair |
| `make global-route`, `make route`, `make eco`, `make mend`, `make finish` | global routing with repair, detailed routing with fill cells, the ECO stage on the routed database (hold delay cells, timing repair and antenna repair, flow/eco.tcl; guide boxes over 32 gcells on both sides cut into pieces before each detailed route, strips kept whole; a round whose detailed route the router stops with an exception is started again once in a new process from the last whole round's checkpoint, with its log in 5_4_eco_restart<N>.log; a stopped stage resumes after its last whole round at the same inputs and NUM_CORES, and ECO_RESUME_FROM=<key> takes the checkpoint of a run with other inputs), route mending (the nets that the ECO stage's last detailed route left shorted, or routed at over three times their pins' half perimeter plus 300 um, routed again with new guides, flow/mend.tcl), and metal fill, final report and GDS |
| `make signoff` | the whole flow to GDS, `signoff run` of every check, and the project's own checks on the final database, then `make views-timing` and its bad cases after sign-off's report (SIGNOFF_ARGS=--record renews runs/signoff.csv); for the final revision first the base revision's floorplan (`make base-floorplan`) and reference (`make base-reference`), with the frozen pins and outline judged against that floorplan; REVISION=base builds the base revision instead |
| `make scan-sim`, `make scan-sim-bad` | shifts a pattern through every scan chain of the final netlist, and the same on a chain that skips a flop, which must fail |
| `make reset-sim`, `make reset-sim-bad` | four-state simulation of the final netlist through both resets, and the same with one status register unreset, which must fail |
| `make clock-report`, `make clock-report-bad` | insertion delay, skew and port register spread at both corners, and the same on a placement without a tree and on a delayed sink, which must fail |
| `make idle-power` | idle against workload-window standard-cell power from gate-level activity |
| `make power-budget`, `make power-budget-bad` | standard-cell power at full load and idle by clock branch and kind, registers by unit and branch, logic and the SRAMs apart, from the bench build and activity windows of `make idle-power`, simulated again in build/power/budget, on a routed database (POWER_DB, outside CI), and the same on a placement without a clock tree and on a tree with a buffer that no builder names, each of which must fail |
| `make sram-lead` | each SRAM clock pin's lead on the registers at its port and the worst setup and hold slacks into and out of every SRAM port, at the slow and fast corners in func mode, on the final database with the views' SPEF (FLOW_WORK), in FLOW_WORK/sram_lead/sram_lead.rpt; a report that judges nothing and fails only when it can't read its inputs |
| `make reset-ready` | the delay from rst_core_n to s_cell_tready through the clear of the FIFO's clk_fe flag of the core, at the slow corner in func mode, on the final database with the views' SPEF, in FLOW_WORK/reset_ready/reset_ready.rpt; a report that judges nothing and fails when it finds no such path |
| `make views`, `make views-check-bad` | the hand-off views of a finished run (FLOW_WORK) in FLOW_WORK/views, with an SDC for each mode and corner, checked against each other, and the check on five planted faults, which must fail |
| `make views-timing`, `make views-timing-bad` | flat timing of the views in OpenSTA, one session a corner, from both netlists against sign-off's report of the same run (VIEWS_SIGNOFF, default build/signoff/drm_demap), with every driver annotated, each model's clock-to-output against the block's own and each SDC's reference registers against sign-off's, in FLOW_WORK/views_timing/views_timing.rpt, and the same on views with the slow SPEF as the fast one, on either netlist without its antenna diodes and on the slow corner's SDCs as the fast ones, each of which must fail |
| `make triage` | the channels' east-west demand against their free tracks on a placed database, by unit and macro, and the worst setup paths with their ends' places (TRIAGE_DB) |
| `make base-rtl`, `make base-tb` | the base revision's RTL (eco/base/rtl.patch) and its testbench and cases (eco/base/tb.patch) applied to copies in BASE_COPY (default build/base), whose cases must equal those of `tests/cases/generate.py --revision base` |
| `make base-patches` | eco/base/rtl.patch and eco/base/tb.patch written again from rtl/, tb/ and the case folders and the base copy that the committed patches give, so that a change made to both revisions moves only its context |
| `make release-patches` | eco/release_1_0_1/ written from rtl/ and the base copy of `make base-rtl` to release 1.0.1's RTL of each revision (RELEASE_REF, default 8184a7a) |
| `make base-floorplan` | the base revision's floorplan, built from this tree with REVISION=base in BASE_WORK (default build/base_floorplan), the start database of sign-off's frozen check |
| `make pin-plan` | flow/pin_plan.tcl, every signal pin of a placed base database (PIN_SOURCE), from which both revisions' floorplans place their pins |
| `make bit-perm-proof-full` | the bit permutation proof over every N and N1 at LANES 2, 4 and 3 through the compiled engine (model/bit_perm_sweep.cpp), failing on any failing pass at LANES 2 and listing those of 3 and 4 as misses, in build/bit_perm_proof/ (outside CI, about 30 minutes on four cores) |
| `make mutant-proofs` | proofs on their units that three surviving mutants change no output that is used, and the base revision's survivor 33, with a control for each kind of proof that must differ (outside CI) |
| `make lanes-bench-4`, `make lanes-bench-bad` | the assertion build with DRM_DEMAP_LANES at 4 for the RTL and the testbench, every run of the bench but part_lengths, and the four-lane bench around a top fixed at two lanes, which must fail the workload's pass limit, and part_lengths at four lanes, which must fail the RTL's pass limit |
| `make lanes-bench` | `make lanes-bench-4` and `make lanes-bench-3`, the same at three lanes, where workload, iteration, reset_fe and part_lengths fail on the bound between passes (outside CI) |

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
| eco/base/ | the base revision's RTL, testbench and cases as patches against the tree, applied to copies for its own flow and sign-off, the lockstep run and the base reference |
| eco/release_1_0_1/ | release 1.0.1's RTL of both revisions as patches against the tree's copies, for the lockstep against that release |
| doc/ | specification, interface, coding facts, verification, integration notes and design review |
| runs/ | the table of runs and a record of each |
