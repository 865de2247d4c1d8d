// IEEE 1149.1 test access port with the test mode and memory BIST
// registers. The state machine, the instruction and the TEST_MODE and
// MBIST_CTRL bits are reset straight from jtag_trst_n, so the TAP follows
// TMS from the first edge after TRST rises. The other tck flip-flops take
// the top's synchronized TRST (tck_rst). TDO is launched on the rising edge
// with the bit that a standard TAP shows after the next falling edge.
module tvp_tap
  import tvp_pkg::*;
(
  input  logic              jtag_tck,
  input  logic              jtag_trst_n,
  input  logic              tck_rst,
  input  logic              jtag_tms,
  input  logic              jtag_tdi,
  output logic              jtag_tdo,
  output logic              test_mode,

  // BIST handshake and status
  input  logic              core_reset_caught_tck,
  input  logic              core_in_reset_tck,
  output logic              bist_req,
  input  logic              bist_ack,
  input  logic              bist_done_core,
  input  logic [MACROS-1:0] bist_fail_core
);

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_TEST_MODE    = 4'b0010;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b0011;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1074_A0C7;
  localparam int          DR_BITS         = MACROS + 2;

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;

  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR)
      ir_shift_next = 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift_next = {jtag_tdi, ir_shift[3:1]};
  end

  always_ff @(posedge jtag_tck) begin
    if (tck_rst)
      ir_shift <= '0;
    else
      ir_shift <= ir_shift_next;
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // BIST status
  logic bist_ack_sync;
  logic bist_done_sync;
  logic status_done;
  logic status_pass;

  tvp_sync #(.WIDTH(2)) u_status_sync (
    .clock    (jtag_tck),
    .data_in  ({bist_done_core, bist_ack}),
    .data_out ({bist_done_sync, bist_ack_sync})
  );

  // The fail bits are stable while done is high, so they are taken only
  // through the synchronized done.
  logic [MACROS-1:0] status_fail;

  assign status_done = bist_done_sync && !core_in_reset_tck;
  assign status_fail = status_done ? bist_fail_core : '0;
  assign status_pass = status_done && status_fail == '0;

  // data registers
  logic               mbist_ctrl;
  logic [DR_BITS-1:0] dr_shift;
  logic [DR_BITS-1:0] dr_capture;
  logic [DR_BITS-1:0] dr_next;
  logic [5:0]         dr_length;

  always_comb begin
    case (instruction)
      IR_IDCODE: begin
        dr_length  = 6'd32;
        dr_capture = DR_BITS'(IDCODE_VALUE);
      end
      IR_TEST_MODE: begin
        dr_length  = 6'd1;
        dr_capture = DR_BITS'(test_mode);
      end
      IR_MBIST_CTRL: begin
        dr_length  = 6'd1;
        dr_capture = DR_BITS'(mbist_ctrl);
      end
      IR_MBIST_STATUS: begin
        dr_length  = 6'(DR_BITS);
        dr_capture = {status_fail, status_pass, status_done};
      end
      default: begin
        dr_length  = 6'd1;
        dr_capture = '0;
      end
    endcase
  end

  // TDI enters at the top bit of the selected register
  always_comb begin
    dr_next = dr_shift;
    if (state == CAPTURE_DR) begin
      dr_next = dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < DR_BITS; i++) begin
        if (i == int'(dr_length) - 1)
          dr_next[i] = jtag_tdi;
        else if (i < DR_BITS - 1)
          dr_next[i] = dr_shift[i + 1];
        else
          dr_next[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge jtag_tck) begin
    if (tck_rst)
      dr_shift <= '0;
    else
      dr_shift <= dr_next;
  end

  // test data out
  // TDO resets from TRST itself, like the state machine, so that it is
  // known after TRST with TCK idle.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      jtag_tdo <= 1'b0;
    else if (state_next == SHIFT_DR)
      jtag_tdo <= dr_next[0];
    else if (state_next == SHIFT_IR)
      jtag_tdo <= ir_shift_next[0];
    else
      jtag_tdo <= 1'b0;
  end

  // test mode
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      test_mode <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      test_mode <= 1'b0;
    else if (state == UPDATE_DR && instruction == IR_TEST_MODE)
      test_mode <= dr_shift[0];
  end

  // BIST request, pending until the core acknowledges it. A core reset
  // voids an acknowledge that is still in the synchronizer, but reaches
  // core_in_reset_tck only two edges after it falls, and the acknowledge
  // can pass one edge earlier. So the request counts as taken only once the
  // acknowledge has been seen at two edges in a row with the core out of
  // reset.
  logic ack_seen;
  logic request_sent;
  logic request_taken;

  always_ff @(posedge jtag_tck) begin
    if (tck_rst || core_in_reset_tck)
      ack_seen <= 1'b0;
    else
      ack_seen <= bist_ack_sync;
  end

  assign request_taken = request_sent && bist_ack_sync && ack_seen && !core_in_reset_tck;

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n)
      mbist_ctrl <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      mbist_ctrl <= 1'b0;
    else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL && dr_shift[0])
      mbist_ctrl <= 1'b1;
    else if (request_taken)
      mbist_ctrl <= 1'b0;
  end

  // A core reset drops the request and leaves MBIST_CTRL set, so the
  // request is sent again once the core is out of reset.
  always_ff @(posedge jtag_tck) begin
    if (tck_rst || core_in_reset_tck)
      request_sent <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      request_sent <= 1'b0;
    else if (request_taken)
      request_sent <= 1'b0;
    else if (mbist_ctrl && !bist_ack_sync)
      request_sent <= 1'b1;
  end

  // The copy that goes to the core is also cleared at the instant the core
  // reset falls, through the TCK domain's reset synchronizer, and held low
  // until the TCK copy of the reset has risen and fallen again. A reset
  // that comes while TCK is stopped then keeps the request from the core
  // until the TAP has seen the reset, so it is sent once, after it.
  always_ff @(posedge jtag_tck or posedge core_reset_caught_tck) begin
    if (core_reset_caught_tck)
      bist_req <= 1'b0;
    else if (tck_rst || core_in_reset_tck)
      bist_req <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      bist_req <= 1'b0;
    else if (request_taken)
      bist_req <= 1'b0;
    else if (mbist_ctrl && !bist_ack_sync)
      bist_req <= 1'b1;
  end

endmodule
