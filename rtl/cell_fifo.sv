module cell_fifo (
  input  logic        test_mode,

  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic        s_cell_tvalid,
  output logic        s_cell_tready,
  input  logic [31:0] s_cell_tdata,
  input  logic        s_cell_tuser,
  input  logic        s_cell_tlast,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_pin_n,
  input  logic        read_allowed,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word,
  output logic        fe_in_reset,
  output logic        empty
);

  localparam int POINTER_BITS = 9;
  localparam int BUFFER_WORDS = 5;
  localparam logic [31:0] END_MARKER = 32'h0010_0000;

  // reset flags

  logic core_ready_fe;
  logic fe_ready_core;

  // the core's pin reset clears the clk_fe side's flag at once, so that no beat is taken while the core is in
  // reset; the flag is released only through its two stages, after fe_ready_core has risen
  logic core_flag_rst_n;

  assign core_flag_rst_n = rst_fe_n & rst_core_pin_n;

  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_core_flag (
    .clk   (clk_fe),
    .rst_n (core_flag_rst_n),
    .d     (fe_ready_core),
    .q     (core_ready_fe)
  );

  sync_bit #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_fe_flag (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_fe_n),
    .q     (fe_ready_core)
  );

  // pointer crossings

  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_core;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_fe;

  // a flush leaves these chains running, because the far pointer sits at zero for the whole
  // minimum reset length and each chain has settled long before the flag releases the comparison
  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_pointer_sync
    sync_bit #(
      .STAGES      (3),
      .RESET_VALUE (1'b0)
    ) u_write_sync (
      .clk   (clk_core),
      .rst_n (rst_core_n),
      .d     (write_gray[b]),
      .q     (write_gray_core[b])
    );

    sync_bit #(
      .STAGES      (3),
      .RESET_VALUE (1'b0)
    ) u_read_sync (
      .clk   (clk_fe),
      .rst_n (rst_fe_n),
      .d     (read_gray[b]),
      .q     (read_gray_fe[b])
    );
  end

  // write side

  logic                    fe_flush;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_gray;
  logic                    full;
  logic                    marker_pending;
  logic                    accept;
  logic                    marker_write;
  logic                    write_request;
  logic [31:0]             beat_word;
  logic                    write_enable;
  logic [7:0]              write_address;
  logic [31:0]             write_data;

  assign fe_flush = ~core_ready_fe;
  assign write_pointer_gray = write_pointer ^ (write_pointer >> 1);
  assign full = write_pointer_gray == {~read_gray_fe[8:7], read_gray_fe[6:0]};

  assign s_cell_tready = ~fe_flush & ~full & ~marker_pending;
  assign accept = s_cell_tvalid & s_cell_tready;
  assign marker_write = marker_pending & ~full;
  assign write_request = accept | marker_write;

  // marker coding
  always_comb begin
    if (marker_pending) begin
      beat_word = END_MARKER;
    end else if (s_cell_tuser) begin
      beat_word = {8'd0, 1'b1, s_cell_tdata[22:0]};
    end else if (s_cell_tdata[31:24] != 8'd0) begin
      beat_word = s_cell_tdata;
    end else begin
      beat_word = 32'd0;
    end
  end

  always_ff @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      marker_pending <= 1'b0;
      write_enable <= 1'b0;
    end else if (fe_flush) begin
      write_pointer <= '0;
      write_gray <= '0;
      marker_pending <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_request;
      if (write_request) begin
        write_pointer <= write_pointer + 1'b1;
      end

      // published one cycle after the pointer, when the macro takes the word
      write_gray <= write_pointer_gray;

      if (accept && !s_cell_tuser && s_cell_tlast) begin
        marker_pending <= 1'b1;
      end else if (marker_write) begin
        marker_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fe) begin
    if (write_request) begin
      write_address <= write_pointer[7:0];
      write_data <= beat_word;
    end
  end

  // read side

  logic                    core_flush;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    macro_empty;
  logic [2:0]              credits;
  logic                    issue;
  logic                    read_enable;
  logic [7:0]              read_address;
  logic [31:0]             read_data;
  logic                    macro_valid;
  logic                    landing_valid;
  logic [31:0]             landing;
  logic [31:0]             buffer [BUFFER_WORDS];
  logic [2:0]              buffer_write;
  logic [2:0]              buffer_read;
  logic [2:0]              buffer_count;
  logic                    take;

  assign core_flush = ~fe_ready_core;
  assign fe_in_reset = core_flush;

  // a flush holds the comparison in the cycle it starts, ahead of a torn pointer copy
  assign macro_empty = core_flush | (read_gray == write_gray_core);

  assign issue = read_allowed & ~macro_empty & (credits < 3'(BUFFER_WORDS));
  assign take = word_valid & word_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_enable <= 1'b0;
      macro_valid <= 1'b0;
      landing_valid <= 1'b0;
      credits <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else if (core_flush) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_enable <= 1'b0;
      macro_valid <= 1'b0;
      landing_valid <= 1'b0;
      credits <= '0;
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
    end else begin
      read_enable <= issue;
      macro_valid <= read_enable;
      landing_valid <= macro_valid;

      if (issue) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
      end

      credits <= credits + 3'(issue) - 3'(take);
      buffer_count <= buffer_count + 3'(landing_valid) - 3'(take);

      if (landing_valid) begin
        buffer_write <= (buffer_write == 3'(BUFFER_WORDS - 1)) ? 3'd0 : buffer_write + 1'b1;
      end

      if (take) begin
        buffer_read <= (buffer_read == 3'(BUFFER_WORDS - 1)) ? 3'd0 : buffer_read + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      read_address <= read_pointer[7:0];
    end
  end

  // landing register at the macro pins
  always_ff @(posedge clk_core) begin
    if (macro_valid) begin
      landing <= read_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (landing_valid) begin
      buffer[buffer_write] <= landing;
    end
  end

  assign word_valid = ~core_flush & (buffer_count != 3'd0);
  assign word = buffer[buffer_read];
  assign empty = macro_empty & (credits == 3'd0);

  sram_2p_256x32 u_sram (
    .test_mode     (test_mode),
    .write_clk     (clk_fe),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk_core),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // checks
  no_take_while_blocked : assert property (@(posedge clk_core) disable iff (!rst_core_n)
    !take || read_allowed);

  no_write_while_full : assert property (@(posedge clk_fe) disable iff (!rst_fe_n)
    !write_request || !full);

endmodule
