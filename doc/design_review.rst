Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and reported only faults they could show. A second reading of the plan and the requirements added DR19 to DR24. Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Runs are named as in the verification chapter.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - The store was read at PI(j), but the standard sends input cell PI(i) as output cell i. At N = 4096, depth 5, "cell 1" was read from a word of another frame.
     - Scatter on write: cell i of received frame n goes to cell PI(i) of deinterleaved frame n - (i mod D). Reads run in natural order.
     - The model's transmitter feeds every run. depth1_qam16 and workload check every metric of both depths.
   * - DR2
     - The metric stream sent position PI_b(t) as code bit t, and the decisions went to the same wrong places.
     - Metrics are written at their code bit index PI_b(p). The stream and the decisions run in code bit order, and a copy pass moves decisions to position order.
     - Every run checks each metric in code bit order. Levels above 0 are pruned with the copied decisions, so a wrong decision shows in their metrics.
   * - DR3
     - One puncturing mask per level re-encoded part A at part B's rate and gave the wrong tail length.
     - Each level has part A, part B and tail patterns and a bit interleaver choice, and each part is interleaved on its own.
     - skip_lengths (unequal protection with tails at rates 1/4 and 3/4), workload.
   * - DR4
     - The bit permutation loop ran free and its queue grew without bound.
     - A load enable holds the loop register while the compaction queue lacks room.
     - The model's proof over every N from 64 to 4096 and each multiplier. workload and skip_lengths.
   * - DR5
     - A configuration change was applied to frames already in the store.
     - A configuration slot is kept for each frame. A change of N, N1, constellation, mode or depth restarts the store.
     - config_change.
   * - DR6
     - A clk_fe reset at depth 5 mixed frames from before and after the gap, or left a slot incomplete.
     - A packet precedes every frame. A clk_fe reset restarts the store and raises status_error.
     - reset_fe.
   * - DR7
     - Up to four positions of one group fall in one bank (multiplier 13, N = 2049).
     - Per-bank write queues take the metrics, one write a bank a cycle. The stream and decisions run in code bit order and never conflict.
     - The model gives the largest same-bank count. skip_lengths.
   * - DR8
     - The FIFO pointers' reset raced the reset flag, and the core could read a stale entry after a clk_fe reset.
     - Each reset reaches the other domain through that domain's synchronizer. Pointers take three stages and flags two, and a flush holds the pointer comparison. Flags reset to "in reset".
     - reset_fe and reset_core, with the reset at each cycle offset of a pointer transfer and an access in the first cycle after it.
   * - DR9
     - The central band did not fit, and left a 15 um passage for every north-south net.
     - The FIFO moves out of the band. A spine at least 400 um wide stays free of macros from the south edge to the north pin window, with a passage of at least 600 um through the band. The first arrangement, with a western passage and 30 um gaps between the bank columns, overflowed in global routing.
     - The trial floorplan and the floorplan check, which fails on a bad floorplan.
   * - DR10
     - The idle ratio was measured against a run that is busy at most 42% of the time.
     - Full load is the processing window and idle is a named window with no frame in process.
     - The idle power script on the final netlist, from the idle and workload runs.
   * - DR11
     - A flag store in clk_fe would need about 1,700 hold buffers under clk_fe's 1.0 ns uncertainty.
     - Configuration beats and frame ends travel in-band as CSI-zero marker words. The clk_fe domain keeps only the write pointer, the marker logic and the reset flag.
     - Hold repair count on clk_fe after the first clock tree.

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - DR12
     - SRAM inputs need about 1 ns of hold at the slow corner, and a register beside the pin gives about 0.43 ns.
     - Macros are clocked ahead of their port registers as far as the skew limit allows (0.161 to 0.371 ns at the slow corner in the final layout), and the rest is padded with delay cells in the pin channels.
     - Hold at the slow and fast corners at sign-off, and the SRAM paths of ``make sram-lead``.
   * - DR13
     - A tree balanced to 0.6 ns can miss the 300 ps window for registers on port paths.
     - Port registers are placed within 0.25 ns of their mean arrival.
     - signoff's clocks check and the project's skew script.
   * - DR14
     - A far-side reset flag that resets to 0 raises tready while the other domain is still in reset.
     - Far-side flags reset to "in reset".
     - reset_both and reset_core.
   * - DR15
     - A late tlast at N = 4096 wrote cell 4096, which wrapped to word 0.
     - N is authoritative. Extra cells are dropped and raise status_error.
     - framing.
   * - DR16
     - test_mode and scan_en both forced the clock gates.
     - scan_en alone drives every gate's test enable.
     - The scan shift simulation.
   * - DR17
     - A core reset in mid-stream leaves the Viterbi decoder's packet open.
     - The integration notes require the decoder to share rst_core_n.
     - reset_core.
   * - DR18
     - The base revision's handling of the iteration field was not stated.
     - The base revision ignores the field, and the final revision with the field at zero matches the base bit for bit.
     - iteration.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - DR19
     - With unequal protection at N = 4096, N1 = 1024 and multiplier 13, part B is interleaved over 6,144 positions with s = 8,192, so most groups of eight hold two positions of one bank and a pass issued group by group takes about 1,600 cycles against 1,150.
     - Each bank has a write queue, so successive groups overlap. The model proves the 1,150-cycle pass for every N1 and multiplier at N = 4096.
     - The model's proof, and workload, which interleaves level 0 with multiplier 13 at N1 = 1024.
   * - DR20
     - A write held for one cycle after a same-word collision can land on the next read of the same word, in the other half of the group.
     - The held write is compared with port A's word again in every cycle and released only when they differ.
     - The assertion in the bank wrapper, which fires when the hold is taken out. Sign-off builds the bench without Verilator's --assert, so the assertion runs only in the bench built with assertions on, where all twelve runs pass.
   * - DR21
     - Each reset cleared registers of the other domain asynchronously while that clock sampled them.
     - Each reset reaches the other domain only through a synchronizer, for assertion and release. The minimum reset length covers both domains.
     - reset_fe, reset_core and reset_both at the minimum length.
   * - DR22
     - A clk_fe reset during decoding could abandon the frame in process and leave the decoder in the middle of a level.
     - A clk_fe reset drops only frames still being collected. A frame in process runs to its last decision with normal handshakes.
     - reset_fe, with the reset while a frame streams.
   * - DR23
     - Draining the FIFO between level passes let the next frame overwrite the frame still being decoded.
     - The FIFO is not read from a frame's first level pass until its last pass is complete.
     - workload, whose next frame is already waiting in the FIFO while a frame is processed.
   * - DR24
     - After a dropped frame at depth 5, the frame count could slip and mix cells of different frames.
     - Every framing error restarts the store.
     - framing.

