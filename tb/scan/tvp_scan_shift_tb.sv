// Scan shift through every chain of a stitched netlist, against its chain definitions
//
// scan_config.svh, scan_cells.svh and scan_dut.svh are written for each
// netlist by the scan shift script from the level's chain definitions. A
// pseudo-random stream goes into every scan input for twice the longest
// chain, and each scan output must repeat its chain's input after exactly
// LENGTH cycles, inverted where the definition counts an odd number of
// inversions. Every listed cell must then hold the bit that its position
// and polarity give. Last, each clock port is pulsed alone, and only the
// flops that the definition puts on that clock may move. At the top the
// TAP's TEST_MODE register is set first and must stay set in every cycle.
`timescale 1ns/1ps

module tvp_scan_shift_tb;

  `include "scan_config.svh"

  localparam real SHIFT_PERIOD = 5.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int SHIFT_CYCLES = 2 * MAX_LENGTH;

  logic                 shift_clock = 1'b0;
  logic                 tap_clock = 1'b0;
  logic                 shifting = 1'b0;
  logic [CLOCKS-1:0]    clock_enable = '1;
  logic                 jtag_trst_n = 1'b1;
  logic                 jtag_tms = 1'b1;
  logic                 jtag_tdi = 1'b0;
  logic                 scan_en = 1'b0;
  logic [IN_WIDTH-1:0]  scan_in = '0;
  logic [OUT_WIDTH-1:0] scan_out;
  logic                 test_mode;

  // The chip drives every clock port from its shift clock while shifting
  wire [CLOCKS-1:0] port_clock;
  for (genvar port = 0; port < CLOCKS; port++) begin : g_clock
    assign port_clock[port] = shifting ? (shift_clock & clock_enable[port]) : (CLOCK_IS_TCK[port] ? tap_clock : 1'b0);
  end

  `include "scan_dut.svh"
  `include "scan_cells.svh"

  // TAP access, TMS and TDI changed after the falling edge
  task automatic tap_step(input logic tms, input logic tdi);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_PERIOD / 2) tap_clock = 1'b1;
    #(TCK_PERIOD / 2) tap_clock = 1'b0;
  endtask

  task automatic set_test_mode();
    // TRST with TCK idle
    #1 jtag_trst_n = 1'b0;
    #64;
    jtag_trst_n = 1'b1;
    #(TCK_PERIOD);
    if (test_mode !== 1'b0) $error("test mode is %b after TRST", test_mode);

    // Run-Test/Idle, then the TEST_MODE instruction (0010, LSB first)
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b1);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);

    // one data bit of 1, then back to Run-Test/Idle, where TMS stays low
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b1);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    if (test_mode !== 1'b1) $error("test mode is %b after the TAP wrote 1", test_mode);
  endtask

  // stream into each chain, kept for the comparison
  logic sent [CHAINS][SHIFT_CYCLES];
  int   compared = 0;
  int   mismatches = 0;
  int   mode_errors = 0;
  int   cells_compared = 0;
  int   cell_mismatches = 0;
  int   pulses = 0;

  // The definition's view of the chains: slot BASE[chain] holds the bit at
  // the scan input, and BASE[chain] + k the bit that flop k holds.
  bit state [SLOTS];

  task automatic check_test_mode(input int cycle);
    if (HAS_TAP && test_mode !== 1'b1) begin
      mode_errors++;
      $error("test mode is %b in shift cycle %0d", test_mode, cycle);
    end
  endtask

  task automatic check_cells(input string when);
    for (int index = 0; index < CELLS; index++) begin
      logic expected;
      expected = state[CELL_SLOT[index]] ^ CELL_POLARITY[index];
      cells_compared++;
      if (cell_value[index] !== expected) begin
        cell_mismatches++;
        if (cell_mismatches <= 10)
          $error("cell %0d: %s gave %b for %b", index, when, cell_value[index], expected);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      expected = state[BASE[chain] + LENGTH[chain]] ^ INVERT[chain];
      compared++;
      if (scan_out[OUT_BIT[chain]] !== expected) begin
        mismatches++;
        if (mismatches <= 10)
          $error("chain %s: %s gave %b for %b", NAME[chain], when, scan_out[OUT_BIT[chain]], expected);
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    if (HAS_TAP) set_test_mode();
    jtag_tms = 1'b0;
    scan_en = 1'b1;
    shifting = 1'b1;

    // Cycle k: the input is set after the falling edge, the rising edge
    // at the end of the cycle shifts, and the output is read just before
    // that edge, when every lockup latch is open.
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = 1'($urandom);
        scan_in[IN_BIT[chain]] = sent[chain][cycle];
      end
      #(SHIFT_PERIOD / 4);
      check_test_mode(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          compared++;
          if (scan_out[OUT_BIT[chain]] !== expected) begin
            mismatches++;
            if (mismatches <= 10)
              $error("chain %s: cycle %0d gave %b for %b", NAME[chain], cycle, scan_out[OUT_BIT[chain]], expected);
          end
        end
      end
      #(SHIFT_PERIOD / 4) shift_clock = 1'b1;
      #(SHIFT_PERIOD / 2) shift_clock = 1'b0;
    end

    // every listed cell after the stream, with the clocks low
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[BASE[chain]] = sent[chain][SHIFT_CYCLES - 1];
      for (int position = 1; position <= LENGTH[chain]; position++)
        state[BASE[chain] + position] = sent[chain][SHIFT_CYCLES - position];
    end
    #(SHIFT_PERIOD / 4);
    check_cells("after the stream");

    // One clock port at a time: the flops on that clock take their
    // neighbour's bit, the others keep theirs.
    for (int round = 0; round < ROUNDS; round++) begin
      for (int port = 0; port < CLOCKS; port++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          state[BASE[chain]] = 1'($urandom);
          scan_in[IN_BIT[chain]] = state[BASE[chain]];
        end
        clock_enable = '0;
        clock_enable[port] = 1'b1;
        #(SHIFT_PERIOD / 4) shift_clock = 1'b1;
        #(SHIFT_PERIOD / 2) shift_clock = 1'b0;
        clock_enable = '1;
        pulses++;
        for (int chain = 0; chain < CHAINS; chain++)
          for (int position = LENGTH[chain]; position >= 1; position--)
            if (SLOT_CLOCK[BASE[chain] + position] == port)
              state[BASE[chain] + position] = state[BASE[chain] + position - 1];
        #(SHIFT_PERIOD / 4);
        check_test_mode(SHIFT_CYCLES + pulses);
        check_cells($sformatf("%s pulse %0d", CLOCK_NAME[port], round));
      end
    end

    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", MAX_LENGTH);
    $display("FIGURE scan_shift_cycles %0d", SHIFT_CYCLES);
    $display("FIGURE scan_bits_compared %0d", compared);
    $display("FIGURE scan_mismatches %0d", mismatches);
    $display("FIGURE scan_cells %0d", CELLS);
    $display("FIGURE scan_clock_pulses %0d", pulses);
    $display("FIGURE scan_cell_values_compared %0d", cells_compared);
    $display("FIGURE scan_cell_mismatches %0d", cell_mismatches);
    if (HAS_TAP) $display("FIGURE scan_test_mode_errors %0d", mode_errors);
    if (mismatches == 0 && cell_mismatches == 0 && mode_errors == 0 && compared > 0 && cells_compared > 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
