Verification
============

drm_demap is verified at its ports by the self-checking testbench drm_demap_tb in tb/. The testbench is written from the interface and specification chapters and never looks inside the design. Every run reads one case from tests/cases, which the reference model in model/ generates: the input beats, the metric beats that the block must send, and the information bits that the Viterbi decoder returns. The testbench drives the input, plays the decoder, compares every metric beat with the model, and checks the handshakes, the status outputs and the resets against the interface chapter. Sign-off builds it with Verilator and runs each entry of the bench's plusargs in design.json as one run.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - drm_demap_tb
     - clocks, resets, the design, the steps of each run, completion, watchdog and figures
   * - cell_source
     - drives s_cell\_ from input.hex under the AXI4-Stream rules, with random gaps, and stops at the first beat of each phase
   * - metric_sink
     - drives m_metric_tready, compares every metric beat with metrics.hex, and holds back the marked beat until its reset
   * - decoder_model
     - plays the Viterbi decoder on s_dec\_ from decoded.hex, level by level, counts the s_dec_last errors that the case marks as their beats are taken, and shares rst_core_n
   * - framing_model
     - the framing rules of the interface chapter applied to the accepted beats, giving the expected status_error and the drops and clears in the order in which the core reads them
   * - status_monitor
     - status outputs, outputs under reset, unknown values after reset, busy windows, the cell FIFO while a frame is in process, and the workload figures
   * - handshake_rules
     - valid and payload held until the transfer, one instance for each of s_cell\_, m_metric\_ and s_dec\_
   * - bench_pkg
     - failure reporting, case file names and the random number generator

clk_core runs at the period that sign-off passes as +period_ns (11.111 ns), and clk_fe at 40.690 ns with an unrelated phase. Every reset is held for 8 clk_fe cycles (325.52 ns), the minimum length of the interface chapter. A run starts with both resets together, and the first input beat is presented at the moment they are released. The testbench changes its inputs 0.1 ns after a clock edge and reads the design's outputs at the edge. +seed sets every module's random number generator (default 1), and the order of beats and the expected results never depend on it.

Case files
----------

Each case is a folder tests/cases/NAME, named after the run's +test value. The testbench reads the three files below with $readmemh. Each ends with a sentinel line, and a file without its sentinel fails the run.

.. list-table::
   :header-rows: 1

   * - File
     - One line
     - Bits
   * - input.hex
     - one s_cell\_ beat, 9 hex digits
     - 31:0 tdata, 32 tuser, 33 tlast, 34 first beat of a phase, 35 sentinel
   * - metrics.hex
     - one expected m_metric\_ beat, 18 hex digits
     - 63:0 tdata, 67:64 tuser, 68 tlast, 69 marked beat, 71 sentinel
   * - decoded.hex
     - one s_dec\_ beat, 1 hex digit
     - 1:0 data, 2 last, 3 sentinel

A case is a sequence of phases, numbered from 0, and the first input beat of each is marked. Before the first beat of phase k (k of 1 or more) the source waits until every earlier beat has been accepted, and the run then takes the step that it defines for phase k (see Runs). The next beat is presented at once, so after a reset it is presented in the first cycle after the release.

A marked metric beat exists only in the reset runs, which reset at it. The sink holds m_metric_tready low at that beat, and the reset is asserted once the block presents it. When the marked beat directly follows a complete level, the reset comes instead 4 to 19 core cycles after the decoder model has returned that level's last bits, which places it in the level's decision writes or copy pass. After rst_fe_n alone the marked beat and the rest of its frame follow as usual. After a core reset the marked beat is the first beat that the block must send after the reset, since the frame in process is dropped.

decoded.hex holds the information bits of every level that has at least one expected metric beat, in the order of the metric streams. The decoder model returns a level's beats as soon as the level's first metric beat has been taken for one level in three, and otherwise after it has taken a random number of that level's metric beats and a random latency. It never starts before the level's first metric beat, and it leaves random gaps between beats, except in the noisy run, where it answers every level from its first metric beat and offers a beat in every cycle. On a core reset it drops the rest of a level whose stream has begun.

Checks
------

The checks below run in every run. The first failure prints BENCH FAIL with the reason, the time and the core cycle, and ends the run. A run prints BENCH PASS as its last line only when every check held and the run completed.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - metric beats
     - tdata, tuser and tlast of every beat equal the model's, in order, and no beat comes after the last expected one
   * - metric stream without gaps
     - after a level's first beat, m_metric_tvalid is high in every cycle until the level's last beat has been transferred, since the stream's six-entry queue covers its read latency (Metric stream and decisions in the specification)
   * - completeness
     - at the end every expected metric beat has been received, every decoded beat taken and the block is idle, and 400 more cycles bring no beat
   * - handshakes
     - on all three streams, valid stays high and the payload holds from the first cycle of valid until the transfer
   * - streams inside a frame
     - m_metric_tvalid and s_dec_ready are high only while status_busy is high
   * - decisions
     - s_dec_ready is high only from the first beat of a level's stream until the level's last decoded beat has been taken
   * - status_busy
     - rises with no level stream open, and falls only after the frame's last level has been sent and all its decoded beats taken, having covered two or three levels
   * - status_frame_done
     - low while status_busy is high, and high from the cycle after status_busy falls, with one cycle of tolerance at each edge of status_busy
   * - status_idle
     - never high together with status_busy after busy's first cycle, falls within 24 core cycles after an input beat is taken, and is high once busy has been low for 1,500 cycles and no beat has come for 100
   * - status_error
     - equal to the framing model wherever the run waits for the block to be idle and at the end, and high after a clk_fe reset until a packet with the clear bit has been accepted
   * - status_error rise
     - high at the fourth core edge after rst_fe_n falls alone, and by the fourth core edge after the transfer of a decoded beat at which the case places an s_dec_last error; any other rise needs a framing drop among the beats accepted after the last drop or clear that status_error has shown
   * - status_error fall
     - only where a packet with the clear bit has been accepted after the last drop or clear that status_error has shown
   * - cell FIFO
     - while a frame is in process and its case names the beat whose end marker completed it, s_cell_tready is low only with at least 256 words held after that marker (or in the cycle after a tlast), no beat is taken with 260 held, and a full FIFO's s_cell_tready rises within 5 clk_fe cycles after status_busy falls
   * - outputs under rst_core_n
     - m_metric_tvalid and s_dec_ready low, status at its reset values (busy 0, frame_done 0, error 0, idle 1), and m_metric_tvalid and s_dec_ready low for 2 cycles after the release
   * - s_cell_tready under reset
     - low at every clk_fe edge at which rst_fe_n or rst_core_n is asserted, read at the edge, so that no beat is taken in reset (Flow control in the interface chapter). A beat offered then is taken after the release
   * - end of frame
     - s_cell_tready low in the clk_fe cycle after a cell beat with tlast
   * - first beat after a reset
     - the beat presented at the release is accepted within 6 clk_fe cycles
   * - unknown values
     - no output is unknown after the first reset has been released
   * - watchdog
     - the run fails when no beat moves on any interface for 60,000 core cycles, or when it exceeds a time limit set by the size of its case

A flip-flop whose start value equals its reset value sees no reset edge in a two-state simulation, and takes the power-on reset only at its first clock. The status values under rst_core_n are therefore judged from the second core edge of the first reset, and from the first edge of every later reset, and s_cell_tready from the third clk_fe edge of the first reset and from the first edge of every later one.

The check of s_cell_tready under rst_core_n once began at the third clk_fe edge after the assertion, where the clk_fe side's flag of the core had passed its two stages. No run offered a beat during a core reset, so a beat 0 taken at the second edge and flushed with the FIFO went unseen. The core then discarded the rest of the packet and the whole frame, and nothing showed the loss. The flag is now cleared from the rst_core_n pin, the check holds every edge, and the entry phases of reset_core offer beats while rst_core_n is asserted. The interface chapter lets s_cell_tready take up to 11.111 ns to fall after the assertion. The RTL has no delays, so the check reads it at every clk_fe edge from the assertion on, even one that follows the fall by 0.05 ns. The bad case core_flag_fe_only keeps the old flag (see Bad cases).

The interface chapter bounds status_error's rise at 4 clk_core cycles after rst_fe_n is asserted and after the transfer of a beat with an s_dec_last error. The fourth core edge after rst_fe_n is that of the two-stage synchronizer through which the core sees the reset, with the status register behind it, read at the next edge. A clk_fe reset that the interface chapter (Resets) lets act either way, one asserted while rst_core_n is asserted or within 4 clk_core cycles after it rises, or asserted again less than 3 clk_fe cycles after the release of such a reset, is held neither to the rise nor to the hold until a clear. No run makes such a reset: every run releases both resets together and asserts rst_fe_n alone only later in a phase, so that rule's allowance is not exercised. A rise from a framing drop and a fall from a clear follow the core's read of the word, which the ports do not show, so they are held to their order and, where the block is idle, to the framing model. A new error and a clear in one core cycle cannot be brought about at the ports: the core reads no word in a cycle in which it sees a clk_fe reset, a packet's last beat is either a clear or a drop, and an s_dec_last error comes while a frame is in process, when no word is read. The clk_fe reset runs check the outcome that the rule gives, status_error high from the reset until a later clear.

The FIFO check counts the words accepted after the beat whose end marker completed the frame in process, a cell beat with tlast counting two. Bits 102:85 of the frame's first metric beat name that beat, in the final revision's cases only. From five clk_fe cycles after status_busy rises, which lets the read pointer settle at the write side, until status_busy falls, the core reads nothing, so the block holds all of these words. Up to four of them may already sit in the read side, fetched before the frame went into process, as the interface chapter gives (Flow control). The runs fill the FIFO 27 times, once in workload, 23 times in iteration and 3 times in part_lengths, and s_cell_tready falls with 257 to 260 words held, never with exactly 256. A full FIFO's s_cell_tready rises 2 clk_fe cycles after status_busy falls, within the bound of 6 clk_fe cycles that the interface chapter gives after a reset release, as it gives none for this case. The reset_fe episodes do not fill it, since their frames of 64 cells end with about 110 words of the following 300 cells held.

Runs
----

