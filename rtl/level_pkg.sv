package level_pkg;

  // position banks
  localparam int BANKS = 8;

  // candidate loop
  localparam int CANDIDATES_PER_LANE = 5;
  localparam int POSITION_ROWS = 8;

  // bank metric queues
  localparam int BANK_WRITES = 2;

  // copy writes reach the queue count six cycles after their issue, so six entries stay free for them
  localparam int WRITE_RESERVE = 6;

  // port a read, from the request register to the landing register
  localparam int READ_STAGES = 4;

  // lane pipeline depth
  localparam int LANE_LATENCY = 12;

  // lane stage taking the decisions
  localparam int DECISION_STAGE = 3;

  // metric beats in flight
  localparam int STREAM_DEPTH = 6;

  // bank write, index bits 12:3
  typedef struct packed {
    logic       valid;
    logic [9:0] index;
    logic [7:0] value;
  } bank_write_t;

  // write mask of a half
  typedef struct packed {
    logic [2:0] position;
    logic       decision;
    logic       metric;
  } half_mask_t;

  // mother code, a_i in the top bit
  localparam logic [3:0][6:0] GENERATORS = {7'o133, 7'o145, 7'o171, 7'o133};

  // puncturing by code rate index
  localparam int RATES = 13;
  localparam int TAIL_PATTERNS = 12;

  localparam logic [RATES-1:0][3:0] RATE_RX = {
    4'd8, 4'd7, 4'd4, 4'd3, 4'd8, 4'd2, 4'd3, 4'd4, 4'd1, 4'd4, 4'd1, 4'd3, 4'd1
  };

  localparam logic [RATES-1:0][3:0] RATE_RY = {
    4'd9, 4'd8, 4'd5, 4'd4, 4'd11, 4'd3, 4'd5, 4'd7, 4'd2, 4'd11, 4'd3, 4'd10, 4'd4
  };

  localparam logic [RATES-1:0][7:0][3:0] RATE_COLUMNS = {
    // 8/9
    {4'b0001, 4'b0001, 4'b0001, 4'b0001, 4'b0001, 4'b0001, 4'b0001, 4'b0011},
    // 7/8
    {4'b0000, 4'b0001, 4'b0001, 4'b0001, 4'b0001, 4'b0001, 4'b0001, 4'b0011},
    // 4/5
    {4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0001, 4'b0001, 4'b0001, 4'b0011},
    // 3/4
    {4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0001, 4'b0001, 4'b0011},
    // 8/11
    {4'b0001, 4'b0011, 4'b0001, 4'b0001, 4'b0011, 4'b0001, 4'b0001, 4'b0011},
    // 2/3
    {4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0001, 4'b0011},
    // 3/5
    {4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0011, 4'b0001, 4'b0011},
    // 4/7
    {4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0001, 4'b0011, 4'b0101, 4'b0011},
    // 1/2
    {4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0011},
    // 4/11
    {4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0011, 4'b0111, 4'b0111, 4'b0111},
    // 1/3
    {4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0111},
    // 3/10
    {4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0111, 4'b0111, 4'b1111},
    // 1/4
    {4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b1111}
  };

  // tail puncturing by remainder
  localparam logic [TAIL_PATTERNS-1:0][5:0][3:0] TAIL_COLUMNS = {
    // 11
    {4'b1111, 4'b0111, 4'b1111, 4'b1111, 4'b1111, 4'b1111},
    // 10
    {4'b1111, 4'b0111, 4'b1111, 4'b0111, 4'b1111, 4'b1111},
    // 9
    {4'b0111, 4'b0111, 4'b1111, 4'b0111, 4'b1111, 4'b1111},
    // 8
    {4'b0111, 4'b0111, 4'b1111, 4'b0111, 4'b0111, 4'b1111},
    // 7
    {4'b0111, 4'b0111, 4'b0111, 4'b0111, 4'b0111, 4'b1111},
    // 6
    {4'b0111, 4'b0111, 4'b0111, 4'b0111, 4'b0111, 4'b0111},
    // 5
    {4'b0011, 4'b0111, 4'b0111, 4'b0111, 4'b0111, 4'b0111},
    // 4
    {4'b0011, 4'b0111, 4'b0111, 4'b0011, 4'b0111, 4'b0111},
    // 3
    {4'b0011, 4'b0011, 4'b0111, 4'b0011, 4'b0111, 4'b0111},
    // 2
    {4'b0011, 4'b0011, 4'b0111, 4'b0011, 4'b0011, 4'b0111},
    // 1
    {4'b0011, 4'b0011, 4'b0011, 4'b0011, 4'b0011, 4'b0111},
    // 0
    {4'b0011, 4'b0011, 4'b0011, 4'b0011, 4'b0011, 4'b0011}
  };

  // bit interleaver multipliers
  localparam logic [12:0] MULTIPLIER_13 = 13'd13;
  localparam logic [12:0] MULTIPLIER_21 = 13'd21;

  // index writes a set gives a bank
  function automatic int index_writes(input int lanes);
    return (CANDIDATES_PER_LANE * lanes + BANKS - 1) / BANKS;
  endfunction

  // a pass fills at most 3 entries at 2 lanes and 5 at 3, at 4 lanes a bank's backlog outgrows any depth at some
  // frame lengths, and copy and decision writes need one entry above the reserve to run at one a cycle
  function automatic int queue_depth(input int lanes);
    int pass_depth;
    pass_depth = lanes == 2 ? 4 : lanes == 3 ? 6 : 12;
    return pass_depth > WRITE_RESERVE ? pass_depth : WRITE_RESERVE + 1;
  endfunction

  // the index queues run ahead of the metrics by the position queue
  function automatic int index_depth(input int lanes);
    return queue_depth(lanes) + (lanes == 2 ? 0 : lanes == 3 ? 1 : 4);
  endfunction

  // powers of the multiplier
  function automatic logic [12:0] power_sum(input logic [12:0] multiplier, input int count);
    logic [12:0] sum;
    logic [12:0] power;
    sum = '0;
    power = 13'd1;
    for (int i = 0; i < count; i++) begin
      sum = sum + power;
      power = 13'(power * multiplier);
    end
    return sum;
  endfunction

  function automatic logic [12:0] power_of(input logic [12:0] multiplier, input int count);
    logic [12:0] power;
    power = 13'd1;
    for (int i = 0; i < count; i++) begin
      power = 13'(power * multiplier);
    end
    return power;
  endfunction

endpackage
