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

  // final revision on the same inputs
  logic        final_s_cell_tready;
  logic        final_m_metric_tvalid;
  logic [63:0] final_m_metric_tdata;
  logic        final_m_metric_tlast;
  logic [3:0]  final_m_metric_tuser;
  logic        final_s_dec_ready;
  logic        final_status_busy;
  logic        final_status_frame_done;
  logic        final_status_error;
  logic        final_status_idle;
  logic [7:0]  final_scan_out;

  final_drm_demap u_final (
    .clk_core          (clk_core),
    .clk_fe            (clk_fe),
    .rst_core_n        (rst_core_n),
    .rst_fe_n          (rst_fe_n),
    .s_cell_tvalid     (s_cell_tvalid),
    .s_cell_tready     (final_s_cell_tready),
    .s_cell_tdata      (s_cell_tdata),
    .s_cell_tuser      (s_cell_tuser),
    .s_cell_tlast      (s_cell_tlast),
    .m_metric_tvalid   (final_m_metric_tvalid),
    .m_metric_tready   (m_metric_tready),
    .m_metric_tdata    (final_m_metric_tdata),
    .m_metric_tlast    (final_m_metric_tlast),
    .m_metric_tuser    (final_m_metric_tuser),
    .s_dec_valid       (s_dec_valid),
    .s_dec_ready       (final_s_dec_ready),
    .s_dec_data        (s_dec_data),
    .s_dec_last        (s_dec_last),
    .status_busy       (final_status_busy),
    .status_frame_done (final_status_frame_done),
    .status_error      (final_status_error),
    .status_idle       (final_status_idle),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (final_scan_out)
  );

  output_compare u_compare (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .base_outputs  ({s_cell_tready, m_metric_tvalid, m_metric_tdata, m_metric_tlast, m_metric_tuser, s_dec_ready,
                     status_busy, status_frame_done, status_error, status_idle, scan_out}),
    .final_outputs ({final_s_cell_tready, final_m_metric_tvalid, final_m_metric_tdata, final_m_metric_tlast,
                     final_m_metric_tuser, final_s_dec_ready, final_status_busy, final_status_frame_done,
                     final_status_error, final_status_idle, final_scan_out})
  );

endmodule

bind drm_demap lockstep_compare u_lockstep (.*);
