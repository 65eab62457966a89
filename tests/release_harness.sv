// The tree's rtl (drm_demap) and release 1.0.1's rtl of the same revision (release_drm_demap) on the same pins, with
// stimulus that the locked cases do not give around the root clock gates of the tree's copy. Every output is compared
// in every cycle of both clocks (tests/output_compare.sv). The harness follows the tree's outputs and reads its gated
// clocks, FIFO flag and pointers by name.
module release_harness
  import bench_pkg::*;
;

  localparam int FRAMES = 3;
  localparam int GATES = 6;
  localparam int CONTROL = 0;
  localparam longint WAIT_LIMIT = 100000;

  // clocks

  logic clk_core;
  logic clk_fe;
  real  core_period_ns;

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

  // pins

  logic        rst_core_n;
  logic        rst_fe_n;
  logic        s_cell_tvalid;
  logic [31:0] s_cell_tdata;
  logic        s_cell_tuser;
  logic        s_cell_tlast;
  logic        m_metric_tready;
  logic        s_dec_valid;
  logic [1:0]  s_dec_data;
  logic        s_dec_last;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;

  logic        s_cell_tready;
  logic        m_metric_tvalid;
  logic [63:0] m_metric_tdata;
  logic        m_metric_tlast;
  logic [3:0]  m_metric_tuser;
  logic        s_dec_ready;
  logic        status_busy;
  logic        status_frame_done;
  logic        status_error;
  logic        status_idle;
  logic [7:0]  scan_out;

  logic        release_s_cell_tready;
  logic        release_m_metric_tvalid;
  logic [63:0] release_m_metric_tdata;
  logic        release_m_metric_tlast;
  logic [3:0]  release_m_metric_tuser;
  logic        release_s_dec_ready;
  logic        release_status_busy;
  logic        release_status_frame_done;
  logic        release_status_error;
  logic        release_status_idle;
  logic [7:0]  release_scan_out;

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
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  release_drm_demap u_release (
    .clk_core          (clk_core),
    .clk_fe            (clk_fe),
    .rst_core_n        (rst_core_n),
    .rst_fe_n          (rst_fe_n),
    .s_cell_tvalid     (s_cell_tvalid),
    .s_cell_tready     (release_s_cell_tready),
    .s_cell_tdata      (s_cell_tdata),
    .s_cell_tuser      (s_cell_tuser),
    .s_cell_tlast      (s_cell_tlast),
    .m_metric_tvalid   (release_m_metric_tvalid),
    .m_metric_tready   (m_metric_tready),
    .m_metric_tdata    (release_m_metric_tdata),
    .m_metric_tlast    (release_m_metric_tlast),
    .m_metric_tuser    (release_m_metric_tuser),
    .s_dec_valid       (s_dec_valid),
    .s_dec_ready       (release_s_dec_ready),
    .s_dec_data        (s_dec_data),
    .s_dec_last        (s_dec_last),
    .status_busy       (release_status_busy),
    .status_frame_done (release_status_frame_done),
    .status_error      (release_status_error),
    .status_idle       (release_status_idle),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (release_scan_out)
  );

  output_compare #(
    .FIRST  ("tree"),
    .SECOND ("release")
  ) u_compare (
    .clk_core       (clk_core),
    .clk_fe         (clk_fe),
    .rst_core_n     (rst_core_n),
    .rst_fe_n       (rst_fe_n),
    .first_outputs  ({s_cell_tready, m_metric_tvalid, m_metric_tdata, m_metric_tlast, m_metric_tuser, s_dec_ready,
                      status_busy, status_frame_done, status_error, status_idle, scan_out}),
    .second_outputs ({release_s_cell_tready, release_m_metric_tvalid, release_m_metric_tdata, release_m_metric_tlast,
                      release_m_metric_tuser, release_s_dec_ready, release_status_busy, release_status_frame_done,
                      release_status_error, release_status_idle, release_scan_out})
  );

  // frames from +frameK: the five packet beats, N, the decoded beats of levels 0 to 2 and whether the decoder
  // ends every level halfway with s_dec_last

  logic [22:0] packet [FRAMES][5];
  int          cells [FRAMES];
  int          decoded [FRAMES][3];
  int          halfway [FRAMES];

  initial begin
    string text;
    for (int f = 0; f < FRAMES; f++) begin
      text = "";
      case (f)
        0:       void'($value$plusargs("frame0=%s", text));
        1:       void'($value$plusargs("frame1=%s", text));
        default: void'($value$plusargs("frame2=%s", text));
      endcase
      if ($sscanf(text, "%h,%h,%h,%h,%h,%d,%d,%d,%d,%d", packet[f][0], packet[f][1], packet[f][2], packet[f][3],
                  packet[f][4], cells[f], decoded[f][0], decoded[f][1], decoded[f][2], halfway[f]) != 10) begin
        $display("BENCH FAIL: no +frame%0d with five packet beats, N, three beat counts and the halfway flag", f);
        $finish;
      end
    end
  end

  int unsigned random_state;

  function automatic int unsigned draw(int unsigned range);
    random_state = next_random(random_state);
    return (range == 0) ? 0 : random_state % range;
  endfunction

  function automatic string gate_name(int gate);
    case (gate)
      0:       return "control";
      1:       return "store";
      2:       return "lanes";
      3:       return "bank";
      4:       return "stream";
      default: return "reenc";
    endcase
  endfunction

  function automatic string reset_name(int kind);
    case (kind)
      0:       return "rst_fe_n";
      1:       return "rst_core_n";
      default: return "both resets";
    endcase
  endfunction

  // gates of the tree's copy
  // a gate has passed a core edge when its gated clock is high a quarter period after it

  logic             armed = 1'b0;
  logic             armed_before = 1'b0;
  logic [GATES-1:0] gate_open;
  logic [GATES-1:0] gate_open_before;
  logic             scan_before;
  logic             empty_before;
  int               closings [GATES];
  int               reopenings [GATES];
  int               closed_run;
  int               arrivals [5];
  int               arrivals_open;

  initial begin
    for (int g = 0; g < GATES; g++) begin
      closings[g] = 0;
      reopenings[g] = 0;
    end
    for (int k = 0; k < 5; k++) arrivals[k] = 0;
    arrivals_open = 0;
    closed_run = 0;
  end

  always @(posedge clk_core) begin
    #(core_period_ns / 4.0);
    gate_open = {dut.clk_reenc, dut.clk_stream, dut.clk_bank, dut.clk_lanes, dut.clk_store, dut.clk_control};
    closed_run = gate_open[CONTROL] ? 0 : closed_run + 1;
    if (armed && armed_before && !scan_en && !scan_before) begin
      for (int g = 0; g < GATES; g++) begin
        if (gate_open_before[g] && !gate_open[g]) closings[g]++;
        if (!gate_open_before[g] && gate_open[g]) reopenings[g]++;
      end

      // a write pointer reaching the core, counted by the closed edges of the control gate up to it
      if (empty_before && !dut.fifo_empty) begin
        if (gate_open[CONTROL]) arrivals_open++;
        else arrivals[(closed_run > 5 ? 5 : closed_run) - 1]++;
      end
    end
    gate_open_before = gate_open;
    armed_before = armed;
    scan_before = scan_en;
    empty_before = dut.fifo_empty;
  end

  // metric sink and decoder
  // outputs are read at the falling edge and inputs change 0.1 ns after the rising edge; the decoder answers each
  // level once its stream has ended, with the frame told apart by the stream's length

  logic seen_metric_valid;
  logic seen_metric_last;
  logic [1:0] seen_metric_level;
  logic seen_dec_ready;
  int   stream_beats;
  int   jobs [$];
  int   job_left;
  int   job_wait;
  int   streams_unknown;

  always @(negedge clk_core) begin
    seen_metric_valid = m_metric_tvalid;
    seen_metric_last = m_metric_tlast;
    seen_metric_level = m_metric_tuser[1:0];
    seen_dec_ready = s_dec_ready;
  end

  function automatic int level_beats(int beats, int level);
    for (int f = 0; f < FRAMES; f++) begin
      if ((2 * cells[f] + 7) / 8 == beats) begin
        if (level > 2 || decoded[f][level] == 0) break;
        return (halfway[f] != 0) ? (decoded[f][level] + 1) / 2 : decoded[f][level];
      end
    end
    streams_unknown++;
    return 1;
  endfunction

  always @(posedge clk_core) begin
    logic metric_taken;
    logic decoded_taken;
    metric_taken = m_metric_tready && seen_metric_valid;
    decoded_taken = s_dec_valid && seen_dec_ready;
    if (armed && metric_taken) begin
      stream_beats++;
      if (seen_metric_last) begin
        jobs.push_back(level_beats(stream_beats, int'(seen_metric_level)));
        stream_beats = 0;
      end
    end
    if (decoded_taken && job_left > 0) job_left--;
    #0.1;

    // the decoder shares rst_core_n and drops its work
    if (!rst_core_n) begin
      jobs.delete();
      job_left = 0;
      stream_beats = 0;
      s_dec_valid = 1'b0;
      s_dec_last = 1'b0;
    end else if (decoded_taken || !s_dec_valid) begin
      if (job_left == 0 && jobs.size() != 0) begin
        if (job_wait == 0) job_wait = 1 + draw(24);
        job_wait--;
        if (job_wait == 0) job_left = jobs.pop_front();
      end
      s_dec_valid = job_left > 0 && draw(4) != 0;
      s_dec_data = 2'(draw(4));
      s_dec_last = job_left == 1;
    end
    m_metric_tready = draw(8) != 0;
  end

  // frames that the block completed
  int   frames_done;
  logic busy_seen;

  always @(negedge clk_core) begin
    if (armed && busy_seen && !status_busy && rst_core_n) frames_done++;
    busy_seen = status_busy === 1'b1;
  end

  // cell input

  int beats_sent;

  function automatic logic [31:0] random_cell();
    return {8'(1 + draw(255)), 12'(draw(4096)), 12'(draw(4096))};
  endfunction

  // presents a beat at once and holds it until it is taken; returns the clk_fe edges up to the transfer
  task automatic send_beat(logic [31:0] data, logic user, logic last, output int edges);
    logic ready;
    s_cell_tvalid = 1'b1;
    s_cell_tdata = data;
    s_cell_tuser = user;
    s_cell_tlast = last;
    ready = s_cell_tready;
    edges = 0;
    forever begin
      @(posedge clk_fe);
      edges++;
      if (ready === 1'b1) break;
      @(negedge clk_fe);
      ready = s_cell_tready;
    end
    #0.1;
    s_cell_tvalid = 1'b0;
    beats_sent++;
  endtask

  task automatic send_cell(output int edges);
    send_beat(random_cell(), 1'b0, 1'b0, edges);
  endtask

  task automatic send_packet(int frame, output int edges);
    int later;
    send_beat({9'd0, packet[frame][0]}, 1'b1, 1'b0, edges);
    for (int k = 1; k < 5; k++) send_beat({9'd0, packet[frame][k]}, 1'b1, 1'b0, later);
  endtask

  task automatic send_frame(int frame, output int edges);
    int later;
    send_packet(frame, edges);
    for (int k = 0; k < cells[frame]; k++) send_beat(random_cell(), 1'b0, k == cells[frame] - 1, later);
  endtask

  task automatic send_frame_cells(int frame);
    int later;
    for (int k = 0; k < cells[frame]; k++) send_beat(random_cell(), 1'b0, k == cells[frame] - 1, later);
  endtask

  // waits

  string episode = "the first reset";

  task automatic give_up(string what);
    fail($sformatf("%s, %s", what, episode));
    $finish;
  endtask

  // the control gate closed for some core edges, with the decoder's work done
  task automatic wait_closed(int edges);
    longint waited;
    waited = 0;
    while (closed_run < edges || jobs.size() != 0 || job_left != 0) begin
      @(posedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT) give_up($sformatf("the control gate stayed open for %0d core cycles", WAIT_LIMIT));
    end
  endtask

  task automatic wait_busy();
    longint waited;
    waited = 0;
    while (status_busy !== 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > WAIT_LIMIT) give_up("status_busy did not rise");
    end
  endtask

  // returns just after a quarter core period past the first core edge that the gate has not passed
  task automatic wait_closing(int gate);
    int count;
    longint waited;
    count = closings[gate];
    waited = 0;
    while (closings[gate] == count) begin
      @(posedge clk_core);
      #(core_period_ns / 4.0 + 0.05);
      waited++;
      if (waited > WAIT_LIMIT) give_up($sformatf("the %s gate did not close", gate_name(gate)));
    end
  endtask

  // resets

  int closed_resets [3][2];

  task automatic pulse_reset(int kind);
    if (kind != 1) rst_fe_n = 1'b0;
    if (kind != 0) rst_core_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
  endtask

  // a reset of one kind once the control gate has been closed for some edges, at a phase of the core cycle
  task automatic closed_reset(int kind, int edges, int phase);
    logic zero;
    wait_closed(edges);
    @(posedge clk_core);
    #(0.1 + phase * core_period_ns / 6.0);
    zero = dut.u_cell_fifo.write_pointer == '0 && dut.u_cell_fifo.read_pointer == '0;
    if (gate_open[CONTROL] === 1'b0 && dut.fifo_empty === 1'b1) closed_resets[kind][zero]++;
    pulse_reset(kind);
  endtask

  // shift entry

  int shift_closed;

  // 0: scan_en and test_mode together, 1: test_mode four cycles around scan_en, 2: scan_en low for three cycles in
  // twelve, 3: test_mode alone with both resets taken straight from the pins
  task automatic shift_entry(int variant);
    if (closed_run > 0 && gate_open[CONTROL] === 1'b0) shift_closed++;
    @(negedge clk_core);
    test_mode = 1'b1;
    if (variant == 1 || variant == 3) repeat (4) @(negedge clk_core);
    if (variant == 3) pulse_reset(2);
    else scan_en = 1'b1;
    for (int k = 0; k < 48; k++) begin
      @(negedge clk_core);
      scan_in = 8'(draw(256));
      if (variant == 2) scan_en = (k % 12) < 9;
    end
    scan_en = 1'b0;
    if (variant == 1 || variant == 3) repeat (4) @(negedge clk_core);
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  // sequence

  int first_cycle [GATES][2];

  final begin
    if (u_compare.differed) $display("HARNESS difference during %s", episode);
  end

  initial begin
    int edges;
    random_state = seed() * 32'h9e3779b1 + 29;
    beats_sent = 0;
    frames_done = 0;
    busy_seen = 1'b0;
    shift_closed = 0;
    streams_unknown = 0;
    stream_beats = 0;
    job_left = 0;
    job_wait = 0;
    for (int g = 0; g < GATES; g++) begin
      first_cycle[g][0] = 0;
      first_cycle[g][1] = 0;
    end
    for (int kind = 0; kind < 3; kind++) begin
      closed_resets[kind][0] = 0;
      closed_resets[kind][1] = 0;
    end

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    m_metric_tready = 1'b1;
    s_dec_valid = 1'b0;
    s_dec_data = '0;
    s_dec_last = 1'b0;

    // random input beats, then both resets
    $assertoff;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    repeat (20) begin
      @(posedge clk_fe);
      #0.1;
      {s_cell_tvalid, s_cell_tuser, s_cell_tlast} = 3'(draw(8));
      s_cell_tdata = random_cell();
    end
    s_cell_tvalid = 1'b0;
    #1.0;
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    $asserton;
    armed = 1'b1;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;

    // each reset with the control gate closed, the FIFO empty and both pointers at zero, at six phases of the
    // core cycle and after the gate has been closed for 4 to 29 edges
    for (int phase = 0; phase < 6; phase++) begin
      for (int kind = 0; kind < 3; kind++) begin
        episode = $sformatf("%s with the control gate closed, pointers at zero, phase %0d", reset_name(kind), phase);
        closed_reset(kind, 4 + 5 * phase, phase);
      end
    end

    // each reset with the gate closed and the pointers away from zero, after a lone cell or a frame, with a packet
    // presented at the release
    for (int kind = 0; kind < 3; kind++) begin
      for (int variant = 0; variant < 2; variant++) begin
        episode = $sformatf("%s with the control gate closed, pointers away from zero, after %s", reset_name(kind),
                            variant == 0 ? "a lone cell" : "a frame");
        if (variant == 0) send_cell(edges);
        else send_frame(kind % FRAMES, edges);
        closed_reset(kind, 8, 2 * kind + variant);
        episode = $sformatf("a frame presented at the release of %s", reset_name(kind));
        send_frame((kind + 1) % FRAMES, edges);
      end
    end

    // a cell, or a packet and its frame, presented in the first clk_fe cycle after a gate closes, and one cycle
    // later; the control gate closes after a lone cell, and the others in a frame's processing, from the rise of
    // status_busy
    for (int gate = 0; gate < GATES; gate++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int delay = 0; delay < 2; delay++) begin
          wait_closed(8);
          episode = $sformatf("a %s %0d clk_fe cycles after the %s gate closed", kind == 0 ? "cell" : "packet",
                              delay, gate_name(gate));
          if (gate == CONTROL) send_cell(edges);
          else begin
            send_frame((gate + kind) % FRAMES, edges);
            wait_busy();
          end
          wait_closing(gate);
          repeat (delay) @(posedge clk_fe);
          if (delay != 0) #0.1;
          if (kind == 0) send_cell(edges);
          else send_packet((gate + delay) % FRAMES, edges);
          if (delay == 0 && edges == 1) first_cycle[gate][kind]++;
          if (kind == 1) send_frame_cells((gate + delay) % FRAMES);
        end
      end
    end

    // two lone cells a growing number of clk_fe cycles apart, so that the second write pointer reaches the core
    // around the control gate's closing after the first
    for (int gap = 0; gap < 16; gap++) begin
      wait_closed(8);
      episode = $sformatf("two cells %0d clk_fe cycles apart", gap);
      send_cell(edges);
      repeat (gap) @(posedge clk_fe);
      #0.1;
      send_cell(edges);
    end

    // shift entry with every gate closed, then a frame
    for (int variant = 0; variant < 4; variant++) begin
      wait_closed(8);
      episode = $sformatf("shift entry %0d with the control gate closed", variant);
      shift_entry(variant);
      episode = $sformatf("a frame after shift entry %0d", variant);
      send_frame(variant % FRAMES, edges);
    end

    // a last frame with the clear bit
    wait_closed(8);
    episode = "the last frame";
    send_frame(1, edges);
    wait_closed(32);
    episode = "the summary";

    // summary
    $display("HARNESS compared %0d clk_core and %0d clk_fe cycles, the control gate closed %0d times and reopened %0d times",
             u_compare.core_cycles, u_compare.fe_cycles, closings[CONTROL], reopenings[CONTROL]);
    $display("HARNESS closings of the other gates: store %0d, lanes %0d, bank %0d, stream %0d, reenc %0d",
             closings[1], closings[2], closings[3], closings[4], closings[5]);
    for (int kind = 0; kind < 3; kind++) begin
      $display("HARNESS %s with the control gate closed and the FIFO empty: %0d with both pointers at zero, %0d with them away from zero",
               reset_name(kind), closed_resets[kind][1], closed_resets[kind][0]);
    end
    for (int gate = 0; gate < GATES; gate++) begin
      $display("HARNESS taken in the first clk_fe cycle after the %s gate closed: %0d cells, %0d packets", gate_name(gate),
               first_cycle[gate][0], first_cycle[gate][1]);
    end
    $display("HARNESS write pointers reaching the core at the control gate's closed edge 1, 2, 3, 4 and later: %0d, %0d, %0d, %0d, %0d, with the gate open: %0d",
             arrivals[0], arrivals[1], arrivals[2], arrivals[3], arrivals[4], arrivals_open);
    $display("HARNESS shift entries with the control gate closed: %0d, input beats %0d, frames completed %0d, status_error at the end %b",
             shift_closed, beats_sent, frames_done, status_error);

    // stimulus that missed its state fails the run
    if (closings[CONTROL] == 0 || reopenings[CONTROL] == 0) fail("the control gate never closed and reopened");
    for (int kind = 0; kind < 3; kind++) begin
      if (closed_resets[kind][1] == 0 || closed_resets[kind][0] == 0)
        fail($sformatf("%s never came with the control gate closed, the FIFO empty and the pointers both at zero and away from it",
                       reset_name(kind)));
    end
    for (int gate = 0; gate < GATES; gate++) begin
      if (first_cycle[gate][0] == 0 || first_cycle[gate][1] == 0)
        fail($sformatf("no cell and packet taken in the first clk_fe cycle after the %s gate closed", gate_name(gate)));
    end
    if (shift_closed == 0) fail("no shift entry with the control gate closed");
    if (streams_unknown != 0) fail($sformatf("%0d metric streams of no frame's length", streams_unknown));
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
