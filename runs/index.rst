Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Standard-cell area (um2)
   * - :doc:`synthesis_lanes`
     - ec58f91
     - synthesis at LANES 2, 3, 4
     -
     -
     -
     -
     -
     - 684,339 at LANES 2
   * - :doc:`trial_placement`
     - 2090e60
     - detailed placement
     - -25.24
     - -28,821
     - -1.61 (fast, no clock tree)
     - 154,176 (earlier netlist, global route)
     - not run
     - 612,000 at global placement
   * - :doc:`pipelined_placement`
     - abb370d
     - detailed placement
     - -13.02
     - -10,899
     - -1.61 (fast, no clock tree)
     - not run
     - not run
     - 711,000 at global placement
   * - :doc:`pipelined_placement` (control copies)
     - 0cf7cc2
     - detailed placement
     - -12.63
     - -8,134
     - -1.61 (fast, no clock tree)
     - not run
     - not run
     - 712,000 at global placement
   * - :doc:`timing_driven_placement`
     - c6ed2c6
     - detailed placement, trial clock tree
     - -0.03 (placement), -0.278 after the tree (flow constraints)
     - -0.03
     - -1.61 (fast, no clock tree), met after the tree
     - did not converge; 49,852 in the 20,000 gcells reported
     - not run
     - 807,000 after placement
   * - :doc:`spine_floorplan`
     - d3a588f, 0b8dfd8, 5aabdb7
     - detailed placement, global routing without a tree
     - no setup violation at detailed placement (flow constraints)
     - 0
     - not run
     - 66,587 with Metal5 closed over the macros; 6,472 with it open, after 30 iterations
     - not run
     - 754,000 at global placement (floorplan check)
   * - :doc:`clock_tree_spokes`
     - 5aabdb7, b161093
     - clock tree, global routing
     - +0.677 after the tree and its repair (flow constraints)
     - 0
     - met after the tree with 971 hold buffers
     - 5,533 after 30 iterations, most at the south-west corner
     - not run
     - 754,000 at global placement
   * - :doc:`stack_at_spine`
     - ac56af7
     - detailed routing, stopped in its twelfth pass
     - +0.08 after repair at global route (flow constraints)
     - 0
     - -0.00 after repair at global route (RSZ-0064)
     - 866 after 30 iterations, all inside macro outlines next to their pin edges
     - 1,303 after the eleventh pass (24,048 after the first)
     - 754,000 at global placement
   * - :doc:`wider_gaps`
     - da92203 with SIDE_GAP 45 um and FEEDTHROUGH 84 um
     - global routing
     - not read
     - not read
     - not read
     - 1,093 after 30 iterations
     - not run
     - not read
   * - :doc:`first_signoff`
     - cab23b6, later stages at 47d7126 to the ECO stage's fixes
     - ECO stage (detailed routing of its round)
     - +0.11 after repair at global route; -0.524 extracted on the routed database
     - -4.86 extracted on the routed database (before the ECO repair)
     - -0.27 after repair at global route; -0.325 extracted on the routed database
     - 709 after 30 iterations
     - 1,044 after twelve passes; 149 antenna nets
     - 754,000 at global placement
   * - :doc:`release_run`
     - 1423528 to the route stage; ECO stage and later at b45a70f
     - whole make signoff: GDS, signoff run, project checks
     - -0.610 at sign-off (slow corner, scaled extraction)
     - -9.19 at sign-off
     - +0.044 at sign-off
     - 709 after 30 iterations
     - 1,761 after the ECO stage; sign-off 903 router violations, 17 DRC, 5 LVS shorts; 8 antenna nets
     - 936,524 placed (sign-off)
   * - :doc:`channel_trials`
     - 4eb407f with the trial scripts of runs/trials, synthesis of 1423528
     - global routing, six trials
     - not read
     - not read
     - not read
     - 1,236 to 3,874 at the iterations read, none below the release run's
     - not run
     - not read
   * - :doc:`density_reserve`
     - 8706312 (clean clone, stopped in detailed routing); ce9ed43 from the floorplan
     - global routing
     - not read; +0.92 after repair at global route (flow constraints)
     - not read
     - not read; +0.04 after repair at global route
     - 899; 120 at density 0.70 with the Metal2 and Metal3 reserves
     - not run
     - not read
   * - :doc:`clock_tree_north_root`
     - aab626f placement, trial scripts in runs/trials/clock_tree
     - global routing
     - +0.709 (func.sdc, global-route parasitics)
     - 0
     - -0.597 at the fast corner (func.sdc, before the route stage's repair)
     - not read
     - not run
     - not read
   * - :doc:`density_run`
     - synthesis of 8706312, floorplan on at ce9ed43, make signoff at c7ed8f0 with one ECO round
     - whole make signoff: GDS, signoff run, project checks
     - -0.450 at sign-off (slow corner, scaled extraction)
     - -1.216 at sign-off
     - -0.020 at sign-off (fast corner)
     - 120 after 30 iterations
     - 163 after twelve passes, 323 after the ECO stage; sign-off 96 shorts, 3 DRC, 7 LVS shorts; 18 antenna nets
     - 927,917 placed (sign-off)
   * - :doc:`views_run`
     - views target at c9b8001, on a copy of the density run's second ECO round
     - hand-off views of the final database, no flow stage
     - -0.479 at sign-off (second ECO round)
     - -1.103 at sign-off (second ECO round)
     - passes at sign-off (second ECO round)
     - not run
     - not run on the views' GDS
     - not read
   * - :doc:`routing_capacity`
     - density run's netlist (8706312), flow of c56cbd3 with one change each; all three at 24c26cc
     - global routing
     - -1.21 after repair at global route (flow constraints, scan_en into the FIFO only; clk_core +0.66)
     - not read
     - +0.04 after repair at global route
     - 91, 49, 28; 2 with all three changes
     - not run
     - not read
   * - :doc:`capacity_run`
     - synthesis of 8706312, floorplan on at 24c26cc, two ECO rounds
     - whole make signoff: GDS, signoff run, project checks
     - +0.312 at sign-off (slow corner, scaled extraction)
     - 0 at sign-off
     - +0.048 at sign-off (fast corner)
     - 2 after 30 iterations
     - 22 after twelve passes, 30 after the ECO stage; sign-off 5 shorts, 0 DRC, 4 LVS shorts; 2 antenna nets
     - 927,969 placed (sign-off)
   * - :doc:`final_trial`
     - final revision from eco/final/rtl.patch before the base tag, flow of 8377e0a (equal to 24c26cc), five threads
     - whole flow to GDS; signoff run of the timing, layout and logic checks named in the record, no DRC, LVS or function
     - +0.14 after repair at global route (flow constraints); -6.389 at sign-off (slow corner)
     - -472.3 at sign-off
     - +0.04 after repair at global route; +0.028 at sign-off
     - 61 after 30 iterations
     - 105 after twelve passes, 110 after the ECO stage; sign-off 20 shorts by rule, 4 antenna nets; DRC and LVS not run
     - 938,090 placed (sign-off)
   * - :doc:`pocket_run`
     - synthesis of 8706312, floorplan on at 1284b81, two ECO rounds
     - whole make signoff: GDS, signoff run, project checks
     - +0.398 at sign-off (slow corner, scaled extraction)
     - 0 at sign-off
     - +0.041 at sign-off (fast corner)
     - 16 after 30 iterations
     - 29 after twelve passes, 12 after the ECO stage; sign-off 2 shorts, 0 DRC, 2 LVS shorts; 4 antenna nets
     - 924,820 placed (sign-off)
   * - :doc:`mended_run`
     - synthesis of 8706312, floorplan to detailed routing at 7d47cdd (pin plan), ECO stage on at 3a41b4b, three
       ECO rounds
     - whole make signoff: GDS, signoff run, project checks
     - +0.372 at sign-off (slow corner, scaled extraction)
     - 0 at sign-off
     - +0.041 at sign-off (fast corner)
     - 16 after 30 iterations
     - 29 after twelve passes, 0 after the ECO stage; sign-off 0 routing violations, 0 DRC, LVS clean, 0 antenna nets
     - 926,725 placed (sign-off)
   * - :doc:`pin_edge_trials`
     - final revision in rtl/, 7100244 with the strip depth and density from the make line; dc9540e keeps 20 um at 40%
     - global routing, five settings
     - +0.60 after repair at global route (20 um, 40%)
     - 0
     - -0.02 after repair at global route (20 um, 40%)
     - 130 without strips, 13 with 20 um at 40%
     -
     -
   * - :doc:`final_first_run`
     - final revision in rtl/ at 0af3cbc (pin-edge strips, three ECO rounds), synthesis of the strip trials
     - whole flow to GDS; signoff run and the project's checks as two parallel jobs
     - +0.486 at sign-off (slow corner, scaled extraction)
     - 0 at sign-off
     - +0.046 at sign-off (fast corner)
     - 13 after 30 iterations
     - 29 after twelve passes, 0 after the ECO stage; sign-off 0 routing violations, 0 DRC, LVS clean, 0 antenna nets
     - 941,895 placed (sign-off)
   * - :doc:`final_signoff_run`
     - final revision, clean clone of 1641f1a advanced to 83014c1 before finishing (same stage inputs)
     - make signoff from a clean checkout, and signoff run --release
     - +0.449 at sign-off (slow corner, scaled extraction)
     - 0 at sign-off
     - +0.029 at sign-off (fast corner)
     - 13 after 30 iterations
     - 29 after twelve passes, 0 after the ECO stage; sign-off 0 routing violations, 0 DRC, LVS clean, 0 antenna nets
     - 941,790 placed (sign-off)
   * - :doc:`base_rebuild_run`
     - base revision, clean clone of the tag base-1.1 (e9a2f6f); a stopped trial of a tag with the pin-edge strips
     - make signoff from a clean checkout of the tag
     - +0.411 at sign-off (slow corner, scaled extraction); the strips trial -3.347 before its ECO stage
     - 0 at sign-off
     - +0.024 at sign-off (fast corner)
     - 16 (24 in the strips trial)
     - 0 after the ECO stage; sign-off 0 routing violations, 0 DRC, LVS clean, 0 antenna nets
     - 927,296 placed (sign-off)
   * - :doc:`reference_signoff_run`
     - final revision, clean clone of 921754d, with the base revision as reference in an extra bench
     - make signoff from a clean checkout, which now fails on SIGNOFF OPEN; databases equal to final_signoff_run's
     - +0.449 at sign-off (slow corner, scaled extraction)
     - 0 at sign-off
     - +0.029 at sign-off (fast corner)
     - 13 after 30 iterations
     - 0 after the ECO stage; sign-off 0 routing violations, 0 DRC, LVS clean, 0 antenna nets
     - 941,790 placed (sign-off)
   * - :doc:`views_per_corner`
     - views scripts of d5de993 on the final database of reference_signoff_run (921754d)
     - hand-off views, views check and views timing with their bad cases, no flow stage
     - +0.449 flat from either netlist (slow corner), as sign-off
     - not read
     - +0.029 flat from either netlist (fast corner), as sign-off
     - not run
     - not run on the views' GDS
     - not read
   * - :doc:`release_1_0_1_final`
     - final revision, release 1.0.1: clean clone of e6bf7cd through the ECO stage, advanced to 8184a7a (same stage inputs) for make signoff
     - make signoff from a clean checkout, and signoff run --release; databases equal to reference_signoff_run's
     - +0.449 at sign-off (slow corner, scaled extraction)
     - 0 at sign-off
     - +0.029 at sign-off (fast corner)
     - 13 after 30 iterations
     - 0 after the ECO stage; sign-off 0 routing violations, 0 DRC, LVS clean, 0 antenna nets
     - 941,790 placed (sign-off)
   * - :doc:`release_1_0_1_base`
     - base revision, release 1.0.1: make REVISION=base in a clean clone of e6bf7cd, advanced to 8184a7a (same stage inputs) for make signoff
     - make signoff from a clean checkout; databases equal to base_rebuild_run's
     - +0.411 at sign-off (slow corner, scaled extraction)
     - 0 at sign-off
     - +0.024 at sign-off (fast corner)
     - 16
     - 0 after the ECO stage; sign-off 0 routing violations, 0 DRC, LVS clean, 0 antenna nets
     - 927,296 placed (sign-off)
   * - :doc:`power_budget_release_1_0_1`
     - make power-budget of b14998f on the final databases of release 1.0.1 (8184a7a), both revisions
     - no flow stage; standard-cell power by clock branch and kind, totals equal to idle-power's (2.628 and 42.904 mW final, 2.425 and 40.082 mW base)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - :doc:`release_1_1_final`
     - final revision, release 1.1: clean clone of f1cd2f3 through placement, the clock tree stage and later at cf235f1, make signoff with --record
     - make signoff from a clean checkout; SIGNOFF FAIL on routing and lvs, mutants open
     - +0.324 at sign-off (slow corner, scaled extraction)
     - 0 at sign-off
     - +0.050 at sign-off (fast corner)
     - 84
     - 79 router violations after the ECO stage; sign-off 0 DRC, 6 routing items and 2 shorts to the supplies, 0 antenna nets
     - 909,441 placed (sign-off)
   * - :doc:`release_1_1_base`
     - base revision, release 1.1: make signoff REVISION=base in a clean clone, as the final revision's (cf235f1), again from global routing at 9d56c8f, and make eco from the second run's routed database at 458f263
     - the first two stopped in the ECO stage's second round, the third in its first; power and clocks read on the routed database before the ECO stage
     - +0.428 and -0.834 after the ECO stage's first round
     - not read
     - -0.034 and -0.056 after the ECO stage's first round
     - 60, then 0
     - 97 and 74 after detailed routing; 130 to 134 and 26 to 87 through the ECO stage's first round
     - not read
   * - :doc:`global_route_reserves`
     - global routes of release 1.1's clock tree databases (cf235f1), both revisions, with the route stage's reserves changed
     - global routing only, no repair
     - not read
     - not read
     - not read
     - 84 to 1 (final), 60 to 0 (base)
     - not run
     - not read
   * - :doc:`release_1_1_mended_final`
     - final revision, release 1.1, second run: from global routing at 9d56c8f, route mending, finishing and make signoff with --record at 03b98f3
     - make signoff: SIGNOFF FAIL on electrical (two slew pins) and on two obsolete pending rows (routing, lvs), mutants open
     - +0.237 at sign-off (slow corner, scaled extraction)
     - 0 at sign-off
     - +0.049 at sign-off (fast corner)
     - 1
     - 0 router violations after route mending (1 after the ECO stage); sign-off 0 DRC, routing and LVS clean, 0 antenna nets
     - 915,711 placed (sign-off)
   * - :doc:`release_1_1_final_detours`
     - final revision, release 1.1, third run: route mending with detours at 81748ac from the second run's ECO database, finishing and make signoff with --record at 717c038, and the --release run
     - make signoff: SIGNOFF OPEN, mutants open; --release: SIGNOFF FAIL on the mutants alone
     - +0.237 at sign-off (slow corner, scaled extraction)
     - 0 at sign-off
     - +0.047 at sign-off (fast corner)
     - 1 (second run's global route)
     - 0 router violations and 0 detoured nets after route mending; sign-off 0 DRC, routing and LVS clean, 0 antenna nets
     - 915,711 placed (sign-off)
   * - :doc:`bit_perm_full_proof`
     - the bit permutation proof over every N1 at every N, through the compiled engine of 52f04ba
     - LANES 2 and 3: no failing pass; LANES 4: 1,514 passes over the pass limit
     -
     -
     -
     -
     -
     -
   * - :doc:`release_1_2_final`
     - final revision, release 1.2: make finish from synthesis in a clean clone at f40606a; the ECO stage again at
       3bc878d, at 125c340, at c003872 and at e735dfa; round 4, route mending, finishing and make signoff at c75a939
       from round 3's checkpoint of the run at e735dfa
     - at 3bc878d stopped in the ECO stage's fourth round; at 125c340 stopped in round 1's first detailed route; at
       c003872 stopped in round 4; at e735dfa the ECO stage failed in round 4 on an exception from the detailed
       router; at c75a939 make signoff: SIGNOFF OPEN, mutants open, every project check passed
     - +0.466 at sign-off (slow corner, scaled extraction; -1.116 before the ECO stage)
     - 0 at sign-off
     - +0.050 at sign-off (fast corner); +0.015 after the third round at 3bc878d with a flip-flop clock pin 1.7 ns
       late
     - 0
     - 23 after detailed routing; 0 router violations and 0 detoured nets after route mending; sign-off 0 DRC,
       routing and LVS clean, 0 antenna nets
     - 907,374 placed (sign-off)
   * - :doc:`release_1_2_base`
     - base revision, release 1.2: make finish from synthesis at f40606a, without and then with the pin-edge strips;
       the ECO stage, route mending, finishing and make signoff REVISION=base at 3bc878d, and make signoff again
       beside the checkout for the lock
     - make signoff: SIGNOFF OPEN, mutants open, every project check passed
     - +0.272 at sign-off (slow corner, scaled extraction; -2.097 before the ECO stage)
     - 0 at sign-off
     - +0.002 at sign-off (fast corner)
     - 108 without the strips, 0 with them
     - 0 router violations and 0 detoured nets after route mending (25 after the ECO stage); sign-off 0 DRC, routing
       and LVS clean, 0 antenna nets
     - 900,924 placed (sign-off)
   * - :doc:`eco_router_stop`
     - final revision: make route from synthesis in a clean clone at 50afcd9; a guide trial and a restart trial
       (runs/trials/); the ECO stage at 69359c7 to round 2, then make signoff at 69359c7 and at ea38aab, each
       resumed after that run's round 2
     - make signoff: SIGNOFF OPEN, mutants open, every project check passed, at both commits
     - +0.567 at 69359c7, +0.541 at ea38aab, at sign-off (slow corner; -1.116 before the ECO stage)
     - 0 at sign-off
     - +0.038 at 69359c7, +0.038 at ea38aab, at sign-off (fast corner)
     - 0 after global routing
     - 23 after detailed routing; 0 router violations and 0 detoured nets after route mending in both; sign-off 0
       DRC, routing and LVS clean, 0 antenna nets
     - 907,430 at 69359c7, 907,447 at ea38aab, placed (sign-off)
   * - :doc:`clean_signoff_5dfe6a9`
     - 5dfe6a9: make signoff and make signoff REVISION=base in clean clones; a trial of ECO round 1 with strips cut
     - ECO stage, round 3, stopped by hand at 13:44 UTC; no verdict
     - +0.547 final, +0.435 base, after ECO round 2 (slow corner)
     -
     - +0.040 final, -0.004 base, after ECO round 2
     - not read
     - 2 after the final revision's first two ECO routes; not run at sign-off
     - not read

Each run that decided something has a record beside this table. Figures come from the reports named in each record.
