module demap_lane
  import drm_demap_pkg::*;
(
  input  logic       clk,
  input  logic       enable,
  input  logic       qam64,
  input  logic [1:0] level,
  input  logic [2:0] pruning,
  input  cell_t      cell_data,
  input  logic [2:0] decisions_i,
  input  logic [2:0] decisions_q,
  output logic [7:0] metric_i,
  output logic [7:0] metric_q
);

  // constellation constants
  // the level and constellation are static while a pass runs, so the constants are registered without
  // an enable and are ready a cycle after the level changes, well before the first cell reaches them
  logic [3:0] scale_shift;
  logic [8:0] fraction_mask;
  logic signed [6:0] top_index;
  logic signed [6:0] half_step;
  logic signed [6:0] window_last;
  logic [2:0] window_shift;
  logic [1:0] lower_mask;
  logic [2:0] upper_mask;
  logic [2:0] magnitude_shift;
  logic       halve;
  logic       levels_fixed;
  logic [2:0] above;

  assign above = 3'b110 << level;

  always_ff @(posedge clk) begin
    scale_shift <= qam64 ? 4'd8 : 4'd9;
    fraction_mask <= qam64 ? 9'h0ff : 9'h1ff;
    top_index <= qam64 ? 7'sd7 : 7'sd3;
    half_step <= 7'sd2 <<< level;
    window_shift <= 3'(level) + 3'd2;
    magnitude_shift <= 3'(level) + 3'd1;
    halve <= !qam64;

    // only the levels of the pruning set prune, and those above this one are decided only in an iteration
    upper_mask <= pruning & above;
    levels_fixed <= (pruning & above) != 3'd0;

    case (level)
      2'd0: begin
        lower_mask <= 2'b00;
        window_last <= qam64 ? 7'sd3 : 7'sd1;
      end
      2'd1: begin
        lower_mask <= pruning[1:0] & 2'b01;
        window_last <= qam64 ? 7'sd1 : 7'sd0;
      end
      default: begin
        lower_mask <= pruning[1:0];
        window_last <= 7'sd0;
      end
    endcase
  end

  // input cell
  logic signed [11:0] s0_value [2];
  logic [7:0] s0_csi;

  always_ff @(posedge clk) begin
    if (enable) begin
      s0_value[0] <= cell_data.i;
      s0_value[1] <= cell_data.q;
      s0_csi <= cell_data.csi;
    end
  end

  // the cell waits three stages here while the lower levels' decisions are read
  logic signed [5:0] ceiling [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_ceiling
    logic signed [5:0] floor_value;
    logic [8:0] fraction;

    assign floor_value = 6'(s0_value[axis] >>> scale_shift);
    assign fraction = 9'(s0_value[axis]) & fraction_mask;
    assign ceiling[axis] = floor_value + 6'(fraction != 9'd0);
  end

  logic signed [11:0] s1_value [2];
  logic signed [5:0] s1_ceiling [2];
  logic [7:0] s1_csi;
  logic signed [11:0] s2_value [2];
  logic signed [5:0] s2_ceiling [2];
  logic [7:0] s2_csi;
  logic signed [11:0] s3_value [2];
  logic signed [5:0] s3_ceiling [2];
  logic [7:0] s3_csi;
  logic signed [11:0] s4_value [2];
  logic signed [5:0] s4_ceiling [2];
  logic [7:0] s4_csi;
  logic [2:0] s4_decisions [2];

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_value <= s0_value;
      s1_ceiling <= ceiling;
      s1_csi <= s0_csi;
      s2_value <= s1_value;
      s2_ceiling <= s1_ceiling;
      s2_csi <= s1_csi;
      s3_value <= s2_value;
      s3_ceiling <= s2_ceiling;
      s3_csi <= s2_csi;
      s4_value <= s3_value;
      s4_ceiling <= s3_ceiling;
      s4_csi <= s3_csi;
      s4_decisions[0] <= decisions_i;
      s4_decisions[1] <= decisions_q;
    end
  end

  // nearest levels, z = 2y - v0 - v1
  // with every other level decided both amplitude levels are fixed, so the search is bypassed
  logic [1:0] lower [2];
  logic [1:0] upper [2];
  logic signed [13:0] level_gap [2];
  logic gap_negative [2];
  logic signed [6:0] s5_lower_twice [2];
  logic signed [6:0] s5_nearest_one [2];
  logic signed [6:0] s5_nearest_zero [2];

  assign lower[0] = s4_decisions[0][1:0] & lower_mask;
  assign lower[1] = s4_decisions[1][1:0] & lower_mask;
  assign upper[0] = 2'((s4_decisions[0] & upper_mask) >> magnitude_shift);
  assign upper[1] = 2'((s4_decisions[1] & upper_mask) >> magnitude_shift);

  for (genvar axis = 0; axis < 2; axis++) begin : g_nearest
    logic signed [6:0] lower_twice;
    logic signed [6:0] rounded_one;
    logic signed [6:0] rounded_zero;
    logic signed [6:0] step_one;
    logic signed [6:0] step_zero;
    logic signed [6:0] nearest_one;
    logic signed [6:0] nearest_zero;

    assign lower_twice = 7'(signed'({1'b0, lower[axis], 1'b0}));
    assign rounded_one = top_index - lower_twice - 7'(s4_ceiling[axis]);
    assign rounded_zero = rounded_one + half_step;
    assign step_one = rounded_one >>> window_shift;
    assign step_zero = rounded_zero >>> window_shift;

    always_comb begin
      if (levels_fixed) begin
        nearest_one = 7'(upper[axis]);
      end else if (step_one < 0) begin
        nearest_one = 7'sd0;
      end else if (step_one > window_last) begin
        nearest_one = window_last;
      end else begin
        nearest_one = step_one;
      end

      if (levels_fixed) begin
        nearest_zero = 7'(upper[axis]);
      end else if (step_zero < 0) begin
        nearest_zero = 7'sd0;
      end else if (step_zero > window_last) begin
        nearest_zero = window_last;
      end else begin
        nearest_zero = step_zero;
      end
    end

    always_ff @(posedge clk) begin
      if (enable) begin
        s5_lower_twice[axis] <= lower_twice;
        s5_nearest_one[axis] <= nearest_one;
        s5_nearest_zero[axis] <= nearest_zero;
      end
    end
  end

  logic signed [11:0] s5_value [2];
  logic [7:0] s5_csi;

  always_ff @(posedge clk) begin
    if (enable) begin
      s5_value <= s4_value;
      s5_csi <= s4_csi;
    end
  end

  // level offset and the sign of the odd factor
  // the odd factor 1 + 2 (nearest_one - nearest_zero) is always plus or minus one, because the two
  // nearest indices differ by at most one, so r is z or -z and only the sign is kept
  for (genvar axis = 0; axis < 2; axis++) begin : g_offset
    logic signed [6:0] level_sum;
    logic signed [13:0] level_offset;

    assign level_sum = (s5_lower_twice[axis] <<< 1) + half_step - (top_index <<< 1)
                     + ((s5_nearest_zero[axis] + s5_nearest_one[axis]) <<< window_shift);
    assign level_offset = 14'(level_sum) <<< scale_shift;
    assign level_gap[axis] = 14'(s5_value[axis]) + 14'(s5_value[axis]) + level_offset;
    assign gap_negative[axis] = s5_nearest_zero[axis] > s5_nearest_one[axis];
  end

  logic signed [13:0] s6_gap [2];
  logic s6_negative [2];
  logic [7:0] s6_csi;

  always_ff @(posedge clk) begin
    if (enable) begin
      s6_gap <= level_gap;
      s6_negative <= gap_negative;
      s6_csi <= s5_csi;
    end
  end

  // the stage keeps the lane latency
  logic signed [13:0] s7_gap [2];
  logic s7_negative [2];
  logic [7:0] s7_csi;

  always_ff @(posedge clk) begin
    if (enable) begin
      s7_gap <= s6_gap;
      s7_negative <= s6_negative;
      s7_csi <= s6_csi;
    end
  end

  // |r| and its sign
  logic [16:0] magnitude [2];
  logic negative [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_magnitude
    logic signed [14:0] gap;
    logic [15:0] absolute;

    assign gap = 15'(s7_gap[axis]);
    assign absolute = gap < 0 ? 16'(-gap) : 16'(gap);
    assign magnitude[axis] = 17'(absolute << magnitude_shift);
    assign negative[axis] = (gap < 0) ^ s7_negative[axis];
  end

  logic [16:0] s8_magnitude [2];
  logic s8_negative [2];
  logic [7:0] s8_csi;

  always_ff @(posedge clk) begin
    if (enable) begin
      s8_magnitude <= magnitude;
      s8_negative <= negative;
      s8_csi <= s7_csi;
    end
  end

  // csi weight, as two partial products of four csi bits each
  // product bits below 2^11 never reach the metric, so they are not kept
  logic [20:0] s9_low [2];
  logic [20:0] s9_high [2];
  logic s9_negative [2];

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int axis = 0; axis < 2; axis++) begin
        s9_low[axis] <= s8_magnitude[axis] * s8_csi[3:0];
        s9_high[axis] <= s8_magnitude[axis] * s8_csi[7:4];
      end
      s9_negative <= s8_negative;
    end
  end

  logic [24:0] product [2];
  logic [13:0] s10_product [2];
  logic s10_negative [2];

  assign product[0] = 25'(s9_low[0]) + (25'(s9_high[0]) << 4);
  assign product[1] = 25'(s9_low[1]) + (25'(s9_high[1]) << 4);

  always_ff @(posedge clk) begin
    if (enable) begin
      s10_product[0] <= product[0][24:11];
      s10_product[1] <= product[1][24:11];
      s10_negative <= s9_negative;
    end
  end

  // shift, saturate and sign
  logic [7:0] metric [2];

  for (genvar axis = 0; axis < 2; axis++) begin : g_saturate
    logic [13:0] shifted;
    logic [6:0] limited;

    assign shifted = halve ? s10_product[axis] >> 1 : s10_product[axis];
    assign limited = shifted > 14'd127 ? 7'd127 : shifted[6:0];
    assign metric[axis] = s10_negative[axis] ? -{1'b0, limited} : {1'b0, limited};
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      metric_i <= metric[0];
      metric_q <= metric[1];
    end
  end

endmodule
