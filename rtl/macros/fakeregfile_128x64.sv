// Simulation model of the ASAP7 fakeregfile_128x64 macro, from its Liberty and LEF pins.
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

  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Both clocks are the same net whenever both ports run, so the write port
  // is sampled on the read edge.
  always_ff @(posedge rclk)
    if (ren_in)
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= 'x;
      else
        rdata_out <= memory[raddr_in];

  always_ff @(posedge rclk)
    if (ren_in && wen_in)
      assert (waddr_in != raddr_in) else $error("fakeregfile_128x64 read and write of one address");

endmodule
