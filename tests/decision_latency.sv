// Bound into the testbench by the assertion build, since the decisions are seen at the ports only through the next
// level's metrics. The code bits that each decoded beat makes come from bits 11:8 of decoded.hex, which only the final
// revision's cases carry, so the other runs check nothing here.
module decision_latency
  import bench_pkg::*;
(
  input logic clk_core,
  input logic rst_core_n,
  input logic s_dec_valid,
  input logic s_dec_ready
);

  localparam int LATENCY = 6;
  localparam int BANKS = 8;
  localparam int QUEUE = 64;

  logic [BANKS-1:0]      decision_write;
  logic [BANKS-1:0]      read_enable;
  logic [BANKS-1:0][8:0] read_word;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign decision_write[bank] = drm_demap_tb.dut.u_level.u_pos_bank.g_bank[bank].write_enable_q &&
                                  (drm_demap_tb.dut.u_level.u_pos_bank.g_bank[bank].write_mask_q[0].decision ||
                                   drm_demap_tb.dut.u_level.u_pos_bank.g_bank[bank].write_mask_q[1].decision);
    assign read_enable[bank] = drm_demap_tb.dut.u_level.u_pos_bank.g_bank[bank].read_enable_q;
    assign read_word[bank] = drm_demap_tb.dut.u_level.u_pos_bank.g_bank[bank].read_word_q;
  end

  longint cycle = 0;
  longint writes = 0;
  longint pass_base = 0;
  int expected = 0;
  logic pass_over = 1'b1;

  // accepted beats whose decisions are still due: accept cycle, code bits of the pass up to and after the beat
  longint accepted_at [QUEUE];
  int bits_before [QUEUE];
  int bits_after [QUEUE];
  logic held [QUEUE];
  int head = 0;
  int tail = 0;

  int checked = 0;
  int beside_read = 0;
  int longest = 0;
  logic reported = 1'b0;

  // decision writes, counted at the macros' own clock
  always @(posedge drm_demap_tb.dut.u_level.u_pos_bank.clk) begin
    writes <= writes + $countones(decision_write);
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n) begin
      head <= 0;
      tail <= 0;
      expected <= 0;
      pass_over <= 1'b1;
    end else if (s_dec_valid && s_dec_ready) begin
      int beat;
      int bits;
      int pass_bits;
      beat = drm_demap_tb.u_decoder.beat;
      bits = int'(drm_demap_tb.u_decoder.decoded[beat][11:8]);
      pass_bits = pass_over ? 0 : expected;
      if (pass_over) pass_base <= writes;
      if (bits > 0) begin
        accepted_at[tail % QUEUE] <= cycle;
        bits_before[tail % QUEUE] <= pass_bits;
        bits_after[tail % QUEUE] <= pass_bits + bits;
        held[tail % QUEUE] <= 1'b0;
        tail <= tail + 1;
      end
      expected <= pass_bits + bits;
      pass_over <= drm_demap_tb.u_decoder.decoded[beat][4];
    end
  end

  // a read of a word that a due decision writes may hold that write, and the bound then does not apply
  function automatic bit read_hits(int first, int last);
    for (int bit_index = first; bit_index < last; bit_index++) begin
      if (read_enable[bit_index % BANKS] && read_word[bit_index % BANKS] == 9'(bit_index / 16)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // judged at the falling edge, once the rising edge's writes and acceptance are counted
  always @(negedge clk_core) begin
    if (rst_core_n) begin
      int written;
      written = int'(writes - pass_base);
      for (int entry = head; entry != tail; entry++) begin
        if (read_hits(bits_before[entry % QUEUE] > BANKS ? bits_before[entry % QUEUE] - BANKS : 0,
                      bits_after[entry % QUEUE]))
          held[entry % QUEUE] = 1'b1;
      end
      while (head != tail && written >= bits_after[head % QUEUE]) begin
        if (int'(cycle - 1 - accepted_at[head % QUEUE]) > longest) longest = int'(cycle - 1 - accepted_at[head % QUEUE]);
        checked++;
        head++;
      end
      if (head != tail && cycle - 1 - accepted_at[head % QUEUE] >= LATENCY) begin
        if (held[head % QUEUE]) begin
          beside_read++;
        end else begin
          decision_in_time: assert (0)
            else $error("decisions of the decoded beat taken at core cycle %0d not in the banks %0d cycles later",
                        accepted_at[head % QUEUE], LATENCY);
        end
        head++;
      end
    end

    if (drm_demap_tb.u_decoder.done && head == tail && !reported && checked > 0) begin
      reported = 1'b1;
      $display("decision latency: %0d decoded beats within %0d cycles, longest %0d, %0d beside a read of their word",
               checked, LATENCY, longest, beside_read);
    end
  end

endmodule

bind drm_demap_tb decision_latency u_decision_latency (.*);
