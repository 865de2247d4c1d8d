// Unit testbench of the fill tile against the reference model's lane traces
//
// The bench plays the banks and the sequencer for one tile: a left-to-right
// pass whose results are written back, then a right-to-left pass with its
// flush step, with random gaps between steps and junk on every input during
// the gaps. Output stalls freeze the tile at random from the last write-back
// until the pass has drained, and latencies are counted in the edges that
// are not frozen. Each neighbor input is either looped back through one
// register, frozen with the tile as the top's spine is, or driven with the
// merged entries of the model's neighbor row at the exchange latency. Vector
// files come from +vectors=DIR (count, headers, words, lr, merged, out, nbr).
module tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tvp_pkg::*;

  localparam int L = LANES_PER_TILE;
  localparam int MAX_CASES = 64;
  localparam int HEADER_WORDS = 8;
  localparam int REPORT_LIMIT = 20;

  // tile ports
  logic                             core_clk = 1'b0;
  logic                             core_rst;
  logic                             scan_en;
  logic [SCAN_CHAINS_TILE-1:0]      scan_in;
  logic [SCAN_CHAINS_TILE-1:0]      scan_out;
  logic [3:0]                       cfg_decay;
  logic [4:0]                       cfg_threshold;
  logic [63:0]                      cfg_luma_weight;
  logic [63:0]                      cfg_depth_weight;
  logic                             seq_valid;
  logic                             seq_pass;
  logic                             seq_first;
  logic [7:0]                       seq_column;
  logic                             seq_flush;
  logic                             seq_stall;
  logic [WORD_BITS*L-1:0]           bank_rdata;
  logic [LR_BITS*L-1:0]             bank_wdata;
  logic [ENTRY_BITS-1:0]            nbr_lo_in;
  logic [ENTRY_BITS-1:0]            nbr_hi_in;
  logic [ENTRY_BITS-1:0]            nbr_lo_out;
  logic [ENTRY_BITS-1:0]            nbr_hi_out;
  logic [OUT_VEC_BITS*L-1:0]        out_vec;
  logic                             out_valid;

  always #0.5 core_clk = ~core_clk;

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

  // vectors
  logic [31:0]           count_mem [1];
  logic [63:0]           header_mem [MAX_CASES * HEADER_WORDS];
  logic [63:0]           word_mem [MAX_CASES * L * 256];
  logic [27:0]           lr_mem [MAX_CASES * L * 256];
  logic [36:0]           merged_mem [MAX_CASES * L * 256];
  logic [28:0]           out_mem [MAX_CASES * L * 256];
  logic [36:0]           nbr_mem [MAX_CASES * 2 * 256];

  // neighbor sources
  logic                  lower_driven;
  logic                  upper_driven;
  logic [ENTRY_BITS-1:0] lower_loop;
  logic [ENTRY_BITS-1:0] upper_loop;
  logic [ENTRY_BITS-1:0] lower_drive;
  logic [ENTRY_BITS-1:0] upper_drive;

  // Edges are counted twice: cycle counts them all, tick only those at which
  // the tile is not frozen. frozen tells at a negedge that the coming edge
  // is frozen (seq_stall was 1 at the edge before it), edge_frozen that the
  // edge just passed was.
  int cycle = 0;
  int tick = 0;
  bit frozen = 1'b0;
  bit edge_frozen = 1'b0;
  int frozen_cycles = 0;

  always @(posedge core_clk) begin
    cycle++;
    edge_frozen = frozen;
    if (frozen) begin
      frozen_cycles++;
    end else begin
      tick++;
      lower_loop <= nbr_lo_out;
      upper_loop <= nbr_hi_out;
    end
    frozen = seq_stall;
  end

  assign nbr_lo_in = lower_driven ? lower_drive : lower_loop;
  assign nbr_hi_in = upper_driven ? upper_drive : upper_loop;

  // steps by the tick of the edge that samples them
  typedef struct {
    int  test_case;
    bit  right_to_left;
    bit  flush;
    int  column;
    bit  check;
  } step_t;

  step_t                 steps [int];
  logic [ENTRY_BITS-1:0] lower_schedule [int];
  logic [ENTRY_BITS-1:0] upper_schedule [int];
  logic [63:0]           bank [L][256];

  int passed = 0;
  int failed = 0;
  int lr_checks = 0;
  int merged_checks = 0;
  int out_checks = 0;
  int frozen_checks = 0;

  // results of the current pass, by column
  int result_count [256];
  bit result_expected [256];

  // the filter clock must stop between right-to-left passes
  int gated_cycles = 0;

  always @(negedge core_clk) begin
    if (dut.g_lane[0].u_lane.gate_enable === 1'b0) begin
      gated_cycles++;
    end
  end

  function automatic int index_of(int test_case, int lane, int column);
    return (test_case * L + lane) * 256 + column;
  endfunction

  task automatic expect_value(string name, int test_case, int lane, int column,
                              logic [63:0] got, logic [63:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL %s case %0d lane %0d column %0d: got %h, expected %h",
                 name, test_case, lane, column, got, expected);
      end
    end
  endtask

  task automatic expect_bit(string name, int test_case, int column, logic got, logic expected);
    expect_value(name, test_case, 0, column, 64'(got), 64'(expected));
  endtask

  task automatic expect_cycle(string name, logic [63:0] got, logic [63:0] expected);
    if (got === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL %s in cycle %0d: got %h, expected %h", name, cycle, got, expected);
      end
    end
  endtask

  // outputs held over a frozen edge
  logic [LR_BITS*L-1:0]      last_wdata;
  logic [ENTRY_BITS-1:0]     last_lo_out;
  logic [ENTRY_BITS-1:0]     last_hi_out;
  logic [OUT_VEC_BITS*L-1:0] last_out_vec;

  task automatic check_frozen();
    expect_cycle("stall register", 64'(dut.stall), 64'(frozen));
    if (edge_frozen) begin
      expect_cycle("out_valid while frozen", 64'(out_valid), 64'(0));
      expect_cycle("bank_wdata held", 64'(bank_wdata), 64'(last_wdata));
      expect_cycle("nbr_lo_out held", 64'(nbr_lo_out), 64'(last_lo_out));
      expect_cycle("nbr_hi_out held", 64'(nbr_hi_out), 64'(last_hi_out));
      expect_cycle("out_vec held", 64'(out_vec), 64'(last_out_vec));
      frozen_checks++;
    end
    last_wdata = bank_wdata;
    last_lo_out = nbr_lo_out;
    last_hi_out = nbr_hi_out;
    last_out_vec = out_vec;
  endtask

  // outputs loaded at the edge just passed, if it was not frozen
  task automatic check_outputs();
    step_t step;
    bit    result_due;
    int    column;
    // the outputs are unknown until the tile's reset register has acted
    if (cycle < 2) begin
      return;
    end
    check_frozen();
    if (edge_frozen) begin
      return;
    end

    if (steps.exists(tick - TILE_WB_LATENCY)) begin
      step = steps[tick - TILE_WB_LATENCY];
      if (!step.right_to_left && step.check) begin
        for (int lane = 0; lane < L; lane++) begin
          logic [27:0] result;
          result = bank_wdata[LR_BITS * lane +: LR_BITS];
          expect_value("bank_wdata", step.test_case, lane, step.column, 64'(result),
                       64'(lr_mem[index_of(step.test_case, lane, step.column)]));
          bank[lane][step.column][63:36] = result;
        end
        lr_checks++;
      end
    end

    if (steps.exists(tick - TILE_NBR_LATENCY)) begin
      step = steps[tick - TILE_NBR_LATENCY];
      if (step.right_to_left && !step.flush && step.check) begin
        expect_value("nbr_lo_out", step.test_case, 0, step.column, 64'(nbr_lo_out),
                     64'(merged_mem[index_of(step.test_case, 0, step.column)]));
        expect_value("nbr_hi_out", step.test_case, L - 1, step.column, 64'(nbr_hi_out),
                     64'(merged_mem[index_of(step.test_case, L - 1, step.column)]));
        merged_checks++;
      end
    end

    // Every right-to-left step but the first completes one column.
    result_due = 1'b0;
    column = -1;
    if (steps.exists(tick - TILE_OUT_LATENCY)) begin
      step = steps[tick - TILE_OUT_LATENCY];
      result_due = step.right_to_left && (step.flush || step.column < 255);
      column = step.flush ? 0 : step.column + 1;
    end
    expect_bit("out_valid", step.test_case, column, out_valid, result_due);
    if (out_valid === 1'b1 && result_due) begin
      result_count[column]++;
      if (step.check) begin
        for (int lane = 0; lane < L; lane++) begin
          expect_value("out_vec", step.test_case, lane, column,
                       64'(out_vec[OUT_VEC_BITS * lane +: OUT_VEC_BITS]),
                       64'(out_mem[index_of(step.test_case, lane, column)]));
        end
        out_checks++;
      end
    end
  endtask

  // junk on every step input while no step is presented
  task automatic drive_idle();
    seq_valid = 1'b0;
    seq_pass = 1'($urandom);
    seq_first = 1'($urandom);
    seq_flush = 1'($urandom);
    seq_column = 8'($urandom);
    for (int lane = 0; lane < L; lane++) begin
      bank_rdata[WORD_BITS * lane +: WORD_BITS] = {$urandom, $urandom};
    end
  endtask

  // Stalls start with stall_rate percent and run for up to stall_run edges.
  // The bench only ever presents a step at an edge that is not frozen, so
  // every frozen edge sees a paused slot, as the top's rule requires.
  bit stall_enable = 1'b0;
  int stall_rate = 0;
  int stall_run = 1;
  int stall_left = 0;

  task automatic drive_stall();
    if (!stall_enable) begin
      stall_left = 0;
    end else if (stall_left == 0 && $urandom_range(99) < stall_rate) begin
      stall_left = $urandom_range(stall_run, 1);
    end
    seq_stall = stall_left != 0;
    if (stall_left != 0) begin
      stall_left--;
    end
  endtask

  // one negedge: check, then drive the inputs of the next edge
  task automatic next_cycle();
    bit schedule_due;
    @(negedge core_clk);
    check_outputs();
    schedule_due = !frozen && lower_schedule.exists(tick + 1);
    lower_drive = schedule_due ? lower_schedule[tick + 1] : ENTRY_BITS'({$urandom, $urandom});
    schedule_due = !frozen && upper_schedule.exists(tick + 1);
    upper_drive = schedule_due ? upper_schedule[tick + 1] : ENTRY_BITS'({$urandom, $urandom});
    drive_idle();
    drive_stall();
  endtask

  task automatic idle(int cycles);
    for (int n = 0; n < cycles; n++) begin
      next_cycle();
    end
  endtask

  int last_step_tick = 0;

  task automatic present(int test_case, bit right_to_left, bit flush, int column,
                         bit check, int gap);
    step_t step;
    while ($urandom_range(99) < gap) begin
      next_cycle();
    end
    next_cycle();
    while (frozen) begin
      next_cycle();
    end
    seq_valid = 1'b1;
    seq_pass = right_to_left;
    seq_first = right_to_left ? (column == 255 && !flush) : (column == 0);
    seq_flush = flush;
    seq_column = flush ? 8'($urandom) : 8'(column);
    for (int lane = 0; lane < L; lane++) begin
      bank_rdata[WORD_BITS * lane +: WORD_BITS] = flush ? {$urandom, $urandom} : bank[lane][column];
    end
    step.test_case = test_case;
    step.right_to_left = right_to_left;
    step.flush = flush;
    step.column = column;
    step.check = check;
    steps[tick + 1] = step;
    last_step_tick = tick + 1;
    if (right_to_left) begin
      lower_schedule[tick + 5] = flush ? '0 : nbr_mem[(test_case * 2) * 256 + column];
      upper_schedule[tick + 5] = flush ? '0 : nbr_mem[(test_case * 2 + 1) * 256 + column];
      if (flush || column < 255) begin
        result_expected[flush ? 0 : column + 1] = 1'b1;
      end
    end
  endtask

  // idle until the last step is the given number of ticks behind
  task automatic drain(int ticks);
    while (tick < last_step_tick + ticks) begin
      next_cycle();
    end
  endtask

  // every column of the pass came out exactly once, and no other
  task automatic check_results(int test_case);
    for (int column = 0; column < 256; column++) begin
      if (result_count[column] != int'(result_expected[column])) begin
        failed++;
        if (failed <= REPORT_LIMIT) begin
          $display("FAIL out_valid case %0d column %0d: %0d results, expected %0d",
                   test_case, column, result_count[column], result_expected[column]);
        end
      end else begin
        passed++;
      end
      result_count[column] = 0;
      result_expected[column] = 1'b0;
    end
  endtask

  task automatic run_case(int test_case);
    logic [63:0] flags;
    int          gap;
    int          abort_column;
    bit          reset_after;
    flags = header_mem[test_case * HEADER_WORDS];
    lower_driven = flags[0];
    upper_driven = flags[1];
    reset_after = flags[2];
    gap = int'(flags[15:8]);
    abort_column = int'(flags[23:16]);
    stall_rate = int'(flags[31:24]);
    stall_run = int'(flags[39:32]);
    cfg_decay = header_mem[test_case * HEADER_WORDS + 1][3:0];
    cfg_threshold = header_mem[test_case * HEADER_WORDS + 2][4:0];
    cfg_luma_weight = header_mem[test_case * HEADER_WORDS + 3];
    cfg_depth_weight = header_mem[test_case * HEADER_WORDS + 4];
    for (int lane = 0; lane < L; lane++) begin
      for (int column = 0; column < 256; column++) begin
        bank[lane][column] = word_mem[index_of(test_case, lane, column)];
      end
    end
    idle(3);

    for (int column = 0; column < 256; column++) begin
      present(test_case, 1'b0, 1'b0, column, 1'b1, gap);
    end

    // The first freeze can come at the edge after the last write-back.
    idle(TILE_WB_LATENCY - 1);
    stall_enable = 1'b1;
    idle(5);

    for (int column = 255; column >= 0; column--) begin
      if (abort_column != 0 && column == abort_column) begin
        break;
      end
      present(test_case, 1'b1, 1'b0, column, abort_column == 0, gap);
    end
    if (abort_column == 0) begin
      present(test_case, 1'b1, 1'b1, 0, 1'b1, gap);
    end
    drain(TILE_OUT_LATENCY + 4);
    stall_enable = 1'b0;
    idle(2);
    check_results(test_case);

    if (reset_after) begin
      next_cycle();
      core_rst = 1'b1;
      idle(3);
      core_rst = 1'b0;
      idle(3);
    end
  endtask

  string vectors;
  int    cases;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/lane/vectors";
    end
    count_mem[0] = '0;
    $readmemh({vectors, "/count.hex"}, count_mem);
    $readmemh({vectors, "/headers.hex"}, header_mem);
    $readmemh({vectors, "/words.hex"}, word_mem);
    $readmemh({vectors, "/lr.hex"}, lr_mem);
    $readmemh({vectors, "/merged.hex"}, merged_mem);
    $readmemh({vectors, "/out.hex"}, out_mem);
    $readmemh({vectors, "/nbr.hex"}, nbr_mem);
    cases = int'(count_mem[0][15:0]);
    if (count_mem[0][31:16] !== 16'h7A5E || cases == 0 || cases > MAX_CASES) begin
      $fatal(1, "no vectors in %s", vectors);
    end

    core_rst = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    lower_driven = 1'b0;
    upper_driven = 1'b0;
    lower_drive = '0;
    upper_drive = '0;
    cfg_decay = '0;
    cfg_threshold = '0;
    cfg_luma_weight = '0;
    cfg_depth_weight = '0;
    seq_stall = 1'b0;
    for (int column = 0; column < 256; column++) begin
      result_count[column] = 0;
      result_expected[column] = 1'b0;
    end
    drive_idle();
    idle(4);
    core_rst = 1'b0;
    idle(2);

    for (int test_case = 0; test_case < cases; test_case++) begin
      run_case(test_case);
    end
    idle(4);

    $display("checked steps: %0d left-to-right, %0d merged, %0d output columns over %0d cases",
             lr_checks, merged_checks, out_checks, cases);
    $display("filter clock stopped in %0d of %0d cycles, tile frozen in %0d", gated_cycles, cycle,
             frozen_cycles);
    if (lr_checks == 0 || merged_checks == 0 || out_checks == 0 || frozen_checks == 0) begin
      failed++;
      $display("FAIL a group of checks did not run");
    end
    if (gated_cycles == 0 || scan_out !== '0) begin
      failed++;
      $display("FAIL the filter clock never stopped or scan_out is not tied low");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fill tile bench failed");
    end
    $finish;
  end

endmodule
