// Every output of one copy of the block against another's, for the lockstep runs and the base reference, which
// name the two copies in FIRST and SECOND (base and final unless set).
// The outputs are read at the falling edges, which no register or macro of either revision uses, so that neither
// copy is read part way through the rising edge that drives its outputs.
module output_compare
  import bench_pkg::*;
#(
  parameter string FIRST = "base",
  parameter string SECOND = "final"
) (
  input logic        clk_core,
  input logic        clk_fe,
  input logic        rst_core_n,
  input logic        rst_fe_n,
  input logic [83:0] first_outputs,
  input logic [83:0] second_outputs
);

  // the outputs in the order of the block's port list, from the top bits down
  localparam int PORTS = 11;
  localparam int WIDTHS [PORTS] = '{1, 1, 64, 1, 4, 1, 1, 1, 1, 1, 8};

  string names [PORTS];

  initial begin
    names = '{"s_cell_tready", "m_metric_tvalid", "m_metric_tdata", "m_metric_tlast", "m_metric_tuser", "s_dec_ready",
              "status_busy", "status_frame_done", "status_error", "status_idle", "scan_out"};
  end

  logic core_reset_seen = 1'b0;
  logic fe_reset_seen = 1'b0;
  longint core_cycles = 0;
  longint fe_cycles = 0;
  logic differed = 1'b0;

  always @(negedge rst_core_n) core_reset_seen = 1'b1;
  always @(negedge rst_fe_n) fe_reset_seen = 1'b1;

  task automatic compare(string clock, longint cycle);
    int low;
    logic [83:0] mask;
    if (differed) return;
    low = 84;
    for (int k = 0; k < PORTS; k++) begin
      low -= WIDTHS[k];
      mask = ~({84{1'b1}} << WIDTHS[k]);
      if (((first_outputs >> low) & mask) !== ((second_outputs >> low) & mask)) begin
        differed = 1'b1;
        $display("LOCKSTEP DIFF at %0.3f ns, %s cycle %0d: %s %s %0h %s %0h", $realtime, clock, cycle, names[k],
                 FIRST, 64'((first_outputs >> low) & mask), SECOND, 64'((second_outputs >> low) & mask));
        fail($sformatf("lockstep: %s differs in %s cycle %0d", names[k], clock, cycle));
        return;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (core_reset_seen && fe_reset_seen) begin
      core_cycles++;
      compare("clk_core", core_cycles);
    end
  end

  always @(negedge clk_fe) begin
    if (core_reset_seen && fe_reset_seen) begin
      fe_cycles++;
      compare("clk_fe", fe_cycles);
    end
  end

  // a run that compared no cycle of a clock has not checked the rule; the count is printed only on request, since
  // a bench run must end on BENCH PASS
  final begin
    if ($test$plusargs("lockstep_counts"))
      $display("LOCKSTEP compared %0d clk_core cycles and %0d clk_fe cycles", core_cycles, fe_cycles);
    if (core_cycles == 0 || fe_cycles == 0)
      $display("BENCH FAIL: lockstep compared %0d clk_core and %0d clk_fe cycles", core_cycles, fe_cycles);
  end

endmodule
