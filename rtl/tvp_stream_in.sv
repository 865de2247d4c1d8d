// Input stream slave: a two-entry skid buffer with a registered ready, and the
// beat count and length check of the frame tile. Each accepted beat is tagged
// with its index and with whether it ends a good tile, ends a bad one or belongs
// to the thrown-away tail of a long tile. After a beat with tlast the slave
// takes no more beats until accept_enable has been low for at least one cycle.
module tvp_stream_in
  import tvp_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_rst_n_raw,

  input  logic [159:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  input  logic         accept_enable,

  output logic         beat_valid,
  output logic [159:0] beat_data,
  output logic [9:0]   beat_index,
  output logic         beat_last,
  output logic         beat_error,
  output logic         beat_discard,
  input  logic         beat_ready
);

  localparam logic [9:0] LAST_INDEX = 10'(BEATS - 1);

  logic ready;
  logic take;

  // The raw reset level stops a transfer on the edge at which a reset
  // arrives, before the synchronized reset reaches this register.
  assign s_axis_tready = ready && core_rst_n_raw;
  assign take = s_axis_tvalid && ready;

  // length check
  logic [9:0] count;
  logic       long_tile;
  logic       tile_closed;
  logic       in_last;
  logic       in_error;
  logic       in_discard;

  always_comb begin
    in_last = 1'b0;
    in_error = 1'b0;
    in_discard = 1'b0;
    if (long_tile) begin
      in_error = s_axis_tlast;
      in_discard = !s_axis_tlast;
    end else if (s_axis_tlast) begin
      in_last = count == LAST_INDEX;
      in_error = count != LAST_INDEX;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      count <= '0;
      long_tile <= 1'b0;
      tile_closed <= 1'b0;
    end else begin
      if (take && s_axis_tlast) begin
        count <= '0;
        long_tile <= 1'b0;
      end else if (take && !long_tile) begin
        count <= count + 10'd1;
        long_tile <= count == LAST_INDEX;
      end
      if (take && s_axis_tlast)
        tile_closed <= 1'b1;
      else if (!accept_enable)
        tile_closed <= 1'b0;
    end
  end

  // skid buffer
  logic         skid_valid;
  logic [159:0] skid_data;
  logic [9:0]   skid_index;
  logic         skid_last;
  logic         skid_error;
  logic         skid_discard;
  logic         output_free;
  logic         skid_valid_next;
  logic         tile_closed_next;

  assign output_free = !beat_valid || beat_ready;
  assign skid_valid_next = skid_valid ? !output_free : take && !output_free;
  assign tile_closed_next = (take && s_axis_tlast) || (tile_closed && accept_enable);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_index <= '0;
      beat_last <= 1'b0;
      beat_error <= 1'b0;
      beat_discard <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_index <= '0;
      skid_last <= 1'b0;
      skid_error <= 1'b0;
      skid_discard <= 1'b0;
    end else begin
      ready <= accept_enable && !tile_closed_next && !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (output_free) begin
        if (skid_valid) begin
          beat_valid <= 1'b1;
          beat_data <= skid_data;
          beat_index <= skid_index;
          beat_last <= skid_last;
          beat_error <= skid_error;
          beat_discard <= skid_discard;
        end else begin
          beat_valid <= take;
          beat_data <= s_axis_tdata;
          beat_index <= count;
          beat_last <= in_last;
          beat_error <= in_error;
          beat_discard <= in_discard;
        end
      end else if (take) begin
        skid_data <= s_axis_tdata;
        skid_index <= count;
        skid_last <= in_last;
        skid_error <= in_error;
        skid_discard <= in_discard;
      end
    end
  end

endmodule
