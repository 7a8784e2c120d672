// One list path: its LLR bank, the crossbar-stage word, PES_PER_PATH PEs and the
// word, level-2, level-1 and leaf registers. A bank-level step feeds the PEs from
// the crossbar word or, for a word still being assembled, from the word register,
// and the finished word goes back to the own bank. Steps below level 3 run on the
// first two PEs from the own level-2 and level-1 registers. In the cycle of a
// selection a new slot takes its parent's registers and its parent's g results.
module pdec_path #(
  parameter int PES_PER_PATH = 4,
  parameter int SLOT = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    enable,
  input  logic                    advance,

  input  logic                    read_enable,
  input  logic [5:0]              read_address,
  output logic [63:0]             read_data,

  input  logic                    crossbar_load,
  input  logic [63:0]             crossbar_word,

  input  logic                    next_word,
  input  logic                    next_level2,
  input  logic                    next_level1,
  input  logic                    next_leaf,
  input  logic                    next_g,
  input  logic                    next_forward,
  input  logic [1:0]              next_group,
  input  logic                    next_upper,
  input  logic [PES_PER_PATH-1:0] sum_bits,

  input  logic                    copy,
  input  logic [2:0]              parent,
  input  logic [383:0]            held_all,
  output logic [47:0]             held,
  input  logic [255:0]            results_all,
  output logic [31:0]             results,

  input  logic                    root_load,
  input  logic                    root_g,
  input  logic [7:0]              root_sum_bits,
  input  logic [63:0]             root_f,
  input  logic [63:0]             root_g0,
  input  logic [63:0]             root_g1,

  input  logic                    write_enable,
  input  logic [5:0]              write_address,

  output logic [7:0]              leaf_llr
);

  logic gated_clk;

  pdec_clock_gate gate (
    .clk         (clk),
    .enable      (enable || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // PE-stage controls
  // Each path keeps its own copy of the step, so that these wide selects start
  // at a local flop.
  logic       step_word;
  logic       step_level2;
  logic       step_level1;
  logic       step_leaf;
  logic       step_g;
  logic       forward;
  logic [1:0] lane_group;
  logic       upper_half;

  always_ff @(posedge clk)
    if (!rst_n) begin
      step_word <= 1'b0;
      step_level2 <= 1'b0;
      step_level1 <= 1'b0;
      step_leaf <= 1'b0;
    end else if (advance) begin
      step_word <= next_word;
      step_level2 <= next_level2;
      step_level1 <= next_level1;
      step_leaf <= next_leaf;
    end

  always_ff @(posedge clk)
    if (advance) begin
      step_g <= next_g;
      forward <= next_forward;
      lane_group <= next_group;
      upper_half <= next_upper;
    end

  // LLR bank
  logic [63:0] word;

  pdec_ram_1r1w_64x64 bank (
    .wclk  (gated_clk),
    .we    (write_enable && enable),
    .waddr (write_address),
    .wdata (word),
    .rclk  (clk),
    .re    (read_enable),
    .raddr (read_address),
    .rdata (read_data)
  );

  // Crossbar stage
  logic [63:0] crossbar_reg;

  always_ff @(posedge gated_clk)
    if (crossbar_load)
      crossbar_reg <= crossbar_word;

  // Register-held LLRs and their copy
  logic [7:0] level2 [4];
  logic [7:0] level1 [2];
  logic [47:0] held_view;

  assign held = {level1[1], level1[0], level2[3], level2[2], level2[1], level2[0]};

  // held_all holds this path's own registers too, so one AND-OR select serves
  // the copy and the plain case.
  logic [7:0] source_path;

  always_comb
    for (int m = 0; m < 8; m++)
      source_path[m] = copy ? parent == 3'(m) : SLOT == m;

  always_comb begin
    held_view = 48'd0;
    for (int m = 0; m < 8; m++)
      held_view = held_view | ({48{source_path[m]}} & held_all[48*m +: 48]);
  end

  // PE operands
  logic [63:0] source;
  logic [7:0] operand_a [PES_PER_PATH];
  logic [7:0] operand_b [PES_PER_PATH];
  logic [7:0] pe_result [PES_PER_PATH];
  logic [7:0] plus_result [PES_PER_PATH];
  logic [7:0] minus_result [PES_PER_PATH];

  assign source = forward ? word : crossbar_reg;

  for (genvar j = 0; j < PES_PER_PATH; j++) begin : pe
    logic [2:0] lane;
    logic [7:0] bank_a;
    logic [7:0] bank_b;

    assign lane = 3'(lane_group * PES_PER_PATH + j);
    assign bank_a = source[8*lane +: 8];
    assign bank_b = source[32 + 8*lane +: 8];

    if (j == 0) begin : leaf_lane
      assign operand_a[j] = step_leaf ? level1[0] : step_level1 ? level2[0] : bank_a;
      assign operand_b[j] = step_leaf ? level1[1] : step_level1 ? level2[2] : bank_b;
    end else if (j == 1) begin : level1_lane
      assign operand_a[j] = step_level1 ? level2[1] : bank_a;
      assign operand_b[j] = step_level1 ? level2[3] : bank_b;
    end else begin : bank_lane
      assign operand_a[j] = bank_a;
      assign operand_b[j] = bank_b;
    end

    pdec_pe unit (
      .g            (step_g),
      .sum_bit      (sum_bits[j]),
      .a            (operand_a[j]),
      .b            (operand_b[j]),
      .result       (pe_result[j]),
      .plus_result  (plus_result[j]),
      .minus_result (minus_result[j])
    );
  end

  // Register-level results
  // A step after a selection is always a g. Every path computes it on its own
  // registers, and the new slot picks its parent's sums by its own partial-sum
  // bit, which keeps the copy crossbar out of the PE's path.
  logic [31:0] parent_results;
  logic [7:0]  held_result [2];

  assign results = {minus_result[1], plus_result[1], minus_result[0], plus_result[0]};

  always_comb begin
    parent_results = 32'd0;
    for (int m = 0; m < 8; m++)
      parent_results = parent_results | ({32{source_path[m]}} & results_all[32*m +: 32]);
  end

  for (genvar j = 0; j < 2; j++) begin : register_step
    assign held_result[j] = !copy ? pe_result[j]
                          : sum_bits[j] ? parent_results[16*j + 8 +: 8] : parent_results[16*j +: 8];
  end

  // Root word, g0 or g1 per LLR
  logic [63:0] root_word;

  for (genvar lane = 0; lane < 8; lane++) begin : root_lane
    assign root_word[8*lane +: 8] = !root_g ? root_f[8*lane +: 8]
                                  : root_sum_bits[lane] ? root_g1[8*lane +: 8] : root_g0[8*lane +: 8];
  end

  // Word register
  always_ff @(posedge gated_clk)
    if (root_load)
      word <= root_word;
    else if (advance && step_word)
      // Constant part-selects: Verilog written back from read_slang loses a
      // write through a variable part-select.
      for (int h = 0; h < 2; h++)
        for (int g = 0; g < 4 / PES_PER_PATH; g++)
          for (int j = 0; j < PES_PER_PATH; j++)
            if (upper_half == 1'(h) && lane_group == 2'(g))
              word[32*h + 8*(g*PES_PER_PATH + j) +: 8] <= pe_result[j];

  // Level-2, level-1 and leaf registers
  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 4; j++)
      level2[j] <= held_view[8*j +: 8];
    level1[0] <= held_view[32 +: 8];
    level1[1] <= held_view[40 +: 8];

    if (advance && step_level2)
      for (int j = 0; j < PES_PER_PATH; j++)
        level2[lane_group*PES_PER_PATH + j] <= pe_result[j];
    if (advance && step_level1) begin
      level1[0] <= held_result[0];
      level1[1] <= held_result[1];
    end
    if (advance && step_leaf)
      leaf_llr <= held_result[0];
  end

endmodule