Final revision
--------------

The final revision's changes to the plan (the Final revision sections of the specification and the interface) were
reviewed by a reviewer who had only the requirements, the plan and those two chapters, and who worked concrete
cases through them. Every finding except FR6 is now settled in the specification and interface chapters or the
integration notes, in the sections that the Proposed fix column names. FR6 concerns the testbench's decoder model
and changes neither chapter. FR1 to FR6 must have their tests before the final revision's RTL and testbench are
taken as complete. The verification chapter (Final revision) gives the tests written so far and their results.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Proposed fix
     - Test to write
   * - FR1
     - 64-QAM, N = 4096, N1 = 1024, depth 1, one iteration, level 2 without a bit interleaver, a decoder that answers 200 cycles after the level-2 stream. The frame_ctrl text ends the top level at its stream, so the level-0 iteration pass could prune with the previous frame's level-2 decisions.
     - A pass ends when its last decision is in the banks, after its last metric beat and last accepted decoded beat, the write latency and any same-word hold, and then with its copy where there is one. frame_ctrl ends no pass at the end of the stream alone. Interface chapter, Final revision, Passes; specification, Metric stream and decisions and Final revision, Units.
     - Two such frames back to back, the first decoded as all zeros. Every level-0 iteration metric of the second frame against the model, and no m_metric_tvalid of a pass before the last ``s_dec_`` transfer of the pass before it.
   * - FR2
     - 64-QAM, two iterations. The decoder drops s_dec_last on the last beat of an iteration pass and waits for the next stream. The documents do not say whether the next pass waits for s_dec_last, so the block and the decoder can wait on each other.
     - In a frame with I of 1 or more every pass ends at the beat that completes its M bits or at an early s_dec_last, and a later beat belongs to the next pass, so the block never waits for s_dec_last. A frame with I = 0 keeps the base rule. Interface chapter, Final revision, Streams and decisions; specification, Final revision, Units (reencoder).
     - The missing and the early s_dec_last under a watchdog of 50,000 cycles: no hang, status_error once, every later pass against the model.
   * - FR3
     - Depth 5, an rst_fe_n whose synchronized flag lands from 4 cycles before to 8 after the core reads the end marker that completes a frame with three iterations. Whether that frame is in process, and what frame_config holds, is not defined.
     - frame_config and pass_slot are loaded when the core reads the completing end marker, and the frame is in process from the next cycle, before its first pass. A reset seen before that read flushes the marker and drops the frame, so the outcome is all passes or no beat. Interface chapter, Resets and Resets in the final revision; specification, Sequencing and Final revision, Resets in an iteration.
     - The 12 offsets: each run gives the frame with all 9 passes against the model, or no beat of it. Repeated with the completing frame in slot 3 and in a first-sweep pass.
   * - FR4
     - Every base run replayed on the final revision with the field at zero. The interface promises beat for beat, the specification names only an untimed model check without resets.
     - Cycle for cycle: with the field at 0 every output equals the base revision's in every cycle of both clocks, checked by the model's comparison and a lockstep run of both RTLs. Interface chapter, Final revision; specification, Final revision, Field at zero.
     - A lockstep run of the base and final RTL on the same stimulus, resets and back-pressure included, every output compared in every cycle of both clocks. Written as make lockstep, in CI with its bad cases: the twelve base runs with the field cleared and reset_fe with four s_dec_last errors, each from all ones and from a random state, pass with 1,330,724 clk_core and 363,394 clk_fe cycles compared (make lockstep at commit 66880e0). One packet with one iteration fails at status_busy, and a final re-encoder that always ends by count fails the s_dec_last run at s_dec_ready (verification chapter, Final revision, Lockstep with the base revision).
   * - FR5
     - 64-QAM frames leave level-2 decisions in bit 11, then a 16-QAM frame with one iteration. The demap_lane text masks only the lane's own level, so the stale level-2 bit could prune.
     - The lane prunes only with the levels of frame_ctrl's pruning set, so stale bits of undecided levels are masked in every pass. Interface chapter, Final revision, Pruning; specification, Final revision, Units (demap_lane).
     - The sequence against the model, and an assertion that the 16-QAM pruning set never holds level 2.
   * - FR6
     - Any frame with iterations. The testbench's decoder returns the transmitted bits, so every pass's decisions equal the first sweep's, and pruning with the first sweep's level 1, a skipped copy or a copy of the wrong pass would all pass.
     - A decoder that flips about one bit in 64 by a mask seeded from the frame and pass, with the model's decoder applying the same mask. This is the testbench's decoder model and changes neither chapter.
     - 64-QAM and 16-QAM at two iterations, depths 1 and 5, with and without interleavers. The three faults above must fail.
   * - FR7
     - N = 4096, N1 = 1024, level 0 with multiplier 13 in an iteration pass (decision reads and same-word holds). The pass limit of every pass after the first cannot be seen at the ports, and the port bound between passes has tens of cycles of slack.
     - The assertion pass_limit holds every pass from pass_start to its first m_metric_tvalid at ceil(N / LANES) + 126, and the proof's coverage of the same-word holds is stated. Specification, Final revision, Pass limit.
     - The assertion on every pass, with a figure for the longest iteration pass, at N1 = 1024, 1026 and 0 and N = 2049 and 2181.
   * - FR8
     - An iteration pass with a part B or tail boundary inside a beat. The final interface holds s_dec_ready high through the pass, the specification drops it for one cycle near a boundary.
     - s_dec_ready is low outside each pass's decision window and is flow control inside it, low only for a boundary step or for decision writes waiting on the banks. Interface chapter, Decoded bits and Final revision, Streams and decisions; specification, Metric stream and decisions.
     - m_metric_tready low for 20 cycles at the stream start with s_dec_valid high, each low cycle of s_dec_ready checked against the rule.
   * - FR9
     - Depth 1, frames with 2, 0 and 1 iterations, the middle one dropped for a late tlast. A decoder that counts passes from the frames it expects falls out of step.
     - The decoder takes each output frame's configuration from the software in order of completion, and drops are recovered through status_error, status_idle and rst_core_n. Integration notes, Viterbi decoder.
     - None at the ports; the integration notes.
   * - FR10
     - A level without an interleaver at rate 1/4 with m_metric_tready held low for 2,000 cycles while decisions arrive. Whether a stalled stream keeps reading a word whose decision write is held is not stated.
     - A stream reads only for a free entry of its six-entry queue, so once stalled it releases port A and held decisions land. Interface chapter, Ordering; specification, Metric stream and decisions.
     - The case with ten random stalls under a watchdog, and the next pass's metrics against the model.
   * - FR11
     - The final revision's sustained and power runs name no iteration count.
     - Two iterations on the workload frame, the fewest that prune with a previous iteration's decisions, with the busy window of each frame reported. Specification, Final revision, Frame cycles.
     - The sustained run with iterations, against the model's 44,059 cycles a frame at two lanes.
   * - FR12
     - The base throughput text gives about 190 us a 64-QAM frame and 1,545 copy cycles at four lanes, against 278 us and 1,845 cycles at N1 = 1026.
     - Corrected from the frame model: 24,996 cycles (278 us) for a 64-QAM frame at two lanes, and copy loads of 1,845 cycles at four lanes and 2,460 at two. Specification, Throughput and Metric stream and decisions.
     - None; a reading of the model.
   * - FR13
     - The plan's configuration names a mapping mode, which has no field in the packet.
     - The standard mapping of 16-QAM and 64-QAM only, in both revisions, and no mapping field. Interface chapter, Configuration packet.
     - None.

