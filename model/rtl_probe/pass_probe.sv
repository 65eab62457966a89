module pass_probe
  import drm_demap_pkg::cell_t;
  import drm_demap_pkg::frame_config_t;
  import drm_demap_pkg::level_start_t;
  import level_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [12:0] cells,
  input  logic [12:0] cells_a,
  input  logic [1:0]  interleaver,
  input  logic [1:0]  level,
  output logic        pass_busy,
  output logic        metric_valid,
  output logic [7:0]  position_peak,
  output logic [7:0]  metric_peak,
  output logic [7:0]  index_peak,
  output logic [15:0] dry,
  output logic [15:0] holds,
  output logic [2:0]  decision_peak
);

  // frame_ctrl's sequencing of one pass and the stream after it
  frame_config_t frame_config;
  level_start_t  level_start_next;
  level_start_t  level_start;
  logic          waiting;
  logic          seen_busy;

  always_comb begin
    frame_config = '0;
    frame_config.cells = cells;
    frame_config.cells_a = cells_a;
    frame_config.qam64 = 1'b1;
    frame_config.interleaver[level] = interleaver;
    level_start_next = '0;
    level_start_next.perm_pass = start;
    level_start_next.xbar_pass = start;
    level_start_next.xbar_stream = waiting && seen_busy && !pass_busy;
    level_start_next.stream = level_start_next.xbar_stream;
    level_start_next.reencoder = level_start_next.xbar_stream;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_start <= '0;
      waiting <= 1'b0;
      seen_busy <= 1'b0;
    end else begin
      level_start <= level_start_next;
      if (start) begin
        waiting <= 1'b1;
        seen_busy <= 1'b0;
      end else if (level_start_next.xbar_stream) begin
        waiting <= 1'b0;
      end
      if (pass_busy) begin
        seen_busy <= 1'b1;
      end
    end
  end

  // store and level datapath
  cell_t [LANES-1:0] cells_data;
  logic              cells_valid;
  logic              cells_ready;
  logic [2:0]        cells_count;
  logic              stream_busy;
  logic              copy_busy;
  logic              decision_error;
  logic              s_dec_ready;
  logic [63:0]       metric_data;
  logic              metric_last;
  logic [3:0]        metric_user;

  cell_store #(
    .LANES (LANES)
  ) u_cell_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .write_valid   (1'b0),
    .write_macro   (3'd0),
    .write_address (11'd0),
    .write_half    (1'b0),
    .write_data    ('0),
    .pass_start    (level_start.perm_pass),
    .pass_slot     (3'd0),
    .cells         (cells),
    .cells_valid   (cells_valid),
    .cells_data    (cells_data),
    .cells_count   (cells_count),
    .cells_ready   (cells_ready)
  );

  level_datapath #(
    .LANES (LANES)
  ) u_level (
    .clk_lanes       (clk),
    .clk_bank        (clk),
    .clk_stream      (clk),
    .clk_reenc       (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .frame_config    (frame_config),
    .level           (level),
    .pruning         ((3'd1 << level) - 3'd1),
    .end_by_count    (1'b0),
    .level_start     (level_start),
    .pass_busy       (pass_busy),
    .stream_busy     (stream_busy),
    .copy_busy       (copy_busy),
    .decision_error  (decision_error),
    .cells_valid     (cells_valid),
    .cells_ready     (cells_ready),
    .cells_data      (cells_data),
    .cells_count     (cells_count),
    .m_metric_tvalid (metric_valid),
    .m_metric_tready (1'b1),
    .m_metric_tdata  (metric_data),
    .m_metric_tlast  (metric_last),
    .m_metric_tuser  (metric_user),
    .s_dec_valid     (1'b0),
    .s_dec_ready     (s_dec_ready),
    .s_dec_data      (2'd0),
    .s_dec_last      (1'b0)
  );

  // figures of the pass
  logic [7:0]       metric_next [BANKS];
  logic [7:0]       index_next [BANKS];
  logic [BANKS-1:0] held;
  logic [7:0]       position_next;
  logic             lanes_dry;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign metric_next[b] = 8'(u_level.u_pos_xbar.g_queue[b].metric_next);
    assign index_next[b] = 8'(u_level.u_pos_xbar.g_queue[b].index_next);
    assign held[b] = u_level.u_pos_xbar.g_queue[b].paired && !u_level.u_pos_xbar.g_queue[b].leaving;
  end

  assign position_next = 8'(u_level.u_bit_perm.entries + u_level.u_bit_perm.pushed);
  assign lanes_dry = !u_level.u_pos_xbar.skid_valid && u_level.u_pos_xbar.lane_group && !u_level.u_pos_xbar.perm_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_peak <= '0;
      metric_peak <= '0;
      index_peak <= '0;
      dry <= '0;
      holds <= '0;
      decision_peak <= '0;
    end else if (level_start.perm_pass) begin
      position_peak <= '0;
      metric_peak <= '0;
      index_peak <= '0;
      dry <= '0;
      holds <= '0;
      decision_peak <= '0;
    end else if (pass_busy) begin
      if (u_level.u_pos_xbar.fifo_count > decision_peak) begin
        decision_peak <= u_level.u_pos_xbar.fifo_count;
      end
      if (position_next > position_peak) begin
        position_peak <= position_next;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (metric_next[b] > metric_peak) begin
          metric_peak <= metric_next[b];
        end
        if (index_next[b] > index_peak) begin
          index_peak <= index_next[b];
        end
      end
      dry <= dry + 16'(lanes_dry);
      holds <= holds + 16'($countones(held));
    end
  end

endmodule
