Interface
=========

drm_demap takes equalized cells from the OFDM demodulator on clk_fe, deinterleaves them over one or five frames, and computes max-log bit metrics for one multilevel coding level at a time on clk_core. The metrics leave in decoder order for the Viterbi decoder beside the block. The decoder returns the decoded bits, and the block re-encodes them into decisions that prune the constellation for the next level. This chapter gives everything that is seen at the ports. The internal structure is in the specification chapter.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - clk_core
     - in
     - 1
     -
     - north
     - core clock, 90 MHz
   * - clk_fe
     - in
     - 1
     -
     - north
     - demodulator sample clock, 24.576 MHz, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - rst_fe_n
     - in
     - 1
     - async
     - north
     - clk_fe domain reset, active low
   * - s_cell_tvalid
     - in
     - 1
     - clk_fe
     - west
     - cell input beat valid
   * - s_cell_tready
     - out
     - 1
     - clk_fe
     - west
     - cell input ready
   * - s_cell_tdata
     - in
     - 32
     - clk_fe
     - west
     - cell or configuration beat
   * - s_cell_tuser
     - in
     - 1
     - clk_fe
     - west
     - 1 on a configuration beat
   * - s_cell_tlast
     - in
     - 1
     - clk_fe
     - west
     - last cell of a frame
   * - m_metric_tvalid
     - out
     - 1
     - clk_core
     - east
     - metric beat valid
   * - m_metric_tready
     - in
     - 1
     - clk_core
     - east
     - metric beat ready
   * - m_metric_tdata
     - out
     - 64
     - clk_core
     - east
     - eight 8-bit metrics
   * - m_metric_tlast
     - out
     - 1
     - clk_core
     - east
     - last beat of a level
   * - m_metric_tuser
     - out
     - 4
     - clk_core
     - east
     - level and fill of the beat
   * - s_dec_valid
     - in
     - 1
     - clk_core
     - east
     - decoded bits valid
   * - s_dec_ready
     - out
     - 1
     - clk_core
     - east
     - decoded bits ready
   * - s_dec_data
     - in
     - 2
     - clk_core
     - east
     - two decoded information bits
   * - s_dec_last
     - in
     - 1
     - clk_core
     - east
     - last beat of a level
   * - status_busy
     - out
     - 1
     - clk_core
     - north
     - a frame is in process
   * - status_frame_done
     - out
     - 1
     - clk_core
     - north
     - a frame has completed
   * - status_error
     - out
     - 1
     - clk_core
     - north
     - a frame was dropped
   * - status_idle
     - out
     - 1
     - clk_core
     - north
     - no frame in process and no input waiting
   * - scan_en
     - in
     - 1
     -
     - north
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - north
     - test mode
   * - scan_in
     - in
     - 8
     -
     - north
     - scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - north
     - scan chain outputs

Both AXI4-Stream interfaces and the decoded-bit interface follow the usual valid and ready rules. A transfer takes place in a cycle in which valid and ready are both high. Once valid is high, the data, last and user signals hold until the transfer. Ready may depend on valid. The block never drives valid in a way that depends on the ready of the same interface.

Cell input
----------

Beat format
~~~~~~~~~~~

A cell beat (s_cell_tuser = 0) carries one equalized cell.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 11:0
     - I
     - two's complement
   * - 23:12
     - Q
     - two's complement
   * - 31:24
     - CSI
     - unsigned channel state information, 0 means no information

The demodulator scales the cells so that the amplitude levels of the constellation sit at odd multiples of A on each axis, where A is 512 for 16-QAM and 256 for 64-QAM. The outer points are then at 1536 and 1792, which leaves room for noise within the 12-bit range.

A configuration beat (s_cell_tuser = 1) carries 20 bits of a configuration packet.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - payload
   * - 22:20
     - beat index within the packet, 0 to 4
   * - 31:23
     - ignored

