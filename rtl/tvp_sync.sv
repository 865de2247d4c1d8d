// Two-flop synchronizer, one chain per bit, without reset
module tvp_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // The stages have no reset, so the first stage is fed by the foreign
  // signal alone and feeds only the second. The output settles two edges
  // after the clock starts, well inside the minimum reset time.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clock) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule
