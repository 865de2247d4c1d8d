// Runs of the top-level testbench, chosen by +test=NAME

// settings of the common case
localparam int RUN = 0;
localparam int SECOND = 1;
localparam int TABLES = 2;
localparam int COMMITTED_FIRST = 3;
localparam int SENT_LATER = 4;
localparam int DEFAULTS = 5;

task automatic print_figures(input int tag);
  if (tile_fill_cycles[tag] < 0)
    fail($sformatf("tile %0d: no fill time measured", tag));
  $display("FIGURE fill_cycles %0d", tile_fill_cycles[tag]);
  $display("FIGURE project_cycles %0d", tile_last_cycle[tag] - tile_first_cycle[tag]);
  $display("FIGURE fill_start_ns %0.3f", tile_last_time[tag] + PROJECT_DRAIN * core_period_ns);
  $display("FIGURE fill_end_ns %0.3f", tile_done_time[tag]);
endtask

// frame tiles back to back on dense random vectors at full rate
task automatic test_workload();
  int tags [4];
  load_case("common");
  bring_up(RUN);
  for (int tile = 0; tile < 4; tile++)
    tags[tile] = send_tile(tile, RUN);
  wait_all_done();
  print_figures(tags[2]);
  check_counts("after the workload");
endtask

// coherent motion, pans of +1, -1, +2 and -2 rows, then phase 0xFF from a tile boundary, and
// the most negative vector everywhere, which saturates
task automatic test_motion();
  int last;
  load_case("motion");
  bring_up(0);
  for (int tile = 0; tile < 5; tile++)
    last = send_tile(tile, 0);
  wait_accepted(last, 600);
  write_register(PHASE, config_register(1, 0));
  write_register(CTRL, COMMIT);
  void'(send_tile(5, 1));
  last = send_tile(1, 1);
  wait_accepted(last, 600);
  program_and_commit(2);
  void'(send_tile(6, 2));
  check_counts("after the motion tiles");
endtask

// two, three and four records of a beat in one bank, and the converging case
task automatic test_collide();
  int last;
  load_case("collide");
  bring_up(0);
  for (int tile = 0; tile < 4; tile++)
    last = send_tile(tile, 0);
  wait_accepted(last, 600);
  write_register(PHASE, config_register(1, 0));
  write_register(CTRL, COMMIT);
  void'(send_tile(4, 1));
  void'(send_tile(0, 1));
  check_counts("after the collisions");
endtask

// a foreground object over background in both luma orders, rows and columns left empty, one
// row in each column, weight tables of zeros, and the nearest objects over the farthest
// background
task automatic test_disocclusion();
  int last;
  load_case("disocclusion");
  bring_up(0);
  for (int tile = 0; tile < 3; tile++)
    last = send_tile(tile, 0);
  wait_accepted(last, 600);
  write_register(FILL, config_register(1, 1));
  write_register(CTRL, COMMIT);
  void'(send_tile(2, 1));
  void'(send_tile(3, 1));
  last = send_tile(0, 1);
  wait_accepted(last, 600);
  program_and_commit(2);
  last = send_tile(2, 2);

  // nearest objects over the farthest background, weighed by the far end of the depth table
  wait_accepted(last, 600);
  program_and_commit(3);
  void'(send_tile(4, 3));
  check_counts("after the disocclusions");
endtask

