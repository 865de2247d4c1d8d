// Unit testbench of the test access port
`timescale 1ps / 1ps

module tb;
  import tvp_pkg::*;

  localparam logic [31:0] IDCODE_VALUE = 32'h1074_A0C7;

  logic jtag_tck = 1'b0;
  logic jtag_trst_n = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;
  logic test_mode;
  logic tck_rst;
  logic core_reset_caught_tck = 1'b0;
  logic core_in_reset_tck = 1'b0;
  logic bist_req;
  logic bist_ack;
  logic bist_done_core;
  logic [MACROS-1:0] bist_fail_core;

  // the synchronized TRST comes from the top's reset synchronizer
  tvp_reset_sync u_tck_reset_sync (
    .clock      (jtag_tck),
    .reset_n_in (jtag_trst_n),
    .test_mode  (test_mode),
    .reset      (tck_rst)
  );

  tvp_tap dut (.*);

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

  // The chip's TAP multiplexer retimes TDO to the falling edge, and the
  // tester samples that just before the next rising edge.
  logic tdo_pin;

  always @(negedge jtag_tck)
    tdo_pin <= jtag_tdo;

  task automatic tick(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #9000;
    tdo = tdo_pin;
    #1000 jtag_tck = 1'b1;
    #10000 jtag_tck = 1'b0;
  endtask

  task automatic step(input logic tms);
    logic unused;
    tick(tms, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic scan_dr(input int length, input logic [63:0] data_in,
                         output logic [63:0] data_out);
    logic bit_out;
    step(1'b1);
    step(1'b0);
    step(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tick(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic scan_ir(input logic [3:0] data_in, output logic [3:0] data_out);
    logic bit_out;
    step(1'b1);
    step(1'b1);
    step(1'b0);
    step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tick(i == 3, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [3:0] unused;
    scan_ir(code, unused);
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // The flow takes the hold check off every path from the test-mode
  // register. Inside the tck domain that is safe only if no register takes
  // test mode at the edge that changes it: the TAP is not in Capture-DR
  // there (where DR and TDO load it), and the two inputs of the reset
  // synchronizer's test-mode select agree, so that tck_rst does not move.
  // The values before the edge are compared with test mode just after it.
  localparam logic [3:0] CAPTURE_DR = 4'h6;

  int test_mode_changes = 0;

  always @(posedge jtag_tck) begin
    logic       test_mode_before;
    logic [3:0] state_before;
    logic       reset_inputs_agreed;
    test_mode_before = test_mode;
    state_before = dut.state;
    reset_inputs_agreed = u_tck_reset_sync.stage2_n == jtag_trst_n;
    #1;
    if (test_mode !== test_mode_before) begin
      test_mode_changes++;
      test_mode_change_unseen: assert (state_before != CAPTURE_DR && reset_inputs_agreed)
        else $error("FAIL test mode changed in state %h with the reset inputs %s",
                    state_before, reset_inputs_agreed ? "agreeing" : "apart");
    end
  end

  // Core end of the BIST handshake, on its own clock
  logic core_clk = 1'b0;
  logic [1:0] req_sync;
  logic core_armed;
  int   run_count;
  int   runs = 0;
  logic [MACROS-1:0] next_fail = 32'hA500_0081;

  always #340 core_clk = ~core_clk;

  // order of the handshake edges
  string handshake_order = "";

  always @(bist_req)
    if (jtag_trst_n === 1'b1)
      handshake_order = {handshake_order, bist_req ? "req+ " : "req- "};

  always @(bist_ack)
    handshake_order = {handshake_order, bist_ack ? "ack+ " : "ack- "};

  initial begin
    bist_ack = 1'b0;
    bist_done_core = 1'b0;
    bist_fail_core = '0;
    core_armed = 1'b0;
    run_count = 0;
  end

  always @(posedge core_clk) begin
    req_sync <= {req_sync[0], bist_req};
    if (!req_sync[1])
      core_armed <= 1'b1;
    if (core_armed && req_sync[1] && !bist_ack && run_count == 0) begin
      bist_ack <= 1'b1;
      bist_done_core <= 1'b0;
      run_count <= 3000;
      runs <= runs + 1;
    end else if (!req_sync[1]) begin
      bist_ack <= 1'b0;
    end
    if (run_count == 1) begin
      bist_done_core <= 1'b1;
      bist_fail_core <= next_fail;
    end
    if (run_count > 0)
      run_count <= run_count - 1;
  end

  logic [63:0] data_out;
  logic [3:0]  ir_out;
  logic        tdo_unused;

  initial begin
    // TRST falls at power-up, with TCK idle
    #1 jtag_trst_n = 1'b0;
    #1000;
    check(test_mode === 1'b0, "test mode is 0 in reset with TCK idle");
    check(tck_rst === 1'b1, "tck reset asserted with TCK idle");
    #50000 jtag_trst_n = 1'b1;
    #5000;

    // IDCODE from the first edge after TRST rises
    check(tck_rst === 1'b1, "tck reset held until TCK runs");
    step(1'b0);
    scan_dr(32, 64'h0, data_out);
    check(data_out[31:0] == IDCODE_VALUE,
          $sformatf("IDCODE from the first edge (%h)", data_out[31:0]));
    check(test_mode === 1'b0, "test mode stays 0");
    check(bist_req === 1'b0, "no request after reset");

    // instruction capture
    scan_ir(4'b1111, ir_out);
    check(ir_out == 4'b0001, $sformatf("IR captures 0001 (%b)", ir_out));

    // BYPASS is one bit long
    scan_dr(10, 64'b1011001110, data_out);
    check(data_out[9:0] == 10'b0110011100,
          $sformatf("BYPASS delays by one bit (%b)", data_out[9:0]));

    // unused codes select BYPASS
    load_ir(4'b0111);
    scan_dr(6, 64'b111111, data_out);
    check(data_out[5:0] == 6'b111110, $sformatf("code 0111 is BYPASS (%b)", data_out[5:0]));

    // IDCODE selected explicitly
    load_ir(4'b0001);
    scan_dr(32, 64'h0, data_out);
    check(data_out[31:0] == IDCODE_VALUE, "IDCODE selected by its code");

    // TEST_MODE
    load_ir(4'b0010);
    scan_dr(1, 64'h1, data_out);
    check(data_out[0] == 1'b0, "TEST_MODE captures 0");
    check(test_mode === 1'b1, "TEST_MODE set by Update-DR");
    scan_dr(1, 64'h1, data_out);
    check(data_out[0] == 1'b1, "TEST_MODE captures 1");
    reset_by_tms();
    check(test_mode === 1'b0, "Test-Logic-Reset clears test mode");
    scan_dr(32, 64'h0, data_out);
    check(data_out[31:0] == IDCODE_VALUE, "Test-Logic-Reset selects IDCODE");

    // TRST clears test mode at once
    load_ir(4'b0010);
    scan_dr(1, 64'h1, data_out);
    check(test_mode === 1'b1, "test mode set again");
    #3000 jtag_trst_n = 1'b0;
    #1000;
    check(test_mode === 1'b0, "TRST clears test mode without a clock");
    #60000 jtag_trst_n = 1'b1;
    #5000;

    // status before any run
    step(1'b0);
    load_ir(4'b0100);
    scan_dr(34, 64'h0, data_out);
    check(data_out[33:0] == 34'h0, $sformatf("status before a run (%h)", data_out[33:0]));

    // BIST request handshake
    handshake_order = "";
    load_ir(4'b0011);
    scan_dr(1, 64'h1, data_out);
    check(data_out[0] == 1'b0, "MBIST_CTRL captures 0 when idle");
    repeat (10) step(1'b0);
    check(handshake_order == "req+ ack+ req- ack- ",
          $sformatf("four-phase order (%s)", handshake_order));
    check(runs == 1, "one run started");
    scan_dr(1, 64'h0, data_out);
    check(data_out[0] == 1'b0, "MBIST_CTRL clear once taken");
    repeat (6) step(1'b0);
    check(bist_ack === 1'b0, "acknowledge falls");

    // status while running, then after done
    load_ir(4'b0100);
    scan_dr(34, 64'h0, data_out);
    check(data_out[33:0] == 34'h0, $sformatf("status while running (%h)", data_out[33:0]));
    repeat (120) step(1'b0);
    scan_dr(34, 64'h0, data_out);
    check(data_out[0] == 1'b1 && data_out[1] == 1'b0 && data_out[33:2] == next_fail,
          $sformatf("status after a failing run (%h)", data_out[33:0]));

    // a passing run
    next_fail = '0;
    load_ir(4'b0011);
    scan_dr(1, 64'h1, data_out);
    repeat (150) step(1'b0);
    check(runs == 2, "second run started");
    load_ir(4'b0100);
    scan_dr(34, 64'h0, data_out);
    check(data_out[1:0] == 2'b11 && data_out[33:2] == '0,
          $sformatf("status after a passing run (%h)", data_out[33:0]));

    // MBIST_STATUS after a passing run, with the core reset's copy rising just after the
    // edge before Capture-DR, the Capture-DR edge or the one after it, as a register on TCK
    // does: each capture reads done and pass both set or both clear, and no fail bit. The
    // setup window at that edge is shorter than any simulated step.
    for (int edge_index = 2; edge_index <= 4; edge_index++) begin
      fork
        scan_dr(34, 64'h0, data_out);
        begin
          repeat (edge_index)
            @(posedge jtag_tck);
          #1 core_in_reset_tck = 1'b1;
        end
      join
      check((data_out[1:0] == 2'b11 || data_out[1:0] == 2'b00) && data_out[33:2] == '0,
            $sformatf("status captured as a core reset arrives at TCK edge %0d of the scan (%h)", edge_index,
                      data_out[33:0]));
      core_in_reset_tck = 1'b0;
      step(1'b0);
    end

    // A request during a core reset is held and sent afterwards
    core_in_reset_tck = 1'b1;
    load_ir(4'b0011);
    scan_dr(1, 64'h1, data_out);
    repeat (10) step(1'b0);
    check(bist_req === 1'b0, "no request during a core reset");
    scan_dr(1, 64'h0, data_out);
    check(data_out[0] == 1'b1, "MBIST_CTRL holds the request");
    load_ir(4'b0100);
    scan_dr(34, 64'h0, data_out);
    check(data_out[0] == 1'b0, "done masked during a core reset");
    core_in_reset_tck = 1'b0;
    repeat (150) step(1'b0);
    check(runs == 3, "held request sent after the core reset");

    // Test-Logic-Reset drops a pending request
    core_in_reset_tck = 1'b1;
    load_ir(4'b0011);
    scan_dr(1, 64'h1, data_out);
    reset_by_tms();
    core_in_reset_tck = 1'b0;
    repeat (40) step(1'b0);
    check(runs == 3, "Test-Logic-Reset drops a pending request");
    check(test_mode_changes >= 3, $sformatf("test mode changed at %0d edges", test_mode_changes));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $error("FAIL time-out");
    $finish;
  end

endmodule
