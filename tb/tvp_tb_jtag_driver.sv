// JTAG driver of the top-level testbench
`timescale 1ns/1ps

module tvp_tb_jtag_driver #(
  parameter real HALF_PERIOD_NS = 10.0
) (
  input  logic tck,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  bit busy = 1'b0;

  // the TAP idles in Run-Test/Idle with TMS low
  initial begin
    tms = 1'b0;
    tdi = 1'b0;
  end

  task automatic acquire();
    while (busy)
      @(negedge tck);
    busy = 1'b1;
  endtask

  // One TCK cycle. TMS and TDI change on the falling edge. TDO is read just before the
  // rising edge, which suits a TDO launched on either edge.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(HALF_PERIOD_NS - 1.0);
    tdo_value = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int k = 0; k < cycles; k++)
      clock(1'b0, 1'b0, unused);
  endtask

  // five cycles with TMS high reach Test-Logic-Reset from any state
  task automatic to_reset_then_idle();
    logic unused;
    acquire();
    for (int k = 0; k < 5; k++)
      clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    busy = 1'b0;
  endtask

  task automatic scan_ir(input logic [3:0] code);
    logic unused;
    acquire();
    clock(1'b1, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    for (int k = 0; k < 4; k++)
      clock(k == 3, code[k], unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    busy = 1'b0;
  endtask

  // An IR scan by the long way: Capture-IR straight to Exit1-IR, a stay in Pause-IR, Exit2-IR
  // back to Shift-IR, then after the shift Pause-IR once more and Exit2-IR to Update-IR.
  // Returns what the instruction register captured.
  task automatic scan_ir_through_pause(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    acquire();
    clock(1'b1, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    for (int k = 0; k < 4; k++) begin
      clock(k == 3, code[k], bit_out);
      captured[k] = bit_out;
    end
    clock(1'b0, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    busy = 1'b0;
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, so the register is updated with what it
  // captured
  task automatic capture_update_dr();
    logic unused;
    acquire();
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    busy = 1'b0;
  endtask

  // Loads an instruction, goes to Shift-DR and keeps the driver until let_go(), so that the
  // caller can stop TCK there
  task automatic stop_in_shift_dr(input logic [3:0] code);
    logic unused;
    scan_ir(code);
    acquire();
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    @(posedge tck);
  endtask

  task automatic let_go();
    busy = 1'b0;
  endtask

  // From Run-Test/Idle into Shift-DR, shift length bits (LSB first), and stop in Pause-DR
  task automatic scan_dr_to_pause(input logic [63:0] value, input int length, output logic [63:0] captured);
    logic bit_out;
    acquire();
    captured = '0;
    clock(1'b1, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    clock(1'b0, 1'b0, bit_out);
    for (int k = 0; k < length; k++) begin
      clock(k == length - 1, value[k], bit_out);
      captured[k] = bit_out;
    end
    clock(1'b0, 1'b0, bit_out);
  endtask

  // From Pause-DR through Update-DR back to Run-Test/Idle
  task automatic update_from_pause();
    logic unused;
    clock(1'b1, 1'b0, unused);
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    busy = 1'b0;
  endtask

  task automatic scan_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
    logic unused;
    acquire();
    captured = '0;
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    for (int k = 0; k < length; k++) begin
      logic bit_out;
      clock(k == length - 1, value[k], bit_out);
      captured[k] = bit_out;
    end
    clock(1'b1, 1'b0, unused);
    clock(1'b0, 1'b0, unused);
    busy = 1'b0;
  endtask

endmodule
