module decoder_model
  import bench_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scramble,
  input  logic       s_dec_ready,
  output logic       s_dec_valid,
  output logic [1:0] s_dec_data,
  output logic       s_dec_last,
  input  int         levels_started,
  input  int         level_received,
  input  int         level_length,
  input  logic       level_open,
  input  int         levels_skipped,
  output int         levels_done,
  output int         beats_total,
  output int         beats_sent,
  output int         error_beats,
  output logic       done
);

  localparam int DEPTH = 131072;

  typedef enum logic [2:0] {
    WAIT_STREAM,
    WAIT_COUNT,
    LATENCY,
    SEND,
    GAP
  } state_t;

  // bits 11:4 are the final revision's pass end, late answer, s_dec_last error, prompt answer and code bits, zero in
  // the base revision's cases
  logic [11:0] decoded [DEPTH];
  int level_end [DEPTH];
  logic marked_ends;
  logic late;
  int skipped_seen;
  int unsigned random_state;
  state_t state;
  int beat;
  int levels_total;
  int threshold;
  int countdown;

  function automatic int unsigned draw(int unsigned range);
    random_state = next_random(random_state);
    return (range == 0) ? 0 : random_state % range;
  endfunction

  initial begin
    random_state = seed() * 32'h5bd1e995 + 3;
    state = WAIT_STREAM;
    beat = 0;
    threshold = 0;
    countdown = 0;
    levels_done = 0;
    beats_sent = 0;
    s_dec_valid = 1'b0;
    s_dec_data = '0;
    s_dec_last = 1'b0;
    for (int index = 0; index < DEPTH; index++) decoded[index] = '0;
    $readmemh(case_file("decoded.hex"), decoded);
    beats_total = -1;
    levels_total = 0;
    marked_ends = 1'b0;
    late = 1'b0;
    error_beats = 0;
    skipped_seen = 0;
    for (int index = 0; index < DEPTH && !decoded[index][3]; index++) marked_ends |= decoded[index][4];
    for (int index = 0; index < DEPTH; index++) begin
      if (decoded[index][3]) begin
        beats_total = index;
        break;
      end
      if (marked_ends ? decoded[index][4] : decoded[index][2]) begin
        level_end[levels_total] = index;
        levels_total++;
      end
    end
    if (beats_total < 0) fail({"no sentinel in ", case_file("decoded.hex")});
    else if (beats_total > 0 && !decoded[beats_total - 1][marked_ends ? 4 : 2])
      fail({"last level is open in ", case_file("decoded.hex")});
  end

  assign done = levels_done >= levels_total;

  // the decoder shares rst_core_n and drops the levels whose streams the reset cut
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int level;
      int next_beat;
      level = levels_done;
      next_beat = beat;
      while (level < levels_started && level < levels_total) begin
        next_beat = level_end[level] + 1;
        level++;
      end
      s_dec_valid <= 1'b0;
      state <= WAIT_STREAM;
      late <= 1'b0;
      error_beats <= 0;
      levels_done <= level;
      beat <= next_beat;
    end else if (scramble) begin
      s_dec_valid <= 1'(draw(2));
      s_dec_data <= 2'(draw(4));
      s_dec_last <= 1'(draw(2));
    end else if (levels_skipped != skipped_seen) begin
      // the passes of a frame that a clk_fe reset dropped before its first pass
      skipped_seen <= levels_skipped;
      levels_done <= levels_done + (levels_skipped - skipped_seen);
      beat <= level_end[levels_done + (levels_skipped - skipped_seen) - 1] + 1;
    end else begin
      case (state)
        WAIT_STREAM: begin
          s_dec_valid <= 1'b0;
          if (levels_done < levels_total && levels_started > levels_done) begin
            if (decoded[beat][5]) begin
              late <= 1'b1;
              threshold <= level_length;
              state <= WAIT_COUNT;
            end else if (decoded[beat][7] || paced_traffic() || draw(3) == 0) begin
              s_dec_valid <= 1'b1;
              s_dec_data <= decoded[beat][1:0];
              s_dec_last <= decoded[beat][2];
              state <= SEND;
            end else begin
              threshold <= 1 + draw(level_length);
              state <= WAIT_COUNT;
            end
          end
        end
        WAIT_COUNT: begin
          if (level_received >= threshold || !level_open) begin
            countdown <= late ? 200 : heavy_traffic() ? draw(40) : draw(12);
            late <= 1'b0;
            state <= LATENCY;
          end
        end
        LATENCY: begin
          if (countdown == 0) begin
            s_dec_valid <= 1'b1;
            s_dec_data <= decoded[beat][1:0];
            s_dec_last <= decoded[beat][2];
            state <= SEND;
          end else begin
            countdown <= countdown - 1;
          end
        end
        SEND: begin
          if (s_dec_ready) begin
            beats_sent <= beats_sent + 1;
            beat <= beat + 1;
            if (decoded[beat][6]) error_beats <= error_beats + 1;
            if (beat == level_end[levels_done]) begin
              s_dec_valid <= 1'b0;
              levels_done <= levels_done + 1;
              state <= WAIT_STREAM;
            end else if (!paced_traffic() && draw(100) < (heavy_traffic() ? 40 : 10)) begin
              s_dec_valid <= 1'b0;
              countdown <= draw(heavy_traffic() ? 8 : 2);
              state <= GAP;
            end else begin
              s_dec_data <= decoded[beat + 1][1:0];
              s_dec_last <= decoded[beat + 1][2];
            end
          end
        end
        GAP: begin
          if (countdown == 0) begin
            s_dec_valid <= 1'b1;
            s_dec_data <= decoded[beat][1:0];
            s_dec_last <= decoded[beat][2];
            state <= SEND;
          end else begin
            countdown <= countdown - 1;
          end
        end
        default: state <= WAIT_STREAM;
      endcase
    end
  end

endmodule