s_cell_tlast is ignored on configuration beats.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A packet is five configuration beats with indices 0 to 4 in this order. It precedes every frame and applies to the frame that follows it.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
     - Values
   * - 0
     - 12:0
     - N, cells in the frame
     - 64 to 4096
   * - 0
     - 13
     - constellation
     - 0 for 16-QAM, 1 for 64-QAM
   * - 0
     - 14
     - interleaver depth
     - 0 for depth 1, 1 for depth 5
   * - 0
     - 16:15
     - robustness mode
     - 0 to 3 for modes A to D
   * - 0
     - 19:17
     - iterations
     - reserved in the base revision, which ignores the field. In the final revision the number of iterations I, 0 to 7 (see Final revision)
   * - 1
     - 12:0
     - N1, cells of protection part A
     - 0, or 32 to N - 32
   * - 1
     - 13
     - clear error
     - 1 clears status_error
   * - 1
     - 19:14
     - reserved
     - ignored
   * - 2 + l
     - 3:0
     - code rate of part A of level l
     - index 0 to 12 into the code rate table
   * - 2 + l
     - 7:4
     - code rate of part B of level l
     - index 0 to 12
   * - 2 + l
     - 9:8
     - bit interleaver of level l
     - 0 none, 1 multiplier 13, 2 multiplier 21
   * - 2 + l
     - 19:10
     - reserved
     - ignored

16-QAM uses levels 0 and 1, and beat 4 is then read but not used. The code rate indices follow the order of the code rate table of the coding chapter (0 is rate 1/4 and 12 is rate 8/9). N2 = N - N1 is the number of cells of part B.

A packet is rejected, as a framing error, when N or N1 is out of range, or when a level that the constellation uses has a rate index above 12 or an interleaver field of 3. Beat 4 of a 16-QAM packet is not checked. Reserved fields are ignored.

Both revisions support the standard mapping (SM) of 16-QAM and 64-QAM only (ETSI ES 201 980, clause 7.4), and the packet has no mapping field. The robustness mode field names the robustness mode and selects no mapping. A frame sent with a hierarchical 64-QAM mapping (HMsym or HMmix) is demapped as SM, with wrong metrics and no error, so the demodulator must not send one.

The constellation, depth, robustness mode, N and N1 hold for all frames in the store. When one of them differs from the previous accepted packet, the store restarts before the new frame is stored. The code rates, interleavers and iteration field may change from frame to frame. They are kept for each frame in the store and apply to the deinterleaved frame that has the same number as the received frame they came with.

Frame
~~~~~

After a packet, exactly N cell beats form the frame. The last of them has s_cell_tlast = 1 and no other has. The cells are numbered i = 0 to N - 1 in the order of arrival.

Framing errors
~~~~~~~~~~~~~~

Each of the following drops the frame, restarts the store and raises status_error.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a cell beat with no complete packet before it
     - the cell, any partial packet, and every following beat up to the next beat with index 0 are discarded
   * - tlast on cell i < N - 1 (early)
     - the frame is dropped at that cell
   * - no tlast on cell N - 1 (late)
     - the frame is dropped, and the following cells up to the next packet are discarded
   * - a configuration beat with index 0 inside a frame or inside a packet
     - the frame or packet is dropped and the beat starts a new packet
   * - any other configuration beat whose index is not the next expected one, including one inside a frame
     - the frame or packet is dropped, and beats are discarded up to the next beat with index 0
   * - a packet with a field out of range
     - the packet is dropped, and the following cells up to the next packet are discarded

While beats are being discarded after an error, nothing raises status_error again. A cell beat right after an early tlast is a second error with no further effect. The block judges framing on its own copy of the stream (see FIFO coding), so these rules apply in the order in which the core reads the beats. A dropped frame never produces output, and because every framing error restarts the store, no frame that was partly stored before the error is output either.

After rst_core_n, beats up to the first beat with index 0 are discarded without raising status_error.

Flow control
~~~~~~~~~~~~

s_cell_tready is low while the FIFO is full, during the cycle after a beat with tlast on a cell beat (the end-of-frame marker is written then), and while either domain is in reset or flushing its side of the FIFO. At the broadcast cell rate the FIFO never fills. The FIFO holds 256 words, and the core drains it only while no frame is in process (see Ordering). The core's read side fetches up to four words ahead of the word that it takes, so while a frame is in process the block takes beats until it holds between 256 and 260 words after the end marker that completed the frame. The end marker of a last beat with tlast is written once the FIFO has room, and no word is lost. A full FIFO raises s_cell_tready again within 5 clk_fe cycles after status_busy falls.

