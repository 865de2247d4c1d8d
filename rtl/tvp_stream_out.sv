// Output transport, vertical fallback and AXI4-Stream master
//
// Every lane's smoothing result travels from its tile to the south band
// through the same number of registers, together with its tile's out_valid.
// At the band a lane without a valid result takes the nearest valid lane of
// its column, and the column enters the skid storage behind the output
// register. The stall freezes the tiles, so the skid only covers the results
// that are already past them when the stall arrives, and a beat is never
// dropped whatever the pattern of tready.
module tvp_stream_out
  import tvp_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_rst,
  input  logic                           core_rst_n_raw,
  input  logic                           scan_en,

  // tile outputs, lane k is row k
  input  logic [ROWS*OUT_VEC_BITS-1:0]   out_vec,
  input  logic [TILES-1:0]               out_valid,
  input  logic                           cancel,
  output logic                           stall,

  // AXI4-Stream master
  output logic [ROWS*OUT_LANE_BITS-1:0]  m_axis_tdata,
  output logic                           m_axis_tvalid,
  output logic                           m_axis_tlast,
  input  logic                           m_axis_tready
);

  localparam int TRANSPORT_STAGES = 3;

  // Skid sizing. The stall register is loaded at edge X once STALL_LEVEL
  // beats are held. The sequencer pauses the slot of that cycle and sends
  // seq_stall through BANK_READ_LATENCY - 1 registers and our tile input
  // stage, so the tiles sample it at X + BANK_READ_LATENCY + 2 and freeze
  // from the next edge on. A result that a tile loads up to that sampling
  // edge still comes through the transport, the select register and the
  // store, the last one at X + ROUND_TRIP. So at most STALL_LEVEL +
  // ROUND_TRIP beats are held, one of them in the output register, and we
  // add one entry of margin (a round trip of 10 and 12 entries today).
  localparam int ROUND_TRIP = BANK_READ_LATENCY + 2 + TRANSPORT_STAGES + 2;
  localparam int STALL_LEVEL = 2;
  localparam int SKID_MARGIN = 1;
  localparam int SKID_DEPTH = STALL_LEVEL + ROUND_TRIP + SKID_MARGIN - 1;
  localparam int HELD_BITS = $clog2(SKID_DEPTH + 2);

  // Transport
  logic [OUT_VEC_BITS-1:0] transport [ROWS][TRANSPORT_STAGES];
  logic [TILES-1:0] transport_valid [TRANSPORT_STAGES];

  for (genvar k = 0; k < ROWS; k++) begin : g_transport
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        for (int i = 0; i < TRANSPORT_STAGES; i++) begin
          transport[k][i] <= '0;
        end
      end else begin
        transport[k][0] <= out_vec[k*OUT_VEC_BITS +: OUT_VEC_BITS];
        for (int i = 1; i < TRANSPORT_STAGES; i++) begin
          transport[k][i] <= transport[k][i-1];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || cancel) begin
      for (int i = 0; i < TRANSPORT_STAGES; i++) begin
        transport_valid[i] <= '0;
      end
    end else begin
      transport_valid[0] <= out_valid;
      for (int i = 1; i < TRANSPORT_STAGES; i++) begin
        transport_valid[i] <= transport_valid[i-1];
      end
    end
  end

  // Columns of a tile, 255 first. Every tile gives all 256 results, and a
  // BIST run cancels a tile in progress.
  logic       column_valid;
  logic [7:0] column_count;

  assign column_valid = &transport_valid[TRANSPORT_STAGES-1];

  always_ff @(posedge core_clk) begin
    if (core_rst || cancel) begin
      column_count <= '0;
    end else if (column_valid) begin
      column_count <= column_count + 1'b1;
    end
  end

  // Nearest valid lane, the lower one on a tie
  logic [ROWS-1:0] lane_valid;
  logic [ROWS-1:0] select_next [ROWS];

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      lane_valid[k] = transport[k][TRANSPORT_STAGES-1][OUT_VEC_BITS-1];
    end
  end

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      logic found;
      found = 1'b0;
      select_next[k] = '0;
      for (int distance = 0; distance < ROWS; distance++) begin
        if (k - distance >= 0) begin
          select_next[k][k-distance] = lane_valid[k-distance] & ~found;
          found = found | lane_valid[k-distance];
        end
        if ((distance > 0) && (k + distance < ROWS)) begin
          select_next[k][k+distance] = lane_valid[k+distance] & ~found;
          found = found | lane_valid[k+distance];
        end
      end
    end
  end

  // Select register
  logic [ROWS-1:0] select [ROWS];
  logic [OUT_LANE_BITS-1:0] candidate [ROWS];
  logic select_beat;
  logic select_last;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      for (int k = 0; k < ROWS; k++) begin
        select[k] <= '0;
        candidate[k] <= '0;
      end
    end else begin
      for (int k = 0; k < ROWS; k++) begin
        select[k] <= select_next[k];
        candidate[k] <= transport[k][TRANSPORT_STAGES-1][OUT_LANE_BITS-1:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || cancel) begin
      select_beat <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_beat <= column_valid;
      select_last <= column_valid & (column_count == 8'(COLUMNS - 1));
    end
  end

  // Fallback mux, zero when the column has no valid lane
  logic [ROWS*OUT_LANE_BITS-1:0] column_data;

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      logic [OUT_LANE_BITS-1:0] lane;
      lane = '0;
      for (int j = 0; j < ROWS; j++) begin
        lane = lane | (candidate[j] & {OUT_LANE_BITS{select[k][j]}});
      end
      column_data[k*OUT_LANE_BITS +: OUT_LANE_BITS] = lane;
    end
  end

  // Skid control
  logic out_full;
  logic out_free;
  logic skid_empty;
  logic push;
  logic pop;
  logic bypass;
  logic [SKID_DEPTH-1:0] write_select;
  logic [SKID_DEPTH-1:0] read_select;
  logic [HELD_BITS-1:0] skid_count;
  logic [HELD_BITS-1:0] skid_count_next;
  logic out_full_next;
  logic [HELD_BITS-1:0] held_next;

  assign out_free = ~out_full | (m_axis_tready & core_rst_n_raw);
  assign skid_empty = (skid_count == '0);
  assign pop = out_free & ~skid_empty;
  assign bypass = out_free & skid_empty & select_beat;
  assign push = select_beat & ~bypass;

  always_comb begin
    skid_count_next = skid_count;
    if (push && !pop) begin
      skid_count_next = skid_count + 1'b1;
    end
    if (pop && !push) begin
      skid_count_next = skid_count - 1'b1;
    end
    out_full_next = out_free ? (pop | bypass) : out_full;
    held_next = skid_count_next + HELD_BITS'(out_full_next);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || cancel) begin
      write_select <= SKID_DEPTH'(1);
      read_select <= SKID_DEPTH'(1);
      skid_count <= '0;
      out_full <= 1'b0;
      stall <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[SKID_DEPTH-2:0], write_select[SKID_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[SKID_DEPTH-2:0], read_select[SKID_DEPTH-1]};
      end
      skid_count <= skid_count_next;
      out_full <= out_full_next;
      stall <= (held_next >= HELD_BITS'(STALL_LEVEL));
    end
  end

  // Skid storage, one slice a lane. Each entry and the output register sit
  // behind a clock gate instead of a load mux, which saves a mux on every
  // one of the storage bits, and the reset is applied once at the shared
  // data input.
  logic [SKID_DEPTH-1:0] skid_last;
  logic [SKID_DEPTH-1:0] entry_load;
  logic out_load;

  always_comb begin
    for (int e = 0; e < SKID_DEPTH; e++) begin
      entry_load[e] = core_rst | (push & write_select[e]);
    end
  end

  assign out_load = core_rst | pop | bypass;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      skid_last <= '0;
      m_axis_tlast <= 1'b0;
    end else begin
      for (int e = 0; e < SKID_DEPTH; e++) begin
        if (push && write_select[e]) begin
          skid_last[e] <= select_last;
        end
      end
      if (pop) begin
        m_axis_tlast <= |(skid_last & read_select);
      end else if (bypass) begin
        m_axis_tlast <= select_last;
      end
    end
  end

  for (genvar k = 0; k < ROWS; k++) begin : g_skid
    logic [OUT_LANE_BITS-1:0] entry [SKID_DEPTH];
    logic [OUT_LANE_BITS-1:0] head;
    logic [OUT_LANE_BITS-1:0] entry_in;
    logic [OUT_LANE_BITS-1:0] lane_in;
    logic [OUT_LANE_BITS-1:0] lane_out;
    logic                     out_clock;

    assign entry_in = core_rst ? '0 : column_data[k*OUT_LANE_BITS +: OUT_LANE_BITS];
    assign lane_in = core_rst ? '0
                   : pop ? head
                   : column_data[k*OUT_LANE_BITS +: OUT_LANE_BITS];

    // oldest entry, by the one-hot read select
    always_comb begin
      head = '0;
      for (int e = 0; e < SKID_DEPTH; e++) begin
        head = head | (entry[e] & {OUT_LANE_BITS{read_select[e]}});
      end
    end

    for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_entry
      logic entry_clock;
      logic [OUT_LANE_BITS-1:0] word;

      tvp_clock_gate u_clock_gate (
        .clock       (core_clk),
        .enable      (entry_load[e]),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word <= entry_in;
      end

      assign entry[e] = word;
    end

    tvp_clock_gate u_out_clock_gate (
      .clock       (core_clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clock (out_clock)
    );

    always_ff @(posedge out_clock) begin
      lane_out <= lane_in;
    end

    assign m_axis_tdata[k*OUT_LANE_BITS +: OUT_LANE_BITS] = lane_out;
  end

  // The raw reset level gates valid, so no beat leaves on the reset edge
  assign m_axis_tvalid = out_full & core_rst_n_raw;

  // The sizing above must hold
  skid_overflow: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
                                  !(push && !pop && (skid_count == HELD_BITS'(SKID_DEPTH))));

  // The tiles run in step, so their results arrive together
  tiles_agree: assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
                                (out_valid == '0) || (out_valid == '1));

endmodule
