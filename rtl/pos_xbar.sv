module pos_xbar
  import level_pkg::*;
#(
  parameter int LANES = 4,
  localparam int INDEX_WRITES = index_writes(LANES)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [1:0]                          level,
  input  logic [2:0]                          pruning,
  input  logic [12:0]                         cells,
  input  logic                                interleaved,

  input  logic                                pass_start,
  input  logic                                stream_start,
  input  logic                                copy_start,
  output logic                                pass_busy,
  output logic                                stream_busy,
  output logic                                copy_busy,

  input  logic                                cells_valid,
  output logic                                cells_ready,
  input  logic [2:0]                          cells_count,

  output logic                                lane_enable,
  output logic [2*LANES-1:0][2:0]             lane_decisions,
  input  logic [2*LANES-1:0][7:0]             lane_metrics,

  input  logic                                perm_valid,
  input  logic [2*LANES-1:0][2:0]             perm_bank,
  input  logic [2*LANES-1:0][2:0]             perm_rank,
  input  logic [BANKS-1:0][3:0]               perm_total,
  input  logic [3:0]                          perm_count,
  output logic                                perm_take,

  input  logic                                address_valid,
  input  logic                                address_busy,
  input  logic [BANKS-1:0][INDEX_WRITES-1:0]  address_hit,
  input  logic [BANKS-1:0][INDEX_WRITES-1:0][9:0] address_index,
  input  logic [BANKS-1:0][2:0]               address_rank,
  input  logic [12:0]                         address_position,
  output logic                                address_take,

  input  logic                                stream_read,
  input  logic [8:0]                          stream_word,
  input  logic                                stream_active,

  input  bank_write_t [BANKS-1:0]             decision_write,
  input  logic                                reencoder_active,
  output logic                                write_room,

  output logic [BANKS-1:0]                    read_enable,
  output logic [BANKS-1:0][8:0]               read_word,
  input  logic [BANKS-1:0][1:0][11:0]         read_data,
  output logic [BANKS-1:0]                    write_enable,
  output logic [BANKS-1:0][8:0]               write_word,
  output half_mask_t [BANKS-1:0][1:0]         write_mask,
  output logic [BANKS-1:0][7:0]               write_value
);

  localparam int GROUP = 2 * LANES;
  // the bit permutation proof peaks at one waiting group at two lanes and at four at three and four lanes
  localparam int DECISION_FIFO = (LANES > 2) ? 4 : 3;
  localparam int FIFO_BITS = $clog2(DECISION_FIFO);
  localparam int FIFO_COUNT_BITS = $clog2(DECISION_FIFO + 1);
  localparam int QUEUE_DEPTH = queue_depth(LANES);
  localparam int INDEX_DEPTH = index_depth(LANES);

  // room is registered from the next count, so each queue holds one more round of arrivals than its depth
  localparam int METRIC_SLOTS = QUEUE_DEPTH + BANK_WRITES;
  localparam int INDEX_SLOTS = INDEX_DEPTH + INDEX_WRITES;
  localparam int COUNT_BITS = $clog2(METRIC_SLOTS + 1);
  localparam int INDEX_COUNT_BITS = $clog2(INDEX_SLOTS + 1);
  localparam int INDEX_ARRIVAL_BITS = $clog2(INDEX_WRITES + 1);
  localparam int ARRIVAL_BITS = $clog2(BANK_WRITES + 1);

  logic [13:0] positions;
  logic        queues_empty;
  logic        write_pending;

  // phase flags of each bank
  logic             pass_busy_next;
  logic             copy_busy_next;
  logic [BANKS-1:0] bank_pass_busy;
  logic [BANKS-1:0] bank_copy_busy;

  assign positions = {cells, 1'b0};

  // pass control
  logic [13:0]             pass_base;
  logic                    pass_left;
  logic [LANE_LATENCY-1:0] stage_valid;
  logic                    lane_group;
  logic                    skid_valid;
  logic                    accept;
  logic                    pass_done;

  assign pass_left = pass_base < positions;

  // the lanes stop only for a full skid register or a missing bank group, both known from registers
  assign lane_group = stage_valid[LANE_LATENCY-1];
  assign lane_enable = pass_busy && !skid_valid && !(lane_group && !perm_valid);
  assign cells_ready = lane_enable && pass_left;
  assign accept = cells_valid && cells_ready;
  assign perm_take = lane_enable && lane_group;
  assign pass_done = !pass_left && stage_valid == '0 && !skid_valid && queues_empty && !write_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_base <= '0;
      stage_valid <= '0;
    end else if (pass_start) begin
      pass_base <= '0;
      stage_valid <= '0;
    end else begin
      if (lane_enable) begin
        stage_valid <= {stage_valid[LANE_LATENCY-2:0], accept};
      end
      if (accept) begin
        pass_base <= pass_base + 14'(GROUP);
      end
    end
  end

  // group size check
  logic [13:0] group_left;

  assign group_left = (positions - pass_base) >> 1;

  group_size: assert property (@(posedge clk)
    !accept || 14'(cells_count) == (group_left < 14'(LANES) ? group_left : 14'(LANES)));

  // lane decision reads
  logic             decisions_needed;
  logic [9:0]       pass_octet;
  logic [BANKS-1:0] lane_request;
  logic [8:0]       lane_word [BANKS];
  logic [BANKS-1:0] lane_half;

  // every pass but the frame's first has levels to prune with
  assign decisions_needed = pruning != 3'd0;
  assign pass_octet = pass_base[12:3];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_lane_read
    logic [2:0] offset;
    logic       wraps;
    logic [9:0] octet;
    logic       in_group;

    assign offset = 3'(bank) - pass_base[2:0];
    assign wraps = 4'(pass_base[2:0]) + 4'(offset) > 4'd7;
    assign octet = pass_octet + 10'(wraps);
    assign lane_request[bank] = bank_pass_busy[bank] && pass_left && decisions_needed && in_group;
    assign lane_word[bank] = octet[9:1];
    assign lane_half[bank] = octet[0];

    if (GROUP == BANKS) begin : g_every_bank
      assign in_group = 1'b1;
    end else begin : g_some_banks
      assign in_group = 4'(offset) < 4'(GROUP);
    end
  end

  // read tags follow the request register, the macro and the landing register
  localparam int LAST_TAG = READ_STAGES - 1;

  logic             lane_tag_valid [READ_STAGES];
  logic [2:0]       lane_tag_base [READ_STAGES];
  logic [BANKS-1:0] lane_tag_half [READ_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_tag_valid <= '{default: 1'b0};
    end else begin
      lane_tag_valid[0] <= accept && decisions_needed;
      for (int stage = 1; stage < READ_STAGES; stage++) begin
        lane_tag_valid[stage] <= lane_tag_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_tag_base[0] <= pass_base[2:0];
    lane_tag_half[0] <= lane_half;
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      lane_tag_base[stage] <= lane_tag_base[stage-1];
      lane_tag_half[stage] <= lane_tag_half[stage-1];
    end
  end

  logic [GROUP-1:0][2:0] landed_decisions;

  for (genvar position = 0; position < GROUP; position++) begin : g_landed
    logic [2:0] bank;
    assign bank = lane_tag_base[LAST_TAG] + 3'(position);
    assign landed_decisions[position] = read_data[bank][lane_tag_half[LAST_TAG][bank]][11:9];
  end

  // decisions of waiting groups
  logic [GROUP-1:0][2:0] decision_fifo [DECISION_FIFO];
  logic [FIFO_BITS-1:0]       fifo_head;
  logic [FIFO_BITS-1:0]       fifo_tail;
  logic [FIFO_COUNT_BITS-1:0] fifo_count;
  logic                  consume;
  logic                  fifo_push;
  logic                  fifo_pop;

  assign consume = lane_enable && stage_valid[DECISION_STAGE] && decisions_needed;
  assign fifo_push = lane_tag_valid[LAST_TAG] && !(consume && fifo_count == '0);
  assign fifo_pop = consume && fifo_count != '0;
  assign lane_decisions = fifo_count != '0 ? decision_fifo[fifo_head] : landed_decisions;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else if (pass_start) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (fifo_push) begin
        fifo_tail <= fifo_tail == FIFO_BITS'(DECISION_FIFO - 1) ? '0 : fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head == FIFO_BITS'(DECISION_FIFO - 1) ? '0 : fifo_head + 1'b1;
      end
      fifo_count <= fifo_count + FIFO_COUNT_BITS'(fifo_push) - FIFO_COUNT_BITS'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      decision_fifo[fifo_tail] <= landed_decisions;
    end
  end

  decisions_in_time: assert property (@(posedge clk) !consume || fifo_count != '0 || lane_tag_valid[LAST_TAG]);
  decision_room: assert property (@(posedge clk) !(fifo_push && !fifo_pop && fifo_count == FIFO_COUNT_BITS'(DECISION_FIFO)));

  // copy pass
  logic             copy_issue;
  logic             copy_done;
  logic             copy_flight;
  logic [BANKS-1:0] copy_request;
  logic [8:0]       copy_word [BANKS];
  logic [BANKS-1:0] copy_half;

  logic             copy_tag_valid [READ_STAGES];
  logic [BANKS-1:0] copy_tag_hit [READ_STAGES];
  logic [BANKS-1:0] copy_tag_half [READ_STAGES];
  logic [2:0]       copy_tag_target [READ_STAGES][BANKS];
  logic [12:0]      copy_tag_base [READ_STAGES];

  assign copy_issue = copy_busy && address_valid && write_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_tag_valid <= '{default: 1'b0};
    end else begin
      copy_tag_valid[0] <= copy_issue;
      for (int stage = 1; stage < READ_STAGES; stage++) begin
        copy_tag_valid[stage] <= copy_tag_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    copy_tag_hit[0] <= copy_request;
    copy_tag_half[0] <= copy_half;
    copy_tag_base[0] <= address_position;
    for (int bank = 0; bank < BANKS; bank++) begin
      copy_tag_target[0][bank] <= address_position[2:0] + address_rank[bank];
    end
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      copy_tag_hit[stage] <= copy_tag_hit[stage-1];
      copy_tag_half[stage] <= copy_tag_half[stage-1];
      copy_tag_base[stage] <= copy_tag_base[stage-1];
      copy_tag_target[stage] <= copy_tag_target[stage-1];
    end
  end

  // copy writes
  bank_write_t [BANKS-1:0] copy_write;
  bank_write_t [BANKS-1:0] copy_write_next;

  for (genvar target = 0; target < BANKS; target++) begin : g_copy_write
    logic [2:0] offset;
    logic       wraps;
    logic       hit;
    logic       decision;

    always_comb begin
      hit = 1'b0;
      decision = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (copy_tag_hit[LAST_TAG][bank] && copy_tag_target[LAST_TAG][bank] == 3'(target)) begin
          hit = 1'b1;
          decision = decision | read_data[bank][copy_tag_half[LAST_TAG][bank]][8];
        end
      end
    end

    assign offset = 3'(target) - copy_tag_base[LAST_TAG][2:0];
    assign wraps = 4'(copy_tag_base[LAST_TAG][2:0]) + 4'(offset) > 4'd7;
    assign copy_write_next[target].valid = copy_tag_valid[LAST_TAG] && hit;
    assign copy_write_next[target].index = copy_tag_base[LAST_TAG][12:3] + 10'(wraps);
    assign copy_write_next[target].value = {7'd0, decision};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_write <= '0;
    end else begin
      copy_write <= copy_write_next;
    end
  end

  always_comb begin
    copy_flight = 1'b0;
    for (int stage = 0; stage < READ_STAGES; stage++) begin
      copy_flight = copy_flight || copy_tag_valid[stage];
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      copy_flight = copy_flight || copy_write[bank].valid;
    end
  end

  assign copy_done = !address_busy && !copy_flight && queues_empty && !write_pending;

  // output group and skid register
  logic [GROUP-1:0][7:0] skid_metric;
  logic [GROUP-1:0][2:0] skid_bank;
  logic [GROUP-1:0][2:0] skid_rank;
  logic [BANKS-1:0][3:0] skid_total;
  logic [GROUP-1:0]      skid_pending;
  logic [1:0]            skid_round;

  logic                  group_present;
  logic [GROUP-1:0][7:0] group_metric;
  logic [GROUP-1:0][2:0] group_bank;
  logic [GROUP-1:0][2:0] group_rank;
  logic [BANKS-1:0][3:0] group_total;
  logic [GROUP-1:0]      group_pending;
  logic [1:0]            group_round;
  logic                  group_room;
  logic                  group_push;
  logic                  group_complete;
  logic [GROUP-1:0]      source_taken;

  assign group_present = pass_busy && (skid_valid || (lane_group && perm_valid));

  always_comb begin
    if (skid_valid) begin
      group_metric = skid_metric;
      group_bank = skid_bank;
      group_rank = skid_rank;
      group_total = skid_total;
      group_pending = skid_pending;
      group_round = skid_round;
    end else begin
      group_metric = lane_metrics;
      group_bank = perm_bank;
      group_rank = perm_rank;
      group_total = perm_total;
      for (int j = 0; j < GROUP; j++) begin
        group_pending[j] = 4'(j) < perm_count;
      end
      group_round = '0;
    end
  end

  // a bank takes BANK_WRITES metrics of a group a cycle, by rank, and the rest in the next round
  logic [3:0] round_limit;

  assign round_limit = 4'(BANK_WRITES) * (4'(group_round) + 4'd1);

  for (genvar j = 0; j < GROUP; j++) begin : g_taken
    assign source_taken[j] = group_pending[j] && 4'(group_rank[j]) < round_limit;
  end

  always_comb begin
    group_complete = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      if (group_total[b] > round_limit) begin
        group_complete = 1'b0;
      end
    end
  end

  assign group_push = group_present && group_room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (pass_start) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= group_present && !(group_push && group_complete);
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_metric <= lane_metrics;
      skid_bank <= perm_bank;
      skid_rank <= perm_rank;
      skid_total <= perm_total;
    end
    skid_pending <= group_push ? group_pending & ~source_taken : group_pending;
    skid_round <= group_push ? group_round + 2'd1 : group_round;
  end

  // port a
  // reads are registered here and writes leave against the registered read, so that the bank sees both
  // ports of one cycle together and the hold compare starts from flip-flops
  logic [BANKS-1:0] request_enable;
  logic [8:0]       request_word [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_port_a
    always_comb begin
      if (bank_pass_busy[bank]) begin
        request_enable[bank] = lane_request[bank] && accept;
        request_word[bank] = lane_word[bank];
      end else if (bank_copy_busy[bank]) begin
        request_enable[bank] = copy_request[bank];
        request_word[bank] = copy_word[bank];
      end else begin
        request_enable[bank] = stream_read;
        request_word[bank] = stream_word;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable[bank] <= 1'b0;
      end else begin
        read_enable[bank] <= request_enable[bank];
      end
    end

    always_ff @(posedge clk) begin
      read_word[bank] <= request_word[bank];
    end
  end

  // bank queues
  // metrics and code bit indices queue in the same order and leave in pairs
  logic [BANKS-1:0] metric_room;
  logic [BANKS-1:0] address_room;
  logic [BANKS-1:0] reserve;
  logic [BANKS-1:0] empty;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    logic [7:0]                  metric_entry [METRIC_SLOTS];
    logic [9:0]                  index_entry [INDEX_SLOTS];
    logic [COUNT_BITS-1:0]       metric_count;
    logic [INDEX_COUNT_BITS-1:0] index_count;

    // metric arrivals
    logic [ARRIVAL_BITS-1:0] metric_arrivals;
    logic [7:0]              metric_arrival [BANK_WRITES];

    always_comb begin
      metric_arrivals = '0;
      for (int r = 0; r < BANK_WRITES; r++) begin
        metric_arrival[r] = '0;
      end
      if (bank_pass_busy[bank]) begin
        metric_arrivals = group_total[bank] <= round_limit - 4'(BANK_WRITES) ? '0
                        : ARRIVAL_BITS'(group_total[bank] < round_limit ? group_total[bank] - (round_limit - 4'(BANK_WRITES))
                                                                        : 4'(BANK_WRITES));
        for (int r = 0; r < BANK_WRITES; r++) begin
          for (int j = 0; j < GROUP; j++) begin
            metric_arrival[r] = metric_arrival[r]
                              | ({8{source_taken[j] && group_bank[j] == 3'(bank)
                                    && 4'(group_rank[j]) == round_limit - 4'(BANK_WRITES) + 4'(r)}} & group_metric[j]);
          end
        end
      end else if (bank_copy_busy[bank]) begin
        metric_arrivals = ARRIVAL_BITS'(copy_write[bank].valid);
        metric_arrival[0] = copy_write[bank].value;
      end else begin
        metric_arrivals = ARRIVAL_BITS'(decision_write[bank].valid);
        metric_arrival[0] = decision_write[bank].value;
      end
    end

    // index arrivals
    logic [INDEX_ARRIVAL_BITS-1:0] index_arrivals;
    logic [9:0]                    index_arrival [INDEX_WRITES];
    logic                          index_go;

    always_comb begin
      index_arrivals = '0;
      for (int r = 0; r < INDEX_WRITES; r++) begin
        index_arrival[r] = '0;
      end
      if (bank_pass_busy[bank]) begin
        for (int k = 0; k < INDEX_WRITES; k++) begin
          for (int r = 0; r <= k; r++) begin
            if (address_hit[bank][k] && index_arrivals == INDEX_ARRIVAL_BITS'(r)) begin
              index_arrival[r] = address_index[bank][k];
            end
          end
          index_arrivals = index_arrivals + INDEX_ARRIVAL_BITS'(address_hit[bank][k]);
        end
      end else if (bank_copy_busy[bank]) begin
        index_arrivals = INDEX_ARRIVAL_BITS'(copy_write[bank].valid);
        index_arrival[0] = copy_write[bank].index;
      end else begin
        index_arrivals = INDEX_ARRIVAL_BITS'(decision_write[bank].valid);
        index_arrival[0] = decision_write[bank].index;
      end
    end

    assign index_go = bank_pass_busy[bank] ? address_take : 1'b1;

    logic metric_go;
    assign metric_go = !bank_pass_busy[bank] || group_push;

    // same-word hold
    logic [9:0] leaving_index;
    logic       paired;
    logic       same_word;
    logic       leaving;

    assign leaving_index = index_entry[0];

    assign paired = metric_count != '0 && index_count != '0;
    assign same_word = leaving_index[9:1] == read_word[bank];
    assign leaving = paired && !(read_enable[bank] && same_word);

    assign copy_request[bank] = copy_issue && address_hit[bank][0];
    assign copy_word[bank] = address_index[bank][0][9:1];
    assign copy_half[bank] = address_index[bank][0][0];

    assign empty[bank] = metric_count == '0 && index_count == '0;

    // shifting queues
    logic [COUNT_BITS-1:0]       metric_stay;
    logic [INDEX_COUNT_BITS-1:0] index_stay;
    logic [COUNT_BITS-1:0]       metric_next;
    logic [INDEX_COUNT_BITS-1:0] index_next;
    logic [METRIC_SLOTS:0]       metric_fill;
    logic [INDEX_SLOTS:0]        index_fill;

    assign metric_stay = metric_count - COUNT_BITS'(leaving);
    assign index_stay = index_count - INDEX_COUNT_BITS'(leaving);
    assign metric_fill = (METRIC_SLOTS+1)'(1) << metric_stay;
    assign index_fill = (INDEX_SLOTS+1)'(1) << index_stay;
    assign metric_next = metric_stay + (metric_go ? COUNT_BITS'(metric_arrivals) : '0);
    assign index_next = index_stay + (index_go ? INDEX_COUNT_BITS'(index_arrivals) : '0);

    for (genvar entry = 0; entry < METRIC_SLOTS; entry++) begin : g_metric_entry
      logic       arriving;
      logic [7:0] arrival;

      always_comb begin
        arriving = 1'b0;
        arrival = metric_arrival[0];
        for (int r = 0; r < BANK_WRITES; r++) begin
          if (r <= entry && metric_fill[(entry - r) % (METRIC_SLOTS + 1)] && ARRIVAL_BITS'(r) < metric_arrivals) begin
            arriving = metric_go;
            arrival = metric_arrival[r];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (arriving) begin
          metric_entry[entry] <= arrival;
        end else if (leaving && entry + 1 < METRIC_SLOTS) begin
          metric_entry[entry] <= metric_entry[(entry + 1) % METRIC_SLOTS];
        end
      end
    end

    for (genvar entry = 0; entry < INDEX_SLOTS; entry++) begin : g_index_entry
      logic       arriving;
      logic [9:0] arrival;

      always_comb begin
        arriving = 1'b0;
        arrival = index_arrival[0];
        for (int r = 0; r < INDEX_WRITES; r++) begin
          if (r <= entry && index_fill[(entry - r) % (INDEX_SLOTS + 1)] && INDEX_ARRIVAL_BITS'(r) < index_arrivals) begin
            arriving = index_go;
            arrival = index_arrival[r];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (arriving) begin
          index_entry[entry] <= arrival;
        end else if (leaving && entry + 1 < INDEX_SLOTS) begin
          index_entry[entry] <= index_entry[(entry + 1) % INDEX_SLOTS];
        end
      end
    end

    // a bank has room when a whole round of arrivals in the next cycle still fits, which keeps the
    // die-wide take decision a gather of flip-flops
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        metric_count <= '0;
        index_count <= '0;
        metric_room[bank] <= 1'b1;
        address_room[bank] <= 1'b1;
        reserve[bank] <= 1'b1;
      end else begin
        metric_count <= metric_next;
        index_count <= index_next;
        metric_room[bank] <= metric_next <= COUNT_BITS'(QUEUE_DEPTH);
        address_room[bank] <= index_next <= INDEX_COUNT_BITS'(INDEX_DEPTH);
        reserve[bank] <= metric_next <= COUNT_BITS'(QUEUE_DEPTH - WRITE_RESERVE);
      end
    end

    no_metric_overflow: assert property (@(posedge clk) disable iff (!rst_n) metric_next <= COUNT_BITS'(METRIC_SLOTS));
    no_index_overflow: assert property (@(posedge clk) disable iff (!rst_n) index_next <= INDEX_COUNT_BITS'(INDEX_SLOTS));

    // port b
    half_mask_t kind;

    always_comb begin
      kind = '0;
      if (bank_pass_busy[bank]) begin
        kind.metric = 1'b1;
      end else if (bank_copy_busy[bank]) begin
        kind.position[level] = 1'b1;
      end else begin
        kind.decision = 1'b1;
        kind.position[level] = !interleaved;
      end
    end

    assign write_enable[bank] = leaving;
    assign write_word[bank] = leaving_index[9:1];
    assign write_value[bank] = metric_entry[0];
    assign write_mask[bank][0] = leaving_index[0] ? '0 : kind;
    assign write_mask[bank][1] = leaving_index[0] ? kind : '0;
  end

  assign group_room = metric_room == '1;
  assign address_take = pass_busy ? address_valid && address_room == '1 : copy_issue;
  assign write_room = reserve == '1;
  assign queues_empty = empty == '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_enable != '0;
    end
  end

  // phase busy flags
  assign pass_busy_next = pass_start || (pass_busy && !pass_done);
  assign copy_busy_next = copy_start || (copy_busy && !copy_done);

  // kept as well, since synthesis otherwise folds one bank's copy into the flag
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      stream_busy <= 1'b0;
      copy_busy <= 1'b0;
    end else begin
      pass_busy <= pass_busy_next;
      copy_busy <= copy_busy_next;

      if (stream_start) begin
        stream_busy <= 1'b1;
      end else if (!stream_active && !reencoder_active && queues_empty && !write_pending) begin
        stream_busy <= 1'b0;
      end
    end
  end

  // every bank takes its own copy of the flags from the same next state, so that the copies equal
  // the flags in every cycle, and synthesis must keep them apart
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_phase
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_pass_busy[bank] <= 1'b0;
        bank_copy_busy[bank] <= 1'b0;
      end else begin
        bank_pass_busy[bank] <= pass_busy_next;
        bank_copy_busy[bank] <= copy_busy_next;
      end
    end
  end

endmodule
