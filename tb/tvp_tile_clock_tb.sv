// Fill tile clock-gate testbench: the freeze and filter clocks against the specification
`timescale 1ns/1ps

module tvp_tile_clock_tb;
  import tvp_pkg::*;

  localparam int L = LANES_PER_TILE;
  localparam int GATES = L + 1;
  localparam int TILES = 8;
  localparam int REPORTED = 20;
  localparam int NO_STEP = -1000;

  // clock
  real period_ns = 0.680;
  logic core_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever
      #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // tile
  logic                           core_rst = 1'b1;
  logic                           scan_en = 1'b0;
  logic [SCAN_CHAINS_TILE-1:0]    scan_in = '0;
  logic [SCAN_CHAINS_TILE-1:0]    scan_out;
  logic [3:0]                     cfg_decay = '0;
  logic [4:0]                     cfg_threshold = '0;
  logic [63:0]                    cfg_luma_weight = '0;
  logic [63:0]                    cfg_depth_weight = '0;
  logic                           seq_valid = 1'b0;
  logic                           seq_pass = 1'b0;
  logic                           seq_first = 1'b0;
  logic [7:0]                     seq_column = '0;
  logic                           seq_flush = 1'b0;
  logic                           seq_stall = 1'b0;
  logic [WORD_BITS*L-1:0]         bank_rdata = '0;
  logic [LR_BITS*L-1:0]           bank_wdata;
  logic [ENTRY_BITS-1:0]          nbr_lo_in = '0;
  logic [ENTRY_BITS-1:0]          nbr_hi_in = '0;
  logic [ENTRY_BITS-1:0]          nbr_lo_out;
  logic [ENTRY_BITS-1:0]          nbr_hi_out;
  logic [OUT_VEC_BITS*L-1:0]      out_vec;
  logic                           out_valid;

  tvp_fill_tile dut (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cfg_decay        (cfg_decay),
    .cfg_threshold    (cfg_threshold),
    .cfg_luma_weight  (cfg_luma_weight),
    .cfg_depth_weight (cfg_depth_weight),
    .seq_valid        (seq_valid),
    .seq_pass         (seq_pass),
    .seq_first        (seq_first),
    .seq_column       (seq_column),
    .seq_flush        (seq_flush),
    .seq_stall        (seq_stall),
    .bank_rdata       (bank_rdata),
    .bank_wdata       (bank_wdata),
    .nbr_lo_in        (nbr_lo_in),
    .nbr_hi_in        (nbr_hi_in),
    .nbr_lo_out       (nbr_lo_out),
    .nbr_hi_out       (nbr_hi_out),
    .out_vec          (out_vec),
    .out_valid        (out_valid)
  );

  // edges that each gate passed, counted by tvp_tile_clock_watch
  int gates_found [GATES];
  int unknown_gates = 0;
  int gate_edges [GATES];

  // random numbers of our own, so that a seed gives the same run in any simulator
  int unsigned state = 32'h2545_F491;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic logic [63:0] random_word();
    return {next_random(), next_random()};
  endfunction

  // verdict
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORTED)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // The specification's clock rules, as they stand before the coming edge: the tile's reset
  // and stall registers, the edges at which it was not frozen (ticks), and the tick at which
  // it last sampled a right-to-left step with its reset register clear.
  bit reset_set = 1'b1;
  bit stall_set = 1'b0;
  int tick = 0;
  int step_tick = NO_STEP;
  bit judging = 1'b0;
  logic [OUT_VEC_BITS*L-1:0] held_out_vec;

  int edges = 0;
  int frozen_edges = 0;
  int filter_edges = 0;
  int stopped_edges = 0;
  int scan_edges = 0;
  int held_checks = 0;
  int scan_misses = 0;

  // Judges the rising edge just passed, at the falling edge after it, while the inputs that
  // it sampled are still driven.
  task automatic judge();
    bit frozen;
    bit pipeline_edge;
    bit filter_edge;
    int this_tick;
    frozen = stall_set && !scan_en;
    pipeline_edge = scan_en || !frozen;
    this_tick = frozen ? tick : tick + 1;
    filter_edge = scan_en || (!frozen && (reset_set || (this_tick - step_tick >= 1
                                                        && this_tick - step_tick <= TILE_OUT_LATENCY + 1)));
    if (judging) begin
      edges++;
      frozen_edges += frozen;
      filter_edges += filter_edge && !scan_en;
      stopped_edges += !filter_edge;
      scan_edges += scan_en;
      if (gate_edges[0] != int'(pipeline_edge))
        fail($sformatf("the freeze gate passed %0d edges where the specification gives %0d (stall %b, scan_en %b)",
                       gate_edges[0], pipeline_edge, stall_set, scan_en));
      for (int lane = 0; lane < L; lane++) begin
        if (gate_edges[1 + lane] != int'(filter_edge)) begin
          scan_misses += scan_en;
          fail($sformatf("lane %0d's filter clock passed %0d edges where the specification gives %0d (%0d edges after the last right-to-left step, reset %b, frozen %b, scan_en %b)",
                         lane, gate_edges[1 + lane], filter_edge, this_tick - step_tick, reset_set, frozen, scan_en));
        end
        if (!filter_edge) begin
          held_checks++;
          if (out_vec[OUT_VEC_BITS * lane +: OUT_VEC_BITS] !== held_out_vec[OUT_VEC_BITS * lane +: OUT_VEC_BITS])
            fail($sformatf("lane %0d's out_vec changed while its filter clock was stopped", lane));
        end
      end
    end
    for (int gate = 0; gate < GATES; gate++)
      gate_edges[gate] = 0;
    held_out_vec = out_vec;

    if (!frozen) begin
      tick = this_tick;
      if (reset_set)
        step_tick = NO_STEP;
      else if (seq_valid && seq_pass)
        step_tick = tick;
    end
    stall_set = reset_set ? 1'b0 : seq_stall;
    reset_set = core_rst;
  endtask

  // the coming edge is frozen
  function automatic bit coming_frozen();
    return stall_set && !scan_en;
  endfunction

  // junk on every input that carries nothing while no step is presented
  task automatic drive_idle();
    seq_valid = 1'b0;
    seq_pass = 1'(below(2));
    seq_first = 1'(below(2));
    seq_flush = 1'(below(2));
    seq_column = 8'(below(256));
    bank_rdata = {random_word(), random_word()};
    nbr_lo_in = ENTRY_BITS'(random_word());
    nbr_hi_in = ENTRY_BITS'(random_word());
  endtask

  // A stall starts at stall_percent and lasts up to eight edges. It is driven only where the
  // edge after the one that samples it is a paused slot, which next_step keeps.
  int stall_percent = 0;
  int stall_left = 0;

  task automatic drive_stall();
    if (stall_percent == 0)
      stall_left = 0;
    else if (stall_left == 0 && below(100) < stall_percent)
      stall_left = 1 + below(8);
    seq_stall = stall_left != 0;
    if (stall_left != 0)
      stall_left--;
  endtask

  task automatic next_edge();
    @(negedge core_clk);
    judge();
    drive_idle();
    drive_stall();
  endtask

  task automatic idle(input int count);
    repeat (count)
      next_edge();
  endtask

  // one step of a pass, after gap_percent chances of a gap, at an edge that is not frozen
  task automatic next_step(input bit right_to_left, input bit flush, input int column, input int gap_percent);
    while (below(100) < gap_percent)
      next_edge();
    next_edge();
    while (coming_frozen())
      next_edge();
    seq_valid = 1'b1;
    seq_pass = right_to_left;
    seq_first = right_to_left ? column == 255 && !flush : column == 0;
    seq_flush = flush;
    seq_column = 8'(column);
  endtask

  // the working copies change between passes, as they do at the top
  task automatic new_configuration();
    cfg_decay = 4'(below(16));
    cfg_threshold = 5'(below(32));
    cfg_luma_weight = random_word();
    cfg_depth_weight = random_word();
  endtask

  task automatic pulse_reset(input int length);
    next_edge();
    core_rst = 1'b1;
    idle(length);
    core_rst = 1'b0;
  endtask

  // The tile is idle, with no stall, and scan_en stays high for some edges.
  task automatic shift(input int length);
    stall_percent = 0;
    while (coming_frozen() || stall_left != 0)
      next_edge();
    scan_en = 1'b1;
    for (int k = 0; k < length; k++) begin
      next_edge();
      if (k % 5 == 0)
        new_configuration();
    end
    scan_en = 1'b0;
  endtask

  // Idle between passes: the configuration changes, which a running filter clock would show
  // on out_vec, and now and then a reset or a spell of scan_en comes.
  task automatic between_passes(input int length);
    for (int k = 0; k < length; k++) begin
      next_edge();
      if (k % 7 == 3)
        new_configuration();
    end
    case (below(4))
      0: pulse_reset(1 + below(4));
      1: shift(8 + below(40));
      default: ;
    endcase
    idle(4 + below(20));
  endtask

  // A tile's two passes. Stalls come from the last write-back until the pass has drained.
  // The right-to-left pass may be cut short without its flush step, or by a reset.
  task automatic run_tile(input int gap_percent, input int stall, input int stop_at, input int reset_at);
    for (int column = 0; column < 256; column++)
      next_step(1'b0, 1'b0, column, gap_percent);
    idle(TILE_WB_LATENCY + 6);
    stall_percent = stall;
    for (int column = 255; column >= 0; column--) begin
      if (column == stop_at)
        break;
      if (column == reset_at) begin
        core_rst = 1'b1;
        idle(1 + below(3));
        core_rst = 1'b0;
      end
      next_step(1'b1, 1'b0, column, gap_percent);
    end
    if (stop_at < 0)
      next_step(1'b1, 1'b1, 0, gap_percent);

    // a reset inside the drain after the flush step, at one of its edges
    if (reset_at == -2) begin
      idle(below(TILE_OUT_LATENCY + 2));
      core_rst = 1'b1;
      idle(1 + below(2));
      core_rst = 1'b0;
    end
    idle(TILE_OUT_LATENCY + 8);
    stall_percent = 0;
    between_passes(20 + below(60));
  endtask

  int seed = 1;

  initial begin
    fork
      begin
        #(100_000.0);
        fail("watchdog");
        $display("BENCH FAIL (%0d errors)", errors);
        $finish;
      end
    join_none
    if ($value$plusargs("seed=%d", seed))
      state = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    for (int gate = 0; gate < GATES; gate++)
      gate_edges[gate] = 0;
    new_configuration();
    drive_idle();

    // The tile is judged once its reset register and stall register are known.
    @(posedge core_clk);
    @(posedge core_clk);
    @(negedge core_clk);
    reset_set = 1'b1;
    stall_set = 1'b0;
    for (int gate = 0; gate < GATES; gate++)
      gate_edges[gate] = 0;
    held_out_vec = out_vec;
    judging = 1'b1;
    idle(3);
    core_rst = 1'b0;
    idle(20);

    run_tile(0, 0, -1, -1);
    run_tile(30, 0, -1, -1);
    run_tile(20, 25, -1, -1);
    run_tile(10, 40, -1, -2);
    run_tile(20, 30, 100, -1);
    run_tile(0, 50, -1, 128);
    shift(30);
    idle(10);
    for (int tile = 0; tile < TILES; tile++)
      run_tile(below(40), below(60), below(4) == 0 ? below(256) : -1,
               below(3) == 0 ? below(256) : below(3) == 0 ? -2 : -1);

    // every gate must have been found and seen at work
    for (int gate = 0; gate < GATES; gate++)
      if (gates_found[gate] != 1)
        fail($sformatf("gate %0d of the tile was found %0d times, expected once", gate, gates_found[gate]));
    if (unknown_gates != 0)
      fail($sformatf("%0d clock gates that the bench does not know", unknown_gates));
    if (filter_edges == 0 || stopped_edges == 0 || scan_edges == 0 || frozen_edges == 0)
      fail("a kind of edge was never judged");
    $display("%0d edges judged: %0d frozen, %0d with the filter clocks running outside scan, %0d with them stopped, %0d with scan_en high; out_vec held %0d times",
             edges, frozen_edges, filter_edges, stopped_edges, scan_edges, held_checks);
    if (scan_misses != 0)
      $display("%0d of the filter clocks' misses came with scan_en high", scan_misses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
