module cell_source
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        s_cell_tready,
  output logic        s_cell_tvalid,
  output logic [31:0] s_cell_tdata,
  output logic        s_cell_tuser,
  output logic        s_cell_tlast,
  input  int          release_stop,
  output int          stop_count,
  output int          stop_phase,
  output logic        stop_at_clear,
  output int          phase_count,
  output int          beats_total,
  output int          beats_sent,
  output realtime     first_accept_ns,
  output realtime     last_accept_ns,
  output logic        done
);

  localparam int DEPTH = 262144;
  localparam int PHASES = 256;
  localparam real DRIVE_DELAY_NS = 0.1;

  logic [35:0] beats [DEPTH];
  int phase_start [PHASES + 1];
  int unsigned random_state;
  int gap_percent;
  int gap_longest;
  logic accepted;
  realtime accept_edge_ns;

  always @(posedge clk) begin
    accepted <= s_cell_tvalid && s_cell_tready;
    if (s_cell_tvalid && s_cell_tready) accept_edge_ns <= $realtime;
  end

  function automatic int unsigned draw(int unsigned range);
    random_state = next_random(random_state);
    return (range == 0) ? 0 : random_state % range;
  endfunction

  function automatic bit is_config(int index, int beat_index);
    return beats[index][32] && beats[index][22:20] == 3'(beat_index);
  endfunction

  function automatic bit clear_packet_at(int index);
    return index + 1 < beats_total && is_config(index, 0) && is_config(index + 1, 1) && beats[index + 1][13];
  endfunction

  task automatic present(int index);
    s_cell_tvalid = 1'b1;
    s_cell_tdata  = beats[index][31:0];
    s_cell_tuser  = beats[index][32];
    s_cell_tlast  = beats[index][33];
  endtask

  // pins change a little after the edge, and the handshake is read from the edge itself
  task automatic next_edge();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic wait_accept();
    do next_edge(); while (!accepted);
    beats_sent++;
    if (beats_sent == 1) first_accept_ns = accept_edge_ns;
    last_accept_ns = accept_edge_ns;
    s_cell_tvalid = 1'b0;
  endtask

  task automatic stop_here(int phase, bit at_clear);
    stop_phase = phase;
    stop_at_clear = at_clear;
    stop_count++;
    wait (release_stop >= stop_count);
  endtask

  initial begin
    s_cell_tvalid = 1'b0;
    s_cell_tdata = '0;
    s_cell_tuser = 1'b0;
    s_cell_tlast = 1'b0;
    stop_count = 0;
    stop_phase = 0;
    stop_at_clear = 1'b0;
    beats_sent = 0;
    first_accept_ns = 0.0;
    last_accept_ns = 0.0;
    accepted = 1'b0;
    accept_edge_ns = 0.0;
    done = 1'b0;
    random_state = seed() * 32'h2545f491 + 1;

    // traffic shape
    gap_percent = heavy_traffic() ? 35 : 8;
    gap_longest = heavy_traffic() ? 12 : 3;
    if (test_name() == "workload") gap_percent = 0;

    // phases, numbered from 0
    for (int index = 0; index < DEPTH; index++) beats[index] = '0;
    $readmemh(case_file("input.hex"), beats);
    beats_total = -1;
    phase_count = 1;
    phase_start[0] = 0;
    for (int index = 0; index < DEPTH; index++) begin
      if (beats[index][35]) begin
        beats_total = index;
        break;
      end
      if (index > 0 && beats[index][34] && phase_count < PHASES) begin
        phase_start[phase_count] = index;
        phase_count++;
      end
    end
    if (beats_total < 0) fail({"no sentinel in ", case_file("input.hex")});
    phase_start[phase_count] = beats_total;

    // random pins until the first reset
    while (test_name() == "reset_both" && release_stop < -1) begin
      next_edge();
      s_cell_tvalid = 1'(draw(2));
      s_cell_tdata  = 32'(draw(32'hffffffff));
      s_cell_tuser  = 1'(draw(2));
      s_cell_tlast  = 1'(draw(2));
    end
    s_cell_tvalid = 1'b0;

    // the first phase starts on the release after the first reset
    wait (release_stop >= 0);
    for (int phase = 0; phase < phase_count; phase++) begin
      for (int index = phase_start[phase]; index < phase_start[phase + 1]; index++) begin
        bit at_phase;
        bit at_clear;
        at_phase = index > 0 && index == phase_start[phase];
        at_clear = test_name() == "framing" && clear_packet_at(index);
        if (at_phase || at_clear) begin
          stop_here(phase, at_clear && !at_phase);
        end else if (index > 0) begin
          int gap;
          if (test_name() == "idle" && phase == 0) gap = IDLE_GAP_CYCLES;
          else if (test_name() == "iteration" && phase == 0) gap = 0;
          else gap = (draw(100) < gap_percent) ? 1 + draw(gap_longest) : 0;
          repeat (gap) next_edge();
        end

        // a beat after a stop goes out at once, even mid-cycle
        present(index);
        wait_accept();
      end
    end
    done = 1'b1;
  end

endmodule
