// Tahoma-TVP top-level testbench
`timescale 1ns/1ps

module tahoma_tvp_tb;
  import tvp_pkg::*;

  // register map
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
  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] START = 32'h2;
  localparam logic [31:0] REGISTER_RESET [6] = '{32'h80, 32'h104, 32'h7999ABCF, 32'h00111234, 32'h3456789F, 32'h00001112};

  // TAP instructions and data
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1074_A0C7;

  // minimum reset lengths and fill limit
  localparam real CORE_RESET_NS = 64.0;
  localparam real FABRIC_RESET_NS = 16.0;
  localparam real TAP_RESET_NS = 64.0;
  localparam int FILL_LIMIT = 560;

  localparam int IN_DEPTH = 12288;
  localparam int OUT_DEPTH = 6144;
  localparam int CFG_DEPTH = 1024;
  localparam int TAGS = 512;
  localparam int REPORTED = 40;

  // clocks
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam real FABRIC_START_NS = 0.11;
  localparam real TCK_START_NS = 0.37;
  real core_period_ns = 0.680;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic jtag_tck = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      $display("core clock period %0.3f ns", core_period_ns);
    forever
      #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(FABRIC_START_NS);
    forever
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
  end

  // TCK can be stopped low. It keeps its half-period grid, so after a stop its
  // rising edges may come where its falling edges were.
  bit tck_running = 1'b1;

  initial begin
    #(TCK_START_NS);
    forever
      #(TCK_PERIOD_NS / 2.0) jtag_tck = tck_running ? ~jtag_tck : 1'b0;
  end

  // design
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic [159:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [447:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ahb_hready;
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS_TOP-1:0] scan_in = '0;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  tahoma_tvp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tvp_tb_ahb_master ahb (
    .hclk      (fabric_clk),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hready    (ahb_hready)
  );

  tvp_tb_jtag_driver jtag (
    .tck (jtag_tck),
    .tms (jtag_tms),
    .tdi (jtag_tdi),
    .tdo (jtag_tdo)
  );

  // verdict
  string test_name = "";
  int errors = 0;

  // scoreboard state
  int sb_tag [$];
  int sb_position = 0;
  bit sb_main_matches = 1'b1;
  bit sb_other_matches = 1'b1;
  int tiles_checked = 0;
  int beats_checked = 0;
  int mismatches_shown = 0;
  bit started = 1'b0;
  int fill_seen_least = 0;
  int fill_seen_most = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORTED)
      $display("ERROR %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  task automatic finish_run();
    int waiting;
    waiting = sb_tag.size();
    if (waiting > 0)
      fail($sformatf("%0d frame tiles still expected at the end", waiting));
    errors += ahb.errors;
    $display("%s: %0d frame tiles checked, %0d output beats, fill times %0d to %0d cycles, %0d errors",
             test_name, tiles_checked, beats_checked, fill_seen_least, fill_seen_most, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // case data
  logic [163:0] in_mem [IN_DEPTH];
  logic [451:0] out_mem [OUT_DEPTH];
  logic [31:0] cfg_mem [CFG_DEPTH];
  int case_tiles = 0;
  int case_configs = 0;
  int case_entries = 0;
  int case_discards = 0;

  task automatic load_case(input string name);
    $readmemh({"tests/cases/", name, "_in.hex"}, in_mem);
    $readmemh({"tests/cases/", name, "_out.hex"}, out_mem);
    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg_mem);
    case_tiles = cfg_mem[0];
    case_configs = cfg_mem[1];
    case_entries = cfg_mem[2];
    case_discards = cfg_mem[3 + 2 * case_tiles + 6 * case_configs + 4 * case_entries];
    if (case_tiles == 0 || case_configs == 0)
      fail($sformatf("case %s has no tiles or no settings", name));
  endtask

  function automatic int tile_start(input int tile);
    return cfg_mem[3 + 2 * tile];
  endfunction

  function automatic int tile_length(input int tile);
    return cfg_mem[4 + 2 * tile];
  endfunction

  function automatic logic [31:0] config_register(input int config_index, input int register);
    return cfg_mem[3 + 2 * case_tiles + 6 * config_index + register];
  endfunction

  function automatic int entry_word(input int entry, input int word);
    return cfg_mem[3 + 2 * case_tiles + 6 * case_configs + 4 * entry + word];
  endfunction

  function automatic int discard_word(input int discard, input int word);
    return cfg_mem[4 + 2 * case_tiles + 6 * case_configs + 4 * case_entries + 3 * discard + word];
  endfunction

  // records that the projected beats of a bad tile drop
  function automatic int discarded_drops(input int tile, input int config_index);
    for (int discard = 0; discard < case_discards; discard++)
      if (discard_word(discard, 0) == tile && discard_word(discard, 1) == config_index)
        return discard_word(discard, 2);
    fail($sformatf("no expected drops for bad tile %0d under setting %0d", tile, config_index));
    return 0;
  endfunction

  function automatic int find_entry(input int tile, input int config_index);
    for (int entry = 0; entry < case_entries; entry++)
      if (entry_word(entry, 0) == tile && entry_word(entry, 1) == config_index)
        return entry;
    fail($sformatf("no expected output for tile %0d under setting %0d", tile, config_index));
    return -1;
  endfunction

  // cycle counts, read by every monitor at the same edge
  int cycle = 0;
  int fabric_cycle = 0;
  int tck_cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;
  always @(posedge fabric_clk)
    fabric_cycle <= fabric_cycle + 1;
  always @(posedge jtag_tck)
    tck_cycle <= tck_cycle + 1;

  // frame tiles as sent, by tag
  int tags_used = 0;
  int tile_case_index [TAGS];
  int tile_entry [TAGS];
  int tile_alternative [TAGS];
  int tile_drops [TAGS];
  int tile_sent [TAGS];
  int tile_accepted [TAGS];
  int tile_first_cycle [TAGS];
  real tile_first_time [TAGS];
  int tile_last_cycle [TAGS];
  real tile_last_time [TAGS];
  bit tile_timed [TAGS];
  bit tile_lost [TAGS];
  int tile_cut_at [TAGS];
  int tile_first_output_cycle [TAGS];
  int tile_done_cycle [TAGS];
  real tile_done_time [TAGS];
  int tile_outputs [TAGS];
  int tile_outcome [TAGS];
  int tile_fill_cycles [TAGS];

  // expected register copies since the core's last reset
  int expect_tiles = 0;
  longint expect_drops = 0;
  int expect_errors = 0;
  bit drops_known = 1'b1;

  // input stream source
  int source_beat [$];
  int source_tag [$];
  int source_gap_percent = 0;
  bit source_hold = 1'b0;

  function automatic int send(input int tile, input int entry, input int alternative = -1, input int drops = 0);
    int tag;
    tag = tags_used++;
    tile_case_index[tag] = tile;
    tile_entry[tag] = entry;
    tile_alternative[tag] = alternative;
    tile_drops[tag] = drops;
    tile_sent[tag] = tile_length(tile);
    tile_accepted[tag] = 0;
    tile_timed[tag] = source_gap_percent == 0;
    tile_lost[tag] = 1'b0;
    tile_cut_at[tag] = 0;
    tile_outputs[tag] = 0;
    tile_outcome[tag] = 0;
    tile_fill_cycles[tag] = -1;
    for (int beat = 0; beat < tile_length(tile); beat++) begin
      source_beat.push_back(tile_start(tile) + beat);
      source_tag.push_back(tag);
    end
    if (entry >= 0)
      sb_tag.push_back(tag);
    return tag;
  endfunction

  // a tag for a tile with no expected output
  function automatic int unscored_tag(input int case_index, input int sent);
    int tag;
    tag = tags_used++;
    tile_case_index[tag] = case_index;
    tile_entry[tag] = -1;
    tile_alternative[tag] = -1;
    tile_drops[tag] = 0;
    tile_sent[tag] = sent;
    tile_accepted[tag] = 0;
    tile_timed[tag] = 1'b0;
    tile_lost[tag] = 1'b0;
    tile_cut_at[tag] = 0;
    tile_outputs[tag] = 0;
    tile_outcome[tag] = 0;
    tile_fill_cycles[tag] = -1;
    return tag;
  endfunction

  // A tile of one beat, the last of a case tile, whose tlast makes it short: it is discarded
  // and counted in ERROR_COUNT.
  function automatic int send_one_beat(input int tile);
    int tag;
    tag = unscored_tag(tile, 1);
    source_beat.push_back(tile_start(tile) + tile_length(tile) - 1);
    source_tag.push_back(tag);
    return tag;
  endfunction

  // A tile of lines that the run has written into in_mem itself, with no expected output
  function automatic int send_lines(input int first_line, input int length);
    int tag;
    tag = unscored_tag(-1, length);
    for (int line = first_line; line < first_line + length; line++) begin
      source_beat.push_back(line);
      source_tag.push_back(tag);
    end
    return tag;
  endfunction

  function automatic int send_tile(input int tile, input int config_index);
    return send(tile, find_entry(tile, config_index));
  endfunction

  function automatic int send_either(input int tile, input int config_index, input int other_config);
    return send(tile, find_entry(tile, config_index), find_entry(tile, other_config));
  endfunction

  function automatic int send_discarded(input int tile, input int config_index);
    return send(tile, -1, -1, discarded_drops(tile, config_index));
  endfunction

  // the cycle of every accepted beat of one tile
  int watched_tag = -1;
  int watched_cycles [$];

  always @(posedge core_clk) begin : source
    bit taken;
    int tag;
    taken = s_axis_tvalid && s_axis_tready;
    if (taken) begin
      tag = source_tag.pop_front();
      void'(source_beat.pop_front());
      if (tag == watched_tag)
        watched_cycles.push_back(cycle);
      if (tile_accepted[tag] == 0) begin
        tile_first_cycle[tag] = cycle;
        tile_first_time[tag] = $realtime;
      end
      tile_accepted[tag]++;
      if (tile_accepted[tag] == tile_sent[tag]) begin
        tile_last_cycle[tag] = cycle;
        tile_last_time[tag] = $realtime;
        if (tile_lost[tag]) begin
        end else if (tile_entry[tag] < 0) begin
          expect_errors++;
          expect_drops += tile_drops[tag];
        end else if (tile_timed[tag]) begin
          check_projection_time(tag);
        end
      end
    end
    if (!s_axis_tvalid || taken) begin
      if (source_beat.size() > 0 && !source_hold && $urandom_range(99) >= source_gap_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= in_mem[source_beat[0]][159:0];
        s_axis_tlast <= in_mem[source_beat[0]][160];
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= '0;
        s_axis_tlast <= 1'b0;
      end
    end
  end

  // A full-rate tile is accepted in 1023 cycles plus those for which beats of more than one
  // record a macro hold the stream. Buffered beats may hide up to three cycles each of the
  // last two, never add any.
  function automatic bit projection_time_fits(input int cycles, input int entry);
    int extra;
    extra = entry_word(entry, 3);
    return cycles <= BEATS - 1 + extra && cycles >= BEATS - 1 + extra - 6;
  endfunction

  function automatic void check_projection_time(input int tag);
    int cycles;
    cycles = tile_last_cycle[tag] - tile_first_cycle[tag];
    if (!projection_time_fits(cycles, tile_entry[tag])
        && !(tile_alternative[tag] >= 0 && projection_time_fits(cycles, tile_alternative[tag])))
      fail($sformatf("tile %0d took %0d cycles from beat 0 to beat 1023, expected %0d (1023 + %0d held)",
                     tag, cycles, BEATS - 1 + entry_word(tile_entry[tag], 3), entry_word(tile_entry[tag], 3)));
  endfunction

  // output stream sink
  localparam int SINK_READY = 0;
  localparam int SINK_TOGGLE = 1;
  localparam int SINK_RANDOM = 2;
  localparam int SINK_HELD = 3;
  localparam int SINK_ONE_IN_16 = 4;
  int sink_mode = SINK_READY;
  int sink_percent = 50;
  int tready_low_cycle = 0;
  bit offered_before = 1'b0;
  logic [448:0] offered_beat = '0;

  // Where this is set, m_axis_tvalid must stay high from a tile's first output beat to its
  // column 0, whatever m_axis_tready does.
  bit gaps_judged = 1'b0;
  int gap_cycles = 0;
  int gap_first_beat = 0;

  always @(posedge core_clk) begin : sink
    if (m_axis_tvalid && m_axis_tready)
      take_output({m_axis_tlast, m_axis_tdata});
    else if (sb_position > 0 && core_rst_n && !m_axis_tvalid) begin
      if (gap_cycles == 0)
        gap_first_beat = sb_position - 1;
      gap_cycles++;
    end

    // a beat offered and not taken must stay as it is, unless a core reset has come between
    if (offered_before && core_rst_n
        && !(m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == offered_beat))
      fail("m_axis_tvalid fell or the beat changed before it was accepted");
    offered_before <= m_axis_tvalid && !m_axis_tready && core_rst_n;
    offered_beat <= {m_axis_tlast, m_axis_tdata};

    if (!m_axis_tready)
      tready_low_cycle <= cycle;
    case (sink_mode)
      SINK_READY: m_axis_tready <= 1'b1;
      SINK_TOGGLE: m_axis_tready <= !m_axis_tready;
      SINK_RANDOM: m_axis_tready <= $urandom_range(99) < sink_percent;
      SINK_ONE_IN_16: m_axis_tready <= cycle % 16 != 15;
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // No beat may pass on either stream at an edge that finds the core in reset.
  real core_reset_fell_ns = 0.0;
  always @(negedge core_rst_n)
    core_reset_fell_ns = $realtime;

  always @(posedge core_clk) begin : reset_ports
    if (core_rst_n === 1'b0 && started) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b %0.2f ns after core_rst_n fell (s_axis_tvalid %b)",
                       s_axis_tready, $realtime - core_reset_fell_ns, s_axis_tvalid));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b %0.2f ns after core_rst_n fell", m_axis_tvalid, $realtime - core_reset_fell_ns));
    end
  end

  // cycles out of reset with s_axis_tready low, which tell a BIST run from outside
  int ready_low_cycles = 0;
  always @(posedge core_clk)
    if (core_rst_n === 1'b1 && s_axis_tready !== 1'b1)
      ready_low_cycles <= ready_low_cycles + 1;

  // scoreboard
  function automatic void take_output(input logic [448:0] beat);
    int tag;
    int column;
    logic [451:0] main;
    logic [451:0] other;
    beats_checked++;
    if (sb_tag.size() == 0) begin
      fail($sformatf("output beat with no frame tile expected (tlast %b)", beat[448]));
      return;
    end
    tag = sb_tag[0];
    column = COLUMNS - 1 - sb_position;
    main = out_mem[256 * tile_entry[tag] + sb_position];
    other = tile_alternative[tag] >= 0 ? out_mem[256 * tile_alternative[tag] + sb_position] : main;
    if (sb_position == 0) begin
      sb_main_matches = 1'b1;
      sb_other_matches = tile_alternative[tag] >= 0;
      tile_first_output_cycle[tag] = cycle;
      gap_cycles = 0;
    end
    sb_main_matches &= beat == {main[448], main[447:0]};
    sb_other_matches &= beat == {other[448], other[447:0]};
    if (!sb_main_matches && !sb_other_matches && mismatches_shown < 12) begin
      mismatches_shown++;
      show_mismatch(tag, column, beat, {main[448], main[447:0]});
    end
    tile_outputs[tag]++;
    sb_position++;
    if (sb_position == COLUMNS) begin
      tile_done_cycle[tag] = cycle;
      tile_done_time[tag] = $realtime;
      tile_outcome[tag] = sb_main_matches ? 1 : sb_other_matches ? 2 : 3;
      if (tile_outcome[tag] == 3)
        fail($sformatf("tile %0d (case tile %0d) does not match its expected output", tag, tile_case_index[tag]));
      tiles_checked++;
      expect_tiles++;
      expect_drops += entry_word(tile_outcome[tag] == 2 ? tile_alternative[tag] : tile_entry[tag], 2);
      check_fill_time(tag);
      if (gaps_judged && gap_cycles > 0)
        fail($sformatf("tile %0d: m_axis_tvalid was low for %0d cycles inside its output, the first after beat %0d",
                       tag, gap_cycles, gap_first_beat));
      void'(sb_tag.pop_front());
      sb_position = 0;
    end
  endfunction

  function automatic void show_mismatch(input int tag, input int column, input logic [448:0] seen, input logic [448:0] expected);
    string lanes;
    lanes = "";
    for (int lane = 0; lane < ROWS; lane++) begin
      logic [27:0] got;
      logic [27:0] want;
      got = seen[28 * lane +: 28];
      want = expected[28 * lane +: 28];
      if (got != want)
        lanes = {lanes, $sformatf(" row %0d (%0d,%0d) expected (%0d,%0d);", lane,
                 $signed(got[13:0]), $signed(got[27:14]), $signed(want[13:0]), $signed(want[27:14]))};
    end
    if (seen[448] != expected[448])
      lanes = {lanes, $sformatf(" tlast %b expected %b;", seen[448], expected[448])};
    fail($sformatf("tile %0d column %0d:%s", tag, column, lanes));
  endfunction

  // The fill time is judged only where m_axis_tready stayed high from beat 1023 on.
  function automatic void check_fill_time(input int tag);
    int fill;
    if (tile_accepted[tag] != tile_sent[tag] || tready_low_cycle >= tile_last_cycle[tag])
      return;
    fill = tile_done_cycle[tag] - tile_last_cycle[tag] - PROJECT_DRAIN;
    tile_fill_cycles[tag] = fill;
    fill_seen_least = fill_seen_least == 0 || fill < fill_seen_least ? fill : fill_seen_least;
    fill_seen_most = fill > fill_seen_most ? fill : fill_seen_most;
    if (fill > FILL_LIMIT)
      fail($sformatf("tile %0d: fill and output took %0d cycles, over %0d", tag, fill, FILL_LIMIT));
    if (entry_word(tile_entry[tag], 3) == 0 && fill != FILL_OUTPUT_CYCLES && fill != FILL_OUTPUT_CYCLES + 1)
      fail($sformatf("tile %0d: fill and output took %0d cycles, tvp_pkg gives %0d", tag, fill, FILL_OUTPUT_CYCLES));
  endfunction

  // A core reset loses every tile whose first beat has gone in and whose output is not
  // complete, and clears the counts. A BIST request loses only the tiles whose output has
  // not begun, which are never counted in TILE_COUNT, while a tile whose output has begun is
  // sent whole. The rest of a tile cut off in its input is a short tile. A lost tile's drops
  // are counted up to a beat that the bench cannot place.
  function automatic void abandon_tiles(input bit core_reset);
    int kept [$];
    int front;
    foreach (sb_tag[k])
      if (tile_accepted[sb_tag[k]] > 0 && (core_reset || tile_outputs[sb_tag[k]] == 0))
        tile_lost[sb_tag[k]] = 1'b1;
      else
        kept.push_back(sb_tag[k]);
    if (kept.size() != sb_tag.size() && !core_reset)
      drops_known = 1'b0;
    sb_tag = kept;
    if (core_reset) begin
      sb_position = 0;
      expect_tiles = 0;
      expect_drops = 0;
      expect_errors = 0;
      drops_known = 1'b1;
    end
    if (source_tag.size() > 0) begin
      front = source_tag[0];
      if (tile_accepted[front] > tile_cut_at[front] && tile_outputs[front] == 0) begin
        tile_lost[front] = 1'b1;
        tile_cut_at[front] = tile_accepted[front];
        expect_errors++;
        drops_known = 1'b0;
      end
    end
  endfunction

  always @(negedge core_rst_n)
    if (started)
      abandon_tiles(1'b1);

  // waits
  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  task automatic wait_ns(input real time_ns);
    #(time_ns);
  endtask

  task automatic give_up(input string what);
    fail($sformatf("time-out waiting for %s", what));
    finish_run();
  endtask

  task automatic wait_accepted(input int tag, input int beats, input int limit = 40000);
    int begun;
    begun = cycle;
    while (tile_accepted[tag] < beats) begin
      @(posedge core_clk);
      if (cycle - begun > limit)
        give_up($sformatf("beat %0d of tile %0d (%0d accepted)", beats - 1, tag, tile_accepted[tag]));
    end
  endtask

  task automatic wait_outputs(input int tag, input int beats, input int limit = 40000);
    int begun;
    begun = cycle;
    while (tile_outputs[tag] < beats && !tile_lost[tag]) begin
      @(posedge core_clk);
      if (cycle - begun > limit)
        give_up($sformatf("output beat %0d of tile %0d (%0d seen)", beats - 1, tag, tile_outputs[tag]));
    end
  endtask

  task automatic wait_done(input int tag, input int limit = 40000);
    wait_outputs(tag, COLUMNS, limit);
  endtask

  task automatic wait_all_done(input int limit = 200000);
    int begun;
    begun = cycle;
    while (sb_tag.size() > 0 || source_beat.size() > 0) begin
      @(posedge core_clk);
      if (cycle - begun > limit)
        give_up($sformatf("all frame tiles (%0d still expected, %0d beats unsent)", sb_tag.size(), source_beat.size()));
    end
  endtask

  // the core is between tiles and waits for beat 0
  task automatic wait_idle_ready(input int limit = 40000);
    int begun;
    begun = cycle;
    while (source_beat.size() > 0 || s_axis_tready !== 1'b1) begin
      @(posedge core_clk);
      if (cycle - begun > limit)
        give_up("the core to wait for a frame tile");
    end
  endtask

  // registers
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    ahb.write(address, value);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    ahb.read(address, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what = "");
    logic [31:0] value;
    ahb.read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h%s reads 0x%08h, expected 0x%08h", address, what, value, expected));
  endtask

  task automatic program_config(input int config_index);
    ahb.acquire();
    for (int register = 0; register < 6; register++)
      ahb.add(1'b1, PHASE + 8'(4 * register), config_register(config_index, register));
    ahb.run();
  endtask

  task automatic program_and_commit(input int config_index);
    ahb.acquire();
    for (int register = 0; register < 6; register++)
      ahb.add(1'b1, PHASE + 8'(4 * register), config_register(config_index, register));
    ahb.add(1'b1, CTRL, COMMIT);
    ahb.run();
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb.read(STATUS, status);
  endtask

  // COMMIT with the core idle, and wait until the core has taken it
  task automatic commit_and_wait(input int config_index);
    logic [31:0] status;
    int polls;
    program_and_commit(config_index);
    polls = 0;
    do begin
      read_status(status);
      if (++polls > 200)
        give_up("the core to take a COMMIT");
    end while (status[1] !== 1'b0);
  endtask

  // The copies lag the core, so they are read once every tile is out and the fabric has caught up.
  task automatic check_counts(input string where);
    logic [31:0] value;
    wait_all_done();
    wait_ns(300.0);
    read_register(STATUS, value);
    if (value[31:16] != 16'(expect_tiles))
      fail($sformatf("%s: TILE_COUNT is %0d, expected %0d", where, value[31:16], expect_tiles));
    if (value[3:0] != 4'b0001)
      fail($sformatf("%s: STATUS flags are %b, expected running and nothing pending", where, value[3:0]));
    read_register(DROP_COUNT, value);
    if (drops_known && value != 32'(expect_drops))
      fail($sformatf("%s: DROP_COUNT is %0d, expected %0d", where, value, expect_drops));
    read_register(ERROR_COUNT, value);
    if (value != 32'(expect_errors))
      fail($sformatf("%s: ERROR_COUNT is %0d, expected %0d", where, value, expect_errors));
  endtask

  // resets
  // A reset that changes in the time step of a clock edge races the logic at that edge, so
  // every reset edge is moved clear of the clocks, whose edges lie at known phases.
  function automatic bit near_edge(input real at_ns, input real start_ns, input real half_ns);
    real position;
    position = (at_ns - start_ns) / half_ns;
    position = (position - $floor(position)) * half_ns;
    return position < 0.05 || half_ns - position < 0.05;
  endfunction

  function automatic bit near_any_edge(input real at_ns);
    return near_edge(at_ns, 0.0, core_period_ns / 2.0) || near_edge(at_ns, FABRIC_START_NS, FABRIC_PERIOD_NS / 2.0)
           || near_edge(at_ns, TCK_START_NS, TCK_PERIOD_NS / 2.0);
  endfunction

  task automatic clear_of_edges();
    while (near_any_edge($realtime))
      #0.1;
  endtask

  // TCK restarts after a stop at the next half-period step, which may swap the phases of its
  // rising and falling edges, so the next rising edge is found from the last one seen.
  real tck_rise_ns = 0.0;

  always @(posedge jtag_tck)
    tck_rise_ns = $realtime;

  function automatic real next_tck_rise_ns();
    return tck_rise_ns + TCK_PERIOD_NS;
  endfunction

  // Whether clear_of_edges, started at a trigger edge at trigger_ns, would still end before
  // the next rising edge of core_clk, that is in core cycle 0.
  function automatic bit reset_fits_core_cycle0(input real trigger_ns);
    real start_ns;
    real core_edge_ns;
    start_ns = trigger_ns;
    while (near_any_edge(start_ns))
      start_ns += 0.1;
    core_edge_ns = core_period_ns / 2.0
                   + core_period_ns * ($floor((trigger_ns - core_period_ns / 2.0) / core_period_ns) + 1.0);
    return start_ns < core_edge_ns;
  endfunction

  task automatic pulse_core_reset(input real length_ns = CORE_RESET_NS);
    clear_of_edges();
    core_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input real length_ns = FABRIC_RESET_NS);
    clear_of_edges();
    fabric_rst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    fabric_rst_n = 1'b1;
  endtask

  task automatic pulse_tap_reset(input real length_ns = TAP_RESET_NS);
    clear_of_edges();
    jtag_trst_n = 1'b0;
    #(length_ns);
    clear_of_edges();
    jtag_trst_n = 1'b1;
  endtask

  // The fabric leaves reset through a two-flop synchronizer, so the first address phase
  // that it can take is sampled at the third rising edge after the release. The master
  // drives it from the second.
  task automatic after_fabric_release();
    @(posedge fabric_clk);
  endtask

  // Returns ahead_ns before an edge at which both streams will transfer, found by looking
  // just ahead of each edge.
  task automatic wait_before_transfer_edge(input real ahead_ns, input int limit = 20000);
    int begun;
    begun = cycle;
    forever begin
      @(posedge core_clk);
      #(core_period_ns - ahead_ns);
      if (s_axis_tvalid && s_axis_tready && m_axis_tvalid && m_axis_tready)
        break;
      if (cycle - begun > limit)
        give_up("both streams transferring at one edge");
    end
  endtask

  // Sends a tile and tells whether the core takes its beats without a new START. If it
  // does not, START is written.
  task automatic send_and_see_running(input int tile, input int config_index, output bit running);
    int tag;
    tag = send_tile(tile, config_index);
    wait_ns(600.0);
    running = tile_accepted[tag] > 0;
    if (!running)
      write_register(CTRL, START);
    wait_done(tag);
  endtask

  // every run starts with all three resets at their minimum lengths, from time 0
  task automatic bring_up(input int config_index);
    fork
      #(FABRIC_RESET_NS) fabric_rst_n = 1'b1;
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(TAP_RESET_NS) jtag_trst_n = 1'b1;
    join_none
    started = 1'b1;
    wait (fabric_rst_n === 1'b1);
    after_fabric_release();
    program_config(config_index);
    write_register(CTRL, COMMIT | START);
    wait (core_rst_n === 1'b1 && jtag_trst_n === 1'b1);
  endtask

  // TAP
  task automatic tap_idcode_check(input string where);
    logic [63:0] captured;
    jtag.scan_ir(IR_IDCODE);
    jtag.scan_dr('0, 32, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE reads 0x%08h, expected 0x%08h", where, captured[31:0], IDCODE));
  endtask

  task automatic tap_read_status(output logic [33:0] status);
    logic [63:0] captured;
    jtag.scan_ir(IR_MBIST_STATUS);
    jtag.scan_dr('0, 34, captured);
    status = captured[33:0];
  endtask

  task automatic tap_request_bist();
    logic [63:0] captured;
    jtag.scan_ir(IR_MBIST_CTRL);
    jtag.scan_dr(64'h1, 1, captured);
  endtask

  // polls MBIST_STATUS until done
  task automatic tap_wait_bist(input string where, input int limit_us = 20);
    logic [33:0] status;
    real begun;
    begun = $realtime;
    do begin
      tap_read_status(status);
      if ($realtime - begun > 1000.0 * limit_us)
        give_up($sformatf("%s: BIST done", where));
    end while (status[0] !== 1'b1);
    if (status[1] !== 1'b1 || status[33:2] !== '0)
      fail($sformatf("%s: BIST reports pass %b, failing macros 0x%08h", where, status[1], status[33:2]));
  endtask

  // The TAP follows TMS from the first rising edge after TRST rises: TMS is already low for
  // it, and TRST is released just after a falling edge.
  task automatic release_tap_before_edge();
    tck_running = 1'b1;
    @(negedge jtag_tck);
    #1.0;
    jtag_trst_n = 1'b1;
  endtask

  // Reset sweeps. Each step places the start of a reset in a chosen core cycle after a
  // trigger edge of the fabric clock or TCK, and notes the cycle of that other clock that it
  // falls in, so that a sweep can show that it met every cycle of its window in both clocks.
  // Core cycle k begins at the k-th rising edge of core_clk after the trigger, and the
  // reset starts a quarter period into it.
  string sweep_name = "";
  bit sweep_on_tck = 1'b0;
  int sweep_core_start = 0;
  int sweep_other_start = 0;
  bit sweep_core_met [int];
  bit sweep_other_met [int];
  int sweep_steps = 0;
  int sweep_window_first = 0;
  int sweep_window_last = -1;

  function automatic void sweep_begin(input string name, input bit on_tck);
    sweep_name = name;
    sweep_on_tck = on_tck;
    sweep_core_met.delete();
    sweep_other_met.delete();
    sweep_steps = 0;
    sweep_window_first = 0;
    sweep_window_last = -1;
  endfunction

  // Core cycles first to last must all meet a reset, whatever the planned steps are. A sweep
  // that takes every core cycle of its window sets this after sweep_begin.
  function automatic void sweep_window(input int first, input int last);
    sweep_window_first = first;
    sweep_window_last = last;
  endfunction

  // called in the time step of the trigger edge, before the counts move
  function automatic void sweep_trigger();
    sweep_core_start = cycle;
    sweep_other_start = (sweep_on_tck ? tck_cycle : fabric_cycle) + 1;
  endfunction

  // the same for a trigger at an edge of core_clk
  function automatic void sweep_trigger_core();
    sweep_core_start = cycle;
    sweep_other_start = sweep_on_tck ? tck_cycle : fabric_cycle;
  endfunction

  task automatic sweep_wait(input int core_index);
    forever begin
      if (cycle - sweep_core_start >= core_index)
        break;
      @(posedge core_clk);
      #(core_period_ns / 4.0);
    end
    clear_of_edges();
  endtask

  // notes where the reset that starts in this time step lies
  function automatic void sweep_note(input int core_index);
    int core_now;
    int other_now;
    core_now = cycle - sweep_core_start;
    other_now = (sweep_on_tck ? tck_cycle : fabric_cycle) - sweep_other_start;
    if (core_now != core_index)
      fail($sformatf("%s: a reset meant for core cycle %0d starts in cycle %0d", sweep_name, core_index, core_now));
    sweep_core_met[core_now] = 1'b1;
    sweep_other_met[other_now] = 1'b1;
    sweep_steps++;
  endfunction

  localparam int CORE_RESET = 0;
  localparam int FABRIC_RESET = 1;
  localparam int TAP_RESET = 2;

  task automatic sweep_reset(input int which, input int core_index);
    sweep_wait(core_index);
    sweep_note(core_index);
    case (which)
      CORE_RESET: pulse_core_reset();
      FABRIC_RESET: pulse_fabric_reset();
      default: pulse_tap_reset();
    endcase
  endtask

  // Every planned core cycle and every cycle of the other clock from other_first to
  // other_last must have held the start of a reset. After a trigger at a core edge the other
  // clock's cycle 0 is the part before its first edge, which a step may miss.
  function automatic void sweep_end(input int planned [$], input int other_first, input int other_last);
    string other;
    int missed;
    int window_missed;
    int first_missed;
    other = sweep_on_tck ? "TCK" : "fabric";
    missed = 0;
    foreach (planned[k])
      if (!sweep_core_met.exists(planned[k]))
        missed++;
    if (missed > 0)
      fail($sformatf("%s: %0d of the planned core cycles met no reset", sweep_name, missed));
    window_missed = 0;
    first_missed = 0;
    for (int k = sweep_window_last; k >= sweep_window_first; k--)
      if (!sweep_core_met.exists(k)) begin
        first_missed = k;
        window_missed++;
      end
    if (window_missed > 0)
      fail($sformatf("%s: %0d core cycles of %0d to %0d met no reset, the first is %0d", sweep_name, window_missed,
                     sweep_window_first, sweep_window_last, first_missed));
    missed = 0;
    for (int k = other_first; k <= other_last; k++)
      if (!sweep_other_met.exists(k))
        missed++;
    if (missed > 0)
      fail($sformatf("%s: %0d %s cycles of %0d to %0d met no reset", sweep_name, missed, other,
                     other_first, other_last));
    $display("sweep %s: %0d steps in %0d planned core cycles from %0d to %0d, and %s cycles %0d to %0d met",
             sweep_name, sweep_steps, planned.size(), planned[0], planned[planned.size() - 1], other,
             other_first, other_last);
    if (sweep_window_last >= sweep_window_first && window_missed == 0)
      $display("sweep %s: every core cycle %0d to %0d met", sweep_name, sweep_window_first, sweep_window_last);
  endfunction

  // The first AHB access after a core reset: STATUS read with its address phase in the first
  // fabric cycle after the release, then ERROR_COUNT and DROP_COUNT.
  task automatic core_reset_first_reads(input string where, input int start_held, output logic [31:0] status);
    ahb.acquire();
    ahb.add(1'b0, STATUS);
    ahb.add(1'b0, ERROR_COUNT);
    ahb.add(1'b0, DROP_COUNT);
    ahb.run();
    status = ahb.op_read[0];
    if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[31:16] !== 16'h0)
      fail($sformatf("%s: STATUS reads 0x%08h in the first cycle after a core reset, expected RUNNING 0, CFG_PENDING 1, TILE_COUNT 0",
                     where, status));
    if (start_held >= 0 && status[2] !== 1'(start_held))
      fail($sformatf("%s: START_PENDING reads %b after a core reset, expected %0d", where, status[2], start_held));
    if (ahb.op_read[1] !== 32'h0 || ahb.op_read[2] !== 32'h0)
      fail($sformatf("%s: ERROR_COUNT 0x%08h and DROP_COUNT 0x%08h after a core reset, expected 0", where,
                     ahb.op_read[1], ahb.op_read[2]));
  endtask

  // The TAP's first access after TRST: TMS low at the first rising edge of TCK after the
  // release, which takes it to Run-Test/Idle, and an IR scan from the next one.
  task automatic tap_first_scan_ir(input logic [3:0] code);
    if (jtag_tck === 1'b1)
      jtag.idle(1);
    jtag.scan_ir(code);
  endtask

  // MBIST_STATUS with the instruction already loaded: done and pass, the first two bits
  task automatic tap_read_done_pass(output logic [1:0] done_pass);
    logic [63:0] captured;
    jtag.scan_dr('0, 2, captured);
    done_pass = captured[1:0];
  endtask

  // Waits until s_axis_tready has stayed high for a while, and returns the number of BIST
  // runs that the cycles with it low since the reset tell.
  localparam int BIST_LEAST_CYCLES = 6 * 128;
  localparam int READY_SETTLE = 200;

  task automatic count_bist_runs(input int low_before, output int runs, output int low_cycles);
    int high_run;
    int begun;
    begun = cycle;
    high_run = 0;
    while (high_run < READY_SETTLE) begin
      @(posedge core_clk);
      high_run = s_axis_tready === 1'b1 ? high_run + 1 : 0;
      if (cycle - begun > 6000)
        give_up("s_axis_tready after a BIST sweep step");
    end
    low_cycles = ready_low_cycles - low_before;
    runs = low_cycles < BIST_LEAST_CYCLES ? 0 : low_cycles < 2 * BIST_LEAST_CYCLES ? 1 : 2;
  endtask

  `include "tvp_tb_tests.svh"

  // test selection
  real watchdog_us = 1500.0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    fork
      begin
        #(1000.0 * watchdog_us);
        fail($sformatf("watchdog after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "motion": test_motion();
      "collide": test_collide();
      "disocclusion": test_disocclusion();
      "backpressure": test_backpressure();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      "reset_tap": test_reset_tap();
      "tap": test_tap();
      "length": test_length();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
