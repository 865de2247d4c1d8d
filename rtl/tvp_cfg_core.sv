// Core end of the configuration and status handshakes. A request that
// carries a commit is offered to the sequencer and acknowledged once taken,
// and one with only START is acknowledged at once. A status request takes a
// snapshot of the core's counts. Both ends go idle while either domain is in
// reset and act only on a request seen low after that.
module tvp_cfg_core (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        fabric_in_reset_core,

  // configuration handshake
  input  logic        cfg_req,
  input  logic        cfg_req_commit,
  input  logic        cfg_req_start,
  output logic        cfg_ack,
  output logic        cfg_wanted,

  // to the sequencer
  output logic        cfg_offer,
  output logic        cfg_start,
  input  logic        cfg_take,

  // status handshake
  input  logic        stat_req,
  output logic        stat_ack,
  input  logic        stat_running,
  input  logic [15:0] stat_tile_count,
  input  logic [31:0] stat_drop_count,
  input  logic [15:0] stat_error_count,
  output logic        snap_running,
  output logic [15:0] snap_tile_count,
  output logic [31:0] snap_drop_count,
  output logic [15:0] snap_error_count
);

  logic idle_reset;

  assign idle_reset = core_rst || fabric_in_reset_core;

  // request synchronizers
  logic cfg_req_sync;
  logic stat_req_sync;

  tvp_sync #(.WIDTH(2)) u_req_sync (
    .clock    (core_clk),
    .data_in  ({stat_req, cfg_req}),
    .data_out ({stat_req_sync, cfg_req_sync})
  );

  // configuration
  typedef enum logic [1:0] {
    CFG_WAIT_LOW,
    CFG_IDLE,
    CFG_OFFER,
    CFG_ACK
  } cfg_state_t;

  cfg_state_t cfg_state;
  logic       cfg_accept;
  logic       cfg_taken;

  assign cfg_accept = cfg_state == CFG_IDLE && cfg_req_sync;
  assign cfg_taken  = cfg_offer && cfg_take;

  always_ff @(posedge core_clk) begin
    if (idle_reset) begin
      cfg_state <= CFG_WAIT_LOW;
      cfg_offer <= 1'b0;
      cfg_ack   <= 1'b0;
    end else begin
      case (cfg_state)
        CFG_WAIT_LOW: begin
          if (!cfg_req_sync)
            cfg_state <= CFG_IDLE;
        end

        CFG_IDLE: begin
          if (cfg_accept) begin
            if (cfg_req_commit) begin
              cfg_state <= CFG_OFFER;
              cfg_offer <= 1'b1;
            end else begin
              cfg_state <= CFG_ACK;
              cfg_ack   <= 1'b1;
            end
          end
        end

        CFG_OFFER: begin
          if (cfg_taken) begin
            cfg_state <= CFG_ACK;
            cfg_offer <= 1'b0;
            cfg_ack   <= 1'b1;
          end
        end

        CFG_ACK: begin
          if (!cfg_req_sync) begin
            cfg_state <= CFG_IDLE;
            cfg_ack   <= 1'b0;
          end
        end

        default: cfg_state <= CFG_WAIT_LOW;
      endcase
    end
  end

  // Start and the need for a configuration live until the next core
  // reset. A fabric reset leaves them as they are.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_start  <= 1'b0;
      cfg_wanted <= 1'b1;
    end else begin
      if (cfg_accept && cfg_req_start && !fabric_in_reset_core)
        cfg_start <= 1'b1;
      if (cfg_taken)
        cfg_wanted <= 1'b0;
    end
  end

  // status
  logic stat_armed;
  logic stat_capture;

  assign stat_capture = stat_armed && stat_req_sync && !stat_ack && !idle_reset;

  always_ff @(posedge core_clk) begin
    if (idle_reset) begin
      stat_armed <= 1'b0;
      stat_ack   <= 1'b0;
    end else begin
      if (!stat_req_sync)
        stat_armed <= 1'b1;
      if (stat_capture)
        stat_ack <= 1'b1;
      else if (!stat_req_sync)
        stat_ack <= 1'b0;
    end
  end

  // The snapshot is the payload of the status crossing. It has no reset
  // and changes only when a request is taken, so it is stable whenever the
  // fabric end can sample it.
  always_ff @(posedge core_clk) begin
    if (stat_capture) begin
      snap_running     <= stat_running;
      snap_tile_count  <= stat_tile_count;
      snap_drop_count  <= stat_drop_count;
      snap_error_count <= stat_error_count;
    end
  end

endmodule
