Specification
=============

drm_demap is the DRM30 multilevel demapper and cell deinterleaver of the receiver SoC. It is built in IHP SG13G2 as one flat level at 90 MHz, with fourteen SRAM macros and about 30,000 standard cells. The ports, formats and outcomes seen from outside are in the interface chapter, and the facts of the DRM system that the block relies on are in the coding chapter. This chapter gives the internal structure, the clocking, the floorplan and the sizes that verification and the flow need.

Interleaver construction follows chapter 3 of the dissertation "Interleaver design for turbo codes" (parameter-generated interleavers), and the metric follows its appendix B (the max-log simplification).

Data flow
---------

Cells enter on clk_fe and cross to clk_core through a two-port FIFO. The core drains the FIFO between frames and scatters each cell into the cell store at its deinterleaved place. When a deinterleaved frame is complete the core stops draining and processes it level by level. A level pass reads the frame's cells in natural order, LANES cells a cycle, and the demapper lanes compute two metrics a cell. Each metric is written into the position banks at its code bit index. The metric stream then reads the level in code bit order and sends it to the Viterbi decoder. The decoded bits come back, and the re-encoder writes the code bits into the banks as decisions. A copy pass moves the decisions of a bit-interleaved level to position order, where the next level's pass reads them for pruning.

Units
-----

Every SRAM, clock gate, synchronizer and reset synchronizer sits behind a wrapper, and each module is in a file of its own.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - u_cell_fifo
     - cell_fifo
     - both
     - 256x32 two-port macro, marker coding, Gray pointers, reset flags and flush
   * - u_frame_ctrl
     - frame_ctrl
     - core
     - packet parsing, framing checks, frame slots, store restart, pass sequencing, status, root gate enables
   * - u_cell_perm
     - cell_perm
     - core
     - cell permutation, one address for each cell as it leaves the FIFO
   * - u_cell_store
     - cell_store
     - core, gated
     - five 2048x64 single-port macros, port registers, natural-order read path to the lanes
   * - u_lane[k]
     - demap_lane
     - core, gated
     - max-log metric of one cell on both axes
   * - u_bit_perm
     - bit_perm
     - core, gated
     - code bit index of 2 LANES positions a cycle, for metric writes and the copy pass
   * - u_pos_bank
     - pos_bank
     - core, gated
     - eight 512x32 two-port macros with port registers
   * - u_pos_xbar
     - pos_xbar
     - core, gated
     - per-bank write queues, same-word hold, read multiplexing for lanes, stream and copy
   * - u_metric_stream
     - metric_stream
     - core, gated
     - code bit order reads and the m_metric\_ master with a skid buffer
   * - u_reencoder
     - reencoder
     - core, gated
     - mother code, puncturing of parts A and B and the tail, decision writes

Wrappers: sram_1p_2048x64, sram_2p_512x32 and sram_2p_256x32 around the kit's macros (instance u_macro inside instance u_sram), clock_gate around sg13g2_slgcp_1, sync_bit (two flip-flops) and reset_sync.

LANES is the sizing parameter, and the specification allows LANES 2 alone. It is set to 2 from the cell counts of the first synthesis: 36,931 logic cells at LANES 2, 45,773 at 3 and 50,700 at 4, without buffers and ties. LANES 2 is nearest the planned 30,000, and the planned size is corrected to about 37,000. pos_xbar holds 16 to 20 thousand of them at any LANES, in its per-bank queues and their multiplexers. Three and four lanes still elaborate for the lane benches, which reach queue states that two lanes do not. Neither is allowed. At three lanes the copy's cycles a set (W) are not given, so the bound between passes has no value, and at four lanes some passes miss the pass limit at any queue depth (see Level pass).

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - clk_core
     - 11.111 ns
     - everything except the FIFO's write side
   * - clk_fe
     - 40.690 ns
     - FIFO write port, write pointer, end-of-frame marker, reset flag

The clocks are asynchronous. The crossings are the FIFO's Gray pointers, each side's reset flag and the resets. Pointers pass through three flip-flops and reset flags through two, so a flag always arrives no later than a pointer that changed at the same moment, and a flush holds the pointer comparison in the same cycle. The rst_core_n pin also clears the clk_fe side's flag at once, so the write side flushes from the assertion. The FIFO's word crosses as held data, qualified by the synchronized write pointer.

