// Smoke test of the whole top: configure, start, two frame tiles against the
// model. Vectors come from tests/unit/smoke_vectors.py (+vectors=DIR), and
// +ready=high, bursty or hold picks the pattern of m_axis_tready.
`timescale 1ps/1ps
module tahoma_tvp_smoke_tb;
  import tvp_pkg::*;

  localparam int CORE_PERIOD = 680;
  localparam int FABRIC_PERIOD = 2500;
  localparam int TCK_PERIOD = 20000;
  localparam int TILES_RUN = 2;
  localparam int HOLD_START = COLUMNS - 20;
  localparam int HOLD_CYCLES = 4000;
  localparam int SECOND_HOLD_START = COLUMNS + 100;
  localparam int SECOND_HOLD_CYCLES = 600;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  always #(TCK_PERIOD / 2) jtag_tck = ~jtag_tck;

  logic [159:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [447:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         ahb_hsel = 1'b0;
  logic [7:0]   ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         jtag_tdo;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  tahoma_tvp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // vectors from the model: beats, expected output beats, and the six
  // programming registers followed by the expected drop count
  logic [159:0] beats [TILES_RUN*BEATS];
  logic [447:0] expected [TILES_RUN*COLUMNS];
  logic [31:0]  config_words [7];
  string        vector_dir;

  // AHB-Lite word access, driven on the falling edge to keep clear of the
  // slave's sampling edge
  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge fabric_clk);
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr = address;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
  endtask

  // core cycle count
  int cycle = 0;
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // input stream
  int  in_index = 0;
  bit  in_enable = 1'b0;
  int  last_accept_cycle [TILES_RUN];

  assign s_axis_tvalid = in_enable && (in_index < TILES_RUN * BEATS);
  assign s_axis_tdata = (in_index < TILES_RUN * BEATS) ? beats[in_index] : '0;
  assign s_axis_tlast = (in_index % BEATS) == BEATS - 1;

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (s_axis_tlast) begin
        last_accept_cycle[in_index / BEATS] <= cycle;
      end
      in_index <= in_index + 1;
    end
  end

  // first left-to-right read after each tile's last beat, at the bank's input
  int  first_read_cycle [TILES_RUN];
  int  read_tile = 0;
  logic bank_read;

  assign bank_read = dut.g_bank[0].u_bank.fill_read | dut.g_bank[1].u_bank.fill_read;

  always @(posedge core_clk) begin
    if (read_tile < TILES_RUN && in_index > (read_tile + 1) * BEATS - 1 && bank_read) begin
      first_read_cycle[read_tile] <= cycle;
      read_tile <= read_tile + 1;
    end
  end

  // Output stream. In the bursty pattern tready is high for tile 0 and
  // random after it, in bursts of ready and not ready long enough to fill
  // the whole stall round trip. The hold pattern keeps it low from column 19
  // of tile 0 until well into the projection of tile 1, and once more in the
  // middle of tile 1.
  string ready_mode;
  int  out_index = 0;
  int  errors = 0;
  int  last_beat_cycle [TILES_RUN];
  bit  random_ready = 1'b0;
  int  burst = 0;
  int  hold_left = 0;
  bit  hold_done = 1'b0;
  bit  second_hold_done = 1'b0;

  always @(posedge core_clk) begin
    if (ready_mode == "bursty") begin
      if (!random_ready) begin
        m_axis_tready <= 1'b1;
      end else if (burst == 0) begin
        m_axis_tready <= ~m_axis_tready;
        burst <= $urandom_range(0, 2) == 0 ? $urandom_range(1, 3) : $urandom_range(1, 40);
      end else begin
        burst <= burst - 1;
      end
    end else if (ready_mode == "hold") begin
      if (hold_left > 0) begin
        m_axis_tready <= 1'b0;
        hold_left <= hold_left - 1;
      end else if (!hold_done && out_index == HOLD_START) begin
        m_axis_tready <= 1'b0;
        hold_left <= HOLD_CYCLES;
        hold_done <= 1'b1;
      end else if (!second_hold_done && out_index == SECOND_HOLD_START) begin
        m_axis_tready <= 1'b0;
        hold_left <= SECOND_HOLD_CYCLES;
        second_hold_done <= 1'b1;
      end else begin
        m_axis_tready <= 1'b1;
      end
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // Highest skid level, to compare with its depth
  int  skid_high_water = 0;

  always @(posedge core_clk) begin
    if (int'(dut.u_stream_out.skid_count) > skid_high_water) begin
      skid_high_water <= int'(dut.u_stream_out.skid_count);
    end
  end

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (out_index >= TILES_RUN * COLUMNS) begin
        $error("extra output beat %0d", out_index);
        errors++;
      end else begin
        if (m_axis_tdata !== expected[out_index]) begin
          if (errors < 8) begin
            $display("mismatch beat %0d (tile %0d column %0d)", out_index,
                     out_index / COLUMNS, COLUMNS - 1 - out_index % COLUMNS);
            for (int k = 0; k < ROWS; k++) begin
              if (m_axis_tdata[28*k +: 28] !== expected[out_index][28*k +: 28]) begin
                $display("  lane %0d got %07h expected %07h", k,
                         m_axis_tdata[28*k +: 28], expected[out_index][28*k +: 28]);
              end
            end
          end
          errors++;
        end
        if (m_axis_tlast !== ((out_index % COLUMNS) == COLUMNS - 1)) begin
          $display("tlast wrong on beat %0d", out_index);
          errors++;
        end
        if ((out_index % COLUMNS) == COLUMNS - 1) begin
          last_beat_cycle[out_index / COLUMNS] <= cycle;
          random_ready <= 1'b1;
        end
      end
      out_index <= out_index + 1;
    end
  end

  // main sequence
  initial begin
    logic [31:0] status;
    logic [31:0] drops;
    int fill_cycles;
    int drain_cycles;

    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      vector_dir = "build/integ/smoke";
    end
    if (!$value$plusargs("ready=%s", ready_mode)) begin
      ready_mode = "bursty";
    end
    if (ready_mode != "high" && ready_mode != "bursty" && ready_mode != "hold") begin
      $fatal(1, "unknown tready pattern %s", ready_mode);
    end
    $readmemh({vector_dir, "/beats.hex"}, beats);
    $readmemh({vector_dir, "/expect.hex"}, expected);
    $readmemh({vector_dir, "/config.hex"}, config_words);

    #100000;
    jtag_trst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #5000;
    core_rst_n = 1'b1;

    ahb_write(8'h10, config_words[0]);
    ahb_write(8'h14, config_words[1]);
    ahb_write(8'h18, config_words[2]);
    ahb_write(8'h1C, config_words[3]);
    ahb_write(8'h20, config_words[4]);
    ahb_write(8'h24, config_words[5]);
    ahb_write(8'h00, 32'h3);

    in_enable = 1'b1;

    fork
      begin
        wait (out_index == TILES_RUN * COLUMNS);
      end
      begin
        #20000000;
        $error("time-out with %0d input beats and %0d output beats", in_index, out_index);
        errors++;
      end
    join_any
    disable fork;

    repeat (200) @(posedge core_clk);
    ahb_read(8'h04, status);
    ahb_read(8'h08, drops);
    $display("STATUS %08h DROP_COUNT %0d", status, drops);
    if (status[0] !== 1'b1 || status[31:16] !== 16'(TILES_RUN) || drops !== config_words[6]) begin
      $display("status wrong");
      errors++;
    end

    for (int t = 0; t < TILES_RUN; t++) begin
      drain_cycles = first_read_cycle[t] - last_accept_cycle[t];
      fill_cycles = last_beat_cycle[t] - last_accept_cycle[t] - PROJECT_DRAIN;
      $display("tile %0d: drain %0d cycles (PROJECT_DRAIN %0d), fill %0d cycles (FILL_OUTPUT_CYCLES %0d)",
               t, drain_cycles, PROJECT_DRAIN, fill_cycles, FILL_OUTPUT_CYCLES);
      if ((t == 0 || ready_mode == "high") && drain_cycles != PROJECT_DRAIN) begin
        $display("drain differs from the package");
        errors++;
      end
      if ((t == 0 && ready_mode == "bursty" || ready_mode == "high")
          && fill_cycles != FILL_OUTPUT_CYCLES) begin
        $display("fill differs from the package");
        errors++;
      end
    end
    $display("tready %s, skid high-water %0d of %0d entries", ready_mode, skid_high_water,
             dut.u_stream_out.SKID_DEPTH);

    if (errors == 0) begin
      $display("SMOKE PASS: %0d beats in, %0d beats out", in_index, out_index);
    end else begin
      $error("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
