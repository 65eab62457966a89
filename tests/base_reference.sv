// The specification (Final revision, Field at zero) requires the final revision to behave as the base revision cycle
// for cycle at every output while every packet holds I = 0. The extra bench of signoff/drm_demap.toml binds this into
// the testbench on the runs whose cases hold I = 0, with the base revision's rtl renamed base_* (make base-reference).
module base_reference (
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

  output_compare u_compare (
    .clk_core       (clk_core),
    .clk_fe         (clk_fe),
    .rst_core_n     (rst_core_n),
    .rst_fe_n       (rst_fe_n),
    .first_outputs  ({base_s_cell_tready, base_m_metric_tvalid, base_m_metric_tdata, base_m_metric_tlast,
                      base_m_metric_tuser, base_s_dec_ready, base_status_busy, base_status_frame_done,
                      base_status_error, base_status_idle, base_scan_out}),
    .second_outputs ({s_cell_tready, m_metric_tvalid, m_metric_tdata, m_metric_tlast, m_metric_tuser, s_dec_ready,
                      status_busy, status_frame_done, status_error, status_idle, scan_out})
  );

endmodule

bind drm_demap_tb base_reference u_base_reference (.*);
