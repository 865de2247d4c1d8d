// Row lane of the fill tile
//
// The lane runs the one-cycle propagation step on every step word, sends the
// left-to-right result back to the bank and merges the right-to-left result
// with the stored one. Merged entries of its own row and of the rows below and
// above are delayed to the latency of the exchange between tiles and shifted
// into a 3x3 window on every valid right-to-left step. The smoothing filter
// behind the window is a fixed-latency pipeline on a gated clock, which stops
// once no right-to-left step has been seen for longer than the pipeline depth.
module tvp_lane
  import tvp_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    scan_enable,
  input  logic [3:0]              decay,
  input  logic [4:0]              threshold,
  input  logic [63:0]             luma_weight,
  input  logic [63:0]             depth_weight,
  input  logic                    step_valid,
  input  logic                    step_pass,
  input  logic                    step_first,
  input  logic                    step_flush,
  input  logic [WORD_BITS-1:0]    word,
  input  logic [ENTRY_BITS-1:0]   lower_entry,
  input  logic [ENTRY_BITS-1:0]   upper_entry,
  output logic [ENTRY_BITS-1:0]   merged_entry,
  output logic [ENTRY_BITS-1:0]   aligned_entry,
  output logic [LR_BITS-1:0]      lr_result,
  output logic [OUT_VEC_BITS-1:0] out_vec
);

  localparam int WINDOW = 9;
  localparam int CENTRE = 4;
  localparam int RECIP_ENTRIES = 136;
  localparam int GATE_COUNT_BITS = 5;

  typedef logic [16:0] recip_table_t [RECIP_ENTRIES];

  // Entry 0 holds 2^16 so that sw == 0 goes through the normal path: the
  // centre vector is then fed in as sx, and (vx * 2^16 + 4096) >>> 13 is 8 * vx.
  function automatic recip_table_t recip_table();
    recip_table_t table_value;
    table_value[0] = 17'd65536;
    for (int sum = 1; sum < RECIP_ENTRIES; sum++) begin
      table_value[sum] = 17'((65536 + sum / 2) / sum);
    end
    return table_value;
  endfunction

  localparam recip_table_t RECIP = recip_table();

  // projected fields of the step word
  logic signed [10:0] word_vx;
  logic signed [10:0] word_vy;
  logic [4:0]         word_depth;
  logic               word_hole;

  assign word_vx = word[10:0];
  assign word_vy = word[21:11];
  assign word_depth = word[26:22];
  assign word_hole = word[27];

  // propagation step
  logic [LR_BITS-1:0] carry;
  logic [LR_BITS-1:0] next_carry;
  logic [LR_BITS-1:0] step_result;
  logic [LR_BITS-1:0] decayed_carry;
  logic               carry_live;
  logic [4:0]         decayed;
  logic               carry_kept;
  logic               word_wins;

  always_comb begin
    carry_live = carry[27] & ~step_first;
    decayed = 5'd0;
    if (carry_live && carry[26:22] > {1'b0, decay}) begin
      decayed = carry[26:22] - {1'b0, decay};
    end
    carry_kept = carry_live && decayed >= threshold;
    word_wins = !carry_live || word_depth >= decayed;
    decayed_carry = {1'b1, decayed, carry[21:0]};

    if (!word_hole) begin
      step_result = {1'b1, word_depth, word_vy, word_vx};
      next_carry = word_wins ? step_result : decayed_carry;
    end else if (carry_kept) begin
      step_result = decayed_carry;
      next_carry = decayed_carry;
    end else begin
      step_result = '0;
      next_carry = '0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      carry <= '0;
    end else if (step_valid && !step_flush) begin
      carry <= next_carry;
    end
  end

  // step results and step flags
  logic [LR_BITS-1:0]   result_reg;
  logic [WORD_BITS-1:0] word_reg;
  logic                 flush_reg;
  logic [3:0]           shift_delay;
  logic [3:0]           first_delay;

  always_ff @(posedge clock) begin
    if (reset) begin
      result_reg <= '0;
      word_reg <= '0;
      flush_reg <= 1'b0;
      shift_delay <= '0;
      first_delay <= '0;
    end else begin
      result_reg <= step_result;
      word_reg <= word;
      flush_reg <= step_flush;
      shift_delay <= {shift_delay[2:0], step_valid & step_pass};
      first_delay <= {first_delay[2:0], step_first};
    end
  end

  // left-to-right write-back
  always_ff @(posedge clock) begin
    if (reset) begin
      lr_result <= '0;
    end else begin
      lr_result <= result_reg;
    end
  end

  // merge with the stored left-to-right result
  logic [LR_BITS-1:0]    stored;
  logic [LR_BITS-1:0]    picked;
  logic [ENTRY_BITS-1:0] merged_next;
  logic                  take_stored;

  assign stored = word_reg[63:36];

  always_comb begin
    take_stored = stored[27] && (!result_reg[27] || result_reg[26:22] <= stored[26:22]);
    if (take_stored) begin
      picked = stored;
    end else if (result_reg[27]) begin
      picked = result_reg;
    end else begin
      picked = '0;
    end

    if (flush_reg) begin
      merged_next = '0;
    end else if (!word_reg[27]) begin
      merged_next = {word_reg[35:28], 1'b0, 1'b1, word_reg[26:0]};
    end else begin
      merged_next = {8'd0, 1'b1, picked};
    end
  end

  // merged entry and exchange alignment
  logic [ENTRY_BITS-1:0] merged_delay;

  always_ff @(posedge clock) begin
    if (reset) begin
      merged_entry <= '0;
      merged_delay <= '0;
      aligned_entry <= '0;
    end else begin
      merged_entry <= merged_next;
      merged_delay <= merged_entry;
      aligned_entry <= merged_delay;
    end
  end

  // Filter clock gate. It opens with the registered step and stays open for
  // the pipeline depth after the last right-to-left step, so the flush column
  // reaches out_vec, and it also opens for the reset.
  logic [GATE_COUNT_BITS-1:0] gate_count;
  logic                       gate_enable;
  logic                       filter_clock;

  always_ff @(posedge clock) begin
    if (reset) begin
      gate_count <= '0;
    end else if (step_valid && step_pass) begin
      gate_count <= GATE_COUNT_BITS'(TILE_OUT_LATENCY);
    end else if (gate_count != '0) begin
      gate_count <= gate_count - 1'b1;
    end
  end

  assign gate_enable = reset | (step_valid & step_pass) | (gate_count != '0);

  tvp_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (filter_clock)
  );

  // 3x3 window, index 3 * row + column with row 0 below and column 0 at c - 1.
  // The first step of a pass clears the older columns, so column 256 reads as
  // invalid also after a pass that was abandoned before its flush step.
  logic [ENTRY_BITS-1:0] window [WINDOW];
  logic                  window_shift;
  logic                  window_first;

  assign window_shift = shift_delay[3];
  assign window_first = first_delay[3];

  always_ff @(posedge filter_clock) begin
    if (reset) begin
      for (int e = 0; e < WINDOW; e++) begin
        window[e] <= '0;
      end
    end else if (window_shift) begin
      window[0] <= lower_entry;
      window[3] <= aligned_entry;
      window[6] <= upper_entry;
      for (int row = 0; row < 3; row++) begin
        window[3 * row + 1] <= window_first ? '0 : window[3 * row];
        window[3 * row + 2] <= window_first ? '0 : window[3 * row + 1];
      end
    end
  end

  // weight index, for the eight entries around the centre (whose index is 0)
  logic [3:0]         index_next [WINDOW - 1];
  logic               by_luma_next [WINDOW];
  logic [3:0]         index_reg [WINDOW - 1];
  logic               by_luma_reg [WINDOW];
  logic               valid_reg [WINDOW];
  logic signed [10:0] vx_index [WINDOW];
  logic signed [10:0] vy_index [WINDOW];
  logic [6:1]         centre_valid;

  function automatic int around(int neighbor);
    return neighbor < CENTRE ? neighbor : neighbor + 1;
  endfunction

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      by_luma_next[e] = !window[CENTRE][28] && !window[e][28];
    end
    for (int n = 0; n < WINDOW - 1; n++) begin
      logic [7:0] luma_difference;
      logic [4:0] depth_difference;
      if (window[CENTRE][36:29] >= window[around(n)][36:29]) begin
        luma_difference = window[CENTRE][36:29] - window[around(n)][36:29];
      end else begin
        luma_difference = window[around(n)][36:29] - window[CENTRE][36:29];
      end
      if (window[CENTRE][26:22] >= window[around(n)][26:22]) begin
        depth_difference = window[CENTRE][26:22] - window[around(n)][26:22];
      end else begin
        depth_difference = window[around(n)][26:22] - window[CENTRE][26:22];
      end
      index_next[n] = by_luma_next[around(n)] ? luma_difference[7:4] : depth_difference[4:1];
    end
  end

  always_ff @(posedge filter_clock) begin
    if (reset) begin
      for (int n = 0; n < WINDOW - 1; n++) begin
        index_reg[n] <= '0;
      end
      for (int e = 0; e < WINDOW; e++) begin
        by_luma_reg[e] <= 1'b0;
        valid_reg[e] <= 1'b0;
        vx_index[e] <= '0;
        vy_index[e] <= '0;
      end
    end else begin
      for (int n = 0; n < WINDOW - 1; n++) begin
        index_reg[n] <= index_next[n];
      end
      for (int e = 0; e < WINDOW; e++) begin
        by_luma_reg[e] <= by_luma_next[e];
        valid_reg[e] <= window[e][27];
        vx_index[e] <= window[e][10:0];
        vy_index[e] <= window[e][21:11];
      end
    end
  end

  // weight lookup
  logic [3:0]         weight [WINDOW];
  logic signed [10:0] vx_weight [WINDOW];
  logic signed [10:0] vy_weight [WINDOW];

  always_ff @(posedge filter_clock) begin
    if (reset) begin
      for (int e = 0; e < WINDOW; e++) begin
        weight[e] <= '0;
        vx_weight[e] <= '0;
        vy_weight[e] <= '0;
      end
      centre_valid[1] <= 1'b0;
    end else begin
      for (int n = 0; n < WINDOW - 1; n++) begin
        if (!valid_reg[around(n)]) begin
          weight[around(n)] <= '0;
        end else if (by_luma_reg[around(n)]) begin
          weight[around(n)] <= luma_weight[4 * index_reg[n] +: 4];
        end else begin
          weight[around(n)] <= depth_weight[4 * index_reg[n] +: 4];
        end
      end
      if (!valid_reg[CENTRE]) begin
        weight[CENTRE] <= '0;
      end else if (by_luma_reg[CENTRE]) begin
        weight[CENTRE] <= luma_weight[3:0];
      end else begin
        weight[CENTRE] <= depth_weight[3:0];
      end
      for (int e = 0; e < WINDOW; e++) begin
        vx_weight[e] <= vx_index[e];
        vy_weight[e] <= vy_index[e];
      end
      centre_valid[1] <= valid_reg[CENTRE];
    end
  end

  // products and row weight sums
  logic signed [14:0] product_x [WINDOW];
  logic signed [14:0] product_y [WINDOW];
  logic [5:0]         row_weight [3];
  logic               weights_zero;
  logic signed [10:0] centre_vx;
  logic signed [10:0] centre_vy;

  always_ff @(posedge filter_clock) begin
    if (reset) begin
      for (int e = 0; e < WINDOW; e++) begin
        product_x[e] <= '0;
        product_y[e] <= '0;
      end
      for (int row = 0; row < 3; row++) begin
        row_weight[row] <= '0;
      end
      weights_zero <= 1'b0;
      centre_vx <= '0;
      centre_vy <= '0;
      centre_valid[2] <= 1'b0;
    end else begin
      for (int e = 0; e < WINDOW; e++) begin
        product_x[e] <= $signed({1'b0, weight[e]}) * vx_weight[e];
        product_y[e] <= $signed({1'b0, weight[e]}) * vy_weight[e];
      end
      for (int row = 0; row < 3; row++) begin
        row_weight[row] <= 6'(weight[3 * row]) + 6'(weight[3 * row + 1]) + 6'(weight[3 * row + 2]);
      end
      weights_zero <= (weight[0] | weight[1] | weight[2] | weight[3] | weight[4]
                       | weight[5] | weight[6] | weight[7] | weight[8]) == 4'd0;
      centre_vx <= vx_weight[CENTRE];
      centre_vy <= vy_weight[CENTRE];
      centre_valid[2] <= centre_valid[1];
    end
  end

  // row sums, with the centre vector standing in for sx and sy when sw == 0
  logic signed [16:0] row_x [3];
  logic signed [16:0] row_y [3];
  logic [7:0]         weight_sum;
  logic signed [10:0] zero_vx;
  logic signed [10:0] zero_vy;

  assign zero_vx = weights_zero ? centre_vx : 11'sd0;
  assign zero_vy = weights_zero ? centre_vy : 11'sd0;

  always_ff @(posedge filter_clock) begin
    if (reset) begin
      for (int row = 0; row < 3; row++) begin
        row_x[row] <= '0;
        row_y[row] <= '0;
      end
      weight_sum <= '0;
      centre_valid[3] <= 1'b0;
    end else begin
      row_x[0] <= 17'(product_x[0]) + 17'(product_x[1]) + 17'(product_x[2]);
      row_y[0] <= 17'(product_y[0]) + 17'(product_y[1]) + 17'(product_y[2]);
      row_x[1] <= 17'(product_x[3]) + 17'(product_x[4]) + 17'(product_x[5]) + 17'(zero_vx);
      row_y[1] <= 17'(product_y[3]) + 17'(product_y[4]) + 17'(product_y[5]) + 17'(zero_vy);
      row_x[2] <= 17'(product_x[6]) + 17'(product_x[7]) + 17'(product_x[8]);
      row_y[2] <= 17'(product_y[6]) + 17'(product_y[7]) + 17'(product_y[8]);
      weight_sum <= 8'(row_weight[0]) + 8'(row_weight[1]) + 8'(row_weight[2]);
      centre_valid[3] <= centre_valid[2];
    end
  end

  // window sums and reciprocal
  logic signed [18:0] sum_x;
  logic signed [18:0] sum_y;
  logic [16:0]        recip;

  always_ff @(posedge filter_clock) begin
    if (reset) begin
      sum_x <= '0;
      sum_y <= '0;
      recip <= '0;
      centre_valid[4] <= 1'b0;
    end else begin
      sum_x <= 19'(row_x[0]) + 19'(row_x[1]) + 19'(row_x[2]);
      sum_y <= 19'(row_y[0]) + 19'(row_y[1]) + 19'(row_y[2]);
      recip <= (weight_sum < 8'(RECIP_ENTRIES)) ? RECIP[weight_sum] : 17'd0;
      centre_valid[4] <= centre_valid[3];
    end
  end

  // normalization, partial products on 6, 6 and 5 bits of the reciprocal
  logic signed [24:0] partial_x [2];
  logic signed [24:0] partial_y [2];
  logic signed [23:0] partial_x_top;
  logic signed [23:0] partial_y_top;

  always_ff @(posedge filter_clock) begin
    if (reset) begin
      for (int part = 0; part < 2; part++) begin
        partial_x[part] <= '0;
        partial_y[part] <= '0;
      end
      partial_x_top <= '0;
      partial_y_top <= '0;
      centre_valid[5] <= 1'b0;
    end else begin
      partial_x[0] <= sum_x * $signed({1'b0, recip[5:0]});
      partial_y[0] <= sum_y * $signed({1'b0, recip[5:0]});
      partial_x[1] <= sum_x * $signed({1'b0, recip[11:6]});
      partial_y[1] <= sum_y * $signed({1'b0, recip[11:6]});
      partial_x_top <= sum_x * $signed({1'b0, recip[16:12]});
      partial_y_top <= sum_y * $signed({1'b0, recip[16:12]});
      centre_valid[5] <= centre_valid[4];
    end
  end

  // rounding
  logic signed [36:0] scaled_x;
  logic signed [36:0] scaled_y;
  logic signed [23:0] rounded_x;
  logic signed [23:0] rounded_y;

  assign scaled_x = 37'(partial_x[0]) + (37'(partial_x[1]) <<< 6) + (37'(partial_x_top) <<< 12) + 37'sd4096;
  assign scaled_y = 37'(partial_y[0]) + (37'(partial_y[1]) <<< 6) + (37'(partial_y_top) <<< 12) + 37'sd4096;

  always_ff @(posedge filter_clock) begin
    if (reset) begin
      rounded_x <= '0;
      rounded_y <= '0;
      centre_valid[6] <= 1'b0;
    end else begin
      rounded_x <= scaled_x[36:13];
      rounded_y <= scaled_y[36:13];
      centre_valid[6] <= centre_valid[5];
    end
  end

  // saturation and output register
  logic signed [13:0] out_x;
  logic signed [13:0] out_y;

  always_comb begin
    if (rounded_x > 24'sd8191) begin
      out_x = 14'sd8191;
    end else if (rounded_x < -24'sd8192) begin
      out_x = -14'sd8192;
    end else begin
      out_x = rounded_x[13:0];
    end
    if (rounded_y > 24'sd8191) begin
      out_y = 14'sd8191;
    end else if (rounded_y < -24'sd8192) begin
      out_y = -14'sd8192;
    end else begin
      out_y = rounded_y[13:0];
    end
  end

  always_ff @(posedge filter_clock) begin
    if (reset) begin
      out_vec <= '0;
    end else if (centre_valid[6]) begin
      out_vec <= {1'b1, out_y, out_x};
    end else begin
      out_vec <= '0;
    end
  end

endmodule
