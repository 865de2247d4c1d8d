// Unit testbench of tvp_bank against a word-by-word model of the bank
`timescale 1ns / 1ps

module tb;
  import tvp_pkg::*;

  localparam int INDEX = 21;
  localparam int WORDS = 128;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.34 clk = ~clk;

  // stimulus, changed on the falling edge
  logic [3:0]         scatter_valid;
  logic [4*5-1:0]     scatter_macro;
  logic [4*7-1:0]     scatter_addr;
  logic [4*36-1:0]    scatter_data;
  logic               fill_read;
  logic [6:0]         fill_read_addr;
  logic               fill_write;
  logic [6:0]         fill_write_addr;
  logic [63:0]        fill_wdata;
  logic [63:0]        fill_wmask;
  logic               bist_active;
  logic               bist_read;
  logic [6:0]         bist_read_addr;
  logic               bist_write;
  logic [6:0]         bist_write_addr;
  logic               bist_data;
  logic               bist_expect;
  logic               bist_clear;
  logic [63:0]        fill_rdata;
  logic               bist_fail;

  tvp_bank #(.INDEX(INDEX)) dut (
    .core_clk        (clk),
    .core_rst        (rst),
    .scatter_valid   (scatter_valid),
    .scatter_macro   (scatter_macro),
    .scatter_addr    (scatter_addr),
    .scatter_data    (scatter_data),
    .fill_read       (fill_read),
    .fill_read_addr  (fill_read_addr),
    .fill_rdata      (fill_rdata),
    .fill_write      (fill_write),
    .fill_write_addr (fill_write_addr),
    .fill_wdata      (fill_wdata),
    .fill_wmask      (fill_wmask),
    .bist_active     (bist_active),
    .bist_read       (bist_read),
    .bist_read_addr  (bist_read_addr),
    .bist_write      (bist_write),
    .bist_write_addr (bist_write_addr),
    .bist_data       (bist_data),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail)
  );

  // model of the words and of the writes not yet visible to a read
  typedef struct {
    int          visible;
    bit          record;
    int          addr;
    logic [63:0] data;
    logic [63:0] mask;
  } pending_t;

  typedef struct {
    int          due;
    int          addr;
    logic [63:0] word;
  } read_t;

  logic [63:0] model [WORDS];
  pending_t    pending [$];
  read_t       reads [$];
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;

  function automatic logic [63:0] record_word(int depth, int seed);
    logic [35:0] word;
    word[10:0] = 11'(seed * 37);
    word[21:11] = 11'(seed * 91 + 5);
    word[26:22] = 5'(depth);
    word[27] = 1'b0;
    word[35:28] = 8'(seed * 13 + 1);
    return {28'h0, word};
  endfunction

  function automatic void apply_visible();
    pending_t keep [$];
    foreach (pending[i]) begin
      if (pending[i].visible == cycle) begin
        if (pending[i].record) begin
          if (model[pending[i].addr][27] || pending[i].data[26:22] < model[pending[i].addr][26:22])
            model[pending[i].addr][35:0] = pending[i].data[35:0];
        end else begin
          model[pending[i].addr] = (model[pending[i].addr] & ~pending[i].mask) | (pending[i].data & pending[i].mask);
        end
      end else begin
        keep.push_back(pending[i]);
      end
    end
    pending = keep;
  endfunction

  function automatic void check_reads();
    read_t keep [$];
    foreach (reads[i]) begin
      if (reads[i].due == cycle) begin
        checks++;
        if (fill_rdata !== reads[i].word) begin
          errors++;
          $display("ERROR cycle %0d: word %0d read %h, expected %h", cycle, reads[i].addr, fill_rdata, reads[i].word);
        end
      end else begin
        keep.push_back(reads[i]);
      end
    end
    reads = keep;
  endfunction

  task automatic idle_inputs();
    scatter_valid = '0;
    scatter_macro = '0;
    scatter_addr = '0;
    scatter_data = '0;
    fill_read = 1'b0;
    fill_read_addr = '0;
    fill_write = 1'b0;
    fill_write_addr = '0;
    fill_wdata = '0;
    fill_wmask = '0;
    bist_read = 1'b0;
    bist_read_addr = '0;
    bist_write = 1'b0;
    bist_write_addr = '0;
    bist_data = 1'b0;
    bist_expect = 1'b0;
    bist_clear = 1'b0;
  endtask

  // Ends the present cycle: notes what its inputs will do, then waits for the
  // next falling edge and settles that cycle's visible writes and due reads.
  task automatic step();
    for (int s = 0; s < 4; s++) begin
      if (scatter_valid[s] && scatter_macro[5*s +: 5] == 5'(INDEX) && !bist_active)
        pending.push_back('{cycle + BANK_RMW_LATENCY, 1'b1, int'(scatter_addr[7*s +: 7]),
                            {28'h0, scatter_data[36*s +: 36]}, 64'h0});
    end
    if (fill_write && !bist_active)
      pending.push_back('{cycle + 1, 1'b0, int'(fill_write_addr), fill_wdata, fill_wmask});
    if (fill_read && !bist_active)
      reads.push_back('{cycle + BANK_READ_LATENCY, int'(fill_read_addr), model[fill_read_addr]});
    @(negedge clk);
    cycle++;
    apply_visible();
    check_reads();
    idle_inputs();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) step();
  endtask

  task automatic send(int slot, int macro, int addr, logic [63:0] word);
    scatter_valid[slot] = 1'b1;
    scatter_macro[5*slot +: 5] = 5'(macro);
    scatter_addr[7*slot +: 7] = 7'(addr);
    scatter_data[36*slot +: 36] = word[35:0];
  endtask

  task automatic clear_all();
    for (int a = 0; a < WORDS; a++) begin
      fill_write = 1'b1;
      fill_write_addr = 7'(a);
      fill_wdata = CLEAR_WORD;
      fill_wmask = '1;
      step();
    end
    wait_cycles(2);
  endtask

  task automatic read_all();
    for (int a = 0; a < WORDS; a++) begin
      fill_read = 1'b1;
      fill_read_addr = 7'(a);
      step();
    end
    wait_cycles(BANK_READ_LATENCY + 1);
  endtask

  task automatic expect_fail(logic value, string what);
    checks++;
    if (bist_fail !== value) begin
      errors++;
      $display("ERROR cycle %0d: bist_fail %b, expected %b (%s)", cycle, bist_fail, value, what);
    end
  endtask

  // one March C- run, each read and write of an element in the same cycle
  task automatic march();
    int order [6] = '{0, 0, 0, 1, 1, 0};
    logic reads_value [6] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    logic writes_value [6] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0};
    bit has_read [6] = '{0, 1, 1, 1, 1, 1};
    bit has_write [6] = '{1, 1, 1, 1, 1, 0};
    for (int element = 0; element < 6; element++) begin
      for (int i = 0; i < WORDS; i++) begin
        int a;
        a = order[element] != 0 ? WORDS - 1 - i : i;
        bist_read = has_read[element];
        bist_read_addr = 7'(a);
        bist_expect = reads_value[element];
        bist_write = has_write[element];
        bist_write_addr = 7'(a);
        bist_data = writes_value[element];
        step();
      end
    end
    wait_cycles(6);
  endtask

  int  addr_of [3];
  int  depth;

  initial begin
    idle_inputs();
    bist_active = 1'b0;
    foreach (model[i])
      model[i] = CLEAR_WORD;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // clear and read back, 128 reads back to back
    clear_all();
    read_all();

    // four records of one beat in one bank, issued over four cycles
    send(0, INDEX, 10, record_word(7, 1));
    send(1, INDEX - 1, 10, record_word(0, 2));
    step();
    send(1, INDEX, 11, record_word(7, 3));
    send(3, INDEX + 1, 11, record_word(0, 4));
    step();
    send(2, INDEX, 12, record_word(7, 5));
    step();
    send(3, INDEX, 13, record_word(7, 6));
    step();
    wait_cycles(6);

    // two and three records in one bank
    send(2, INDEX, 20, record_word(3, 7));
    step();
    send(3, INDEX, 21, record_word(3, 8));
    step();
    wait_cycles(2);
    send(0, INDEX, 22, record_word(3, 9));
    step();
    send(1, INDEX, 23, record_word(3, 10));
    step();
    send(3, INDEX, 24, record_word(3, 11));
    step();
    wait_cycles(6);

    // one block hit again in later beats: farther, equal, nearer
    send(0, INDEX, 30, record_word(9, 12));
    step();
    wait_cycles(8);
    send(0, INDEX, 30, record_word(12, 13));
    step();
    wait_cycles(8);
    send(0, INDEX, 30, record_word(9, 14));
    step();
    wait_cycles(8);
    send(0, INDEX, 30, record_word(4, 15));
    step();
    wait_cycles(8);
    read_all();

    // written data is visible to a fill read exactly BANK_RMW_LATENCY cycles on
    send(1, INDEX, 40, record_word(2, 16));
    step();
    wait_cycles(BANK_RMW_LATENCY - 2);
    fill_read = 1'b1;
    fill_read_addr = 7'd40;
    step();
    fill_read = 1'b1;
    fill_read_addr = 7'd40;
    step();
    wait_cycles(6);

    // back-to-back records on one word, each gap from 0 to 4 cycles
    for (int gap = 0; gap <= 4; gap++) begin
      for (int pattern = 0; pattern < 16; pattern++) begin
        int word_addr;
        word_addr = 50 + pattern % 4;
        fill_write = 1'b1;
        fill_write_addr = 7'(word_addr);
        fill_wdata = CLEAR_WORD;
        fill_wmask = '1;
        step();
        wait_cycles(2);
        for (int k = 0; k < 5; k++) begin
          depth = ((pattern >> (k % 4)) & 1) != 0 ? 1 + (k & 1) : 3 - k / 2;
          send(k % 4, INDEX, word_addr, record_word(depth, 100 + 8 * pattern + k));
          step();
          wait_cycles(gap);
        end
        wait_cycles(BANK_RMW_LATENCY);
        fill_read = 1'b1;
        fill_read_addr = 7'(word_addr);
        step();
        wait_cycles(BANK_READ_LATENCY);
      end
    end

    // random records on three words, in random slots with random gaps
    void'($urandom(7));
    addr_of = '{60, 61, 100};
    for (int n = 0; n < 3000; n++) begin
      int slot;
      int pick;
      slot = $urandom % 4;
      pick = $urandom % 3;
      if ($urandom % 4 != 0)
        send(slot, INDEX, addr_of[pick], record_word($urandom % 4, n));
      if ($urandom % 3 == 0)
        send((slot + 1) % 4, (INDEX + 1 + $urandom % 31) % 32, addr_of[pick], record_word(0, n + 1));
      step();
      if (n % 200 == 199) begin
        wait_cycles(BANK_RMW_LATENCY);
        for (int i = 0; i < 3; i++) begin
          fill_read = 1'b1;
          fill_read_addr = 7'(addr_of[i]);
          step();
        end
        wait_cycles(BANK_READ_LATENCY);
        for (int i = 0; i < 3; i++) begin
          fill_write = 1'b1;
          fill_write_addr = 7'(addr_of[i]);
          fill_wdata = CLEAR_WORD;
          fill_wmask = '1;
          step();
        end
      end
    end
    wait_cycles(8);

    // read and clear of one word in one cycle, then write-back of [63:36]
    for (int a = 0; a < 8; a++) begin
      fill_read = 1'b1;
      fill_read_addr = 7'(10 + a);
      fill_write = 1'b1;
      fill_write_addr = 7'(10 + a);
      fill_wdata = CLEAR_WORD;
      fill_wmask = '1;
      step();
    end
    fill_write = 1'b1;
    fill_write_addr = 7'd30;
    fill_wdata = 64'hA5A5_5A5A_F0F0_0F0F;
    fill_wmask = {28'hFFF_FFFF, 36'h0};
    step();
    fill_read = 1'b1;
    fill_read_addr = 7'd30;
    step();
    wait_cycles(4);
    read_all();

    // March C- without fault, with a sequencer write that BIST must block
    bist_active = 1'b1;
    bist_clear = 1'b1;
    step();
    march();
    expect_fail(1'b0, "fault-free run");
    fill_write = 1'b1;
    fill_write_addr = 7'd3;
    fill_wdata = '1;
    fill_wmask = '1;
    bist_read = 1'b1;
    bist_read_addr = 7'd3;
    bist_expect = 1'b0;
    step();
    bist_read = 1'b1;
    bist_read_addr = 7'd3;
    bist_expect = 1'b0;
    step();
    wait_cycles(6);
    expect_fail(1'b0, "sequencer write during BIST");

    // stuck-at-1 on one read data bit
    bist_clear = 1'b1;
    step();
    force dut.u_ram.u_macro.rdata_out[45] = 1'b1;
    march();
    release dut.u_ram.u_macro.rdata_out[45];
    expect_fail(1'b1, "stuck-at-1 on bit 45");
    wait_cycles(20);
    expect_fail(1'b1, "sticky");
    bist_clear = 1'b1;
    step();
    wait_cycles(4);
    expect_fail(1'b0, "after clear");

    // a single bad read: a wrong expectation on one word
    for (int a = 0; a < WORDS; a++) begin
      bist_read = 1'b1;
      bist_read_addr = 7'(a);
      bist_expect = a == 77;
      step();
      if (a == 76)
        expect_fail(1'b0, "before word 77");
    end
    wait_cycles(6);
    expect_fail(1'b1, "wrong expectation on word 77");
    bist_active = 1'b0;
    step();

    // back to mission mode
    foreach (model[i])
      model[i] = 64'hx;
    clear_all();
    send(2, INDEX, 127, record_word(5, 1));
    step();
    wait_cycles(6);
    read_all();

    if (errors != 0)
      $fatal(1, "tvp_bank_tb: FAIL, %0d errors in %0d checks", errors, checks);
    $display("tvp_bank_tb: PASS, %0d checks", checks);
    $finish;
  end

endmodule
