// Hand-written reset cases with the top's ports. In xcheck_case_bad the TDO
// register takes a synchronous reset on TCK, so with TCK idle it stays
// unknown; xcheck_case_good resets it from TRST.
module xcheck_case_bad
  import tvp_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          fabric_clk,
  input  logic                          fabric_rst_n,
  input  logic                          jtag_tck,
  input  logic                          jtag_trst_n,
  input  logic [4*RECORD_BITS-1:0]      s_axis_tdata,
  input  logic                          s_axis_tvalid,
  input  logic                          s_axis_tlast,
  output logic                          s_axis_tready,
  output logic [ROWS*OUT_LANE_BITS-1:0] m_axis_tdata,
  output logic                          m_axis_tvalid,
  output logic                          m_axis_tlast,
  input  logic                          m_axis_tready,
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
  input  logic                          jtag_tms,
  input  logic                          jtag_tdi,
  output logic                          jtag_tdo,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS_TOP-1:0]    scan_in,
  output logic [SCAN_CHAINS_TOP-1:0]    scan_out
);

  logic core_rst;
  logic tap_rst;
  logic test_mode;

  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_n;
    s_axis_tready <= !core_rst && s_axis_tvalid;
    m_axis_tvalid <= !core_rst && m_axis_tready && s_axis_tlast;
    m_axis_tlast <= !core_rst && s_axis_tlast;
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tap_rst <= 1'b1;
      test_mode <= 1'b0;
    end else begin
      tap_rst <= 1'b0;
      test_mode <= jtag_tdi;
    end
  end

  always_ff @(posedge jtag_tck) begin
    jtag_tdo <= tap_rst ? 1'b0 : jtag_tms;
  end

  assign m_axis_tdata = '0;
  assign ahb_hrdata = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign scan_out = '0;

endmodule

module xcheck_case_good
  import tvp_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          fabric_clk,
  input  logic                          fabric_rst_n,
  input  logic                          jtag_tck,
  input  logic                          jtag_trst_n,
  input  logic [4*RECORD_BITS-1:0]      s_axis_tdata,
  input  logic                          s_axis_tvalid,
  input  logic                          s_axis_tlast,
  output logic                          s_axis_tready,
  output logic [ROWS*OUT_LANE_BITS-1:0] m_axis_tdata,
  output logic                          m_axis_tvalid,
  output logic                          m_axis_tlast,
  input  logic                          m_axis_tready,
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
  input  logic                          jtag_tms,
  input  logic                          jtag_tdi,
  output logic                          jtag_tdo,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS_TOP-1:0]    scan_in,
  output logic [SCAN_CHAINS_TOP-1:0]    scan_out
);

  logic core_rst;
  logic test_mode;

  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_n;
    s_axis_tready <= !core_rst && s_axis_tvalid;
    m_axis_tvalid <= !core_rst && m_axis_tready && s_axis_tlast;
    m_axis_tlast <= !core_rst && s_axis_tlast;
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      test_mode <= 1'b0;
      jtag_tdo <= 1'b0;
    end else begin
      test_mode <= jtag_tdi;
      jtag_tdo <= jtag_tms;
    end
  end

  assign m_axis_tdata = '0;
  assign ahb_hrdata = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign scan_out = '0;

endmodule
