// Hand-written bad macro model: in bank 5 alone, read bit 17 comes back 0
// from a word that holds all ones. March C- reads such words and must fail
// bank 5, while the tap run's field data never fills a word with ones, so
// its tiles still pass.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam string BANK = "g_bank[5].";

  logic [63:0] memory [128];
  logic        faulty = 1'b0;

  // the instance path names the bank, escaped or not
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + BANK.len() <= path.len(); i++)
      if (path.substr(i, i + BANK.len() - 1) == BANK)
        faulty = 1'b1;
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (faulty && memory[raddr_in] == '1)
        rdata_out <= memory[raddr_in] & ~(64'd1 << 17);
      else
        rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
