// Tahoma-TVP top level
//
// The south band holds the input stream, the projection, the sequencer, the
// output stream and the control units. The scatter bus and the bank controls
// run up the spine to each tile's four banks, and every tile port meets a
// register on this side: the bank strip, the write-back register in the
// bank, a spine register or a tile input stage.
module tahoma_tvp
  import tvp_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          fabric_clk,
  input  logic                          fabric_rst_n,
  input  logic                          jtag_tck,
  input  logic                          jtag_trst_n,

  // input stream
  input  logic [4*RECORD_BITS-1:0]      s_axis_tdata,
  input  logic                          s_axis_tvalid,
  input  logic                          s_axis_tlast,
  output logic                          s_axis_tready,

  // output stream
  output logic [ROWS*OUT_LANE_BITS-1:0] m_axis_tdata,
  output logic                          m_axis_tvalid,
  output logic                          m_axis_tlast,
  input  logic                          m_axis_tready,

  // AHB-Lite slave
  input  logic                          ahb_hsel,
  input  logic [7:0]                    ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [2:0]                    ahb_hburst,
  input  logic [3:0]                    ahb_hprot,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic [31:0]                   ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,

  // test access port
  input  logic                          jtag_tms,
  input  logic                          jtag_tdi,
  output logic                          jtag_tdo,

  // scan
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS_TOP-1:0]    scan_in,
  output logic [SCAN_CHAINS_TOP-1:0]    scan_out
);

  localparam int L = LANES_PER_TILE;
  localparam int SLOTS = 4;
  localparam int GROUP = 2 * L;

  // Resets
  logic test_mode;
  logic core_reset_released;
  logic core_rst;
  logic fabric_rst;
  logic tck_rst;
  logic core_in_reset_fabric;
  logic core_in_reset_tck;
  logic fabric_in_reset_core;
  logic tap_in_reset_core;

  tvp_reset_sync u_core_reset_sync (
    .clock      (core_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset_released)
  );

  // Core reset tree. The synchronized reset is retimed into a root register,
  // one branch for each tile group and one for the south band, and then one
  // leaf for each unit or group of registers, so that no reset register
  // drives both a wire across the die and a large load. Every register is
  // reset from a leaf (the output stream and the scatter bus make their own
  // leaves from the band's branch), so the whole core leaves reset in the
  // same cycle, two cycles after the root.
  logic              band_rst;
  logic [TILES-1:0]  group_rst;
  logic              project_rst;
  logic              sequencer_rst;
  logic              control_rst;

  always_ff @(posedge core_clk) begin
    core_rst <= core_reset_released;
  end

  always_ff @(posedge core_clk) begin
    band_rst <= core_rst;
    group_rst <= {TILES{core_rst}};
  end

  always_ff @(posedge core_clk) begin
    project_rst <= band_rst;
    sequencer_rst <= band_rst;
    control_rst <= band_rst;
  end

  tvp_reset_sync u_fabric_reset_sync (
    .clock      (fabric_clk),
    .reset_n_in (fabric_rst_n),
    .test_mode  (test_mode),
    .reset      (fabric_rst)
  );

  tvp_reset_sync u_tck_reset_sync (
    .clock      (jtag_tck),
    .reset_n_in (jtag_trst_n),
    .test_mode  (test_mode),
    .reset      (tck_rst)
  );

  // The core reset in the fabric and TCK domains. The reset synchronizer
  // catches a core reset even while that clock is stopped, but its output
  // rises at the instant core_rst_n falls, so it passes through a second
  // synchronizer, and every register of the domain sees the reset change at
  // the same edge of its own clock.
  logic core_reset_caught_fabric;
  logic core_reset_caught_tck;

  tvp_reset_sync u_core_reset_to_fabric (
    .clock      (fabric_clk),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset_caught_fabric)
  );

  tvp_sync u_core_reset_fabric_sync (
    .clock    (fabric_clk),
    .data_in  (core_reset_caught_fabric),
    .data_out (core_in_reset_fabric)
  );

  tvp_reset_sync u_core_reset_to_tck (
    .clock      (jtag_tck),
    .reset_n_in (core_rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset_caught_tck)
  );

  tvp_sync u_core_reset_tck_sync (
    .clock    (jtag_tck),
    .data_in  (core_reset_caught_tck),
    .data_out (core_in_reset_tck)
  );

  // The fabric reset and TRST reach the core's ends of their handshakes
  // the same way, through a copy on core_clk.
  logic fabric_reset_caught_core;
  logic trst_caught_core;

  tvp_reset_sync u_fabric_reset_to_core (
    .clock      (core_clk),
    .reset_n_in (fabric_rst_n),
    .test_mode  (test_mode),
    .reset      (fabric_reset_caught_core)
  );

  tvp_sync u_fabric_reset_core_sync (
    .clock    (core_clk),
    .data_in  (fabric_reset_caught_core),
    .data_out (fabric_in_reset_core)
  );

  tvp_reset_sync u_trst_to_core (
    .clock      (core_clk),
    .reset_n_in (jtag_trst_n),
    .test_mode  (test_mode),
    .reset      (trst_caught_core)
  );

  tvp_sync u_trst_core_sync (
    .clock    (core_clk),
    .data_in  (trst_caught_core),
    .data_out (tap_in_reset_core)
  );

  // Input stream. A BIST request stops the input at once and holds the
  // slave in reset until the run ends, so the beats in its buffer are not
  // projected, and the rest of an abandoned tile is counted from beat 0 and
  // ends as a short tile. Ready is masked from the request's first cycle,
  // because the slave's registered ready falls only at the next edge, and
  // the reset keeps the slave from taking a beat at that edge.
  logic                    stream_rst;
  logic                    stream_ready;
  logic                    bist_stop;
  logic                    bist_busy;
  logic                    accept_enable;
  logic                    beat_valid;
  logic [4*RECORD_BITS-1:0] beat_data;
  logic [9:0]              beat_index;
  logic                    beat_last;
  logic                    beat_error;
  logic                    beat_discard;
  logic                    beat_ready;

  assign stream_rst = control_rst | bist_stop;
  assign s_axis_tready = stream_ready & ~bist_stop;

  tvp_stream_in u_stream_in (
    .core_clk       (core_clk),
    .core_rst       (stream_rst),
    .core_rst_n_raw (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (stream_ready),
    .accept_enable  (accept_enable),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_index     (beat_index),
    .beat_last      (beat_last),
    .beat_error     (beat_error),
    .beat_discard   (beat_discard),
    .beat_ready     (beat_ready)
  );

  // Projection
  logic [7:0]                      phase_next;
  logic [SLOTS-1:0]                issue_valid;
  logic [SLOTS*5-1:0]              issue_macro;
  logic [SLOTS*WORD_ADDR_BITS-1:0] issue_addr;
  logic [SLOTS*36-1:0]             issue_data;
  logic                            issue_tile_end;
  logic                            issue_tile_error;
  logic [31:0]                     dropped_count;

  tvp_project u_project (
    .core_clk         (core_clk),
    .core_rst         (project_rst),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_index       (beat_index),
    .beat_last        (beat_last),
    .beat_error       (beat_error),
    .beat_discard     (beat_discard),
    .beat_ready       (beat_ready),
    .phase            (phase_next),
    .issue_valid      (issue_valid),
    .issue_macro      (issue_macro),
    .issue_addr       (issue_addr),
    .issue_data       (issue_data),
    .issue_tile_end   (issue_tile_end),
    .issue_tile_error (issue_tile_error),
    .dropped_count    (dropped_count)
  );

  // Scatter bus
  logic [TILES*SLOTS-1:0]                tap_valid;
  logic [TILES*SLOTS*5-1:0]              tap_macro;
  logic [TILES*SLOTS*WORD_ADDR_BITS-1:0] tap_addr;
  logic [TILES*SLOTS*36-1:0]             tap_data;
  logic [TILES-1:0]                      tap_tile_end;
  logic [TILES-1:0]                      tap_tile_error;

  tvp_scatter_bus u_scatter_bus (
    .core_clk         (core_clk),
    .core_rst         (band_rst),
    .issue_valid      (issue_valid),
    .issue_macro      (issue_macro),
    .issue_addr       (issue_addr),
    .issue_data       (issue_data),
    .issue_tile_end   (issue_tile_end),
    .issue_tile_error (issue_tile_error),
    .tap_valid        (tap_valid),
    .tap_macro        (tap_macro),
    .tap_addr         (tap_addr),
    .tap_data         (tap_data),
    .tap_tile_end     (tap_tile_end),
    .tap_tile_error   (tap_tile_error)
  );

  // Sequencer
  logic        cfg_offer;
  logic        cfg_start;
  logic [7:0]  cfg_phase;
  logic [4:0]  cfg_threshold;
  logic [3:0]  cfg_decay;
  logic [63:0] cfg_luma_weight;
  logic [63:0] cfg_depth_weight;
  logic        cfg_take;
  logic [4:0]  tile_threshold;
  logic [3:0]  tile_decay;
  logic [63:0] tile_luma_weight;
  logic [63:0] tile_depth_weight;
  logic        input_accept;
  logic        input_end;
  logic        read_valid;
  logic [7:0]  read_column;
  logic        write_valid;
  logic        write_both;
  logic        write_clear;
  logic [7:0]  write_column;
  logic        seq_valid;
  logic        seq_pass;
  logic        seq_first;
  logic        seq_flush;
  logic [7:0]  seq_column;
  logic        seq_stall;
  logic        stall;
  logic        pass_busy;
  logic        stat_running;
  logic [15:0] stat_tile_count;
  logic [15:0] stat_error_count;

  assign input_accept = s_axis_tvalid & s_axis_tready;
  assign input_end = input_accept & s_axis_tlast;

  tvp_fill_seq u_fill_seq (
    .core_clk          (core_clk),
    .core_rst          (sequencer_rst),
    .cfg_offer         (cfg_offer),
    .cfg_start         (cfg_start),
    .cfg_phase         (cfg_phase),
    .cfg_threshold     (cfg_threshold),
    .cfg_decay         (cfg_decay),
    .cfg_luma_weight   (cfg_luma_weight),
    .cfg_depth_weight  (cfg_depth_weight),
    .cfg_take          (cfg_take),
    .phase_next        (phase_next),
    .tile_threshold    (tile_threshold),
    .tile_decay        (tile_decay),
    .tile_luma_weight  (tile_luma_weight),
    .tile_depth_weight (tile_depth_weight),
    .accept_enable     (accept_enable),
    .input_accept      (input_accept),
    .input_end         (input_end),
    .tile_end          (tap_tile_end[0]),
    .tile_error        (tap_tile_error[0]),
    .read_valid        (read_valid),
    .read_column       (read_column),
    .write_valid       (write_valid),
    .write_both        (write_both),
    .write_clear       (write_clear),
    .write_column      (write_column),
    .seq_valid         (seq_valid),
    .seq_pass          (seq_pass),
    .seq_first         (seq_first),
    .seq_flush         (seq_flush),
    .seq_column        (seq_column),
    .seq_stall         (seq_stall),
    .stall             (stall),
    .bist_stop         (bist_stop),
    .bist_busy         (bist_busy),
    .pass_busy         (pass_busy),
    .stat_running      (stat_running),
    .stat_tile_count   (stat_tile_count),
    .stat_error_count  (stat_error_count)
  );

  // Memory BIST. A run waits while a tile is on its way to the output,
  // from the wait before its right-to-left pass until its last beat is sent.
  logic                      stream_busy;
  logic                      output_busy;

  always_ff @(posedge core_clk) begin
    if (control_rst) begin
      output_busy <= 1'b0;
    end else begin
      output_busy <= pass_busy | stream_busy;
    end
  end

  logic                      bist_req;
  logic                      bist_ack;
  logic                      bist_done;
  logic [MACROS-1:0]         bist_fail;
  logic                      bist_active;
  logic                      bist_read;
  logic [WORD_ADDR_BITS-1:0] bist_read_addr;
  logic                      bist_write;
  logic [WORD_ADDR_BITS-1:0] bist_write_addr;
  logic                      bist_data;
  logic                      bist_expect;
  logic                      bist_clear;
  logic [MACROS-1:0]         bank_fail;

  tvp_mbist u_mbist (
    .core_clk          (core_clk),
    .core_rst          (control_rst),
    .tap_in_reset_core (tap_in_reset_core),
    .bist_req          (bist_req),
    .bist_ack          (bist_ack),
    .bist_stop         (bist_stop),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_active       (bist_active),
    .bist_read         (bist_read),
    .bist_read_addr    (bist_read_addr),
    .bist_write        (bist_write),
    .bist_write_addr   (bist_write_addr),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bank_fail         (bank_fail),
    .output_busy       (output_busy)
  );

  // Test access port
  tvp_tap u_tap (
    .jtag_tck          (jtag_tck),
    .jtag_trst_n       (jtag_trst_n),
    .tck_rst           (tck_rst),
    .jtag_tms          (jtag_tms),
    .jtag_tdi          (jtag_tdi),
    .jtag_tdo          (jtag_tdo),
    .test_mode         (test_mode),
    .core_reset_caught_tck (core_reset_caught_tck),
    .core_in_reset_tck (core_in_reset_tck),
    .bist_req          (bist_req),
    .bist_ack          (bist_ack),
    .bist_done_core    (bist_done),
    .bist_fail_core    (bist_fail)
  );

  // Control registers
  tvp_ahb_regs u_ahb_regs (
    .fabric_clk           (fabric_clk),
    .fabric_rst           (fabric_rst),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .core_clk             (core_clk),
    .core_rst             (control_rst),
    .cfg_offer            (cfg_offer),
    .cfg_start            (cfg_start),
    .cfg_phase            (cfg_phase),
    .cfg_threshold        (cfg_threshold),
    .cfg_decay            (cfg_decay),
    .cfg_luma_weight      (cfg_luma_weight),
    .cfg_depth_weight     (cfg_depth_weight),
    .cfg_take             (cfg_take),
    .stat_running         (stat_running),
    .stat_tile_count      (stat_tile_count),
    .stat_drop_count      (dropped_count),
    .stat_error_count     (stat_error_count),
    .core_in_reset_fabric (core_in_reset_fabric),
    .fabric_in_reset_core (fabric_in_reset_core)
  );

  // Banks
  logic [WORD_BITS-1:0] fill_rdata [MACROS];
  logic [LR_BITS-1:0]   tile_wdata [ROWS];

  // Bank controls, one spine register set for each tile's four banks
  logic [GROUP-1:0]          group_read [TILES];
  logic [WORD_ADDR_BITS-1:0] group_read_addr [TILES];
  logic [GROUP-1:0]          group_write [TILES];
  logic [WORD_ADDR_BITS-1:0] group_write_addr [TILES];
  logic                      group_clear [TILES];

  logic [TILES-1:0]          spine_rst;
  logic [MACROS-1:0]         bank_rst;

  for (genvar t = 0; t < TILES; t++) begin : g_bank_control
    always_ff @(posedge core_clk) begin
      if (spine_rst[t]) begin
        group_read[t] <= '0;
        group_read_addr[t] <= '0;
        group_write[t] <= '0;
        group_write_addr[t] <= '0;
        group_clear[t] <= 1'b0;
      end else begin
        for (int b = 0; b < GROUP; b++) begin
          group_read[t][b] <= read_valid & (read_column[0] == b[0]);
          group_write[t][b] <= write_valid & (write_both | (write_column[0] == b[0]));
        end
        group_read_addr[t] <= read_column[7:1];
        group_write_addr[t] <= write_column[7:1];
        group_clear[t] <= write_clear;
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_bank
    localparam int T = m / GROUP;
    localparam int ROW = m / 2;

    logic [WORD_BITS-1:0] fill_wdata;
    logic [WORD_BITS-1:0] fill_wmask;

    always_ff @(posedge core_clk) begin
      bank_rst[m] <= group_rst[T];
    end

    assign fill_wdata = group_clear[T] ? CLEAR_WORD : {tile_wdata[ROW], 36'd0};
    assign fill_wmask = group_clear[T] ? {WORD_BITS{1'b1}} : {{LR_BITS{1'b1}}, 36'd0};

    tvp_bank #(.INDEX(m)) u_bank (
      .core_clk        (core_clk),
      .core_rst        (bank_rst[m]),
      .scatter_valid   (tap_valid[T*SLOTS +: SLOTS]),
      .scatter_macro   (tap_macro[T*SLOTS*5 +: SLOTS*5]),
      .scatter_addr    (tap_addr[T*SLOTS*WORD_ADDR_BITS +: SLOTS*WORD_ADDR_BITS]),
      .scatter_data    (tap_data[T*SLOTS*36 +: SLOTS*36]),
      .fill_read       (group_read[T][m % GROUP]),
      .fill_read_addr  (group_read_addr[T]),
      .fill_rdata      (fill_rdata[m]),
      .fill_write      (group_write[T][m % GROUP]),
      .fill_write_addr (group_write_addr[T]),
      .fill_wdata      (fill_wdata),
      .fill_wmask      (fill_wmask),
      .bist_active     (bist_active),
      .bist_read       (bist_read),
      .bist_read_addr  (bist_read_addr),
      .bist_write      (bist_write),
      .bist_write_addr (bist_write_addr),
      .bist_data       (bist_data),
      .bist_expect     (bist_expect),
      .bist_clear      (bist_clear),
      .bist_fail       (bank_fail[m])
    );
  end

  // Tiles
  logic [ENTRY_BITS-1:0]          nbr_lo_out [TILES];
  logic [ENTRY_BITS-1:0]          nbr_hi_out [TILES];
  logic [ROWS*OUT_VEC_BITS-1:0]   out_vec;
  logic [TILES-1:0]               out_valid;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    // Tile input stage
    logic                       tile_rst;
    logic [3:0]                 decay;
    logic [4:0]                 threshold;
    logic [63:0]                luma_weight;
    logic [63:0]                depth_weight;
    logic                       step_valid;
    logic                       step_pass;
    logic                       step_first;
    logic                       step_flush;
    logic [7:0]                 step_column;
    logic                       step_stall;
    logic                       spine_hold;
    logic                       spine_clock;
    logic [ENTRY_BITS-1:0]      nbr_lo_in;
    logic [ENTRY_BITS-1:0]      nbr_hi_in;
    logic [L-1:0]               read_parity;
    logic [WORD_BITS*L-1:0]     bank_rdata;
    logic [LR_BITS*L-1:0]       bank_wdata;

    // reset leaves of the tile group
    always_ff @(posedge core_clk) begin
      tile_rst <= group_rst[t];
      spine_rst[t] <= group_rst[t];
    end

    always_ff @(posedge core_clk) begin
      if (spine_rst[t]) begin
        decay <= '0;
        threshold <= '0;
        luma_weight <= '0;
        depth_weight <= '0;
        step_valid <= 1'b0;
        step_pass <= 1'b0;
        step_first <= 1'b0;
        step_flush <= 1'b0;
        step_column <= '0;
        step_stall <= 1'b0;
      end else begin
        decay <= tile_decay;
        threshold <= tile_threshold;
        luma_weight <= tile_luma_weight;
        depth_weight <= tile_depth_weight;
        step_valid <= seq_valid;
        step_pass <= seq_pass;
        step_first <= seq_first;
        step_flush <= seq_flush;
        step_column <= seq_column;
        step_stall <= seq_stall;
      end
    end

    // Read data of the step's column parity. Each lane has its own copy of
    // step_column[0] for the 64 selects, so the copy at the tile port keeps
    // a small load.
    for (genvar i = 0; i < L; i++) begin : g_lane
      localparam int ROW = L * t + i;

      always_ff @(posedge core_clk) begin
        if (spine_rst[t]) begin
          read_parity[i] <= 1'b0;
        end else begin
          read_parity[i] <= seq_column[0];
        end
      end

      assign bank_rdata[WORD_BITS*i +: WORD_BITS] = read_parity[i] ? fill_rdata[2*ROW+1]
                                                                   : fill_rdata[2*ROW];
      assign tile_wdata[ROW] = bank_wdata[LR_BITS*i +: LR_BITS];
    end

    // Neighbor spine registers, with the loop-backs at both ends. They are
    // frozen at the same edges as the tile, from our own copy of the
    // seq_stall that the tile samples, so the exchange stays aligned.
    always_ff @(posedge core_clk) begin
      if (spine_rst[t]) begin
        spine_hold <= 1'b0;
      end else begin
        spine_hold <= step_stall;
      end
    end

    tvp_clock_gate u_spine_clock_gate (
      .clock       (core_clk),
      .enable      (spine_rst[t] | ~spine_hold),
      .test_enable (scan_en),
      .gated_clock (spine_clock)
    );

    always_ff @(posedge spine_clock) begin
      if (spine_rst[t]) begin
        nbr_lo_in <= '0;
        nbr_hi_in <= '0;
      end else begin
        nbr_lo_in <= (t == 0) ? nbr_lo_out[t] : nbr_hi_out[(t == 0) ? 0 : t - 1];
        nbr_hi_in <= (t == TILES - 1) ? nbr_hi_out[t]
                                      : nbr_lo_out[(t == TILES - 1) ? t : t + 1];
      end
    end

    tvp_fill_tile u_tile (
      .core_clk         (core_clk),
      .core_rst         (tile_rst),
      .scan_en          (scan_en),
      .scan_in          (scan_in[SCAN_CHAINS_TOP_OWN + t*SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE]),
      .scan_out         (scan_out[SCAN_CHAINS_TOP_OWN + t*SCAN_CHAINS_TILE +: SCAN_CHAINS_TILE]),
      .cfg_decay        (decay),
      .cfg_threshold    (threshold),
      .cfg_luma_weight  (luma_weight),
      .cfg_depth_weight (depth_weight),
      .seq_valid        (step_valid),
      .seq_pass         (step_pass),
      .seq_first        (step_first),
      .seq_column       (step_column),
      .seq_flush        (step_flush),
      .seq_stall        (step_stall),
      .bank_rdata       (bank_rdata),
      .bank_wdata       (bank_wdata),
      .nbr_lo_in        (nbr_lo_in),
      .nbr_hi_in        (nbr_hi_in),
      .nbr_lo_out       (nbr_lo_out[t]),
      .nbr_hi_out       (nbr_hi_out[t]),
      .out_vec          (out_vec[OUT_VEC_BITS*L*t +: OUT_VEC_BITS*L]),
      .out_valid        (out_valid[t])
    );
  end

  // The top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS_TOP_OWN-1:0] = '0;

  // Output stream
  tvp_stream_out u_stream_out (
    .core_clk       (core_clk),
    .core_rst       (band_rst),
    .core_rst_n_raw (core_rst_n),
    .scan_en        (scan_en),
    .out_vec        (out_vec),
    .out_valid      (out_valid),
    .stall          (stall),
    .busy           (stream_busy),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready)
  );

endmodule
