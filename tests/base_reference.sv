// The base revision as a cycle-exact reference beside the design under the main testbench.
//
// The specification's chapter on the final revision requires that with I = 0 in every packet the final revision
// behaves as the base revision cycle for cycle at every output in functional mode. This module is bound into the
// testbench, drives a copy of the base revision's rtl (its modules and packages renamed base_*, written by
// make base-reference) from the testbench's own input signals, and compares every output of the design with the
// copy's in every cycle of both clocks, from the first reset of both domains, whether or not a valid is high.
// It serves only runs whose cases hold I = 0 in every packet; signoff/drm_demap.toml lists them as an extra bench.
module base_reference
  import bench_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,

  input  logic        s_cell_tvalid,
  input  logic        s_cell_tready,
  input  logic [31:0] s_cell_tdata,
  input  logic        s_cell_tuser,
  input  logic        s_cell_tlast,

  input  logic        m_metric_tvalid,
  input  logic        m_metric_tready,
  input  logic [63:0] m_metric_tdata,
  input  logic        m_metric_tlast,
  input  logic [3:0]  m_metric_tuser,

  input  logic        s_dec_valid,
  input  logic        s_dec_ready,
  input  logic [1:0]  s_dec_data,
  input  logic        s_dec_last,

  input  logic        status_busy,
  input  logic        status_frame_done,
  input  logic        status_error,
  input  logic        status_idle,

  input  logic [7:0]  scan_out
);

  // the base revision on the design's inputs, in functional mode as the testbench drives the design
  logic        base_s_cell_tready;
  logic        base_m_metric_tvalid;
  logic [63:0] base_m_metric_tdata;
  logic        base_m_metric_tlast;
  logic [3:0]  base_m_metric_tuser;
  logic        base_s_dec_ready;
  logic        base_status_busy;
  logic        base_status_frame_done;
  logic        base_status_error;
  logic        base_status_idle;
  logic [7:0]  base_scan_out;

  base_drm_demap u_base (
    .clk_core          (clk_core),
    .clk_fe            (clk_fe),
    .rst_core_n        (rst_core_n),
    .rst_fe_n          (rst_fe_n),
    .s_cell_tvalid     (s_cell_tvalid),
    .s_cell_tready     (base_s_cell_tready),
    .s_cell_tdata      (s_cell_tdata),
    .s_cell_tuser      (s_cell_tuser),
    .s_cell_tlast      (s_cell_tlast),
    .m_metric_tvalid   (base_m_metric_tvalid),
    .m_metric_tready   (m_metric_tready),
    .m_metric_tdata    (base_m_metric_tdata),
    .m_metric_tlast    (base_m_metric_tlast),
    .m_metric_tuser    (base_m_metric_tuser),
    .s_dec_valid       (s_dec_valid),
    .s_dec_ready       (base_s_dec_ready),
    .s_dec_data        (s_dec_data),
    .s_dec_last        (s_dec_last),
    .status_busy       (base_status_busy),
    .status_frame_done (base_status_frame_done),
    .status_error      (base_status_error),
    .status_idle       (base_status_idle),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'h00),
    .scan_out          (base_scan_out)
  );

  localparam int PORTS = 11;

  string       names [PORTS];
  logic [63:0] design_value [PORTS];
  logic [63:0] base_value [PORTS];

  initial begin
    names = '{"s_cell_tready", "m_metric_tvalid", "m_metric_tdata", "m_metric_tlast", "m_metric_tuser", "s_dec_ready",
              "status_busy", "status_frame_done", "status_error", "status_idle", "scan_out"};
  end

  assign design_value[0] = 64'(s_cell_tready);
  assign design_value[1] = 64'(m_metric_tvalid);
  assign design_value[2] = m_metric_tdata;
  assign design_value[3] = 64'(m_metric_tlast);
  assign design_value[4] = 64'(m_metric_tuser);
  assign design_value[5] = 64'(s_dec_ready);
  assign design_value[6] = 64'(status_busy);
  assign design_value[7] = 64'(status_frame_done);
  assign design_value[8] = 64'(status_error);
  assign design_value[9] = 64'(status_idle);
  assign design_value[10] = 64'(scan_out);

  assign base_value[0] = 64'(base_s_cell_tready);
  assign base_value[1] = 64'(base_m_metric_tvalid);
  assign base_value[2] = base_m_metric_tdata;
  assign base_value[3] = 64'(base_m_metric_tlast);
  assign base_value[4] = 64'(base_m_metric_tuser);
  assign base_value[5] = 64'(base_s_dec_ready);
  assign base_value[6] = 64'(base_status_busy);
  assign base_value[7] = 64'(base_status_frame_done);
  assign base_value[8] = 64'(base_status_error);
  assign base_value[9] = 64'(base_status_idle);
  assign base_value[10] = 64'(base_scan_out);

  // the outputs are read at the falling edges, which no register or macro of either revision uses, so that neither
  // copy is read part way through the rising edge that drives its outputs
  logic core_reset_seen = 1'b0;
  logic fe_reset_seen = 1'b0;
  longint core_cycles = 0;
  longint fe_cycles = 0;
  logic differed = 1'b0;

  always @(negedge rst_core_n) core_reset_seen = 1'b1;
  always @(negedge rst_fe_n) fe_reset_seen = 1'b1;

  task automatic compare(string clock, longint cycle);
    if (differed) return;
    for (int k = 0; k < PORTS; k++) begin
      if (base_value[k] !== design_value[k]) begin
        differed = 1'b1;
        fail($sformatf("base reference: %s differs in %s cycle %0d, base %0h, design %0h", names[k], clock, cycle,
                       base_value[k], design_value[k]));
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

  // a run that compared nothing in either clock has not checked the rule
  final begin
    if (core_cycles == 0 || fe_cycles == 0)
      $display("BENCH FAIL: base reference compared %0d clk_core and %0d clk_fe cycles", core_cycles, fe_cycles);
  end

endmodule

bind drm_demap_tb base_reference u_base_reference (.*);
