// Simulation model of the ASAP7 fakeram7_64x256 macro, from its Liberty and LEF pins.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  always_ff @(posedge clk)
    if (ce_in)
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= memory[addr_in];

endmodule