Power recovery
--------------

Release 1.1 gates the control units while the block is drained and trims the clock tree. The plan for it was read against release 1.0.1's power report by clock branch (runs/power_budget_release_1_0_1.rst), and five findings came out of that reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - PR1
     - A gate at the clock entry adds a gate delay to every sink. The base revision's tree has about 0.18 ns of insertion margin (runs/clock_tree_north_root.rst), and the gate would save only the trunk's three buffers, 0.11 mW of the 2.628 mW idle.
     - No entry gate. frame_ctrl and cell_perm sit behind a sixth root gate at the hub, beside the other five, and only the reset synchronizer and the FIFO's read side keep a running clock.
     - The power report by branch of each release 1.1 run, and the clock report's insertion delay at both corners.
   * - PR2
     - The skew limit and the port register spread count every sink, so a running branch without a gate needs balancing delay buffers to match the gated ones. In release 1.0.1 those buffers drew 0.605 mW of the idle power.
     - The running branch passes a root gate that is always enabled (u_cg_running), so that all seven branches have the same structure below the hub.
     - The clock report on every sink, and the balancing buffers of the running branch in the power report by branch.
   * - PR3
     - A gate that stops while the block is idle must open in time for every change below it. The locked cases never give rst_fe_n with both FIFO pointers at zero, and a flag chain behind the gate would leave the front-end reset unseen.
     - u_cg_control is held open in reset and whenever a register below it can change (FIFO not empty, reset flag changed, sequencer not drained, a root enable, start pulse or status output not settled). The reset synchronizers, both pointer synchronizers, the reset-flag chain and the flush stay on the running branch.
     - make lockstep-release on both revisions, whose harness gives each reset alone and together with the gate closed and both pointers at zero, a cell and a packet in the first cycle after a gate closes and shift mode entered with the gate closed, and its bad cases (a gate that opens a cycle late, the flag chain behind the gate), which must fail. make scan-sim for the new gates.
   * - PR4
     - An idea screened at the clock tree stage can lose its gain or its margin in routing and in the ECO stage's SRAM clock delays, which add 0.1 to 0.2 ns (runs/clock_tree_north_root.rst).
     - Ideas are screened on release 1.0.1's placement, rebuilt to the tree stage, with about 0.2 ns of insertion and skew margin, and the targets are judged only on the final databases.
     - The screening table in the release 1.1 run record, and the targets on both revisions' final databases.
   * - PR5
     - The chip balances the Viterbi decoder against the mean clock arrival at the port registers (integration notes, Clocks). A tree built from other buffers can move that mean.
     - The mean at both corners on each revision is compared with release 1.0.1's and must stay within 0.10 ns, or the move is stated as an interface change in the integration notes and the views.
     - The clock report of each release 1.1 run, against release 1.0.1's figures.
