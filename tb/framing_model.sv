module framing_model
  import bench_pkg::*;
(
  input  logic        clk,
  input  logic        armed,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,
  input  logic        s_cell_tvalid,
  input  logic        s_cell_tready,
  input  logic [31:0] s_cell_tdata,
  input  logic        s_cell_tuser,
  input  logic        s_cell_tlast,
  output logic        expected_error,
  output int          clear_count,
  output int          dropped_count,
  output int          event_count,
  output logic [EVENTS-1:0] event_clear
);

  typedef enum logic [1:0] {
    EXPECT_PACKET,
    IN_PACKET,
    IN_FRAME
  } state_t;

  state_t state;
  logic discarding;
  int next_index;
  int cells;
  int cell_count;
  logic [19:0] payload [5];

  function automatic bit packet_valid();
    int frame_cells;
    int cells_a;
    frame_cells = int'(payload[0][12:0]);
    cells_a = int'(payload[1][12:0]);
    if (frame_cells < 64 || frame_cells > 4096) return 1'b0;
    if (cells_a != 0 && (cells_a < 32 || cells_a > frame_cells - 32)) return 1'b0;
    for (int level = 0; level < (payload[0][13] ? 3 : 2); level++) begin
      if (payload[2 + level][3:0] > 4'd12 || payload[2 + level][7:4] > 4'd12) return 1'b0;
      if (payload[2 + level][9:8] == 2'd3) return 1'b0;
    end
    return 1'b1;
  endfunction

  // drops and clears in the order of the accepted beats, which is the order in which the core reads them
  task automatic log_event(bit clear);
    event_clear[event_count % EVENTS] <= clear;
    event_count <= event_count + 1;
  endtask

  task automatic drop();
    expected_error <= 1'b1;
    dropped_count <= dropped_count + 1;
    log_event(1'b0);
  endtask

  initial begin
    state = EXPECT_PACKET;
    discarding = 1'b0;
    next_index = 0;
    cells = 0;
    cell_count = 0;
    expected_error = 1'b0;
    clear_count = 0;
    dropped_count = 0;
    event_count = 0;
    event_clear = '0;
    for (int beat = 0; beat < 5; beat++) payload[beat] = '0;
  end

  always @(posedge clk) begin
    // after rst_core_n, beats up to the first one with index 0 are discarded without an error
    if (!rst_core_n) discarding = 1'b1;

    if (!armed || !rst_core_n) begin
      state = EXPECT_PACKET;
      expected_error <= 1'b0;
    end else if (!rst_fe_n) begin
      state = EXPECT_PACKET;
      expected_error <= 1'b1;
    end else if (s_cell_tvalid && s_cell_tready) begin
      if (s_cell_tuser) begin
        int index;
        index = int'(s_cell_tdata[22:20]);
        if (index == 0) begin
          if (state != EXPECT_PACKET) drop();
          discarding = 1'b0;
          payload[0] = s_cell_tdata[19:0];
          next_index = 1;
          state = IN_PACKET;
        end else if (discarding) begin
          state = EXPECT_PACKET;
        end else if (state == IN_PACKET && index == next_index) begin
          payload[index] = s_cell_tdata[19:0];
          next_index = next_index + 1;
          if (index == 4) begin
            if (!packet_valid()) begin
              drop();
              state = EXPECT_PACKET;
            end else begin
              if (payload[1][13]) begin
                expected_error <= 1'b0;
                clear_count <= clear_count + 1;
                log_event(1'b1);
              end
              cells = int'(payload[0][12:0]);
              cell_count = 0;
              state = IN_FRAME;
            end
          end
        end else begin
          drop();
          state = EXPECT_PACKET;
        end
      end else begin
        if (discarding) begin
          state = EXPECT_PACKET;
        end else if (state != IN_FRAME) begin
          drop();
          state = EXPECT_PACKET;
        end else if (cell_count + 1 < cells) begin
          cell_count = cell_count + 1;
          if (s_cell_tlast) begin
            drop();
            state = EXPECT_PACKET;
          end
        end else begin
          if (!s_cell_tlast) drop();
          state = EXPECT_PACKET;
        end
      end
    end
  end

endmodule