FIFO coding
~~~~~~~~~~~

The clk_fe side writes one 32-bit word for each beat, and one extra word after each cell beat with tlast. A word whose CSI field is zero is a marker or an empty cell.

.. list-table::
   :header-rows: 1

   * - Beat
     - Word written
   * - cell with CSI not zero
     - the beat's tdata unchanged
   * - cell with CSI zero
     - all zeros (the cell carries no information)
   * - configuration beat
     - bits 31:24 zero, bits 23:20 = 8 + beat index, bits 19:0 payload
   * - after a cell beat with tlast
     - bits 31:24 zero, bits 23:20 = 1, bits 19:0 zero

Level processing
----------------

Deinterleaving
~~~~~~~~~~~~~~

Cell i of received frame n is stored as cell c = PI(i) of deinterleaved frame o = n - (i mod D), where D is the interleaver depth and PI is the cell permutation of the coding chapter (multiplier 5). After a store restart the first good frame is received frame 0. At depth 5, deinterleaved frame o is complete when received frame o + 4 has ended, so the four frames after a restart give no output. At depth 1, every good frame is complete when it ends.

Levels
~~~~~~

A deinterleaved frame is processed level by level: levels 0 and 1 for 16-QAM, levels 0, 1 and 2 for 64-QAM. Each cell carries two bits of each level, at positions p = 2c (I axis) and p = 2c + 1 (Q axis). Each level therefore has 2N positions, of which the first 2 N1 belong to part A.

For each level l the block

1. computes the metric of every position, pruning the constellation with the decisions of levels 0 to l - 1 at the same position,
2. streams the 2N metrics in decoder order on m_metric\_,
3. takes the level's decoded information bits on s_dec\_, re-encodes them and stores the decisions.

Decoder order
~~~~~~~~~~~~~

The metric of position p is that of code bit x of the level, with x = p when the level has no bit interleaver. With a bit interleaver of multiplier t0, position p in part A is code bit x = PI_A(p), where PI_A is the bit permutation over 2 N1 bits. Position p = 2 N1 + k in part B is code bit x = 2 N1 + PI_B(k), where PI_B is the bit permutation over 2 N2 bits. The stream sends x = 0 to 2N - 1 in order.

Metric
~~~~~~

Let L be the number of levels and A the scale above. The amplitude levels on one axis have index t = 0 to 2^L - 1 and value v(t) = A (2^L - 1 - 2t). The bit of level j for index t is b_j(t) = (t >> j) & 1, as the coding chapter derives from the standard's mapping.

