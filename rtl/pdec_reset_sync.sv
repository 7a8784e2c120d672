// Core reset synchronizer. Both edges of rst_in_n take two clk edges, and
// test_mode hands rst_in_n straight to the core.
module pdec_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    held <= meta;
  end

  assign rst_n = test_mode ? rst_in_n : held;

endmodule
