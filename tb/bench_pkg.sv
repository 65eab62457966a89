`ifndef CASE_ROOT
`define CASE_ROOT "tests/cases"
`endif

package bench_pkg;

  localparam real FE_PERIOD_NS = 40.690;
  localparam real RESET_NS = 8 * FE_PERIOD_NS;
  localparam int IDLE_GAP_CYCLES = 2400;

  // framing events kept for the status_error check, and the words that the cell FIFO holds
  localparam int EVENTS = 1024;
  localparam int FIFO_WORDS = 256;

  int failures = 0;
  int max_failures = 1;

  function automatic string test_name();
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    return name;
  endfunction

  function automatic int unsigned seed();
    int unsigned value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    return value;
  endfunction

  function automatic string case_file(string file);
    return $sformatf("%s/%s/%s", `CASE_ROOT, test_name(), file);
  endfunction

  // the specification's limit on a pass and its bound between passes, for the built lane count
  localparam int PASS_OVERHEAD = 126;
  localparam int DECISION_DRAIN = 32;
  localparam int COPY_MARGIN = 64;

  function automatic int pass_limit(int cells);
    return (cells + drm_demap_pkg::LANES - 1) / drm_demap_pkg::LANES + PASS_OVERHEAD;
  endfunction

  function automatic int part_sets(int positions);
    int span;
    span = 1;
    while (span < positions) span = span * 2;
    return (span + 5 * drm_demap_pkg::LANES - 1) / (5 * drm_demap_pkg::LANES);
  endfunction

  // copy loads of a level with a bit interleaver, W K
  function automatic int copy_loads(int cells, int cells_a);
    int sets;
    sets = (cells_a == 0) ? part_sets(2 * cells) : part_sets(2 * cells_a) + part_sets(2 * (cells - cells_a));
    return ((drm_demap_pkg::LANES == 2) ? 2 : 3) * sets;
  endfunction

  function automatic int pass_gap_limit(int cells, int cells_a, bit interleaved);
    return pass_limit(cells) + DECISION_DRAIN + (interleaved ? copy_loads(cells, cells_a) + COPY_MARGIN : 0);
  endfunction

  // set by the testbench in a run that turns to back-pressure part way
  bit late_backpressure = 1'b0;

  function automatic bit heavy_traffic();
    return test_name() == "backpressure" || late_backpressure;
  endfunction

  // m_metric_tready four cycles high and three low, and a decoder that answers every level from its first beat
  // without gaps, so that decision writes catch up with the stream's reads of their own words
  function automatic bit paced_traffic();
    return test_name() == "noisy";
  endfunction

  function automatic int unsigned next_random(int unsigned state);
    int unsigned x;
    x = (state == 0) ? 32'h9e3779b9 : state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= max_failures) $finish;
  endfunction

endpackage
