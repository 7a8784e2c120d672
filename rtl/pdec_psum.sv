// Partial sums and sum pointers of the eight slots, with their copy crossbar,
// the g-select bits of every step and the commit of each sub-code. A slot's
// 64-bit sum register keeps the partial sums of the left children at levels 0
// to 5 of its sub-code in place, and the decision that closes the sub-code
// turns it into the sub-code's encoded word x_s, from which the commit takes
// both the x word and, by the same transform, the decisions. Upper levels read
// x words of earlier sub-codes from two buffers indexed by the writing slot.
module pdec_psum #(
  parameter int PES_PER_PATH = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [1:0]                size,
  input  logic                      frame_start,

  input  logic                      copy,
  input  logic [23:0]               parent,
  input  logic [7:0]                copy_bit,
  input  logic [2:0]                copy_level,

  input  logic                      advance,
  input  logic                      frozen_leaf,
  input  logic [2:0]                update_level,
  input  logic                      update_both,

  input  logic                      subcode_end,

  input  logic                      step_level1,
  input  logic                      step_leaf,
  input  logic [15:0]               sum_choose,
  input  logic                      sum_buffer,
  input  logic [1:0]                lane_group,
  output logic [8*PES_PER_PATH-1:0] sum_bits,

  input  logic                      root_arrival,
  input  logic                      root_g,
  input  logic [4:0]                root_index,
  output logic [63:0]               root_sum_bits,

  input  logic                      commit_start,
  input  logic [2:0]                commit_subcode,
  input  logic [7:0]                active,
  output logic                      commit_busy,

  output logic                      cm_we,
  output logic [6:0]                cm_waddr,
  output logic [63:0]               cm_wdata,
  output logic                      cm_re,
  output logic [6:0]                cm_raddr,
  input  logic [63:0]               cm_rdata,
  output logic                      par_we,
  output logic [2:0]                par_sub,
  output logic [23:0]               par_data
);

  // Partial-sum update
  // sums[64 - 2^(l+1) +: 2^l] holds the left child of level l and sums[63] the
  // newest decision. The right-hand chain y_l is built in place above each
  // region, so y_z lands in sums[64 - 2^z +: 2^z] for every z at once.
  function automatic logic [63:0] decide(input logic [63:0] previous, input logic value, input logic [2:0] level);
    logic [63:0] right;
    logic [63:0] result;
    right[63] = value;
    right[62] = previous[62] ^ value;
    right[61:60] = previous[61:60] ^ right[63:62];
    right[59:56] = previous[59:56] ^ right[63:60];
    right[55:48] = previous[55:48] ^ right[63:56];
    right[47:32] = previous[47:32] ^ right[63:48];
    right[31:0] = previous[31:0] ^ right[63:32];

    result = previous;
    case (level)
      3'd0: result[62] = right[63];
      3'd1: result[61:60] = right[63:62];
      3'd2: result[59:56] = right[63:60];
      3'd3: result[55:48] = right[63:56];
      3'd4: result[47:32] = right[63:48];
      3'd5: result[31:0] = right[63:32];
      default: result = right;
    endcase
    return result;
  endfunction

  // The polar transform is its own inverse, so it takes x_s back to the decisions.
  function automatic logic [63:0] transform(input logic [63:0] word);
    logic [63:0] result;
    result = word;
    for (int stage = 0; stage < 6; stage++)
      for (int i = 0; i < 64; i++)
        if (((i >> stage) & 1) == 0)
          result[i] = result[i] ^ result[i + (1 << stage)];
    return result;
  endfunction

  // Selects are written as AND-OR over decoded choices, which maps far
  // smaller than a mux tree.
  function automatic logic [3:0] nibble(input logic [63:0] word, input logic [15:0] choose);
    logic [3:0] result;
    result = 4'd0;
    for (int i = 0; i < 16; i++)
      result = result | ({4{choose[i]}} & word[4*i +: 4]);
    return result;
  endfunction

  logic [63:0] sums [8];
  logic [2:0]  pointer_a [8];
  logic [2:0]  pointer_b [8];
  logic [2:0]  pointer_c [8];
  logic [23:0] parents;

  // Upper-level buffers
  // even_word[j] is x_s of slot j at the end of the last even sub-code. For the
  // root g of N = 512, left_word[j] is x_0 ^ x_1 of the path that slot j held at
  // the end of sub-code 2, and later the own x_1 of path j.
  logic [63:0] even_word [8];
  logic [63:0] left_word [8];

  // Commit engine
  // Sixteen cycles write the decisions and then the x words of the active
  // slots. At the end of sub-code 2 of N = 512 the same cycles read x_0 and
  // x_1 of every slot's path into left_word.
  logic        run;
  logic [4:0]  count;
  logic [2:0]  subcode;
  logic        loading;
  logic [7:0]  committed;
  logic        writing;
  logic [2:0]  slot;
  logic        phase;
  logic [63:0] commit_sums;

  always_ff @(posedge clk)
    if (!rst_n) begin
      run <= 1'b0;
      count <= 5'd0;
    end else if (commit_start) begin
      run <= 1'b1;
      count <= 5'd0;
    end else if (run) begin
      count <= count + 5'd1;
      if (count == 5'd16)
        run <= 1'b0;
    end

  always_ff @(posedge clk)
    if (commit_start) begin
      subcode <= commit_subcode;
      loading <= size == 2'd2 && commit_subcode == 3'd2;
      committed <= active;
    end

  assign commit_busy = run;
  assign writing = run && !count[4];
  assign slot = count[2:0];
  assign phase = count[3];

  always_comb begin
    commit_sums = 64'd0;
    for (int m = 0; m < 8; m++)
      commit_sums = commit_sums | ({64{slot == 3'(m)}} & sums[m]);
  end

  // The write port is registered, so the macro pins see flops.
  always_ff @(posedge clk)
    if (!rst_n)
      cm_we <= 1'b0;
    else
      cm_we <= writing && committed[slot];

  always_ff @(posedge clk) begin
    cm_waddr <= phase ? {1'b1, slot, subcode} : {1'b0, subcode, slot};
    cm_wdata <= phase ? commit_sums : transform(commit_sums);
  end

  assign par_we = run && count == 5'd0;
  assign par_sub = subcode;
  assign par_data = parents;

  // Sum reads
  // The second half of the root g at N = 512 needs each path's x_1 again. Its
  // low half is read into the nibbles of left_word freed by words 0 to 7 and
  // its high half into those freed by words 8 to 15.
  logic       engine_read;
  logic       reload_read;
  logic [3:0] reload_offset;
  logic [2:0] reload_slot;
  logic       load_valid;
  logic [2:0] load_slot;
  logic       load_phase;
  logic       reload_valid;
  logic [2:0] reload_target;
  logic       reload_high;

  assign engine_read = writing && loading;
  assign reload_offset = 4'(root_index - 5'd6);
  assign reload_slot = reload_offset[2:0];
  assign reload_read = root_arrival && root_g && size == 2'd2 && root_index >= 5'd6 && root_index <= 5'd21;

  assign cm_re = engine_read || reload_read;
  assign cm_raddr = engine_read ? {1'b1, phase ? pointer_b[slot] : pointer_c[slot], 2'b00, phase}
                                : {1'b1, pointer_c[reload_slot], 3'b001};

  always_ff @(posedge clk)
    if (!rst_n) begin
      load_valid <= 1'b0;
      reload_valid <= 1'b0;
    end else begin
      load_valid <= engine_read;
      reload_valid <= reload_read;
    end

  always_ff @(posedge clk) begin
    load_slot <= slot;
    load_phase <= phase;
    reload_target <= reload_slot;
    reload_high <= reload_offset[3];
  end

  // Slot state and copy crossbar
  // The update is linear in the old sums and the decision, so every path
  // applies it to its own sums with a zero decision, the crossbar picks the
  // parent's result and the decision adds a fixed mask. This keeps the XOR
  // chain out of the path from sel_parent. A frozen leaf decided in the cycle
  // of a selection always follows an even leaf, whose decision only sets
  // sums[62], so that decision goes into the mask as well.
  logic [63:0] update_mask;
  logic [63:0] decided [8];
  logic [63:0] sums_next [8];
  logic [2:0]  pointer_a_view [8];
  logic [2:0]  pointer_b_view [8];
  logic [2:0]  pointer_c_view [8];
  logic [2:0]  newest_sums [8];

  assign update_mask = update_both ? decide(64'd1 << 62, 1'b0, update_level) : decide(64'd0, 1'b1, copy_level);

  for (genvar m = 0; m < 8; m++) begin : own_update
    assign decided[m] = decide(update_both ? {sums[m][63], 1'b0, sums[m][61:0]} : sums[m], 1'b0, update_level);
  end

  for (genvar k = 0; k < 8; k++) begin : path_state
    logic [7:0]  source;
    logic [63:0] decided_view;
    logic [2:0]  newest_view;

    always_comb begin
      for (int m = 0; m < 8; m++)
        source[m] = copy ? parent[3*k +: 3] == 3'(m) : k == m;
      decided_view = 64'd0;
      newest_view = 3'd0;
      pointer_a_view[k] = 3'd0;
      pointer_b_view[k] = 3'd0;
      pointer_c_view[k] = 3'd0;
      for (int m = 0; m < 8; m++) begin
        decided_view = decided_view | ({64{source[m]}} & decided[m]);
        newest_view = newest_view | ({3{source[m]}} & sums[m][62:60]);
        pointer_a_view[k] = pointer_a_view[k] | ({3{source[m]}} & pointer_a[m]);
        pointer_b_view[k] = pointer_b_view[k] | ({3{source[m]}} & pointer_b[m]);
        pointer_c_view[k] = pointer_c_view[k] | ({3{source[m]}} & pointer_c[m]);
      end
    end

    assign sums_next[k] = copy && copy_bit[k] ? decided_view ^ update_mask : decided_view;

    // sums[62:60] after the selected leaf, for the g steps of levels 2 and 1
    assign newest_sums[k][2] = copy && copy_level == 3'd0 ? copy_bit[k] : newest_view[2];
    assign newest_sums[k][1:0] = copy && copy_level == 3'd1 ? {copy_bit[k], newest_view[2] ^ copy_bit[k]} : newest_view[1:0];
  end

  // Register clocks
  // The sums and the two buffers change in few cycles, so their clocks are
  // gated instead of their inputs held by a mux.
  logic       sums_clk;
  logic       even_clk;

  pdec_clock_gate sums_gate (
    .clk         (clk),
    .enable      (copy || advance && frozen_leaf || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (sums_clk)
  );

  pdec_clock_gate even_gate (
    .clk         (clk),
    .enable      (commit_start && !commit_subcode[0] || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge sums_clk)
    for (int k = 0; k < 8; k++)
      sums[k] <= sums_next[k];

  always_ff @(posedge even_clk)
    for (int k = 0; k < 8; k++)
      even_word[k] <= sums[k];

  for (genvar k = 0; k < 8; k++) begin : left_buffer
    logic        left_clk;
    logic        load;
    logic        reload;
    logic [63:0] stored;

    assign load = load_valid && load_slot == 3'(k);
    assign reload = reload_valid && reload_target == 3'(k);
    assign left_word[k] = stored;

    pdec_clock_gate gate (
      .clk         (clk),
      .enable      (load || reload || !rst_n),
      .test_enable (test_mode),
      .gated_clk   (left_clk)
    );

    always_ff @(posedge left_clk)
      if (load)
        stored <= load_phase ? stored ^ cm_rdata : cm_rdata;
      else if (reload_high)
        stored[63:32] <= cm_rdata[63:32];
      else
        stored[31:0] <= cm_rdata[31:0];
  end

  always_ff @(posedge clk)
    for (int k = 0; k < 8; k++)
      if (frame_start)
        pointer_a[k] <= 3'(k);
      else if (subcode_end) begin
        pointer_a[k] <= 3'(k);
        pointer_b[k] <= pointer_a_view[k];
        pointer_c[k] <= pointer_b_view[k];
      end else if (copy) begin
        pointer_a[k] <= pointer_a_view[k];
        pointer_b[k] <= pointer_b_view[k];
        pointer_c[k] <= pointer_c_view[k];
      end

  always_ff @(posedge clk)
    if (subcode_end)
      for (int k = 0; k < 8; k++)
        parents[3*k +: 3] <= pointer_a_view[k];

  // g-select bits
  // sum_choose names the nibble of this cycle's bank or root step. The high
  // lanes of the root g of N = 128 take the nibble eight above it.
  logic [15:0] choose_high;
  logic [3:0]  even_nibble [8];
  logic [3:0]  left_nibble [8];
  logic        first_half;

  assign choose_high = size == 2'd0 ? {sum_choose[7:0], sum_choose[15:8]} : sum_choose;
  assign first_half = !root_index[4];

  for (genvar j = 0; j < 8; j++) begin : buffer_select
    assign even_nibble[j] = nibble(even_word[j], sum_choose);
    assign left_nibble[j] = nibble(left_word[j], sum_choose);
  end

  for (genvar k = 0; k < 8; k++) begin : select
    logic [3:0] sum_nibble;
    logic [3:0] high_nibble;
    logic [3:0] own_even;
    logic [3:0] own_left;
    logic [3:0] bank_nibble;

    assign sum_nibble = nibble(sums[k], sum_choose);
    assign high_nibble = nibble(sums[k], choose_high);

    always_comb begin
      own_even = 4'd0;
      own_left = 4'd0;
      for (int j = 0; j < 8; j++) begin
        own_even = own_even | ({4{pointer_b[k] == 3'(j)}} & even_nibble[j]);
        own_left = own_left | ({4{first_half ? pointer_b[k] == 3'(j) : k == j}} & left_nibble[j]);
      end
    end
    assign bank_nibble = sum_buffer ? sum_nibble ^ own_even : sum_nibble;

    // root g
    always_comb
      case (size)
        2'd0: root_sum_bits[8*k +: 8] = {high_nibble, sum_nibble};
        2'd1: root_sum_bits[8*k +: 8] = {sum_nibble, sum_nibble ^ own_even};
        default:
          if (first_half)
            root_sum_bits[8*k +: 8] = {sum_nibble ^ own_even, sum_nibble ^ own_even ^ own_left};
          else
            root_sum_bits[8*k +: 8] = {sum_nibble, sum_nibble ^ own_left};
      endcase

    // bank and register steps
    always_comb begin
      sum_bits[PES_PER_PATH*k +: PES_PER_PATH] = PES_PER_PATH'(bank_nibble >> (PES_PER_PATH * lane_group));
      if (step_level1)
        sum_bits[PES_PER_PATH*k +: 2] = newest_sums[k][1:0];
      if (step_leaf)
        sum_bits[PES_PER_PATH*k] = newest_sums[k][2];
    end
  end

endmodule