// m_axis_tready held low, toggling, and random, with gaps on the input
task automatic test_backpressure();
  int tags [4];
  load_case("common");
  sink_mode = SINK_HELD;
  bring_up(RUN);
  tags[0] = send_tile(0, RUN);
  tags[1] = send_tile(1, RUN);
  wait_accepted(tags[0], BEATS);
  wait_cycles(3000);
  if (tile_outputs[tags[0]] != 0 || tile_accepted[tags[1]] != 0)
    fail($sformatf("with m_axis_tready low, %0d output beats and %0d beats of the next tile passed",
                   tile_outputs[tags[0]], tile_accepted[tags[1]]));
  if (m_axis_tvalid !== 1'b1)
    fail("no output beat is offered while m_axis_tready is held low");

  sink_mode = SINK_TOGGLE;
  wait_accepted(tags[1], BEATS);
  source_gap_percent = 30;
  tags[2] = send_tile(2, RUN);
  wait_done(tags[1]);

  sink_mode = SINK_RANDOM;
  sink_percent = 30;
  wait_accepted(tags[2], BEATS);
  tags[3] = send_tile(3, RUN);
  wait_done(tags[2]);
  sink_percent = 85;
  wait_done(tags[3]);
  sink_mode = SINK_READY;
  source_gap_percent = 0;

  // m_axis_tready falls just after the flush step of a tile while the next one comes in, so
  // the next tile's projection ends with the last results still held in the tiles
  tags[0] = send_tile(0, RUN);
  tags[1] = send_tile(1, RUN);
  wait_outputs(tags[0], COLUMNS - 18);
  sink_mode = SINK_HELD;
  wait_cycles(1500);
  sink_mode = SINK_READY;
  check_counts("after back-pressure");
  output_stalls();
endtask

// A stall of L cycles in one tile's output delays its column 0 by exactly L cycles, and
// m_axis_tvalid stays high from the tile's first beat to its last. Then m_axis_tready is low
// one cycle in 16, and the output still has no gap.
localparam int STALL_LENGTHS [8] = '{1, 2, 3, 5, 8, 12, 20, 40};
localparam int STALL_BEATS [3] = '{10, 100, 200};

task automatic output_stalls();
  int tag;
  int unstalled;
  int late;
  wait_all_done();
  gaps_judged = 1'b1;
  tag = send_tile(0, RUN);
  wait_done(tag);
  unstalled = tile_done_cycle[tag] - tile_last_cycle[tag];
  foreach (STALL_BEATS[p])
    foreach (STALL_LENGTHS[l]) begin
      tag = send_tile(0, RUN);
      wait_outputs(tag, STALL_BEATS[p]);
      sink_mode = SINK_HELD;
      wait_cycles(STALL_LENGTHS[l]);
      sink_mode = SINK_READY;
      wait_done(tag);
      late = tile_done_cycle[tag] - tile_last_cycle[tag] - unstalled;
      if (late != STALL_LENGTHS[l])
        fail($sformatf("a stall of %0d cycles at output beat %0d delays column 0 by %0d cycles", STALL_LENGTHS[l],
                       STALL_BEATS[p], late));
    end

  tag = send_tile(1, RUN);
  wait_accepted(tag, BEATS);
  sink_mode = SINK_ONE_IN_16;
  wait_done(tag);
  sink_mode = SINK_READY;
  $display("with m_axis_tready low one cycle in 16, a tile's output takes %0d cycles",
           tile_done_cycle[tag] - tile_first_output_cycle[tag] + 1);
  gaps_judged = 1'b0;
  check_counts("after the output stalls");
endtask

// register access rules, then writes at beat 600 and in the right-to-left pass, and COMMITs
// that meet
task automatic test_config();
  int tags [8];
  logic [31:0] status;
  load_case("common");

  fork
    #(FABRIC_RESET_NS) fabric_rst_n = 1'b1;
    #(CORE_RESET_NS) core_rst_n = 1'b1;
    #(TAP_RESET_NS) jtag_trst_n = 1'b1;
  join_none
  started = 1'b1;
  wait (fabric_rst_n === 1'b1);
  after_fabric_release();
  for (int register = 0; register < 6; register++)
    expect_register(PHASE + 8'(4 * register), REGISTER_RESET[register], " after reset");
  expect_register(CTRL, 32'h0, " after reset");
  expect_register(DROP_COUNT, 32'h0, " after reset");
  expect_register(ERROR_COUNT, 32'h0, " after reset");
  program_config(RUN);
  write_register(CTRL, COMMIT | START);
  expect_register(CTRL, 32'h0, " after a write");

  tags[0] = send_tile(0, RUN);
  tags[1] = send_tile(1, SECOND);

  // writes without COMMIT reach only the programming registers
  wait_accepted(tags[0], 100);
  ahb.acquire();
  ahb.add(1'b1, PHASE, 32'h0000_005A);
  ahb.add(1'b1, FILL, 32'h0000_0A1B);
  ahb.add(1'b1, LUMA_WEIGHT_LO, 32'hDEAD_BEEF);
  ahb.add(1'b1, DEPTH_WEIGHT_HI, 32'h0BAD_F00D);
  ahb.add(1'b0, PHASE);
  ahb.add(1'b0, FILL);
  ahb.add(1'b0, LUMA_WEIGHT_LO);
  ahb.add(1'b0, DEPTH_WEIGHT_HI);
  ahb.run();
  if (ahb.op_read[4] != 32'h5A || ahb.op_read[5] != 32'hA1B || ahb.op_read[6] != 32'hDEADBEEF || ahb.op_read[7] != 32'h0BADF00D)
    fail($sformatf("back-to-back reads gave 0x%0h 0x%0h 0x%0h 0x%0h", ahb.op_read[4], ahb.op_read[5], ahb.op_read[6], ahb.op_read[7]));

  // accesses that are not decoded
  ahb.acquire();
  ahb.add(1'b1, 8'h28, 32'hFFFF_FFFF);
  ahb.add(1'b1, 8'hFC, 32'hFFFF_FFFF);
  ahb.add(1'b1, PHASE, 32'h0000_00FF, 3'd0);
  ahb.add(1'b1, PHASE, 32'h0000_00EE, 3'd2, 1'b0);
  ahb.add(1'b1, PHASE, 32'h0000_00DD, 3'd2, 1'b1, 2'b00);
  ahb.add(1'b0, 8'h28);
  ahb.add(1'b0, 8'hFC);
  ahb.add(1'b0, PHASE);
  ahb.run();
  if (ahb.op_read[5] != 0 || ahb.op_read[6] != 0)
    fail($sformatf("unmapped addresses read 0x%0h and 0x%0h", ahb.op_read[5], ahb.op_read[6]));
  if (ahb.op_read[7] != 32'h5A)
    fail($sformatf("PHASE reads 0x%0h after a byte write, an unselected write and an idle transfer", ahb.op_read[7]));

  // transfers to another slave that adds wait states, between ours, whose address phases
  // wait on the bus meanwhile
  ahb.acquire();
  ahb.add(1'b1, FILL, 32'h0000_0C13);
  ahb.add(1'b1, PHASE, 32'h0000_0077, 3'd2, 1'b0, 2'b10, 3);
  ahb.add(1'b1, PHASE, 32'h0000_0066);
  ahb.add(1'b0, FILL, '0, 3'd2, 1'b0, 2'b10, 2);
  ahb.add(1'b0, FILL);
  ahb.add(1'b0, PHASE);
  ahb.run();
  if (ahb.op_read[3] != 0 || ahb.op_read[4] != 32'hC13 || ahb.op_read[5] != 32'h66)
    fail($sformatf("around another slave's wait states the reads gave 0x%0h, FILL 0x%0h and PHASE 0x%0h",
                   ahb.op_read[3], ahb.op_read[4], ahb.op_read[5]));
  wait_accepted(tags[0], 300);
  program_config(RUN);

  // beat 600: the next tile takes the new phase, this one keeps its own
  wait_accepted(tags[0], 600);
  write_register(PHASE, config_register(SECOND, 0));
  write_register(CTRL, COMMIT);
  read_status(status);
  if (status[1] !== 1'b1)
    fail($sformatf("STATUS is 0x%08h after COMMIT in mid-tile, CFG_PENDING expected", status));
  wait_accepted(tags[1], 1);
  wait_ns(100.0);
  read_status(status);
  if (status[1] !== 1'b0)
    fail($sformatf("STATUS is 0x%08h once the next tile has begun, CFG_PENDING expected clear", status));

  wait_done(tags[0]);
  wait_ns(300.0);
  read_status(status);
  if (status[31:16] != 16'd1)
    fail($sformatf("TILE_COUNT is %0d after the first tile", status[31:16]));

  // tables and FILL written in the middle of the right-to-left pass
  tags[2] = send_tile(2, TABLES);
  wait_outputs(tags[1], 64);
  ahb.acquire();
  for (int register = 1; register < 6; register++)
    ahb.add(1'b1, PHASE + 8'(4 * register), config_register(TABLES, register));
  ahb.add(1'b1, CTRL, COMMIT);
  ahb.run();

  // A COMMIT written while another is pending keeps the registers as they were at its own
  // write. Here a is pending, b is remembered behind it, and c is then written without
  // COMMIT, before the tile boundary. The tile after a's must run with b.
  tags[3] = send_tile(3, COMMITTED_FIRST);
  tags[4] = send_tile(0, RUN);
  wait_accepted(tags[2], 300);
  program_and_commit(COMMITTED_FIRST);
  wait_accepted(tags[2], 400);
  program_and_commit(RUN);
  read_status(status);
  if (status[1] !== 1'b1)
    fail($sformatf("STATUS is 0x%08h with two COMMITs waiting", status));
  wait_accepted(tags[2], 500);
  program_config(TABLES);
  wait_accepted(tags[3], 600);
  read_status(status);
  if (status[1] !== 1'b1)
    fail($sformatf("STATUS is 0x%08h while the second COMMIT waits for the next tile", status));
  wait_accepted(tags[4], 1);
  wait_ns(100.0);
  read_status(status);
  if (status[1] !== 1'b0)
    fail($sformatf("STATUS is 0x%08h after both COMMITs were taken", status));

  // The same with c's writes across the moment at which the remembered COMMIT is sent, just
  // after the core takes the pending one at the boundary: the burst starts 540 core cycles
  // after beat 1023, so PHASE and FILL land before that moment and the tables after it.
  tags[5] = send_tile(1, SENT_LATER);
  tags[6] = send_tile(2, COMMITTED_FIRST);
  wait_accepted(tags[4], 300);
  program_and_commit(SENT_LATER);
  wait_accepted(tags[4], 400);
  program_and_commit(COMMITTED_FIRST);
  wait_accepted(tags[4], BEATS);
  wait_cycles(COMMIT_STRADDLE_CYCLES - (cycle - tile_last_cycle[tags[4]]));
  program_config(RUN);
  wait_done(tags[6]);

  check_counts("after the configuration changes");
  expect_register(PHASE, config_register(RUN, 0), " at the end");

  // COMMIT taken at the edge that accepts beat 0
  commit_at_beat0_idle();
  commit_at_beat0_stream();
endtask

// A COMMIT taken at the edge that accepts a tile's beat 0 applies to that tile, and one taken
// later to the next, so every tile runs with one of the two settings whole. At the rated
// clocks the core takes a COMMIT 4.4 to 4.9 ns after the edge that ends its data phase. In
// the first sweep the core waits between tiles with s_axis_tready high, and beat 0 is
// presented so that it is accepted at the first core edge at least offset ns after that
// edge, for offsets 0.25 ns apart. Each step sends the setting that the core does not hold.
localparam int COMMIT_STRADDLE_CYCLES = 540;
localparam real IDLE_OFFSET_FIRST_NS = 2.5;
localparam real IDLE_OFFSET_STEP_NS = 0.25;
localparam int IDLE_OFFSET_STEPS = 19;

function automatic void commit_sweep_outcomes(input string what, input bit outcome [$], input real offsets [$]);
  string shown;
  int taken;
  shown = "";
  taken = 0;
  foreach (outcome[k]) begin
    shown = {shown, $sformatf(" %0.2f:%0d", offsets[k], outcome[k])};
    taken += outcome[k];
  end
  $display("%s, beat 0 accepted this many ns after the COMMIT's data phase, 1 where the new setting applied:%s", what, shown);
  if (taken == 0 || taken == outcome.size())
    fail($sformatf("%s: all %0d tiles ran with the %s setting, so the sweep missed the edge at which the core takes the COMMIT",
                   what, outcome.size(), taken == 0 ? "old" : "new"));
endfunction

task automatic commit_at_beat0_idle();
  int tag;
  int working;
  int setting;
  real commit_ns;
  bit outcome [$];
  real offsets [$];
  working = RUN;
  commit_and_wait(working);
  for (int step = 0; step < IDLE_OFFSET_STEPS; step++) begin
    setting = working == RUN ? SECOND : RUN;
    wait_all_done();
    program_config(setting);
    source_hold = 1'b1;
    tag = send_either(step % 4, setting, working);
    while (s_axis_tready !== 1'b1)
      @(posedge core_clk);
    write_register(CTRL, COMMIT);
    commit_ns = $realtime;
    wait_ns(IDLE_OFFSET_FIRST_NS + IDLE_OFFSET_STEP_NS * step - 2.0 * core_period_ns);
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    source_hold = 1'b0;
    wait_done(tag);
    outcome.push_back(tile_outcome[tag] == 1);
    offsets.push_back(tile_first_time[tag] - commit_ns);
    working = setting;
  end
  commit_sweep_outcomes("COMMIT with the core idle", outcome, offsets);
endtask

// In a full-rate stream the next tile's beat 0 waits while the core finishes a tile, and the
// COMMIT is written so that its data phase ends about lead ns before the edge that accepts
// beat 0, predicted from the same pair of tiles sent without a COMMIT. The data phase ends
// at a fabric edge, so each lead is repeated with the first tile started 0 to 7 core cycles
// after a fabric edge, which spreads the offsets over the fabric period.
localparam real STREAM_LEADS_NS [2] = '{3.5, 5.5};
localparam int STREAM_SHIFTS = 8;
localparam real COMMIT_WRITE_NS = 6.25;

task automatic commit_at_beat0_stream();
  int first;
  int second;
  int gap [2];
  int working;
  int setting;
  real commit_ns;
  real accept_ns;
  bit outcome [$];
  real offsets [$];

  // beat 1023 of the first tile to beat 0 of the second, once for each setting
  foreach (gap[k]) begin
    working = k == 0 ? RUN : SECOND;
    wait_all_done();
    commit_and_wait(working);
    first = send_tile(0, working);
    second = send_tile(1, working);
    wait_done(second);
    gap[k] = tile_first_cycle[second] - tile_last_cycle[first];
  end

  foreach (STREAM_LEADS_NS[lead])
    for (int shift = 0; shift < STREAM_SHIFTS; shift++) begin
      setting = working == RUN ? SECOND : RUN;
      wait_all_done();
      program_config(setting);
      source_hold = 1'b1;
      first = send_tile(0, working);
      second = send_either(1, setting, working);
      @(posedge fabric_clk);
      repeat (shift)
        @(posedge core_clk);
      source_hold = 1'b0;
      wait_accepted(first, BEATS);
      accept_ns = $realtime + core_period_ns * (gap[working == RUN ? 0 : 1] - (cycle - tile_last_cycle[first]));
      if (accept_ns - STREAM_LEADS_NS[lead] - COMMIT_WRITE_NS > $realtime)
        wait_ns(accept_ns - STREAM_LEADS_NS[lead] - COMMIT_WRITE_NS - $realtime);
      write_register(CTRL, COMMIT);
      commit_ns = $realtime;
      wait_done(second);
      outcome.push_back(tile_outcome[second] == 1);
      offsets.push_back(tile_first_time[second] - commit_ns);
      working = setting;
    end
  commit_sweep_outcomes("COMMIT in a full-rate stream", outcome, offsets);
  check_counts("after the COMMITs at beat 0");
endtask

// Windows of the sweeps, in core cycles after the trigger edge. A configuration, START or
// status transfer between the fabric and the core takes about eight fabric cycles from the
// write to the end of its four-phase handshake, and the status handshake repeats about as
// often, so 34 core cycles, which span fabric cycles 0 to 8, hold a whole one.
localparam int FABRIC_SWEEP_CYCLES = 34;
localparam int FABRIC_SWEEP_LAST = 8;

// Fabric edges after a fabric reset's release at which a status sweep places its trigger,
// once the copies have been renewed and the handshake runs at its usual pace.
localparam int STATUS_SETTLE = 20;

// A BIST request leaves the TAP one TCK cycle after Update-DR (core cycle 29), the TAP
// takes the core's acknowledge at the third TCK edge (core cycle 88), and the handshake is
// idle again six TCK cycles after Update-DR. The sweeps over it place a reset in every core
// cycle where the core's end acts (the request's rise and fall reaching it, and its
// acknowledge following), in every core cycle around the edge at which the TAP takes the
// acknowledge, and at three points of every TCK cycle. Done is swept the same way, from 16
// core cycles before it rises, which the bench takes to be 128 core cycles (the clear)
// before s_axis_tready rises after a run.
localparam int TCK_TENTHS = 294;
localparam int TCK_SWEEP_LAST = 5;
localparam int DONE_SWEEP_LAST = 3;
localparam int BANK_CLEAR_CYCLES = 128;
localparam int DONE_LEAD = 16;

function automatic void count_up(ref int cycles [$], input int first, input int last);
  cycles.delete();
  for (int k = first; k <= last; k++)
    cycles.push_back(k);
endfunction

// With +bist_sweep=full the BIST sweeps take every core cycle of their windows: the request's
// six TCK cycles from the edge that leaves Update-DR, and done's four from the trigger. The
// sign-off runs leave it out, since it adds about 620 us of simulated time.
// Done's window starts at cycle 2, since its trigger is a core edge and a step waits for
// the next one.
localparam int REQUEST_WINDOW_FIRST = 0;
localparam int REQUEST_WINDOW_LAST = TCK_TENTHS * (TCK_SWEEP_LAST + 1) / 10;
localparam int DONE_WINDOW_FIRST = 2;
localparam int DONE_WINDOW_LAST = TCK_TENTHS * (DONE_SWEEP_LAST + 1) / 10;

function automatic bit bist_sweep_full();
  string mode;
  if (!$value$plusargs("bist_sweep=%s", mode))
    return 1'b0;
  if (mode != "full")
    fail($sformatf("+bist_sweep=%s: only full is known", mode));
  return mode == "full";
endfunction

function automatic void bist_request_cycles(ref int cycles [$]);
  bit chosen [int];
  if (bist_sweep_full()) begin
    count_up(cycles, REQUEST_WINDOW_FIRST, REQUEST_WINDOW_LAST);
    return;
  end
  for (int tck = 0; tck <= TCK_SWEEP_LAST; tck++)
    for (int point = 3; point < 30; point += 10)
      chosen[TCK_TENTHS * tck / 10 + point] = 1'b1;
  for (int k = 28; k <= 37; k++)
    chosen[k] = 1'b1;
  for (int k = 84; k <= 92; k++)
    chosen[k] = 1'b1;
  for (int k = 116; k <= 125; k++)
    chosen[k] = 1'b1;
  cycles.delete();
  foreach (chosen[k])
    cycles.push_back(k);
endfunction

// Core cycle 0 of the request, between the TCK edge that leaves Update-DR and the next core
// edge, is too short for a reset start clear of the guard at 4 of the 17 phases that the
// clocks meet. Its step therefore stays in Pause-DR one TCK cycle at a time, each moving
// the phase by 0.28 ns, until the trigger three TCK cycles after the next rising edge gives
// room.
task automatic pause_for_core_cycle0();
  int held;
  held = 0;
  while (!reset_fits_core_cycle0(next_tck_rise_ns() + 3.0 * TCK_PERIOD_NS)) begin
    if (held == 17)
      give_up($sformatf("%s: a TCK phase with room in core cycle 0", sweep_name));
    jtag.idle(1);
    held++;
  end
  $display("sweep %s: core cycle 0 held in Pause-DR for %0d more TCK cycles", sweep_name, held);
endtask

function automatic void bist_done_cycles(ref int cycles [$]);
  bit chosen [int];
  if (bist_sweep_full()) begin
    count_up(cycles, DONE_WINDOW_FIRST, DONE_WINDOW_LAST);
    return;
  end
  for (int tck = 0; tck <= DONE_SWEEP_LAST; tck++)
    for (int point = 3; point < 30; point += 10)
      chosen[TCK_TENTHS * tck / 10 + point] = 1'b1;
  for (int k = DONE_LEAD - 8; k <= DONE_LEAD + 4; k++)
    chosen[k] = 1'b1;
  cycles.delete();
  foreach (chosen[k])
    cycles.push_back(k);
endfunction

// The run length in core cycles with s_axis_tready low, from a request made with the core
// idle and started.
task automatic measure_bist_run(output int run_cycles);
  int fell;
  tap_request_bist();
  while (s_axis_tready === 1'b1)
    @(posedge core_clk);
  fell = cycle;
  while (s_axis_tready !== 1'b1)
    @(posedge core_clk);
  run_cycles = cycle - fell;
  tap_wait_bist("BIST run measured for the done sweeps");
  $display("a BIST run holds s_axis_tready low for %0d core cycles", run_cycles);
endtask

// A BIST request with the core idle, then the core edge DONE_LEAD cycles ahead of done, as
// the trigger of a done sweep.
task automatic request_until_done_trigger(input int run_cycles, output int low_before);
  wait_idle_ready();
  low_before = ready_low_cycles;
  tap_request_bist();
  while (s_axis_tready === 1'b1)
    @(posedge core_clk);
  repeat (run_cycles - BANK_CLEAR_CYCLES - DONE_LEAD)
    @(posedge core_clk);
  sweep_trigger_core();
endtask

// Outcomes of a sweep, 1 for the taken outcome: taken at the start and not at the end, or
// the other way round, and changed once.
// Outcomes of a sweep by the core cycle of each step, 1 for the taken outcome: one outcome at
// the start and the other at the end, changed once.
function automatic void judge_order(input string what, input bit outcome [$], input int cycles [$],
                                    input bit first_taken);
  string shown;
  shown = "";
  if (outcome[0] != first_taken)
    fail($sformatf("%s: the earliest step gave %0d", what, outcome[0]));
  if (outcome[outcome.size() - 1] == first_taken)
    fail($sformatf("%s: the latest step gave %0d", what, outcome[outcome.size() - 1]));
  for (int step = 1; step < outcome.size(); step++) begin
    if (outcome[step] == first_taken && outcome[step - 1] != first_taken)
      fail($sformatf("%s: outcome not ordered by the reset's time at core cycle %0d", what, cycles[step]));
    if (outcome[step] != outcome[step - 1])
      shown = {shown, $sformatf(" %0d to %0d between core cycles %0d and %0d;", outcome[step - 1],
                                outcome[step], cycles[step - 1], cycles[step])};
  end
  $display("%s: %0d steps, from %0d:%s", what, outcome.size(), outcome[0], shown);
endfunction

// core reset alone: in mid-tile, long with AHB traffic, just before an edge, and swept over
// the configuration, START, status, BIST request and done transfers
task automatic test_reset_core();
  int tags [8];
  int accepted_before;
  int steps [$];
  int run_cycles;
  logic [31:0] status;
  logic [31:0] value;
  logic [33:0] bist_status;
  logic [1:0] done_pass;
  bit outcome [$];
  load_case("common");
  bring_up(RUN);

  // minimum length in mid-tile, START in the first fabric cycle after, the input goes on
  for (int tile = 0; tile < 4; tile++)
    tags[tile] = send_tile(tile, RUN);
  wait_accepted(tags[1], 500);
  pulse_core_reset();
  write_register(CTRL, START);
  wait_all_done();
  check_counts("after a core reset in mid-tile");

  // a long reset with the configuration, COMMIT and START written inside it
  tags[0] = send_tile(2, RUN);
  tags[1] = send_tile(3, SECOND);
  tags[2] = send_tile(0, SECOND);
  wait_accepted(tags[0], 300);
  clear_of_edges();
  core_rst_n = 1'b0;
  wait_ns(200.0);
  read_status(status);
  if (status[3] !== 1'b1 || status[0] !== 1'b0)
    fail($sformatf("STATUS is 0x%08h in a core reset, CORE_IN_RESET expected", status));
  program_and_commit(SECOND);
  write_register(CTRL, START);
  expect_register(PHASE, config_register(SECOND, 0), " in a core reset");
  read_status(status);
  if (status[2] !== 1'b1)
    fail($sformatf("STATUS is 0x%08h after START in a core reset, START_PENDING expected", status));
  wait_ns(1800.0);
  clear_of_edges();
  core_rst_n = 1'b1;
  wait_all_done();
  check_counts("after a long core reset");

  // less than a cycle before an edge with both streams moving; no START afterwards, and the
  // core must stay stopped
  for (int tile = 0; tile < 3; tile++)
    tags[tile] = send_tile(tile + 1, SECOND);
  wait_accepted(tags[0], BEATS);
  wait_before_transfer_edge(0.2);
  pulse_core_reset();
  accepted_before = tile_accepted[tags[0]] + tile_accepted[tags[1]] + tile_accepted[tags[2]];
  wait_ns(3000.0);
  if (tile_accepted[tags[0]] + tile_accepted[tags[1]] + tile_accepted[tags[2]] != accepted_before)
    fail("the core took beats after a reset without a new START");
  read_status(status);
  if (status[0] !== 1'b0 || status[2] !== 1'b0)
    fail($sformatf("STATUS is 0x%08h after a core reset without START", status));
  write_register(CTRL, START);
  wait_all_done();
  check_counts("after a core reset before an edge");

  // Over the configuration transfer, taken at once between tiles: the core loads the
  // programming registers when its reset ends, so the next tile has the new setting.
  sweep_begin("COMMIT under core_rst_n", 1'b0);
  for (int step = 1; step <= FABRIC_SWEEP_CYCLES; step++) begin
    int setting;
    setting = step % 2 == 0 ? RUN : SECOND;
    wait_all_done();
    program_config(setting);
    write_register(CTRL, COMMIT);
    sweep_trigger();
    sweep_reset(CORE_RESET, step);
    core_reset_first_reads($sformatf("COMMIT sweep, step %0d", step), 0, status);
    write_register(CTRL, START);
    void'(send_tile(step % 4, setting));
  end
  wait_all_done();
  count_up(steps, 1, FABRIC_SWEEP_CYCLES);
  sweep_end(steps, 0, FABRIC_SWEEP_LAST);

  // Over the START transfer, from a core that a reset has stopped: a START that the core has
  // not answered survives the reset and shows in START_PENDING in the first cycle after it,
  // one that it has answered is lost with the core's state.
  sweep_begin("START under core_rst_n", 1'b0);
  outcome.delete();
  for (int step = 1; step <= FABRIC_SWEEP_CYCLES; step++) begin
    bit runs;
    wait_all_done();
    pulse_core_reset();
    wait_ns(200.0);
    write_register(CTRL, START);
    sweep_trigger();
    sweep_reset(CORE_RESET, step);
    core_reset_first_reads($sformatf("START sweep, step %0d", step), -1, status);
    wait_ns(300.0);
    runs = s_axis_tready === 1'b1;
    if (status[2] !== runs)
      fail($sformatf("START sweep, step %0d: START_PENDING was %b after the reset, and the core %s", step,
                     status[2], runs ? "runs" : "is stopped"));
    read_status(status);
    if (status[0] !== runs || status[2] !== 1'b0)
      fail($sformatf("START sweep, step %0d: STATUS is 0x%08h with the core %s", step, status,
                     runs ? "running" : "stopped"));
    outcome.push_back(runs);
  end
  count_up(steps, 1, FABRIC_SWEEP_CYCLES);
  sweep_end(steps, 0, FABRIC_SWEEP_LAST);
  judge_order("START through a core reset", outcome, steps, 1'b1);
  write_register(CTRL, START);

  // Over the status transfer, which runs all the time: a fabric reset, which the core runs
  // through, sets its pace before each step. The copies read 0 from the first access after
  // the core reset on, and no transfer under way at the reset shows its counts later.
  sweep_begin("status under core_rst_n", 1'b0);
  for (int step = 1; step <= FABRIC_SWEEP_CYCLES; step++) begin
    wait_idle_ready();
    void'(send_one_beat(step % 4));
    wait_all_done();
    pulse_fabric_reset();
    after_fabric_release();
    repeat (12)
      @(posedge fabric_clk);
    read_register(ERROR_COUNT, value);
    if (value == 0 || value != 32'(expect_errors))
      fail($sformatf("status sweep, step %0d: ERROR_COUNT reads %0d before the reset, expected %0d", step,
                     value, expect_errors));
    repeat (STATUS_SETTLE - 16)
      @(posedge fabric_clk);
    sweep_trigger();
    sweep_reset(CORE_RESET, step);
    core_reset_first_reads($sformatf("status sweep, step %0d", step), 0, status);
    wait_ns(150.0);
    read_status(status);
    read_register(ERROR_COUNT, value);
    if (status[0] !== 1'b0 || status[31:16] !== 16'h0 || value !== 32'h0)
      fail($sformatf("status sweep, step %0d: STATUS 0x%08h and ERROR_COUNT %0d 150 ns after the reset",
                     step, status, value));
    write_register(CTRL, START);
  end
  count_up(steps, 1, FABRIC_SWEEP_CYCLES);
  sweep_end(steps, 0, FABRIC_SWEEP_LAST);
  commit_and_wait(RUN);
  void'(send_tile(0, RUN));
  check_counts("after the status sweep");

  // Over the BIST request, from before its Update-DR to the end of its handshake: a request
  // that still waits when the reset comes runs exactly once afterwards, and a run whose
  // request the TAP has seen acknowledged is abandoned and leaves done at 0.
  bist_request_cycles(steps);
  steps.push_front(-1);
  sweep_begin("BIST request under core_rst_n", 1'b1);
  if (bist_sweep_full())
    sweep_window(REQUEST_WINDOW_FIRST, REQUEST_WINDOW_LAST);
  outcome.delete();
  foreach (steps[index]) begin
    logic [63:0] captured;
    int low_before;
    int low_cycles;
    int runs;
    wait_idle_ready();
    jtag.scan_ir(IR_MBIST_CTRL);
    jtag.scan_dr_to_pause(64'h1, 1, captured);
    if (captured[0] !== 1'b0)
      fail($sformatf("BIST request sweep, step %0d: MBIST_CTRL captures 1 before the request", index));
    if (steps[index] == 0)
      pause_for_core_cycle0();
    fork
      jtag.update_from_pause();
      begin
        @(negedge jtag_tck);
        @(negedge jtag_tck);
        if (steps[index] < 0) begin
          wait_ns(5.0);
          pulse_core_reset();
        end else begin
          @(posedge jtag_tck);
          @(posedge jtag_tck);
          sweep_trigger();
          sweep_reset(CORE_RESET, steps[index]);
        end
        low_before = ready_low_cycles;
        write_register(CTRL, START);
      end
    join
    count_bist_runs(low_before, runs, low_cycles);
    jtag.scan_ir(IR_MBIST_STATUS);
    tap_read_done_pass(done_pass);
    if (runs > 1)
      fail($sformatf("BIST request sweep, core cycle %0d: s_axis_tready was low for %0d cycles, more than one run",
                     steps[index], low_cycles));
    if (runs == 1 && done_pass !== 2'b11)
      fail($sformatf("BIST request sweep, core cycle %0d: done and pass are %b after the run", steps[index], done_pass));
    if (runs == 0 && done_pass !== 2'b00)
      fail($sformatf("BIST request sweep, core cycle %0d: done and pass are %b with no run after the reset",
                     steps[index], done_pass));
    outcome.push_back(runs != 0);
  end
  void'(steps.pop_front());
  sweep_end(steps, 0, TCK_SWEEP_LAST);
  steps.push_front(-1);
  judge_order("BIST run after a core reset in its request", outcome, steps, 1'b1);

  // Over done's way to the TAP: the reset abandons a run that has not ended, or clears done,
  // so done reads 0, and nothing runs again.
  wait_all_done();
  measure_bist_run(run_cycles);
  bist_done_cycles(steps);
  sweep_begin("BIST done under core_rst_n", 1'b1);
  if (bist_sweep_full())
    sweep_window(DONE_WINDOW_FIRST, DONE_WINDOW_LAST);
  foreach (steps[index]) begin
    int low_before;
    int low_cycles;
    int runs;
    request_until_done_trigger(run_cycles, low_before);
    sweep_reset(CORE_RESET, steps[index]);
    write_register(CTRL, START);
    low_before = ready_low_cycles;
    count_bist_runs(low_before, runs, low_cycles);
    jtag.scan_ir(IR_MBIST_STATUS);
    tap_read_done_pass(done_pass);
    if (runs != 0 || done_pass !== 2'b00)
      fail($sformatf("BIST done sweep, core cycle %0d: %0d runs after the reset, done and pass %b", steps[index],
                     runs, done_pass));
  end
  sweep_end(steps, 1, DONE_SWEEP_LAST);

  // done stays 0 until the next request, which runs as usual
  wait_all_done();
  tap_read_status(bist_status);
  if (bist_status !== 34'h0)
    fail($sformatf("MBIST_STATUS is 0x%09h after the done sweep", bist_status));
  tap_request_bist();
  tap_wait_bist("BIST after the sweeps");

  // core reset at set times after Update-DR, then with TCK stopped in the handshake
  foreach (BIST_RESET_OFFSETS_NS[point])
    bist_request_reset_step(BIST_RESET_OFFSETS_NS[point], 1'b0);
  bist_request_reset_step(BIST_STOPPED_RESET_NS, 1'b1);

  // request waiting with TCK stopped through a core reset
  bist_take_to_ready(run_cycles);
  foreach (RELEASE_BEFORE_RESTART[position])
    bist_request_after_reset(RELEASE_BEFORE_RESTART[position], run_cycles);
  void'(send_tile(1, RUN));
  check_counts("after the core reset sweeps");
endtask

// The core takes a request about 22 ns after the edge that leaves Update-DR, and its
// acknowledge passes the TAP's synchronizer at the third TCK edge after that one. A core
// reset that starts before that edge must leave the request waiting, so that it runs once
// after the reset, and one that starts later abandons the run for good.
localparam real BIST_RESET_OFFSETS_NS [8] = '{25.0, 37.1, 38.5, 45.0, 55.0, 59.0, 70.0, 90.0};
localparam real BIST_ACK_PASSED_NS = 3.0 * TCK_PERIOD_NS;
localparam real BIST_STOPPED_RESET_NS = 60.0;

// Starts a core reset a quarter of a core period after the first core edge that leaves it at
// least offset_ns after edge_ns, and returns the offset at which it fell.
task automatic core_reset_after(input real edge_ns, input real offset_ns, output real fell_ns);
  if (edge_ns + offset_ns - core_period_ns > $realtime)
    wait_ns(edge_ns + offset_ns - core_period_ns - $realtime);
  do
    @(posedge core_clk);
  while ($realtime + core_period_ns / 4.0 < edge_ns + offset_ns);
  #(core_period_ns / 4.0);
  pulse_core_reset();
  fell_ns = core_reset_fell_ns - edge_ns;
endtask

// With tck_stopped, TCK stops low after the second edge that follows Update-DR and runs again
// once the reset has ended, so the acknowledge that the reset voided is still in the
// synchronizer when the TAP next looks at it.
task automatic bist_request_reset_step(input real offset_ns, input bit tck_stopped);
  logic [63:0] captured;
  logic [1:0] done_pass;
  logic waiting;
  real update_ns;
  real fell_ns;
  int low_before;
  int low_cycles;
  int runs;
  bit runs_again;
  string where;
  wait_idle_ready();
  jtag.scan_ir(IR_MBIST_CTRL);
  jtag.scan_dr_to_pause(64'h1, 1, captured);
  fork
    jtag.update_from_pause();
    begin
      @(negedge jtag_tck);
      @(negedge jtag_tck);
      @(posedge jtag_tck);
      @(posedge jtag_tck);
      update_ns = $realtime;
      if (tck_stopped) begin
        @(posedge jtag_tck);
        @(posedge jtag_tck);
        tck_running = 1'b0;
      end
      core_reset_after(update_ns, offset_ns, fell_ns);
      tck_running = 1'b1;
      low_before = ready_low_cycles;
      write_register(CTRL, START);
    end
  join
  count_bist_runs(low_before, runs, low_cycles);
  jtag.scan_ir(IR_MBIST_STATUS);
  tap_read_done_pass(done_pass);
  jtag.scan_ir(IR_MBIST_CTRL);
  jtag.scan_dr('0, 1, captured);
  waiting = captured[0];

  runs_again = tck_stopped || fell_ns < BIST_ACK_PASSED_NS;
  where = $sformatf("BIST request with core_rst_n falling %0.2f ns after Update-DR%s", fell_ns,
                    tck_stopped ? " and TCK stopped after two edges" : "");
  $display("%s: runs after the reset %0d, done and pass %b, MBIST_CTRL %b", where, runs, done_pass, waiting);
  if (runs_again && (runs != 1 || done_pass !== 2'b11 || waiting !== 1'b0))
    fail($sformatf("%s: %0d runs, done and pass %b, MBIST_CTRL %b, expected one run, 11 and 0", where, runs,
                   done_pass, waiting));
  if (!runs_again && (runs != 0 || done_pass !== 2'b00 || waiting !== 1'b0))
    fail($sformatf("%s: %0d runs, done and pass %b, MBIST_CTRL %b, expected no run, 00 and 0", where, runs,
                   done_pass, waiting));
endtask

// A BIST request whose TCK stops after the edge that leaves Update-DR waits through a core
// reset. The TAP clears it as core_rst_n falls and sends it at the fifth TCK edge after the
// restart, and the core takes it at the third core edge after that. TMS stays low, so the
// TAP stays in Run-Test/Idle.
//
// The release comes n core edges ahead of the restart. At n = 4 a request sent by the first
// TCK edge after the restart would be taken at core edge 7, the first that can take one.
// The take comes before s_axis_tready rises after the reset at n = 4 and 24, and after it at
// n = 48. The reset's minimum length allows n up to 51.
localparam int RELEASE_BEFORE_RESTART [3] = '{4, 24, 48};
localparam real TCK_STOP_NS = 100.0;
localparam int SEND_EDGE_AFTER_RESTART = 5;

// the core edge after which s_axis_tready is first seen high, sampled at falling edges
task automatic ready_rise_edge(input int limit, output int edge_index);
  int begun;
  begun = cycle;
  do begin
    @(negedge core_clk);
    if (cycle - begun > limit)
      give_up("s_axis_tready after a BIST run");
  end while (s_axis_tready !== 1'b1);
  edge_index = cycle;
endtask

// A request with the core idle: s_axis_tready falls at the third core edge after the TCK
// edge that follows Update-DR, and the cycles from there to its rise are returned.
task automatic bist_take_to_ready(output int cycles);
  logic [63:0] captured;
  int take;
  int rise;
  wait_idle_ready();
  jtag.scan_ir(IR_MBIST_CTRL);
  jtag.scan_dr_to_pause(64'h1, 1, captured);
  jtag.update_from_pause();
  @(posedge jtag_tck);
  @(posedge jtag_tck);
  take = cycle + 3;
  while (cycle < take - 1)
    @(negedge core_clk);
  if (s_axis_tready !== 1'b1)
    fail("BIST with the core idle: s_axis_tready fell before the third core edge after the request");
  @(negedge core_clk);
  if (s_axis_tready !== 1'b0)
    fail("BIST with the core idle: s_axis_tready is still high after the third core edge after the request");
  ready_rise_edge(4000, rise);
  cycles = rise - take;
  tap_wait_bist("BIST take with the core idle");
  $display("a BIST run taken with the core idle holds s_axis_tready low for %0d core cycles from the take", cycles);
endtask

task automatic bist_request_after_reset(input int release_edges, input int idle_cycles);
  logic [63:0] captured;
  logic [1:0] done_pass;
  logic ready_before;
  string where;
  real restart_ns;
  real edge_ns;
  real fell_ns;
  int released_after;
  int take;
  int rise;
  int low_before;
  int low_cycles;
  int runs;
  where = $sformatf("BIST request with core_rst_n released %0d core edges before TCK restarts", release_edges);
  wait_idle_ready();
  jtag.scan_ir(IR_MBIST_CTRL);
  jtag.scan_dr_to_pause(64'h1, 1, captured);
  jtag.update_from_pause();
  @(posedge jtag_tck);
  tck_running = 1'b0;
  restart_ns = $realtime + TCK_STOP_NS;

  // reset released just after core edge n before the restart
  edge_ns = core_period_ns / 2.0 + core_period_ns * $floor((restart_ns - core_period_ns / 2.0) / core_period_ns);
  edge_ns -= core_period_ns * release_edges;
  low_before = ready_low_cycles;
  clear_of_edges();
  core_rst_n = 1'b0;
  fell_ns = $realtime;
  write_register(CTRL, START);
  if (edge_ns + core_period_ns / 4.0 - fell_ns < CORE_RESET_NS)
    fail($sformatf("%s: the core reset would be shorter than its minimum", where));
  wait_ns(edge_ns + core_period_ns / 4.0 - $realtime);
  clear_of_edges();
  released_after = cycle;
  core_rst_n = 1'b1;

  // Taken at the third core edge after the fifth TCK edge. If s_axis_tready has not risen
  // since the reset, it must have stayed low since the release, and its rise dates the take.
  wait_ns(restart_ns - 2.0 - $realtime);
  tck_running = 1'b1;
  repeat (SEND_EDGE_AFTER_RESTART)
    @(posedge jtag_tck);
  take = cycle + 3;
  while (cycle < take - 1)
    @(negedge core_clk);
  ready_before = s_axis_tready;
  if (ready_before !== 1'b1 && ready_low_cycles - low_before != take - 1 - released_after)
    fail($sformatf("%s: s_axis_tready fell before the third core edge after the fifth TCK edge", where));
  @(negedge core_clk);
  if (s_axis_tready !== 1'b0)
    fail($sformatf("%s: s_axis_tready is still high after the third core edge after the fifth TCK edge", where));
  ready_rise_edge(4000, rise);
  if (rise - take != idle_cycles)
    fail($sformatf("%s: s_axis_tready rose %0d cycles after the take, %0d with the core idle", where,
                   rise - take, idle_cycles));

  count_bist_runs(low_before, runs, low_cycles);
  jtag.scan_ir(IR_MBIST_STATUS);
  tap_read_done_pass(done_pass);
  jtag.scan_ir(IR_MBIST_CTRL);
  jtag.scan_dr('0, 1, captured);
  $display("%s: taken at core edge %0d after the release, s_axis_tready %b before the take and rising %0d cycles after it, %0d runs, done and pass %b, MBIST_CTRL %b",
           where, take - released_after, ready_before, rise - take, runs, done_pass, captured[0]);
  if (runs != 1 || done_pass !== 2'b11 || captured[0] !== 1'b0)
    fail($sformatf("%s: %0d runs, done and pass %b, MBIST_CTRL %b, expected one run, 11 and 0", where, runs,
                   done_pass, captured[0]));
endtask

// fabric reset alone: a pending COMMIT is dropped while the core keeps its copies, a write
// cut at its last edge, and sweeps over the configuration, status and START transfers
task automatic test_reset_fabric();
  int tags [8];
  int steps [$];
  bit outcome [$];
  logic [31:0] status;
  int working;
  load_case("common");
  bring_up(RUN);

  // minimum length in mid-tile with a COMMIT pending, then an access in the first cycle
  for (int tile = 0; tile < 3; tile++)
    tags[tile] = send_tile(tile, RUN);
  wait_accepted(tags[0], 400);
  program_and_commit(SECOND);
  wait_accepted(tags[0], 600);
  pulse_fabric_reset();
  after_fabric_release();
  expect_register(PHASE, REGISTER_RESET[0], " in the first cycle after a fabric reset");
  for (int register = 1; register < 6; register++)
    expect_register(PHASE + 8'(4 * register), REGISTER_RESET[register], " after a fabric reset");
  read_status(status);
  if (status[2:1] !== 2'b00)
    fail($sformatf("STATUS is 0x%08h after a fabric reset, nothing pending expected", status));

  // the defaults reach the core only through a COMMIT
  wait_accepted(tags[2], 600);
  write_register(CTRL, COMMIT);
  tags[3] = send_tile(3, DEFAULTS);
  check_counts("after a fabric reset in mid-tile");

  // a write whose data phase ends 0.2 ns after the reset falls is lost
  fork
    write_register(PHASE, 32'h11);
    begin
      @(posedge fabric_clk);
      @(posedge fabric_clk);
      wait_ns(FABRIC_PERIOD_NS - 0.2);
      pulse_fabric_reset();
    end
  join
  after_fabric_release();
  expect_register(PHASE, REGISTER_RESET[0], " after a write cut by a fabric reset");

  // Over the configuration transfer: the COMMIT is taken whole or dropped, the programming
  // registers read their reset values in the first access, and later resets never undo it.
  working = DEFAULTS;
  sweep_begin("COMMIT under fabric_rst_n", 1'b0);
  for (int step = 1; step <= FABRIC_SWEEP_CYCLES; step++) begin
    int setting;
    setting = working == RUN ? SECOND : RUN;
    wait_all_done();
    program_config(setting);
    write_register(CTRL, COMMIT);
    sweep_trigger();
    sweep_reset(FABRIC_RESET, step);
    after_fabric_release();
    ahb.acquire();
    ahb.add(1'b0, PHASE);
    ahb.add(1'b0, STATUS);
    ahb.run();
    if (ahb.op_read[0] !== REGISTER_RESET[0] || ahb.op_read[1][2:1] !== 2'b00)
      fail($sformatf("COMMIT sweep, step %0d: PHASE 0x%0h and STATUS 0x%08h in the first access after the fabric reset",
                     step, ahb.op_read[0], ahb.op_read[1]));
    tags[0] = send_either(step % 4, setting, working);
    wait_done(tags[0]);
    outcome.push_back(tile_outcome[tags[0]] == 1);
    if (tile_outcome[tags[0]] == 1)
      working = setting;
  end
  count_up(steps, 1, FABRIC_SWEEP_CYCLES);
  sweep_end(steps, 0, FABRIC_SWEEP_LAST);
  judge_order("COMMIT through a fabric reset (1 taken)", outcome, steps, 1'b0);

  // Over the status transfer: the copies read 0 or the core's counts in the first access
  // after the fabric reset, and the counts in an access whose address phase is sampled ten
  // fabric edges after the first one's (three reads return three edges after it).
  wait_all_done();
  void'(send_tile(1, working));
  void'(send_one_beat(2));
  check_counts("before the status sweep");
  sweep_begin("status under fabric_rst_n", 1'b0);
  for (int step = 1; step <= FABRIC_SWEEP_CYCLES; step++) begin
    pulse_fabric_reset();
    after_fabric_release();
    repeat (STATUS_SETTLE - 1)
      @(posedge fabric_clk);
    sweep_trigger();
    sweep_reset(FABRIC_RESET, step);
    after_fabric_release();
    for (int pass = 0; pass < 2; pass++) begin
      bit late;
      late = pass != 0;
      ahb.acquire();
      ahb.add(1'b0, STATUS);
      ahb.add(1'b0, ERROR_COUNT);
      ahb.add(1'b0, DROP_COUNT);
      ahb.run();
      if (ahb.op_read[0][2:1] !== 2'b00
          || !(ahb.op_read[0][31:16] == 16'(expect_tiles) || (!late && ahb.op_read[0][31:16] == 16'h0))
          || !(ahb.op_read[0][0] === 1'b1 || (!late && ahb.op_read[0][0] === 1'b0))
          || !(ahb.op_read[1] == 32'(expect_errors) || (!late && ahb.op_read[1] == 32'h0))
          || !(ahb.op_read[2] == 32'(expect_drops) || (!late && ahb.op_read[2] == 32'h0)))
        fail($sformatf("status sweep, step %0d: STATUS 0x%08h, ERROR_COUNT %0d, DROP_COUNT %0d %s, expected counts %0d, %0d, %0d",
                       step, ahb.op_read[0], ahb.op_read[1], ahb.op_read[2],
                       late ? "ten cycles after the first access" : "in the first access",
                       expect_tiles, expect_errors, expect_drops));
      repeat (5)
        @(posedge fabric_clk);
    end
  end
  count_up(steps, 1, FABRIC_SWEEP_CYCLES);
  sweep_end(steps, 0, FABRIC_SWEEP_LAST);

  // Over the START transfer, from a core that a core reset has stopped: a START that the
  // core has not answered is dropped, one that it has is kept. Every core reset loads the
  // programming registers, which the fabric resets keep at their defaults.
  sweep_begin("START under fabric_rst_n", 1'b0);
  outcome.delete();
  for (int step = 1; step <= FABRIC_SWEEP_CYCLES; step++) begin
    bit runs;
    wait_all_done();
    pulse_core_reset();
    wait_ns(200.0);
    write_register(CTRL, START);
    sweep_trigger();
    sweep_reset(FABRIC_RESET, step);
    after_fabric_release();
    read_status(status);
    if (status[2:1] !== 2'b00)
      fail($sformatf("START sweep, step %0d: STATUS is 0x%08h in the first access after the fabric reset", step, status));
    wait_ns(300.0);
    runs = s_axis_tready === 1'b1;
    read_status(status);
    if (status[0] !== runs)
      fail($sformatf("START sweep, step %0d: STATUS is 0x%08h with the core %s", step, status,
                     runs ? "running" : "stopped"));
    outcome.push_back(runs);
  end
  count_up(steps, 1, FABRIC_SWEEP_CYCLES);
  sweep_end(steps, 0, FABRIC_SWEEP_LAST);
  judge_order("START through a fabric reset", outcome, steps, 1'b0);
  write_register(CTRL, START);
  void'(send_tile(0, DEFAULTS));
  check_counts("after the fabric reset sweeps");
endtask

// TAP reset alone: in mid-traffic just before a core edge, after a BIST run, in test mode,
// and swept over the BIST request and done
task automatic test_reset_tap();
  int tags [8];
  int steps [$];
  int run_cycles;
  bit outcome [$];
  logic [63:0] captured;
  logic [33:0] bist_status;
  logic [1:0] done_pass;
  logic [1:0] last_done_pass;
  load_case("common");
  bring_up(RUN);
  tap_idcode_check("after power-up");

  // less than a cycle before a core edge with both streams moving, IDCODE at once after
  for (int tile = 0; tile < 4; tile++)
    tags[tile] = send_tile(tile, RUN);
  wait_accepted(tags[0], BEATS);
  wait_before_transfer_edge(0.2);
  clear_of_edges();
  jtag_trst_n = 1'b0;
  wait_ns(TAP_RESET_NS);
  release_tap_before_edge();
  tap_idcode_check("at the first TCK edge after a TAP reset");
  wait_all_done();

  // a finished BIST run must not start again on a TAP reset in mid-traffic
  tap_request_bist();
  tap_wait_bist("BIST before the TAP reset");
  for (int tile = 0; tile < 4; tile++)
    tags[tile] = send_tile(tile, RUN);
  wait_accepted(tags[1], 300);
  pulse_tap_reset();
  wait_accepted(tags[2], 300);
  pulse_tap_reset();
  wait_all_done();
  tap_read_status(bist_status);
  if (bist_status[1:0] !== 2'b11)
    fail($sformatf("MBIST_STATUS is 0x%09h after TAP resets, the earlier pass expected", bist_status));

  // TDO falls with TRST while TCK is stopped
  jtag.stop_in_shift_dr(IR_IDCODE);
  tck_running = 1'b0;
  wait_ns(2.0 * TCK_PERIOD_NS);
  if (jtag_tdo !== 1'b1)
    fail("TDO does not show bit 0 of IDCODE in Shift-DR");
  jtag_trst_n = 1'b0;
  wait_ns(TAP_RESET_NS);
  if (jtag_tdo !== 1'b0)
    fail("TDO is not 0 after TRST with TCK stopped");
  release_tap_before_edge();
  jtag.let_go();
  tap_idcode_check("after a TAP reset with TCK stopped");

  // test mode is cleared by a TAP reset
  jtag.scan_ir(IR_TEST_MODE);
  jtag.scan_dr(64'h1, 1, captured);
  pulse_tap_reset();
  release_tap_before_edge();
  jtag.scan_ir(IR_TEST_MODE);
  jtag.scan_dr(64'h0, 1, captured);
  if (captured[0] !== 1'b0)
    fail("TEST_MODE is still set after a TAP reset");

  // Over the BIST request, from before its Update-DR to the end of its handshake: a TRST
  // before the core has taken the request leaves no run, one after it lets the run finish.
  // The first access after each is an IR scan from the first TCK edge. done is left as it
  // was where nothing runs.
  bist_request_cycles(steps);
  steps.push_front(-1);
  tap_read_status(bist_status);
  last_done_pass = bist_status[1:0];
  sweep_begin("BIST request under jtag_trst_n", 1'b1);
  if (bist_sweep_full())
    sweep_window(REQUEST_WINDOW_FIRST, REQUEST_WINDOW_LAST);
  foreach (steps[index]) begin
    int low_before;
    int low_cycles;
    int runs;
    wait_idle_ready();
    jtag.scan_ir(IR_MBIST_CTRL);
    jtag.scan_dr_to_pause(64'h1, 1, captured);
    if (captured[0] !== 1'b0)
      fail($sformatf("BIST request sweep, step %0d: MBIST_CTRL captures 1 before the request", index));
    if (steps[index] == 0)
      pause_for_core_cycle0();
    low_before = ready_low_cycles;
    fork
      jtag.update_from_pause();
      begin
        @(negedge jtag_tck);
        @(negedge jtag_tck);
        if (steps[index] < 0) begin
          wait_ns(5.0);
          pulse_tap_reset();
        end else begin
          @(posedge jtag_tck);
          @(posedge jtag_tck);
          sweep_trigger();
          sweep_reset(TAP_RESET, steps[index]);
        end
      end
    join
    tap_first_scan_ir(IR_MBIST_STATUS);
    count_bist_runs(low_before, runs, low_cycles);
    tap_read_done_pass(done_pass);
    if (runs > 1)
      fail($sformatf("BIST request sweep, core cycle %0d: s_axis_tready was low for %0d cycles, more than one run",
                     steps[index], low_cycles));
    if (runs == 1 && done_pass !== 2'b11)
      fail($sformatf("BIST request sweep, core cycle %0d: done and pass are %b after the run", steps[index], done_pass));
    if (runs == 0 && done_pass !== last_done_pass)
      fail($sformatf("BIST request sweep, core cycle %0d: done and pass went from %b to %b with no run",
                     steps[index], last_done_pass, done_pass));
    last_done_pass = done_pass;
    outcome.push_back(runs != 0);
  end
  void'(steps.pop_front());
  sweep_end(steps, 0, TCK_SWEEP_LAST);
  steps.push_front(-1);
  judge_order("BIST run through a TAP reset", outcome, steps, 1'b0);

  // Over done's way to the TAP: the run finishes, and MBIST_STATUS shows done and pass from
  // the first access after TRST on.
  wait_all_done();
  measure_bist_run(run_cycles);
  bist_done_cycles(steps);
  sweep_begin("BIST done under jtag_trst_n", 1'b1);
  if (bist_sweep_full())
    sweep_window(DONE_WINDOW_FIRST, DONE_WINDOW_LAST);
  foreach (steps[index]) begin
    int low_before;
    int low_cycles;
    int runs;
    request_until_done_trigger(run_cycles, low_before);
    sweep_reset(TAP_RESET, steps[index]);
    tap_first_scan_ir(IR_MBIST_STATUS);
    count_bist_runs(low_before, runs, low_cycles);
    tap_read_done_pass(done_pass);
    if (runs != 1 || done_pass !== 2'b11)
      fail($sformatf("BIST done sweep, core cycle %0d: %0d runs, done and pass %b after TRST", steps[index],
                     runs, done_pass));
  end
  sweep_end(steps, 1, DONE_SWEEP_LAST);
  void'(send_tile(0, RUN));
  check_counts("after the TAP reset sweeps");
endtask

// IDCODE and BYPASS from the first TCK edge after TRST rises, TEST_MODE, then BIST between
// and inside frame tiles
task automatic test_tap();
  int tags [4];
  logic [63:0] captured;
  logic [33:0] bist_status;
  logic [3:0] other_codes [7] = '{4'b0000, 4'b0101, 4'b0110, 4'b0111, 4'b1000, 4'b1010, 4'b1110};
  logic [3:0] ir_captured;
  load_case("common");

  fork
    #(FABRIC_RESET_NS) fabric_rst_n = 1'b1;
    #(CORE_RESET_NS) core_rst_n = 1'b1;
  join_none
  started = 1'b1;
  wait (fabric_rst_n === 1'b1);
  after_fabric_release();
  program_config(RUN);
  write_register(CTRL, COMMIT | START);
  if ($realtime < TAP_RESET_NS)
    wait_ns(TAP_RESET_NS - $realtime);

  // IDCODE with no cycle between the release and Shift-DR
  release_tap_before_edge();
  jtag.scan_dr('0, 32, captured);
  if (captured[31:0] !== IDCODE)
    fail($sformatf("IDCODE from the first edge after TRST reads 0x%08h", captured[31:0]));

  // BYPASS loaded along 0,1,1,0,0 into Shift-IR from the first edge
  jtag_trst_n = 1'b0;
  wait_ns(TAP_RESET_NS);
  release_tap_before_edge();
  jtag.scan_ir(IR_BYPASS);
  jtag.scan_dr(64'h0000_0000_0000_00B3, 9, captured);
  if (captured[8:0] !== 9'h166)
    fail($sformatf("BYPASS after TRST shifts out 0x%03h, expected 0x166", captured[8:0]));
  foreach (other_codes[k]) begin
    jtag.scan_ir(other_codes[k]);
    jtag.scan_dr(64'h0000_0000_0000_00B3, 9, captured);
    if (captured[8:0] !== 9'h166)
      fail($sformatf("instruction %b shifts out 0x%03h, BYPASS expected", other_codes[k], captured[8:0]));
  end
  jtag.scan_ir(IR_IDCODE);
  jtag.scan_dr('0, 32, captured);
  if (captured[31:0] !== IDCODE)
    fail($sformatf("IDCODE reads 0x%08h", captured[31:0]));

  // TEST_MODE set, read back, and cleared by Test-Logic-Reset
  jtag.scan_ir(IR_TEST_MODE);
  jtag.scan_dr(64'h1, 1, captured);
  jtag.scan_dr(64'h1, 1, captured);
  if (captured[0] !== 1'b1)
    fail("TEST_MODE does not read back as set");
  jtag.to_reset_then_idle();
  jtag.scan_ir(IR_TEST_MODE);
  jtag.scan_dr(64'h0, 1, captured);
  if (captured[0] !== 1'b0)
    fail("TEST_MODE is still set after Test-Logic-Reset");
  jtag.to_reset_then_idle();
  jtag.scan_dr('0, 32, captured);
  if (captured[31:0] !== IDCODE)
    fail($sformatf("IDCODE after Test-Logic-Reset reads 0x%08h", captured[31:0]));

  // TEST_MODE loaded through both IR pauses, then Update-DR straight after Capture-DR, which
  // writes back what was captured
  jtag.scan_ir_through_pause(IR_TEST_MODE, ir_captured);
  if (ir_captured[1:0] !== 2'b01)
    fail($sformatf("Capture-IR loads %b, expected 01 in the low bits", ir_captured));
  jtag.scan_dr(64'h1, 1, captured);
  jtag.capture_update_dr();
  jtag.scan_dr(64'h0, 1, captured);
  if (captured[0] !== 1'b1)
    fail("TEST_MODE was cleared by an Update-DR with no shift");
  jtag.capture_update_dr();
  jtag.scan_dr(64'h0, 1, captured);
  if (captured[0] !== 1'b0)
    fail("TEST_MODE was set by an Update-DR with no shift");

  // BIST between tiles, then a normal tile
  tap_read_status(bist_status);
  if (bist_status[0] !== 1'b0)
    fail($sformatf("MBIST_STATUS is 0x%09h before any request", bist_status));
  tap_request_bist();
  tap_wait_bist("BIST with the core idle");
  tags[0] = send_tile(0, RUN);
  wait_done(tags[0]);

  // BIST at beat about 500: the tile is abandoned and the rest of its beats make a short tile
  tags[1] = send_tile(1, RUN);
  tags[2] = send_tile(2, RUN);
  wait_accepted(tags[1], 100);
  jtag.scan_ir(IR_MBIST_CTRL);
  jtag.scan_dr_to_pause(64'h1, 1, captured);
  wait_accepted(tags[1], 500);
  jtag.update_from_pause();
  abandon_tiles(1'b0);
  tap_wait_bist("BIST in mid-tile");
  wait_done(tags[2]);

  // BIST in the left-to-right pass: no output from that tile
  tags[3] = send_tile(3, RUN);
  jtag.scan_ir(IR_MBIST_CTRL);
  jtag.scan_dr_to_pause(64'h1, 1, captured);
  wait_accepted(tags[3], BEATS);
  jtag.update_from_pause();
  abandon_tiles(1'b0);
  tap_wait_bist("BIST in the fill passes");

  // BIST requested while m_axis_tready holds an offered beat in the right-to-left pass: the
  // beat stays offered, and the tile is sent whole once m_axis_tready rises, before the run
  tags[0] = send_tile(0, RUN);
  jtag.scan_ir(IR_MBIST_CTRL);
  jtag.scan_dr_to_pause(64'h1, 1, captured);
  wait_outputs(tags[0], 100);
  sink_mode = SINK_HELD;
  wait_cycles(20);
  jtag.update_from_pause();
  abandon_tiles(1'b0);
  wait_cycles(BIST_HELD_CYCLES);
  sink_mode = SINK_READY;
  wait_done(tags[0]);
  tap_wait_bist("BIST in the right-to-left pass held by the output");

  // the same with m_axis_tready high, the request reaching the core up to 40 cycles before
  // column 0 is sent, which covers the cycles after the pass has read column 0
  for (int lead = BIST_LEAD_MOST; lead >= 0; lead -= BIST_LEAD_STEP)
    bist_before_column0((lead / BIST_LEAD_STEP) % 4, lead);

  // BIST in the projection of a tile of multi-cycle beats, with the output idle or held
  build_cut_tiles();
  foreach (CUT_REQUEST_BEATS[round])
    bist_cut_round(round % CUT_TILES, CUT_REQUEST_BEATS[round], round % 4 != 3);
  $display("BIST cut rounds with the output held: %0d with one beat waiting, %0d with two, %0d taken at an issue edge",
           cut_held_waiting[1], cut_held_waiting[2], cut_held_at_issue);
  void'(send_tile(3, RUN));
  check_counts("after BIST");
endtask

// A BIST request that reaches the core lead cycles before a tile's column 0 is accepted, with
// m_axis_tready high. The request leaves the TAP at the third TCK edge after the update
// starts, and reaches the core about BIST_REACH_CYCLES later. TCK edges come only every 29
// core cycles, so the output is first held for the few cycles that bring column 0 to the
// cycle wanted, which delays it by exactly that many.
localparam int BIST_HELD_CYCLES = 300;
localparam int BIST_REACH_CYCLES = 34;
localparam int BIST_LEAD_MOST = 40;
localparam int BIST_LEAD_STEP = 4;

task automatic bist_before_column0(input int tile, input int lead);
  int tag;
  int held;
  int left_cycle;
  real column0_ns;
  real rise_ns;
  logic [63:0] captured;
  tag = send_tile(tile, RUN);
  jtag.scan_ir(IR_MBIST_CTRL);
  jtag.scan_dr_to_pause(64'h1, 1, captured);
  wait_outputs(tag, 10);
  column0_ns = $realtime + core_period_ns * (COLUMNS - 10);
  rise_ns = tck_rise_ns + TCK_PERIOD_NS;
  while (rise_ns + 3.0 * TCK_PERIOD_NS + core_period_ns * (BIST_REACH_CYCLES + lead) < column0_ns)
    rise_ns += TCK_PERIOD_NS;
  held = $rtoi((rise_ns + 3.0 * TCK_PERIOD_NS + core_period_ns * (BIST_REACH_CYCLES + lead) - column0_ns)
               / core_period_ns + 0.5);
  if (held > 0)
    fork
      begin
        sink_mode = SINK_HELD;
        wait_cycles(held);
        sink_mode = SINK_READY;
      end
    join_none
  while ($realtime < rise_ns - 1.0)
    @(posedge jtag_tck);
  jtag.update_from_pause();
  left_cycle = cycle + 1;
  abandon_tiles(1'b0);
  wait_done(tag);
  $display("BIST request left Update-DR %0d core cycles before column 0 of tile %0d was accepted",
           tile_done_cycle[tag] - left_cycle, tag);
  tap_wait_bist($sformatf("BIST %0d cycles before column 0", lead));
endtask

// Tiles that the bench builds for the BIST cut rounds. Every beat has one or two records that
// land above the tile and two or three on one macro, so it issues over two or three cycles.
localparam int CUT_FIRST_LINE = 8192;
localparam int CUT_TILES = 4;
localparam int CUT_REQUEST_BEATS [16] = '{50, 80, 115, 150, 185, 220, 255, 290, 325, 360, 395, 430, 465, 500, 520, 545};
localparam int CUT_HELD_CYCLES = 200;
int cut_drops [CUT_TILES][BEATS];
int cut_held_waiting [3] = '{0, 0, 0};
int cut_held_at_issue = 0;
int cut_issue_cycles [CUT_TILES][BEATS];

function automatic int projected_offset(input logic [10:0] vector, input int phase);
  return (int'($signed(vector)) * phase + 4096) >>> 13;
endfunction

function automatic logic [10:0] vector_for(input int offset, input int phase);
  return 11'($rtoi($floor(offset * 8192.0 / phase + 0.5)));
endfunction

// dropped records and issue cycles of one beat, by the projection rules
function automatic void project_beat(input logic [159:0] data, input int beat, input int phase,
                                     output int drops, output int cycles);
  int row [4];
  int column [4];
  bit survives [4];
  int per_macro [MACROS];
  drops = 0;
  cycles = 1;
  foreach (per_macro[m])
    per_macro[m] = 0;
  for (int slot = 0; slot < 4; slot++) begin
    column[slot] = beat / 4 + projected_offset(data[40 * slot +: 11], phase);
    row[slot] = 4 * (beat % 4) + slot + projected_offset(data[40 * slot + 11 +: 11], phase);
    survives[slot] = column[slot] >= 0 && column[slot] < COLUMNS && row[slot] >= 0 && row[slot] < ROWS;
    if (!survives[slot])
      drops++;
  end
  for (int slot = 0; slot < 4; slot++)
    if (survives[slot]) begin
      bit beaten;
      int macro;
      beaten = 1'b0;
      for (int other = 0; other < 4; other++)
        if (other != slot && survives[other] && row[other] == row[slot] && column[other] == column[slot]) begin
          if (other < slot && data[40 * other + 22 +: 5] <= data[40 * slot + 22 +: 5])
            beaten = 1'b1;
          if (other > slot && data[40 * other + 22 +: 5] < data[40 * slot + 22 +: 5])
            beaten = 1'b1;
        end
      if (!beaten) begin
        macro = 2 * row[slot] + column[slot] % 2;
        per_macro[macro]++;
        if (per_macro[macro] > cycles)
          cycles = per_macro[macro];
      end
    end
endfunction

// The kept records of a beat land on one row, two columns apart, so they share a macro but
// no block. The others point 1024 quarter-pels up, which leaves the tile at this phase.
function automatic void build_cut_tiles();
  int phase;
  phase = config_register(RUN, 0) & 32'hFF;
  for (int tile = 0; tile < CUT_TILES; tile++)
    for (int beat = 0; beat < BEATS; beat++) begin
      logic [159:0] data;
      logic [3:0] kept;
      int target_row;
      int first_column;
      int placed;
      do
        kept = 4'($urandom_range(15));
      while ($countones(kept) != 2 && $countones(kept) != 3);
      target_row = $urandom_range(ROWS - 1);
      first_column = beat / 4 - 2;
      first_column = first_column < 0 ? 0 : first_column > COLUMNS - 5 ? COLUMNS - 5 : first_column;
      placed = 0;
      for (int slot = 0; slot < 4; slot++) begin
        logic [39:0] record;
        record = '0;
        record[26:22] = 5'($urandom_range(31));
        record[34:27] = 8'($urandom_range(255));
        if (kept[slot]) begin
          record[10:0] = vector_for(first_column + 2 * placed - beat / 4, phase);
          record[21:11] = vector_for(target_row - 4 * (beat % 4) - slot, phase);
          placed++;
        end else begin
          record[10:0] = 11'($urandom_range(2047));
          record[21:11] = 11'h400;
        end
        data[40 * slot +: 40] = record;
      end
      in_mem[CUT_FIRST_LINE + BEATS * tile + beat] = {3'b000, beat == BEATS - 1, data};
      project_beat(data, beat, phase, cut_drops[tile][beat], cut_issue_cycles[tile][beat]);
      if (cut_drops[tile][beat] != 4 - placed || cut_issue_cycles[tile][beat] != placed)
        fail($sformatf("built tile %0d, beat %0d: %0d drops and %0d issue cycles, meant %0d and %0d", tile, beat,
                       cut_drops[tile][beat], cut_issue_cycles[tile][beat], 4 - placed, placed));
    end
endfunction

// With every beat held for at least one cycle, the port takes one beat in each issue of the
// projection, so the gaps between accepted beats are the issue cycles of the beat a fixed
// number of places ahead. Returns that distance, or -1 unless exactly one fits.
function automatic int projection_lag(input int tile, input int accepted);
  int found;
  found = -1;
  for (int lag = 0; lag <= 12; lag++) begin
    bit fits;
    fits = 1'b1;
    for (int beat = 16; beat + 1 < accepted; beat++)
      if (watched_cycles[beat + 1] - watched_cycles[beat] != cut_issue_cycles[tile][beat - lag])
        fits = 1'b0;
    if (fits && found >= 0)
      return -1;
    if (fits)
      found = lag;
  end
  return found;
endfunction

// A BIST request taken in the projection of a built tile k+1, after tile k. With held set,
// m_axis_tready falls with ten of tile k's output beats left and rises CUT_HELD_CYCLES after
// the take, so the run waits for them. DROP_COUNT must grow by tile k's drops, the drops of
// k+1's accepted beats less the one or two still waiting in the input buffer, and the drops
// of the short tile that the rest of k+1 makes, whose last beat is not projected.
//
// The core takes the request at the third core edge after the TCK edge that follows
// Update-DR. The input stops there, and the next edge still moves the front beat of the
// buffer into the projection if the projection is not holding. So one beat waits if the
// projection takes a beat at the take or at the next edge, and two wait otherwise.
task automatic bist_cut_round(input int tile, input int request_beat, input bit held);
  int before_tag;
  int cut_tag;
  int take_cycle;
  int accepted;
  int lag;
  int last_cycle;
  int next_issue_cycle;
  int waiting;
  int waiting_drops;
  longint expected;
  logic [31:0] drops_before;
  logic [31:0] drops_after;
  logic [63:0] captured;
  string where;
  wait_all_done();
  wait_ns(300.0);
  read_register(DROP_COUNT, drops_before);
  before_tag = send_tile(tile, RUN);
  cut_tag = send_lines(CUT_FIRST_LINE + BEATS * tile, BEATS);
  watched_cycles.delete();
  watched_tag = cut_tag;
  jtag.scan_ir(IR_MBIST_CTRL);
  jtag.scan_dr_to_pause(64'h1, 1, captured);
  if (held) begin
    wait_outputs(before_tag, COLUMNS - 10);
    sink_mode = SINK_HELD;
  end
  wait_accepted(cut_tag, request_beat);
  fork
    jtag.update_from_pause();
    begin
      repeat (2)
        @(negedge jtag_tck);
      repeat (3)
        @(posedge jtag_tck);
      take_cycle = cycle + 2;
    end
  join
  wait_cycles(take_cycle + 2 - cycle);
  abandon_tiles(1'b0);
  wait_cycles(take_cycle + CUT_HELD_CYCLES - cycle);
  sink_mode = SINK_READY;
  tap_wait_bist($sformatf("BIST cut at beat %0d", request_beat));
  wait_all_done();
  watched_tag = -1;
  wait_ns(300.0);
  read_register(DROP_COUNT, drops_after);

  // accepted beats before the take, and where the projection stood
  accepted = 0;
  while (accepted < watched_cycles.size() && watched_cycles[accepted] <= take_cycle)
    accepted++;
  where = $sformatf("BIST cut at beat %0d of a tile of multi-cycle beats, output %s", accepted,
                    held ? "held" : "idle");
  if (accepted < watched_cycles.size() && watched_cycles[accepted] <= take_cycle + CUT_HELD_CYCLES)
    fail($sformatf("%s: beat %0d accepted %0d cycles after the take", where, accepted,
                   watched_cycles[accepted] - take_cycle));
  lag = projection_lag(tile, accepted);
  if (lag < 0) begin
    fail($sformatf("%s: the gaps between accepted beats do not follow their issue cycles", where));
    return;
  end
  last_cycle = watched_cycles[accepted - 1];
  next_issue_cycle = last_cycle - 1 + cut_issue_cycles[tile][accepted - 1 - lag];
  if (take_cycle > next_issue_cycle)
    fail($sformatf("%s: the take at cycle %0d comes after the projection's next beat at %0d", where,
                   take_cycle, next_issue_cycle));
  waiting = next_issue_cycle > take_cycle + 1 ? 2 : 1;
  if (held) begin
    cut_held_waiting[waiting]++;
    if (next_issue_cycle == take_cycle)
      cut_held_at_issue++;
  end

  // the short tile's beats are counted from 0 again, so they land elsewhere
  expected = entry_word(tile_entry[before_tag], 2);
  waiting_drops = 0;
  for (int beat = 0; beat < accepted; beat++)
    if (beat < accepted - waiting)
      expected += cut_drops[tile][beat];
    else
      waiting_drops += cut_drops[tile][beat];
  for (int beat = accepted; beat < BEATS - 1; beat++) begin
    int drops;
    int cycles;
    project_beat(in_mem[CUT_FIRST_LINE + BEATS * tile + beat][159:0], beat - accepted,
                 config_register(RUN, 0) & 32'hFF, drops, cycles);
    expected += drops;
  end
  $display("%s: last beat accepted %0d cycles before the take, next issue %0d after it, %0d waiting with %0d records, DROP_COUNT grew by %0d, expected %0d",
           where, take_cycle - last_cycle, next_issue_cycle - take_cycle, waiting, waiting_drops,
           drops_after - drops_before, expected);
  if (longint'(drops_after - drops_before) != expected)
    fail($sformatf("%s: DROP_COUNT grew by %0d, expected %0d (waiting beats %0d, their records %0d)", where,
                   drops_after - drops_before, expected, waiting, waiting_drops));
endtask

// short and long tiles, each followed by a normal one; the last two drop records
task automatic test_length();
  load_case("length");
  bring_up(0);
  void'(send_tile(0, 0));
  for (int bad = 0; bad < 7; bad++) begin
    void'(send_discarded(3 + bad, 0));
    void'(send_tile((bad + 1) % 3, 0));
  end
  check_counts("after the short and long tiles");
endtask
