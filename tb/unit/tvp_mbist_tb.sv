// Unit testbench of the March C- controller with behavioral banks
`timescale 1ps / 1ps

module tb;
  import tvp_pkg::*;

  localparam int WORDS = 1 << WORD_ADDR_BITS;
  localparam int RUN_LIMIT = 4000;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic tap_in_reset_core = 1'b0;
  logic bist_req = 1'b0;
  logic bist_ack;
  logic bist_busy;
  logic bist_done;
  logic [MACROS-1:0] bist_fail;
  logic bist_active;
  logic bist_read;
  logic [WORD_ADDR_BITS-1:0] bist_read_addr;
  logic bist_write;
  logic [WORD_ADDR_BITS-1:0] bist_write_addr;
  logic bist_data;
  logic bist_expect;
  logic bist_clear;
  logic [MACROS-1:0] bank_fail;

  always #340 core_clk = ~core_clk;

  tvp_mbist dut (.*);

  // Behavioral banks. Controls are registered in front of the memory, the
  // read is synchronous and its data is registered once more, which gives
  // BANK_READ_LATENCY = 3. The compare lands in the sticky bit one cycle
  // after the data register.
  logic [63:0] memory [MACROS][WORDS];
  logic [63:0] stuck_one [MACROS][WORDS];
  logic [63:0] stuck_zero [MACROS][WORDS];
  logic        in_read;
  logic        in_write;
  logic        in_data;
  logic [WORD_ADDR_BITS-1:0] in_read_addr;
  logic [WORD_ADDR_BITS-1:0] in_write_addr;
  logic [BANK_READ_LATENCY:0] expect_delay;
  logic [BANK_READ_LATENCY:0] check_delay;
  logic [63:0] macro_out [MACROS];
  logic [63:0] read_data [MACROS];

  initial begin
    for (int m = 0; m < MACROS; m++)
      for (int w = 0; w < WORDS; w++) begin
        stuck_one[m][w] = '0;
        stuck_zero[m][w] = '0;
      end
  end

  always_ff @(posedge core_clk) begin
    in_read       <= bist_active && bist_read;
    in_write      <= bist_active && bist_write;
    in_read_addr  <= bist_read_addr;
    in_write_addr <= bist_write_addr;
    in_data       <= bist_data;
    expect_delay  <= {expect_delay[BANK_READ_LATENCY-1:0], bist_expect};
    check_delay   <= {check_delay[BANK_READ_LATENCY-1:0], bist_active && bist_read};
    for (int m = 0; m < MACROS; m++) begin
      if (in_read)
        macro_out[m] <= (memory[m][in_read_addr] | stuck_one[m][in_read_addr])
                        & ~stuck_zero[m][in_read_addr];
      if (in_write)
        memory[m][in_write_addr] <= {64{in_data}};
      read_data[m] <= macro_out[m];
      if (bist_clear)
        bank_fail[m] <= 1'b0;
      else if (check_delay[BANK_READ_LATENCY-1]
               && read_data[m] != {64{expect_delay[BANK_READ_LATENCY-1]}})
        bank_fail[m] <= 1'b1;
    end
  end

  // checks
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %s", what);
    end
  endtask

  // expected March C- operation order
  typedef struct {
    logic [WORD_ADDR_BITS-1:0] addr;
    logic                      value;
  } op_t;

  op_t expected_reads[$];
  op_t expected_writes[$];
  op_t seen_reads[$];
  op_t seen_writes[$];
  int  write_after_read_errors = 0;
  logic last_read_valid = 1'b0;
  logic [WORD_ADDR_BITS-1:0] last_read_addr;

  task automatic build_march();
    bit reads [6] = '{0, 1, 1, 1, 1, 1};
    bit writes [6] = '{1, 1, 1, 1, 1, 0};
    bit down [6] = '{0, 0, 0, 1, 1, 0};
    bit rvalue [6] = '{0, 0, 1, 0, 1, 0};
    bit wvalue [6] = '{0, 1, 0, 1, 0, 0};
    expected_reads.delete();
    expected_writes.delete();
    for (int e = 0; e < 6; e++)
      for (int i = 0; i < WORDS; i++) begin
        int a = down[e] ? WORDS - 1 - i : i;
        if (reads[e])
          expected_reads.push_back('{WORD_ADDR_BITS'(a), rvalue[e]});
        if (writes[e])
          expected_writes.push_back('{WORD_ADDR_BITS'(a), wvalue[e]});
      end
  endtask

  // Watch the broadcast. A write of an element that also reads must go to
  // the address read in the cycle before.
  always @(posedge core_clk) begin
    if (!core_rst && bist_active) begin
      if (bist_read)
        seen_reads.push_back('{bist_read_addr, bist_expect});
      if (bist_write) begin
        seen_writes.push_back('{bist_write_addr, bist_data});
        if (seen_reads.size() > 0 && seen_writes.size() > WORDS
            && !(last_read_valid && last_read_addr == bist_write_addr))
          write_after_read_errors++;
      end
      last_read_valid <= bist_read;
      last_read_addr  <= bist_read_addr;
    end
  end

  // the banks must be free for a few cycles before busy falls
  bit active_fell_before_busy = 0;
  int active_low_while_busy = 0;

  always @(posedge core_clk) begin
    if (bist_busy && !bist_active)
      active_low_while_busy++;
    else if (!bist_busy)
      active_low_while_busy = 0;
    if (bist_busy && active_low_while_busy >= 4)
      active_fell_before_busy = 1;
  end

  task automatic clear_trace();
    seen_reads.delete();
    seen_writes.delete();
    write_after_read_errors = 0;
  endtask

  task automatic compare_trace(input string name);
    bit same_reads = seen_reads.size() == expected_reads.size();
    bit same_writes = seen_writes.size() == expected_writes.size();
    if (same_reads)
      foreach (seen_reads[i])
        if (seen_reads[i] != expected_reads[i])
          same_reads = 0;
    if (same_writes)
      foreach (seen_writes[i])
        if (seen_writes[i] != expected_writes[i])
          same_writes = 0;
    check(same_reads, $sformatf("%s: read order (%0d reads)", name, seen_reads.size()));
    check(same_writes, $sformatf("%s: write order (%0d writes)", name, seen_writes.size()));
    check(write_after_read_errors == 0,
          $sformatf("%s: writes one cycle behind their reads (%0d off)", name,
                    write_after_read_errors));
  endtask

  // TAP end of the handshake
  task automatic request_run(output int cycles);
    int count = 0;
    bist_req = 1'b1;
    while (!bist_ack && count < 50) begin
      @(posedge core_clk);
      count++;
    end
    check(bist_ack, "ack rises after a request");
    bist_req = 1'b0;
    count = 0;
    while (bist_ack && count < 50) begin
      @(posedge core_clk);
      count++;
    end
    check(!bist_ack, "ack falls after the request falls");
    cycles = 0;
    while (!bist_done && cycles < RUN_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    check(bist_done, "run completes");
  endtask

  int cycles;
  logic [MACROS-1:0] expected_fail;

  initial begin
    build_march();
    repeat (5) @(posedge core_clk);
    #1 core_rst = 1'b0;
    repeat (5) @(posedge core_clk);
    check(!bist_busy && !bist_done && !bist_active, "idle after reset");

    // clean banks
    clear_trace();
    fork
      request_run(cycles);
      begin
        repeat (8) @(posedge core_clk);
        check(bist_busy && bist_active, "busy and active during the run");
        check(!bist_done, "done is low during the run");
      end
    join
    $display("run of %0d cycles after the handshake", cycles);
    compare_trace("clean");
    check(bist_fail == '0, $sformatf("clean banks pass (fail %h)", bist_fail));
    check(!bist_busy && !bist_active, "busy and active low at done");
    check(active_fell_before_busy, "banks released before busy falls");
    repeat (20) @(posedge core_clk);
    check(bist_done && bist_fail == '0, "done holds");

    // faults: a stuck-at-1 bit, and a stuck-at-0 bit at the last word
    stuck_one[5][17] = 64'h8;
    stuck_zero[20][WORDS-1] = 64'h1 << 40;
    stuck_zero[31][0] = 64'h1;
    expected_fail = '0;
    expected_fail[5] = 1'b1;
    expected_fail[20] = 1'b1;
    expected_fail[31] = 1'b1;
    clear_trace();
    bist_req = 1'b1;
    repeat (6) @(posedge core_clk);
    check(!bist_done, "done clears at the next request");
    bist_req = 1'b0;
    cycles = 0;
    while (!bist_done && cycles < RUN_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    check(bist_done, "faulty run completes");
    compare_trace("faulty");
    check(bist_fail == expected_fail,
          $sformatf("fail bits %h, expected %h", bist_fail, expected_fail));

    // a TAP reset during a run lets it finish
    for (int m = 0; m < MACROS; m++)
      for (int w = 0; w < WORDS; w++) begin
        stuck_one[m][w] = '0;
        stuck_zero[m][w] = '0;
      end
    stuck_one[9][64] = 64'h1 << 63;
    clear_trace();
    bist_req = 1'b1;
    wait (bist_ack);
    repeat (100) @(posedge core_clk);
    #1 tap_in_reset_core = 1'b1;
    bist_req = 1'b0;
    repeat (10) @(posedge core_clk);
    check(!bist_ack, "ack falls in a TAP reset");
    check(bist_busy, "run goes on through a TAP reset");
    #1 tap_in_reset_core = 1'b0;
    cycles = 0;
    while (!bist_done && cycles < RUN_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    check(bist_done && bist_fail == (MACROS'(1) << 9), "run after a TAP reset finishes");
    compare_trace("tap reset");

    // a fault that only the very last read sees must still be collected
    stuck_one[9][64] = '0;
    clear_trace();
    fork
      request_run(cycles);
      begin
        wait (seen_reads.size() == expected_reads.size() - 1);
        stuck_one[12][WORDS-1] = 64'h1 << 20;
      end
    join
    check(bist_fail == (MACROS'(1) << 12),
          $sformatf("fault at the last read collected (fail %h)", bist_fail));
    stuck_one[12][WORDS-1] = '0;

    // a request left high across a core reset starts no run
    bist_req = 1'b1;
    repeat (200) @(posedge core_clk);
    #1 core_rst = 1'b1;
    repeat (5) @(posedge core_clk);
    #1 core_rst = 1'b0;
    repeat (3) @(posedge core_clk);
    check(!bist_busy && !bist_done && bist_fail == '0, "core reset abandons the run");
    repeat (50) @(posedge core_clk);
    check(!bist_busy && !bist_ack, "stale request after a core reset is ignored");
    bist_req = 1'b0;
    repeat (10) @(posedge core_clk);
    clear_trace();
    request_run(cycles);
    compare_trace("after core reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $error("FAIL time-out");
    $finish;
  end

endmodule