For the bit of level l at a position whose axis value is y (the cell's I or Q) and whose CSI is c:

- S is the set of indices t whose bits b_j(t) equal the decisions of every level j < l at that position,
- D_b is the smallest (y - v(t))^2 over t in S with b_l(t) = b, for b = 0 and 1,
- r = (D_1 - D_0) / A, which is always an integer,
- m = min(127, (|r| * c) >> s), with s = 11 for 64-QAM and 12 for 16-QAM,
- the metric is m when r >= 0 and -m otherwise, as an 8-bit two's complement number.

A positive metric favours bit 0. A cell with CSI zero gives metric 0 on both axes at every level. The arithmetic is exact: r fits in 18 bits and r * c in 26 bits.

Metric stream
~~~~~~~~~~~~~

Each level is sent as ceil(2N / 8) beats. Beat k carries code bits 8k to 8k + 7.

.. list-table::
   :header-rows: 1

   * - Signal
     - Content
   * - m_metric_tdata[8j + 7 : 8j]
     - metric of code bit 8k + j, or 0 past code bit 2N - 1
   * - m_metric_tuser[1:0]
     - level l
   * - m_metric_tuser[3:2]
     - number of valid metrics in the beat, divided by 2, minus 1
   * - m_metric_tlast
     - 1 on the last beat of the level

Levels follow each other in order within a frame, and frames follow in the order in which they complete.

Decoded bits
~~~~~~~~~~~~

The decoder returns the information bits of each level in the order of the metric streams, two bits a beat: s_dec_data[0] is the earlier bit. It returns only the information bits of parts A and B. The block adds the six tail bits itself. s_dec_last is 1 on the last beat of a level. When a level has an odd number M of information bits, s_dec_data[1] of the last beat is ignored.

The block re-encodes the bits with the rate 1/4 mother code and punctures them with the level's patterns. Part A's pattern applies to every puncturing period that starts at a code bit index below 2 N1, and part B's to the following periods. Within part B, the tail begins at the first period boundary at which fewer than 12 + RY_B code bits remain, where RY_B is the code bits of one period of part B's pattern. The six zero tail bits then give the remaining 12 + r code bits with the standard's tail pattern for r. M follows from these rules, and equals the standard's M_{p,1} + M_{p,2} for a configuration that the standard allows.

Each code bit is a decision, stored at its code bit index x. For a level with a bit interleaver the block then copies every decision to its position p, reading code bit x as the bit interleaver gives it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - s_dec_last on a beat before the level's M bits are complete
     - status_error is raised, the missing bits are taken as 0, and the level completes
   * - no s_dec_last on the beat that completes M bits
     - status_error is raised, and further beats are accepted and discarded up to and including one with s_dec_last. The level does not end before that beat, so a decoder that waits for the next level's stream instead waits with the block until rst_core_n. A frame with iterations in the final revision ends the level by its count instead (see Final revision).

s_dec_ready is low outside the level's decision window. The window opens in the cycle after m_metric_tvalid first rises for the level, and closes when the level's last decoded beat has been accepted: the beat that completes the M bits, an earlier beat with s_dec_last, or after a missing s_dec_last the beat with s_dec_last that ends the discard. Inside the window s_dec_ready is flow control and may be low in any cycle. The block drops it for one cycle after a beat whose code bits come within 16 of the start of part B or of the tail, and while decision writes wait for room in the banks, at most 16 cycles in a row. It does not depend on s_dec_valid. The decoder can therefore return bits while the stream is still running, and holds each beat until it is taken. A decoded bit is written as a decision at most 6 clk_core cycles after its beat is accepted, unless a read of the same word holds it (see Ordering).

A level ends when its last decision is in the banks, or when its copy is complete if it has a bit interleaver. The last decisions are the code bits of the tail, which the block writes after the later of the transfer of the level's last metric beat and the acceptance of its last decoded beat. Status, Resets and Ordering count a frame's processing up to the end of its last level.

Status
------

.. list-table::
   :header-rows: 1

   * - Output
     - Reset
     - High
   * - status_busy
     - 0
     - from the first cycle of a frame's level-0 metric pass until the end of its last level (see Decoded bits)
   * - status_frame_done
     - 0
     - in every cycle in which status_busy is low, once a frame has completed since reset
   * - status_error
     - 0
     - from a dropped frame, a clk_fe reset or an s_dec_last error until a valid packet with the clear bit set is read; a new error in the same cycle wins
   * - status_idle
     - 1
     - while no frame is in process and the core sees the FIFO empty

All four are levels from registers on clk_core. status_error rises within 4 clk_core cycles after rst_fe_n is asserted, and after the transfer of a beat with an s_dec_last error. After a framing drop it rises when the core reads the beat.

Resets
------

Each reset is asserted asynchronously in its own domain and released through a two-stage synchronizer in that domain. Each side holds a flag of the other side's reset, which resets to "in reset" and is released through a two-stage synchronizer in its own domain. rst_core_n also clears the clk_fe side's flag at once, so that s_cell_tready is low while the core is in reset. A reset clears its own side's Gray pointer at once, while the other side's three-stage synchronizer may be sampling it, so that copy can take a jump of several bits. This is safe because the far side's reset flag arrives no later than the pointer copy and the flush holds the pointer comparison (see Clocking in the specification chapter).

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - rst_core_n alone
     - Everything on clk_core is reset: a frame in process is dropped, the store restarts and status returns to its reset values. s_cell_tready falls within 11.111 ns of the assertion and stays low until after the release, so a beat offered meanwhile waits and is taken normally, and the clk_fe side empties its side of the FIFO. m_metric_tvalid and s_dec_ready are low while the core is in reset.
   * - rst_fe_n alone
     - The clk_fe side is reset and s_cell_tready falls at once. The core sees the reset through its synchronizer, empties its side of the FIFO, restarts the store and raises status_error. A frame still being collected is dropped. A frame already in process keeps its cells and configuration and runs to its last decision with normal m_metric\_ and s_dec\_ handshakes.
   * - both
     - Everything is reset. status_error stays low.

The resets count as both while they overlap. An rst_fe_n asserted more than 4 clk_core cycles after rst_core_n rises acts alone, and one asserted earlier may act either way. An rst_fe_n asserted again less than 3 clk_fe cycles after its own release may continue that reset, with its outcome.

A frame is in process from the cycle after the core reads the end marker that completes it, before its first level pass and before status_busy rises, until the end of its last level. The core reads no FIFO word in a cycle in which it sees the clk_fe reset, and the flush empties the FIFO, end markers included. An rst_fe_n that the core sees after that read therefore leaves the frame to run to its end, and one that it sees earlier drops the frame while it is still being collected, with no beat of it sent. At the ports, the frame is dropped when rst_fe_n is asserted before the transfer of the beat with tlast whose end marker completes it (at depth 5, the last cell of the received frame four frames later), and runs to its end when rst_fe_n is asserted after status_busy has risen for it. Between the two either outcome can occur, and only these two: every level of the frame or no beat of it. status_error is raised in both cases.

The minimum length of either reset is 8 clk_fe cycles (326 ns), with both clocks running, which covers the synchronizers of both domains and the flush of the far side. After rst_core_n rises, m_metric_tvalid and s_dec_ready stay low for at least 2 clk_core cycles. s_cell_tready rises only when both sides are out of reset and the far side has seen it, within 6 clk_fe cycles after the later of the two releases. A beat presented in the first cycle after a reset ends waits for s_cell_tready and is then taken normally.

The Viterbi decoder must share rst_core_n, since a core reset in the middle of a stream leaves its packet open.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - the FIFO and a frame in process
     - The core reads no FIFO word while a frame is in process (see Resets), so a waiting frame never touches the store or the configuration of the frame in process. The FIFO fills and s_cell_tready falls if the input runs faster than that.
   * - two metrics of one group for one bank
     - Each bank has a write queue and takes one write a cycle. The metric pass stalls while a queue lacks room. The order of writes to different words is free, and every metric lands.
   * - a metric or decision write and a read of the same word
     - The write is held while the read of that word is in the same cycle, and is compared again in every cycle. The read returns the word as it was before the write.
   * - back-to-back decision writes to one word
     - Every write masks the bits it does not own, so both decisions land in either order.
   * - decision writes and a metric stream stalled by m_metric_tready
     - The stream reads the banks only while its six-entry output queue has room, so once the queue is full it reads nothing and holds no write. Every decision of an accepted beat lands while the stream waits, as a stalled metric pass also leaves port A free.
   * - s_dec\_ beats before the level's stream begins
     - They wait, since s_dec_ready is low.

Test mode
---------

test_mode = 1 takes both resets straight from their pins, bypassing the synchronizers, and holds every SRAM disabled. scan_en drives the test enable of every clock gate. In functional mode both are 0. Every flip-flop is a scan flip-flop on one of eight chains, chain 0 on clk_fe and chains 1 to 7 on clk_core, from scan_in[k] to scan_out[k]. The RTL ties scan_out to 0 and leaves scan_in unread until scan insertion.

Final revision
--------------

The final revision adds iterative multistage decoding. It has the same ports, beat formats, handshake rules, framing rules and reset lengths as the base revision, and everything above holds for it except where this section says otherwise.

With the iteration field at 0 in every packet, the final revision behaves as the base revision cycle for cycle in functional mode: from the same reset and for any sequence at its inputs, resets, back-pressure and s_dec_last errors included, every output has the same value in every cycle of both clocks. The requirements ask that the final revision with the field clear behave exactly as the base revision, and a comparison in every cycle is the form of that which needs no list of allowed differences. A frame with I = 0 among frames that iterate is processed with the base revision's passes and rules. The specification chapter gives the checks.

Iteration field
~~~~~~~~~~~~~~~

Bits 19:17 of beat 0 of the configuration packet give the number of iterations I. Every value from 0 to 7 is valid, so the field never causes a framing error. I belongs to the frame's own configuration, like the code rates. It may change from frame to frame, does not restart the store, and applies to the deinterleaved frame with the same number as the received frame whose packet carried it.

Passes
~~~~~~

A pass of level l is the three steps of Levels for that one level (the metric of every position, the metric stream, and the decisions), followed by the copy of the decisions when the level has a bit interleaver.

A pass ends as a level does in Decoded bits: when its last decision is in the banks, or when its copy is complete if the level has a bit interleaver. The next pass begins only after the end of the pass before it. Its first m_metric_tvalid therefore comes after the last s_dec\_ transfer of the pass before it, and it prunes with every decision of that pass. A frame ends with the end of its last pass.

A frame is processed as a first sweep, which is the base revision's processing of levels 0 to L - 1, followed by I iterations. Each iteration is a pass of every level below the top, in ascending order from level 0. The top level (level L - 1) is decoded once, in the first sweep. A frame therefore has P = L + I (L - 1) passes.

.. list-table::
   :header-rows: 1

   * - Constellation
     - Levels of the passes, in order
     - P
   * - 64-QAM
     - 0, 1, 2, then 0, 1 for each iteration
     - 3 + 2 I
   * - 16-QAM
     - 0, 1, then 0 for each iteration
     - 2 + I

Pruning
~~~~~~~

A pass of level l prunes the constellation with the latest decisions of every other level that the frame has decided. In the first sweep these are the decisions of levels 0 to l - 1, as in the base revision. In an iteration they are the decisions of every level other than l. A lower level's decisions are those of the same iteration. A higher level's are those of its latest pass, which is in the previous iteration, or in the first sweep for the top level and in the first iteration. A pass never prunes with the earlier decisions of its own level. Nor does it prune with a level that the frame has not decided: the higher levels in the first sweep, and level 2 in a 16-QAM frame, whose bits in the banks may still hold an earlier frame's decisions.

The metric is computed as in Metric, with S the set of indices t whose bits b_j(t) equal the decisions of every level j in the pruning set at that position. Each axis of a cell carries one bit of every level (ETSI ES 201 980, clause 7.4), so in an iteration S holds two indices, one with b_l(t) = 0 and one with b_l(t) = 1, and D_0 and D_1 are the squared distances from y to those two amplitude levels. The range of r and of the product with the CSI is that of the base revision. A cell with CSI zero gives metric 0 in every pass.

For 16-QAM an iteration prunes level 0 with the decisions of level 1 from the first sweep, which no iteration changes. With a decoder whose output depends only on the metrics it receives, every iteration after the first therefore repeats the metrics and decisions of the first.

Streams and decisions
~~~~~~~~~~~~~~~~~~~~~

Every pass sends its level's 2N metrics as ceil(2N / 8) beats in decoder order, as in Metric stream. m_metric_tuser[1:0] gives the level of the pass, m_metric_tuser[3:2] the fill of the beat, and m_metric_tlast is 1 on the last beat of each pass. The passes of a frame follow each other in the order of the table above, and frames follow in the order in which they complete. Because the level tag repeats within a frame, it does not mark the first pass of a frame. The decoder tells frames apart by counting the P passes of each frame from that frame's configuration, which it needs in any case for N, N1 and the code rates. The integration notes say how the decoder learns each frame's configuration and the frames that the block drops.

The decoder returns the information bits of each pass in the order of the passes, under the rules of Decoded bits: the M bits of the pass's level for its code rates, two a beat, with s_dec_last on the last beat of the pass. s_dec_ready follows the rule of Decoded bits, with the pass's decision window in place of the level's.

In a frame with I of 1 or more, every pass, those of the first sweep included, ends by its count. Its last decoded beat is the beat that completes its M bits, or an earlier beat with s_dec_last.

.. list-table::
   :header-rows: 1

   * - Case, in a frame with I of 1 or more
     - Outcome
   * - s_dec_last on a beat before the pass's M bits are complete
     - status_error is raised, the missing bits are taken as 0, and the pass's decisions complete
   * - no s_dec_last on the beat that completes M bits
     - status_error is raised and the decision window closes at that beat. No beat is discarded. The decoder's next beat is the first beat of the next pass (of the next frame, after the frame's last pass) and is taken when that pass's window opens.

