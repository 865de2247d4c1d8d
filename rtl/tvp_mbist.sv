// March C- controller that runs all macros at once on a request from the
// TAP. A request stops the core's input at once, and the run begins once
// the output has sent its last tile whole. The run clears the banks' sticky
// fail bits and walks the six elements over every word, with the write of
// an address one cycle behind its read. Once the last compare has landed
// the fail bits are collected and done is set.
module tvp_mbist
  import tvp_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic                      tap_in_reset_core,

  // request from the TAP
  input  logic                      bist_req,
  output logic                      bist_ack,
  output logic                      bist_stop,
  output logic                      bist_busy,
  output logic                      bist_done,
  output logic [MACROS-1:0]         bist_fail,

  // broadcast to the banks
  output logic                      bist_active,
  output logic                      bist_read,
  output logic [WORD_ADDR_BITS-1:0] bist_read_addr,
  output logic                      bist_write,
  output logic [WORD_ADDR_BITS-1:0] bist_write_addr,
  output logic                      bist_data,
  output logic                      bist_expect,
  output logic                      bist_clear,
  input  logic [MACROS-1:0]         bank_fail,

  // a tile is still on its way to the output
  input  logic                      output_busy
);

  localparam int WORDS = 1 << WORD_ADDR_BITS;
  localparam int ELEMENTS = 6;
  localparam int START_CYCLES = 4;
  localparam int GAP_CYCLES = 4;

  // The last read is at the bank's input one cycle after it leaves here, and
  // its sticky fail bit is back here BANK_READ_LATENCY cycles later plus the
  // compare and sticky registers. The extra cycles cover up to four further
  // register stages that placement may add on the way out or back.
  localparam int DRAIN_CYCLES = BANK_READ_LATENCY + 8;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    START,
    ISSUE,
    GAP,
    DRAIN
  } state_t;

  state_t state;

  // request handshake
  logic request_sync;
  logic armed;
  logic accept;

  tvp_sync u_request_sync (
    .clock    (core_clk),
    .data_in  (bist_req),
    .data_out (request_sync)
  );

  // A request is taken only once it has been seen low after both resets,
  // so a request left high across a reset does not start a run.
  assign accept = armed && request_sync && !bist_ack && state == IDLE;

  always_ff @(posedge core_clk) begin
    if (core_rst || tap_in_reset_core) begin
      armed    <= 1'b0;
      bist_ack <= 1'b0;
    end else begin
      if (!request_sync)
        armed <= 1'b1;
      if (accept)
        bist_ack <= 1'b1;
      else if (!request_sync)
        bist_ack <= 1'b0;
    end
  end

  // element properties
  logic [2:0]                element;
  logic [WORD_ADDR_BITS-1:0] count;
  logic [5:0]                wait_count;
  logic                      element_reads;
  logic                      element_writes;
  logic                      element_down;
  logic                      read_value;
  logic                      write_value;
  logic [WORD_ADDR_BITS-1:0] address;

  always_comb begin
    element_reads  = element != 3'd0;
    element_writes = element != 3'd5;
    element_down   = element == 3'd3 || element == 3'd4;
    read_value     = element == 3'd2 || element == 3'd4;
    write_value    = element == 3'd1 || element == 3'd3;
  end

  assign address = element_down ? ~count : count;

  // sequence
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state      <= IDLE;
      element    <= 3'd0;
      count      <= '0;
      wait_count <= '0;
      bist_stop   <= 1'b0;
      bist_busy   <= 1'b0;
      bist_active <= 1'b0;
      bist_done   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            bist_stop <= 1'b1;
            bist_done <= 1'b0;
            if (output_busy) begin
              state <= WAIT;
            end else begin
              state       <= START;
              wait_count  <= 6'(START_CYCLES - 1);
              bist_busy   <= 1'b1;
              bist_active <= 1'b1;
            end
          end
        end

        // the output finishes its tile first
        WAIT: begin
          if (!output_busy) begin
            state       <= START;
            wait_count  <= 6'(START_CYCLES - 1);
            bist_busy   <= 1'b1;
            bist_active <= 1'b1;
          end
        end

        START: begin
          if (wait_count == 6'd0) begin
            state   <= ISSUE;
            element <= 3'd0;
            count   <= '0;
          end else begin
            wait_count <= wait_count - 6'd1;
          end
        end

        ISSUE: begin
          count <= count + 1'b1;
          if (count == WORD_ADDR_BITS'(WORDS - 1)) begin
            if (element == 3'(ELEMENTS - 1)) begin
              state      <= DRAIN;
              wait_count <= 6'(DRAIN_CYCLES - 1);
            end else begin
              state      <= GAP;
              wait_count <= 6'(GAP_CYCLES - 1);
            end
          end
        end

        GAP: begin
          if (wait_count == 6'd0) begin
            state   <= ISSUE;
            element <= element + 3'd1;
          end else begin
            wait_count <= wait_count - 6'd1;
          end
        end

        // The banks are released at the start of the drain, well before
        // busy falls, so that the first clear writes of the sequencer find
        // the macros free even behind extra register stages.
        DRAIN: begin
          bist_active <= 1'b0;
          if (wait_count == 6'd0) begin
            state     <= IDLE;
            bist_stop <= 1'b0;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
          end else begin
            wait_count <= wait_count - 6'd1;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // bank controls
  logic issue;
  logic write_follows;
  logic write_follows_value;

  assign issue = state == ISSUE;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bist_clear          <= 1'b0;
      bist_read           <= 1'b0;
      bist_read_addr      <= '0;
      bist_expect         <= 1'b0;
      bist_write          <= 1'b0;
      bist_write_addr     <= '0;
      bist_data           <= 1'b0;
      write_follows       <= 1'b0;
      write_follows_value <= 1'b0;
    end else begin
      bist_clear <= state == START;

      bist_read      <= issue && element_reads;
      bist_read_addr <= address;
      bist_expect    <= read_value;

      // the write of a read element follows its read by one cycle
      write_follows       <= issue && element_reads && element_writes;
      write_follows_value <= write_value;

      if (issue && !element_reads) begin
        bist_write      <= 1'b1;
        bist_write_addr <= address;
        bist_data       <= write_value;
      end else begin
        bist_write      <= write_follows;
        bist_write_addr <= bist_read_addr;
        bist_data       <= write_follows_value;
      end
    end
  end

  // fail collection
  logic [MACROS-1:0] bank_fail_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bank_fail_q <= '0;
    end else begin
      bank_fail_q <= bank_fail;
    end
  end

  // The TAP reads the fail bits without a synchronizer while its copy of
  // done is high, and that copy falls only some TCK edges after a core
  // reset. The bits are therefore not reset, and change only as done rises.
  always_ff @(posedge core_clk) begin
    if (!core_rst && state == DRAIN && wait_count == 6'd0)
      bist_fail <= bank_fail_q;
  end

endmodule