clk_core enters in the north pin window. Below it stand seven root clock gates. Five, for cell_store, the lanes with bit_perm, pos_bank with pos_xbar, metric_stream and reencoder, are enabled by frame_ctrl. A sixth clocks frame_ctrl and cell_perm and closes while the block is drained. The seventh is always enabled and clocks the running branch, which holds the core reset synchronizer and the FIFO's read side with its flag and pointer synchronizers. It gives that branch the same delay as the gated ones, so that no chain of delay buffers is needed to balance it. Synthesis inserts enable gates below the root gates. Every gate is sg13g2_slgcp_1, and scan_en drives its test enable. The tree is balanced over the root gates and the fourteen macros to at most 3.0 ns of insertion delay and 0.6 ns of skew, and the registers on port paths lie within 0.25 ns of their mean arrival. Each SRAM clock pin is clocked ahead of the registers at its port, as SRAM clock lead gives.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Enabled while
   * - u_cg_store
     - draining the FIFO into the store, or a level pass
   * - u_cg_lanes
     - a level pass or a copy pass
   * - u_cg_bank
     - a frame is in process
   * - u_cg_stream
     - a metric stream
   * - u_cg_reenc
     - taking a level's decisions
   * - u_cg_control
     - in reset, and whenever a register of frame_ctrl or cell_perm can change
   * - u_cg_running
     - always

u_cg_control is closed only while the FIFO is empty, the front-end reset flag is unchanged, the sequencer is drained, cell_perm holds no cell and every root enable, start pulse and status output has settled. In that state no register below it can change, so the gate changes nothing at the ports. A word written into the FIFO, a change of the front-end reset flag or the core reset opens it in time for the edge at which the first register changes. The flag and pointer synchronizers and the flush stay on the running branch, so the flag still arrives no later than the pointer.

SRAM clock lead
~~~~~~~~~~~~~~~

Each SRAM clock pin has a branch of its own and is clocked ahead of the registers at its port. A macro clocked early gains hold margin at its inputs, whose hold requirement in the kit's models reaches 1.38 ns at the slow corner and 0.64 ns at the fast corner, and setup margin on its read data, which the store gives 9.0 ns after its clock. It loses as much setup at its inputs and hold on its read data, which have several nanoseconds to spare.

The lead is set in two stages. The clock tree stage builds each branch to arrive 0.35 ns before the mean clock arrival of the registers at the macro's pins, and rebuilds any branch that lands outside 0.3 to 0.4 ns on placement estimates. The skew limit of 0.6 ns counts every sink of clk_core, macros included. The ECO stage therefore delays each clk_core SRAM clock pin that arrives more than 0.55 ns before the latest flip-flop clock pin at the slow corner on extracted parasitics, with up to three sg13g2_buf_2 at the pin in each round, and its hold repair then pads the inputs that the later clock leaves short. A macro's lead at the slow corner is therefore at most 0.55 ns less the time from the mean arrival of its port registers to the latest flip-flop. The FIFO's write port is on clk_fe, which the rule does not cover.

The figures below come from ``make sram-lead`` on the final database of the run of commit 921754d (run record "make signoff of the final revision with the base revision as reference"), in functional mode with the slow and fast SPEF of its views. Arrivals are late and rising, with the 5% derate. In that run the ECO stage delayed 17 of the 22 clk_core SRAM clock pins by one or two buffers. At the slow corner the latest flip-flop clock pin is at 2.756 ns, and the SRAM clock pins arrive 0.051 to 0.165 ns after the 2.206 ns that the rule allows. The whole block's worst slacks in the same sessions are sign-off's, setup +0.449 ns at the slow corner and hold +0.029 ns at the fast corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Lead, slow
     - Lead, fast
     - Input setup
     - Input hold, slow
     - Input hold, fast
     - Read setup
     - Read hold
     - Delay cells
   * - store, port A (five)
     - 0.187 to 0.319 ns
     - 0.085 to 0.142 ns
     - +8.153 ns
     - +0.092 ns
     - +0.040 ns
     - +0.890 ns
     - +2.949 ns
     - 246
   * - bank, port A (eight, read)
     - 0.181 to 0.331 ns
     - 0.084 to 0.154 ns
     - +8.145 ns
     - +0.195 ns
     - +0.029 ns
     - +2.664 ns
     - +2.024 ns
     - 63
   * - bank, port B (eight, write)
     - 0.180 to 0.371 ns
     - 0.069 to 0.166 ns
     - +7.590 ns
     - +0.136 ns
     - +0.053 ns
     -
     -
     - 211
   * - FIFO, port A (write, clk_fe)
     - 0.429 ns
     - 0.171 ns
     - +34.899 ns
     - +1.559 ns
     - +0.083 ns
     -
     -
     - 181
   * - FIFO, port B (read)
     - 0.161 ns
     - 0.064 ns
     - +8.824 ns
     - +0.295 ns
     - +0.094 ns
     - +4.173 ns
     - +1.719 ns
     - 8

A lead is the mean arrival of the registers at the port's pins less the arrival at its clock pin. The slacks are the worst over each row's ports. Input slacks cover the address, data, mask and enable pins, and read slacks the path from the read data to its landing register. Setup is given at the slow corner and read hold at the fast corner, where each is least. The delay cells are the sg13g2_dlygate4sd3_1 cells between the registers and the pins. The project's clock report gives 0.162 to 0.333 ns at the slow corner for the same layout, because it takes the registers of both ports of a macro together and reads the flow's nominal extraction.

