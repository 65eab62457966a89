module drm_demap
  import drm_demap_pkg::cell_t;
  import drm_demap_pkg::frame_config_t;
  import drm_demap_pkg::level_start_t;
#(
  parameter int LANES = drm_demap_pkg::LANES
) (
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,

  input  logic        s_cell_tvalid,
  output logic        s_cell_tready,
  input  logic [31:0] s_cell_tdata,
  input  logic        s_cell_tuser,
  input  logic        s_cell_tlast,

  output logic        m_metric_tvalid,
  input  logic        m_metric_tready,
  output logic [63:0] m_metric_tdata,
  output logic        m_metric_tlast,
  output logic [3:0]  m_metric_tuser,

  input  logic        s_dec_valid,
  output logic        s_dec_ready,
  input  logic [1:0]  s_dec_data,
  input  logic        s_dec_last,

  output logic        status_busy,
  output logic        status_frame_done,
  output logic        status_error,
  output logic        status_idle,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets

  logic rst_core_sync_n;
  logic rst_fe_sync_n;

  reset_sync u_rst_core (
    .clk        (clk_running),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  reset_sync u_rst_fe (
    .clk        (clk_fe),
    .rst_n      (rst_fe_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_fe_sync_n)
  );

  // root clock gates
  // the running branch passes a gate that is always open, so that its delay matches the other branches
  // without a chain of delay buffers

  logic enable_control;
  logic clk_control;
  logic clk_running;

  clock_gate u_cg_running (
    .clk         (clk_core),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (clk_running)
  );

  clock_gate u_cg_control (
    .clk         (clk_core),
    .enable      (enable_control),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  logic enable_store;
  logic enable_lanes;
  logic enable_bank;
  logic enable_stream;
  logic enable_reenc;
  logic clk_store;
  logic clk_lanes;
  logic clk_bank;
  logic clk_stream;
  logic clk_reenc;

  clock_gate u_cg_store (
    .clk         (clk_core),
    .enable      (enable_store),
    .test_enable (scan_en),
    .gated_clk   (clk_store)
  );

  clock_gate u_cg_lanes (
    .clk         (clk_core),
    .enable      (enable_lanes),
    .test_enable (scan_en),
    .gated_clk   (clk_lanes)
  );

  clock_gate u_cg_bank (
    .clk         (clk_core),
    .enable      (enable_bank),
    .test_enable (scan_en),
    .gated_clk   (clk_bank)
  );

  clock_gate u_cg_stream (
    .clk         (clk_core),
    .enable      (enable_stream),
    .test_enable (scan_en),
    .gated_clk   (clk_stream)
  );

  clock_gate u_cg_reenc (
    .clk         (clk_core),
    .enable      (enable_reenc),
    .test_enable (scan_en),
    .gated_clk   (clk_reenc)
  );

  // cell input

  logic        read_allowed;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word;
  logic        fe_in_reset;
  logic        fifo_empty;

  cell_fifo u_cell_fifo (
    .test_mode     (test_mode),
    .clk_fe        (clk_fe),
    .rst_fe_n      (rst_fe_sync_n),
    .s_cell_tvalid (s_cell_tvalid),
    .s_cell_tready (s_cell_tready),
    .s_cell_tdata  (s_cell_tdata),
    .s_cell_tuser  (s_cell_tuser),
    .s_cell_tlast  (s_cell_tlast),
    .clk_core      (clk_running),
    .rst_core_n    (rst_core_sync_n),
    .rst_core_pin_n(rst_core_n),
    .read_allowed  (read_allowed),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word          (word),
    .fe_in_reset   (fe_in_reset),
    .empty         (fifo_empty)
  );

  // framing and sequencing

  logic          frame_begin;
  logic [12:0]   cells;
  logic [11:0]   mask;
  logic          depth5;
  logic [2:0]    received_slot;
  logic [2:0]    received_count;
  logic          cell_valid;
  logic          cell_ready;
  logic          perm_busy;
  logic [2:0]    pass_slot;
  frame_config_t frame_config;
  logic [1:0]    level;
  logic [2:0]    pruning;
  logic          end_by_count;
  logic          pass_start;
  level_start_t  level_start;
  logic          pass_busy;
  logic          stream_busy;
  logic          copy_busy;
  logic          decision_error;

  frame_ctrl u_frame_ctrl (
    .clk               (clk_control),
    .rst_n             (rst_core_sync_n),
    .word_valid        (word_valid),
    .word_ready        (word_ready),
    .word              (word),
    .fe_in_reset       (fe_in_reset),
    .fifo_empty        (fifo_empty),
    .read_allowed      (read_allowed),
    .frame_begin       (frame_begin),
    .cells             (cells),
    .mask              (mask),
    .depth5            (depth5),
    .received_slot     (received_slot),
    .received_count    (received_count),
    .cell_valid        (cell_valid),
    .cell_ready        (cell_ready),
    .perm_busy         (perm_busy),
    .pass_slot         (pass_slot),
    .frame_config      (frame_config),
    .level             (level),
    .pruning           (pruning),
    .end_by_count      (end_by_count),
    .pass_start        (pass_start),
    .level_start       (level_start),
    .pass_busy         (pass_busy),
    .stream_busy       (stream_busy),
    .copy_busy         (copy_busy),
    .decision_error    (decision_error),
    .enable_control    (enable_control),
    .enable_store      (enable_store),
    .enable_lanes      (enable_lanes),
    .enable_bank       (enable_bank),
    .enable_stream     (enable_stream),
    .enable_reenc      (enable_reenc),
    .status_busy       (status_busy),
    .status_frame_done (status_frame_done),
    .status_error      (status_error),
    .status_idle       (status_idle)
  );

  // cell store

  logic        store_write_valid;
  logic [2:0]  store_write_macro;
  logic [10:0] store_write_address;
  logic        store_write_half;
  cell_t       store_write_data;

  cell_perm u_cell_perm (
    .clk            (clk_control),
    .rst_n          (rst_core_sync_n),
    .frame_begin    (frame_begin),
    .cells          (cells),
    .mask           (mask),
    .depth5         (depth5),
    .received_slot  (received_slot),
    .received_count (received_count),
    .cell_valid     (cell_valid),
    .cell_ready     (cell_ready),
    .cell_word      (word),
    .write_valid    (store_write_valid),
    .write_macro    (store_write_macro),
    .write_address  (store_write_address),
    .write_half     (store_write_half),
    .write_data     (store_write_data),
    .busy           (perm_busy)
  );

  logic                  cells_valid;
  cell_t [LANES-1:0]     cells_data;
  logic [2:0]            cells_count;
  logic                  cells_ready;

  cell_store #(
    .LANES (LANES)
  ) u_cell_store (
    .clk           (clk_store),
    .rst_n         (rst_core_sync_n),
    .test_mode     (test_mode),
    .write_valid   (store_write_valid),
    .write_macro   (store_write_macro),
    .write_address (store_write_address),
    .write_half    (store_write_half),
    .write_data    (store_write_data),
    .pass_start    (pass_start),
    .pass_slot     (pass_slot),
    .cells         (frame_config.cells),
    .cells_valid   (cells_valid),
    .cells_data    (cells_data),
    .cells_count   (cells_count),
    .cells_ready   (cells_ready)
  );

  // level processing

  level_datapath #(
    .LANES (LANES)
  ) u_level (
    .clk_lanes       (clk_lanes),
    .clk_bank        (clk_bank),
    .clk_stream      (clk_stream),
    .clk_reenc       (clk_reenc),
    .rst_n           (rst_core_sync_n),
    .test_mode       (test_mode),
    .frame_config    (frame_config),
    .level           (level),
    .pruning         (pruning),
    .end_by_count    (end_by_count),
    .level_start     (level_start),
    .cells_valid     (cells_valid),
    .cells_data      (cells_data),
    .cells_count     (cells_count),
    .cells_ready     (cells_ready),
    .pass_busy       (pass_busy),
    .stream_busy     (stream_busy),
    .copy_busy       (copy_busy),
    .decision_error  (decision_error),
    .m_metric_tvalid (m_metric_tvalid),
    .m_metric_tready (m_metric_tready),
    .m_metric_tdata  (m_metric_tdata),
    .m_metric_tlast  (m_metric_tlast),
    .m_metric_tuser  (m_metric_tuser),
    .s_dec_valid     (s_dec_valid),
    .s_dec_ready     (s_dec_ready),
    .s_dec_data      (s_dec_data),
    .s_dec_last      (s_dec_last)
  );

  // pass limit
  // the count serves the assertion alone, so synthesis removes it
  logic        pass_waiting;
  logic [12:0] pass_cycles;
  logic [12:0] pass_bound;

  assign pass_bound = 13'((32'(frame_config.cells) + LANES - 1) / LANES + 126);

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      pass_waiting <= 1'b0;
      pass_cycles <= '0;
    end else if (pass_start) begin
      pass_waiting <= 1'b1;
      pass_cycles <= 13'd1;
    end else if (m_metric_tvalid) begin
      pass_waiting <= 1'b0;
    end else if (pass_waiting) begin
      pass_cycles <= pass_cycles + 1'b1;
    end
  end

  pass_limit: assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
    !pass_waiting || pass_cycles <= pass_bound);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
