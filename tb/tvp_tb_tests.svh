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
endtask

// register access rules, then writes at beat 600 and in the right-to-left pass, and COMMITs
// that meet
task automatic test_config();
  int tags [6];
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

  // a COMMIT while another is pending is sent with the registers as they are then
  tags[3] = send_tile(3, COMMITTED_FIRST);
  tags[4] = send_tile(0, SENT_LATER);
  tags[5] = send_tile(1, SENT_LATER);
  wait_accepted(tags[2], 300);
  write_register(PHASE, config_register(COMMITTED_FIRST, 0));
  write_register(CTRL, COMMIT);
  wait_accepted(tags[2], 400);
  write_register(PHASE, config_register(SENT_LATER, 0));
  write_register(CTRL, COMMIT);
  read_status(status);
  if (status[1] !== 1'b1)
    fail($sformatf("STATUS is 0x%08h with two COMMITs waiting", status));
  wait_accepted(tags[2], 500);
  write_register(FILL, config_register(SENT_LATER, 1));
  wait_accepted(tags[3], 600);
  read_status(status);
  if (status[1] !== 1'b1)
    fail($sformatf("STATUS is 0x%08h while the second COMMIT waits for the next tile", status));
  write_register(PHASE, 32'hFF);
  wait_accepted(tags[4], 1);
  wait_ns(100.0);
  read_status(status);
  if (status[1] !== 1'b0)
    fail($sformatf("STATUS is 0x%08h after both COMMITs were taken", status));

  check_counts("after the configuration changes");
  expect_register(PHASE, 32'hFF, " at the end");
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
// The request's window starts at core cycle 1, because cycle 0, the part of a core period
// after the TCK edge, is at some phases too short to hold a reset start clear of the edges.
// Done's window starts at cycle 2, since its trigger is a core edge and a step waits for
// the next one.
localparam int REQUEST_WINDOW_FIRST = 1;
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
  void'(send_tile(1, RUN));
  check_counts("after the core reset sweeps");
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

  // BIST in a right-to-left pass held by the output: the offered beat is withdrawn, and the
  // next tile's column 255 must not see the columns of the abandoned pass
  tags[0] = send_tile(0, RUN);
  jtag.scan_ir(IR_MBIST_CTRL);
  jtag.scan_dr_to_pause(64'h1, 1, captured);
  wait_outputs(tags[0], 100);
  sink_mode = SINK_HELD;
  wait_cycles(20);
  output_may_vanish = 1'b1;
  jtag.update_from_pause();
  tap_wait_bist("BIST in the right-to-left pass");
  abandon_tiles(1'b0);
  output_may_vanish = 1'b0;
  sink_mode = SINK_READY;
  void'(send_tile(3, RUN));
  check_counts("after BIST");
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
