// Output transport, vertical fallback and AXI4-Stream master
//
// Every lane's smoothing result travels from its tile to the south band
// through the same number of registers, together with its tile's out_valid.
// At the band a first stage registers, for every lane, the nearest valid lane
// of its column, and a second stage selects it, so that no single cycle
// carries a result across all 16 lanes. The column then enters the skid
// storage or one of the two output entries. The output entries alternate
// (ping-pong) and are refilled one cycle after they empty, from registered
// state only, so m_axis_tready loads just the few registers that track them.
// The stall freezes the tiles, so the skid only covers the results that are
// already past them when the stall arrives, and a beat is never dropped
// whatever the pattern of tready. Only a core reset ends a tile here, and
// busy tells a BIST run to wait until a tile under way has left whole.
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
  output logic                           stall,
  output logic                           busy,

  // AXI4-Stream master
  output logic [ROWS*OUT_LANE_BITS-1:0]  m_axis_tdata,
  output logic                           m_axis_tvalid,
  output logic                           m_axis_tlast,
  input  logic                           m_axis_tready
);

  localparam int TRANSPORT_STAGES = 3;
  localparam int LANE_GROUPS = TILES;
  localparam int GROUP_LANES = ROWS / LANE_GROUPS;
  localparam int INDEX_BITS = $clog2(ROWS);

  // Skid sizing. The stall register loaded at edge X decides whether the
  // tiles give a result that reaches the store at X + ROUND_TRIP + 1: the
  // sequencer pauses the slot of that cycle and sends seq_stall through
  // BANK_READ_LATENCY - 1 registers and our tile input stage, so the tiles
  // sample it at X + BANK_READ_LATENCY + 2, and a result that a tile loads
  // at that edge still comes through the transport, the lane register, the
  // select register and the store. So the stores of the next ROUND_TRIP
  // edges are already decided, and at most as many as the stall was low in
  // the last ROUND_TRIP cycles. We count those open cycles and raise the
  // stall once the beats held, arriving and still open reach STALL_LEVEL,
  // which bounds the beats ever held to STALL_LEVEL.
  //
  // With tready high, two beats are held and a round trip is open, so the
  // level is the round trip plus three. After a long stall, the stall falls
  // as soon as one beat leaves, and the STALL_LEVEL - 1 beats still held
  // last through the round trip until the restarted pass arrives, so the
  // output has no gap and a stall costs exactly its own length. Two of the
  // held beats sit in the output entries and the skid holds the rest, plus
  // one entry of margin: a round trip of 11 gives 13 entries.
  localparam int ROUND_TRIP = BANK_READ_LATENCY + 2 + TRANSPORT_STAGES + 3;
  localparam int STALL_LEVEL = ROUND_TRIP + 3;
  localparam int SKID_MARGIN = 1;
  localparam int SKID_DEPTH = STALL_LEVEL - 2 + SKID_MARGIN;
  localparam int HELD_BITS = $clog2(STALL_LEVEL + ROUND_TRIP + 1);

  // Reset leaves. core_rst comes from a branch of the top's reset tree, one
  // stage ahead of the other units' resets, and we retime one leaf for each
  // group of lanes and one for the control.
  logic                   control_rst;
  logic [LANE_GROUPS-1:0] lane_rst;

  always_ff @(posedge core_clk) begin
    control_rst <= core_rst;
    lane_rst <= {LANE_GROUPS{core_rst}};
  end

  // Transport
  logic [OUT_VEC_BITS-1:0] transport [ROWS][TRANSPORT_STAGES];
  logic [TILES-1:0] transport_valid [TRANSPORT_STAGES];

  for (genvar k = 0; k < ROWS; k++) begin : g_transport
    always_ff @(posedge core_clk) begin
      if (lane_rst[k / GROUP_LANES]) begin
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
    if (control_rst) begin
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

  // Columns of a tile, 255 first. Every tile gives all 256 results.
  logic       column_valid;
  logic [7:0] column_count;

  assign column_valid = &transport_valid[TRANSPORT_STAGES-1];

  always_ff @(posedge core_clk) begin
    if (control_rst) begin
      column_count <= '0;
    end else if (column_valid) begin
      column_count <= column_count + 1'b1;
    end
  end

  // Nearest valid lane, the lower one on a tie
  logic [ROWS-1:0]       lane_valid;
  logic [INDEX_BITS-1:0] nearest_next [ROWS];
  logic [ROWS-1:0]       found_next;

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      lane_valid[k] = transport[k][TRANSPORT_STAGES-1][OUT_VEC_BITS-1];
    end
  end

  always_comb begin
    for (int k = 0; k < ROWS; k++) begin
      logic                  found;
      logic [INDEX_BITS-1:0] nearest_lane;
      found = 1'b0;
      nearest_lane = '0;
      for (int distance = 0; distance < ROWS; distance++) begin
        if ((k - distance >= 0) && lane_valid[k-distance] && !found) begin
          found = 1'b1;
          nearest_lane = INDEX_BITS'(k - distance);
        end
        if ((distance > 0) && (k + distance < ROWS) && lane_valid[k+distance] && !found) begin
          found = 1'b1;
          nearest_lane = INDEX_BITS'(k + distance);
        end
      end
      found_next[k] = found;
      nearest_next[k] = nearest_lane;
    end
  end

  // Lane register: nearest lane, none flag and the lane's own result
  logic [INDEX_BITS-1:0]    nearest [ROWS];
  logic                     none [ROWS];
  logic [OUT_LANE_BITS-1:0] candidate [ROWS];
  logic                     lane_beat;
  logic                     lane_last;

  for (genvar k = 0; k < ROWS; k++) begin : g_lane
    always_ff @(posedge core_clk) begin
      if (lane_rst[k / GROUP_LANES]) begin
        nearest[k] <= '0;
        none[k] <= 1'b1;
        candidate[k] <= '0;
      end else begin
        nearest[k] <= nearest_next[k];
        none[k] <= ~found_next[k];
        candidate[k] <= transport[k][TRANSPORT_STAGES-1][OUT_LANE_BITS-1:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (control_rst) begin
      lane_beat <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      lane_beat <= column_valid;
      lane_last <= column_valid & (column_count == 8'(COLUMNS - 1));
    end
  end

  // Select register, zero when the column has no valid lane
  logic [OUT_LANE_BITS-1:0] column_data [ROWS];
  logic                     column_beat;
  logic                     column_last;

  for (genvar k = 0; k < ROWS; k++) begin : g_select
    always_ff @(posedge core_clk) begin
      if (lane_rst[k / GROUP_LANES]) begin
        column_data[k] <= '0;
      end else if (none[k]) begin
        column_data[k] <= '0;
      end else begin
        column_data[k] <= candidate[nearest[k]];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (control_rst) begin
      column_beat <= 1'b0;
      column_last <= 1'b0;
    end else begin
      column_beat <= lane_beat;
      column_last <= lane_last;
    end
  end

  // Output entries. The entry at send_side is offered, and the entry at
  // fill_side takes the next beat once it is empty. A beat that is sent
  // empties its entry at that edge, and the entry is refilled at the next
  // edge at the earliest, because the refill looks at the registered full
  // flags only. offered is entry_full[send_side] kept in a register of its
  // own, and every half lane has its own copy of send_side for its data
  // select, so the port's tvalid and tdata leave registers through at most
  // a 2:1 select, and tready reaches only these few registers. A copy drives
  // 14 selects, because a larger load misses the output delay.
  logic [1:0]             entry_full;
  logic                   send_side;
  logic                   fill_side;
  logic                   offered;
  logic [2*ROWS-1:0]      data_side;
  logic                   send;
  logic [1:0]             full_next;
  logic                   side_next;

  // Skid control
  logic skid_empty;
  logic refill;
  logic push;
  logic pop;
  logic bypass;
  logic [SKID_DEPTH-1:0] write_select;
  logic [SKID_DEPTH-1:0] read_select;
  logic [HELD_BITS-1:0] skid_count;
  logic [HELD_BITS-1:0] skid_count_next;
  logic [HELD_BITS-1:0] held_bound;
  logic [ROUND_TRIP-1:0] stall_line;
  logic [HELD_BITS-1:0] open_count;
  logic                 stall_next;

  assign send = offered & m_axis_tready & core_rst_n_raw;
  assign skid_empty = (skid_count == '0);
  assign refill = ~entry_full[fill_side] & (~skid_empty | column_beat);
  assign pop = refill & ~skid_empty;
  assign bypass = refill & skid_empty;
  assign push = column_beat & ~bypass;

  always_comb begin
    skid_count_next = skid_count;
    if (push && !pop) begin
      skid_count_next = skid_count + 1'b1;
    end
    if (pop && !push) begin
      skid_count_next = skid_count - 1'b1;
    end
    held_bound = skid_count + HELD_BITS'(entry_full[0]) + HELD_BITS'(entry_full[1])
               + HELD_BITS'(column_beat);
    stall_next = (held_bound + open_count >= HELD_BITS'(STALL_LEVEL));
  end

  always_comb begin
    full_next = entry_full;
    if (send) begin
      full_next[send_side] = 1'b0;
    end
    if (refill) begin
      full_next[fill_side] = 1'b1;
    end
    side_next = send_side ^ send;
  end

  always_ff @(posedge core_clk) begin
    if (control_rst) begin
      entry_full <= '0;
      send_side <= 1'b0;
      offered <= 1'b0;
      data_side <= '0;
    end else begin
      entry_full <= full_next;
      send_side <= side_next;
      offered <= full_next[side_next];
      data_side <= {(2*ROWS){side_next}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (control_rst) begin
      fill_side <= 1'b0;
      write_select <= SKID_DEPTH'(1);
      read_select <= SKID_DEPTH'(1);
      skid_count <= '0;
      stall <= 1'b0;
      stall_line <= '1;
      open_count <= '0;
    end else begin
      if (refill) begin
        fill_side <= ~fill_side;
      end
      if (push) begin
        write_select <= {write_select[SKID_DEPTH-2:0], write_select[SKID_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[SKID_DEPTH-2:0], read_select[SKID_DEPTH-1]};
      end
      skid_count <= skid_count_next;
      stall <= stall_next;
      stall_line <= {stall_line[ROUND_TRIP-2:0], stall_next};
      open_count <= open_count + HELD_BITS'(!stall_next) - HELD_BITS'(!stall_line[ROUND_TRIP-1]);
    end
  end

  // Skid storage and output entries, one slice a lane. Each register sits
  // behind a clock gate instead of a load mux, which saves a mux on every one
  // of the storage bits, and the reset is applied once at the shared data
  // inputs.
  logic [SKID_DEPTH-1:0] skid_last;
  logic [SKID_DEPTH-1:0] entry_load;
  logic [1:0]            out_load;
  logic [1:0]            out_last;

  always_comb begin
    for (int e = 0; e < SKID_DEPTH; e++) begin
      entry_load[e] = push & write_select[e];
    end
    for (int side = 0; side < 2; side++) begin
      out_load[side] = refill & (fill_side == side[0]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (control_rst) begin
      skid_last <= '0;
      out_last <= '0;
    end else begin
      for (int e = 0; e < SKID_DEPTH; e++) begin
        if (entry_load[e]) begin
          skid_last[e] <= column_last;
        end
      end
      for (int side = 0; side < 2; side++) begin
        if (out_load[side]) begin
          out_last[side] <= skid_empty ? column_last : |(skid_last & read_select);
        end
      end
    end
  end

  assign m_axis_tlast = out_last[send_side];

  // A tile is under way from its first result in the transport until its
  // last beat is sent.
  logic transport_busy;

  always_comb begin
    transport_busy = 1'b0;
    for (int i = 0; i < TRANSPORT_STAGES; i++) begin
      transport_busy = transport_busy | (|transport_valid[i]);
    end
  end

  assign busy = transport_busy
              | (column_count != '0)
              | lane_beat
              | column_beat
              | ~skid_empty
              | (|entry_full);

  for (genvar k = 0; k < ROWS; k++) begin : g_skid
    logic [OUT_LANE_BITS-1:0] entry [SKID_DEPTH];
    logic [OUT_LANE_BITS-1:0] head;
    logic [OUT_LANE_BITS-1:0] entry_in;
    logic [OUT_LANE_BITS-1:0] lane_in;
    logic [OUT_LANE_BITS-1:0] lane_out [2];
    logic                     rst;

    assign rst = lane_rst[k / GROUP_LANES];
    assign entry_in = rst ? '0 : column_data[k];
    assign lane_in = rst ? '0
                   : skid_empty ? column_data[k]
                   : head;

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
        .enable      (rst | entry_load[e]),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        word <= entry_in;
      end

      assign entry[e] = word;
    end

    for (genvar side = 0; side < 2; side++) begin : g_out
      logic out_clock;
      logic [OUT_LANE_BITS-1:0] word;

      tvp_clock_gate u_out_clock_gate (
        .clock       (core_clk),
        .enable      (rst | out_load[side]),
        .test_enable (scan_en),
        .gated_clock (out_clock)
      );

      always_ff @(posedge out_clock) begin
        word <= lane_in;
      end

      assign lane_out[side] = word;
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      localparam int LOW = k * OUT_LANE_BITS + half * (OUT_LANE_BITS / 2);
      localparam int WIDTH = (half == 0) ? OUT_LANE_BITS / 2 : OUT_LANE_BITS - OUT_LANE_BITS / 2;
      localparam int FIRST = half * (OUT_LANE_BITS / 2);

      assign m_axis_tdata[LOW +: WIDTH] = data_side[2*k+half] ? lane_out[1][FIRST +: WIDTH]
                                                               : lane_out[0][FIRST +: WIDTH];
    end
  end

  // The raw reset level gates valid, so no beat leaves on the reset edge
  assign m_axis_tvalid = offered & core_rst_n_raw;

  // The sizing above must hold. The checks wait for the raw reset, because
  // from a random start the reset tree holds no reset for its first edges.
  held_limit: assert property (@(posedge core_clk) disable iff (!core_rst_n_raw || control_rst !== 1'b0)
                               held_bound <= HELD_BITS'(STALL_LEVEL));

  skid_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n_raw || control_rst !== 1'b0)
                                  !(push && !pop && (skid_count == HELD_BITS'(SKID_DEPTH))));

  // The tiles run in step, so their results arrive together
  tiles_agree: assert property (@(posedge core_clk) disable iff (!core_rst_n_raw || control_rst !== 1'b0)
                                (out_valid == '0) || (out_valid == '1));

endmodule
