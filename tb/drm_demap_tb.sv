module drm_demap_tb
  import bench_pkg::*;
;

  logic clk_core;
  logic clk_fe;
  logic rst_core_n;
  logic rst_fe_n;

  logic        s_cell_tvalid;
  logic        s_cell_tready;
  logic [31:0] s_cell_tdata;
  logic        s_cell_tuser;
  logic        s_cell_tlast;
  logic        m_metric_tvalid;
  logic        m_metric_tready;
  logic [63:0] m_metric_tdata;
  logic        m_metric_tlast;
  logic [3:0]  m_metric_tuser;
  logic        s_dec_valid;
  logic        s_dec_ready;
  logic [1:0]  s_dec_data;
  logic        s_dec_last;
  logic        status_busy;
  logic        status_frame_done;
  logic        status_error;
  logic        status_idle;
  logic [7:0]  scan_out;

  int release_stop = -2;
  int hold_at = -1;
  int mark_request = 0;
  logic armed = 1'b0;
  logic scramble;

  int stop_count;
  int stop_phase;
  logic stop_at_clear;
  int phase_count;
  int input_total;
  int input_sent;
  realtime first_accept_ns;
  realtime last_accept_ns;
  logic input_done;
  int mark_position;
  int metrics_total;
  int metrics_position;
  int levels_started;
  int level_received;
  int level_length;
  logic level_open;
  logic [1:0] next_level;
  logic next_frame_start;
  int next_frame_passes;
  int next_pass_cells;
  logic [32:0] next_fields;
  int next_completing;
  logic [32:0] mark_fields;
  int gaps_checked;
  logic [63:0] drop_allowed = '0;
  int levels_skipped;
  int skip_frame_passes;
  int frames_dropped;
  int gap_margin_least;
  logic metrics_done;
  int levels_done;
  int decoded_total;
  int decoded_sent;
  int decoder_errors;
  logic decoded_done;
  logic expected_error;
  int clear_count;
  int dropped_count;
  int event_count;
  logic [EVENTS-1:0] event_clear;
  int fifo_fills;
  int fifo_words_least;
  int fifo_words_most;
  int fifo_recovery_most;
  int frames_started;
  int frames_finished;

  real core_period_ns;
  int unsigned random_state;
  string test;

  assign scramble = release_stop < -1;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 11.111;
    clk_core = 1'b0;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fe = 1'b0;
    #13.7;
    forever #(FE_PERIOD_NS / 2.0) clk_fe = ~clk_fe;
  end

  drm_demap dut (
    .clk_core          (clk_core),
    .clk_fe            (clk_fe),
    .rst_core_n        (rst_core_n),
    .rst_fe_n          (rst_fe_n),
    .s_cell_tvalid     (s_cell_tvalid),
    .s_cell_tready     (s_cell_tready),
    .s_cell_tdata      (s_cell_tdata),
    .s_cell_tuser      (s_cell_tuser),
    .s_cell_tlast      (s_cell_tlast),
    .m_metric_tvalid   (m_metric_tvalid),
    .m_metric_tready   (m_metric_tready),
    .m_metric_tdata    (m_metric_tdata),
    .m_metric_tlast    (m_metric_tlast),
    .m_metric_tuser    (m_metric_tuser),
    .s_dec_valid       (s_dec_valid),
    .s_dec_ready       (s_dec_ready),
    .s_dec_data        (s_dec_data),
    .s_dec_last        (s_dec_last),
    .status_busy       (status_busy),
    .status_frame_done (status_frame_done),
    .status_error      (status_error),
    .status_idle       (status_idle),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  cell_source u_source (
    .clk               (clk_fe),
    .s_cell_tready     (s_cell_tready),
    .s_cell_tvalid     (s_cell_tvalid),
    .s_cell_tdata      (s_cell_tdata),
    .s_cell_tuser      (s_cell_tuser),
    .s_cell_tlast      (s_cell_tlast),
    .release_stop      (release_stop),
    .stop_count        (stop_count),
    .stop_phase        (stop_phase),
    .stop_at_clear     (stop_at_clear),
    .phase_count       (phase_count),
    .beats_total       (input_total),
    .beats_sent        (input_sent),
    .first_accept_ns   (first_accept_ns),
    .last_accept_ns    (last_accept_ns),
    .done              (input_done)
  );

  metric_sink u_sink (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scramble        (scramble),
    .m_metric_tvalid (m_metric_tvalid),
    .m_metric_tdata  (m_metric_tdata),
    .m_metric_tlast  (m_metric_tlast),
    .m_metric_tuser  (m_metric_tuser),
    .m_metric_tready (m_metric_tready),
    .hold_at         (hold_at),
    .mark_request    (mark_request),
    .mark_position   (mark_position),
    .beats_total     (metrics_total),
    .position        (metrics_position),
    .levels_started  (levels_started),
    .level_received  (level_received),
    .level_length    (level_length),
    .level_open      (level_open),
    .next_level      (next_level),
    .next_frame_start  (next_frame_start),
    .next_frame_passes (next_frame_passes),
    .next_pass_cells   (next_pass_cells),
    .next_fields     (next_fields),
    .next_completing (next_completing),
    .mark_fields     (mark_fields),
    .drop_allowed    (drop_allowed),
    .levels_skipped  (levels_skipped),
    .skip_frame_passes (skip_frame_passes),
    .frames_dropped  (frames_dropped),
    .done            (metrics_done)
  );

  decoder_model u_decoder (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .scramble       (scramble),
    .s_dec_ready    (s_dec_ready),
    .s_dec_valid    (s_dec_valid),
    .s_dec_data     (s_dec_data),
    .s_dec_last     (s_dec_last),
    .levels_started (levels_started),
    .level_received (level_received),
    .level_length   (level_length),
    .level_open     (level_open),
    .levels_skipped (levels_skipped),
    .levels_done    (levels_done),
    .beats_total    (decoded_total),
    .beats_sent     (decoded_sent),
    .error_beats   (decoder_errors),
    .done           (decoded_done)
  );

  framing_model u_framing (
    .clk            (clk_fe),
    .armed          (armed),
    .rst_core_n     (rst_core_n),
    .rst_fe_n       (rst_fe_n),
    .s_cell_tvalid  (s_cell_tvalid),
    .s_cell_tready  (s_cell_tready),
    .s_cell_tdata   (s_cell_tdata),
    .s_cell_tuser   (s_cell_tuser),
    .s_cell_tlast   (s_cell_tlast),
    .expected_error (expected_error),
    .clear_count    (clear_count),
    .dropped_count  (dropped_count),
    .event_count    (event_count),
    .event_clear    (event_clear)
  );

  status_monitor u_status (
    .clk_core          (clk_core),
    .clk_fe            (clk_fe),
    .armed             (armed),
    .rst_core_n        (rst_core_n),
    .rst_fe_n          (rst_fe_n),
    .s_cell_tvalid     (s_cell_tvalid),
    .s_cell_tready     (s_cell_tready),
    .s_cell_tuser      (s_cell_tuser),
    .s_cell_tlast      (s_cell_tlast),
    .m_metric_tvalid   (m_metric_tvalid),
    .m_metric_tready   (m_metric_tready),
    .m_metric_tdata    (m_metric_tdata),
    .m_metric_tlast    (m_metric_tlast),
    .m_metric_tuser    (m_metric_tuser),
    .s_dec_ready       (s_dec_ready),
    .status_busy       (status_busy),
    .status_frame_done (status_frame_done),
    .status_error      (status_error),
    .status_idle       (status_idle),
    .scan_out          (scan_out),
    .decoder_errors    (decoder_errors),
    .clear_count       (clear_count),
    .event_count       (event_count),
    .event_clear       (event_clear),
    .levels_started    (levels_started),
    .levels_done       (levels_done),
    .level_open        (level_open),
    .next_level        (next_level),
    .next_frame_start  (next_frame_start),
    .next_frame_passes (next_frame_passes),
    .next_pass_cells   (next_pass_cells),
    .next_fields       (next_fields),
    .next_completing   (next_completing),
    .metrics_done      (metrics_done),
    .levels_skipped    (levels_skipped),
    .skip_frame_passes (skip_frame_passes),
    .frames_started    (frames_started),
    .frames_finished   (frames_finished),
    .gaps_checked      (gaps_checked),
    .gap_margin_least  (gap_margin_least),
    .fifo_fills        (fifo_fills),
    .fifo_words_least  (fifo_words_least),
    .fifo_words_most   (fifo_words_most),
    .fifo_recovery_most (fifo_recovery_most)
  );

  handshake_rules #(.NAME("s_cell"), .WIDTH(34)) u_cell_rules (
    .clk     (clk_fe),
    .active  (armed && !scramble && rst_fe_n && rst_core_n),
    .valid   (s_cell_tvalid),
    .ready   (s_cell_tready),
    .payload ({s_cell_tlast, s_cell_tuser, s_cell_tdata})
  );

  handshake_rules #(.NAME("m_metric"), .WIDTH(69)) u_metric_rules (
    .clk     (clk_core),
    .active  (armed && rst_core_n),
    .valid   (m_metric_tvalid),
    .ready   (m_metric_tready),
    .payload ({m_metric_tlast, m_metric_tuser, m_metric_tdata})
  );

  handshake_rules #(.NAME("s_dec"), .WIDTH(3)) u_dec_rules (
    .clk     (clk_core),
    .active  (armed && rst_core_n),
    .valid   (s_dec_valid),
    .ready   (s_dec_ready),
    .payload ({s_dec_last, s_dec_data})
  );

  function automatic int unsigned draw(int unsigned range);
    random_state = next_random(random_state);
    return (range == 0) ? 0 : random_state % range;
  endfunction

  task automatic apply_reset(bit core, bit fe);
    if (core) rst_core_n = 1'b0;
    if (fe) rst_fe_n = 1'b0;
  endtask

  task automatic end_reset(int stop);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    release_stop = stop;
  endtask

  task automatic wait_quiet();
    int run;
    run = 0;
    while (run < 16) begin
      @(posedge clk_core);
      run = (status_idle === 1'b1) ? run + 1 : 0;
    end
  endtask

  task automatic check_error(string where);
    if (status_error !== expected_error)
      fail($sformatf("status_error is %b %s, expected %b after %0d input beats", status_error, where, expected_error, input_sent));
  endtask

  // reset while a marked metric beat is held back
  task automatic reset_at_mark(int mark, int stop, bit core, bit fe, int point = 0);
    int settled;
    int delay;
    mark_request = mark;
    #0.01;
    if (mark_position < 0) begin
      fail($sformatf("metrics.hex has no marked beat %0d for the reset before phase %0d", mark, stop_phase));
      return;
    end
    hold_at = mark_position;

    // at a mark that follows a complete level, reset a few cycles after that level is decided, which lands in its decision writes or copy pass
    // the final revision's marks may instead ask for the middle of the copy, or of the next pass's demapping
    settled = 0;
    delay = 4 + draw(16);
    if (point == 1) delay = DECISION_DRAIN + copy_loads(int'(mark_fields[14:2]), int'(mark_fields[27:15])) / 2;
    if (point == 2) delay = DECISION_DRAIN + pass_limit(int'(mark_fields[14:2])) / 2 +
                           (mark_fields[28] ? copy_loads(int'(mark_fields[14:2]), int'(mark_fields[27:15])) + COPY_MARGIN : 0);
    do begin
      @(posedge clk_core);
      settled = (metrics_position == mark_position && !level_open && levels_done == levels_started) ? settled + 1 : 0;
    end while ((metrics_position != mark_position || m_metric_tvalid !== 1'b1) && settled < delay);
    #2.0;
    if (test == "iteration") begin
      string pins;
      string presented;
      pins = core ? (fe ? "both resets" : "rst_core_n") : "rst_fe_n";
      presented = (m_metric_tvalid === 1'b1) ? ", with the marked beat presented" : "";
      $display("%s at mark %0d, %0d of %0d cycles after the pass before it was decided%s", pins, mark, settled, delay,
               presented);
    end
    apply_reset(core, fe);
    if (!core) hold_at = -1;
    #(RESET_NS);
    end_reset(stop);
    hold_at = -1;
  endtask

  // reset at a set delay after the clk_fe edge that took the last beat
  task automatic reset_after_beat(realtime delay_ns, int stop, bit core, bit fe);
    realtime target;
    target = last_accept_ns + 0.5 + delay_ns;
    if ($realtime < target) #(target - $realtime);
    apply_reset(core, fe);
    #(RESET_NS);
    end_reset(stop);
  endtask

  // rst_core_n at a point of a clk_fe cycle while the next beat is offered: from the first clk_fe edge after the
  // fall once idle, or already at the fall, from the edge that took the last beat
  task automatic reset_with_beat_offered(realtime offset_ns, int stop, bit offered);
    realtime fall;
    if (offered) begin
      release_stop = stop;
      fall = last_accept_ns + offset_ns;
      if ($realtime < fall) #(fall - $realtime);
    end else begin
      @(posedge clk_fe);
      #(offset_ns);
      fall = $realtime;
    end
    apply_reset(1'b1, 1'b0);
    if (!offered) begin
      @(posedge clk_fe);
      #0.1;
      release_stop = stop;
    end
    #(fall + RESET_NS - $realtime);
    rst_core_n = 1'b1;
  endtask

  // points of reset_core's entry phases, which follow its stepped phases, as its case lists them
  localparam int ENTRY_FIRST_PHASE = 20;
  localparam int ENTRY_IDLE_POINTS = 9;
  localparam real ENTRY_IDLE_NS [ENTRY_IDLE_POINTS] = '{0.05, 0.5, 6.0, 13.0, 20.0, 27.0, 34.0, 40.19, 40.64};
  localparam real ENTRY_FLIGHT_NS [4] = '{0.2, 13.5, 27.0, 40.49};

  task automatic reset_at_entry(int step, int stop);
    if (step < 2 * ENTRY_IDLE_POINTS) begin
      wait_quiet();
      reset_with_beat_offered(ENTRY_IDLE_NS[step / 2], stop, 1'b0);
    end else if ((step - 2 * ENTRY_IDLE_POINTS) % 2 == 0) begin
      wait_quiet();
      release_stop = stop;
    end else begin
      reset_with_beat_offered(ENTRY_FLIGHT_NS[((step - 2 * ENTRY_IDLE_POINTS) / 2) % 4], stop, 1'b1);
    end
  endtask

  task automatic report_idle_window();
    if (frames_started != 0 || status_busy) fail("a frame was in process during the idle window");
    $display("FIGURE idle_start_ns %0d", longint'(first_accept_ns));
    $display("FIGURE idle_end_ns %0d", longint'(last_accept_ns));
  endtask

  task automatic handle_stop(int stop);
    case (test)
      "framing": begin
        wait_quiet();
        if (stop_at_clear) check_error("before a packet with the clear bit");
        else check_error($sformatf("at the start of phase %0d", stop_phase));
        release_stop = stop;
      end
      "idle": begin
        if (stop_phase == 1) report_idle_window();
        release_stop = stop;
      end
      "reset_fe": begin
        if (stop_phase == 1) begin
          wait_quiet();
          #2.0;
          apply_reset(1'b0, 1'b1);
          #(RESET_NS);
          end_reset(stop);
        end else if (stop_phase == 2) begin
          reset_at_mark(1, stop, 1'b0, 1'b1);
        end else begin
          reset_after_beat(((stop_phase - 3) % 18) * FE_PERIOD_NS / 3.0, stop, 1'b0, 1'b1);
        end
      end
      "reset_core": begin
        if (stop_phase == 1) reset_at_mark(1, stop, 1'b1, 1'b0);
        else if (stop_phase < ENTRY_FIRST_PHASE)
          reset_after_beat(((stop_phase - 2) % 18) * FE_PERIOD_NS / 3.0, stop, 1'b1, 1'b0);
        else reset_at_entry(stop_phase - ENTRY_FIRST_PHASE, stop);
      end
      "reset_both": begin
        if (stop_phase == 1) reset_at_mark(1, stop, 1'b1, 1'b1);
        else reset_after_beat(draw(6 * 40690) / 1000.0, stop, 1'b1, 1'b1);
      end
      "iteration": begin
        if (stop_phase >= 12 && stop_phase % 2 == 0) begin
          wait_quiet();
          release_stop = stop;
        end else if (stop_phase >= 13) begin
          int offset;
          realtime target;
          string outcome;
          offset = (stop_phase - 13) / 2;
          target = last_accept_ns + 0.5 + u_sink.optional_delays[offset % 64] * FE_PERIOD_NS / 2.0;
          if ($realtime < target) #(target - $realtime);

          // the frame may be dropped whole only if status_busy had not risen for it
          drop_allowed[offset % 64] = status_busy !== 1'b1;
          outcome = drop_allowed[offset % 64] ? "the frame may be dropped" : "status_busy high, the frame must come out";
          $display("rst_fe_n %0d half clk_fe cycles after the last beat, %s", u_sink.optional_delays[offset % 64], outcome);
          apply_reset(1'b0, 1'b1);
          #(RESET_NS);
          end_reset(stop);
        end else if (stop_phase >= 2) begin
          mark_request = stop_phase - 1;
          #0.01;
          if (mark_fields[30:29] == 2'd0) fail($sformatf("marked beat %0d gives no reset pins", stop_phase - 1));
          reset_at_mark(stop_phase - 1, stop, mark_fields[29], mark_fields[30], int'(mark_fields[32:31]));
        end else begin
          release_stop = stop;
        end
      end
      default: release_stop = stop;
    endcase
  endtask

  // sequence
  initial begin
    void'($value$plusargs("max_failures=%d", max_failures));
    test = test_name();
    random_state = seed() * 32'h9e3779b1 + 11;
    if (test == "workload") $display("FIGURE lanes %0d", drm_demap_pkg::LANES);

    // first reset, from a random state in reset_both
    // the design's assertions are judged from the first reset on, since the state before it is arbitrary
    $assertoff;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    if (test == "reset_both") begin
      repeat (20) @(posedge clk_fe);
      #(draw(40000) / 1000.0);
    end
    #1.0;
    apply_reset(1'b1, 1'b1);
    $asserton;
    release_stop = -1;
    armed = 1'b1;
    #(RESET_NS);
    end_reset(0);

    for (int stop = 1; ; stop++) begin
      wait (stop_count >= stop || input_done);
      if (stop_count < stop) break;
      handle_stop(stop);
    end

    // completeness
    if (test == "idle" && phase_count == 1) report_idle_window();
    wait (metrics_done && decoded_done);
    wait_quiet();
    check_error("at the end of the run");
    repeat (400) @(posedge clk_core);
    if (metrics_position != metrics_total)
      fail($sformatf("%0d of %0d metric beats received", metrics_position, metrics_total));
    if (!decoded_done)
      fail($sformatf("%0d of %0d decoded beats taken", decoded_sent, decoded_total));
    $display("run %s: %0d input beats, %0d metric beats, %0d decoded beats, %0d frames, %0d framing errors",
             test, input_sent, metrics_position, decoded_sent, frames_finished, dropped_count);
    if (test == "iteration") $display("FIGURE frames_dropped_by_reset %0d", frames_dropped);
    if (fifo_fills > 0) begin
      $display("FIGURE fifo_fills %0d", fifo_fills);
      $display("FIGURE fifo_words_least %0d", fifo_words_least);
      $display("FIGURE fifo_words_most %0d", fifo_words_most);
      $display("FIGURE fifo_recovery_cycles %0d", fifo_recovery_most);
    end
    if (gaps_checked > 0) begin
      $display("FIGURE pass_gaps %0d", gaps_checked);
      $display("FIGURE pass_gap_margin %0d", gap_margin_least);
    end
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end


  // the iteration run's output ports take the back-pressure run's pattern once the sustained frames are done
  always @(posedge clk_core) begin
    if (test == "iteration" && frames_finished >= 2) late_backpressure = 1'b1;
  end

  // watchdog
  localparam longint STALL_CYCLES = 60000;
  longint progress;
  longint progress_before;
  longint stalled;
  real limit_ns;

  initial begin
    stalled = 0;
    progress_before = -1;
    #1.0;
    limit_ns = 2.0e6 + 4.0 * FE_PERIOD_NS * input_total + 40.0 * core_period_ns * metrics_total;
  end

  assign progress = longint'(input_sent) + metrics_position + decoded_sent + frames_started + stop_count + release_stop;

  always @(posedge clk_core) begin
    stalled <= (progress == progress_before) ? stalled + 1 : 0;
    progress_before <= progress;
    if (stalled == STALL_CYCLES || $realtime > limit_ns) begin
      fail($sformatf("watchdog: no progress, input %0d of %0d, metrics %0d of %0d, decoded %0d of %0d, stop %0d, busy %b idle %b",
                     input_sent, input_total, metrics_position, metrics_total, decoded_sent, decoded_total,
                     stop_count, status_busy, status_idle));
      $finish;
    end
  end

endmodule
