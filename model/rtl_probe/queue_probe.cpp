#include <cstdio>

#include "Vqueue_probe.h"
#include "verilated.h"

static void step(Vqueue_probe& top) {
  top.clk = 1;
  top.eval();
  top.clk = 0;
  top.eval();
}

// reads "N N1 interleaver level pruning end_by_count rate_a rate_b beats entry high low delay" lines, where
// pruning is the pass's set of levels (decision reads when it is not empty), entry 0, 1 or 2 starts the
// level at its pass, its stream or its copy, m_metric_tready repeats high cycles then low cycles (low 0 keeps it
// high), and the decoder offers a beat in every cycle from delay cycles after the first metric beat; prints the
// largest bank queue count in each phase and in each bank, the cycles in which the lanes wait for a bank group,
// the largest share of one bank in a loaded group, and the failed assertions
int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Verilated::threadContextp()->fatalOnError(false);
  Vqueue_probe top;
  int cells, cells_a, interleaver, level, pruning, end_by_count, rate_a, rate_b, beats, entry, high, low, delay;

  while (std::scanf("%d %d %d %d %d %d %d %d %d %d %d %d %d", &cells, &cells_a, &interleaver, &level, &pruning,
                    &end_by_count, &rate_a, &rate_b, &beats, &entry, &high, &low, &delay) == 13) {
    top.cells = cells;
    top.cells_a = cells_a;
    top.interleaver = interleaver;
    top.level = level;
    top.pruning = pruning;
    top.end_by_count = end_by_count;
    top.rate_a = rate_a;
    top.rate_b = rate_b;
    top.beats = beats;
    top.entry = entry;
    top.metric_ready = 1;
    top.decoder_offer = 0;
    top.start = 0;
    top.rst_n = 0;
    top.clk = 0;
    top.eval();
    for (int i = 0; i < 4; i++) step(top);
    top.rst_n = 1;
    top.eval();
    for (int i = 0; i < 4; i++) step(top);

    int errors = Verilated::threadContextp()->errorCount();
    int phase_peak[4] = {0, 0, 0, 0};
    int bank_peak[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    int dry = 0;
    int share = 0;
    long opened = -1;
    long end = -1;
    top.start = 1;
    top.eval();
    step(top);
    top.start = 0;
    for (long cycle = 0; cycle < 400000 && end < 0; cycle++) {
      top.metric_ready = low == 0 || cycle % (high + low) < high;
      top.decoder_offer = opened >= 0 && cycle >= opened + delay;
      top.eval();
      if (top.metric_valid && opened < 0) opened = cycle;
      for (int bank = 0; bank < 8; bank++) {
        int count = (top.counts >> (4 * bank)) & 15;
        if (count > phase_peak[top.busy]) phase_peak[top.busy] = count;
        if (count > bank_peak[bank]) bank_peak[bank] = count;
      }
      dry += top.dry;
      if (top.share > share) share = top.share;
      if (top.phase == 0 && cycle > 2) end = cycle;
      step(top);
    }
    std::printf("peaks %d %d %d %d %d %d %d %d %d %d %d %d %d pass %d copy %d stream %d banks", cells, cells_a,
                interleaver, level, pruning, end_by_count, rate_a, rate_b, beats, entry, high, low, delay,
                phase_peak[1], phase_peak[2], phase_peak[3]);
    for (int bank = 0; bank < 8; bank++) std::printf(" %d", bank_peak[bank]);
    std::printf(" dry %d share %d end %ld errors %d\n", dry, share, end,
                Verilated::threadContextp()->errorCount() - errors);
    std::fflush(stdout);
  }
  top.final();
  return 0;
}
