// Bank pointers of levels 3 to 8 for every slot and the read crossbar that gives
// each path the word of the bank that holds its level. A new slot takes its
// parent's pointers, and a path that writes a level points it at its own bank.
// In the cycle of a selection the crossbar already follows the new pointers.
module pdec_llr_xbar (
  input  logic         clk,
  input  logic         copy,
  input  logic [23:0]  parent,
  input  logic         own_write,
  input  logic [2:0]   own_level,
  input  logic [2:0]   read_level,
  input  logic [511:0] bank_data,
  output logic [511:0] crossbar_data
);

  logic [17:0] pointers [8];
  logic [2:0]  current [8];

  for (genvar k = 0; k < 8; k++) begin : slot
    logic [17:0] table_bits;
    logic [2:0]  from;
    logic [2:0]  bank;
    logic [63:0] word;

    assign pointers[k] = table_bits;
    assign current[k] = table_bits[3*read_level +: 3];
    assign from = parent[3*k +: 3];
    assign bank = copy ? current[from] : current[k];

    // AND-OR select, which maps far smaller than a mux tree
    always_comb begin
      word = 64'd0;
      for (int m = 0; m < 8; m++)
        word = word | ({64{bank == 3'(m)}} & bank_data[64*m +: 64]);
    end

    assign crossbar_data[64*k +: 64] = word;

    always_ff @(posedge clk) begin
      if (copy)
        table_bits <= pointers[from];
      // Constant part-selects: Verilog written back from read_slang loses a
      // write through a variable part-select.
      for (int l = 0; l < 6; l++)
        if (own_write && own_level == 3'(l))
          table_bits[3*l +: 3] <= 3'(k);
    end
  end

endmodule
