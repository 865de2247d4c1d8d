// Fill tile: LANES_PER_TILE row lanes with registered ports
//
// Every input is registered here on arrival and every output comes straight
// from a register. Lane i takes its lower row from lane i - 1 and its upper
// row from lane i + 1, and the boundary lanes exchange merged entries with
// the neighboring tiles through nbr_lo_* and nbr_hi_*. An output stall
// freezes the whole pipeline behind one clock gate for as long as the stall
// register is set, and out_valid marks the cycles with a new result.
module tvp_fill_tile
  import tvp_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     core_rst,
  input  logic                                     scan_en,
  input  logic [SCAN_CHAINS_TILE-1:0]              scan_in,
  output logic [SCAN_CHAINS_TILE-1:0]              scan_out,
  input  logic [3:0]                               cfg_decay,
  input  logic [4:0]                               cfg_threshold,
  input  logic [63:0]                              cfg_luma_weight,
  input  logic [63:0]                              cfg_depth_weight,
  input  logic                                     seq_valid,
  input  logic                                     seq_pass,
  input  logic                                     seq_first,
  input  logic [7:0]                               seq_column,
  input  logic                                     seq_flush,
  input  logic                                     seq_stall,
  input  logic [WORD_BITS*LANES_PER_TILE-1:0]      bank_rdata,
  output logic [LR_BITS*LANES_PER_TILE-1:0]        bank_wdata,
  input  logic [ENTRY_BITS-1:0]                    nbr_lo_in,
  input  logic [ENTRY_BITS-1:0]                    nbr_hi_in,
  output logic [ENTRY_BITS-1:0]                    nbr_lo_out,
  output logic [ENTRY_BITS-1:0]                    nbr_hi_out,
  output logic [OUT_VEC_BITS*LANES_PER_TILE-1:0]   out_vec,
  output logic                                     out_valid
);

  localparam int L = LANES_PER_TILE;
  localparam int RESULT_STAGES = TILE_OUT_LATENCY - 1;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // input registers
  logic                          reset;
  logic [3:0]                    decay;
  logic [4:0]                    threshold;
  logic [63:0]                   luma_weight;
  logic [63:0]                   depth_weight;
  logic                          step_valid;
  logic                          step_pass;
  logic                          step_first;
  logic                          step_flush;
  logic [WORD_BITS*L-1:0]        words;
  logic [ENTRY_BITS-1:0]         lower_row;
  logic [ENTRY_BITS-1:0]         upper_row;

  // The reset itself is only retimed here, so its register has no reset.
  // It stays on the free clock with the stall register, so that a reset in
  // a freeze clears the stall first and reaches the pipeline an edge later.
  always_ff @(posedge core_clk) begin
    reset <= core_rst;
  end

  // stall register and freeze gate
  logic stall;
  logic pipeline_clock;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= seq_stall;
    end
  end

  tvp_clock_gate u_freeze_gate (
    .clock       (core_clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clock (pipeline_clock)
  );

  // The configuration registers are frozen with the rest, although their
  // inputs are static during a right-to-left pass.
  always_ff @(posedge pipeline_clock) begin
    if (reset) begin
      decay <= '0;
      threshold <= '0;
      luma_weight <= '0;
      depth_weight <= '0;
      step_valid <= 1'b0;
      step_pass <= 1'b0;
      step_first <= 1'b0;
      step_flush <= 1'b0;
      words <= '0;
      lower_row <= '0;
      upper_row <= '0;
    end else begin
      decay <= cfg_decay;
      threshold <= cfg_threshold;
      luma_weight <= cfg_luma_weight;
      depth_weight <= cfg_depth_weight;
      step_valid <= seq_valid;
      step_pass <= seq_pass;
      step_first <= seq_first;
      step_flush <= seq_flush;
      words <= bank_rdata;
      lower_row <= nbr_lo_in;
      upper_row <= nbr_hi_in;
    end
  end

  // lanes and in-tile neighbor exchange
  logic [ENTRY_BITS-1:0] merged [L];
  logic [ENTRY_BITS-1:0] aligned [L];

  for (genvar i = 0; i < L; i++) begin : g_lane
    logic [ENTRY_BITS-1:0] lower_entry;
    logic [ENTRY_BITS-1:0] upper_entry;

    if (i == 0) begin : g_lower_port
      assign lower_entry = lower_row;
    end else begin : g_lower_lane
      assign lower_entry = aligned[i - 1];
    end

    if (i == L - 1) begin : g_upper_port
      assign upper_entry = upper_row;
    end else begin : g_upper_lane
      assign upper_entry = aligned[i + 1];
    end

    tvp_lane u_lane (
      .clock         (pipeline_clock),
      .reset         (reset),
      .scan_enable   (scan_en),
      .decay         (decay),
      .threshold     (threshold),
      .luma_weight   (luma_weight),
      .depth_weight  (depth_weight),
      .step_valid    (step_valid),
      .step_pass     (step_pass),
      .step_first    (step_first),
      .step_flush    (step_flush),
      .word          (words[WORD_BITS*i +: WORD_BITS]),
      .lower_entry   (lower_entry),
      .upper_entry   (upper_entry),
      .merged_entry  (merged[i]),
      .aligned_entry (aligned[i]),
      .lr_result     (bank_wdata[LR_BITS*i +: LR_BITS]),
      .out_vec       (out_vec[OUT_VEC_BITS*i +: OUT_VEC_BITS])
    );
  end

  assign nbr_lo_out = merged[0];
  assign nbr_hi_out = merged[L - 1];

  // result strobe
  // The right-to-left step of column c completes the window of column c + 1
  // and the flush step that of column 0, so the first step (column 255)
  // gives no result.
  logic [RESULT_STAGES-1:0] result_delay;

  always_ff @(posedge pipeline_clock) begin
    if (reset) begin
      result_delay <= '0;
    end else begin
      result_delay <= {result_delay[RESULT_STAGES-2:0], step_valid & step_pass & ~step_first};
    end
  end

  // out_valid runs on the free clock, so that it drops in a frozen cycle
  always_ff @(posedge core_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= ~stall & result_delay[RESULT_STAGES-1];
    end
  end

endmodule
