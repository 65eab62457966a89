module queue_probe
  import drm_demap_pkg::cell_t;
  import drm_demap_pkg::frame_config_t;
  import drm_demap_pkg::level_start_t;
  import level_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [1:0]      entry,
  input  logic [12:0]     cells,
  input  logic [12:0]     cells_a,
  input  logic [1:0]      interleaver,
  input  logic [3:0]      rate_a,
  input  logic [3:0]      rate_b,
  input  logic [1:0]      level,
  input  logic [2:0]      pruning,
  input  logic            end_by_count,
  input  logic [15:0]     beats,
  input  logic            metric_ready,
  input  logic            decoder_offer,
  output logic [2:0]      phase,
  output logic            metric_valid,
  output logic [1:0]      busy,
  output logic [7:0][3:0] counts,
  output logic            dry,
  output logic [3:0]      share
);

  // frame_ctrl's sequencing of one level, entered at the pass, the stream or the copy
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PASS_START = 3'd1;
  localparam logic [2:0] PASS_WAIT = 3'd2;
  localparam logic [2:0] STREAM_START = 3'd3;
  localparam logic [2:0] STREAM_WAIT = 3'd4;
  localparam logic [2:0] COPY_START = 3'd5;
  localparam logic [2:0] COPY_WAIT = 3'd6;

  logic pass_busy;
  logic stream_busy;
  logic copy_busy;
  logic [2:0] phase_next;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (start) begin
          phase_next = entry == 2'd1 ? STREAM_START : entry == 2'd2 ? COPY_START : PASS_START;
        end
      end
      PASS_START: begin
        phase_next = PASS_WAIT;
      end
      PASS_WAIT: begin
        if (!pass_busy) begin
          phase_next = STREAM_START;
        end
      end
      STREAM_START: begin
        phase_next = STREAM_WAIT;
      end
      STREAM_WAIT: begin
        if (!stream_busy) begin
          phase_next = (interleaver != 2'd0) ? COPY_START : IDLE;
        end
      end
      COPY_START: begin
        phase_next = COPY_WAIT;
      end
      default: begin
        if (!copy_busy) begin
          phase_next = IDLE;
        end
      end
    endcase
  end

  level_start_t level_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      level_start <= '0;
    end else begin
      phase <= phase_next;
      level_start.perm_pass <= phase_next == PASS_START;
      level_start.xbar_pass <= phase_next == PASS_START;
      level_start.perm_copy <= phase_next == COPY_START;
      level_start.xbar_copy <= phase_next == COPY_START;
      level_start.xbar_stream <= phase_next == STREAM_START;
      level_start.stream <= phase_next == STREAM_START;
      level_start.reencoder <= phase_next == STREAM_START;
    end
  end

  frame_config_t frame_config;

  always_comb begin
    frame_config = '0;
    frame_config.cells = cells;
    frame_config.cells_a = cells_a;
    frame_config.qam64 = 1'b1;
    frame_config.interleaver[level] = interleaver;
    frame_config.rate_a[level] = rate_a;
    frame_config.rate_b[level] = rate_b;
  end

  // a decoder that offers a beat where the driver asks, from the level's first metric beat
  logic [15:0] sent;
  logic        opened;
  logic        dec_valid;
  logic        dec_ready;

  assign dec_valid = decoder_offer && opened && sent < beats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent <= '0;
      opened <= 1'b0;
    end else if (level_start.reencoder) begin
      sent <= '0;
      opened <= 1'b0;
    end else begin
      if (metric_valid) begin
        opened <= 1'b1;
      end
      if (dec_valid && dec_ready) begin
        sent <= sent + 1'b1;
      end
    end
  end

  cell_t [LANES-1:0] cells_data;
  logic              cells_valid;
  logic              cells_ready;
  logic [2:0]        cells_count;
  logic [63:0]       metric_data;
  logic              metric_last;
  logic [3:0]        metric_user;
  logic              decision_error;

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
    .pruning         (pruning),
    .end_by_count    (end_by_count),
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
    .m_metric_tready (metric_ready),
    .m_metric_tdata  (metric_data),
    .m_metric_tlast  (metric_last),
    .m_metric_tuser  (metric_user),
    .s_dec_valid     (dec_valid),
    .s_dec_ready     (dec_ready),
    .s_dec_data      (2'd0),
    .s_dec_last      (sent == beats - 1'b1)
  );

  // bank queue counts, lanes waiting for a bank group, and a loaded group's largest bank share
  assign busy = pass_busy ? 2'd1 : copy_busy ? 2'd2 : stream_busy ? 2'd3 : 2'd0;
  assign dry = u_level.u_pos_xbar.pass_busy && !u_level.u_pos_xbar.skid_valid && u_level.u_pos_xbar.lane_group
               && !u_level.u_pos_xbar.perm_valid;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_count
    assign counts[bank] = 4'(u_level.u_pos_xbar.g_queue[bank].metric_count);
  end

  always_comb begin
    share = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (u_level.u_bit_perm.load && u_level.u_bit_perm.row_total[bank] > share) begin
        share = u_level.u_bit_perm.row_total[bank];
      end
    end
  end

endmodule