A decoder that drops s_dec_last and waits for the next pass's stream therefore does not stall the block. One that sends an extra beat with s_dec_last, as the base rule expects, puts that beat into the next pass, which then ends early with a second error. Either error raises status_error, and the frame goes on with its remaining passes, each pruned with the decisions as stored. The count ends the pass because the decoder of an iterating frame finds its passes by counting them, and a block that waited for s_dec_last would wait on a decoder that waits for the next stream. A frame with I = 0 keeps the base revision's rule, in which beats after a missing s_dec_last are discarded up to one with s_dec_last, so that the field at 0 behaves as the base revision.

The decisions of a pass replace the earlier decisions of its level. Every pass of a level with a bit interleaver copies its decisions to position order before it ends, as in the base revision. This includes the top level of the first sweep, whose decisions prune every iteration, and the last pass of the frame. The specification chapter gives the cycle limit of each pass and the frame's total cycles.

Status in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No status output shows the iterations. The outputs keep the meanings of Status, counted over all passes of a frame.

.. list-table::
   :header-rows: 1

   * - Output
     - High
   * - status_busy
     - from the first cycle of the frame's first pass until the end of its last pass, without a low cycle between passes
   * - status_frame_done
     - in every cycle in which status_busy is low, once a frame has completed since reset
   * - status_error
     - as in Status, including an s_dec_last error in any pass
   * - status_idle
     - while no frame is in process and the core sees the FIFO empty

