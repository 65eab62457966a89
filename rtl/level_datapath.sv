module level_datapath
  import drm_demap_pkg::cell_t;
  import drm_demap_pkg::frame_config_t;
  import drm_demap_pkg::level_start_t;
  import level_pkg::*;
#(
  parameter int LANES = drm_demap_pkg::LANES
) (
  input  logic              clk_lanes,
  input  logic              clk_bank,
  input  logic              clk_stream,
  input  logic              clk_reenc,
  input  logic              rst_n,
  input  logic              test_mode,

  input  frame_config_t     frame_config,
  input  logic [1:0]        level,
  input  logic [2:0]        pruning,
  input  logic              end_by_count,
  input  level_start_t      level_start,
  output logic              pass_busy,
  output logic              stream_busy,
  output logic              copy_busy,
  output logic              decision_error,

  input  logic              cells_valid,
  output logic              cells_ready,
  input  cell_t [LANES-1:0] cells_data,
  input  logic [2:0]        cells_count,

  output logic              m_metric_tvalid,
  input  logic              m_metric_tready,
  output logic [63:0]       m_metric_tdata,
  output logic              m_metric_tlast,
  output logic [3:0]        m_metric_tuser,

  input  logic              s_dec_valid,
  output logic              s_dec_ready,
  input  logic [1:0]        s_dec_data,
  input  logic              s_dec_last
);

  localparam int GROUP = 2 * LANES;
  localparam int INDEX_WRITES = index_writes(LANES);

  // configuration of the current level
  logic [1:0] interleaver;
  logic [3:0] rate_a;
  logic [3:0] rate_b;

  assign interleaver = frame_config.interleaver[level];
  assign rate_a = frame_config.rate_a[level];
  assign rate_b = frame_config.rate_b[level];

  // lanes
  logic                    lane_enable;
  logic [GROUP-1:0][2:0]   lane_decisions;
  logic [GROUP-1:0][7:0]   lane_metrics;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    demap_lane u_lane (
      .clk         (clk_lanes),
      .enable      (lane_enable),
      .qam64       (frame_config.qam64),
      .level       (level),
      .pruning     (pruning),
      .cell_data   (cells_data[k]),
      .decisions_i (lane_decisions[2*k]),
      .decisions_q (lane_decisions[2*k+1]),
      .metric_i    (lane_metrics[2*k]),
      .metric_q    (lane_metrics[2*k+1])
    );
  end

  // bit permutation
  logic                          perm_valid;
  logic [GROUP-1:0][2:0]         perm_bank;
  logic [GROUP-1:0][2:0]         perm_rank;
  logic [BANKS-1:0][3:0]         perm_total;
  logic [3:0]                    perm_count;
  logic                          perm_take;
  logic                          address_valid;
  logic                          address_busy;
  logic [BANKS-1:0][INDEX_WRITES-1:0]      address_hit;
  logic [BANKS-1:0][INDEX_WRITES-1:0][9:0] address_index;
  logic [BANKS-1:0][2:0]         address_rank;
  logic [12:0]                   address_position;
  logic                          address_take;

  bit_perm #(
    .LANES (LANES)
  ) u_bit_perm (
    .clk              (clk_lanes),
    .rst_n            (rst_n),
    .start            (level_start.perm_pass || level_start.perm_copy),
    .copy             (level_start.perm_copy),
    .cells            (frame_config.cells),
    .cells_a          (frame_config.cells_a),
    .interleaver      (interleaver),
    .take             (perm_take),
    .valid            (perm_valid),
    .bank             (perm_bank),
    .rank             (perm_rank),
    .total            (perm_total),
    .count            (perm_count),
    .address_take     (address_take),
    .address_valid    (address_valid),
    .address_busy     (address_busy),
    .address_hit      (address_hit),
    .address_index    (address_index),
    .address_rank     (address_rank),
    .address_position (address_position)
  );

  // position banks
  logic [BANKS-1:0]               read_enable;
  logic [BANKS-1:0][8:0]          read_word;
  logic [BANKS-1:0][1:0][11:0]    read_data;
  logic [BANKS-1:0]               write_enable;
  logic [BANKS-1:0][8:0]          write_word;
  half_mask_t [BANKS-1:0][1:0]    write_mask;
  logic [BANKS-1:0][7:0]          write_value;

  pos_bank u_pos_bank (
    .clk          (clk_bank),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .read_enable  (read_enable),
    .read_word    (read_word),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_word   (write_word),
    .write_mask   (write_mask),
    .write_value  (write_value)
  );

  // crossbar
  logic                    stream_read;
  logic [8:0]              stream_word;
  logic                    stream_active;
  bank_write_t [BANKS-1:0] decision_write;
  logic                    reencoder_active;
  logic                    write_room;

  pos_xbar #(
    .LANES (LANES)
  ) u_pos_xbar (
    .clk              (clk_bank),
    .rst_n            (rst_n),
    .level            (level),
    .pruning          (pruning),
    .cells            (frame_config.cells),
    .interleaved      (interleaver != 2'd0),
    .pass_start       (level_start.xbar_pass),
    .stream_start     (level_start.xbar_stream),
    .copy_start       (level_start.xbar_copy),
    .pass_busy        (pass_busy),
    .stream_busy      (stream_busy),
    .copy_busy        (copy_busy),
    .cells_valid      (cells_valid),
    .cells_ready      (cells_ready),
    .cells_count      (cells_count),
    .lane_enable      (lane_enable),
    .lane_decisions   (lane_decisions),
    .lane_metrics     (lane_metrics),
    .perm_valid       (perm_valid),
    .perm_bank        (perm_bank),
    .perm_rank        (perm_rank),
    .perm_total       (perm_total),
    .perm_count       (perm_count),
    .perm_take        (perm_take),
    .address_valid    (address_valid),
    .address_busy     (address_busy),
    .address_hit      (address_hit),
    .address_index    (address_index),
    .address_rank     (address_rank),
    .address_position (address_position),
    .address_take     (address_take),
    .stream_read      (stream_read),
    .stream_word      (stream_word),
    .stream_active    (stream_active),
    .decision_write   (decision_write),
    .reencoder_active (reencoder_active),
    .write_room       (write_room),
    .read_enable      (read_enable),
    .read_word        (read_word),
    .read_data        (read_data),
    .write_enable     (write_enable),
    .write_word       (write_word),
    .write_mask       (write_mask),
    .write_value      (write_value)
  );

  // metrics in code bit order
  metric_stream u_metric_stream (
    .clk             (clk_stream),
    .rst_n           (rst_n),
    .start           (level_start.stream),
    .level           (level),
    .cells           (frame_config.cells),
    .active          (stream_active),
    .read            (stream_read),
    .word            (stream_word),
    .read_data       (read_data),
    .m_metric_tvalid (m_metric_tvalid),
    .m_metric_tready (m_metric_tready),
    .m_metric_tdata  (m_metric_tdata),
    .m_metric_tlast  (m_metric_tlast),
    .m_metric_tuser  (m_metric_tuser)
  );

  // decisions
  reencoder u_reencoder (
    .clk            (clk_reenc),
    .rst_n          (rst_n),
    .start          (level_start.reencoder),
    .cells          (frame_config.cells),
    .cells_a        (frame_config.cells_a),
    .rate_a         (rate_a),
    .rate_b         (rate_b),
    .end_by_count   (end_by_count),
    .stream_open    (m_metric_tvalid),
    .write_room     (write_room),
    .active         (reencoder_active),
    .s_dec_valid    (s_dec_valid),
    .s_dec_ready    (s_dec_ready),
    .s_dec_data     (s_dec_data),
    .s_dec_last     (s_dec_last),
    .decision_error (decision_error),
    .decision_write (decision_write)
  );

endmodule
