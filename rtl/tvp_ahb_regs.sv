// AHB-Lite control registers with the fabric end of the core crossings.
// A COMMIT write takes a snapshot of the programming registers, and COMMIT
// and START are pending bits that a four-phase handshake sends to the core
// with that snapshot. A transfer in flight when the core resets is sent
// again afterwards. The core's counts come back by a second handshake that
// runs continuously.
module tvp_ahb_regs (
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        core_in_reset_fabric,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // core side
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        fabric_in_reset_core,
  output logic        cfg_offer,
  output logic        cfg_start,
  output logic [7:0]  cfg_phase,
  output logic [4:0]  cfg_threshold,
  output logic [3:0]  cfg_decay,
  output logic [63:0] cfg_luma_weight,
  output logic [63:0] cfg_depth_weight,
  input  logic        cfg_take,
  input  logic        stat_running,
  input  logic [15:0] stat_tile_count,
  input  logic [31:0] stat_drop_count,
  input  logic [15:0] stat_error_count
);

  localparam logic [5:0] ADDR_CTRL            = 6'h00;
  localparam logic [5:0] ADDR_STATUS          = 6'h01;
  localparam logic [5:0] ADDR_DROP_COUNT      = 6'h02;
  localparam logic [5:0] ADDR_ERROR_COUNT     = 6'h03;
  localparam logic [5:0] ADDR_PHASE           = 6'h04;
  localparam logic [5:0] ADDR_FILL            = 6'h05;
  localparam logic [5:0] ADDR_LUMA_WEIGHT_LO  = 6'h06;
  localparam logic [5:0] ADDR_LUMA_WEIGHT_HI  = 6'h07;
  localparam logic [5:0] ADDR_DEPTH_WEIGHT_LO = 6'h08;
  localparam logic [5:0] ADDR_DEPTH_WEIGHT_HI = 6'h09;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // address phase
  logic       bus_valid;
  logic       bus_write;
  logic [5:0] bus_word;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      bus_valid <= 1'b0;
      bus_write <= 1'b0;
      bus_word  <= '0;
    end else if (ahb_hready) begin
      bus_valid <= ahb_hsel && ahb_htrans[1] && ahb_hsize == 3'b010;
      bus_write <= ahb_hwrite;
      bus_word  <= ahb_haddr[7:2];
    end
  end

  // data phase
  logic write_strobe;
  logic write_commit;
  logic write_start;

  assign write_strobe = bus_valid && bus_write && ahb_hready;
  assign write_commit = write_strobe && bus_word == ADDR_CTRL && ahb_hwdata[0];
  assign write_start  = write_strobe && bus_word == ADDR_CTRL && ahb_hwdata[1];

  // programming registers
  logic [7:0]  phase;
  logic [4:0]  threshold;
  logic [3:0]  decay;
  logic [63:0] luma_weight;
  logic [63:0] depth_weight;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      phase        <= 8'h80;
      threshold    <= 5'd4;
      decay        <= 4'd1;
      luma_weight  <= 64'h0011_1234_7999_ABCF;
      depth_weight <= 64'h0000_1112_3456_789F;
    end else if (write_strobe) begin
      case (bus_word)
        ADDR_PHASE:           phase              <= ahb_hwdata[7:0];
        ADDR_FILL: begin
          threshold <= ahb_hwdata[4:0];
          decay     <= ahb_hwdata[11:8];
        end
        ADDR_LUMA_WEIGHT_LO:  luma_weight[31:0]  <= ahb_hwdata;
        ADDR_LUMA_WEIGHT_HI:  luma_weight[63:32] <= ahb_hwdata;
        ADDR_DEPTH_WEIGHT_LO: depth_weight[31:0]  <= ahb_hwdata;
        ADDR_DEPTH_WEIGHT_HI: depth_weight[63:32] <= ahb_hwdata;
        default: ;
      endcase
    end
  end

  // Snapshot of the newest COMMIT write. A pending COMMIT sends it, so that
  // writes after the COMMIT stay out of the configuration that it sends.
  logic [7:0]  commit_phase;
  logic [4:0]  commit_threshold;
  logic [3:0]  commit_decay;
  logic [63:0] commit_luma_weight;
  logic [63:0] commit_depth_weight;

  always_ff @(posedge fabric_clk) begin
    if (write_commit) begin
      commit_phase        <= phase;
      commit_threshold    <= threshold;
      commit_decay        <= decay;
      commit_luma_weight  <= luma_weight;
      commit_depth_weight <= depth_weight;
    end
  end

  // acknowledges from the core end
  logic cfg_req;
  logic cfg_req_commit;
  logic cfg_req_start;
  logic cfg_ack;
  logic cfg_wanted;
  logic stat_req;
  logic stat_ack;
  logic cfg_ack_sync;
  logic cfg_wanted_sync;
  logic stat_ack_sync;

  tvp_sync #(.WIDTH(3)) u_ack_sync (
    .clock    (fabric_clk),
    .data_in  ({stat_ack, cfg_wanted, cfg_ack}),
    .data_out ({stat_ack_sync, cfg_wanted_sync, cfg_ack_sync})
  );

  // Hold both requests low for a few cycles after either reset ends, so
  // that the core end has seen them low and is ready for the next rise
  // whatever the ratio of the two clocks.
  logic [1:0] holdoff;
  logic       send_ready;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst || core_in_reset_fabric)
      holdoff <= 2'd3;
    else if (holdoff != 2'd0)
      holdoff <= holdoff - 2'd1;
  end

  assign send_ready = holdoff == 2'd0;

  // configuration commands
  logic commit_pending;
  logic start_pending;
  logic commit_in_flight;
  logic start_in_flight;
  logic commit_needed;
  logic cfg_send;
  logic cfg_done;

  // The core asks for a configuration after each of its resets, and that
  // request is sent even when a fabric reset has dropped the rest. A COMMIT
  // in flight when the core resets is pending again, so the configuration
  // sent after the reset is still its snapshot, or a newer COMMIT's.
  assign commit_needed = commit_pending || cfg_wanted_sync;
  assign cfg_send = send_ready && !cfg_req && !cfg_ack_sync && (commit_needed || start_pending);
  assign cfg_done = cfg_req && cfg_ack_sync;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      cfg_req          <= 1'b0;
      commit_pending   <= 1'b0;
      start_pending    <= 1'b0;
      commit_in_flight <= 1'b0;
      start_in_flight  <= 1'b0;
    end else if (core_in_reset_fabric) begin
      cfg_req          <= 1'b0;
      commit_pending   <= commit_pending || commit_in_flight || write_commit;
      start_pending    <= start_pending || start_in_flight || write_start;
      commit_in_flight <= 1'b0;
      start_in_flight  <= 1'b0;
    end else if (cfg_send) begin
      cfg_req          <= 1'b1;
      commit_pending   <= write_commit;
      start_pending    <= write_start;
      commit_in_flight <= commit_pending;
      start_in_flight  <= start_pending;
    end else begin
      if (cfg_done) begin
        cfg_req          <= 1'b0;
        commit_in_flight <= 1'b0;
        start_in_flight  <= 1'b0;
      end
      commit_pending <= commit_pending || write_commit;
      start_pending  <= start_pending || write_start;
    end
  end

  // The payload has no reset and is loaded only as a request is raised,
  // so it is stable from the request until the acknowledge comes back. The
  // core's own request, with no COMMIT pending, sends the registers as they
  // are.
  always_ff @(posedge fabric_clk) begin
    if (cfg_send && !fabric_rst && !core_in_reset_fabric) begin
      cfg_req_commit   <= commit_needed;
      cfg_req_start    <= start_pending;
      if (commit_pending) begin
        cfg_phase        <= commit_phase;
        cfg_threshold    <= commit_threshold;
        cfg_decay        <= commit_decay;
        cfg_luma_weight  <= commit_luma_weight;
        cfg_depth_weight <= commit_depth_weight;
      end else begin
        cfg_phase        <= phase;
        cfg_threshold    <= threshold;
        cfg_decay        <= decay;
        cfg_luma_weight  <= luma_weight;
        cfg_depth_weight <= depth_weight;
      end
    end
  end

  // status copies
  logic        snap_running;
  logic [15:0] snap_tile_count;
  logic [31:0] snap_drop_count;
  logic [15:0] snap_error_count;
  logic        status_running;
  logic [15:0] status_tile_count;
  logic [31:0] status_drop_count;
  logic [15:0] status_error_count;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst || core_in_reset_fabric) begin
      stat_req           <= 1'b0;
      status_running     <= 1'b0;
      status_tile_count  <= '0;
      status_drop_count  <= '0;
      status_error_count <= '0;
    end else if (stat_req && stat_ack_sync) begin
      stat_req           <= 1'b0;
      status_running     <= snap_running;
      status_tile_count  <= snap_tile_count;
      status_drop_count  <= snap_drop_count;
      status_error_count <= snap_error_count;
    end else if (send_ready && !stat_req && !stat_ack_sync) begin
      stat_req <= 1'b1;
    end
  end

  // read data
  logic [31:0] status_word;

  assign status_word = {status_tile_count, 12'd0, core_in_reset_fabric,
                        start_pending || start_in_flight,
                        commit_needed || commit_in_flight, status_running};

  always_comb begin
    ahb_hrdata = '0;
    if (bus_valid && !bus_write) begin
      case (bus_word)
        ADDR_STATUS:          ahb_hrdata = status_word;
        ADDR_DROP_COUNT:      ahb_hrdata = status_drop_count;
        ADDR_ERROR_COUNT:     ahb_hrdata = {16'd0, status_error_count};
        ADDR_PHASE:           ahb_hrdata = {24'd0, phase};
        ADDR_FILL:            ahb_hrdata = {20'd0, decay, 3'd0, threshold};
        ADDR_LUMA_WEIGHT_LO:  ahb_hrdata = luma_weight[31:0];
        ADDR_LUMA_WEIGHT_HI:  ahb_hrdata = luma_weight[63:32];
        ADDR_DEPTH_WEIGHT_LO: ahb_hrdata = depth_weight[31:0];
        ADDR_DEPTH_WEIGHT_HI: ahb_hrdata = depth_weight[63:32];
        default:              ahb_hrdata = '0;
      endcase
    end
  end

  // core end
  tvp_cfg_core u_core_end (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .fabric_in_reset_core (fabric_in_reset_core),
    .cfg_req              (cfg_req),
    .cfg_req_commit       (cfg_req_commit),
    .cfg_req_start        (cfg_req_start),
    .cfg_ack              (cfg_ack),
    .cfg_wanted           (cfg_wanted),
    .cfg_offer            (cfg_offer),
    .cfg_start            (cfg_start),
    .cfg_take             (cfg_take),
    .stat_req             (stat_req),
    .stat_ack             (stat_ack),
    .stat_running         (stat_running),
    .stat_tile_count      (stat_tile_count),
    .stat_drop_count      (stat_drop_count),
    .stat_error_count     (stat_error_count),
    .snap_running         (snap_running),
    .snap_tile_count      (snap_tile_count),
    .snap_drop_count      (snap_drop_count),
    .snap_error_count     (snap_error_count)
  );

endmodule