The 0.3 to 0.4 ns first planned for every macro is not kept, because the skew limit does not allow it where a macro's registers are clocked early. The registers of the FIFO's read port arrive 0.276 ns before the latest flip-flop at the slow corner, so that port's lead can be at most 0.274 ns, and bank 0's at most 0.308 ns. The lead that the ECO stage leaves is enough. Every SRAM path meets setup and hold at both corners, and the least margins are the store's read data (+0.890 ns of setup at the slow corner) and the inputs' hold after repair (+0.029 ns at the fast corner, at an address pin of bank 5's port A, which is also the block's worst hold). A longer lead would add to both and could be paid for by the inputs' setup and the read data's hold, but the skew limit leaves room for it only where the latest flip-flops come closer to the port registers.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - clk_core 11.111 ns, clk_fe 40.690 ns
     - test_mode = 0, scan_en = 0
   * - shift
     - both 50.0 ns
     - test_mode = 1, scan_en = 1

Every flip-flop is a scan flip-flop. There are eight chains, each in one clock domain: chain 0 on clk_fe, chains 1 to 7 on clk_core. No chain ends on the first stage of a synchronizer. test_mode bypasses the reset synchronizers and holds every SRAM's MEN low. The SRAMs' BIST inputs are tied inactive and their A_DLY and B_DLY tied high.

Cell FIFO
---------

The write side writes one word a beat and an end-of-frame marker after each cell with tlast, coded as the interface chapter gives. The read side presents one word at a time to frame_ctrl through a landing register. Each side holds a flag of the other side's reset, taken through its own two-stage synchronizer, which resets to "in reset". While the flag is set the side flushes: its pointer and its copy of the far pointer are cleared and nothing is written or read. The clk_fe side also keeps s_cell_tready low then. Its flag is also cleared by the rst_core_n pin, asynchronously, so that no beat is taken while the core is in reset. It is still released only through its synchronizer, two clk_fe cycles after the core's flag of the clk_fe reset has risen.

Cell store
----------

Cell c of deinterleaved frame o is in word w = c / 2, half c mod 2 (bits 31:0 for even c). Word w of frame o lives in macro (o + w) mod 5 at address base(w mod 5) + w / 5, with bases 0, 410, 820, 1230 and 1639. Consecutive words of a frame are therefore in different macros, the five frames in flight share no word, and frame o + 5 reuses the words of frame o. The same layout serves depth 1.

A write stores one cell through the macro's bit mask. A level pass reads two words a cycle, from two different macros, so LANES cells a cycle are available from a small buffer in front of the lanes. Each macro has its address and write data registered beside it and its read data registered at its pin edge with no logic before the flip-flop. The read data travels to the lanes through one more register stage. The 2048x64 macro gives read data 9.0 ns after its clock at the slow corner, about 9.5 ns with derating, which leaves about 0.9 ns for the landing register's setup and clock variation. The worst store read path of the final layout keeps +0.890 ns of setup slack (see SRAM clock lead).

Cell permutation
----------------

cell_perm runs PI(i) = (5 PI(i - 1) + q) mod s with s = 2^ceil(log2 N), q = s/4 - 1 and PI(0) = 0, one candidate a cycle. A candidate of N or more is skipped and costs a cycle, which the drain rate absorbs, since the core drains at up to 90 million words a second against at most 24.576 million beats. It also counts i mod D and gives the frame slot (n - (i mod D)) mod 5 and the store word of each cell.

Demapper lanes
--------------

Each lane takes one cell and the decisions of the levels below the current one at its two positions, and gives the two metrics of the interface chapter. It finds the nearest allowed amplitude level for each bit value by comparing distances to the at most eight levels, forms r from the two levels found, multiplies ``|r|`` by the CSI and saturates. The lane is pipelined for 11.111 ns with the multiplier in a stage of its own.

Bit permutation
---------------

bit_perm gives the bank of 2 LANES consecutive positions a cycle and the code bit index of each of them. Without a bit interleaver it passes the positions through. With one, its loop register advances by 5 LANES candidates a cycle with one constant multiply-add: candidate j + m is a_m x_j + b_m mod s, with a_m = t0^m and b_m = q (t0^(m-1) + ... + 1) mod s. Candidates of 2 N1 (or 2 N2) or more are skipped. The banks of the remaining candidates are compacted into a position queue of eight rows of one group, and their code bit indices go straight into an index queue for each bank, which pairs them with the metrics as they arrive. A set of candidates is loaded only when the whole set fits, so the queues are deeper than the candidates. Fewer candidates (4 LANES) let the supply fall behind whenever a part is just longer than s/2, since about half of the candidates are then skipped. Parts A and B each restart the loop. The reference model's proof (model/prove_bit_perm.py) runs a cycle model of the RTL's position queue, per-bank metric and index queues and decision FIFO. At LANES 2 it runs every N from 64 to 4096 with N1 = 0 and with every N1 from 32 to N - 32, for each multiplier, with and without decision reads, 32,558,409 passes in all. No queue overflows, the position queue never runs dry, and every pass stays within its bound, with at least 95 cycles to spare (N = 2074, N1 = 1025, multiplier 21).

