// the copy beside the design and the names of the two in a difference line: the final revision beside the base
// revision unless the build sets them
`ifndef LOCKSTEP_COPY
`define LOCKSTEP_COPY final_drm_demap
`endif
`ifndef LOCKSTEP_FIRST
`define LOCKSTEP_FIRST "base"
`endif
`ifndef LOCKSTEP_SECOND
`define LOCKSTEP_SECOND "final"
`endif

module lockstep_compare (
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

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  input  logic [7:0]  scan_out
);

  // the other copy on the same inputs
  logic        copy_s_cell_tready;
  logic        copy_m_metric_tvalid;
  logic [63:0] copy_m_metric_tdata;
  logic        copy_m_metric_tlast;
  logic [3:0]  copy_m_metric_tuser;
  logic        copy_s_dec_ready;
  logic        copy_status_busy;
  logic        copy_status_frame_done;
  logic        copy_status_error;
  logic        copy_status_idle;
  logic [7:0]  copy_scan_out;

  `LOCKSTEP_COPY u_copy (
    .clk_core          (clk_core),
    .clk_fe            (clk_fe),
    .rst_core_n        (rst_core_n),
    .rst_fe_n          (rst_fe_n),
    .s_cell_tvalid     (s_cell_tvalid),
    .s_cell_tready     (copy_s_cell_tready),
    .s_cell_tdata      (s_cell_tdata),
    .s_cell_tuser      (s_cell_tuser),
    .s_cell_tlast      (s_cell_tlast),
    .m_metric_tvalid   (copy_m_metric_tvalid),
    .m_metric_tready   (m_metric_tready),
    .m_metric_tdata    (copy_m_metric_tdata),
    .m_metric_tlast    (copy_m_metric_tlast),
    .m_metric_tuser    (copy_m_metric_tuser),
    .s_dec_valid       (s_dec_valid),
    .s_dec_ready       (copy_s_dec_ready),
    .s_dec_data        (s_dec_data),
    .s_dec_last        (s_dec_last),
    .status_busy       (copy_status_busy),
    .status_frame_done (copy_status_frame_done),
    .status_error      (copy_status_error),
    .status_idle       (copy_status_idle),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (copy_scan_out)
  );

  output_compare #(
    .FIRST  (`LOCKSTEP_FIRST),
    .SECOND (`LOCKSTEP_SECOND)
  ) u_compare (
    .clk_core       (clk_core),
    .clk_fe         (clk_fe),
    .rst_core_n     (rst_core_n),
    .rst_fe_n       (rst_fe_n),
    .first_outputs  ({s_cell_tready, m_metric_tvalid, m_metric_tdata, m_metric_tlast, m_metric_tuser, s_dec_ready,
                      status_busy, status_frame_done, status_error, status_idle, scan_out}),
    .second_outputs ({copy_s_cell_tready, copy_m_metric_tvalid, copy_m_metric_tdata, copy_m_metric_tlast,
                      copy_m_metric_tuser, copy_s_dec_ready, copy_status_busy, copy_status_frame_done,
                      copy_status_error, copy_status_idle, copy_scan_out})
  );

endmodule

bind drm_demap lockstep_compare u_lockstep (.*);
