// Edge counter of the fill tile's clock-gate bench, bound into the kit's gate cell
`timescale 1ns/1ps

// A gated clock is no port of the tile, so the counter sits in the gate cell.
// The cell and its instance name are the only parts of a gate that the RTL
// and the mutation check's netlist both keep, so the gate is told by its name:
// 0 for the freeze gate, 1 + i for the filter gate of lane i.
module tvp_tile_clock_watch (
  input logic gated_clock
);

  string path;
  int gate = -1;

  function automatic bit holds(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    path = $sformatf("%m");
    if (holds(path, "u_freeze_gate"))
      gate = 0;
    for (int lane = 0; lane < tvp_pkg::LANES_PER_TILE; lane++)
      if (holds(path, $sformatf("g_lane[%0d].u_lane.u_clock_gate", lane)))
        gate = 1 + lane;
    if (gate < 0) begin
      tvp_tile_clock_tb.unknown_gates++;
      $display("ERROR: clock gate %s is neither the freeze gate nor a filter gate", path);
    end else begin
      tvp_tile_clock_tb.gates_found[gate]++;
    end
  end

  always @(posedge gated_clock)
    if (gate >= 0)
      tvp_tile_clock_tb.gate_edges[gate]++;

endmodule

bind ICGx1_ASAP7_75t_R tvp_tile_clock_watch u_clock_watch (
  .gated_clock (GCLK)
);