The bench's plusargs in design.json list the first twelve runs, and part_lengths is the run of an extra bench of the same testbench (see below). The time is the wall time of each run in the sign-off build of commit 1a92057 with two jobs, on a loaded machine, 4.9 s for all twelve together and 18 s for the bench check with its build. The entry phases of reset_core and part_lengths came later. Their times are from a sign-off run on a machine more heavily loaded, in which workload took 2.42 s and the twelve runs 13.4 s together, and part_lengths's from that run's coverage check, which runs the extra benches.

.. list-table::
   :header-rows: 1

   * - Run
     - Steps and checks beyond the common ones
     - Time
   * - test=workload
     - Sustained traffic with no input gaps, no back-pressure and a short decoder latency. Prints the figures lanes, pass_cycles (from the rise of status_busy to the first m_metric_tvalid of the first frame that is processed, which fails the run above the specification's limit of 2,174 cycles for 4,096 cells at LANES 2), and load_start_ns and load_end_ns (that frame's busy window, the full load of the power measurement).
     - 0.81 s
   * - test=idle
     - Phase 0 is sent at one beat every 2,400 clk_fe cycles, the rate of a 4,096-cell frame every 400 ms. The transfers of its first and last beats give idle_start_ns and idle_end_ns, and no frame may be in process in that window. Phase 1 goes at full rate and completes no frame.
     - 0.39 s
   * - test=depth1_qam16
     - 16-QAM frames at interleaver depth 1.
     - 0.04 s
   * - test=skip_lengths
     - Frame lengths whose permutations skip many candidates.
     - 0.36 s
   * - test=backpressure +seed=3
     - Random m_metric_tready in runs of 1 to 10 cycles, frequent input gaps of up to 12 cycles, and a decoder with a latency of up to 40 cycles and frequent gaps.
     - 0.11 s
   * - test=config_change
     - Configuration changes with frames in the store.
     - 0.12 s
   * - test=framing
     - Framing errors. Every case of the interface chapter's Framing errors table has a phase of its own. Beat 0 of a packet comes inside a frame in phase 4 and inside a packet in phase 12, after beats 0 to 2, and the frame of the new packet must come out both times. Before each phase and before every packet with the clear bit, the run waits until status_idle has been high for 16 cycles and compares status_error with the framing model.
     - 0.08 s
   * - test=reset_fe
     - Phase 1 starts with rst_fe_n once the block is idle with a frame partly collected. Phase 2 starts with rst_fe_n at the marked beat, while a frame is being decoded, and that frame must still come out complete. Phase k from 3 on starts with rst_fe_n at 0.5 ns plus (k - 3) mod 18 thirds of a clk_fe cycle after the edge that took the last beat, so that the resets cover six clk_fe cycles of the pointer transfers. The frames of phases 3 to 9 carry s_dec_last errors at I = 0 (see Final revision).
     - 0.16 s
   * - test=reset_core
     - Phase 1 starts with rst_core_n at the marked beat, in the middle of a metric stream. Phase k from 2 to 19 starts with rst_core_n at the stepped offsets of reset_fe, counted from k - 2. The entry phases from 20 on offer the next beats while rst_core_n is asserted. Phases 20 to 37 start once the block is idle, with rst_core_n at 0.05, 0.5, 6, 13, 20, 27, 34, 40.19 and 40.64 ns after a clk_fe edge, each at 64-QAM and then at 16-QAM (N 100, depth 1), and offer a packet with the clear bit and its frame from the first clk_fe edge after the fall. Phases 38 to 53 are eight pairs. The first phase of a pair holds a packet and 40 cells of a frame that is never completed. The second starts with rst_core_n at 0.2, 13.5, 27 or 40.49 ns after the edge that took the last of them, with its first beat already offered: in the first four pairs the packet with the clear bit of the next frame, and in the last four the cut frame's other 60 cells and then that packet. The framing model discards those cells without an error, since they come before the first beat with index 0 after the reset, so status_error must not rise for them. Every frame whose packet is offered after the fall must come out whole.
     - 1.01 s
   * - test=reset_both +seed=5
     - Every input pin is random for 20 clk_fe cycles before the first reset. Phase 1 starts with both resets at the marked beat, and each later phase with both resets at a random offset within six clk_fe cycles of the last beat. A reset of both domains must not raise status_error.
     - 0.08 s
   * - test=iteration
     - Iterative decoding, with the iteration field set from 0 to 7, s_dec_last errors in frames that iterate, and resets in every phase of a pass (see Final revision).
     - 2.05 s
   * - test=noisy
     - Strong noise and weak CSI, so that the metrics of every level spread over the whole 8-bit range, with every level bit-interleaved at N = 2049. Four more frames at N of 2000 to 2485 make decision reads hold queued metric writes long enough to fill a bank's metric queue to four entries. m_metric_tready repeats four cycles high and three low, and the decoder answers every level from its first metric beat without gaps, so that the decision writes catch up with the stream's reads of their own words. The same-word hold then keeps up to four decision writes in every bank's queue, where the other runs keep at most one.
     - 0.56 s
   * - test=part_lengths
     - Frames just above 3,072 cells with part A just above 2,048 cells, at depth 1, in the final revision's format: three 16-QAM frames with level 0 interleaved by multiplier 21 (N 3096 with N1 2064, N 3109 with N1 2072 and N 3120 with N1 2064), then a 64-QAM frame with two iterations (N 3115, N1 2072, interleaver fields 0, 1 and 2). The decoder answers every pass from its first metric beat, and m_metric_tready stays high. The first pass of each frame is held to the pass limit, and the later ones to the bound between passes.
     - 1.90 s

Sign-off's bench takes twelve runs at most, so part_lengths is the run of a second extra bench in signoff/drm_demap.toml, with the testbench's own files. Sign-off's bench check runs the twelve runs of design.json alone, and its coverage and mutant checks run the extra benches too. tests/bench_assert.py adds the runs of every extra bench with the testbench's top and files, so ``make bench-assert`` and the lane benches run part_lengths as well. At LANES 2 its first passes reach m_metric_tvalid 1,576, 1,582 and 1,588 cycles after status_busy rises, against limits of 1,674, 1,681 and 1,686, and the third pass of the 64-QAM frame, level 2, 1,585 cycles after its pass_start against 1,684, as a probe of pass_start run once outside the repository gave.

The cases of the stepped and random offsets end each phase with a packet for N = 4096 and 300 cells, more than the FIFO holds. The frame before them takes less time than these beats, so it has been processed when the last of them is accepted (in reset_fe it ends with about 110 of them held), and the reset then cuts only an unfinished frame, whatever its offset.

Assertion build
---------------

