// Unit testbench of the projection path: stream slave, projection, scatter bus and the 32 banks
`timescale 1ns / 1ps

module tb;
  import tvp_pkg::*;

  // a beat accepted in cycle t issues its first cycle in cycle t + PROJECT_LATENCY
  localparam int PROJECT_LATENCY = 5;
  localparam int WORDS = 128;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic rst_n_raw = 1'b0;

  always #0.34 clk = ~clk;

  // stimulus
  logic [159:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic         accept_enable;
  logic [7:0]   phase;
  logic         fill_read;
  logic [6:0]   fill_read_addr;
  logic         fill_write;
  logic [6:0]   fill_write_addr;

  // stream slave to projection
  logic         beat_valid;
  logic [159:0] beat_data;
  logic [9:0]   beat_index;
  logic         beat_last;
  logic         beat_error;
  logic         beat_discard;
  logic         beat_ready;

  tvp_stream_in u_stream_in (
    .core_clk       (clk),
    .core_rst       (rst),
    .core_rst_n_raw (rst_n_raw),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .accept_enable  (accept_enable),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_index     (beat_index),
    .beat_last      (beat_last),
    .beat_error     (beat_error),
    .beat_discard   (beat_discard),
    .beat_ready     (beat_ready)
  );

  logic [3:0]     issue_valid;
  logic [19:0]    issue_macro;
  logic [27:0]    issue_addr;
  logic [143:0]   issue_data;
  logic           issue_tile_end;
  logic           issue_tile_error;
  logic [31:0]    dropped_count;

  tvp_project u_project (
    .core_clk         (clk),
    .core_rst         (rst),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_last        (beat_last),
    .beat_error       (beat_error),
    .beat_discard     (beat_discard),
    .beat_ready       (beat_ready),
    .phase            (phase),
    .issue_valid      (issue_valid),
    .issue_macro      (issue_macro),
    .issue_addr       (issue_addr),
    .issue_data       (issue_data),
    .issue_tile_end   (issue_tile_end),
    .issue_tile_error (issue_tile_error),
    .dropped_count    (dropped_count)
  );

  logic [TILES*4-1:0]   tap_valid;
  logic [TILES*20-1:0]  tap_macro;
  logic [TILES*28-1:0]  tap_addr;
  logic [TILES*144-1:0] tap_data;
  logic [TILES-1:0]     tap_tile_end;
  logic [TILES-1:0]     tap_tile_error;

  tvp_scatter_bus u_scatter (
    .core_clk         (clk),
    .core_rst         (rst),
    .issue_valid      (issue_valid),
    .issue_macro      (issue_macro),
    .issue_addr       (issue_addr),
    .issue_data       (issue_data),
    .issue_tile_end   (issue_tile_end),
    .issue_tile_error (issue_tile_error),
    .tap_valid        (tap_valid),
    .tap_macro        (tap_macro),
    .tap_addr         (tap_addr),
    .tap_data         (tap_data),
    .tap_tile_end     (tap_tile_end),
    .tap_tile_error   (tap_tile_error)
  );

  logic [63:0] fill_rdata [MACROS];
  logic        bist_fail [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_bank
    localparam int TAP = m / 4;
    tvp_bank #(.INDEX(m)) u_bank (
      .core_clk        (clk),
      .core_rst        (rst),
      .scatter_valid   (tap_valid[4*TAP +: 4]),
      .scatter_macro   (tap_macro[20*TAP +: 20]),
      .scatter_addr    (tap_addr[28*TAP +: 28]),
      .scatter_data    (tap_data[144*TAP +: 144]),
      .fill_read       (fill_read),
      .fill_read_addr  (fill_read_addr),
      .fill_rdata      (fill_rdata[m]),
      .fill_write      (fill_write),
      .fill_write_addr (fill_write_addr),
      .fill_wdata      (CLEAR_WORD),
      .fill_wmask      ('1),
      .bist_active     (1'b0),
      .bist_read       (1'b0),
      .bist_read_addr  (7'd0),
      .bist_write      (1'b0),
      .bist_write_addr (7'd0),
      .bist_data       (1'b0),
      .bist_expect     (1'b0),
      .bist_clear      (1'b0),
      .bist_fail       (bist_fail[m])
    );
  end

  // reference projection, from the arithmetic of the interface specification
  typedef struct {
    bit [3:0]     valid;
    logic [19:0]  macro;
    logic [27:0]  addr;
    logic [143:0] data;
    bit           tile_end;
    bit           tile_error;
  } issue_t;

  logic [35:0] field [ROWS][COLUMNS];
  issue_t      expected [$];
  int          expected_drops = 0;
  int          expected_holds = 0;
  int          errors = 0;
  int          checks = 0;
  int          cycle = 0;
  int          dump_file = 0;
  string       dump_prefix = "";
  int          dump_count = 0;

  function automatic int field_signed(logic [10:0] value);
    return int'($signed(value));
  endfunction

  function automatic void reference_beat(logic [159:0] beat, int index, bit last, bit error);
    int  tr [4];
    int  tc [4];
    int  depth [4];
    bit  survives [4];
    bit  kept [4];
    int  rank [4];
    int  cycles;
    logic [35:0] word [4];
    if (error) begin
      expected.push_back('{4'h0, 20'h0, 28'h0, 144'h0, 1'b0, 1'b1});
      return;
    end
    for (int s = 0; s < 4; s++) begin
      logic [39:0] record;
      int row;
      int column;
      record = beat[40*s +: 40];
      row = 4 * (index % 4) + s;
      column = index / 4;
      tc[s] = column + ((field_signed(record[10:0]) * int'(phase) + 4096) >>> 13);
      tr[s] = row + ((field_signed(record[21:11]) * int'(phase) + 4096) >>> 13);
      depth[s] = int'(record[26:22]);
      word[s] = {record[34:27], 1'b0, record[26:0]};
      survives[s] = tc[s] >= 0 && tc[s] < COLUMNS && tr[s] >= 0 && tr[s] < ROWS;
      if (!survives[s])
        expected_drops++;
    end
    for (int s = 0; s < 4; s++) begin
      kept[s] = survives[s];
      for (int j = 0; j < 4; j++) begin
        if (j != s && survives[j] && survives[s] && tr[j] == tr[s] && tc[j] == tc[s]
            && (depth[j] < depth[s] || (depth[j] == depth[s] && j < s)))
          kept[s] = 1'b0;
      end
    end
    cycles = 1;
    for (int s = 0; s < 4; s++) begin
      rank[s] = 0;
      for (int j = 0; j < s; j++) begin
        if (kept[j] && kept[s] && 2 * tr[j] + tc[j] % 2 == 2 * tr[s] + tc[s] % 2)
          rank[s]++;
      end
      if (kept[s] && rank[s] + 1 > cycles)
        cycles = rank[s] + 1;
    end
    expected_holds += cycles - 1;
    for (int k = 0; k < cycles; k++) begin
      issue_t item;
      item = '{4'h0, 20'h0, 28'h0, 144'h0, 1'b0, 1'b0};
      for (int s = 0; s < 4; s++) begin
        if (kept[s] && rank[s] == k) begin
          item.valid[s] = 1'b1;
          item.macro[5*s +: 5] = 5'(2 * tr[s] + tc[s] % 2);
          item.addr[7*s +: 7] = 7'(tc[s] / 2);
          item.data[36*s +: 36] = word[s];
          if (field[tr[s]][tc[s]][27] || depth[s] < int'(field[tr[s]][tc[s]][26:22]))
            field[tr[s]][tc[s]] = word[s];
        end
      end
      item.tile_end = last && k == cycles - 1;
      if (item.valid != 0 || item.tile_end)
        expected.push_back(item);
    end
  endfunction

  function automatic void clear_field();
    for (int r = 0; r < ROWS; r++)
      for (int c = 0; c < COLUMNS; c++)
        field[r][c] = CLEAR_WORD[35:0];
  endfunction

  // tags that the slave must give each accepted beat
  typedef struct {
    logic [159:0] data;
    int           index;
    bit           last;
    bit           error;
    bit           discard;
  } sent_beat_t;

  sent_beat_t sent_beats [$];
  int      source_count = 0;
  bit      source_long = 1'b0;

  function automatic void tag_beat(logic [159:0] data, bit last);
    sent_beat_t item;
    item = '{data, source_count, 1'b0, 1'b0, 1'b0};
    if (source_long) begin
      item.index = 0;
      item.error = last;
      item.discard = !last;
    end else if (last) begin
      item.last = source_count == BEATS - 1;
      item.error = source_count != BEATS - 1;
    end
    if (last) begin
      source_count = 0;
      source_long = 1'b0;
    end else if (!source_long) begin
      source_long = source_count == BEATS - 1;
      source_count = (source_count + 1) % BEATS;
    end
    sent_beats.push_back(item);
  endfunction

  // beats taken by the projection and issues leaving it
  int  hold_cycles = 0;
  int  accept_cycle_last = -1;
  int  issue_cycle_end = -1;
  int  tap_cycle_end = -1;

  always @(negedge clk) begin
    if (!rst) begin
      if (!beat_ready)
        hold_cycles++;
      if (beat_valid && beat_ready) begin
        sent_beat_t item;
        checks++;
        if (sent_beats.size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: beat %0d was never sent", cycle, beat_index);
        end else begin
          item = sent_beats.pop_front();
          if (beat_data !== item.data || (!item.discard && int'(beat_index) != item.index) || beat_last !== item.last
              || beat_error !== item.error || beat_discard !== item.discard) begin
            errors++;
            $display("ERROR cycle %0d: beat %0d last %b error %b discard %b, expected %0d %b %b %b", cycle,
                     beat_index, beat_last, beat_error, beat_discard, item.index, item.last, item.error, item.discard);
          end
        end
      end
      if (beat_valid && beat_ready && !beat_discard) begin
        reference_beat(beat_data, int'(beat_index), beat_last, beat_error);
        if (beat_last)
          accept_cycle_last = cycle;
        if (dump_file != 0 && !beat_error)
          $fwrite(dump_file, "beat %0d %h\n", beat_index, beat_data);
      end
      if (issue_valid != 0 || issue_tile_end || issue_tile_error) begin
        checks++;
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: unexpected issue %b", cycle, issue_valid);
        end else begin
          issue_t item;
          bit     same;
          item = expected.pop_front();
          same = issue_valid == item.valid && issue_tile_end == item.tile_end && issue_tile_error == item.tile_error;
          for (int s = 0; s < 4; s++) begin
            if (item.valid[s]) begin
              same &= issue_macro[5*s +: 5] == item.macro[5*s +: 5];
              same &= issue_addr[7*s +: 7] == item.addr[7*s +: 7];
              same &= issue_data[36*s +: 36] == item.data[36*s +: 36];
            end
          end
          if (!same) begin
            errors++;
            $display("ERROR cycle %0d: issue %b %h %h end %b error %b, expected %b %h %h end %b error %b", cycle,
                     issue_valid, issue_macro, issue_addr, issue_tile_end, issue_tile_error,
                     item.valid, item.macro, item.addr, item.tile_end, item.tile_error);
          end
        end
        for (int s = 0; s < 4; s++) begin
          for (int j = 0; j < s; j++) begin
            if (issue_valid[s] && issue_valid[j] && issue_macro[5*s +: 5] == issue_macro[5*j +: 5]) begin
              errors++;
              $display("ERROR cycle %0d: slots %0d and %0d issue to one macro", cycle, j, s);
            end
          end
        end
      end
      if (issue_tile_end)
        issue_cycle_end = cycle;
      if (tap_tile_end[0])
        tap_cycle_end = cycle;
      for (int t = 1; t < TILES; t++) begin
        if (tap_valid[4*t +: 4] !== tap_valid[3:0] || tap_addr[28*t +: 28] !== tap_addr[27:0]
            || tap_tile_end[t] !== tap_tile_end[0] || tap_tile_error[t] !== tap_tile_error[0]) begin
          errors++;
          $display("ERROR cycle %0d: tap %0d differs from tap 0", cycle, t);
        end
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // stream source
  logic [159:0] beats [$];
  bit           lasts [$];
  int           gap_percent = 0;

  task automatic send_tile();
    int sent;
    bit fire;
    sent = 0;
    while (sent < beats.size()) begin
      s_axis_tvalid = ($urandom % 100) >= gap_percent;
      s_axis_tdata = beats[sent];
      s_axis_tlast = lasts[sent];
      fire = s_axis_tvalid && s_axis_tready;
      if (fire)
        tag_beat(s_axis_tdata, s_axis_tlast);
      @(negedge clk);
      if (fire)
        sent++;
      s_axis_tvalid = 1'b0;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  function automatic logic [39:0] record(int vx, int vy, int depth, int luma);
    return {5'b10101, 8'(luma), 5'(depth), 11'(vy), 11'(vx)};
  endfunction

  function automatic logic [159:0] random_beat(int spread);
    logic [159:0] beat;
    for (int s = 0; s < 4; s++)
      beat[40*s +: 40] = record(int'($urandom % (2 * spread + 1)) - spread, int'($urandom % (2 * spread + 1)) - spread,
                                int'($urandom % 8), int'($urandom % 256));
    return beat;
  endfunction

  // read every word of every bank, clearing it in the same cycle, and compare
  task automatic read_and_clear();
    for (int a = 0; a < WORDS + BANK_READ_LATENCY; a++) begin
      if (a >= BANK_READ_LATENCY) begin
        for (int m = 0; m < MACROS; m++) begin
          logic [63:0] want;
          int          word_addr;
          word_addr = WORDS - 1 - (a - BANK_READ_LATENCY);
          want = {28'h0, field[m / 2][2 * word_addr + m % 2]};
          checks++;
          if (fill_rdata[m] !== want) begin
            errors++;
            $display("ERROR macro %0d word %0d: %h, expected %h", m, word_addr, fill_rdata[m], want);
          end
          if (dump_file != 0)
            $fwrite(dump_file, "word %0d %0d %h\n", m, word_addr, fill_rdata[m]);
        end
      end
      fill_read = a < WORDS;
      fill_read_addr = 7'(WORDS - 1 - a);
      fill_write = a < WORDS;
      fill_write_addr = 7'(WORDS - 1 - a);
      @(negedge clk);
    end
    fill_read = 1'b0;
    fill_write = 1'b0;
    clear_field();
  endtask

  // One frame tile. A good tile is read back from the cycle in which its last
  // records reach the banks plus BANK_RMW_LATENCY, highest word first, so that
  // the last beat's words are read as early as the latency allows.
  task automatic run_tile(string name, bit good);
    longint drops_before;
    longint drops_want;
    int holds_before;
    bit ended;
    drops_before = longint'(dropped_count);
    holds_before = hold_cycles;
    expected_holds = 0;
    expected_drops = 0;
    // with +dump=PREFIX each good tile is written out for the reference model
    if (good && dump_prefix != "") begin
      dump_count++;
      dump_file = $fopen($sformatf("%s%0d.dump", dump_prefix, dump_count), "w");
      $fwrite(dump_file, "phase %0d\n", phase);
    end
    accept_enable = 1'b1;
    send_tile();
    // the slave stays closed after tlast while accept_enable is still high
    ended = 1'b0;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = random_beat(100);
    for (int i = 0; i < 40 && !ended; i++) begin
      checks++;
      if (s_axis_tready) begin
        errors++;
        $display("ERROR %s: s_axis_tready high after tlast", name);
      end
      @(negedge clk);
      ended = tap_tile_end[0];
    end
    s_axis_tvalid = 1'b0;
    accept_enable = 1'b0;
    checks++;
    if (ended != good) begin
      errors++;
      $display("ERROR %s: tile end at the taps %b", name, ended);
    end
    if (good)
      repeat (BANK_RMW_LATENCY) @(negedge clk);
    read_and_clear();
    checks += 4;
    if (sent_beats.size() != 0) begin
      errors++;
      $display("ERROR %s: %0d accepted beats never reached the projection", name, sent_beats.size());
      sent_beats.delete();
    end
    if (expected.size() != 0) begin
      errors++;
      $display("ERROR %s: %0d issues missing", name, expected.size());
      expected.delete();
    end
    drops_want = drops_before + longint'(expected_drops);
    if (drops_want > 64'hFFFF_FFFF)
      drops_want = 64'hFFFF_FFFF;
    if (longint'(dropped_count) != drops_want) begin
      errors++;
      $display("ERROR %s: drop count %0d, expected %0d", name, dropped_count, drops_want);
    end
    if (hold_cycles - holds_before != expected_holds) begin
      errors++;
      $display("ERROR %s: beat_ready low %0d cycles, expected %0d", name, hold_cycles - holds_before, expected_holds);
    end
    if (dump_file != 0) begin
      if (longint'(dropped_count) == 64'hFFFF_FFFF)
        $fwrite(dump_file, "dropped saturated\n");
      else
        $fwrite(dump_file, "dropped %0d\n", longint'(dropped_count) - drops_before);
      $fclose(dump_file);
      dump_file = 0;
    end
    $display("%s: %0d beats, %0d hold cycles, %0d drops, drop count %h", name, beats.size(), expected_holds, expected_drops, dropped_count);
    beats.delete();
    lasts.delete();
  endtask

  function automatic void add_beat(logic [159:0] beat);
    beats.push_back(beat);
    lasts.push_back(1'b0);
  endfunction

  function automatic void end_tile();
    lasts[lasts.size() - 1] = 1'b1;
  endfunction

  // directed beats at chosen indices, random beats elsewhere
  logic [159:0] directed [int];

  function automatic void build_tile(int spread);
    for (int i = 0; i < BEATS; i++) begin
      if (directed.exists(i))
        add_beat(directed[i]);
      else
        add_beat(random_beat(spread));
    end
    end_tile();
    directed.delete();
  endfunction

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    accept_enable = 1'b0;
    phase = 8'd128;
    fill_read = 1'b0;
    fill_read_addr = '0;
    fill_write = 1'b0;
    fill_write_addr = '0;
    void'($urandom(11));
    void'($value$plusargs("dump=%s", dump_prefix));
    clear_field();
    repeat (4) @(negedge clk);
    rst_n_raw = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // clear all banks
    for (int a = 0; a < WORDS; a++) begin
      fill_write = 1'b1;
      fill_write_addr = 7'(a);
      @(negedge clk);
    end
    fill_write = 1'b0;
    repeat (4) @(negedge clk);

    // tile 1, phase 128: directed beats among random ones
    // converging motion, rows 4 to 7 all land in row 7 at columns c, c+2, c+4, c+6
    directed[4*20+1] = {record(384, 0, 3, 10), record(256, 64, 3, 11), record(128, 128, 3, 12), record(0, 192, 3, 13)};
    // two records in one macro, then three (each with a same-block loser)
    directed[4*30+1] = {record(0, 0, 1, 20), record(0, 0, 1, 21), record(128, 128, 1, 22), record(0, 192, 1, 23)};
    directed[4*31+2] = {record(0, 0, 1, 24), record(256, 64, 1, 25), record(128, 128, 1, 26), record(0, 192, 1, 27)};
    // same block: equal depth, four-way with the nearest last, nearer first
    directed[4*40+0] = {record(0, -64, 4, 30), record(0, 0, 4, 31), record(0, 0, 9, 32), record(0, 0, 9, 33)};
    directed[4*41+0] = {record(0, -192, 1, 34), record(0, -128, 2, 35), record(0, -64, 7, 36), record(0, 0, 7, 37)};
    directed[4*42+3] = {record(-128, 0, 5, 38), record(-64, 0, 5, 39), record(0, 0, 6, 40), record(0, 64, 5, 41)};
    // four consecutive beats on the same four blocks of rows 0 to 3
    directed[4*50+0] = {record(0, 0, 6, 42), record(0, 0, 6, 43), record(0, 0, 6, 44), record(0, 0, 2, 45)};
    directed[4*50+1] = {record(0, -256, 1, 46), record(0, -256, 7, 47), record(0, -256, 5, 48), record(0, -256, 2, 49)};
    directed[4*50+2] = {record(0, -512, 1, 50), record(0, -512, 6, 51), record(0, -512, 5, 52), record(0, -512, 1, 53)};
    directed[4*50+3] = {record(0, -768, 1, 54), record(0, -768, 6, 55), record(0, -768, 4, 56), record(0, -768, 0, 57)};
    directed[4*51+0] = {record(-64, 0, 0, 58), record(-64, 0, 0, 59), record(-64, 0, 4, 60), record(-64, 0, 0, 61)};
    // edges of the range: row and column -1 and 0 at the start, 255, 256, 15 and 16 at the end
    directed[0] = {record(0, -96, 0, 62), record(-32, 0, 0, 63), record(-33, 0, 0, 64), record(0, -33, 0, 65)};
    directed[1] = {record(0, 0, 0, 66), record(0, 0, 0, 67), record(0, -32, 0, 68), record(-32, -32, 0, 69)};
    directed[BEATS-2] = {record(0, 31, 0, 70), record(0, 0, 0, 71), record(31, 31, 0, 72), record(32, 0, 0, 73)};
    // the last beat takes two issue cycles, so the tile end comes with the second
    directed[BEATS-1] = {record(0, 32, 0, 78), record(0, 32, 0, 79), record(0, 0, 0, 80), record(-128, 64, 0, 81)};
    directed[4*128] = {record(-1024, -1024, 0, 74), record(1023, 1023, 0, 75), record(0, 1023, 0, 76), record(1023, 0, 0, 77)};
    build_tile(300);
    gap_percent = 20;
    run_tile("tile 1", 1'b1);

    // a short tile and a long tile, each must end in a tile error and drop no beat
    for (int i = 0; i < 100; i++)
      add_beat(random_beat(200));
    end_tile();
    run_tile("short tile", 1'b0);
    for (int i = 0; i < BEATS + 6; i++)
      add_beat(random_beat(200));
    end_tile();
    run_tile("long tile", 1'b0);

    // full-rate tiles at other phases, with and without crowding
    gap_percent = 0;
    phase = 8'd255;
    // no hold among the last beats, so that beat 1023 shows the bare latency
    for (int i = BEATS - 6; i < BEATS; i++)
      directed[i] = '0;
    build_tile(64);
    run_tile("tile 2", 1'b1);
    checks++;
    if (accept_cycle_last < 0 || issue_cycle_end - accept_cycle_last != PROJECT_LATENCY
        || tap_cycle_end - issue_cycle_end != SCATTER_STAGES) begin
      errors++;
      $display("ERROR latency: accepted %0d, issued %0d, at the taps %0d", accept_cycle_last, issue_cycle_end, tap_cycle_end);
    end
    // the drop count saturates during tile 3
    force u_project.dropped_count = 32'hFFFF_F800;
    @(negedge clk);
    release u_project.dropped_count;
    phase = 8'd200;
    build_tile(1024);
    run_tile("tile 3", 1'b1);
    phase = 8'd0;
    build_tile(1024);
    run_tile("tile 4", 1'b1);

    // s_axis_tready falls with the raw reset level, before any clock edge
    accept_enable = 1'b1;
    repeat (3) @(negedge clk);
    checks += 2;
    if (!s_axis_tready) begin
      errors++;
      $display("ERROR reset: s_axis_tready low before the reset");
    end
    #0.1;
    rst_n_raw = 1'b0;
    #0.01;
    if (s_axis_tready) begin
      errors++;
      $display("ERROR reset: s_axis_tready high while core_rst_n is low");
    end

    if (errors != 0)
      $fatal(1, "tvp_project_tb: FAIL, %0d errors in %0d checks", errors, checks);
    $display("tvp_project_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