Because every multiplier is 1 mod 4 and q is odd, eight consecutive unskipped candidates fall in eight different residues mod 8. Skipped candidates break this, so that up to four positions of one group can fall in one bank.

Position banks
--------------

Index x (a code bit index, or a position p = 2c + axis) is held in bank x mod 8, word x / 16, half (x / 8) mod 2. Port A of each macro only reads, and port B only writes.

.. list-table::
   :header-rows: 1

   * - Bits of a half
     - Content
     - Order
   * - 7:0
     - metric of the current level
     - code bit
   * - 8
     - decision of the current level
     - code bit
   * - 9
     - decision of level 0
     - position
   * - 10
     - decision of level 1
     - position
   * - 11
     - decision of level 2
     - position
   * - 15:12
     - not used, never written
     -

Half 0 is bits 15:0 of the word. Every write uses the bit mask, so no write needs a read and back-to-back writes to one word keep each other's bits. A port A read and a port B write of the same word in one cycle give undefined read data on this macro. pos_xbar therefore compares each bank's pending write with the word that port A reads in the same cycle, holds the write while they match, and compares again in the next cycle. An assertion in the bank wrapper fails if a read and a write of one word ever meet.

Level pass
----------

The lanes demap the frame's cells in natural order. For levels above 0 they read the position-order decisions of the lower levels on port A, 2 LANES consecutive positions in distinct banks. Each metric goes to its bank's metric queue, and meets its code bit index from the bank's index queue. A metric queue takes up to two metrics of a group in a cycle, so a group with three or four positions in one bank is issued over two cycles. The queue depths follow LANES. A queue admits a round only while its count is within its depth, so it has as many entries again as the most arrivals of one cycle (two metrics, and one index per five candidates of a lane).

.. list-table::
   :header-rows: 1

   * - LANES
     - Metric queue depth
     - Metric entries
     - Index queue depth
     - Index entries
   * - 2
     - 7
     - 9
     - 7
     - 9
   * - 3
     - 7
     - 9
     - 8
     - 10
   * - 4
     - 12
     - 14
     - 16
     - 19

A metric queue keeps 6 entries free for copy and decision writes, which reach its count six cycles after they are issued, and needs one more entry to take a write in every cycle, so 7 is its least depth. The pass alone peaks at 4 entries at two lanes in the model. The index queue is one entry deeper than the metric queue at three lanes and four deeper at four lanes, so that it runs ahead of the metrics by the position queue. Each bank takes one write a cycle on port B. The pass stalls while any queue's count is over its depth, and a copy or decision write waits while any metric queue holds more than one entry. Each bank registers that decision from its next count, so that the die-wide stall is an AND of flip-flops and reaches bit_perm and the lanes without the queue arithmetic in front of it. The reference model gives the largest occupancy and proves that every pass at LANES 2 takes at most ceil(N / LANES) + 126 cycles (see Bit permutation). At two lanes the queues stay nearly empty. At four lanes every group puts eight metrics into eight banks that take one write each a cycle, so a bank's backlog wanders like a random walk. Where a part lies just over a power of two the backlog comes late in the pass, and 1,514 of the 32,558,409 passes miss the limit with the RTL's four-lane queues, by up to 14 cycles (N = 4043, N1 = 2049, multiplier 21, with decision reads). Deeper queues do not mend it: with 256-entry queues, three passes at N = 4065 still miss, by up to 5 cycles (N1 = 2796, multiplier 21, with decision reads). Four lanes are therefore not allowed. Port A reads are registered in pos_xbar one stage ahead of each bank's port registers, so that the read and the write of one cycle reach the macro together and the same-word compare runs from flip-flops. Every value derived from the frame configuration and the level is registered when a phase starts, and a pass or copy begins two cycles after its start. While a pass stalls, port A does not keep reading the stalled group's word, so that a queued write to that word is never held for good.

Metric stream and decisions
---------------------------

metric_stream reads the level in code bit order, eight metrics a beat from the eight banks, which never conflict. A six-entry queue covers the read latency, so that a beat can leave in every cycle. Its head entry is the output register, so every m_metric\_ output leaves a flip-flop. A read is issued only for a free entry of the queue, so a stream stalled by m_metric_tready stops reading port A once the queue is full, and a decision write held against the stream's word then leaves. The re-encoder starts with the stream, takes two decoded bits a beat, and writes up to eight consecutive code bits a beat as decisions on port B, into distinct banks. The latency from an accepted beat to its decisions in the banks is 4 cycles without a same-word hold. The re-encoder compares its code bit count with the part B and tail boundaries through registered flags, and drops s_dec_ready for one cycle where a step lands within 16 code bits of a boundary. It also holds s_dec_ready low while its decision writes wait for room in the bank queues. Inside the interface chapter's decision window these are the only cycles with s_dec_ready low. When the level has no bit interleaver the re-encoder also writes each decision into its position-order bit in the same half, since x = p. The stream phase ends when the last metric beat has been transferred, the re-encoder has taken the level's last decoded beat and written the tail, and every bank queue is empty with no write in flight. The level's last decision is then in its macro.

