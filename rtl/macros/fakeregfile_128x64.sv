// ===========================================================================
// fakeregfile_128x64.sv : simulation model of the two-port register file
// ===========================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic        clash;

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // The view promises nothing for a clock edge without a read, nor for a read
  // of the word that the same edge writes, so both leave the output unknown.
  assign clash = wclk & wen_in & (waddr_in == raddr_in);

  // Read port
  always_ff @(posedge rclk) begin
    if (!ren_in || clash) begin
      rdata_out <= 'x;
    end else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