Sign-off builds the testbench without Verilator's --assert. Verilator 5.046 evaluates concurrent assertions even so, as a one-line test showed, so the RTL's concurrent assertions (the bank wrapper's same-word rule, the queue, flag and clock checks) also act in sign-off's bench runs on the RTL. They do not act in its mutant runs, whose netlist is read without assertions. A second build of the same testbench makes sure of them. ``make bench-assert`` (tests/bench_assert.py) builds it from design.json with --assert, the kit's SRAM models and a model of the clock gate cell (tb/clock_gate_cell.sv), and runs every entry of the bench's plusargs with the sign-off command's clock period, from an initial state of all ones (+verilator+rand+reset+1). A run passes when its last line is BENCH PASS and no assertion has failed. The testbench turns the assertions on when it asserts the first reset, since the state before that is arbitrary. Without this the random inputs of reset_both fired same_word at 6 ns.

The assertion build also binds tests/decision_latency.sv into the testbench, since the decisions are seen at the ports only through the next level's metrics. It counts the decision writes at the banks' port B, those with the decision bit in their mask, and requires the code bits that a decoded beat's information bits make (bits 11:8 of decoded.hex) to be written within 6 core cycles of the beat's transfer, the interface chapter's decision latency. A beat whose decisions meet a port A read of one of their words within that time is counted apart and not held to the bound, as the interface chapter allows. Only the final revision's cases give the code bits, so workload, iteration, reset_fe and part_lengths are checked: 29,444, 59,654, 2,519 and 21,012 decoded beats, the longest at 4, 6, 4 and 4 cycles, and none beside a read.

``make bench-assert-bad`` builds pos_xbar without its same-word hold (tests/cases/hold_removed.py) and must fail on the same_word assertion of a bank in the workload run. It then builds pos_xbar with the hold in the level pass and the copy only, and the noisy run must fail on same_word in the decision writes. CI runs both targets. At LANES 2 all twelve runs pass on the design, and on the design without the hold 11 of the 12 fail on same_word (the workload run at 892.055 us). Only idle passes, since it processes no frame. Without the hold in the decision writes, noisy fails at 110.259 us, and the other eleven runs pass. The testbench before the paced noisy run passed all twelve runs on that design.

Bad cases
~~~~~~~~~

Each check that the status_error, FIFO, s_dec_last, decision latency and s_cell_tready under rst_core_n rules added, and the metric comparison after a packet cut short by the next packet, is seen to fail on a bad input in the assertion build. A bad input is a copy of one RTL file with a fault (tests/cases/rtl_faults.py) or a copy of one case with a wrong expected value (tests/cases/case_faults.py, built with CASE_ROOT pointing at the copy). Each target below must see its run fail with the line given, and CI runs all five.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Run
     - Failure line
   * - bench-decoder-bad
     - the re-encoder's end_by_count tied to 1, so that a level without iterations ends at its count and leaves the extra beat with s_dec_last to the next level
     - reset_fe
     - BENCH FAIL at 72366.900 ns: a pass's metric stream began before the decoded beats of the pass before it
   * - bench-error-bad
     - the core's flag of the clk_fe reset through three stages
     - reset_fe
     - BENCH FAIL at 28741.188 ns: status_error low at the core edge 4 after rst_fe_n fell
   * - bench-error-bad
     - every accepted packet clears status_error
     - framing
     - BENCH FAIL at 18440.364 ns: status_error fell with no packet with the clear bit taken since it rose
   * - bench-error-bad
     - every store restart raises status_error, a change of N or depth included
     - config_change
     - BENCH FAIL at 58154.652 ns: status_error rose with no dropped frame, s_dec_last error or clk_fe reset before it
   * - bench-error-bad
     - the case's error beats placed eight beats early in their passes
     - reset_fe
     - BENCH FAIL at 71522.388 ns: status_error low 4 cycles after a decoded beat with an s_dec_last error
   * - bench-error-bad
     - frame_ctrl's parser resets to WAIT instead of DISCARD, so that the cells before the first packet after rst_core_n are a framing error (reset_wait)
     - reset_core
     - BENCH FAIL at 632289.468 ns: status_error rose with no dropped frame, s_dec_last error or clk_fe reset before it
   * - bench-framing-bad
     - frame_ctrl's parser drops a packet at a beat with index 0 inside it but starts no packet there, so that the new packet and its frame are discarded (packet_restart_lost)
     - framing
     - BENCH FAIL at 177919.788 ns: metric beat 720 (level 0, beat 0 of the level) at core cycle 16011: got tdata b7c8e2e532cdab8e tuser c tlast 0, expected tdata 3f43211e45445658 tuser c tlast 0
   * - bench-fifo-bad
     - the case's completing beats placed eight beats early
     - workload
     - BENCH FAIL at 845287.415 ns: s_cell_tready high with 260 words held after the end marker of the frame in process
   * - bench-fifo-bad
     - the write side's copy of the read pointer through twelve stages
     - workload
     - BENCH FAIL at 1380564.365 ns: s_cell_tready still low 5 clk_fe cycles after the frame that filled the FIFO ended
   * - bench-fifo-bad
     - cell_fifo's u_core_flag, the clk_fe side's flag of the core, reset by rst_fe_n alone (core_flag_fe_only)
     - reset_core
     - BENCH FAIL at 20338.355 ns: s_cell_tready is not low while rst_core_n is asserted
   * - bench-latency-bad
     - a decision write held while its bank reads any word, not only its own
     - workload
     - decision_in_time: decisions of the decoded beat taken at core cycle 78218 not in the banks 6 cycles later

reset_wait fails at the first pair of reset_core whose cells are offered at the fall, and every other run passes on it. The framing model discards the beats after rst_core_n up to the first one with index 0 without a drop, as the interface chapter gives (Framing errors), so no drop allows the rise.

With packet_restart_lost the block still raises status_error for the cut packet, so only the metric comparison sees the fault. Metric beat 720 is the first beat of framing's last phase, where the second frame's metrics arrive in place of the lost frame's. Every other run passes on it, since none sends beat 0 inside a packet.

core_flag_fe_only first fails at the marked reset of phase 1, at the second clk_fe edge after the fall. Run on past its first failure (+max_failures), reset_core fails 56 times on s_cell_tready high with no beat offered, at both edges after each of the 19 earlier falls and at the first edge after each of the 18 falls once idle, and 34 times on a beat taken while rst_core_n is asserted, all of them in the entry phases: at the second edge after each of the 18 falls once idle, and at both edges after each of the 8 falls with a beat offered. From 504,534.804 ns on, 250 metric beats differ from the case, since the frame of phase 20, whose beat 0 was taken in reset, never comes out, and the run ends on its watchdog with 1,267 of 2,642 metric beats received.

A FIFO whose s_cell_tready ignores the full flag is caught first by the RTL's own no_write_while_full assertion (workload at 845,532 ns), so it does not show the bench's check and is not among the targets. The four targets took 146 s together with two jobs and eight builds before core_flag_fe_only was added. bench-fifo-bad alone, with its three builds, now takes 44 s with six jobs.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic at LANES 2. On release 1.2's final RTL (``make signoff-function`` in CI, and ``make signoff`` at commit c75a939 with the same draw), the benches with the extra bench below catch 24 of the 30 (the bar is 26) and 16 of the 20 (the bar is 14), so the check stays open. The command proved mutants 2 and 4 equivalent, and set 26 aside by its rule and drew another in its place. The design's own bench alone catches 23 of the 30 and 16 of the 20, and only that count binds at a release, where an extra bench does not count. The numbers below are those of the draw of signoff 1.6d on this RTL. The testbench at three and four lanes (see Lane benches) reaches the states that six of the survivors need, but it cannot be counted here, since the check draws and simulates its mutants in the RTL at LANES 2. Every output of the block was compared in every core cycle of the twelve runs, valid or not, between the design and each survivor on the sign-off command's mutated netlist, with the testbench of commit 5b5827a, in release 1.0.1's draw. Only the inverted store clock (mutant 13 in this draw) changed an output, and it moves the metric stream one cycle earlier. That comparison has not been repeated with the later testbench.

Base revision as reference
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification (Final revision, Field at zero) requires that with I = 0 in every packet the final revision behaves as the base revision cycle for cycle at every output in functional mode. Sign-off's configuration runs this rule as an extra bench of the same testbench, so that the mutant and coverage checks count it. tests/base_reference.sv is bound into drm_demap_tb and instantiates base_drm_demap, the base revision's RTL with every module and package renamed base\_, which ``make base-reference`` writes to build/base_reference/base_drm_demap.sv from rtl/ and eco/base/rtl.patch (the same copy as ``make base-rtl``). The copy takes the testbench's own input signals, with scan_en, test_mode and scan_in at 0 as the testbench drives the design, and tests/output_compare.sv, which the lockstep run below also uses, compares its eleven outputs with the design's at every falling edge of both clocks from the first assertion of both resets, valid or not. The first difference fails the run with a LOCKSTEP DIFF line that gives the port, the clock, the cycle and both values, and a run that compared no cycle of either clock fails too. The extra bench runs the ten entries of the bench's plusargs whose cases hold I = 0 in every packet: all but workload (I = 2) and iteration. ``make base-reference-bad`` builds the assertion build with the two files and runs workload, which must fail with a LOCKSTEP DIFF line: it fails at 1,087,520.328 ns, clk_core cycle 97,869, on status_busy (base 0, final 1), where the first frame's iteration passes begin. CI runs it.

The extra bench catches mutant 13, whose inverted store clock raises m_metric_tvalid a cycle early (in CI's run, at depth1_qam16's clk_core cycle 440). Run on all ten in release 1.0.1's draw, the same change failed 9 of them; idle processes no frame. It catches no other survivor. Mutants 0 and 94 add port A reads during a level pass, and a read of the word that a metric write leaves for holds that write for a cycle. A probe outside the repository, an RTL copy with each mutant and a counter of the holds, counted 16 to 132 more holds a run than the design (noisy: 4,218 without a mutant, 4,306 and 4,308 with them), and the reference found no output moved by a cycle in any of the ten runs: the held writes leave before the pass would end, so the passes end in the same cycle.

``make mutant-proofs`` (tests/mutant_proofs.py) proves the survivors marked proved on their own unit, with free inputs at the unit's ports and from a start of zeros, as the sign-off command's own proof starts. The unit and a copy with the mutant form a miter, and ABC's dprove must show that no output of the unit ever differs. For mutant 96, which writes only a queue entry beyond the queue's count, the mutant's index entries run beside the unit's own under the unit's control, and k-induction (sby with Yices, depth 2) shows that they agree below the count. It runs outside CI and took 438 s for its ten proofs in one process, with the script of the commit that added the proofs of survivor 33. Each kind of proof has a control that changes an output and must be found: mutant 18 (address_hit loaded with 1, which the bench catches) for the miter, plan_valid without its tail steps for the miter under the re-encoder's assumptions, and the constant of mutant 96 inverted at entry 0, which loses the first index that reaches an empty queue, for the side-by-side entries. Survivor 33 of the base revision's draw, whose direct miter dprove does not decide, is proved through three miters that chain the unit to the mutant: the unit equals the unit whose every read of copy_mode is gated by prepare, launch or generating (33a), the mutant equals the mutant so gated (33b), and the two gated units are equal (33). The gated reads make the two copy_mode registers matter only while that window is open, and it opens only at a start, which loads both. Each miter is decided in about 20 s. Its control (33g) gates the reads by prepare and launch alone, which drops them while generating, and the miter finds an output that differs in frame 4.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Status
   * - 0
     - pos_xbar lane_request issues the decision reads at level 0
     - Timing only. The reads land in no decision, and a read can only delay a metric write to the same word.
   * - 13
     - the clock of the store's clock gate inverted
     - Caught by the extra bench. The store's macros take their inputs on the falling edge, so every store read lands a cycle early. The metric stream then begins one cycle sooner (pass_cycles 2,074 instead of 2,075), which the interface leaves free but the field-at-zero rule does not.
   * - 17
     - pos_xbar lane_enable ignores a missing bank group
     - Not reached at LANES 2. It needs the lanes to meet an empty position queue. In a copy of the RTL the lane benches catch the same change at three lanes.
   * - 19
     - bit_perm first_part_b without reset
     - Proved. Every read of it follows a start that reloads it.
   * - 21
     - pos_xbar metric_fill[4] of bank 2 stuck at 0
     - Not reached at LANES 2. It needs five entries in a bank's metric queue. In a copy of the RTL the lane benches catch the same change at four lanes.
   * - 26
     - reencoder plan_valid without the start branch
     - Set aside by the sign-off command's rule and redrawn. ``make mutant-proofs`` proves it under two assumptions on the re-encoder's inputs: start comes only while the re-encoder is inactive, and stream_open stays low from a reset until the first start. frame_ctrl starts the re-encoder with each level's stream after the previous stream has ended, which waits for the re-encoder, and m_metric_tvalid rises only after that start. The assumptions rest on this reading of frame_ctrl and metric_stream, and without them the proof finds a change in frame 4.
   * - 27
     - pos_xbar metric_count[3] of bank 0 stuck at 0
     - Not reached at LANES 2. It needs eight entries. In a copy of the RTL the lane benches catch the same change at four lanes.
   * - 30
     - bit_perm total[6] bit 2 stuck at 0
     - Not reached at LANES 2. It needs four positions of a group in one bank, and the bit permutation proof's sweeps find at most three. In a copy of the RTL the lane benches catch the same change at four lanes.
   * - 33 (base revision's draw)
     - bit_perm copy_mode without reset
     - Proved, through the three miters 33a, 33b and 33 above. Every read of copy_mode is gated by generating, which the reset clears and which rises only after a start, and every start loads copy_mode. The direct miter of the unit and the mutant gets no verdict from dprove, and ABC's pdr on it reached frame 6 in 500 s without one.
   * - 94
     - pos_xbar lane_request of bank 2 outside the group (control logic)
     - Timing only, as for mutant 0.
   * - 96
     - pos_xbar index entry 2 of bank 4 written when one index arrives at a queue that keeps one (control logic)
     - Proved for every use of the entries. The entry lies beyond the count, so it can change port B's word and mask only while no write leaves, and the bank's port registers pass these to a macro that is not enabled. The proof assumes only pos_xbar's own check that the index count never exceeds its slots.
   * - 97
     - pos_xbar metric entry 4 of bank 3 always written (control logic)
     - Not reached at LANES 2. It needs five entries. In a copy of the RTL the lane benches catch the same change at four lanes.
   * - 99
     - pos_xbar metric entry 6 of bank 0 written on the inverted condition (control logic)
     - Not reached at LANES 2. It needs seven entries. In a copy of the RTL the lane benches catch the same change at four lanes.

A bank's metric queue fills in three phases: the level pass, the copy and the decision writes. model/queue_peaks.py builds cell_store and level_datapath at LANES 2 (or at the lane count of ``--lanes``) with Verilator and the kit's SRAM models (model/rtl_probe/queue_probe.sv), starts a level at its pass, its copy or its stream, and records the largest count of every bank's metric queue in each phase, the cycles in which the lanes wait for a bank group, and the largest share of one bank in a group that bit_perm loads. The probe gives level_datapath each pass's pruning set and end_by_count, as frame_ctrl does. Decision reads follow the pruning set in the final revision, so a probe that leaves it open runs every pass without them. The level pass sweep draws the final revision's passes of a 64-QAM frame: the first sweep of levels 0, 1 and 2 in frames with and without iterations, and the iteration passes of levels 0 and 1, which read the decisions of every other level. The copy and the decision writes are the same in both revisions. The run on the final revision with ``--passes 30000 --copies 100000 --seed 2`` took 463 s in two processes and gave the same figures as the earlier run on the base revision.

.. list-table::
   :header-rows: 1

   * - Phase
     - Levels run
     - Largest count
   * - level pass
     - 30,000 whole levels with N from 64 to 4096, 85% of them with two protection parts, both multipliers, first-sweep and iteration passes
     - 4
   * - copy
     - every N from 64 to 4096 without part A for both multipliers, and 100,000 copies with a part of 32 to 160 cells
     - 3
   * - decision writes
     - eight values of N from 64 to 2049 at rate 1/4, m_metric_tready in runs of 1 to 4 cycles high and 0 to 4 low, and a decoder that offers a beat in every cycle from 0 to 11 cycles after the level's first metric beat
     - 4

No pass left the lanes waiting for a bank group, in line with the model's proof, which finds no dry cycle at LANES 2, and no group put more than three positions into one bank. The group shares are a search here, not a proof. The pruning set acts in the probe: the pass that gave the level pass's peak (N = 1105, N1 = 1047, multiplier 21, level 1) reaches 4 entries with its pruning set and 3 with an empty one.

In the decision writes four entries are the most that the write reserve admits. The re-encoder takes a decoded beat only if every bank queue held at most one entry in the cycle before, and the beat's decisions reach the count three cycles after it is taken, so once a count has passed one at most three more writes arrive. A count of one or more rises only in a cycle in which a write arrives and the head write is held by a port A read of the same word. The stream reads each word in two beats of a level, so a head write is held for at most two cycles in a row. Of the four cycles from the last one-entry cycle on, at most three are held, and the count stays at four or below. This is an argument from the RTL, not a proof. The copy also issues only while every queue holds at most one entry, but its writes reach the count six cycles after their issue, so the argument does not bound it, and the sweep above stands alone there.

The noisy run reaches that bound: its paced m_metric_tready and prompt decoder keep four decision writes in every bank's queue, where the other runs keep at most one. It is also the only run in which the same-word hold acts in the decision writes (see Assertion build). Five entries, which survivors 21 and 97 need, and seven and eight entries (99 and 27) were therefore reached by no run and no sweep at LANES 2.

The timing-only survivors change when a beat leaves, not what it carries. The interface leaves these latencies free, and the specification gives only the pass limit and the stream's rate, which the testbench checks: the workload's level-0 pass against 2,174 cycles, and the metric beats of a level without a gap. Mutant 13 shortens the pass by one cycle, which neither check can catch; the base revision as reference catches it, since the base revision's pass takes 2,075 cycles. The reads that mutants 0 and 94 add change no output in any run. The design's own bench does not pin the pass at 2,075 cycles, a figure that comes from the RTL's own cycle model and not from the specification.

Lane benches
------------

The specification allows LANES 2 alone. Three and four lanes still elaborate, for these benches, which reach queue states that two lanes do not (see Mutants). The RTL takes its lane count from the macro DRM_DEMAP_LANES when it is defined, and from the package's default of 2 otherwise. ``make lanes-bench-4`` and ``make lanes-bench-3`` (both run by ``make lanes-bench``) build the assertion build (see Assertion build) with DRM_DEMAP_LANES at 4 and at 3, for the RTL and the testbench together, and run every run of the bench (see Runs), except part_lengths at four lanes. CI runs the four-lane bench and its bad case, and leaves out the three-lane bench, which fails as described below. The cases are the ones of the two-lane bench. Metric beats come in code bit order, and no case file depends on the lane count, so no case is generated for a lane count of its own. The testbench takes its lane-dependent limits from drm_demap_pkg::LANES: the pass limit of ceil(N / LANES) + 126 cycles, which is 1,150 cycles at four lanes and 1,492 at three for N = 4096, and the copy's cycles a set (W) in the bound between passes.

.. list-table::
   :header-rows: 1

   * - LANES
     - Runs passed
     - pass_cycles (limit)
     - Busy window of the workload's frames
     - Bound between passes
   * - 4
     - 12 of 12, part_lengths left out
     - 1,082 (1,150)
     - 38,555 and 38,257 cycles
     - 379 gaps, at least 83 cycles to spare
   * - 3
     - 9 of 13
     - 1,393 (1,492)
     - 39,850 and 39,552 cycles, run on past the bound
     - not defined

At four lanes every run of design.json passes with the RTL's assertions on, so the pass_limit assertion holds every pass of them, iteration passes included, and the deeper queues and the four-group decision FIFO take the traffic of every run without an overflow. The iteration run gives 18,199 and 27,498 cycles for its frames without and with one iteration, against 22,709 and 35,004 at two lanes. At three lanes workload and iteration stop at 909,389.412 ns, at the first later pass of a frame, with "the specification gives no bound between passes at LANES 3", and reset_fe and part_lengths, whose final cases carry the bound's fields too, stop in the same way at 18,918.180 ns and 207,744.396 ns. The specification gives W only at two and four lanes, so the bound has no value at three. Run on past that check with +max_failures, the runs end with every other check held, and only the 12, 367, 44 and 9 gap checks refused. part_lengths meets the pass limit at three lanes. ``make lanes-bench`` therefore fails, and the miss stands in signoff/pending. The build and the runs take about 50 s on two threads.

``make lanes-bench-bad`` builds the four-lane testbench around a copy of drm_demap.sv whose LANES parameter is fixed at 2, and its workload run must fail the pass limit. It fails at 858,240.876 ns with 2,075 cycles against 1,150. It then runs part_lengths on the design at four lanes, which must fail the RTL's pass_limit assertion, and fails at 157,818 ns in the first pass of its first frame. Run on past its failures (+verilator+error+limit and +max_failures), the first passes of the three 16-QAM frames reach m_metric_tvalid 903, 909 and 908 cycles after status_busy rises, against limits of 900, 904 and 906, and the third pass of the 64-QAM frame, level 2, takes 909 cycles against 905, while its iteration passes take 806 and 882. lanes-bench-4 leaves part_lengths out, because the design misses the pass limit there.

The lane benches are not part of signoff/drm_demap.toml. As two extra benches with defines DRM_DEMAP_LANES = 4 and 3, sign-off's bench and coverage checks passed, and coverage built each bench at its lane count, where all 22 runs passed. The mutant check stopped before its first mutant, however. It elaborates the RTL once with design.json's defines and inserts its mutants into that LANES 2 netlist, and an extra bench's defines reach only the testbench and the unmutated RTL beside the netlist. The four-lane testbench then judged a two-lane design, and its workload run failed the pass limit with no mutant on, as in lanes-bench-bad, which leaves the check without a count. Any bench whose checks follow the lane count fails there, so a lane bench cannot raise sign-off's count, and the survivors below are answered outside it.

Each of the six survivors that LANES 2 does not reach was written into a copy of its unit's RTL, as the same change of the same expression, bank, entry or bit, and built with Verilator without assertions, as sign-off's mutant runs are, at each lane count. This probe was run outside the repository, and its copies are not sign-off's mutants, so they count nowhere.

.. list-table::
   :header-rows: 1

   * - Mutant
     - LANES 2, twelve runs
     - LANES 3, the ten runs that pass on the design
     - LANES 4, twelve runs
   * - 17
     - survives
     - caught by skip_lengths and noisy (watchdog)
     - survives
   * - 21
     - survives
     - caught by skip_lengths, config_change and noisy (metric beat)
     - caught by ten runs (metric beat)
   * - 27
     - survives
     - survives
     - caught by workload, skip_lengths, iteration and noisy (watchdog)
   * - 30
     - survives
     - survives
     - caught by skip_lengths (watchdog)
   * - 97
     - survives
     - caught by skip_lengths and noisy (metric beat)
     - caught by eight runs (metric beat)
   * - 99
     - survives
     - survives
     - caught by workload, depth1_qam16, skip_lengths, iteration and noisy (metric beat)

At two lanes every copy survives the design's own bench, as its mutant does in sign-off. The states that two lanes never reach are therefore reached at three and four lanes, and the testbench tests their logic there. Between them the two lane benches catch all six. model/queue_peaks.py gives the same picture at the RTL's units, from smaller searches at three and four lanes (``--passes 3000 --copies 5000 --seed 2``, 63 s and 82 s in two processes).

.. list-table::
   :header-rows: 1

   * - LANES
     - Level pass
     - Copy
     - Decision writes
     - Cycles waiting for a bank group
     - Largest share of one bank
   * - 2
     - 4 of 9 entries
     - 3
     - 4
     - 0
     - 3
   * - 3
     - 9 of 9
     - 3
     - 4
     - 473
     - 3
   * - 4
     - 14 of 14
     - 4
     - 9
     - 3
     - 4

At four lanes the re-encoder takes a decoded beat while every bank queue holds at most 6 entries (its depth of 12 less the reserve of 6), so the decision writes reach 9 of the 14 entries, where at two lanes the reserve leaves one.

Not covered
-----------

The following are not checked by this testbench.

- s_dec_last errors in the nine runs with base cases, which carry no error beats, and errors in a frame at depth 5. reset_fe and iteration carry them (see Final revision).
- The exact cycle in which status_error rises after a framing drop and falls after a clear, which follows the core's read of the word and is not seen at the ports. Only the order is checked, and the value where the block is idle. The rule that a new error wins over a clear in the same cycle cannot be reached at the ports (see Checks).
- The decision latency of 6 cycles in sign-off's bench, which sees the decisions only through the metrics of the next level. The assertion build checks it in the three runs with final cases. The same-word hold between the banks' ports is seen at the ports in the same way, and the bank wrapper's assertion holds it in the assertion build, in the level pass, the copy and the decision writes.
- The exact number of words that the FIFO takes while a frame is in process, which the interface chapter bounds at 256 to 260 and the runs find at 257 to 260 (see Checks). The FIFO is checked only in the runs with final cases, and it fills only in workload and iteration.
- Test mode and scan shift. test_mode and scan_en are held at 0 here. The gate-level scan shift simulation (scripts/scan_sim.py) flushes a pattern through every chain without timing, and the four-state reset simulation (scripts/reset_sim.py) checks that no control output is unknown after both resets. Both ran on the final netlist in the whole runs of both revisions (runs/release_1_0_1_final.rst and runs/release_1_0_1_base.rst), and passed.
- The interface chapter's bound of 16 cycles in a row with s_dec_ready low while decision writes wait, the fall of status_busy within 32 + C cycles of the last pass's last transfers, and the added term of G after an s_dec_last before the M bits are complete. The bound between passes is checked without that term.
- The 11.111 ns within which s_cell_tready falls after rst_core_n is asserted, which only the layout has. The testbench reads s_cell_tready at the clk_fe edges with zero delays, and ``make reset-ready`` reports the delay on the final database.
- Metastability. The reset offsets vary the phase of a reset against the pointer transfers, but a simulation resolves every flip-flop.
- Unknown values in Verilator, which has two states. The check takes effect in four-state simulations.
- The iterative decoding of the final revision, which the final revision's testbench checks (see Final revision).

Final revision
--------------

The final revision's testbench is the one in tb/, and its cases are those in tests/cases/, which ``tests/cases/generate.py`` writes by default. The base revision's testbench and cases are kept as eco/base/tb.patch. ``make base-tb`` applies it to copies of tb/ and tests/cases/ beside the base RTL of ``make base-rtl`` and checks that the patched cases equal what ``tests/cases/generate.py --revision base`` writes. Sign-off's design and bench checks run the final testbench through signoff/drm_demap.toml (``make signoff-function``). The bench keeps its twelve runs. The final revision has three cases of its own in place of the base revision's: workload, which the specification's Frame cycles section makes the sustained workload frame with two iterations in every packet, iteration, since the base case expects the field to be ignored, and reset_fe, which adds s_dec_last errors at I = 0 to the base case's frames. The other nine runs read the base revision's cases unchanged. part_lengths, the run of the extra bench, has a case of the final revision alone, which holds a frame with two iterations. The base revision's bench runs the twelve runs of design.json, so it runs the entry phases of reset_core, a case that both revisions share, and not part_lengths, whose folder stays unused in the copy of ``make base-tb``. The patch still applies without fuzz, since the entry phases' steps and the check of s_cell_tready under rst_core_n lie outside its hunks, and the base testbench carries both. ``make base-patches`` would write the patch again from the base revision's commit. The same diff, applied once to copies outside the repository, left out both together with the entry phases of the reset_core case, and the generator's base reset_core then differed from the copy, so ``make base-tb`` would fail. The checks of the status_error rise and fall and of the cell FIFO, and the decoder model's count of error beats, are in the final revision's testbench only, and the patch takes them out of the base testbench with the rest.

The patch changes these checks, in every run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule in the final revision's testbench
   * - status_busy
     - rises only where the next expected beat is the first beat of a frame, falls only before one or at the end, and covers exactly the frame's P passes, counted from the case (a frame begins at bit 70 of metrics.hex, or in a base case at every level-0 pass)
   * - first pass
     - from the rise of status_busy to the frame's first m_metric_tvalid at most ceil(N / LANES) + 126 cycles, with N from the length of the frame's first pass
   * - bound between passes
     - every later pass of a frame presents its first m_metric_tvalid at most G cycles (the specification's bound between passes) after the later of the previous pass's last metric and decoded transfers, and never before the previous pass's decoded beats have all been taken
   * - decisions
     - s_dec_ready is high only from the cycle after the pass's m_metric_tvalid first rises until the pass's last decoded beat has been taken
   * - s_dec_last errors
     - status_error may rise once the case's error beat of a pass has been taken, and must be high by the fourth core edge after it, by the next pass's first m_metric_tvalid, and one cycle after status_busy falls when it was the frame's last pass
   * - frames around a clk_fe reset
     - a frame marked as one that a reset may drop comes out whole, or not at all if status_busy had not risen for it when rst_fe_n was asserted
   * - figures
     - frame_cycles and frame_cycles_second (workload), frame_cycles_no_iterations and frame_cycles_one_iteration (iteration) give the busy windows of the sustained frames, frames_dropped_by_reset the frames dropped at the reset offsets, pass_gaps and pass_gap_margin the gaps checked and the least margin, and fifo_fills, fifo_words_least, fifo_words_most and fifo_recovery_cycles (workload and iteration) the FIFO's fills while a frame is in process, the words held when s_cell_tready fell and the clk_fe cycles to its rise after the frame

The bound between passes needs N, N1 and the previous level's interleaver, which only the final revision's cases carry, so it is checked in workload, iteration, reset_fe and part_lengths alone. Their metrics.hex lines have 26 hex digits and their decoded.hex lines three, with these fields above the base format.

.. list-table::
   :header-rows: 1

   * - File and bits
     - Field
   * - metrics.hex 70
     - first beat of a frame
   * - metrics.hex 84:72 and 97:85
     - N and N1, on the first beat of every later pass and on a marked beat
   * - metrics.hex 98
     - the previous pass's level has a bit interleaver
   * - metrics.hex 100:99
     - reset on a marked beat: 1 rst_core_n, 2 rst_fe_n, 3 both
   * - metrics.hex 102:101
     - point of that reset: 0 decisions, 1 copy, 2 demap pass
   * - metrics.hex 103
     - first beat of a frame that a clk_fe reset may drop whole, whose bits 84:72 then give the reset's delay
   * - metrics.hex 102:85, on the first beat of a frame that is neither marked nor one that a reset may drop
     - index in input.hex plus one of the beat with tlast whose end marker completes the frame, for the FIFO check
   * - metrics.hex 84:72, on any other unmarked beat
     - cycles that m_metric_tready stays low before the beat is taken
   * - decoded.hex 4
     - last beat of a pass, which the decoder model follows instead of s_dec_last
   * - decoded.hex 5
     - first beat of a pass that the decoder answers 200 cycles after the pass's stream has ended
   * - decoded.hex 6
     - the beat at which the block finds an s_dec_last error: one with s_dec_last before the pass's M bits are complete, or the one that completes them without it
   * - decoded.hex 7
     - first beat of a pass that the decoder answers from the stream's first beat
   * - decoded.hex 11:8
     - code bits that the beat's information bits make as decisions, 0 for a beat that the block discards

The final revision's reset_fe case is the base case with the model's answer to a decoder that moves or drops s_dec_last in the frames of phases 3 to 9, all at I = 0, where the base revision's rules hold. Each of these frames is 64-QAM at depth 1 with N = 64, and its packet carries the clear bit, so that the first error of each frame raises status_error from low. The later levels of a frame are pruned with the decisions as stored, which the model gives.

.. list-table::
   :header-rows: 1

   * - Phase
     - Level
     - Decoder
     - Outcome at the block
   * - 3, 5
     - 0, 2
     - s_dec_last on one extra beat after the level's last
     - status_error, and the extra beat is taken and discarded
   * - 4
     - 1
     - s_dec_last on the third extra beat
     - status_error, and three beats are discarded
   * - 6, 7
     - 2, 0
     - s_dec_last halfway through the level, the rest not sent
     - status_error, and the missing bits are taken as 0
   * - 8
     - 1
     - s_dec_last on the level's first beat
     - status_error, and all but two bits are taken as 0
   * - 9
     - 0 and 2
     - one extra beat in level 0, and halfway in level 2
     - two errors, the second while status_error is high

The decoder of the iteration case returns about 2% of each pass's information bits wrong, drawn afresh for every pass, so the decisions of every pass differ from the level's earlier ones. From the end of the two sustained frames m_metric_tready and the decoder follow the backpressure run's pattern.

.. list-table::
   :header-rows: 1

   * - Phases of test=iteration
     - Content
   * - 0
     - the sustained workload frame (64-QAM, depth 5, N 4096, N1 1024, no input gaps) with iteration fields 0, 1, 2, 5, 0 and 7, so the two processed frames take 3 and 5 passes
   * - 1
     - the field toggled between frames at 64-QAM and 16-QAM, at depth 1 and at depth 5 (where each deinterleaved frame takes the count of the received frame of its number), I up to 7; two frames with two iterations whose decoder drops s_dec_last on an iteration pass and on the frame's last pass and sends it halfway through a first-sweep pass, and a frame with one iteration whose decoder drops it on the top level's pass and sends it on one extra beat, which the block takes as the whole of the next pass with a second error; a frame at rate 1/4 with level 0 not interleaved, whose level-0 passes hold m_metric_tready low ten times for 150 to 2,000 cycles while the decoder, answering from the stream's first beat, returns its bits; two frames with one iteration and level 2 without an interleaver, the first decoded as all zeros and the second's level 2 answered 200 cycles after its stream; the first frame of the resets
   * - 2 to 11
     - each begins with a reset at a marked beat of the frame before it, and holds one depth-1 frame (N 512, the last N 256) with the clear bit
   * - 12 to 56
     - even phases begin once the block is idle and hold the cells whose end marker completes a frame with three iterations (N 128), at depth 1 or at depth 5 with the completed frame in store slot 3; odd phases begin with rst_fe_n at 0.5 ns plus the frame's delay after that tlast, and hold the frames before the next completing one and its packet. The delays are 0 to 5.5 clk_fe cycles in half cycles and 8, 16, 32 and 64 cycles at depth 1, and 0 to 5 cycles at depth 5, and the completed frame's first metric beat carries its delay (bits 84:72, in half cycles)

The ten resets at marks fall in an iteration pass's metric stream (rst_core_n and rst_fe_n), in the demap pass of an iteration pass (both pins alone, and rst_core_n at 16-QAM), in the copy after an iteration pass (both pins alone), between passes (rst_core_n between the first sweep and the first iteration, rst_fe_n between two iteration passes), and in the copy of a frame's last pass (both). A reset in a stream comes while the block presents the marked beat. A reset at a point is taken a set time after the previous pass's later last beat: 4 to 19 cycles for decisions, 32 + W K / 2 for the copy, and 32 + (ceil(N / LANES) + 126) / 2 for the demap pass. The run prints each reset and the cycles it waited. The placement rests on these estimates and is not checked at the ports.

.. list-table::
   :header-rows: 1

   * - Finding of the final revision's review
     - Where the testbench covers it
   * - FR1
     - phase 1's pair decoded as zeros and answered late, the bound between passes, which fails a stream that begins before the previous pass's decoded beats are taken, and the metrics of every iteration pass
   * - FR2
     - phase 1's s_dec_last faults, with the error check and every later pass against the model
   * - FR3
     - phases 12 to 56, at depth 1 and at depth 5 with the completed frame in slot 3; the delays from 4.5 clk_fe cycles come after status_busy has risen, in the frame's first passes
   * - FR5
     - phase 1's 16-QAM frames with iterations after 64-QAM frames, against the model
   * - FR6
     - the decoder's wrong bits in every pass of the iteration case
   * - FR8
     - the decision window check, under random m_metric_tready; the case of 20 cycles of m_metric_tready low at a stream's start is not run on its own
   * - FR10
     - phase 1's ten stalls of up to 2,000 cycles, with the later passes against the model, and random back-pressure in the later phases
   * - FR11
     - workload with two iterations in every packet, reporting both frames' busy windows
   * - FR4
     - not by this testbench alone: the lockstep run below builds its base form around the base and final RTL
   * - FR7
     - not by this testbench: FR7 is an RTL assertion

.. list-table::
   :header-rows: 1

   * - Design, LANES 2
     - Result of make final-bench's bench check
   * - base RTL (no patch)
     - the ten runs with base cases pass. workload fails at 1,087,526 ns (core cycle 97,869) and iteration at 1,483,191 ns (core cycle 133,476), each with status_busy falling before the frame's last pass, after 3 of 7 and 3 of 5 passes. Run on past their first failure (+max_failures=6), both then fail at status_busy rising inside a frame and at the next metric beat, where the next frame's level 0 comes instead of the first iteration pass, and workload also at a gap of 18,263 cycles against the bound of 4,320
   * - final RTL (eco/final/rtl.patch of commit 01d6f96)
     - all twelve runs pass: frame_cycles 49,057 and 48,759 with two iterations, frame_cycles_no_iterations 22,709 and frame_cycles_one_iteration 35,004, pass_cycles 2,075, 367 gaps in iteration with at least 88 cycles to spare, 11 of the 22 frames completed next to a clk_fe reset dropped (every delay up to 3 clk_fe cycles, at both depths), the 8 that status_busy had claimed sent whole, and the other 3 sent whole, and 6.4 s of simulation for the twelve runs

The model's figure for the sustained frame with two iterations is 44,059 cycles, for a decoder that answers at once. The testbench's decoder waits a random number of metric beats before most passes.

A one-off assertion build of the final testbench, made with the build of ``make bench-assert`` and the CASE_ROOT define, passes all twelve runs on the final RTL with the RTL's assertions on, so that its pass_limit assertion holds every pass of these runs, iteration passes included. ``make bench-assert`` builds the design of the tree, which is the final revision.

Sign-off's coverage and mutant checks on the final RTL with this testbench (the same twelve runs) give: coverage passes, and the bench catches 23 of the 30 mutants drawn over all modules (the bar is 26) and 16 of the 20 in control logic (the bar is 14). The survivors are of the kinds listed under Mutants: decision reads that only delay a write (now through the final revision's decisions_needed), the store clock, queue entries that LANES 2 does not reach, and the re-encoder's start branch of plan_valid. The figures are the same with the testbench of commit 5b5827a, whose noisy run and checks the patch carries over, and its survivors are 0, 12, 17, 21, 26, 27 and 30, and 94, 97 and 99 in control logic. The sign-off command proves mutant 19 equivalent on the final RTL by itself. With the final revision in rtl/, `make signoff-function` at commit de7f653 caught 22 of the 30 (16 of 20 in control logic): mutant 19 survived there, and the command proved 2 and 4 equivalent instead.

Each new comparison has been seen to fail. The base workload case, rewritten in the final format with its later passes claiming N = 1024, fails the bound between passes on the base RTL (4,147 cycles against 1,146). A copy of the base RTL whose frame_ctrl waits 300 cycles after each pass fails the first-pass limit in every run that processes a frame (2,375 cycles against 2,174 in workload) and, run on, the bound between passes (4,447 against 4,320). A copy of the iteration case that flags a pass with a correct s_dec_last fails the error check on the final RTL. A copy of the final RTL whose re-encoder raises s_dec_ready at its start fails the decision window in eleven runs, though the window's first cycle, which the base check allowed, has not been seen to fail on its own. With no frame allowed to drop at the reset offsets, iteration fails on the final RTL at the first dropped frame. The iteration case differs from the model with each of the review's faults in a copy of it: pruning with a level's first decisions (5,077 of 31,386 metric beats), a copy skipped in iterations (2,397), a copy without the permutation (5,426) and the top level's decisions written after the next pass begins (4,118). The workload case, whose decoder is exact, catches only the last two. With the base cases rewritten in the final format, which is not committed, the base RTL and the final RTL meet the bound at all 174 gaps of the other runs with at least 121 cycles to spare.

The final revision's testbench leaves out the following.

- The bound between passes in the ten runs with base cases, which carry no N1 or interleaver for each pass.
- The limit of a later pass itself, since its start is not seen at the ports. The bound between passes stands in, and the RTL's pass_limit assertion holds it in the assertion build.
- Whether a reset meant for a demap or copy pass fell in it, which rests on the printed timing.
- The cycle-for-cycle equality of the field at zero with the base revision, which the lockstep run below checks.
- part_lengths in the base revision's bench, the base revision as reference and the lockstep runs, since its case holds a frame with two iterations and has no base form.

Lockstep with the base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make lockstep`` checks the interface chapter's rule for the field at zero (Final revision): with the iteration field at 0 in every packet, every output of the final revision equals the base revision's in every cycle of both clocks. One Verilator build holds the base RTL and a copy of the final RTL from rtl/. ``make base-rtl`` and ``make base-tb`` write the base RTL, testbench and cases to build/lockstep/base from eco/base/, and tests/rename_modules.py copies the final RTL with the prefix final\_ on every module and package. The testbench is the base testbench of this chapter, unchanged. tests/lockstep_compare.sv is bound into the base revision's drm_demap and instantiates final_drm_demap on the same input pins, with tests/output_compare.sv for the comparison, so both revisions take the same stimulus, resets and handshakes, while the testbench sees and checks the base revision's outputs alone.

All eleven outputs are compared: s_cell_tready, the five m_metric\_ outputs, s_dec_ready, the four status outputs and scan_out. They are read at every falling edge of clk_core and of clk_fe, which no register or macro of either revision uses, from the first time that both resets have been asserted. The first difference ends the run with a line that gives the time, the clock and its cycle count, the port and both values, for example ``LOCKSTEP DIFF at 13023.264 ns, clk_core cycle 1172: status_busy base 0 final 1``. A run passes when the testbench ends with BENCH PASS and the comparison has counted cycles of both clocks, which it prints when the run is given +lockstep_counts.

tests/lockstep.py runs the twelve entries of the bench's plusargs on copies of their cases in which bits 19:17 of the first beat of every configuration packet are cleared. Only the iteration case sets the field (1, 7 and 3 in three of its four packets). Its expected beats hold for the copy too, since the base revision ignores the field. A thirteenth run, decoder faults, repeats reset_fe with s_dec_last errors in a copy of its decoded.hex, since no base case has one. The final revision's reset_fe case carries errors of its own, from the model (see Final revision). The faults are chosen so that the base testbench, which expects none, still passes. Each run goes twice, once from all ones and once from a random state (+verilator+rand+reset+2), in which the two revisions start from different values. The build turns the RTL's assertions on (--assert) in both copies. Before pos_xbar's no_metric_overflow and no_index_overflow were disabled in reset (commit e1adfaa), no_metric_overflow failed during the first reset from a random state (17 ns with seed 1), so the build left the assertions out. With them on, all 26 runs of ``make lockstep`` at commit adb7331 pass from both starts, and ``make lockstep-bad`` still fails as it must.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_core cycles compared
     - clk_fe cycles compared
   * - workload
     - 133,891
     - 36,563
   * - idle
     - 149,770
     - 40,900
   * - depth1_qam16
     - 6,428
     - 1,755
   * - skip_lengths
     - 79,744
     - 21,777
   * - backpressure, seed 3
     - 19,003
     - 5,189
   * - config_change
     - 18,669
     - 5,098
   * - framing
     - 17,046
     - 4,654
   * - reset_fe
     - 35,409
     - 9,669
   * - reset_core, with its entry phases
     - 63,069
     - 17,223
   * - reset_both, seed 5
     - 14,483
     - 3,955
   * - iteration, field cleared
     - 3,949
     - 1,078
   * - noisy
     - 120,035
     - 32,780
   * - decoder faults (reset_fe)
     - 35,368
     - 9,658
   * - thirteen runs, each start
     - 696,864
     - 190,299

On the final RTL at LANES 2 all 26 runs of `make lockstep` at commit 66880e0 pass, with 1,330,724 clk_core and 363,394 clk_fe cycles in all. With the entry phases of reset_core and the last phase of framing all 26 pass again, with the counts above from each start, 1,393,728 clk_core and 380,598 clk_fe cycles in all. The noisy run is paced, so its counts are lower than those of the unpaced run that the table held before. The build and the runs take 30 s on two threads. The runs cover frames that vary the constellation, depth, N, N1, code rates and interleavers from packet to packet, configuration changes with frames in the store, framing errors, each reset alone and both together in mid-traffic and at the offsets of the reset runs, random m_metric_tready and decoder gaps (backpressure), and the idle run.

.. list-table::
   :header-rows: 1

   * - Decoder fault in reset_fe
     - Frame and level
     - Outcome at the block
   * - s_dec_last moved from the beat that completes the level to one more beat
     - phase 3 level 0 (rate 1/2, no bit interleaver), phase 4 level 1 (3/4, multiplier 13), phase 5 level 2 (7/8, multiplier 21)
     - status_error, and the extra beat is taken and discarded
   * - s_dec_last on beat 24 of 49, the rest not sent
     - phase 6 level 2, whose decisions no later metric uses
     - status_error, and the missing bits are taken as 0

After the run's first rst_fe_n alone the testbench takes any rise of status_error as that reset's, and each of these frames is followed by an rst_fe_n and a packet with the clear bit before the run's end, where status_error is checked. The decisions that reach later metrics are the transmitted ones, so every metric beat still matches the case.

``make lockstep-bad`` runs two bad inputs, each of which must fail with a LOCKSTEP DIFF line. The iteration case with the field set to 1 in its first packet fails at 13,023.264 ns, clk_core cycle 1,172, with status_busy 0 in the base revision and 1 in the final revision, which goes on to the frame's iteration pass after the top level. A copy of the renamed final RTL whose re-encoder has end_by_count tied to 1 (tests/cases/end_by_count_forced.py) fails the decoder fault run at 71,605.728 ns, clk_core cycle 6,444, with s_dec_ready 1 in the base revision and 0 in the copy, which ends the first late level at its count instead of waiting for the extra beat. The same copy passes the twelve runs without faults from all ones, so the decoder fault run is the only one that reaches the base revision's discard in the final RTL. CI runs both targets after bench-assert-bad, about 55 s together with both builds. Two further faults, run once on a copy of the renamed final RTL, fail too. A register that delays status_frame_done by one clk_core cycle fails at the first frame end (workload at 1,087,520.328 ns, clk_core cycle 97,869, status_frame_done base 1 final 0). A register without reset that also delays s_cell_tready by one clk_fe cycle fails in the first compared cycle, during the first reset (11.112 ns, s_cell_tready base 0 final 1).

The lockstep run leaves out the following.

- s_dec_last errors other than the four of the decoder fault run, and any in a frame whose decisions reach a later metric (an early s_dec_last in level 0 or 1), whose metrics the base cases do not hold.
- Frames with the field set, and frames with I = 0 among frames that iterate. The outputs differ from the first iteration pass on, so the comparison ends there. The final revision's testbench checks such frames against the model.
- test_mode and scan_en, which the testbench holds at 0.
- Any input sequence other than those of the thirteen runs and their seeds.

Lockstep with release 1.0.1
---------------------------

Commit 03a24f5 puts frame_ctrl and cell_perm behind a sixth root gate, u_cg_control, which frame_ctrl's enable_control opens in reset and whenever one of their registers can change. The core's reset synchronizer and the FIFO's read side move behind u_cg_running, whose enable is tied high, and the FIFO's landing register loads only with a read. None of this may change an output in any cycle of either clock, so ``make lockstep-release`` runs each revision beside release 1.0.1's RTL of the same revision (commit 8184a7a): ``make lockstep-release-final`` and ``make lockstep-release-base``.

The release's RTL is kept as two generated patches, so that only ``make release-patches`` reads the history. eco/release_1_0_1/rtl.patch takes rtl/ to the release's rtl/, and eco/release_1_0_1/base_rtl.patch takes the base copy of ``make base-rtl`` to the release's rtl/ with the release's own eco/base/rtl.patch applied. Both must apply exactly, without fuzz, and tests/rename_modules.py renames the copy release\_. Each revision then runs two simulations, each from all ones and from a random state, as the lockstep run does.

- tests/lockstep.py runs every entry of the revision's own testbench on its cases as they are, with the iteration field kept: the final testbench with tests/cases, and the base testbench and cases of ``make base-tb``. The base revision adds the lockstep run's decoder fault run, since no base case has an s_dec_last error. tests/lockstep_compare.sv is bound into the design and instantiates release_drm_demap in place of final_drm_demap, and its difference lines name the two copies tree and release.
- tests/release_harness.sv holds both copies on the same pins with tests/output_compare.sv and drives stimulus that the locked cases do not give. It reads the gated clocks of the tree's copy a quarter period after each core edge, and a gate has closed when it passed one edge and not the next. tests/release_harness.py builds it and gives it three frames at depth 1, whose packets and decoded beat counts come from the model: 64-QAM with N = 64, 16-QAM with N = 100, one iteration and the clear bit, and 64-QAM with N = 72, whose decoder ends every level halfway with s_dec_last. The decoder answers each level after its stream and tells the frames apart by the stream's length.

A probe bound into the design and run once on the reset runs of both testbenches counted 20 clk_fe resets alone in reset_fe and, in the final testbench, 26 in iteration. None of them found both FIFO pointers at zero, and six of those in reset_fe came with the control gate closed. The harness adds the steps below, in this order.

.. list-table::
   :header-rows: 1

   * - Step
     - Stimulus
   * - resets, pointers at zero
     - rst_fe_n alone, rst_core_n alone and both, each 8 clk_fe cycles long, with the control gate closed and the FIFO empty, at six phases of the core cycle, after the gate has been closed for 4 to 29 core edges
   * - resets, pointers away from zero
     - each kind twice more, after a lone cell and after a frame, with a frame presented at the release
   * - beats after a closing
     - for each of the six gates, a cell and a packet with its frame, presented just after the first core edge that the gate does not pass and again one clk_fe cycle later; the control gate closes after a lone cell, and the others during a frame, from the rise of status_busy
   * - pointer arrivals
     - two lone cells 0 to 15 clk_fe cycles apart, so that the second write pointer reaches the core around the control gate's closing after the first
   * - shift entry
     - with every gate closed, test_mode and scan_en together for 48 core cycles, test_mode four cycles around scan_en, scan_en low three cycles in twelve, and test_mode alone with both resets taken from the pins, each followed by a frame
   * - last frame
     - the 16-QAM frame with the clear bit

A harness run fails on the first difference, on a wait of 100,000 core cycles for a closing, and when the control gate never closed and reopened, when a kind of reset missed either pointer state, when no cell or no packet was taken in the first clk_fe cycle after a closing of each gate, when no shift entry found the gate closed, and when a metric stream has no frame's length. After a difference it prints the step, for example ``HARNESS difference during rst_fe_n with the control gate closed, pointers at zero, phase 0``. Its first summary line gives the cycles compared and the control gate's closings, for example ``HARNESS compared 43893 clk_core and 11987 clk_fe cycles, the control gate closed 106 times and reopened 105 times`` (final revision, from all ones). Both starts give the same figures.

.. list-table::
   :header-rows: 1

   * - Revision
     - Testbench runs
     - clk_core and clk_fe cycles compared
     - Harness runs
     - clk_core and clk_fe cycles compared
     - Control gate closed and reopened
   * - final
     - 24 of 24 pass
     - 2,293,194 and 626,234
     - 2 of 2 pass
     - 87,786 and 23,974
     - 212 and 210
   * - base
     - 26 of 26 pass, decoder faults included
     - 1,393,728 and 380,598
     - 2 of 2 pass
     - 80,678 and 22,032
     - 212 and 210

The testbench runs include the entry phases of reset_core. In each harness run each kind of reset comes six times with both pointers at zero and twice with them away from zero, a cell and a packet are taken in the first clk_fe cycle after a closing of each of the six gates, and all four shift entries find the control gate closed. Of the write pointers that reach the core while the gate is closed, 2 (base revision 3) arrive at its first closed edge and 2 (base 1) at its second, and 16 arrive with the gate open. After both resets the control gate closes before the core's flag of the clk_fe reset has left reset, since the flag and its copy in frame_ctrl agree, and it opens when the flag falls. The harness's first reset falls in that window. 46 frames complete in each run, and status_error is low at the end. Both targets took 130 s on two jobs, four builds included, on a loaded machine.

``make lockstep-release-bad`` builds the harness around two copies of the final RTL, written by tests/cases/gate_faults.py, and each must fail from all ones with a LOCKSTEP DIFF line at a clk_fe reset with the gate closed. It took 51 s.

.. list-table::
   :header-rows: 1

   * - Fault
     - Copy
     - Failure
   * - control_late
     - u_cg_control enabled by enable_control and its value a core cycle before, so that the gate opens a cycle late
     - LOCKSTEP DIFF at 2589.096 ns, clk_core cycle 161: status_error tree 0 release 1, during rst_fe_n at phase 1
   * - fe_flag_gated
     - cell_fifo's u_fe_flag clocked by clk_control
     - LOCKSTEP DIFF at 1266.768 ns, clk_core cycle 42: status_error tree 0 release 1, during rst_fe_n at phase 0

Neither fault needs the harness. Run once under the final testbench's lockstep, each fails all twelve runs from all ones at the first reset: the late gate lowers status_idle a cycle late (611.160 ns), and the gated flag, whose clock stops before it has left reset, never raises s_cell_tready (488.928 ns). A copy of frame_ctrl whose control_quiet leaves out the flag term, run once, fails reset_fe of the testbench's lockstep at 28,735.632 ns (status_error) and the harness's first rst_fe_n. No fault has yet been found that the harness alone catches.

The lockstep against release 1.0.1 leaves out the following.

- The gates as built. Both simulations run the RTL with the model of the gate cell (tb/clock_gate_cell.sv), two states and no delays, so the netlist's gates, the clock tree and its timing are not in them.
- Scan shift. The RTL has no scan multiplexers, so shift mode here is the functional logic with every gate forced open and the SRAMs disabled. scripts/scan_sim.py shifts the netlist's chains.
- Shift entry while a frame is in process, and resets during a frame in the harness, which the testbench runs give only with the control gate open.
- Frames at depth 5, long stretches of m_metric_tready low (the harness lowers it in one cycle in eight on average), and configuration changes with frames in the store, in the harness. The testbench runs give these with the gate open.
- A write pointer reaching the core at the control gate's first closed edge is not forced. The cell pairs find it in each run, but the run does not fail without it, and a change of the FIFO's or frame_ctrl's latencies can move it.
- Any input sequence other than those of the runs, and any proof of equivalence.

Bit permutation proof
---------------------

The reference model's proof (model/prove_bit_perm.py, run by ``make model-check``) runs a cycle model of one level pass through cell_store, bit_perm and pos_xbar for every pass of its sweeps, at LANES 2, 3 and 4. The model has the RTL's registers and depths: the loop register and its two cycles of preparation, the position queue of eight rows, the address register, the metric and index queue of each bank with its room registered from the next count, the skid register with its rounds of two metrics a bank, the 12 lane stages, the decision FIFO (three groups at LANES 2, four at LANES 3 and 4), the same-word hold of a bank's head write against port A, and the cell store's buffer and read latency. The depths are those of the specification's queue table, and a test in model/test_model.py compares them with the RTL package. A pass is timed from pass_start to the first m_metric_tvalid of the level's stream, the interval that the bench figure pass_cycles measures, and its limit is ceil(N / LANES) + 126 cycles, the specification's limit at N = 4096.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule, for every pass
   * - position queue
     - the entries and the set being written never exceed 16 LANES
   * - metric queues
     - the count never exceeds the depth plus two
   * - index queues
     - the count never exceeds the depth plus the index writes of one set
   * - decisions
     - the groups whose decisions wait never exceed the FIFO's depth, and no group reaches the decision stage before its decisions
   * - pass length
     - the pass ends within its limit, and a pass that has not ended 64 cycles after it fails as unfinished
   * - code bit addresses
     - the kept candidates form a permutation of the 2N code bits, every bank takes as many metrics as indices, 2N of each in all, and writes them all before pass_done, and the metric of each position is written to its code bit x = PI(p)

The address check follows the RTL's two paths. A metric goes to the bank that the position queue holds for it, and its index comes from the candidate at that bank's slot among the set's first eight, with part B's word offset and its carry for the banks below the part's residue. The two are paired in order of arrival within the bank. The check fails if a set's first eight candidates ever share a bank.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Passes at each LANES
   * - every N from 64 to 4096 at N1 = 0, without an interleaver, and with multipliers 13 and 21 with and without decision reads
     - 20,165
   * - every N1 from 32 to 4064 at N = 4096, with multipliers 13 and 21 with and without decision reads
     - 16,132

Decision reads (levels 1 and 2) act on the pass through the same-word hold and the decision FIFO. A pass without an interleaver is run with reads only. Its head writes are for positions at least 12 groups behind the group being read, never in the same word, so a run without reads would differ only in leaving the FIFO unused. The run covers 108,891 passes and takes 109 s in one process on a loaded machine, against 56 s for the previous one-queue model at the same load. It runs one process for each LANES up to NUM_CORES (``--jobs``), as in CI, and took 77 s in two. ``--full-n1 K`` adds every N1 at every Kth N. The run with ``--full-n1 256`` at LANES 2 added 122,944 passes at 16 more values of N, and all of them passed, with a least margin of 96 cycles. The run with ``--full-n1 32`` at LANES 2 (commit 44388bc, 1,126 s in one process) added 1,024,636 passes at 127 values of N, and all of them passed, with a least margin of 95 cycles (N = 2144, N1 = 1095, multiplier 21), a metric queue peak of 4, no dry cycle and at most 3 positions of a group in one bank.

.. list-table::
   :header-rows: 1

   * - LANES
     - Longest pass at N = 4096 (limit)
     - Least margin
     - Position queue peak
     - Metric queue peak (entries)
     - Index queue peak (entries)
     - Decision FIFO peak
     - Most dry cycles
     - Result
   * - 2
     - 2,077 (2,174)
     - 97
     - 32 of 32
     - 4 (9)
     - 8 (9)
     - 1
     - 0
     - pass
   * - 3
     - 1,406 (1,492)
     - 86
     - 48 of 48
     - 9 (9)
     - 10 (10)
     - 4
     - 5
     - pass
   * - 4
     - 1,140 (1,150)
     - 10
     - 64 of 64
     - 14 (14)
     - 19 (19)
     - 4
     - 1
     - pass

``make bit-perm-proof-full`` (outside CI) runs every pass at every N from 64 to 4096 with every N1 from 32 to N - 32 as well, for multipliers 13 and 21 with and without decision reads, through model/bit_perm_sweep.cpp, a C++ port of the same cycle model, at about 70 ns a pass-cycle. It fails on any failing pass at LANES 2, the one lane count that the specification allows, and lists the failing passes at LANES 3 and 4 as misses, with each lane count's log and list of failing passes in build/bit_perm_proof/. Its run (runs/bit_perm_full_proof.rst) gave the following over 32,558,409 passes at each lane count, on four processes.

.. list-table::
   :header-rows: 1

   * - LANES
     - Longest pass (limit)
     - Least margin
     - Metric queue peak (entries)
     - Index queue peak (entries)
     - Most dry cycles
     - Failing passes
     - Run time
   * - 2
     - 2,077 (2,174), N = 4095, N1 = 1035, multiplier 13
     - 95, N = 2074, N1 = 1025, multiplier 21
     - 4 (9)
     - 8 (9)
     - 0
     - none
     - 1,789 s
   * - 3
     - 1,406 (1,491), N = 4095, N1 = 2030, multiplier 21
     - 76, N = 2598, N1 = 2080, multiplier 21
     - 9 (9)
     - 10 (10)
     - 9
     - none
     - 1,229 s
   * - 4
     - 1,157 (1,143), N = 4067, N1 = 2072, multiplier 21
     - -14, N = 4043, N1 = 2049, multiplier 21
     - 14 (14)
     - 19 (19)
     - 2
     - 1,514 over the pass limit, at 258 values of N from 3,076 to 4,093, 1,512 of them at multiplier 21
     - 1,050 s

At four lanes the misses are all of the pass limit, and no queue overflows. ``prove_bit_perm.py --every-n1 --lanes 4 --queue-depth 256 --frame-lengths 4065`` runs the same passes with 256-entry queues as a trial, whose results are figures only: three passes still miss, by up to 5 cycles (N1 = 2796, multiplier 21, with decision reads), so the queue depth does not mend them.

The engine is held to the NumPy model by a cross-check in ``make model-check``: 4,236 passes at each lane count, spread over the whole sweep and including N = 3096 with N1 = 2064 and eight passes at N = 4065, run through both, and every one of the 23 figures of each pass must be equal. It is seen to fail with ``--perturb-engine``, which adds one cycle to every pass in the engine alone (141 passes with cycles unequal). ``make model-check`` also runs the engine on the two bad designs below, on 400 passes of the full sweep, and both are rejected.

A dry cycle is one in which the lanes wait for a group of banks from the position queue. At LANES 3 and 4 a lane stall of four cycles or more finds groups at lane stages 0 to 3, and all four groups' decisions then land while the lanes wait. With the RTL's first decision FIFO of three groups, 36 passes failed there (the first of them N = 4096, N1 = 3832, multiplier 13 at LANES 3, and N = 1321, N1 = 0, multiplier 13 at LANES 4, each with decision reads), the FIFO's two-bit count wrapped, and the RTL's decisions_in_time assertion failed on both in the comparison below. The FIFO now holds four groups at LANES 3 and 4, and the decision_room assertion fires on a push into a full FIFO. At LANES 2, the built configuration, the FIFO holds at most one group and keeps its three entries, so the built netlist is unchanged. The RTL's index queue at LANES 2 never uses its ninth entry, and its metric queue peaks at 4 of its 9 entries, whose depth is set by the reserve for copy and decision writes. The proof also reports the largest number of positions of one group that fall into one bank, which bit_perm loads into its per-bank totals. At LANES 2 it is 3 of the group's 4 in both sweeps (first at N = 514 with multiplier 21, and at N = 4096, N1 = 1028 with multiplier 13), so the top bit of a total is never set in them.

The cycle model is written from the RTL, and model/compare_rtl.py checks it against the RTL itself. It builds cell_store and level_datapath with Verilator (with --assert) and the kit's behavioral SRAM models, runs random passes and the passes with the largest figures in a sample of the sweeps, and compares the pass length, the cycle at which pass_busy falls, the three queue peaks, the dry cycles, the same-word holds, the decision FIFO peak and the failed assertions with the model. With ``--passes 1000`` it ran 870, 856 and 844 distinct passes at LANES 2, 3 and 4, and the model agreed with the RTL on all of them (111 s). On the final RTL the probes give level_datapath the first sweep's pruning set, with decision reads at levels 1 and 2 as in the base revision. Left open, as it was before, the pruning set gave no pass a decision read, and 364 of the 870 passes at LANES 2 differed from the model in their holds. With it the same run agrees on all of them at every lane count (commit b643e12, 69 s in two processes). The model's pass of N = 4096, N1 = 1024 and multiplier 13 at level 0 takes 2,075 cycles, which equals the bench figure pass_cycles of the sign-off run. compare_rtl.py runs outside ``make model-check``.

Both scripts are seen to fail on a broken design. ``prove_bit_perm.py --bad short-index-queue`` gives the index queues one entry fewer than the RTL's and is rejected at LANES 3 and 4 for index queue overflow (at LANES 2 it passes, as the ninth entry is not used). ``--bad part-b-carry`` drops the carry from part B's word offset and is rejected for metrics written to the wrong code bits. The test test_proof_rejects_bad_designs runs both on about 400 passes of the sweeps in ``make model-check``. ``compare_rtl.py --bad`` compares the RTL with a model whose index queues are one entry shallower, and reports differences at LANES 4.

The proof does not cover the following.

- In CI, N1 other than 0 at N below 4096. The full sweep outside CI runs them, and the engine that runs it is held to the NumPy model only on the cross-check's sample, and to the RTL only through that model.
- The copy pass, the decision writes and the metric stream after its first beat, including the metric queue's reserve of six entries for copy and decision writes and the copy pass length. Every testbench run with an interleaved level exercises them. model/queue_peaks.py measures the queue levels of the copy and the decision writes on the RTL (see Mutants).
- The data paths. The model carries banks, counts and code bit indices, takes the compaction and rotation networks and the ranks as order-preserving, and carries no metric or decision value. The testbench's comparison of every metric beat with the model stands in.
- A reset during a pass. Every pass of the model starts with empty queues, as a pass does after a phase that has ended or after a reset.
- The clock gates, since the model and compare_rtl.py run on one clock. The testbench runs the gated clocks.