When the level has a bit interleaver a copy pass follows. It runs the bit permutation's candidates in order, reads the decisions at the unskipped candidates x = PI_b(p) on port A, which always fall in eight different banks, and writes them to their consecutive positions p on port B. Skipped candidates cost their slots, so the copy issues every candidate of each part's cycle of s values, in sets of 5 LANES that take W cycles each (W = 2 at two lanes and 3 at four lanes). Its loads take W K cycles, where K is the sum of ceil(s / (5 LANES)) over the level's parts, a part of x positions (2 N1 and 2 N2, or 2N when N1 = 0) having s = 2^ceil(log2 x). The copy ends 10 to 34 cycles after its last load on every level that the level probe (see Frame cycles) has run. At N = 4096 the loads take at most 2,460 cycles at two lanes and 1,845 at four lanes, as at N1 = 1026, where each part lies just over a power of two (2,052 and 6,140 positions).

Sequencing
----------

frame_ctrl drains the FIFO while no frame is in process. It checks framing, keeps a configuration slot for each of the five frames in flight, restarts the store on a framing error, a clk_fe reset or a change of N, N1, constellation, robustness mode or depth, and counts the good frames since the restart. When the end marker of a good frame completes a deinterleaved frame, the frame is in process from the next cycle. In the cycle in which that marker is read, frame_config takes N, N1 and the constellation of the store with the code rates, interleavers and iteration field of the frame's slot (at depth 5 the slot of the received frame four before the one whose marker was read, at depth 1 the packet just read), and pass_slot takes the frame's store slot. Nothing else loads either until the frame is complete, and a store restart clears only the received count and slot. frame_ctrl then waits until the last cell's write has reached its macro and starts the levels: for each level a pass, then the stream with the decisions, then the copy if the level is interleaved. A level ends with its stream phase, or with its copy. The FIFO is not read again until the last level has ended. The core's reset flag holds the FIFO's read side empty, so the core never reads a word in the cycle in which it sees a clk_fe reset, and a frame is either in process before the store restarts or still being collected. The base revision reads the iteration field and ignores it.

Throughput
----------

