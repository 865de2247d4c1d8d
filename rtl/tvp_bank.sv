// One bank: a macro with its read-modify-write, sequencer, clear and BIST paths.
// A projection record is registered, reads its word, meets the registered read
// data three cycles after it arrived, and is written one cycle later if the word
// is a hole or the record is strictly nearer. The stored depth that the record is
// compared with is taken from the newest write still in flight to the same word,
// or from the read data when there is none, so records on one word behave as if
// applied one at a time. Every macro pin is driven by a register through at most
// a three-way priority mux (BIST, sequencer, projection).
module tvp_bank
  import tvp_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                      core_clk,
  input  logic                      core_rst,

  input  logic [3:0]                scatter_valid,
  input  logic [4*5-1:0]            scatter_macro,
  input  logic [4*WORD_ADDR_BITS-1:0] scatter_addr,
  input  logic [4*36-1:0]           scatter_data,

  input  logic                      fill_read,
  input  logic [WORD_ADDR_BITS-1:0] fill_read_addr,
  output logic [WORD_BITS-1:0]      fill_rdata,
  input  logic                      fill_write,
  input  logic [WORD_ADDR_BITS-1:0] fill_write_addr,
  input  logic [WORD_BITS-1:0]      fill_wdata,
  input  logic [WORD_BITS-1:0]      fill_wmask,

  input  logic                      bist_active,
  input  logic                      bist_read,
  input  logic [WORD_ADDR_BITS-1:0] bist_read_addr,
  input  logic                      bist_write,
  input  logic [WORD_ADDR_BITS-1:0] bist_write_addr,
  input  logic                      bist_data,
  input  logic                      bist_expect,
  input  logic                      bist_clear,
  output logic                      bist_fail
);

  localparam int SLOTS = 4;
  localparam int DATA_BITS = 36;
  localparam int ADDR_BITS = WORD_ADDR_BITS;
  localparam logic [4:0] MACRO_ID = 5'(INDEX);

  // slot of this macro
  logic [SLOTS-1:0]     slot_hit;
  logic [ADDR_BITS-1:0] slot_addr;
  logic [DATA_BITS-1:0] slot_data;

  always_comb begin
    slot_addr = '0;
    slot_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_hit[s] = scatter_valid[s] && scatter_macro[5*s +: 5] == MACRO_ID;
      slot_addr = slot_addr | ({ADDR_BITS{slot_hit[s]}} & scatter_addr[ADDR_BITS*s +: ADDR_BITS]);
      slot_data = slot_data | ({DATA_BITS{slot_hit[s]}} & scatter_data[DATA_BITS*s +: DATA_BITS]);
    end
  end

  // input registers
  logic                 record_valid;
  logic [ADDR_BITS-1:0] record_addr;
  logic [DATA_BITS-1:0] record_data;

  logic                 fill_read_reg;
  logic [ADDR_BITS-1:0] fill_read_addr_reg;
  logic [ADDR_BITS-1:0] fill_write_addr_reg;
  logic [WORD_BITS-1:0] fill_wdata_reg;

  // The sequencer writes either bits [63:36] or the whole word, so the macro's
  // mask is registered as two halves, each from the lowest bit of its half,
  // already resolved for BIST, sequencer and projection.
  logic                 write_mask_high;
  logic                 write_mask_low;
  logic                 write_from_fill;
  logic                 write_from_update;

  logic                 bist_active_reg;
  logic                 bist_read_reg;
  logic [ADDR_BITS-1:0] bist_read_addr_reg;
  logic                 bist_write_reg;
  logic [ADDR_BITS-1:0] bist_write_addr_reg;
  logic                 bist_data_reg;
  logic                 bist_expect_reg;
  logic                 bist_clear_reg;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      record_valid <= 1'b0;
      record_addr <= '0;
      record_data <= '0;
      fill_read_reg <= 1'b0;
      fill_read_addr_reg <= '0;
      fill_write_addr_reg <= '0;
      fill_wdata_reg <= '0;
      write_mask_high <= 1'b0;
      write_mask_low <= 1'b0;
      write_from_fill <= 1'b0;
      write_from_update <= 1'b0;
      bist_active_reg <= 1'b0;
      bist_read_reg <= 1'b0;
      bist_read_addr_reg <= '0;
      bist_write_reg <= 1'b0;
      bist_write_addr_reg <= '0;
      bist_data_reg <= 1'b0;
      bist_expect_reg <= 1'b0;
      bist_clear_reg <= 1'b0;
    end else begin
      record_valid <= |slot_hit;
      record_addr <= slot_addr;
      record_data <= slot_data;
      fill_read_reg <= fill_read;
      fill_read_addr_reg <= fill_read_addr;
      fill_write_addr_reg <= fill_write_addr;
      fill_wdata_reg <= fill_wdata;
      write_mask_high <= bist_active || (fill_write && fill_wmask[DATA_BITS]);
      write_mask_low <= bist_active || !fill_write || fill_wmask[0];
      write_from_fill <= !bist_active && fill_write;
      write_from_update <= !bist_active && !fill_write;
      bist_active_reg <= bist_active;
      bist_read_reg <= bist_read;
      bist_read_addr_reg <= bist_read_addr;
      bist_write_reg <= bist_write;
      bist_write_addr_reg <= bist_write_addr;
      bist_data_reg <= bist_data;
      bist_expect_reg <= bist_expect;
      bist_clear_reg <= bist_clear;
    end
  end

  // read port
  logic                 macro_read;
  logic [ADDR_BITS-1:0] macro_read_addr;
  logic [WORD_BITS-1:0] macro_read_data;

  always_comb begin
    if (bist_active_reg) begin
      macro_read = bist_read_reg;
      macro_read_addr = bist_read_addr_reg;
    end else if (fill_read_reg) begin
      macro_read = 1'b1;
      macro_read_addr = fill_read_addr_reg;
    end else begin
      macro_read = record_valid;
      macro_read_addr = record_addr;
    end
  end

  // write port
  logic                 macro_write;
  logic [ADDR_BITS-1:0] macro_write_addr;
  logic [WORD_BITS-1:0] macro_write_data;
  logic [WORD_BITS-1:0] macro_write_mask;

  logic                 update_write;
  logic [ADDR_BITS-1:0] update_addr;
  logic [DATA_BITS-1:0] update_data;

  always_comb begin
    macro_write = (bist_active_reg && bist_write_reg) || write_from_fill || (write_from_update && update_write);
    macro_write_addr = ({ADDR_BITS{bist_active_reg}} & bist_write_addr_reg)
                     | ({ADDR_BITS{write_from_fill}} & fill_write_addr_reg)
                     | ({ADDR_BITS{write_from_update}} & update_addr);
    macro_write_data = ({WORD_BITS{bist_active_reg && bist_data_reg}})
                     | ({WORD_BITS{write_from_fill}} & fill_wdata_reg)
                     | ({WORD_BITS{write_from_update}} & {{(WORD_BITS-DATA_BITS){1'b0}}, update_data});
    macro_write_mask = {{(WORD_BITS-DATA_BITS){write_mask_high}}, {DATA_BITS{write_mask_low}}};
  end

  tvp_bank_ram u_ram (
    .core_clk     (core_clk),
    .read_enable  (macro_read),
    .read_addr    (macro_read_addr),
    .read_data    (macro_read_data),
    .write_enable (macro_write),
    .write_addr   (macro_write_addr),
    .write_data   (macro_write_data),
    .write_mask   (macro_write_mask)
  );

  // record during the macro read
  logic                 read_done;
  logic                 reading_valid;
  logic [ADDR_BITS-1:0] reading_addr;
  logic [DATA_BITS-1:0] reading_data;
  logic                 bist_check_read;
  logic                 bist_expect_read;
  logic                 bist_clear_read;

  // record at the depth compare
  logic                 compare_valid;
  logic [ADDR_BITS-1:0] compare_addr;
  logic [DATA_BITS-1:0] compare_data;
  logic                 compare_forward;
  logic [4:0]           compare_forward_depth;
  logic                 compare_ahead;
  logic [WORD_BITS-1:0] read_word;
  logic                 bist_check;
  logic                 bist_expect_word;
  logic                 bist_clear_word;

  // last write to leave the update register, kept for forwarding
  logic                 written;
  logic [ADDR_BITS-1:0] written_addr;
  logic [4:0]           written_depth;

  // The macro read of this record misses three writes: the one made at the
  // edge of the read (now in written), the one in the update register, and
  // that of the record one stage ahead. The depth of the first two is picked
  // here, a cycle early. The record ahead is matched by address only, because
  // its write decision is made in the cycle before this record's.
  logic                 forward_write;
  logic [4:0]           forward_depth;
  logic                 ahead_match;

  always_comb begin
    if (update_write && update_addr == reading_addr) begin
      forward_write = 1'b1;
      forward_depth = update_data[26:22];
    end else if (written && written_addr == reading_addr) begin
      forward_write = 1'b1;
      forward_depth = written_depth;
    end else begin
      forward_write = 1'b0;
      forward_depth = written_depth;
    end
    ahead_match = compare_valid && compare_addr == reading_addr;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_done <= 1'b0;
      reading_valid <= 1'b0;
      reading_addr <= '0;
      reading_data <= '0;
      bist_check_read <= 1'b0;
      bist_expect_read <= 1'b0;
      bist_clear_read <= 1'b0;
      compare_valid <= 1'b0;
      compare_addr <= '0;
      compare_data <= '0;
      compare_forward <= 1'b0;
      compare_forward_depth <= '0;
      compare_ahead <= 1'b0;
      read_word <= '0;
      bist_check <= 1'b0;
      bist_expect_word <= 1'b0;
      bist_clear_word <= 1'b0;
    end else begin
      read_done <= macro_read;
      reading_valid <= record_valid && !bist_active_reg && !fill_read_reg;
      reading_addr <= record_addr;
      reading_data <= record_data;
      bist_check_read <= bist_active_reg && bist_read_reg;
      bist_expect_read <= bist_expect_reg;
      bist_clear_read <= bist_clear_reg;
      compare_valid <= reading_valid;
      compare_addr <= reading_addr;
      compare_data <= reading_data;
      compare_forward <= forward_write;
      compare_forward_depth <= forward_depth;
      compare_ahead <= ahead_match;
      if (read_done)
        read_word <= macro_read_data;
      bist_check <= bist_check_read;
      bist_expect_word <= bist_expect_read;
      bist_clear_word <= bist_clear_read;
    end
  end

  // depth compare
  logic       stored_hole;
  logic [4:0] stored_depth;
  logic       record_wins;

  always_comb begin
    if (compare_ahead && update_write) begin
      stored_hole = 1'b0;
      stored_depth = update_data[26:22];
    end else if (compare_forward) begin
      stored_hole = 1'b0;
      stored_depth = compare_forward_depth;
    end else begin
      stored_hole = read_word[27];
      stored_depth = read_word[26:22];
    end
    record_wins = stored_hole || compare_data[26:22] < stored_depth;
  end

  // update register and forwarding copy
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      update_write <= 1'b0;
      update_addr <= '0;
      update_data <= '0;
      written <= 1'b0;
      written_addr <= '0;
      written_depth <= '0;
    end else begin
      update_write <= compare_valid && record_wins;
      update_addr <= compare_addr;
      update_data <= compare_data;
      written <= update_write;
      written_addr <= update_addr;
      written_depth <= update_data[26:22];
    end
  end

  assign fill_rdata = read_word;

  // BIST compare
  logic bist_mismatch;

  assign bist_mismatch = bist_check && read_word != {WORD_BITS{bist_expect_word}};

  always_ff @(posedge core_clk) begin
    if (core_rst)
      bist_fail <= 1'b0;
    else
      bist_fail <= (bist_fail && !bist_clear_word) || bist_mismatch;
  end

endmodule
