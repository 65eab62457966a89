module frame_ctrl
  import drm_demap_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          word_valid,
  output logic          word_ready,
  input  logic [31:0]   word,
  input  logic          fe_in_reset,
  input  logic          fifo_empty,
  output logic          read_allowed,

  output logic          frame_begin,
  output logic [12:0]   cells,
  output logic [11:0]   mask,
  output logic          depth5,
  output logic [2:0]    received_slot,
  output logic [2:0]    received_count,
  output logic          cell_valid,
  input  logic          cell_ready,
  input  logic          perm_busy,

  output logic [2:0]    pass_slot,
  output frame_config_t frame_config,
  output logic [1:0]    level,
  output logic [2:0]    pruning,
  output logic          end_by_count,
  output logic          pass_start,
  output level_start_t  level_start,
  input  logic          pass_busy,
  input  logic          stream_busy,
  input  logic          copy_busy,
  input  logic          decision_error,

  output logic          enable_control,
  output logic          enable_store,
  output logic          enable_lanes,
  output logic          enable_bank,
  output logic          enable_stream,
  output logic          enable_reenc,

  output logic          status_busy,
  output logic          status_frame_done,
  output logic          status_error,
  output logic          status_idle
);

  typedef enum logic [1:0] {
    DISCARD,
    PACKET,
    FRAME,
    WAIT
  } parse_t;

  typedef enum logic [2:0] {
    DRAIN,
    SETTLE,
    PASS_START,
    PASS_WAIT,
    STREAM_START,
    STREAM_WAIT,
    COPY_START,
    COPY_WAIT
  } phase_t;

  typedef struct packed {
    logic [2:0][3:0] rate_a;
    logic [2:0][3:0] rate_b;
    logic [2:0][1:0] interleaver;
    logic [2:0]      iterations;
  } frame_slot_t;

  function automatic logic [2:0] next_of_five(logic [2:0] value);
    return (value == 3'd4) ? 3'd0 : value + 1'b1;
  endfunction

  // fifo word

  logic        is_cell;
  logic        is_end;
  logic        is_config;
  logic [2:0]  beat_index;
  logic [19:0] payload;

  assign is_cell = (word[31:24] != 8'd0) | (word[23:20] == 4'd0);
  assign is_end = (word[31:24] == 8'd0) & (word[23:20] == 4'd1);
  assign is_config = (word[31:24] == 8'd0) & word[23];
  assign beat_index = word[22:20];
  assign payload = word[19:0];

  parse_t      parse_state;
  phase_t      phase;
  logic [12:0] cells_left;
  logic        cells_done;
  logic        take;

  assign cells_done = cells_left == '0;
  assign read_allowed = phase == DRAIN;
  assign cell_valid = word_valid & read_allowed & is_cell & (parse_state == FRAME) & ~cells_done;
  assign word_ready = read_allowed & ~(cell_valid & ~cell_ready);
  assign take = word_valid & word_ready;

  // packet fields

  logic [2:0]  packet_index;
  logic        packet_bad;
  logic [12:0] packet_cells;
  logic        packet_qam64;
  logic        packet_depth5;
  logic [1:0]  packet_mode;
  logic [12:0] packet_cells_a;
  logic        packet_clear;
  frame_slot_t packet_slot;

  logic        cells_in_range;
  logic        cells_a_in_range;
  logic        level_in_range;
  logic        packet_good;
  logic        store_changed;

  assign cells_in_range = (payload[12:0] >= 13'd64) & (payload[12:0] <= 13'd4096);
  assign cells_a_in_range = (payload[12:0] == '0)
                          | ((payload[12:0] >= 13'd32) & (payload[12:0] <= packet_cells - 13'd32));
  assign level_in_range = (payload[3:0] <= 4'd12) & (payload[7:4] <= 4'd12) & (payload[9:8] != 2'd3);

  // beat 4 is read but not checked for 16-QAM, which has no level 2
  assign packet_good = ~packet_bad & (level_in_range | ~packet_qam64);

  // parser events

  logic        start_packet;
  logic        keep_beat;
  logic        accept_packet;
  logic        framing_error;
  logic        frame_end;
  logic        fe_reset_seen;
  logic        fe_in_reset_seen;
  parse_t      parse_next;

  assign fe_reset_seen = fe_in_reset & ~fe_in_reset_seen;

  always_comb begin
    parse_next = parse_state;
    start_packet = 1'b0;
    keep_beat = 1'b0;
    accept_packet = 1'b0;
    framing_error = 1'b0;
    frame_end = 1'b0;

    if (take) begin
      if (is_config) begin
        case (parse_state)
          FRAME: begin
            framing_error = 1'b1;
            start_packet = beat_index == 3'd0;
            parse_next = DISCARD;
          end
          WAIT: begin
            framing_error = beat_index != 3'd0;
            start_packet = beat_index == 3'd0;
            parse_next = DISCARD;
          end
          DISCARD: begin
            start_packet = beat_index == 3'd0;
          end
          default: begin
            if (beat_index == packet_index) begin
              keep_beat = 1'b1;
              if (beat_index == 3'd4) begin
                accept_packet = packet_good;
                framing_error = ~packet_good;
                parse_next = DISCARD;
                if (packet_good) begin
                  parse_next = FRAME;
                end
              end
            end else begin
              framing_error = 1'b1;
              start_packet = beat_index == 3'd0;
              parse_next = DISCARD;
            end
          end
        endcase

        if (start_packet) begin
          parse_next = PACKET;
        end
      end else if (is_cell) begin
        case (parse_state)
          FRAME: begin
            framing_error = cells_done;
            if (cells_done) begin
              parse_next = DISCARD;
            end
          end
          DISCARD: begin
          end
          default: begin
            framing_error = 1'b1;
            parse_next = DISCARD;
          end
        endcase
      end else if (is_end && parse_state == FRAME) begin
        framing_error = ~cells_done;
        frame_end = cells_done;
        parse_next = WAIT;
      end
    end

    if (fe_reset_seen) begin
      parse_next = DISCARD;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= DISCARD;
      packet_index <= '0;
      packet_bad <= 1'b0;
      cells_left <= '0;
      fe_in_reset_seen <= 1'b1;
    end else begin
      parse_state <= parse_next;
      fe_in_reset_seen <= fe_in_reset;

      if (start_packet) begin
        packet_index <= 3'd1;
        packet_bad <= ~cells_in_range;
      end else if (keep_beat) begin
        packet_index <= packet_index + 1'b1;
        if (packet_index == 3'd1) begin
          packet_bad <= packet_bad | ~cells_a_in_range;
        end else if (packet_index != 3'd4) begin
          packet_bad <= packet_bad | ~level_in_range;
        end
      end

      if (accept_packet) begin
        cells_left <= packet_cells;
      end else if (cell_valid && cell_ready) begin
        cells_left <= cells_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_packet) begin
      packet_cells <= payload[12:0];
      packet_qam64 <= payload[13];
      packet_depth5 <= payload[14];
      packet_mode <= payload[16:15];
      packet_slot.iterations <= payload[19:17];
    end

    if (keep_beat) begin
      case (packet_index)
        3'd1: begin
          packet_cells_a <= payload[12:0];
          packet_clear <= payload[13];
        end
        3'd2: begin
          packet_slot.rate_a[0] <= payload[3:0];
          packet_slot.rate_b[0] <= payload[7:4];
          packet_slot.interleaver[0] <= payload[9:8];
        end
        3'd3: begin
          packet_slot.rate_a[1] <= payload[3:0];
          packet_slot.rate_b[1] <= payload[7:4];
          packet_slot.interleaver[1] <= payload[9:8];
        end
        default: begin
          packet_slot.rate_a[2] <= payload[3:0];
          packet_slot.rate_b[2] <= payload[7:4];
          packet_slot.interleaver[2] <= payload[9:8];
        end
      endcase
    end
  end

  // store configuration and restart

  logic [12:0] cells_a;
  logic        qam64;
  logic [1:0]  mode;
  logic        store_valid;
  logic        restart;
  logic [11:0] last_index;
  logic [11:0] cells_mask;

  assign store_changed = (packet_cells != cells) | (packet_cells_a != cells_a) | (packet_qam64 != qam64)
                       | (packet_depth5 != depth5) | (packet_mode != mode);

  // s - 1 for s = 2^ceil(log2 N), where N of at least 64 lets five shifts and the low six bits do the smear
  assign last_index = packet_cells[11:0] - 1'b1;
  assign cells_mask = last_index | (last_index >> 1) | (last_index >> 2) | (last_index >> 3) | (last_index >> 4)
                    | (last_index >> 5) | 12'h03f;

  assign restart = framing_error | fe_reset_seen | (accept_packet & store_valid & store_changed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cells <= '0;
      mask <= '0;
      cells_a <= '0;
      qam64 <= 1'b0;
      depth5 <= 1'b0;
      mode <= '0;
      store_valid <= 1'b0;
    end else if (accept_packet) begin
      cells <= packet_cells;
      cells_a <= packet_cells_a;
      qam64 <= packet_qam64;
      depth5 <= packet_depth5;
      mode <= packet_mode;
      store_valid <= 1'b1;

      mask <= cells_mask;
    end
  end

  assign frame_begin = accept_packet;

  // good frames since the restart

  logic [2:0]  next_slot;
  logic        frame_complete;
  frame_slot_t slots [5];

  assign next_slot = next_of_five(received_slot);
  assign frame_complete = ~depth5 | (received_count == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_slot <= '0;
      received_count <= '0;
      pass_slot <= '0;
    end else if (restart) begin
      received_slot <= '0;
      received_count <= '0;
    end else if (frame_end) begin
      received_slot <= next_slot;
      received_count <= (received_count == 3'd4) ? 3'd4 : received_count + 1'b1;
      pass_slot <= depth5 ? next_slot : received_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      slots[received_slot] <= packet_slot;
    end
  end

  // level sequencing

  phase_t     phase_next;
  logic       iteration;
  logic       top_level;
  logic       iteration_end;
  logic [2:0] iterations_left;
  logic       last_pass;
  logic       level_return;
  logic [1:0] level_next;
  logic       iteration_next;
  logic [2:0] frame_levels;
  logic       level_interleaved;
  logic       finish;

  // the top level is decoded once, and each iteration runs the levels below it
  assign top_level = level == (frame_config.qam64 ? 2'd2 : 2'd1);
  assign iteration_end = iteration & (level == (frame_config.qam64 ? 2'd1 : 2'd0));
  assign last_pass = top_level ? iterations_left == 3'd0 : iteration_end & (iterations_left == 3'd1);
  assign level_return = top_level | iteration_end;
  assign level_next = level_return ? 2'd0 : level + 1'b1;
  assign iteration_next = iteration | level_return;
  assign frame_levels = frame_config.qam64 ? 3'b111 : 3'b011;

  // a frame that iterates ends each pass at its last decoded bit, without waiting for s_dec_last
  assign end_by_count = frame_config.iterations != 3'd0;

  always_comb begin
    case (level)
      2'd0:    level_interleaved = frame_config.interleaver[0] != 2'd0;
      2'd1:    level_interleaved = frame_config.interleaver[1] != 2'd0;
      default: level_interleaved = frame_config.interleaver[2] != 2'd0;
    endcase
  end

  always_comb begin
    phase_next = phase;
    finish = 1'b0;

    case (phase)
      DRAIN: begin
        if (frame_end && frame_complete) begin
          phase_next = SETTLE;
        end
      end
      SETTLE: begin
        // the last cell's write must reach its macro before the pass reads
        if (!perm_busy) begin
          phase_next = PASS_START;
        end
      end
      PASS_START: begin
        phase_next = PASS_WAIT;
      end
      PASS_WAIT: begin
        if (!pass_busy) begin
          phase_next = STREAM_START;
        end
      end
      STREAM_START: begin
        phase_next = STREAM_WAIT;
      end
      STREAM_WAIT: begin
        if (!stream_busy) begin
          if (level_interleaved) begin
            phase_next = COPY_START;
          end else if (last_pass) begin
            phase_next = DRAIN;
            finish = 1'b1;
          end else begin
            phase_next = PASS_START;
          end
        end
      end
      COPY_START: begin
        phase_next = COPY_WAIT;
      end
      default: begin
        if (!copy_busy) begin
          if (last_pass) begin
            phase_next = DRAIN;
            finish = 1'b1;
          end else begin
            phase_next = PASS_START;
          end
        end
      end
    endcase
  end

  logic stream_start;
  logic copy_start;

  assign pass_start = phase == PASS_START;
  assign stream_start = phase == STREAM_START;
  assign copy_start = phase == COPY_START;

  // level datapath starts
  // each copy is taken from the next phase so that it rises with the decoded pulse, and is kept
  // apart in synthesis so that it drives only the unit it is placed beside
  level_start_t level_start_next;

  assign level_start_next.perm_pass = phase_next == PASS_START;
  assign level_start_next.perm_copy = phase_next == COPY_START;
  assign level_start_next.xbar_pass = phase_next == PASS_START;
  assign level_start_next.xbar_stream = phase_next == STREAM_START;
  assign level_start_next.xbar_copy = phase_next == COPY_START;
  assign level_start_next.stream = phase_next == STREAM_START;
  assign level_start_next.reencoder = phase_next == STREAM_START;

  for (genvar k = 0; k < $bits(level_start_t); k++) begin : g_level_start
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        level_start[k] <= 1'b0;
      end else begin
        level_start[k] <= level_start_next[k];
      end
    end
  end

  logic perm_busy_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= DRAIN;
      level <= '0;
      iteration <= 1'b0;
      pruning <= '0;
      iterations_left <= '0;
      perm_busy_seen <= 1'b0;

      // the gates stay open during reset, so that every flop below them takes its reset in
      // simulation too, where a reset held from time zero gives no falling edge
      enable_store <= 1'b1;
      enable_lanes <= 1'b1;
      enable_bank <= 1'b1;
      enable_stream <= 1'b1;
      enable_reenc <= 1'b1;
    end else begin
      phase <= phase_next;
      perm_busy_seen <= perm_busy;

      if (phase == SETTLE) begin
        level <= '0;
        iteration <= 1'b0;
        pruning <= '0;
        iterations_left <= frame_config.iterations;
      end else if (phase_next == PASS_START) begin
        level <= level_next;
        iteration <= iteration_next;

        // the lower levels in the first sweep, and every other level of the frame in an iteration
        pruning <= iteration_next ? frame_levels & ~(3'd1 << level_next) : (3'd1 << level_next) - 3'd1;

        if (iteration_end) begin
          iterations_left <= iterations_left - 1'b1;
        end
      end

      // each root gate opens with its start pulse and closes after the phase's busy falls
      enable_store <= (phase_next == PASS_START) | (phase_next == PASS_WAIT) | perm_busy | perm_busy_seen;
      enable_lanes <= (phase_next == PASS_START) | (phase_next == PASS_WAIT)
                    | (phase_next == COPY_START) | (phase_next == COPY_WAIT);
      enable_bank <= (phase_next != DRAIN) & (phase_next != SETTLE);
      enable_stream <= (phase_next == STREAM_START) | (phase_next == STREAM_WAIT);
      enable_reenc <= (phase_next == STREAM_START) | (phase_next == STREAM_WAIT);
    end
  end

  // configuration of the frame in process, loaded a cycle ahead of its first pass
  frame_slot_t completed_slot;

  assign completed_slot = depth5 ? slots[next_slot] : packet_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_config <= '0;
    end else if (frame_end && frame_complete) begin
      frame_config.cells <= cells;
      frame_config.cells_a <= cells_a;
      frame_config.qam64 <= qam64;
      frame_config.rate_a <= completed_slot.rate_a;
      frame_config.rate_b <= completed_slot.rate_b;
      frame_config.interleaver <= completed_slot.interleaver;
      frame_config.iterations <= completed_slot.iterations;
    end
  end

  // status

  logic busy_next;
  logic error_set;
  logic error_clear;

  assign busy_next = (phase_next != DRAIN) & (phase_next != SETTLE);
  assign error_set = framing_error | fe_reset_seen | decision_error;
  assign error_clear = accept_packet & packet_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
      status_frame_done <= 1'b0;
      status_error <= 1'b0;
      status_idle <= 1'b1;
    end else begin
      status_busy <= busy_next;

      if (finish) begin
        status_frame_done <= 1'b1;
      end else if (busy_next) begin
        status_frame_done <= 1'b0;
      end

      // a new error in the cycle of a clear wins
      if (error_set) begin
        status_error <= 1'b1;
      end else if (error_clear) begin
        status_error <= 1'b0;
      end

      status_idle <= (phase_next == DRAIN) & fifo_empty & ~perm_busy;
    end
  end

  // control branch gate
  // The gate is open in reset and in every cycle in which a register below it can change. With the FIFO
  // empty, the front-end reset flag unchanged and the sequencer drained, every register of this unit and
  // of the cell permutation holds, so the closed gate changes nothing at the ports.
  logic control_quiet;

  assign control_quiet = fifo_empty & (fe_in_reset == fe_in_reset_seen) & (phase == DRAIN)
                       & cell_ready & ~perm_busy & ~perm_busy_seen
                       & ~enable_store & ~enable_lanes & ~enable_bank & ~enable_stream & ~enable_reenc
                       & (level_start == '0) & ~status_busy & status_idle & (status_error | ~decision_error);
  assign enable_control = ~rst_n | ~control_quiet;

  // checks
  no_read_in_process : assert property (@(posedge clk) disable iff (!rst_n)
    !take || phase == DRAIN);

  pass_clocks_running : assert property (@(posedge clk) disable iff (!rst_n)
    !(pass_start || pass_busy) || (enable_store && enable_lanes && enable_bank));

  stream_clocks_running : assert property (@(posedge clk) disable iff (!rst_n)
    !(stream_start || stream_busy) || (enable_stream && enable_reenc && enable_bank));

  // a pass never prunes with its own level, nor with level 2 of a 16-QAM frame, whose bits an earlier frame left
  pruning_in_frame : assert property (@(posedge clk) disable iff (!rst_n)
    !(pass_start || pass_busy) || (!pruning[level] && (frame_config.qam64 || !pruning[2])));

  copy_clocks_running : assert property (@(posedge clk) disable iff (!rst_n)
    !(copy_start || copy_busy) || (enable_lanes && enable_bank));

endmodule
