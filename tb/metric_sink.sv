module metric_sink
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scramble,
  input  logic        m_metric_tvalid,
  input  logic [63:0] m_metric_tdata,
  input  logic        m_metric_tlast,
  input  logic [3:0]  m_metric_tuser,
  output logic        m_metric_tready,
  input  int          hold_at,
  input  int          mark_request,
  output int          mark_position,
  output int          beats_total,
  output int          position,
  output int          levels_started,
  output int          level_received,
  output int          level_length,
  output logic        level_open,
  output logic [1:0]  next_level,
  output logic        next_frame_start,
  output int          next_frame_passes,
  output int          next_pass_cells,
  output logic [32:0] next_fields,
  output int          next_completing,
  output logic [32:0] mark_fields,
  input  logic [63:0] drop_allowed,
  output int          levels_skipped,
  output int          skip_frame_passes,
  output int          frames_dropped,
  output logic        done
);

  localparam int DEPTH = 131072;
  localparam int MARKS = 64;

  // bits 103:70 are the final revision's pass fields, zero in the base revision's cases
  logic [103:0] expected [DEPTH];
  logic pass_start [DEPTH];
  logic frame_start [DEPTH];
  int frame_passes [DEPTH];
  int frame_length [DEPTH];
  int optional_seen;
  int optional_count;
  int optional_delays [64];
  int stall_left;
  int stall_taken;
  logic stall_due;
  int pass_cells [DEPTH];
  int marks [MARKS];
  int mark_count;
  int unsigned random_state;
  logic ready_draw;
  int ready_run;
  longint cycle;

  function automatic int unsigned draw(int unsigned range);
    random_state = next_random(random_state);
    return (range == 0) ? 0 : random_state % range;
  endfunction

  function automatic int length_from(int index);
    int length;
    length = 0;
    for (int beat = index; beat < beats_total; beat++) begin
      length++;
      if (expected[beat][68]) break;
    end
    return length;
  endfunction

  function automatic bit beat_equals(int index);
    return index < beats_total && m_metric_tdata === expected[index][63:0] && m_metric_tuser === expected[index][67:64] &&
           m_metric_tlast === expected[index][68];
  endfunction

  function automatic string describe(logic [63:0] data, logic [3:0] user, logic last);
    return $sformatf("tdata %016h tuser %h tlast %0d", data, user, last);
  endfunction

  initial begin
    random_state = seed() * 32'h68e31da4 + 7;
    cycle = 0;
    position = 0;
    levels_started = 0;
    level_received = 0;
    level_length = 0;
    level_open = 1'b0;
    levels_skipped = 0;
    skip_frame_passes = 0;
    frames_dropped = 0;
    optional_seen = 0;
    stall_left = 0;
    stall_taken = -1;
    ready_draw = 1'b1;
    ready_run = 0;
    mark_position = -1;
    for (int index = 0; index < DEPTH; index++) expected[index] = '0;
    $readmemh(case_file("metrics.hex"), expected);
    beats_total = -1;
    mark_count = 0;
    for (int index = 0; index < DEPTH; index++) begin
      if (expected[index][71]) begin
        beats_total = index;
        break;
      end
      if (expected[index][69] && mark_count < MARKS) begin
        marks[mark_count] = index;
        mark_count++;
      end
    end
    if (beats_total < 0) fail({"no sentinel in ", case_file("metrics.hex")});
    find_frames();
  end

  // a pass starts after a tlast or where the level changes; a frame starts at bit 70, or in a case without it at
  // every level-0 pass
  function automatic void find_frames();
    bit marked_frames;
    int frame;
    int first;
    optional_count = 0;
    marked_frames = 1'b0;
    for (int beat = 0; beat < beats_total; beat++) marked_frames |= expected[beat][70];
    frame = -1;
    first = 0;
    for (int beat = 0; beat < beats_total; beat++) begin
      pass_start[beat] = beat == 0 || expected[beat - 1][68] || expected[beat][70] ||
                         expected[beat][65:64] != expected[beat - 1][65:64];
      frame_start[beat] = marked_frames ? expected[beat][70] : pass_start[beat] && expected[beat][65:64] == 2'd0;
      frame_passes[beat] = 0;
      pass_cells[beat] = 0;
      frame_length[beat] = 0;
      if (pass_start[beat]) first = beat;
      if (frame_start[beat]) frame = beat;
      if (pass_start[beat] && frame >= 0) frame_passes[frame]++;
      if (frame >= 0) frame_length[frame]++;
      if (expected[beat][103] && optional_count < 64) begin
        optional_delays[optional_count] = int'(expected[beat][84:72]);
        optional_count++;
      end

      // the frame's N from a whole pass: 2N = 8 (beats - 1) + 2 (fill + 1)
      if (expected[beat][68]) pass_cells[first] = 4 * (beat - first) + int'(expected[beat][67:66]) + 1;
    end
  endfunction

  always @(mark_request) begin
    mark_position = (mark_request >= 1 && mark_request <= mark_count) ? marks[mark_request - 1] : -1;
  end

  // an unmarked beat inside a pass may ask for m_metric_tready to stay low for some cycles before it is taken
  always_comb begin
    stall_due = position < beats_total && !pass_start[position] && !expected[position][69] &&
                expected[position][84:72] != 0 && stall_taken != position;
    m_metric_tready = ready_draw && position != hold_at && !stall_due && stall_left == 0;
    next_level = (position < beats_total) ? expected[position][65:64] : 2'd0;
    next_frame_start = position < beats_total && frame_start[position];
    next_frame_passes = (position < beats_total) ? frame_passes[position] : 0;
    next_pass_cells = (position < beats_total) ? pass_cells[position] : 0;
    next_fields = (position < beats_total && pass_start[position]) ? expected[position][102:70] : '0;
    next_completing = (next_frame_start && !expected[position][69]) ? int'(expected[position][102:85]) - 1 : -1;
    mark_fields = (mark_position >= 0) ? expected[mark_position][102:70] : '0;
    done = position >= beats_total;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (scramble) begin
      ready_draw <= 1'(draw(2));
    end else if (heavy_traffic()) begin
      if (ready_run == 0) begin
        ready_draw <= 1'(draw(100) < 55);
        ready_run <= 1 + draw(10);
      end else begin
        ready_run <= ready_run - 1;
      end
    end else if (paced_traffic()) begin
      ready_draw <= (cycle + 1) % 7 < 4;
    end else begin
      ready_draw <= 1'b1;
    end

    // the stream's queue covers the read latency, so a level's beats follow one another without a gap
    if (rst_n && !scramble && level_open && m_metric_tvalid !== 1'b1)
      fail($sformatf("m_metric_tvalid low inside level stream %0d after %0d beats, core cycle %0d", levels_started,
                     level_received, cycle));

    if (stall_left > 0) begin
      stall_left <= stall_left - 1;
    end else if (stall_due && m_metric_tvalid) begin
      stall_left <= int'(expected[position][84:72]);
      stall_taken <= position;
    end

    // a core reset ends the level that was streaming
    if (!rst_n) begin
      level_open <= 1'b0;
    end else if (!scramble && m_metric_tvalid && m_metric_tready) begin
      int at;
      int started;
      at = position;
      started = levels_started;

      // frames that a clk_fe reset may drop whole: the block sends all of each, or goes on with a later frame
      if (at < beats_total && !level_open && expected[at][103]) begin
        int next;
        int seen;
        int passes;
        next = at;
        seen = optional_seen;
        passes = 0;
        while (next < beats_total && expected[next][103] && drop_allowed[seen % 64] && !beat_equals(next)) begin
          passes += frame_passes[next];
          next += frame_length[next];
          seen++;
        end
        if (next != at && beat_equals(next)) begin
          $display("%0d frames from metric beat %0d, %0d passes, dropped by clk_fe resets", seen - optional_seen, at, passes);
          levels_skipped <= levels_skipped + passes;
          skip_frame_passes <= frame_passes[next];
          frames_dropped <= frames_dropped + seen - optional_seen;
          started = started + passes;
          at = next;
        end else begin
          seen = optional_seen;
        end
        optional_seen <= seen + ((at < beats_total && expected[at][103]) ? 1 : 0);
      end

      if (at >= beats_total) begin
        fail($sformatf("extra metric beat %0d at core cycle %0d: %s", at, cycle,
                       describe(m_metric_tdata, m_metric_tuser, m_metric_tlast)));
      end else if (!beat_equals(at)) begin
        fail($sformatf("metric beat %0d (level %0d, beat %0d of the level) at core cycle %0d: got %s, expected %s",
                       at, expected[at][65:64], level_open ? level_received : 0, cycle,
                       describe(m_metric_tdata, m_metric_tuser, m_metric_tlast),
                       describe(expected[at][63:0], expected[at][67:64], expected[at][68])));
      end

      position <= at + 1;
      if (!level_open) begin
        levels_started <= started + 1;
        level_received <= 1;
        level_length <= length_from(at);
      end else begin
        level_received <= level_received + 1;
      end
      level_open <= !m_metric_tlast;
    end
  end

endmodule
