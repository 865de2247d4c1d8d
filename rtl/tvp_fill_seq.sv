// Frame-tile sequencer
//
// One state machine runs each frame tile through configuration, projection,
// the left-to-right pass and the right-to-left pass, and clears the banks
// after a reset, a BIST run or a discarded tile. A BIST request abandons at
// once a tile that has not finished its left-to-right pass, and lets a later
// one finish. Every pass step enters a delay line whose taps give the bank
// read, the tile step and the write-back or clear at fixed distances, so
// that each arrives with the data of its own step. While the output asks for a stall, the right-to-left pass pauses and
// the tiles are frozen for the paused slots.
module tvp_fill_seq
  import tvp_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst,

  // configuration crossing
  input  logic        cfg_offer,
  input  logic        cfg_start,
  input  logic [7:0]  cfg_phase,
  input  logic [4:0]  cfg_threshold,
  input  logic [3:0]  cfg_decay,
  input  logic [63:0] cfg_luma_weight,
  input  logic [63:0] cfg_depth_weight,
  output logic        cfg_take,

  // working copies, the phase as it stands from the next edge
  output logic [7:0]  phase_next,
  output logic [4:0]  tile_threshold,
  output logic [3:0]  tile_decay,
  output logic [63:0] tile_luma_weight,
  output logic [63:0] tile_depth_weight,

  // input stream and projection
  output logic        accept_enable,
  input  logic        input_accept,
  input  logic        input_end,
  input  logic        tile_end,
  input  logic        tile_error,

  // bank port, one column a cycle
  output logic        read_valid,
  output logic [7:0]  read_column,
  output logic        write_valid,
  output logic        write_both,
  output logic        write_clear,
  output logic [7:0]  write_column,

  // tile steps
  output logic        seq_valid,
  output logic        seq_pass,
  output logic        seq_first,
  output logic        seq_flush,
  output logic [7:0]  seq_column,
  output logic        seq_stall,

  // output stall
  input  logic        stall,

  // memory BIST
  input  logic        bist_stop,
  input  logic        bist_busy,
  output logic        pass_busy,

  // status
  output logic        stat_running,
  output logic [15:0] stat_tile_count,
  output logic [15:0] stat_error_count
);

  // Taps of the step line, in cycles after the step register. A read is at
  // the banks one cycle after the step register (spine register), and the
  // step meets its read data at the tile port through the top's tile input
  // stage, so the tile samples it BANK_READ_LATENCY + 2 edges after the step.
  // The freeze of a paused slot leaves one tap earlier, because the tile
  // must see it one edge ahead of the slot.
  localparam int SEQ_TAP = BANK_READ_LATENCY;
  localparam int STALL_TAP = SEQ_TAP - 1;
  localparam int WRITE_TAP = BANK_READ_LATENCY + TILE_WB_LATENCY;

  // Cycles in DRAIN. The first read is at the banks DRAIN_WAIT + 3 cycles
  // after the scatter tap shows the tile end, and not before the last
  // record is on the macro's write pins (BANK_RMW_LATENCY).
  localparam int DRAIN_WAIT = (BANK_RMW_LATENCY > 4) ? BANK_RMW_LATENCY - 3 : 1;

  // Idle cycles between the passes. The first right-to-left read must reach
  // the macro after column 255's write-back, which needs TILE_WB_LATENCY + 4,
  // and two more cycles allow for extra register stages on the write path.
  localparam int PASS_GAP = TILE_WB_LATENCY + 6;

  // Cycles after the flush step until its clear has left the write tap
  localparam int FINISH_WAIT = WRITE_TAP + 2;

  localparam int COUNT_BITS = 8;

  typedef enum logic [3:0] {
    CONFIG,
    CLEAR,
    BOUNDARY,
    PROJECT,
    DRAIN,
    ERROR_DRAIN,
    LEFT,
    GAP,
    RIGHT,
    FINISH,
    BIST
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       pass;
    logic       first;
    logic       flush;
    logic [7:0] column;
  } step_t;

  state_t state;
  logic [COUNT_BITS-1:0] count;
  logic running;
  logic input_done;
  logic flush_next;
  logic offer_taken;
  logic take;
  logic [7:0] phase;

  logic pause;
  logic output_idle;
  logic [COUNT_BITS-1:0] results_left;
  step_t step_next;
  step_t step_line [0:WRITE_TAP];
  logic  pause_line [0:STALL_TAP];

  // configuration take
  assign take = cfg_offer
              & ~offer_taken
              & ((state == CONFIG) | ((state == BOUNDARY) & ~bist_stop));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_take <= 1'b0;
      offer_taken <= 1'b0;
      running <= 1'b0;
      phase <= 8'd0;
    end else begin
      cfg_take <= take;
      if (take) begin
        offer_taken <= 1'b1;
      end else if (!cfg_offer) begin
        offer_taken <= 1'b0;
      end
      if (cfg_start) begin
        running <= 1'b1;
      end
      if (take) begin
        phase <= cfg_phase;
      end
    end
  end

  // The projection registers the phase from here, so that a beat 0 accepted
  // at the take edge is already projected with the new phase.
  assign phase_next = take ? cfg_phase : phase;

  // First copy, taken at the tile boundary
  logic [4:0]  next_threshold;
  logic [3:0]  next_decay;
  logic [63:0] next_luma_weight;
  logic [63:0] next_depth_weight;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      next_threshold <= 5'd0;
      next_decay <= 4'd0;
      next_luma_weight <= 64'd0;
      next_depth_weight <= 64'd0;
    end else if (take) begin
      next_threshold <= cfg_threshold;
      next_decay <= cfg_decay;
      next_luma_weight <= cfg_luma_weight;
      next_depth_weight <= cfg_depth_weight;
    end
  end

  // Second copy, for the tiles from the start of the left-to-right pass
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tile_threshold <= 5'd0;
      tile_decay <= 4'd0;
      tile_luma_weight <= 64'd0;
      tile_depth_weight <= 64'd0;
    end else if ((state == DRAIN) && output_idle) begin
      tile_threshold <= next_threshold;
      tile_decay <= next_decay;
      tile_luma_weight <= next_luma_weight;
      tile_depth_weight <= next_depth_weight;
    end
  end

  // A tile from the wait before its right-to-left pass on is sent whole
  // before a BIST run, and so are the results still in the tiles. The top
  // registers pass_busy once more, so it rises in the last cycle of the
  // left-to-right pass, and a request taken as the tile enters the wait
  // finds it busy.
  logic finishing;

  assign finishing = (state == GAP) | (state == RIGHT) | (state == FINISH);
  assign pass_busy = finishing
                   | ((state == LEFT) & (count == COUNT_BITS'(COLUMNS - 1)))
                   | ~output_idle;

  // State machine
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= CONFIG;
      count <= '0;
      input_done <= 1'b0;
      flush_next <= 1'b0;
      stat_tile_count <= 16'd0;
      stat_error_count <= 16'd0;
    end else if (bist_busy || (bist_stop && !finishing)) begin
      state <= BIST;
      count <= '0;
      input_done <= 1'b0;
      flush_next <= 1'b0;
    end else begin
      case (state)
        CONFIG: begin
          if (take) begin
            state <= CLEAR;
            count <= '0;
          end
        end

        CLEAR: begin
          count <= count + 1'b1;
          if (count == COUNT_BITS'(COLUMNS / 2 - 1)) begin
            state <= BOUNDARY;
            count <= '0;
          end
        end

        BOUNDARY: begin
          input_done <= 1'b0;
          if (running && input_accept) begin
            state <= PROJECT;
            input_done <= input_end;
          end
        end

        PROJECT: begin
          if (input_end) begin
            input_done <= 1'b1;
          end
          if (tile_end) begin
            state <= DRAIN;
            count <= '0;
          end else if (tile_error) begin
            state <= ERROR_DRAIN;
            count <= '0;
            if (stat_error_count != 16'hFFFF) begin
              stat_error_count <= stat_error_count + 1'b1;
            end
          end
        end

        // the last tile's results must have left the tiles first
        DRAIN: begin
          if (output_idle) begin
            count <= count + 1'b1;
            if (count == COUNT_BITS'(DRAIN_WAIT - 1)) begin
              state <= LEFT;
              count <= '0;
            end
          end
        end

        ERROR_DRAIN: begin
          count <= count + 1'b1;
          if (count == COUNT_BITS'(DRAIN_WAIT - 1)) begin
            state <= CLEAR;
            count <= '0;
          end
        end

        LEFT: begin
          count <= count + 1'b1;
          if (count == COUNT_BITS'(COLUMNS - 1)) begin
            state <= GAP;
            count <= '0;
          end
        end

        GAP: begin
          count <= count + 1'b1;
          if (count == COUNT_BITS'(PASS_GAP - 1)) begin
            state <= RIGHT;
            count <= COUNT_BITS'(COLUMNS - 1);
          end
        end

        // count runs 255 down to 0, and the flush step follows column 0
        RIGHT: begin
          if (!pause) begin
            if (flush_next) begin
              state <= FINISH;
              count <= '0;
              flush_next <= 1'b0;
            end else begin
              count <= count - 1'b1;
              flush_next <= (count == '0);
            end
          end
        end

        FINISH: begin
          count <= count + 1'b1;
          if (count == COUNT_BITS'(FINISH_WAIT - 1)) begin
            state <= BOUNDARY;
            count <= '0;
            stat_tile_count <= stat_tile_count + 1'b1;
          end
        end

        BIST: begin
          state <= CLEAR;
          count <= '0;
        end

        default: begin
          state <= CONFIG;
          count <= '0;
        end
      endcase
    end
  end

  // Output stall. While the output asks for it, a slot of the right-to-left
  // pass pauses, and so does a slot after the flush step until the tiles
  // have loaded their last result, which takes TILE_OUT_LATENCY slots that
  // are not paused. Only then are the tiles empty, so the next left-to-right
  // pass and its configuration wait for output_idle.
  assign pause = stall & ~bist_busy & ((state == RIGHT) | ~output_idle);
  assign output_idle = (results_left == '0);

  always_ff @(posedge core_clk) begin
    if (core_rst || bist_busy) begin
      results_left <= '0;
    end else if (step_next.flush) begin
      results_left <= COUNT_BITS'(TILE_OUT_LATENCY);
    end else if (!output_idle && !pause) begin
      results_left <= results_left - 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || bist_busy) begin
      for (int i = 0; i <= STALL_TAP; i++) begin
        pause_line[i] <= 1'b0;
      end
    end else begin
      pause_line[0] <= pause;
      for (int i = 1; i <= STALL_TAP; i++) begin
        pause_line[i] <= pause_line[i-1];
      end
    end
  end

  assign seq_stall = pause_line[STALL_TAP];

  // Pass step of this cycle
  always_comb begin
    step_next = '0;
    if (!bist_busy) begin
      if (state == LEFT) begin
        step_next.valid = 1'b1;
        step_next.first = (count == '0);
        step_next.column = count;
      end
      if ((state == RIGHT) && !pause) begin
        step_next.valid = 1'b1;
        step_next.pass = 1'b1;
        step_next.first = ~flush_next & (count == COUNT_BITS'(COLUMNS - 1));
        step_next.flush = flush_next;
        step_next.column = count;
      end
    end
  end

  // Step line
  always_ff @(posedge core_clk) begin
    if (core_rst || bist_busy) begin
      for (int i = 0; i <= WRITE_TAP; i++) begin
        step_line[i] <= '0;
      end
    end else begin
      step_line[0] <= step_next;
      for (int i = 1; i <= WRITE_TAP; i++) begin
        step_line[i] <= step_line[i-1];
      end
    end
  end

  // Bank reads
  assign read_valid = step_line[0].valid & ~step_line[0].flush;
  assign read_column = step_line[0].column;

  // Bank writes: clears in CLEAR, write-back after left-to-right reads,
  // clear after right-to-left reads
  always_ff @(posedge core_clk) begin
    if (core_rst || bist_busy) begin
      write_valid <= 1'b0;
      write_both <= 1'b0;
      write_clear <= 1'b0;
      write_column <= 8'd0;
    end else if (state == CLEAR) begin
      write_valid <= 1'b1;
      write_both <= 1'b1;
      write_clear <= 1'b1;
      write_column <= {count[6:0], 1'b0};
    end else begin
      write_valid <= step_line[WRITE_TAP].valid & ~step_line[WRITE_TAP].flush;
      write_both <= 1'b0;
      write_clear <= step_line[WRITE_TAP].pass;
      write_column <= step_line[WRITE_TAP].column;
    end
  end

  // Tile steps
  assign seq_valid = step_line[SEQ_TAP].valid;
  assign seq_pass = step_line[SEQ_TAP].pass;
  assign seq_first = step_line[SEQ_TAP].first;
  assign seq_flush = step_line[SEQ_TAP].flush;
  assign seq_column = step_line[SEQ_TAP].column;

  // Input stream: beats are taken from the boundary until the input tile ends
  assign accept_enable = running
                       & ~bist_stop
                       & ((state == BOUNDARY) | ((state == PROJECT) & ~input_done));

  assign stat_running = running;

endmodule