At four lanes a level pass over 4096 cells takes at most 1,150 cycles. At two lanes it takes at most 2,174 cycles. A 64-QAM frame of 4096 cells at two lanes takes at most 24,996 cycles (278 us at 90 MHz) from the frame model of Frame cycles, for a decoder that answers each level at once: each of the three levels at its pass limit, with up to 3,664 cycles of decisions (3,632 decoded beats at rate 8/9, which outlast the stream's 1,024 beats) and a copy of up to 2,500 cycles at N1 = 1026. The decoder's latency comes on top. At four lanes the same frame takes 20,079 cycles (223 us). Either is well under 1% of the 400 ms frame. Idle is the state with no frame in process, in which only the FIFO, the drain and frame_ctrl switch. Idle standard-cell power must stay at or below 15% of the power of the processing window of the sustained run.

The testbench prints ``FIGURE pass_cycles`` for the level-0 pass of the sustained run, measured from the rise of status_busy to the first m_metric_tvalid, which is the only pass whose start is visible at the ports. The sustained run interleaves level 0 with multiplier 13 at N1 = 1024, so that this pass carries the worst bank conflicts that the model finds.

Floorplan
---------

Macro footprints (um): store 784.48 x 626.70 (five, 2.458 mm2), bank 685.49 x 219.77 (eight, 1.205 mm2), FIFO 702.83 x 136.97 (0.096 mm2), 3.76 mm2 in all. All SRAM pins are on one long edge in Metal2, their supplies run on Metal4, and Metal1 to Metal4 are blocked over them, so a signal crosses a macro only on Metal5 and only east to west. Macros are placed R0 or MX with their pin edges facing a channel of at least 60 um, flush with the core edges where they border them, and where a Metal3 track (every 0.42 um from the die origin) runs through their shallowest pins, which reach 0.26 um in from the edge.

The logic sits in one spine, a column at least 400 um wide that runs free of macros from the south edge to the north pin window. Every pin channel opens onto it, so nets between the upper and lower channels cross the central band only in the spine, and nets to a macro run along its channel.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - north tier
     - three store macros with pin edges facing south, and a pin window of at least 300 um between the second and third for clocks, resets, scan and status, at the top of the spine
   * - central band
     - six banks in two back-to-back rows, two columns west of the spine with a 60 um gap between them for the nets that join the upper and lower channels there, and one column east of the spine, pin edges facing the upper and lower channels, with a passage of at least 600 um around the spine and a 60 um strip at the east edge for the m_metric\_ and s_dec\_ pins
   * - south tier
     - at the west edge one store macro; beside it, across a 60 um gap, a stack against the spine: the FIFO at the bottom, facing bank 6 across an inner channel of 84 um (84.15 um, since banks 6 and 7 stand where a Metal3 track runs through their pins) that holds the FIFO's write side and opens onto the spine at its east end and onto the gap at its west end, and bank 7 back to back with bank 6, facing the lower channel; then the spine, and the fifth store under the third north store, store pin edges facing north
   * - FIFO
     - at the bottom of the south stack, against the spine and outside the central band; the s_cell\_ pins stand at the west edge in the lower channel, which runs east above the south tier to the spine
   * - spine
     - cell_perm, the store read path, the lanes, bit_perm, pos_xbar, frame_ctrl and the root clock gates
   * - east strip and channel ends
     - metric_stream, reencoder and the output side of pos_xbar, beside the m_metric\_ and s_dec\_ pins

Utilization is the placed standard-cell area of the base netlist with scan flip-flops, before the clock tree and timing repair, over the core area less the macro footprints. The outline is a rectangle near 3:2 set at RTL freeze for 51% on the base netlist, leaving the final revision room up to about 55%. At about 0.6 to 0.7 mm2 of cells the core is about 5.0 to 5.2 mm2, roughly 2.75 x 1.85 mm, and the macros cover 72 to 75% of it.

Signals use Metal1 to Metal5. The power grid uses Metal5 and TopMetal1, with Metal5 straps across every SRAM so that they meet its Metal4 supply pins. The block's supply pins are on TopMetal1, and TopMetal2 is left to the chip. Static IR drop is at most 3% on each rail.

Final revision
--------------

The final revision adds iterative multistage decoding in the same units, outline and pins. Each level is coded on its own (ETSI ES 201 980, clause 7.3.1.1), so the decisions of any level can be re-encoded and used to prune the others. After the first sweep over levels 0 to L - 1, frame_ctrl runs I iterations, each a pass of every level from 0 to L - 2, where I is the iteration field of the frame's configuration. The interface chapter gives the order of the passes, the pruning rule and what is seen at the ports. A pass is the level pass, the stream phase and, for an interleaved level, the copy pass of the base revision, and it ends when its last phase ends (see Metric stream and decisions), with its last decision in the banks and, where there is one, its copy complete.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Change in the final revision
   * - frame_ctrl
     - An iteration counter, loaded from frame_config.iterations when the frame's first pass starts, and a flag that marks the passes after the first sweep. At the end of the top level's pass (its copy, or without an interleaver the end of its stream phase, both after its last decision is in the banks) the frame finishes if the counter is zero, and otherwise the level returns to 0 and the flag is set. At the end of a pass of level L - 2 with the flag set, the counter counts down, and the frame finishes if it reaches zero and otherwise the level returns to 0. The end of the metric stream alone does not end a pass. frame_ctrl also gives the lanes each pass's pruning set, and the re-encoder whether the frame's I is 0.
   * - demap_lane
     - The lane prunes with a level's bit (bits 9 to 11 of its two positions) only when the pass's pruning set names that level: levels 0 to l - 1 in the first sweep, as in the base revision, and every level of the frame's constellation except l in an iteration. Bit 11 is therefore unused in a 16-QAM frame, as is a higher level's bit in the first sweep, whatever an earlier frame left there. In an iteration both amplitude levels are fixed by the decisions, one for each value of the level's bit, so the nearest-level search reduces to those two.
   * - reencoder
     - In a frame with I of 1 or more, a beat that completes the pass's M bits without s_dec_last ends the decisions, with status_error, instead of starting the discard up to the next s_dec_last, and s_dec_ready falls with it. With I = 0 the base revision's discard is kept.
   * - pos_xbar
     - Decision reads in every pass except the frame's first. An iteration pass of level 0 therefore reads decisions as a base pass of a higher level does.
   * - every other unit
     - Unchanged. cell_store is read again by every pass, bit_perm and pos_xbar run each pass and copy as in the base revision, and metric_stream sees one level at a time.

The bank layout is unchanged. Bits 9 to 11 of a half hold the latest position-order decision of each level, from whichever frame decided that level last. A pass of level l writes bits 7:0 and 8, and its copy (or the re-encoder, for a level without a bit interleaver) writes bit 9 + l. The pass reads the bits of the other levels only, so it never reads a bit that it or its decisions write. The root clock gates open for the phases of an iteration pass as they do for a base pass.

The added logic is the lanes' pruning by higher levels with its level mask, the counter and level sequence in frame_ctrl, the read enable in pos_xbar and the re-encoder's end by count. The requirements put this at about 8% more logic than the base revision. Synthesized with the flow's script, the final revision's RTL measures 42,872 cells against the base's 42,301 (+1.35%) and 737,649 um2 of standard-cell area against 730,100 um2 (+1.03%), so the planned size is corrected to about 1% more logic and no logic is added to reach a size. In the base revision's outline the placed final revision measures 51.4% utilization (check-floorplan in CI at commit de7f653).

Field at zero
~~~~~~~~~~~~~

With I = 0 in every packet the final revision must behave as the base revision cycle for cycle at every output in functional mode (interface chapter, Final revision). Every addition is therefore enabled by I alone and sits beside the base revision's paths: with I = 0 no pass is an iteration pass, the pruning sets are those of the base revision, the re-encoder keeps the base rule for s_dec_last, and no unit gains a pipeline stage, a state or a cycle of latency on any path that a base frame uses. A change that would add one, for timing closure for example, breaks the interface chapter's rule and returns to review.

Two checks cover the rule. The reference model's test gives the final revision's beats at I = 0 equal to the base revision's on every base revision case without a reset, as tests/cases/generate.py writes them. A lockstep run of the base and final RTL, built side by side in one testbench, drives both with the same stimulus of every base run with the iteration field cleared, resets, back-pressure and decoder timing included, and fails on the first cycle of either clock in which any output differs. ``make lockstep`` runs it, and the verification chapter gives its runs and results.

Pass limit
~~~~~~~~~~

Every pass of the final revision, iteration passes included, reaches its first m_metric_tvalid at most ceil(N / LANES) + 126 cycles after its pass_start, which is 2,174 cycles at LANES 2 and 1,150 at LANES 4 for N = 4096. An iteration pass is a level pass with decision reads, at the level's own multiplier or without an interleaver. The bit permutation proof runs every N from 64 to 4,096 with every N1, with decision reads for each multiplier and without an interleaver, at LANES 2, so it covers these passes with the queue depths and the decision FIFO of the base revision. The proof models each bank's head write held against the pass's own decision reads, word for word from the code bit index and the position. A read takes bits 9 to 11 of a word together, so the holds do not depend on which levels a pass prunes with, and an iteration pass has the holds of a pass with decision reads at the same N, N1 and multiplier, which the proof runs whatever the level. Every pass starts with empty bank queues, because each phase ends only when they are empty, so no write of the previous pass's decisions or copy is held into it. The proof covers no hold outside the level pass: decision writes against the stream's reads and the copy's writes against its own reads come after the first m_metric_tvalid.

The final revision adds an assertion in drm_demap, pass_limit, which counts the cycles from every pass_start and fails when m_metric_tvalid has not risen ceil(N / LANES) + 126 cycles after it, so every pass of every run of the assertion build is held to the limit, iteration passes included. Only the first pass of a frame starts at a visible event (the rise of status_busy), so the testbench figure pass_cycles measures that pass only. For every later pass of a frame the ports give a bound instead. Its first m_metric_tvalid comes at most G cycles after the later of the transfers of the previous pass's last m_metric\_ beat and last s_dec\_ beat, with

    G = ceil(N / LANES) + 126 + 32 + C.

C is 0 when the previous pass's level has no bit interleaver, and otherwise C = W K + 64 for its copy, with W and K as in Metric stream and decisions. At N = 4096 and LANES 2 after an interleaved level, G is 4,320 cycles for N1 = 1024 and 4,730 for N1 = 1026. After an s_dec_last before the M bits are complete, G grows by ceil((M - B) / 2) + 16 cycles, B being the bits taken, since the re-encoder writes the missing bits' decisions after that beat at two bits a cycle. status_busy falls at most 32 + C cycles after the later of the last pass's last m_metric\_ and s_dec\_ transfers, with C that of the last pass's level and the same added term after an early s_dec_last. The 32 and 64 cycles are margins over the base RTL, whose decisions ended 10 cycles after the later beat and whose copy took 10 to 34 cycles more than W K on every level that the level probe described below has run. In the base revision's testbench runs without a reset (workload, backpressure, skip_lengths, noisy, depth1_qam16, config_change, framing and iteration), a monitor of these gaps, added to a copy of the testbench for this measurement, found all 87 of them at least 121 cycles below G.

Frame cycles
~~~~~~~~~~~~

model/frame_cycles.py adds up a frame from pass_start to pass_start of its passes, for a decoder that offers a beat in every cycle from each pass's first metric beat while m_metric_tready stays high. Each pass is its metric pass from the bit permutation proof's cycle model, its decisions (the larger of the decoded beats and the metric beats, plus 32 cycles) and, for a level with a bit interleaver, its copy (W K as above, plus 40 cycles). The allowances come from the level probe of model/compare_rtl.py, which runs whole levels of the base RTL with such a decoder. On 6,000 random levels at each of LANES 2 and 4 (``--levels 2000`` with seeds 51, 52 and 53) the probe's metric pass equalled the model's on every level, and its decisions and copy lay 0 to 30 cycles below the estimate. LANES 3 is not modelled, since its copy takes up to about 90 cycles more than the estimate.

.. list-table::
   :header-rows: 1

   * - Frame, LANES 2
     - Without iterations
     - Each iteration
     - I = 7
   * - sustained workload: 64-QAM, N = 4096, N1 = 1024, part A at protection level 0 and part B at 1, multipliers 13, 13 and 21
     - 19,627 cycles (218 us)
     - 12,216 cycles
     - 105,139 cycles (1.17 ms)
   * - longest frame: 64-QAM, N = 4096, N1 = 1026, rate 8/9 in both parts of every level, multipliers 13, 13 and 21, every pass at its limit
     - 24,996 cycles (278 us)
     - 16,664 cycles
     - 141,644 cycles (1.57 ms)

At LANES 4 the sustained workload's frame takes 15,130 cycles and 9,220 more for each iteration.

The final revision's sustained run (workload) sends the sustained workload frame with I = 2 in every packet, and its power measurement takes the processing window of one such frame as full load. Two iterations are the fewest in which a pass prunes with a higher level's decisions from the previous iteration rather than from the first sweep, so every source of pruning decisions is exercised. The run reports the busy window of each frame it processes, against 44,059 cycles a frame at LANES 2 from the model above (19,627 + 2 x 12,216). The base revision's workload run of the testbench, whose decoder waits a random number of metric beats before each level, gave a busy window of 22,711 cycles for its first frame at LANES 2.

All eight values of the iteration field are allowed. At I = 7 the longest frame takes 0.39% of the 400 ms frame, within the 1% (360,000 cycles) in which the requirements place the block's work, and leaves about 12,800 cycles of decoder latency for each of its 17 passes. At the broadcast cell rate (4,096 cells in 400 ms, one every 97.7 us) about 16 cells and the next frame's packet arrive while that frame is processed, well within the FIFO's 256 words. At the full rate of clk_fe, as in the sustained run, a 4,096-cell frame arrives every 167 us (about 15,000 cycles), so the block already falls behind in the base revision. The FIFO then stays full with s_cell_tready low for the rest of each frame's processing, and each iteration lengthens that time.

Resets in an iteration
~~~~~~~~~~~~~~~~~~~~~~

rst_core_n clears the iteration counter with the rest of frame_ctrl. frame_config, its iteration field included, and pass_slot are loaded in the cycle in which the core reads the end marker that completes the frame (see Sequencing), and the counter is loaded from frame_config at the frame's first pass_start. A clk_fe reset seen from the cycle after that read, in the settling before the first pass or in any pass, restarts the store by clearing the received count and slot, and leaves frame_config, pass_slot, the counter and the frame's cells, so the frame runs all its passes. A reset seen earlier flushes the end marker with the FIFO and the frame is dropped while it is still being collected. The interface chapter gives the outcomes at the ports.

Reference model
~~~~~~~~~~~~~~~

The reference model gives the final revision's beats with ``receiver.Receiver(decoder, receiver.FINAL)``, whose decoder is called once for each pass with the pass's level. The decoder returns the pass's bits, or s_dec\_ beats with their s_dec_last (``receiver.DecodedBeats``), which the model takes under the rules of the interface chapter: beats left after a pass stay queued for the next one, a frame with I of 1 or more ends each pass by its count, and a frame with I = 0 discards to the next s_dec_last, raising ``receiver.DecoderWait`` where the block would wait for a beat that never comes. The model keeps bits 9 to 11 of the banks from frame to frame and prunes each pass with the levels that ``receiver.pruning_levels`` names, as the lanes do.

model/test_model.py checks the order and number of passes at both constellations and every I, the pruning of every pass against a position-by-position reference of the interface chapter's rule with random decisions, the iteration count of each deinterleaved frame at depth 5, and that the final revision at I = 0 gives the base revision's metric beats and takes its decoded beats on every case in tests/cases without a reset. Those case files are generated for the base revision. It also checks that a level-0 iteration pass prunes with its own frame's level-2 decisions after a frame decoded as all zeros, that a missing or early s_dec_last in an iteration raises one error and leaves every later pass in step while a frame with I = 0 waits, that a clk_fe reset just before the end marker that completes a frame drops it and one just after leaves all nine passes, and that a 16-QAM frame after 64-QAM frames never prunes with the level-2 bits left in the banks, a check that fails when the mask is taken out.

Verification
------------

The Python reference model in model/ holds the transmitter, written from the standard, and the receiver as this specification and the interface chapter define it, bit exact. The self-checking testbench in tb/ drives frames that the model's transmitter builds, models the Viterbi decoder by returning the transmitted information bits with latency and stalls, and checks every metric beat. Its runs are listed in the verification chapter. Sign-off is the installed signoff command with signoff/drm_demap.toml.
