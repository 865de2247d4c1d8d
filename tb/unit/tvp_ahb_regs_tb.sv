// Unit testbench of the control registers and the configuration crossing
`timescale 1ps / 1ps

module tb;

  localparam int FABRIC_HALF = 1250;
  localparam int CORE_HALF = 340;
  localparam int SETTLE_LIMIT = 4000;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] DROP_COUNT = 8'h08;
  localparam logic [7:0] ERROR_COUNT = 8'h0C;
  localparam logic [7:0] PHASE = 8'h10;
  localparam logic [7:0] FILL = 8'h14;
  localparam logic [7:0] LUMA_WEIGHT_LO = 8'h18;
  localparam logic [7:0] LUMA_WEIGHT_HI = 8'h1C;
  localparam logic [7:0] DEPTH_WEIGHT_LO = 8'h20;
  localparam logic [7:0] DEPTH_WEIGHT_HI = 8'h24;

  logic fabric_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fabric_rst_n = 1'b1;
  logic core_rst_n = 1'b1;

  always #FABRIC_HALF fabric_clk = ~fabric_clk;
  always #CORE_HALF core_clk = ~core_clk;

  // resets as the top makes them
  logic fabric_rst_async;
  logic core_rst_async;
  logic fabric_rst;
  logic core_rst;
  logic core_in_reset_fabric;
  logic fabric_in_reset_core;

  tvp_reset_sync u_fabric_reset (
    .clock      (fabric_clk),
    .reset_n_in (fabric_rst_n),
    .test_mode  (1'b0),
    .reset      (fabric_rst_async)
  );

  tvp_reset_sync u_core_reset (
    .clock      (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (1'b0),
    .reset      (core_rst_async)
  );

  always_ff @(posedge fabric_clk)
    fabric_rst <= fabric_rst_async;

  always_ff @(posedge core_clk)
    core_rst <= core_rst_async;

  tvp_sync u_core_in_reset (
    .clock    (fabric_clk),
    .data_in  (core_rst),
    .data_out (core_in_reset_fabric)
  );

  tvp_sync u_fabric_in_reset (
    .clock    (core_clk),
    .data_in  (fabric_rst),
    .data_out (fabric_in_reset_core)
  );

  // AHB
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  // core side
  logic        cfg_offer;
  logic        cfg_start;
  logic [7:0]  cfg_phase;
  logic [4:0]  cfg_threshold;
  logic [3:0]  cfg_decay;
  logic [63:0] cfg_luma_weight;
  logic [63:0] cfg_depth_weight;
  logic        cfg_take;
  logic        stat_running;
  logic [15:0] stat_tile_count;
  logic [31:0] stat_drop_count;
  logic [15:0] stat_error_count;

  tvp_ahb_regs dut (.*);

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

  // Sequencer model: takes an offer after take_delay cycles, as at a tile
  // boundary, and counts tiles while it runs.
  int          take_delay = 4;
  int          offer_age;
  int          takes = 0;
  logic        loaded;
  logic [7:0]  work_phase;
  logic [4:0]  work_threshold;
  logic [3:0]  work_decay;
  logic [63:0] work_luma_weight;
  logic [63:0] work_depth_weight;
  logic [15:0] tile_timer;
  logic [144:0] offered;
  logic        offer_seen;
  int          payload_changes = 0;
  int          stale_takes = 0;

  assign stat_running = loaded && cfg_start;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_take         <= 1'b0;
      offer_age        <= 0;
      loaded           <= 1'b0;
      tile_timer       <= '0;
      stat_tile_count  <= '0;
      stat_drop_count  <= '0;
      stat_error_count <= '0;
      offer_seen       <= 1'b0;
    end else begin
      cfg_take <= 1'b0;
      offer_seen <= cfg_offer && !cfg_take;
      if (cfg_offer && !cfg_take) begin
        offer_age <= offer_age + 1;
        if (offer_age >= take_delay) begin
          cfg_take          <= 1'b1;
          offer_age         <= 0;
          takes             <= takes + 1;
          loaded            <= 1'b1;
          work_phase        <= cfg_phase;
          work_threshold    <= cfg_threshold;
          work_decay        <= cfg_decay;
          work_luma_weight  <= cfg_luma_weight;
          work_depth_weight <= cfg_depth_weight;
        end
      end else begin
        offer_age <= 0;
      end
      if (stat_running) begin
        tile_timer <= tile_timer + 1'b1;
        if (tile_timer == 16'd199) begin
          tile_timer       <= '0;
          stat_tile_count  <= stat_tile_count + 1'b1;
          stat_drop_count  <= stat_drop_count + 32'd70001;
          stat_error_count <= stat_error_count + 16'd3;
        end
      end
    end
  end

  // the payload must hold still while it is offered
  always @(posedge core_clk) begin
    if (offer_seen && cfg_offer
        && offered != {cfg_phase, cfg_threshold, cfg_decay, cfg_luma_weight, cfg_depth_weight})
      payload_changes++;
    offered <= {cfg_phase, cfg_threshold, cfg_decay, cfg_luma_weight, cfg_depth_weight};
  end

  // slave answers
  int bad_answers = 0;

  always @(posedge fabric_clk)
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      bad_answers++;

  // AHB master: transfers back to back, one address phase a cycle
  typedef struct {
    logic        write;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [2:0]  size;
  } transfer_t;

  transfer_t   burst[$];
  logic [31:0] burst_rdata[$];

  task automatic run_burst();
    int n = burst.size();
    burst_rdata.delete();
    @(posedge fabric_clk);
    #100;
    for (int i = 0; i <= n; i++) begin
      if (i < n) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = burst[i].write;
        ahb_haddr  = burst[i].addr;
        ahb_hsize  = burst[i].size;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr  = '0;
      end
      if (i > 0)
        ahb_hwdata = burst[i-1].write ? burst[i-1].data : 32'hDEAD_BEEF;
      #(2 * FABRIC_HALF - 200);
      if (i > 0)
        burst_rdata.push_back(ahb_hrdata);
      @(posedge fabric_clk);
      #100;
    end
    burst.delete();
  endtask

  task automatic ahb_write(input logic [7:0] addr, input logic [31:0] data);
    burst.push_back('{1'b1, addr, data, 3'b010});
    run_burst();
  endtask

  task automatic ahb_read(input logic [7:0] addr, output logic [31:0] data);
    burst.push_back('{1'b0, addr, 32'd0, 3'b010});
    run_burst();
    data = burst_rdata[0];
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    ahb_read(addr, data);
    check(data === value, $sformatf("%s: read %h at %h, expected %h", what, data, addr, value));
  endtask

  // wait until the fabric reports nothing pending and the core is out of reset
  task automatic settle(input string what, output bit ok);
    logic [31:0] status;
    int count = 0;
    ok = 0;
    while (count < SETTLE_LIMIT) begin
      ahb_read(STATUS, status);
      if (status[3:1] == 3'b000 && loaded) begin
        ok = 1;
        break;
      end
      count++;
    end
    check(ok, $sformatf("%s: settles (status %h)", what, status));
  endtask

  task automatic core_reset(input int length_ps);
    core_rst_n = 1'b0;
    #(length_ps);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset(input int length_ps);
    fabric_rst_n = 1'b0;
    #(length_ps);
    fabric_rst_n = 1'b1;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #50;
  endtask

  logic [31:0] data;
  bit          ok;
  int          takes_before;
  int          stuck = 0;
  bit          start_seen;
  int          start_lost_at;

  initial begin
    #1;
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #20000;
    fabric_rst_n = 1'b1;
    #15000;
    core_rst_n = 1'b1;

    // reset values and the first configuration
    settle("power-up", ok);
    check(takes == 1, $sformatf("one configuration after power-up (%0d)", takes));
    check(work_phase == 8'h80 && work_threshold == 5'd4 && work_decay == 4'd1
          && work_luma_weight == 64'h0011_1234_7999_ABCF
          && work_depth_weight == 64'h0000_1112_3456_789F,
          "core loads the reset values after power-up");
    check(!cfg_start, "core not started after power-up");
    expect_read(CTRL, 32'h0, "CTRL");
    expect_read(PHASE, 32'h80, "PHASE reset");
    expect_read(FILL, 32'h104, "FILL reset");
    expect_read(LUMA_WEIGHT_LO, 32'h7999ABCF, "LUMA_WEIGHT_LO reset");
    expect_read(LUMA_WEIGHT_HI, 32'h00111234, "LUMA_WEIGHT_HI reset");
    expect_read(DEPTH_WEIGHT_LO, 32'h3456789F, "DEPTH_WEIGHT_LO reset");
    expect_read(DEPTH_WEIGHT_HI, 32'h00001112, "DEPTH_WEIGHT_HI reset");
    expect_read(STATUS, 32'h0, "STATUS idle");
    expect_read(DROP_COUNT, 32'h0, "DROP_COUNT reset");
    expect_read(ERROR_COUNT, 32'h0, "ERROR_COUNT reset");
    expect_read(8'h28, 32'h0, "unmapped address");
    expect_read(8'hFC, 32'h0, "last address");

    // writes and reads, back to back, with a read right after each write
    burst.push_back('{1'b1, PHASE, 32'hFFFF_FF3C, 3'b010});
    burst.push_back('{1'b0, PHASE, 32'h0, 3'b010});
    burst.push_back('{1'b1, FILL, 32'hFFFF_FFFF, 3'b010});
    burst.push_back('{1'b0, FILL, 32'h0, 3'b010});
    burst.push_back('{1'b1, LUMA_WEIGHT_LO, 32'h1234_5678, 3'b010});
    burst.push_back('{1'b1, LUMA_WEIGHT_HI, 32'h9ABC_DEF0, 3'b010});
    burst.push_back('{1'b1, DEPTH_WEIGHT_LO, 32'h0F1E_2D3C, 3'b010});
    burst.push_back('{1'b1, DEPTH_WEIGHT_HI, 32'h4B5A_6978, 3'b010});
    burst.push_back('{1'b0, LUMA_WEIGHT_LO, 32'h0, 3'b010});
    burst.push_back('{1'b0, LUMA_WEIGHT_HI, 32'h0, 3'b010});
    burst.push_back('{1'b0, DEPTH_WEIGHT_LO, 32'h0, 3'b010});
    burst.push_back('{1'b0, DEPTH_WEIGHT_HI, 32'h0, 3'b010});
    burst.push_back('{1'b1, 8'h30, 32'hFFFF_FFFF, 3'b010});
    burst.push_back('{1'b0, 8'h30, 32'h0, 3'b010});
    burst.push_back('{1'b1, PHASE, 32'h0000_0011, 3'b001});
    burst.push_back('{1'b0, PHASE, 32'h0, 3'b010});
    burst.push_back('{1'b0, PHASE, 32'h0, 3'b000});
    run_burst();
    check(burst_rdata[1] == 32'h3C, $sformatf("PHASE read after write (%h)", burst_rdata[1]));
    check(burst_rdata[3] == 32'hF1F, $sformatf("FILL keeps its fields (%h)", burst_rdata[3]));
    check(burst_rdata[8] == 32'h1234_5678 && burst_rdata[9] == 32'h9ABC_DEF0
          && burst_rdata[10] == 32'h0F1E_2D3C && burst_rdata[11] == 32'h4B5A_6978,
          "weight tables read back");
    check(burst_rdata[13] == 32'h0, "write to an unmapped address ignored");
    check(burst_rdata[15] == 32'h3C, "halfword write ignored");
    check(burst_rdata[16] == 32'h0, "byte read returns 0");
    check(takes == 1, "programming writes alone send nothing");

    // hready low holds the address phase
    @(posedge fabric_clk);
    #100;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = PHASE;
    ahb_hready = 1'b0;
    @(posedge fabric_clk);
    #100;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    ahb_hwdata = 32'h55;
    @(posedge fabric_clk);
    #100;
    expect_read(PHASE, 32'h3C, "transfer without hready is not taken");

    // commit
    ahb_write(PHASE, 32'h21);
    ahb_write(FILL, 32'h0A1F);
    ahb_write(CTRL, 32'h1);
    ahb_read(STATUS, data);
    check(data[1] == 1'b1, "CFG_PENDING right after COMMIT");
    settle("commit", ok);
    check(takes == 2, "commit taken once");
    check(work_phase == 8'h21 && work_threshold == 5'h1F && work_decay == 4'hA
          && work_luma_weight == 64'h9ABC_DEF0_1234_5678
          && work_depth_weight == 64'h4B5A_6978_0F1E_2D3C,
          "core loads the committed values");

    // commit while pending: the second keeps the registers as they were at its write, and
    // writes after it, before or across the first take, are not sent
    take_delay = 300;
    ahb_write(PHASE, 32'h31);
    ahb_write(CTRL, 32'h1);
    wait_core(20);
    ahb_write(PHASE, 32'h32);
    ahb_write(FILL, 32'h0B12);
    ahb_write(CTRL, 32'h1);
    ahb_write(PHASE, 32'h33);
    ahb_read(STATUS, data);
    check(data[1] == 1'b1, "CFG_PENDING while the core waits for a tile boundary");
    wait (takes == 3);
    ahb_write(FILL, 32'h0C13);
    settle("commit while pending", ok);
    check(takes == 4, $sformatf("both commits taken (%0d)", takes - 2));
    check(work_phase == 8'h32 && work_threshold == 5'h12 && work_decay == 4'hB,
          $sformatf("second commit sends the registers as they were at its write (PHASE %h, FILL %h %h)",
                    work_phase, work_decay, work_threshold));
    take_delay = 4;

    // start and status
    ahb_read(STATUS, data);
    check(data[0] == 1'b0, "not running before START");
    ahb_write(CTRL, 32'h2);
    ahb_read(STATUS, data);
    check(data[2] == 1'b1, "START_PENDING right after START");
    settle("start", ok);
    check(cfg_start && takes == 4, "START reaches the core without a configuration");
    wait_core(1000);
    ahb_read(STATUS, data);
    check(data[0] == 1'b1, "RUNNING reported");
    check(data[31:16] >= 16'd4, $sformatf("TILE_COUNT counts (%0d)", data[31:16]));
    ahb_read(DROP_COUNT, data);
    check(data % 70001 == 0 && data > 0, $sformatf("DROP_COUNT copied (%0d)", data));
    ahb_read(ERROR_COUNT, data);
    check(data % 3 == 0 && data > 0, $sformatf("ERROR_COUNT copied (%0d)", data));

    // start during a core reset, with an AHB write in it
    core_rst_n = 1'b0;
    #20000;
    ahb_read(STATUS, data);
    check(data[3] == 1'b1 && data[0] == 1'b0, $sformatf("CORE_IN_RESET (%h)", data));
    ahb_read(DROP_COUNT, data);
    check(data == 32'h0, "counts cleared while the core is in reset");
    ahb_write(PHASE, 32'h44);
    ahb_write(CTRL, 32'h2);
    ahb_read(STATUS, data);
    check(data[2] == 1'b1 && data[1] == 1'b1, "START and configuration pending during a core reset");
    expect_read(PHASE, 32'h44, "write during a core reset completes");
    #50000;
    core_rst_n = 1'b1;
    settle("start during core reset", ok);
    check(cfg_start && work_phase == 8'h44, "core starts with the current registers");
    wait_core(600);
    ahb_read(STATUS, data);
    check(data[0] == 1'b1 && data[31:16] >= 1, $sformatf("running after the reset (%h)", data));

    // A core reset at every cycle of a transfer, and through the wait for a
    // tile boundary. START goes with each commit; one that the core had
    // taken before the reset is lost with it, any other is sent again.
    for (int pass = 0; pass < 2; pass++) begin
      take_delay = pass == 0 ? 6 : 120;
      for (int offset = 0; offset < (pass == 0 ? 40 : 300); offset += (pass == 0 ? 1 : 7)) begin
        automatic logic [7:0] value = 8'(offset + 64 * pass + 1);
        core_reset(70000);
        settle("core reset before the case", ok);
        ahb_write(PHASE, {24'd0, value});
        ahb_write(CTRL, 32'h3);
        start_seen = 0;
        fork
          begin
            wait_core(offset);
          end
          begin
            wait (cfg_start);
            start_seen = 1;
          end
        join_any
        disable fork;
        takes_before = takes;
        core_reset(64000 + 137 * offset);
        settle($sformatf("core reset %0d cycles into a commit (delay %0d)", offset, take_delay), ok);
        if (!ok)
          stuck++;
        check(work_phase == value,
              $sformatf("core reset at %0d: current registers loaded (%h)", offset, work_phase));
        check(cfg_start || start_seen,
              $sformatf("core reset at %0d: START not lost in flight", offset));
      end
    end
    take_delay = 4;

    // START alone with a core reset in every core cycle of its flight and at four points of
    // each. The copy of the core reset changes only at a fabric edge, so the outcome is
    // whole: START_PENDING reads 1 in the reset and the core starts after it, or it reads 0
    // and the core stays stopped. The window in which the reset meets a fabric edge is shorter than any simulated step.
    start_lost_at = -1;
    for (int offset = 0; offset < 40; offset++)
      for (int point = 0; point < 4; point++) begin
        automatic int delay = point * 170 + 30;
        core_reset(70000);
        settle("core reset before the START case", ok);
        ahb_write(CTRL, 32'h2);
        wait_core(offset);
        #(delay);
        core_rst_n = 1'b0;
        #1000;
        ahb_read(STATUS, data);
        #63000;
        core_rst_n = 1'b1;
        settle($sformatf("START, reset %0d cycles and %0d ps after", offset, delay), ok);
        if (!ok)
          stuck++;
        wait_core(100);
        check(cfg_start == data[2], $sformatf("START, reset %0d cycles and %0d ps after: START_PENDING %b in the reset, core %s",
                                              offset, delay, data[2], cfg_start ? "started" : "stopped"));
        if (!cfg_start && start_lost_at < 0)
          start_lost_at = 4 * offset + point;
      end
    check(start_lost_at > 0, $sformatf("the START sweep has both outcomes (lost from step %0d)", start_lost_at));
    ahb_write(CTRL, 32'h2);
    settle("START after the START case", ok);

    // fabric reset: registers to reset values, core keeps its copies
    ahb_write(PHASE, 32'h5A);
    ahb_write(CTRL, 32'h3);
    settle("before fabric reset", ok);
    takes_before = takes;
    fabric_reset(16000);
    wait_core(100);
    expect_read(PHASE, 32'h80, "fabric reset returns PHASE");
    expect_read(FILL, 32'h104, "fabric reset returns FILL");
    wait_core(400);
    check(takes == takes_before && work_phase == 8'h5A, "core keeps its copies after a fabric reset");
    check(cfg_start, "core keeps running after a fabric reset");
    ahb_read(STATUS, data);
    check(data[2:1] == 2'b00 && data[0] == 1'b1, $sformatf("status after a fabric reset (%h)", data));

    // fabric reset at every cycle of a commit
    take_delay = 6;
    for (int offset = 0; offset < 60; offset++) begin
      automatic logic [7:0] value = 8'(offset + 100);
      ahb_write(PHASE, {24'd0, value});
      ahb_write(CTRL, 32'h1);
      wait_core(offset);
      fabric_reset(16000);
      wait_core(40);
      check(work_phase == value || work_phase == 8'(offset + 99) || offset == 0,
            $sformatf("fabric reset at %0d: no default loaded (%h)", offset, work_phase));
      ahb_write(PHASE, {24'd0, value});
      ahb_write(CTRL, 32'h1);
      settle($sformatf("fabric reset %0d cycles into a commit", offset), ok);
      if (!ok)
        stuck++;
      check(work_phase == value, $sformatf("fabric reset at %0d: next commit lands", offset));
    end

    // fabric reset while the core offers the configuration after its reset
    take_delay = 400;
    core_reset(70000);
    wait (cfg_offer);
    wait_core(100);
    fabric_reset(16000);
    take_delay = 4;
    settle("fabric reset during the first offer", ok);
    check(loaded && work_phase == 8'h80, "configuration sent again after the fabric reset");

    // both resets together, fabric released last
    fabric_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #70000;
    core_rst_n = 1'b1;
    #30000;
    fabric_rst_n = 1'b1;
    settle("both resets, fabric last", ok);
    check(work_phase == 8'h80, "defaults loaded after both resets");

    check(payload_changes == 0, $sformatf("payload stable while offered (%0d changes)", payload_changes));
    check(bad_answers == 0, "always OKAY with no wait states");
    check(stuck == 0, $sformatf("no hang (%0d)", stuck));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $error("FAIL time-out");
    $finish;
  end

endmodule
