// Projection of each beat's four records to their target blocks, and the issue
// of the kept records to the banks. The phase multiplies run in carry-save form
// in the first stage, with the rounding constant and the record's own row or
// column added as one more row, so the second stage's add gives the target
// directly. Then come the range check and same-block resolution, the per-macro
// ranks, and the issue, where cycle k sends every macro its k-th kept record.
// While a beat takes more than one issue cycle the whole pipeline holds and
// beat_ready is low.
module tvp_project
  import tvp_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst,

  input  logic                        beat_valid,
  input  logic [159:0]                beat_data,
  input  logic [9:0]                  beat_index,
  input  logic                        beat_last,
  input  logic                        beat_error,
  input  logic                        beat_discard,
  output logic                        beat_ready,

  input  logic [7:0]                  phase,

  output logic [3:0]                  issue_valid,
  output logic [4*5-1:0]              issue_macro,
  output logic [4*WORD_ADDR_BITS-1:0] issue_addr,
  output logic [4*36-1:0]             issue_data,
  output logic                        issue_tile_end,
  output logic                        issue_tile_error,
  output logic [31:0]                 dropped_count
);

  localparam int SLOTS = 4;
  localparam int SUM_BITS = 24;
  localparam int FIELD_BITS = 35;
  localparam int DATA_BITS = 36;
  localparam int ADDR_BITS = WORD_ADDR_BITS;

  // one row of full adders over a whole vector
  function automatic logic [2*SUM_BITS-1:0] compress(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    logic [SUM_BITS-1:0] sum;
    logic [SUM_BITS-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Radix-4 Booth digits of the phase: a one, a two and a sign per digit. The
  // phase is unsigned, so digit 4 is 0 or 1.
  function automatic logic [14:0] booth_digits(input logic [7:0] factor);
    logic [10:0] bits;
    logic [14:0] digits;
    bits = {2'b00, factor, 1'b0};
    for (int i = 0; i < 5; i++) begin
      digits[3*i] = bits[2*i+1] ^ bits[2*i];
      digits[3*i+1] = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i]) || (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
      digits[3*i+2] = bits[2*i+2];
    end
    return digits;
  endfunction

  // value * factor + addend as a carry-save pair {carry, sum}, modulo 2^24,
  // from the Booth digits of the factor. Each negative row is the complement
  // of its multiple, and its +1 joins the addend below the addend's own bits.
  function automatic logic [2*SUM_BITS-1:0] multiply_carry_save(
    input logic [10:0]         value,
    input logic [14:0]         digits,
    input logic [SUM_BITS-1:0] addend
  );
    logic [SUM_BITS-1:0] wide;
    logic [SUM_BITS-1:0] multiple;
    logic [SUM_BITS-1:0] rows [6];
    logic [2*SUM_BITS-1:0] level1 [2];
    logic [2*SUM_BITS-1:0] level2;
    logic [2*SUM_BITS-1:0] level3;
    wide = {{(SUM_BITS-11){value[10]}}, value};
    rows[5] = addend;
    for (int i = 0; i < 5; i++) begin
      multiple = digits[3*i] ? wide : digits[3*i+1] ? wide << 1 : '0;
      rows[i] = (multiple ^ {SUM_BITS{digits[3*i+2]}}) << (2 * i);
      rows[5][2*i] = digits[3*i+2];
    end
    level1[0] = compress(rows[0], rows[1], rows[2]);
    level1[1] = compress(rows[3], rows[4], rows[5]);
    level2 = compress(level1[0][SUM_BITS-1:0], level1[0][2*SUM_BITS-1:SUM_BITS], level1[1][SUM_BITS-1:0]);
    level3 = compress(level2[SUM_BITS-1:0], level2[2*SUM_BITS-1:SUM_BITS], level1[1][2*SUM_BITS-1:SUM_BITS]);
    return level3;
  endfunction

  // pipeline hold while a beat issues over several cycles
  logic holding;
  logic advance;
  logic take;

  assign advance = !holding;
  assign beat_ready = !holding;
  assign take = beat_valid && !holding;

  // phase is the sequencer's phase from the next edge on. Its Booth digits
  // are registered at that edge, so they change together with the working
  // phase, before the first beat accepted at that edge reaches stage 1.
  logic [14:0] phase_digits;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      phase_digits <= '0;
    else
      phase_digits <= booth_digits(phase);
  end

  // stage 1: carry-save products
  logic [7:0]            column;
  logic [1:0]            quarter;
  logic [SUM_BITS-1:0]   column_addend;
  logic [SUM_BITS-1:0]   row_addend [SLOTS];

  assign column = beat_index[9:2];
  assign quarter = beat_index[1:0];
  assign column_addend = {3'b000, column, 13'h1000};

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      row_addend[s] = {7'b0000000, quarter, 2'(s), 13'h1000};
  end

  logic                      product_beat;
  logic                      product_data;
  logic                      product_last;
  logic                      product_error;
  logic [2*SUM_BITS-1:0]     product_x [SLOTS];
  logic [2*SUM_BITS-1:0]     product_y [SLOTS];
  logic [FIELD_BITS-1:0]     product_field [SLOTS];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      product_beat <= 1'b0;
      product_data <= 1'b0;
      product_last <= 1'b0;
      product_error <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        product_x[s] <= '0;
        product_y[s] <= '0;
        product_field[s] <= '0;
      end
    end else if (advance) begin
      product_beat <= take && !beat_discard;
      product_data <= take && !beat_discard && !beat_error;
      product_last <= beat_last;
      product_error <= beat_error;
      for (int s = 0; s < SLOTS; s++) begin
        product_x[s] <= multiply_carry_save(beat_data[40*s +: 11], phase_digits, column_addend);
        product_y[s] <= multiply_carry_save(beat_data[40*s+11 +: 11], phase_digits, row_addend[s]);
        product_field[s] <= beat_data[40*s +: FIELD_BITS];
      end
    end
  end

  // stage 2: target column and row, 11 bits each with sign
  logic [SUM_BITS-1:0] sum_x [SLOTS];
  logic [SUM_BITS-1:0] sum_y [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      sum_x[s] = product_x[s][SUM_BITS-1:0] + product_x[s][2*SUM_BITS-1:SUM_BITS];
      sum_y[s] = product_y[s][SUM_BITS-1:0] + product_y[s][2*SUM_BITS-1:SUM_BITS];
    end
  end

  logic                  target_beat;
  logic                  target_data;
  logic                  target_last;
  logic                  target_error;
  logic [10:0]           target_column [SLOTS];
  logic [10:0]           target_row [SLOTS];
  logic [FIELD_BITS-1:0] target_field [SLOTS];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      target_beat <= 1'b0;
      target_data <= 1'b0;
      target_last <= 1'b0;
      target_error <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        target_column[s] <= '0;
        target_row[s] <= '0;
        target_field[s] <= '0;
      end
    end else if (advance) begin
      target_beat <= product_beat;
      target_data <= product_data;
      target_last <= product_last;
      target_error <= product_error;
      for (int s = 0; s < SLOTS; s++) begin
        target_column[s] <= sum_x[s][SUM_BITS-1:13];
        target_row[s] <= sum_y[s][SUM_BITS-1:13];
        target_field[s] <= product_field[s];
      end
    end
  end

  // stage 3: range check and same-block resolution
  logic [SLOTS-1:0] survives;
  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] beaten;
  logic [2:0]       drops;
  logic [4:0]       target_macro [SLOTS];
  logic [5:0]       same_macro;

  always_comb begin
    drops = '0;
    for (int s = 0; s < SLOTS; s++) begin
      survives[s] = target_data && target_column[s][10:8] == 3'b000 && target_row[s][10:4] == 7'b0000000;
      drops = drops + 3'(target_data && !survives[s]);
      target_macro[s] = {target_row[s][3:0], target_column[s][0]};
    end
    for (int s = 0; s < SLOTS; s++) begin
      beaten[s] = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        if (j != s && survives[j] && target_row[j][3:0] == target_row[s][3:0]
            && target_column[j][7:0] == target_column[s][7:0]) begin
          if (j < s && target_field[j][26:22] <= target_field[s][26:22])
            beaten[s] = 1'b1;
          if (j > s && target_field[j][26:22] < target_field[s][26:22])
            beaten[s] = 1'b1;
        end
      end
      kept[s] = survives[s] && !beaten[s];
    end
    same_macro[0] = target_macro[0] == target_macro[1];
    same_macro[1] = target_macro[0] == target_macro[2];
    same_macro[2] = target_macro[1] == target_macro[2];
    same_macro[3] = target_macro[0] == target_macro[3];
    same_macro[4] = target_macro[1] == target_macro[3];
    same_macro[5] = target_macro[2] == target_macro[3];
  end

  logic                  resolved_beat;
  logic                  resolved_last;
  logic                  resolved_error;
  logic [SLOTS-1:0]      resolved_kept;
  logic [5:0]            resolved_same_macro;
  logic [2:0]            resolved_drops;
  logic [4:0]            resolved_macro [SLOTS];
  logic [ADDR_BITS-1:0]  resolved_addr [SLOTS];
  logic [FIELD_BITS-1:0] resolved_field [SLOTS];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      resolved_beat <= 1'b0;
      resolved_last <= 1'b0;
      resolved_error <= 1'b0;
      resolved_kept <= '0;
      resolved_same_macro <= '0;
      resolved_drops <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        resolved_macro[s] <= '0;
        resolved_addr[s] <= '0;
        resolved_field[s] <= '0;
      end
    end else if (advance) begin
      resolved_beat <= target_beat;
      resolved_last <= target_last;
      resolved_error <= target_error;
      resolved_kept <= kept;
      resolved_same_macro <= same_macro;
      resolved_drops <= drops;
      for (int s = 0; s < SLOTS; s++) begin
        resolved_macro[s] <= target_macro[s];
        resolved_addr[s] <= target_column[s][7:1];
        resolved_field[s] <= target_field[s];
      end
    end
  end

  // stage 4: rank of each kept record among those of its macro
  logic [1:0] rank [SLOTS];
  logic [1:0] extra_cycles;

  always_comb begin
    rank[0] = 2'd0;
    rank[1] = 2'(resolved_kept[0] && resolved_same_macro[0]);
    rank[2] = 2'(resolved_kept[0] && resolved_same_macro[1]) + 2'(resolved_kept[1] && resolved_same_macro[2]);
    rank[3] = 2'(resolved_kept[0] && resolved_same_macro[3]) + 2'(resolved_kept[1] && resolved_same_macro[4])
            + 2'(resolved_kept[2] && resolved_same_macro[5]);
    extra_cycles = 2'd0;
    for (int s = 1; s < SLOTS; s++) begin
      if (resolved_kept[s] && rank[s] > extra_cycles)
        extra_cycles = rank[s];
    end
  end

  logic                  issuing_beat;
  logic                  issuing_last;
  logic                  issuing_error;
  logic [SLOTS-1:0]      issuing_kept;
  logic [1:0]            issuing_rank [SLOTS];
  logic [4:0]            issuing_macro [SLOTS];
  logic [ADDR_BITS-1:0]  issuing_addr [SLOTS];
  logic [FIELD_BITS-1:0] issuing_field [SLOTS];
  logic [1:0]            issue_cycle;
  logic [1:0]            cycles_left;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      holding <= 1'b0;
      issue_cycle <= '0;
      cycles_left <= '0;
      issuing_beat <= 1'b0;
      issuing_last <= 1'b0;
      issuing_error <= 1'b0;
      issuing_kept <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        issuing_rank[s] <= '0;
        issuing_macro[s] <= '0;
        issuing_addr[s] <= '0;
        issuing_field[s] <= '0;
      end
    end else if (advance) begin
      holding <= resolved_beat && extra_cycles != 2'd0;
      issue_cycle <= '0;
      cycles_left <= resolved_beat ? extra_cycles : 2'd0;
      issuing_beat <= resolved_beat;
      issuing_last <= resolved_last;
      issuing_error <= resolved_error;
      issuing_kept <= resolved_kept;
      for (int s = 0; s < SLOTS; s++) begin
        issuing_rank[s] <= rank[s];
        issuing_macro[s] <= resolved_macro[s];
        issuing_addr[s] <= resolved_addr[s];
        issuing_field[s] <= resolved_field[s];
      end
    end else begin
      holding <= cycles_left != 2'd1;
      issue_cycle <= issue_cycle + 2'd1;
      cycles_left <= cycles_left - 2'd1;
    end
  end

  // Drop count, saturating. The low byte adds each beat's drops, and the upper
  // bits step from their precomputed increment when it carries. That carry
  // comes at most once in 64 beats, so the increment is always ready.
  logic [8:0]  dropped_low_sum;
  logic [23:0] dropped_high_next;
  logic        dropped_high_full;

  assign dropped_low_sum = {1'b0, dropped_count[7:0]} + 9'(resolved_drops);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dropped_count <= '0;
      dropped_high_next <= 24'd1;
      dropped_high_full <= 1'b0;
    end else begin
      dropped_high_next <= dropped_count[31:8] + 24'd1;
      dropped_high_full <= &dropped_count[31:8];
      if (advance && resolved_beat) begin
        if (dropped_low_sum[8] && dropped_high_full)
          dropped_count <= '1;
        else if (dropped_low_sum[8])
          dropped_count <= {dropped_high_next, dropped_low_sum[7:0]};
        else
          dropped_count[7:0] <= dropped_low_sum[7:0];
      end
    end
  end

  // stage 5: issue registers
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issue_valid <= '0;
      issue_macro <= '0;
      issue_addr <= '0;
      issue_data <= '0;
      issue_tile_end <= 1'b0;
      issue_tile_error <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        issue_valid[s] <= issuing_beat && issuing_kept[s] && issuing_rank[s] == issue_cycle;
        issue_macro[5*s +: 5] <= issuing_macro[s];
        issue_addr[ADDR_BITS*s +: ADDR_BITS] <= issuing_addr[s];
        issue_data[DATA_BITS*s +: DATA_BITS] <= {issuing_field[s][34:27], 1'b0, issuing_field[s][26:0]};
      end
      issue_tile_end <= issuing_beat && issuing_last && !holding;
      issue_tile_error <= issuing_beat && issuing_error;
    end
  end

endmodule
