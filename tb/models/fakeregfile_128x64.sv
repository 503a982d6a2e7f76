// Simulation model of the fakeregfile_128x64 two-port memory.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // WRITE
  // Only the bits set in wmask_in are written.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // A read on the edge of a write to the same word returns the old word.
  // Without ren_in the output keeps its last value.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
