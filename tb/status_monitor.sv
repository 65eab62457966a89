module status_monitor
  import bench_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        armed,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,
  input  logic        s_cell_tvalid,
  input  logic        s_cell_tready,
  input  logic        s_cell_tuser,
  input  logic        s_cell_tlast,
  input  logic        m_metric_tvalid,
  input  logic        m_metric_tready,
  input  logic [63:0] m_metric_tdata,
  input  logic        m_metric_tlast,
  input  logic [3:0]  m_metric_tuser,
  input  logic        s_dec_ready,
  input  logic        status_busy,
  input  logic        status_frame_done,
  input  logic        status_error,
  input  logic        status_idle,
  input  logic [7:0]  scan_out,
  input  int          decoder_errors,
  input  int          clear_count,
  input  int          event_count,
  input  logic [EVENTS-1:0] event_clear,
  input  int          levels_started,
  input  int          levels_done,
  input  logic        level_open,
  input  logic [1:0]  next_level,
  input  logic        next_frame_start,
  input  int          next_frame_passes,
  input  int          next_pass_cells,
  input  logic [32:0] next_fields,
  input  int          next_completing,
  input  logic        metrics_done,
  input  int          levels_skipped,
  input  int          skip_frame_passes,
  output int          frames_started,
  output int          frames_finished,
  output int          gaps_checked,
  output int          gap_margin_least,
  output int          fifo_fills,
  output int          fifo_words_least,
  output int          fifo_words_most,
  output int          fifo_recovery_most
);

  localparam int IDLE_RISE_CYCLES = 24;
  localparam int IDLE_SETTLE_CYCLES = 1500;
  localparam int INPUT_QUIET_CYCLES = 100;

  // status_error after a clk_fe reset: two synchronizer stages and the status register, read at the next edge
  localparam int FE_ERROR_EDGE = 4;

  // a clk_fe reset acts alone when asserted more than 4 clk_core cycles after rst_core_n rises; one asserted
  // earlier, or asserted again less than 3 clk_fe cycles after the release of such a reset, may act either way
  // (interface chapter, Resets)
  localparam int FE_ALONE_AFTER = 4;
  localparam int FE_CONTINUE_CYCLES = 3;

  // status_error after a decoded beat with an s_dec_last error, as the interface bounds it
  localparam int DECODER_ERROR_EDGE = 4;

  // a full FIFO's s_cell_tready rises within the interface's bound after the frame in process ends; the read
  // pointer's last move reaches the write side through three stages early in the frame
  localparam int FIFO_RECOVERY_CYCLES = 5;
  localparam int FIFO_SETTLE_CYCLES = 5;

  // words behind the completing end marker that the read side may already have fetched when the frame goes into
  // process
  localparam int READ_AHEAD = 4;

  // the specification's limit of a level pass over 4096 cells
  localparam int PASS_LIMIT = (4096 + drm_demap_pkg::LANES - 1) / drm_demap_pkg::LANES + 126;

  logic busy_before;
  logic error_before;
  logic done_since_fall;
  logic core_released;
  logic error_hold;
  int hold_clear_count;
  int since_core_release;
  int since_reset;
  int busy_low_cycles;
  int levels_at_rise;
  int accept_count;
  int accepts_seen;
  int since_accept;
  int idle_deadline;
  logic idle_pending;
  longint rise_cycle;
  longint cycle;
  logic pass_measured;
  logic load_reported;
  int fe_since_release;
  logic fe_accepted_since_release;
  logic fe_released;
  int core_armed_cycles;
  logic frame_end_taken;
  int fe_armed_cycles;
  int frame_pass_total;
  int first_pass_cells;
  logic first_pass_pending;
  longint metric_end_cycle;
  longint decoded_end_cycle;
  int levels_done_before;
  int gap_checked_at;
  int frames_reported;
  int decoder_errors_seen;
  int skipped_seen;
  logic metric_valid_before;
  logic decoder_error_due;
  int event_next;
  int fe_low_edges;
  int decoder_rise_left;
  logic fifo_watch;
  int fifo_mark;
  int fifo_releases;
  int fifo_releases_seen;
  int fifo_settle;
  int fifo_recovery;
  logic fifo_full;
  int word_count;
  int words_through [262144];
  realtime fe_edge_time;
  realtime fe_period;
  realtime fe_release_time;
  logic fe_either;

  initial begin
    frame_pass_total = 0;
    first_pass_cells = 0;
    first_pass_pending = 1'b0;
    metric_end_cycle = 0;
    decoded_end_cycle = 0;
    levels_done_before = 0;
    gap_checked_at = -1;
    gaps_checked = 0;
    gap_margin_least = 1 << 30;
    frames_reported = 0;
    decoder_errors_seen = 0;
    skipped_seen = 0;
    metric_valid_before = 1'b0;
    decoder_error_due = 1'b0;
    event_next = 0;
    fe_low_edges = 0;
    decoder_rise_left = 0;
    fifo_watch = 1'b0;
    fifo_mark = 0;
    fifo_releases = 0;
    fifo_releases_seen = 0;
    fifo_settle = 0;
    fifo_recovery = -1;
    fifo_full = 1'b0;
    fifo_fills = 0;
    fifo_words_least = 0;
    fifo_words_most = 0;
    fifo_recovery_most = 0;
    word_count = 0;
    fe_edge_time = 0;
    fe_period = 0;
    fe_release_time = 0;
    fe_either = 1'b1;
    busy_before = 1'b0;
    error_before = 1'b0;
    done_since_fall = 1'b0;
    core_released = 1'b0;
    error_hold = 1'b0;
    hold_clear_count = 0;
    since_core_release = 0;
    since_reset = 0;
    busy_low_cycles = 0;
    levels_at_rise = 0;
    accept_count = 0;
    accepts_seen = 0;
    since_accept = 0;
    idle_deadline = 0;
    idle_pending = 1'b0;
    rise_cycle = 0;
    pass_measured = 1'b0;
    load_reported = 1'b0;
    frames_started = 0;
    frames_finished = 0;
    cycle = 0;
    fe_since_release = 0;
    fe_accepted_since_release = 1'b0;
    fe_released = 1'b0;
    core_armed_cycles = 0;
    frame_end_taken = 1'b0;
    fe_armed_cycles = 0;
  end

  // the next framing drop or clear from the last one that status_error has shown, or -1
  function automatic int next_event(bit clear);
    for (int index = event_next; index < event_count; index++) begin
      if (event_clear[index % EVENTS] == clear) return index;
    end
    return -1;
  endfunction

  // whether the clk_fe reset now asserted may act either way, from its assertion until the next
  always @(posedge clk_fe) begin
    if (fe_edge_time > 0) fe_period = $realtime - fe_edge_time;
    fe_edge_time = $realtime;
  end
  always @(posedge rst_fe_n) fe_release_time = $realtime;
  always @(negedge rst_fe_n)
    fe_either = rst_core_n !== 1'b1 || since_core_release <= FE_ALONE_AFTER ||
                (fe_either && $realtime - fe_release_time < FE_CONTINUE_CYCLES * fe_period);
  always @(negedge rst_core_n) if (rst_fe_n !== 1'b1) fe_either = 1'b1;

  // clk_fe side
  always @(posedge clk_fe) begin
    if (armed) begin
      fe_armed_cycles <= fe_armed_cycles + 1;
      if (s_cell_tvalid && s_cell_tready) begin
        int words;
        words = word_count + 1 + ((s_cell_tlast && !s_cell_tuser) ? 1 : 0);
        words_through[accept_count % 262144] <= words;
        word_count <= words;
        accept_count <= accept_count + 1;
      end

      // while a frame is in process the core reads no word, so the block holds every word after the end marker
      // that completed the frame, and s_cell_tready falls only once the 256-word FIFO is full
      fifo_settle <= fifo_watch ? fifo_settle + 1 : 0;
      if (fifo_watch && fifo_settle >= FIFO_SETTLE_CYCLES && rst_fe_n && rst_core_n) begin
        int held;
        held = word_count - words_through[fifo_mark % 262144];
        if (s_cell_tvalid && s_cell_tready && held >= FIFO_WORDS + READ_AHEAD)
          fail($sformatf("s_cell_tready high with %0d words held after the end marker of the frame in process", held));
        if (s_cell_tready === 1'b0 && !frame_end_taken && held < FIFO_WORDS)
          fail($sformatf("s_cell_tready low with %0d words held after the end marker of the frame in process", held));
        if (s_cell_tready === 1'b0 && held >= FIFO_WORDS && !fifo_full) begin
          fifo_full <= 1'b1;
          fifo_fills <= fifo_fills + 1;
          if (fifo_words_least == 0 || held < fifo_words_least) fifo_words_least <= held;
          if (held > fifo_words_most) fifo_words_most <= held;
        end
      end

      // once the frame ends the core drains the FIFO and s_cell_tready rises again
      if (fifo_releases != fifo_releases_seen) begin
        fifo_releases_seen <= fifo_releases;
        fifo_recovery <= fifo_full ? 0 : -1;
        fifo_full <= 1'b0;
      end else if (!rst_fe_n || !rst_core_n) begin
        fifo_recovery <= -1;
        fifo_full <= 1'b0;
      end else if (fifo_recovery >= 0) begin
        if (s_cell_tready === 1'b1) begin
          if (fifo_recovery > fifo_recovery_most) fifo_recovery_most <= fifo_recovery;
          fifo_recovery <= -1;
        end else if (fifo_recovery == FIFO_RECOVERY_CYCLES) begin
          fail($sformatf("s_cell_tready still low %0d clk_fe cycles after the frame that filled the FIFO ended",
                         fifo_recovery));
          fifo_recovery <= -1;
        end else begin
          fifo_recovery <= fifo_recovery + 1;
        end
      end
      if (!fifo_watch && fifo_releases == fifo_releases_seen && fifo_recovery < 0) fifo_full <= 1'b0;
      frame_end_taken <= s_cell_tvalid && s_cell_tready && s_cell_tlast && !s_cell_tuser;
      if (frame_end_taken && s_cell_tready === 1'b1) fail("s_cell_tready high in the cycle after a cell with tlast");

      if (fe_armed_cycles > 1 && !rst_fe_n && s_cell_tready !== 1'b0) fail("s_cell_tready is not low while rst_fe_n is asserted");
      if (fe_armed_cycles > 1 && !rst_core_n && s_cell_tready !== 1'b0)
        fail(s_cell_tvalid ? "a beat was taken while rst_core_n is asserted" : "s_cell_tready is not low while rst_core_n is asserted");

      if (!rst_fe_n || !rst_core_n) begin
        fe_since_release <= 0;
        fe_accepted_since_release <= 1'b0;
        fe_released <= 1'b1;
      end else begin
        if ($isunknown(s_cell_tready)) fail("s_cell_tready is unknown after reset");
        fe_since_release <= fe_since_release + 1;
        if (s_cell_tvalid && s_cell_tready) fe_accepted_since_release <= 1'b1;
        if (fe_released && fe_since_release == 6 && s_cell_tvalid && !s_cell_tready && !fe_accepted_since_release)
          fail("the first beat after a reset was not taken within 6 clk_fe cycles");
      end
    end
  end

  // clk_core side
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (armed) begin
      core_armed_cycles <= core_armed_cycles + 1;
      busy_before <= status_busy;
      error_before <= status_error;

      // judge the power-on reset from its second edge, since a flip-flop that starts at its reset value sees no reset edge
      if (!rst_core_n) begin
        event_next <= event_count;
        decoder_rise_left <= 0;
        fifo_watch <= 1'b0;
      end
      if (!rst_core_n && core_armed_cycles < 2) begin
        core_released <= 1'b1;
      end else if (!rst_core_n) begin
        core_released <= 1'b1;
        since_core_release <= 0;
        since_reset <= 0;
        done_since_fall <= 1'b0;
        error_hold <= 1'b0;
        idle_pending <= 1'b0;
        busy_low_cycles <= 0;
        first_pass_pending <= 1'b0;
        decoder_errors_seen <= 0;
        decoder_error_due <= 1'b0;
        if (m_metric_tvalid !== 1'b0) fail("m_metric_tvalid is not low while rst_core_n is asserted");
        if (s_dec_ready !== 1'b0) fail("s_dec_ready is not low while rst_core_n is asserted");
        if (status_busy !== 1'b0 || status_frame_done !== 1'b0 || status_error !== 1'b0 || status_idle !== 1'b1)
          fail($sformatf("status is busy %b frame_done %b error %b idle %b during rst_core_n, not 0 0 0 1",
                         status_busy, status_frame_done, status_error, status_idle));
      end else if (core_released) begin
        since_core_release <= since_core_release + 1;
        since_reset <= rst_fe_n ? since_reset + 1 : 0;

        // outputs after reset
        if ($isunknown({m_metric_tvalid, m_metric_tdata, m_metric_tlast, m_metric_tuser, s_dec_ready,
                        status_busy, status_frame_done, status_error, status_idle, scan_out}))
          fail("an output is unknown after reset");
        if (since_core_release < 2 && (m_metric_tvalid || s_dec_ready))
          fail($sformatf("m_metric_tvalid or s_dec_ready high %0d cycles after rst_core_n rose", since_core_release));

        // streams only inside a frame
        if (m_metric_tvalid && !status_busy) fail($sformatf("m_metric_tvalid high while status_busy is low, core cycle %0d", cycle));
        if (s_dec_ready && !status_busy) fail($sformatf("s_dec_ready high while status_busy is low, core cycle %0d", cycle));
        // the decision window opens in the cycle after the pass's m_metric_tvalid first rises
        metric_valid_before <= m_metric_tvalid;
        if (s_dec_ready && !(levels_started > levels_done || (metric_valid_before && !level_open)))
          fail($sformatf("s_dec_ready high with no level open for decisions, core cycle %0d", cycle));

        // a frame dropped whole by a clk_fe reset counts no passes, and the busy window is the next frame's
        if (levels_skipped != skipped_seen) begin
          skipped_seen <= levels_skipped;
          levels_at_rise <= levels_at_rise + (levels_skipped - skipped_seen);
          frame_pass_total <= skip_frame_passes;
        end

        // busy edges
        if (status_busy && !busy_before) begin
          frames_started <= frames_started + 1;
          levels_at_rise <= levels_started;
          rise_cycle <= cycle;
          frame_pass_total <= next_frame_passes;
          first_pass_cells <= next_pass_cells;
          first_pass_pending <= 1'b1;
          if (next_completing >= 0 && rst_fe_n) begin
            fifo_watch <= 1'b1;
            fifo_mark <= next_completing;
          end
          if (level_open || next_level != 2'd0)
            fail($sformatf("status_busy rose while a level stream was still open, core cycle %0d", cycle));
          if (!metrics_done && !next_frame_start)
            fail($sformatf("status_busy rose while the next expected beat is inside a frame, core cycle %0d", cycle));
          if (test_name() == "workload" && frames_started == 0) $display("FIGURE load_start_ns %0d", longint'($realtime));
        end
        if (!status_busy && busy_before && since_core_release > 0) begin
          frames_finished <= frames_finished + 1;
          if (fifo_watch) fifo_releases <= fifo_releases + 1;
          fifo_watch <= 1'b0;
          if (level_open)
            fail($sformatf("status_busy fell with metric level %0d still open, core cycle %0d", levels_started, cycle));
          if (levels_done != levels_started)
            fail($sformatf("status_busy fell with %0d of %0d levels decided, core cycle %0d", levels_done, levels_started, cycle));
          if (!metrics_done && next_level != 2'd0)
            fail($sformatf("status_busy fell before the frame's last level, core cycle %0d", cycle));
          if (!metrics_done && !next_frame_start)
            fail($sformatf("status_busy fell before the frame's last pass, core cycle %0d", cycle));
          if (frame_pass_total == 0 || levels_started - levels_at_rise != frame_pass_total)
            fail($sformatf("status_busy covered %0d passes, the frame has %0d, core cycle %0d",
                           levels_started - levels_at_rise, frame_pass_total, cycle));
          if (test_name() == "workload" && !load_reported) begin
            $display("FIGURE load_end_ns %0d", longint'($realtime));
            load_reported <= 1'b1;
          end

          // busy windows of the sustained frames, from the first pass to the end of the last
          if (frames_reported < 2 && (test_name() == "workload" || test_name() == "iteration")) begin
            string figure;
            if (test_name() == "workload") figure = (frames_reported == 0) ? "frame_cycles" : "frame_cycles_second";
            else figure = (frames_reported == 0) ? "frame_cycles_no_iterations" : "frame_cycles_one_iteration";
            $display("FIGURE %s %0d", figure, cycle - rise_cycle);
          end
          frames_reported <= frames_reported + 1;
        end
        if (test_name() == "workload" && !pass_measured && frames_started > 0 && m_metric_tvalid) begin
          $display("FIGURE pass_cycles %0d", cycle - rise_cycle);
          if (cycle - rise_cycle > PASS_LIMIT)
            fail($sformatf("the level-0 pass took %0d cycles, over the limit of %0d", cycle - rise_cycle, PASS_LIMIT));
          pass_measured <= 1'b1;
        end

        // a frame's first pass, from the rise of status_busy to its first m_metric_tvalid
        if (first_pass_pending && status_busy && busy_before && m_metric_tvalid) begin
          first_pass_pending <= 1'b0;
          if (first_pass_cells > 0 && cycle - rise_cycle > pass_limit(first_pass_cells))
            fail($sformatf("the first pass of a frame of %0d cells took %0d cycles, over its limit of %0d, core cycle %0d",
                           first_pass_cells, cycle - rise_cycle, pass_limit(first_pass_cells), cycle));
        end

        // bound between passes, from the later of the last metric and decoded beats of a pass to the next pass's
        // first m_metric_tvalid; only the final revision's cases give the frame's N and N1 at each later pass
        levels_done_before <= levels_done;
        if (levels_done != levels_done_before) decoded_end_cycle <= cycle - 1;
        if (m_metric_tvalid && m_metric_tready && m_metric_tlast) metric_end_cycle <= cycle;
        if (m_metric_tvalid && !level_open && gap_checked_at != levels_started && next_fields[14:2] != 0 &&
            !next_fields[0]) begin
          int limit;
          longint gap;
          gap_checked_at <= levels_started;
          limit = pass_gap_limit(int'(next_fields[14:2]), int'(next_fields[27:15]), next_fields[28]);
          gap = cycle - ((metric_end_cycle > decoded_end_cycle) ? metric_end_cycle : decoded_end_cycle);
          if (levels_done != levels_started)
            fail($sformatf("a pass's metric stream began before the decoded beats of the pass before it, core cycle %0d", cycle));
          else if (drm_demap_pkg::LANES != 2 && drm_demap_pkg::LANES != 4)
            fail($sformatf("the specification gives no bound between passes at LANES %0d", drm_demap_pkg::LANES));
          else if (gap > limit)
            fail($sformatf("a pass's first m_metric_tvalid came %0d cycles after the pass before it, over the bound of %0d, core cycle %0d",
                           gap, limit, cycle));
          else begin
            gaps_checked <= gaps_checked + 1;
            if (limit - gap < gap_margin_least) gap_margin_least <= int'(limit - gap);
          end
        end

        // a pass with an s_dec_last error has raised status_error by the next pass's stream, or a cycle after the frame
        if (decoder_errors != decoder_errors_seen) begin
          decoder_errors_seen <= decoder_errors;
          decoder_error_due <= 1'b1;
          decoder_rise_left <= DECODER_ERROR_EDGE - 1;
        end else if (decoder_error_due && levels_done == levels_started &&
                     ((m_metric_tvalid && !level_open) || (!status_busy && !busy_before))) begin
          decoder_error_due <= 1'b0;
          if (status_error !== 1'b1)
            fail($sformatf("status_error low after a pass with an s_dec_last error, core cycle %0d", cycle));
        end

        // frame_done, one cycle of slack at each edge of busy
        if (!status_busy && busy_before) done_since_fall <= 1'b1;
        if (status_busy && busy_before && status_frame_done)
          fail($sformatf("status_frame_done high while status_busy is high, core cycle %0d", cycle));
        if (!status_busy && !busy_before && status_frame_done !== done_since_fall)
          fail($sformatf("status_frame_done is %b, expected %b, core cycle %0d", status_frame_done, done_since_fall, cycle));

        // idle
        busy_low_cycles <= status_busy ? 0 : busy_low_cycles + 1;
        if (status_idle && status_busy && busy_before)
          fail($sformatf("status_idle and status_busy both high, core cycle %0d", cycle));
        if (accept_count != accepts_seen) begin
          accepts_seen <= accept_count;
          since_accept <= 0;
          if (!idle_pending) begin
            idle_pending <= 1'b1;
            idle_deadline <= IDLE_RISE_CYCLES;
          end
        end else begin
          since_accept <= since_accept + 1;
        end
        if (!status_idle || since_reset < 40) begin
          idle_pending <= 1'b0;
        end else if (idle_pending) begin
          idle_deadline <= idle_deadline - 1;
          if (idle_deadline == 0)
            fail($sformatf("status_idle stayed high after a beat was taken, core cycle %0d", cycle));
        end
        if (!status_idle && busy_low_cycles > IDLE_SETTLE_CYCLES && since_accept > INPUT_QUIET_CYCLES && since_reset > IDLE_SETTLE_CYCLES)
          fail($sformatf("status_idle low with no frame in process and no input for %0d cycles, core cycle %0d", since_accept, cycle));

        // error: a rise after an s_dec_last error, a clk_fe reset or a framing drop, a fall after a clear
        if (!rst_fe_n) fifo_watch <= 1'b0;
        fe_low_edges <= rst_fe_n ? 0 : fe_low_edges + 1;
        if (!rst_fe_n && fe_low_edges == FE_ERROR_EDGE - 1 && !fe_either) begin
          if (status_error !== 1'b1)
            fail($sformatf("status_error low at the core edge %0d after rst_fe_n fell, core cycle %0d", FE_ERROR_EDGE, cycle));
          event_next <= event_count;
        end
        if (decoder_errors == decoder_errors_seen && decoder_rise_left > 0) begin
          if (status_error === 1'b1) begin
            decoder_rise_left <= 0;
          end else if (decoder_rise_left == 1) begin
            fail($sformatf("status_error low %0d cycles after a decoded beat with an s_dec_last error, core cycle %0d",
                           DECODER_ERROR_EDGE, cycle));
            decoder_rise_left <= 0;
          end else begin
            decoder_rise_left <= decoder_rise_left - 1;
          end
        end
        if (status_error === 1'b1 && error_before === 1'b0 && since_core_release > 0) begin
          bit decoder_cause;
          bit reset_cause;
          int drop;
          decoder_cause = decoder_rise_left > 0 || decoder_errors != decoder_errors_seen;
          reset_cause = !rst_fe_n && fe_low_edges == FE_ERROR_EDGE - 1;
          drop = next_event(1'b0);
          if (!decoder_cause && !reset_cause) begin
            if (drop >= 0) event_next <= drop + 1;
            else fail($sformatf("status_error rose with no dropped frame, s_dec_last error or clk_fe reset before it, core cycle %0d",
                                cycle));
          end
        end
        if (status_error === 1'b0 && error_before === 1'b1 && since_core_release > 0) begin
          int clear;
          clear = next_event(1'b1);
          if (clear >= 0) event_next <= clear + 1;
          else fail($sformatf("status_error fell with no packet with the clear bit taken since it rose, core cycle %0d", cycle));
        end
        if (!rst_fe_n && !fe_either) begin
          error_hold <= 1'b1;
          hold_clear_count <= clear_count;
        end else if (error_hold) begin
          if (clear_count != hold_clear_count) error_hold <= 1'b0;
          else if (status_error !== 1'b1)
            fail($sformatf("status_error low after a clk_fe reset and before a clear packet, core cycle %0d", cycle));
        end
      end
    end
  end

endmodule
