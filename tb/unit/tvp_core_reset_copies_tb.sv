// Reset copies between the core, fabric and TCK domains, at every phase of each reset
`timescale 1ns/1ps

module tvp_core_reset_copies_tb;
  import tvp_pkg::*;

  localparam real CORE_PERIOD_NS = 0.68;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real CORE_RESET_NS = 64.0;
  localparam real FABRIC_RESET_NS = 16.0;
  localparam real TRST_NS = 64.0;

  // Step k places the fall of core_rst_n 0.1 k ns after a rising edge of TCK, and the rise
  // 0.7 k ns (modulo the period) after a later one. TCK spans exactly eight fabric periods,
  // so the steps meet every 0.1 ns of both periods. The extra 0.03 ns keeps the reset clear
  // of every fabric and TCK edge.
  localparam int STEPS = 200;
  localparam real STEP_NS = 0.1;
  localparam real CLEAR_NS = 0.03;

  // The fabric reset and TRST sweeps place the fall 0.01 k ns after a rising edge of
  // core_clk and the rise 0.07 k ns (modulo the period) after a later one, so 68 steps
  // meet every 0.01 ns of the core period. The extra 0.003 ns keeps clear of both edges.
  localparam int CORE_STEPS = 68;
  localparam real CORE_STEP_NS = 0.01;
  localparam real CORE_CLEAR_NS = 0.003;

  // A copy must follow its reset within this many edges of its own clock.
  localparam int FOLLOW_EDGES = 4;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic jtag_tck = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #0.11;
    forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    #0.37;
    forever #(TCK_PERIOD_NS / 2.0) jtag_tck = ~jtag_tck;
  end

  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;
  logic s_axis_tready;
  logic [447:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic jtag_tdo;

  tahoma_tvp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .s_axis_tdata  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    ('0),
    .ahb_hprot     (4'b0011),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .jtag_tms      (1'b0),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  bit judged = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // last rising edge of each clock, noted before the registers at that edge change
  real core_rise_ns = -1.0;
  real fabric_rise_ns = -1.0;
  real tck_rise_ns = -1.0;
  int core_edges = 0;
  int fabric_edges = 0;
  int tck_edges = 0;

  always @(posedge core_clk) begin
    core_rise_ns = $realtime;
    core_edges++;
  end

  always @(posedge fabric_clk) begin
    fabric_rise_ns = $realtime;
    fabric_edges++;
  end

  always @(posedge jtag_tck) begin
    tck_rise_ns = $realtime;
    tck_edges++;
  end

  // each copy changes only in the time step of a rising edge of its own clock
  int fabric_changes = 0;
  int tck_changes = 0;
  int fabric_core_changes = 0;
  int tap_core_changes = 0;

  always @(dut.core_in_reset_fabric)
    if (judged) begin
      fabric_changes++;
      if ($realtime != fabric_rise_ns)
        fail($sformatf("core_in_reset_fabric went to %b %0.3f ns after the last rising edge of fabric_clk",
                       dut.core_in_reset_fabric, $realtime - fabric_rise_ns));
    end

  always @(dut.core_in_reset_tck)
    if (judged) begin
      tck_changes++;
      if ($realtime != tck_rise_ns)
        fail($sformatf("core_in_reset_tck went to %b %0.3f ns after the last rising edge of jtag_tck",
                       dut.core_in_reset_tck, $realtime - tck_rise_ns));
    end

  always @(dut.fabric_in_reset_core)
    if (judged) begin
      fabric_core_changes++;
      if ($realtime != core_rise_ns)
        fail($sformatf("fabric_in_reset_core went to %b %0.3f ns after the last rising edge of core_clk",
                       dut.fabric_in_reset_core, $realtime - core_rise_ns));
    end

  always @(dut.tap_in_reset_core)
    if (judged) begin
      tap_core_changes++;
      if ($realtime != core_rise_ns)
        fail($sformatf("tap_in_reset_core went to %b %0.3f ns after the last rising edge of core_clk",
                       dut.tap_in_reset_core, $realtime - core_rise_ns));
    end

  // Waits up to FOLLOW_EDGES edges of both clocks for both copies to reach the level.
  task automatic expect_copies(input logic level, input string what);
    int fabric_from;
    int tck_from;
    fabric_from = fabric_edges;
    tck_from = tck_edges;
    while (!(dut.core_in_reset_fabric === level && dut.core_in_reset_tck === level)
           && (fabric_edges - fabric_from <= FOLLOW_EDGES || tck_edges - tck_from <= FOLLOW_EDGES))
      #0.1;
    if (dut.core_in_reset_fabric !== level)
      fail($sformatf("core_in_reset_fabric is %b %0d fabric edges after core_rst_n %s", dut.core_in_reset_fabric,
                     fabric_edges - fabric_from, what));
    if (dut.core_in_reset_tck !== level)
      fail($sformatf("core_in_reset_tck is %b %0d TCK edges after core_rst_n %s", dut.core_in_reset_tck,
                     tck_edges - tck_from, what));
  endtask

  function automatic logic core_copy(input bit tap);
    return tap ? dut.tap_in_reset_core : dut.fabric_in_reset_core;
  endfunction

  // Waits up to FOLLOW_EDGES edges of core_clk for the fabric reset's or TRST's copy to reach the level.
  task automatic expect_core_copy(input bit tap, input logic level, input string what);
    int core_from;
    core_from = core_edges;
    while (core_copy(tap) !== level && core_edges - core_from <= FOLLOW_EDGES)
      #0.01;
    if (core_copy(tap) !== level)
      fail($sformatf("%s is %b %0d core edges after %s", tap ? "tap_in_reset_core" : "fabric_in_reset_core",
                     core_copy(tap), core_edges - core_from, what));
  endtask

  initial begin
    #(CORE_RESET_NS);
    fabric_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    core_rst_n = 1'b1;
    expect_copies(1'b0, "rose after power-up");
    expect_core_copy(1'b0, 1'b0, "fabric_rst_n rose after power-up");
    expect_core_copy(1'b1, 1'b0, "jtag_trst_n rose after power-up");
    judged = 1'b1;

    for (int step = 0; step < STEPS; step++) begin
      real fell_ns;
      @(posedge jtag_tck);
      #(CLEAR_NS + STEP_NS * step);
      core_rst_n = 1'b0;
      fell_ns = $realtime;
      expect_copies(1'b1, "fell");
      while ($realtime < fell_ns + CORE_RESET_NS)
        @(posedge jtag_tck);
      #(CLEAR_NS + STEP_NS * ((7 * step) % STEPS));
      core_rst_n = 1'b1;
      expect_copies(1'b0, "rose");
    end

    // fabric reset
    for (int step = 0; step < CORE_STEPS; step++) begin
      real fell_ns;
      @(posedge core_clk);
      #(CORE_CLEAR_NS + CORE_STEP_NS * step);
      fabric_rst_n = 1'b0;
      fell_ns = $realtime;
      expect_core_copy(1'b0, 1'b1, "fabric_rst_n fell");
      while ($realtime < fell_ns + FABRIC_RESET_NS)
        @(posedge core_clk);
      #(CORE_CLEAR_NS + CORE_STEP_NS * ((7 * step) % CORE_STEPS));
      fabric_rst_n = 1'b1;
      expect_core_copy(1'b0, 1'b0, "fabric_rst_n rose");
    end

    // TRST
    for (int step = 0; step < CORE_STEPS; step++) begin
      real fell_ns;
      @(posedge core_clk);
      #(CORE_CLEAR_NS + CORE_STEP_NS * step);
      jtag_trst_n = 1'b0;
      fell_ns = $realtime;
      expect_core_copy(1'b1, 1'b1, "jtag_trst_n fell");
      while ($realtime < fell_ns + TRST_NS)
        @(posedge core_clk);
      #(CORE_CLEAR_NS + CORE_STEP_NS * ((7 * step) % CORE_STEPS));
      jtag_trst_n = 1'b1;
      expect_core_copy(1'b1, 1'b0, "jtag_trst_n rose");
    end

    if (fabric_changes < 2 * STEPS || tck_changes < 2 * STEPS)
      fail($sformatf("the copies changed %0d and %0d times over %0d resets", fabric_changes, tck_changes, STEPS));
    if (fabric_core_changes < 2 * CORE_STEPS || tap_core_changes < 2 * CORE_STEPS)
      fail($sformatf("fabric_in_reset_core changed %0d times and tap_in_reset_core %0d times over %0d resets each",
                     fabric_core_changes, tap_core_changes, CORE_STEPS));
    $display("%0d core resets, core_in_reset_fabric changed %0d times and core_in_reset_tck %0d times",
             STEPS, fabric_changes, tck_changes);
    $display("%0d fabric resets and %0d TRSTs, fabric_in_reset_core changed %0d times and tap_in_reset_core %0d times",
             CORE_STEPS, CORE_STEPS, fabric_core_changes, tap_core_changes);
    $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
