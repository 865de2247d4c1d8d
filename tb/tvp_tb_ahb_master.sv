// AHB-Lite master of the top-level testbench
`timescale 1ns/1ps

module tvp_tb_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp,
  output logic        hready
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'd2;
  localparam int MOST = 16;
  localparam real DRIVE_DELAY_NS = 0.2;

  int errors = 0;
  bit busy = 1'b0;

  // HREADY of the bus: the slave's own, or low while another slave adds wait states
  logic other_waits = 1'b0;

  assign hready = hreadyout && !other_waits;

  // transfers of one pipelined sequence
  int count = 0;
  bit          op_write [MOST];
  logic [7:0]  op_addr [MOST];
  logic [31:0] op_data [MOST];
  logic [2:0]  op_size [MOST];
  logic        op_sel [MOST];
  logic [1:0]  op_trans [MOST];
  int          op_waits [MOST];
  logic [31:0] op_read [MOST];

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hburst = 3'd0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  task automatic acquire();
    while (busy)
      @(posedge hclk);
    busy = 1'b1;
    count = 0;
  endtask

  // waits gives the wait states of an unselected transfer, which another slave adds
  task automatic add(input bit write, input logic [7:0] addr, input logic [31:0] data = '0,
                     input logic [2:0] size = WORD, input logic sel = 1'b1, input logic [1:0] trans = NONSEQ,
                     input int waits = 0);
    op_write[count] = write;
    op_addr[count] = addr;
    op_data[count] = data;
    op_size[count] = size;
    op_sel[count] = sel;
    op_trans[count] = trans;
    op_waits[count] = sel ? 0 : waits;
    count++;
  endtask

  // Address phases go out back to back, each data phase overlapping the next address phase.
  // The bus changes a little after each edge, since tasks called from an initial block may
  // not have their non-blocking assignments deferred. Read data is taken in the middle of
  // its data phase.
  task automatic run();
    for (int k = 0; k <= count; k++) begin
      @(posedge hclk);
      #(DRIVE_DELAY_NS);
      if (k < count) begin
        hsel = op_sel[k];
        haddr = op_addr[k];
        htrans = op_trans[k];
        hwrite = op_write[k];
        hsize = op_size[k];
      end else begin
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
        hsize = WORD;
      end
      if (k > 0) begin
        hwdata = op_write[k - 1] ? op_data[k - 1] : 32'h0;
        if (op_waits[k - 1] > 0) begin
          other_waits = 1'b1;
          repeat (op_waits[k - 1]) begin
            @(posedge hclk);
            #(DRIVE_DELAY_NS);
          end
          other_waits = 1'b0;
        end
        @(negedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          errors++;
          $display("ERROR at %0.3f ns: AHB data phase of 0x%02h with hreadyout %b, hresp %b", $realtime, op_addr[k - 1], hreadyout, hresp);
        end
        op_read[k - 1] = hrdata;
      end
    end
    @(posedge hclk);
    busy = 1'b0;
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] data);
    acquire();
    add(1'b1, addr, data);
    run();
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] data);
    acquire();
    add(1'b0, addr);
    run();
    data = op_read[0];
  endtask

endmodule
