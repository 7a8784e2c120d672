// Simulation model of the ASAP7 integrated clock gate, which read_liberty leaves out.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // The enable is caught while CLK is low, so GCLK passes only whole high phases.
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
