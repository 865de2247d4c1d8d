// Reset synchronizer: asynchronous assertion, release after two edges
module tvp_reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset
);

  // Active-low chain on asynchronously cleared flip-flops. A one walks in
  // after the raw reset rises, so the output releases on the second edge.
  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // In test mode the raw reset goes straight through, so scan controls it
  assign reset = test_mode ? ~reset_n_in : ~stage2_n;

endmodule
