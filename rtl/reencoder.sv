module reencoder
  import level_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic [12:0]             cells,
  input  logic [12:0]             cells_a,
  input  logic [3:0]              rate_a,
  input  logic [3:0]              rate_b,
  input  logic                    end_by_count,
  input  logic                    stream_open,
  input  logic                    write_room,
  output logic                    active,

  input  logic                    s_dec_valid,
  output logic                    s_dec_ready,
  input  logic [1:0]              s_dec_data,
  input  logic                    s_dec_last,
  output logic                    decision_error,

  output bank_write_t [BANKS-1:0] decision_write
);

  typedef enum logic [2:0] {
    WAIT,
    INFORMATION,
    FILL,
    TAIL,
    DONE
  } mode_t;

  // puncturing column of a pattern
  typedef struct packed {
    logic [3:0] column;
    logic [2:0] count;
    logic       period_end;
  } puncture_t;

  function automatic logic [2:0] ones(input logic [3:0] column);
    return 3'(column[0]) + 3'(column[1]) + 3'(column[2]) + 3'(column[3]);
  endfunction

  function automatic puncture_t puncture(input logic [3:0] rate, input logic [2:0] phase);
    puncture_t entry;
    entry.column = RATE_COLUMNS[rate][phase];
    entry.count = ones(RATE_COLUMNS[rate][phase]);
    entry.period_end = 4'(phase) + 4'd1 == RATE_RX[rate];
    return entry;
  endfunction

  // level configuration, held from the start of the stream
  logic [3:0]          ry_b;
  puncture_t [7:0]     table_a;
  puncture_t [7:0]     table_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ry_b <= '0;
      table_a <= '0;
      table_b <= '0;
    end else if (start) begin
      ry_b <= RATE_RY[rate_b];
      for (int column = 0; column < 8; column++) begin
        table_a[column] <= puncture(rate_a, 3'(column));
        table_b[column] <= puncture(rate_b, 3'(column));
      end
    end
  end

  logic writing;

  // puncturing position
  // the counters lag one step behind, and the boundary compares are registered from them
  mode_t              mode;
  logic               discard;
  logic [2:0]         phase;
  logic               part_b;
  logic signed [14:0] before_b_lag;
  logic signed [14:0] before_tail_lag;
  logic [13:0]        position_lag;
  logic [3:0]         lag_count;
  logic [5:0]         history;
  logic [1:0]         tail_step;
  logic [3:0]         tail_pattern;

  logic signed [14:0] before_b;
  logic signed [14:0] before_tail;
  logic [13:0]        position;

  assign before_b = before_b_lag - 15'(lag_count);
  assign before_tail = before_tail_lag - 15'(lag_count);
  assign position = position_lag + 14'(lag_count);

  // boundary flags, b_reached[c] = before_b <= c and tail_reached[c] = before_tail < c
  logic [8:0] b_reached_next;
  logic [8:0] tail_reached_next;
  logic       settled_next;
  logic [8:0] b_reached;
  logic [8:0] tail_reached;
  logic       settled;
  logic       fresh;

  for (genvar c = 0; c < 9; c++) begin : g_reached
    assign b_reached_next[c] = before_b <= 15'(c);
    assign tail_reached_next[c] = before_tail < 15'(c);
  end

  // flags taken before a step stay true across it when both counters are far from their boundary or past it
  assign settled_next = (before_b > 15'sd16 || before_b <= 15'sd0) && (before_tail > 15'sd16 || before_tail < 15'sd0);

  // two bits of a beat
  logic        start_0;
  logic        part_b_0;
  logic        tail_0;
  logic [3:0]  column_0;
  logic [2:0]  count_0;
  logic        end_0;
  logic [2:0]  phase_1;
  logic        start_1;
  logic        part_b_1;
  logic        tail_1;
  logic [3:0]  column_1;
  logic [2:0]  count_1;
  logic        end_1;
  logic [2:0]  phase_2;
  logic [3:0]  count_both;
  logic        tail_2;

  // columns at the phase and the one after it, held beside the phase
  puncture_t now_a;
  puncture_t now_b;
  puncture_t after_a;
  puncture_t after_b;
  puncture_t next_a;
  puncture_t next_b;

  assign start_0 = phase == 3'd0;
  assign part_b_0 = start_0 ? b_reached[0] : part_b;
  assign tail_0 = start_0 && b_reached[0] && tail_reached[0];
  assign column_0 = tail_0 ? 4'd0 : part_b_0 ? now_b.column : now_a.column;
  assign count_0 = tail_0 ? 3'd0 : part_b_0 ? now_b.count : now_a.count;
  assign end_0 = part_b_0 ? now_b.period_end : now_a.period_end;
  assign phase_1 = end_0 ? 3'd0 : phase + 3'd1;

  assign next_a = end_0 ? table_a[0] : after_a;
  assign next_b = end_0 ? table_b[0] : after_b;

  assign start_1 = end_0;
  assign part_b_1 = start_1 ? b_reached[4'(count_0)] : part_b_0;
  assign tail_1 = start_1 && b_reached[4'(count_0)] && tail_reached[4'(count_0)];
  assign column_1 = tail_1 ? 4'd0 : part_b_1 ? next_b.column : next_a.column;
  assign count_1 = tail_1 ? 3'd0 : part_b_1 ? next_b.count : next_a.count;
  assign end_1 = part_b_1 ? next_b.period_end : next_a.period_end;
  assign phase_2 = end_1 ? 3'd0 : phase_1 + 3'd1;

  assign count_both = 4'(count_0) + 4'(count_1);
  assign tail_2 = end_1 && b_reached[count_both] && tail_reached[count_both];

  // end of the information bits
  logic complete;
  logic [3:0] step_count;
  logic [2:0] step_phase;
  logic [3:0] tail_start;

  assign complete = tail_1 || tail_2;
  assign step_count = tail_1 ? 4'(count_0) : count_both;
  assign step_phase = tail_1 ? phase_1 : phase_2;
  assign tail_start = 4'(before_tail) - step_count + ry_b;

  logic accept;
  logic step;
  logic [1:0] step_bits;

  assign accept = s_dec_valid && s_dec_ready;

  always_comb begin
    step = 1'b0;
    step_bits = 2'b00;
    case (mode)
      INFORMATION: begin
        step = accept && !discard;
        step_bits = s_dec_data;
      end
      FILL: begin
        step = write_room && (fresh || settled);
      end
      default: begin
        step = 1'b0;
      end
    endcase
  end

  // tail bits
  logic       tail_go;
  logic [3:0] tail_column_0;
  logic [3:0] tail_column_1;

  assign tail_go = mode == TAIL && write_room;
  assign tail_column_0 = TAIL_COLUMNS[tail_pattern][{tail_step, 1'b0}];
  assign tail_column_1 = TAIL_COLUMNS[tail_pattern][{tail_step, 1'b1}];

  // next state
  mode_t mode_next;
  logic  discard_next;
  logic  error_next;

  always_comb begin
    mode_next = mode;
    discard_next = discard;
    error_next = 1'b0;

    if (discard && accept && s_dec_last) begin
      discard_next = 1'b0;
    end

    case (mode)
      WAIT: begin
        if (stream_open) begin
          mode_next = INFORMATION;
        end
      end
      INFORMATION: begin
        if (step) begin
          if (complete) begin
            mode_next = TAIL;
            if (!s_dec_last) begin
              discard_next = !end_by_count;
              error_next = 1'b1;
            end
          end else if (s_dec_last) begin
            mode_next = FILL;
            error_next = 1'b1;
          end
        end
      end
      FILL: begin
        if (step && complete) begin
          mode_next = TAIL;
        end
      end
      TAIL: begin
        if (tail_go && tail_step == 2'd2) begin
          mode_next = DONE;
        end
      end
      default: begin
        mode_next = mode;
      end
    endcase
  end

  // plan register
  logic        plan_valid;
  logic [1:0]  plan_bits;
  logic [3:0]  plan_column_0;
  logic [3:0]  plan_column_1;
  logic [12:0] plan_position;
  logic [5:0]  plan_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      mode <= WAIT;
      discard <= 1'b0;
      s_dec_ready <= 1'b0;
      decision_error <= 1'b0;
      phase <= '0;
      now_a <= '0;
      now_b <= '0;
      after_a <= '0;
      after_b <= '0;
      part_b <= 1'b0;
      before_b_lag <= '0;
      before_tail_lag <= '0;
      position_lag <= '0;
      lag_count <= '0;
      b_reached <= '0;
      tail_reached <= '0;
      settled <= 1'b0;
      fresh <= 1'b0;
      history <= '0;
      tail_step <= '0;
      tail_pattern <= '0;
      plan_valid <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      mode <= WAIT;
      discard <= 1'b0;
      s_dec_ready <= 1'b0;
      decision_error <= 1'b0;
      phase <= '0;
      now_a <= puncture(rate_a, 3'd0);
      now_b <= puncture(rate_b, 3'd0);
      after_a <= puncture(rate_a, 3'd1);
      after_b <= puncture(rate_b, 3'd1);
      part_b <= 1'b0;
      before_b_lag <= 15'({cells_a, 1'b0});
      before_tail_lag <= 15'({cells, 1'b0}) - 15'd12 - 15'(RATE_RY[rate_b]);
      position_lag <= '0;
      lag_count <= '0;
      b_reached <= '0;
      tail_reached <= '0;
      settled <= 1'b0;
      fresh <= 1'b0;
      history <= '0;
      tail_step <= '0;
      tail_pattern <= '0;
      plan_valid <= 1'b0;
    end else begin
      mode <= mode_next;
      discard <= discard_next;
      decision_error <= error_next;
      plan_valid <= step || tail_go;

      // a step leaves the flags a cycle old, so a beat waits a cycle near a boundary
      s_dec_ready <= (mode_next == INFORMATION && !discard_next && write_room && (!step || settled_next))
                   || discard_next;

      before_b_lag <= before_b;
      before_tail_lag <= before_tail;
      position_lag <= position;
      lag_count <= '0;
      b_reached <= b_reached_next;
      tail_reached <= tail_reached_next;
      settled <= settled_next;
      fresh <= !step;

      if (step) begin
        phase <= step_phase;
        now_a <= table_a[step_phase];
        now_b <= table_b[step_phase];
        after_a <= table_a[step_phase + 3'd1];
        after_b <= table_b[step_phase + 3'd1];
        part_b <= part_b_1;
        lag_count <= step_count;
        history <= tail_1 ? {step_bits[0], history[5:1]} : {step_bits[1], step_bits[0], history[5:2]};
        if (complete) begin
          tail_pattern <= tail_start;
        end
      end

      if (tail_go) begin
        tail_step <= tail_step + 2'd1;
        lag_count <= 4'(ones(tail_column_0)) + 4'(ones(tail_column_1));
        history <= {2'b00, history[5:2]};
      end

      if (mode == DONE && !discard && !plan_valid && !writing) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    plan_bits <= step ? step_bits : 2'b00;
    plan_column_0 <= tail_go ? tail_column_0 : column_0;
    plan_column_1 <= tail_go ? tail_column_1 : column_1;
    plan_position <= position[12:0];
    plan_history <= history;
  end

  boundary_flags: assert property (@(posedge clk) disable iff (!rst_n) !step || fresh || settled);

  // mother code outputs
  logic [3:0] mother_0;
  logic [3:0] mother_1;
  logic [7:0] code;
  logic [3:0] kept;

  for (genvar k = 0; k < 4; k++) begin : g_mother
    assign mother_0[k] = ^(GENERATORS[k] & {plan_bits[0], plan_history});
    assign mother_1[k] = ^(GENERATORS[k] & {plan_bits[1], plan_bits[0], plan_history[5:1]});
  end

  always_comb begin
    code = '0;
    kept = '0;
    for (int k = 0; k < 4; k++) begin
      if (plan_column_0[k]) begin
        code[kept[2:0]] = mother_0[k];
        kept = kept + 4'd1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (plan_column_1[k]) begin
        code[kept[2:0]] = mother_1[k];
        kept = kept + 4'd1;
      end
    end
  end

  // decision writes by bank
  bank_write_t [BANKS-1:0] write_next;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_write
    logic [2:0] offset;
    logic       wraps;

    assign offset = 3'(bank) - plan_position[2:0];
    assign wraps = 4'(plan_position[2:0]) + 4'(offset) > 4'd7;
    assign write_next[bank].valid = plan_valid && 4'(offset) < kept;
    assign write_next[bank].index = plan_position[12:3] + 10'(wraps);
    assign write_next[bank].value = {7'd0, code[offset]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_write <= '0;
    end else begin
      decision_write <= write_next;
    end
  end

  always_comb begin
    writing = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      writing = writing || decision_write[bank].valid;
    end
  end

endmodule