Resets in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resets keep their minimum lengths and release rules. A reset during an iteration has the outcome below, whichever pass or phase of the pass it meets.

.. list-table::
   :header-rows: 1

   * - Reset during an iteration
     - Outcome
   * - rst_core_n alone
     - The frame in process is dropped with its remaining passes, and no further beat of it is sent. The store restarts and status returns to its reset values, as in Resets. The next frame to complete starts with the first sweep and its own iteration count. The decoder, which shares rst_core_n, drops the pass that it was decoding.
   * - rst_fe_n alone
     - The frame in process keeps its cells, its configuration and its iteration count, and runs every remaining pass to its end with normal m_metric\_ and s_dec\_ handshakes. The store restarts and status_error is raised, as in Resets, so frames still being collected are dropped. A frame is in process from the cycle after the core reads the end marker that completes it, as in Resets, so a frame whose first pass has not yet begun runs all its P passes, and the outcome at the ports is every pass of the frame or no beat of it.
   * - both
     - Everything is reset, as in Resets. status_error stays low.

Ordering in the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - the FIFO and a frame in its iterations
     - The core reads no FIFO word while the frame is in process, which lasts until the end of its last pass. A frame that arrives meanwhile waits in the FIFO, never touches the store or the configuration slots, and is stored once the frame in process is complete. Every pass of the frame in process reads the same cells from the store. The FIFO fills and s_cell_tready falls if the input runs faster than the frame is processed, as at the full rate of clk_fe. At the broadcast cell rate the FIFO does not fill at any I (see Final revision in the specification chapter).
   * - a pass's metric writes and the decisions it reads
     - A pass reads the decisions of the other levels only, and writes only its own level's metric and decisions, so no pass reads a decision that it writes. The bank rules of Ordering apply to every pass.
   * - s_dec\_ beats of the next pass before its stream begins
     - They wait, since s_dec_ready is low between passes.
