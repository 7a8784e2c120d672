// Path metrics, survivor selection, CRC-6 per sub-code and pruning for the
// eight list slots. At an unfrozen leaf each active slot offers a better
// candidate (its metric) and a worse one (its metric plus |L|). The rank
// cycle compares the candidates pairwise and the select cycle counts ranks
// and picks the candidate of each new slot. A frozen leaf adds its penalty
// in place, and a sub-code end prunes the state left by that cycle's update.
module pdec_metric (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_start,
  input  logic         leaf_valid,
  input  logic         leaf_frozen,
  input  logic [63:0]  leaf_llr,
  input  logic         subcode_end,
  input  logic         subcode_crc,
  output logic         sel_valid,
  output logic [23:0]  sel_parent,
  output logic [7:0]   sel_bit,
  output logic [7:0]   sel_active,
  output logic [7:0]   active,
  output logic [127:0] metric,
  output logic [2:0]   best_slot,
  output logic [15:0]  best_metric,
  output logic         frame_failed
);

  // a + b + carry_in over eight bits with a Kogge-Stone carry tree
  function automatic logic [8:0] add(input logic [7:0] a, input logic [7:0] b, input logic carry_in);
    logic [7:0] propagate;
    logic [7:0] carry_generate;
    logic [7:0] carry_propagate;
    propagate = a ^ b;
    carry_generate = a & b;
    carry_generate[0] = carry_generate[0] | (propagate[0] & carry_in);
    carry_propagate = propagate;
    for (int span = 1; span < 8; span = 2 * span)
      for (int i = 7; i >= span; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i-span]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i-span];
      end
    return {carry_generate[7], propagate ^ {carry_generate[6:0], carry_in}};
  endfunction

  // a <= b from a tree of greater and equal flags
  function automatic logic not_above(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] greater;
    logic [7:0] equal;
    greater = a & ~b;
    equal = ~(a ^ b);
    for (int span = 1; span < 8; span = 2 * span)
      for (int i = 0; i + span < 8; i = i + 2 * span) begin
        greater[i] = greater[i+span] | (equal[i+span] & greater[i]);
        equal[i] = equal[i+span] & equal[i];
      end
    return !greater[0];
  endfunction

  // Whether {high_j + carry_j, low_j} <= {high_k + carry_k, low_k}, given
  // high_gap = high_k - high_j and whether low_j <= low_k. The high gap comes
  // from the registers and is ready long before the low-byte carries.
  function automatic logic split_not_above(input logic [8:0] high_gap, input logic carry_j, input logic carry_k,
                                           input logic low_not_above);
    logic above_zero;
    logic equal;
    case ({carry_j, carry_k})
      2'b01: begin
        above_zero = !high_gap[8];
        equal = high_gap == 9'h1FF;
      end
      2'b10: begin
        above_zero = !high_gap[8] && high_gap > 9'd1;
        equal = high_gap == 9'd1;
      end
      default: begin
        above_zero = !high_gap[8] && high_gap != 9'd0;
        equal = high_gap == 9'd0;
      end
    endcase
    return above_zero || (equal && low_not_above);
  endfunction

  // Number of candidates that lead, summed by slot in a balanced tree. A
  // slot's worse candidate leads only when its better one does, so the two
  // bits of slot j count as {worse, better ^ worse}.
  function automatic logic [4:0] count_leading(input logic [15:0] leading);
    logic [1:0] slot_count [8];
    logic [2:0] pair_count [4];
    logic [3:0] half_count [2];
    for (int j = 0; j < 8; j++)
      slot_count[j] = {leading[2*j+1], leading[2*j] ^ leading[2*j+1]};
    for (int i = 0; i < 4; i++)
      pair_count[i] = {1'b0, slot_count[2*i]} + {1'b0, slot_count[2*i+1]};
    for (int i = 0; i < 2; i++)
      half_count[i] = {1'b0, pair_count[2*i]} + {1'b0, pair_count[2*i+1]};
    return {1'b0, half_count[0]} + {1'b0, half_count[1]};
  endfunction

  logic [15:0] slot_metric [8];
  logic [5:0]  crc [8];

  // order[j][k], for j < k, means that slot j's metric is not above slot k's
  logic [7:0]  order [8];

  for (genvar k = 0; k < 8; k++) begin : slots
    assign slot_metric[k] = metric[16*k +: 16];
  end

  // Leaf penalties
  // |L| is the low seven bits of L or ~L plus the sign bit, which enters as
  // the carry of the low-byte sum.
  // The largest metric is 512 x 127 = 65,024, so no metric sum can wrap.
  logic        frozen_leaf;
  logic        unfrozen_leaf;
  logic [7:0]  hard;
  logic [6:0]  magnitude [8];
  logic [7:0]  worse_low [8];
  logic [7:0]  carry;
  logic [15:0] worse [8];

  assign frozen_leaf = leaf_valid && leaf_frozen;
  assign unfrozen_leaf = leaf_valid && !leaf_frozen;

  for (genvar k = 0; k < 8; k++) begin : penalty
    logic [7:0] high;
    assign hard[k] = leaf_llr[8*k+7];
    assign magnitude[k] = leaf_llr[8*k +: 7] ^ {7{hard[k]}};
    assign {carry[k], worse_low[k]} = add(slot_metric[k][7:0], {1'b0, magnitude[k]}, hard[k]);
    assign high = slot_metric[k][15:8];
    assign worse[k] = {carry[k] ? high + 8'd1 : high, worse_low[k]};
  end

  // Comparisons across slots
  // better_worse[j][k] means that the better candidate of slot j is not
  // above the worse one of slot k, and likewise for the other two. Each is
  // split into a low-byte compare and a high-byte gap.
  logic [7:0] better_worse [8];
  logic [7:0] worse_better [8];
  logic [7:0] worse_worse [8];

  for (genvar j = 0; j < 8; j++) begin : compare
    for (genvar k = j + 1; k < 8; k++) begin : pair
      logic [8:0] high_difference;
      logic [8:0] high_gap;
      logic       low_better_worse;
      logic       low_worse_better;
      logic       low_worse_worse;

      assign high_difference = add(slot_metric[k][15:8], ~slot_metric[j][15:8], 1'b1);
      assign high_gap = {!high_difference[8], high_difference[7:0]};
      assign low_better_worse = not_above(slot_metric[j][7:0], worse_low[k]);
      assign low_worse_better = not_above(worse_low[j], slot_metric[k][7:0]);
      assign low_worse_worse = not_above(worse_low[j], worse_low[k]);
      assign better_worse[j][k] = split_not_above(high_gap, 1'b0, carry[k], low_better_worse);
      assign worse_better[j][k] = split_not_above(high_gap, carry[j], 1'b0, low_worse_better);
      assign worse_worse[j][k] = split_not_above(high_gap, carry[j], carry[k], low_worse_worse);
    end
  end

  // Rank cycle
  // Candidate 2k is the better one of slot k and 2k+1 the worse one.
  // ranked_ahead[a][b], for a in a lower slot than b, means that a ranks
  // before b, with the candidates of inactive slots last.
  logic        ranked;
  logic [7:0]  ranked_hard;
  logic [6:0]  ranked_magnitude [8];
  logic [15:0] ranked_ahead [16];

  always_ff @(posedge clk)
    if (!rst_n || frame_start)
      ranked <= 1'b0;
    else
      ranked <= unfrozen_leaf;

  always_ff @(posedge clk)
    if (unfrozen_leaf) begin
      ranked_hard <= hard;
      for (int j = 0; j < 8; j++) begin
        ranked_magnitude[j] <= magnitude[j];
        for (int k = 0; k < 8; k++)
          if (k > j) begin
            ranked_ahead[2*j][2*k] <= active[j] && (!active[k] || order[j][k]);
            ranked_ahead[2*j][2*k+1] <= active[j] && (!active[k] || better_worse[j][k]);
            ranked_ahead[2*j+1][2*k] <= active[j] && (!active[k] || worse_better[j][k]);
            ranked_ahead[2*j+1][2*k+1] <= active[j] && (!active[k] || worse_worse[j][k]);
          end
      end
    end

  // Select cycle
  // The better candidate of a slot always ranks before its worse one, since
  // a tie means L = 0, where the better one also has the lower index.
  logic [4:0]  rank [16];
  logic [15:0] pick [8];

  for (genvar b = 0; b < 16; b++) begin : count
    logic [15:0] leading;
    for (genvar a = 0; a < 16; a++) begin : rivals
      if (a / 2 == b / 2) begin : own
        assign leading[a] = a < b;
      end else if (a < b) begin : earlier
        assign leading[a] = ranked_ahead[a][b];
      end else begin : later
        assign leading[a] = !ranked_ahead[b][a];
      end
    end
    assign rank[b] = count_leading(leading);
  end

  for (genvar r = 0; r < 8; r++) begin : choose
    for (genvar c = 0; c < 16; c++) begin : candidates
      assign pick[r][c] = active[c/2] && rank[c] == r;
    end
  end

  logic [23:0] chosen_parent;
  logic [7:0]  chosen_bit;
  logic [7:0]  chosen_active;
  logic [7:0]  chosen_worse;

  always_comb
    for (int r = 0; r < 8; r++) begin
      chosen_parent[3*r +: 3] = 3'd0;
      chosen_bit[r] = 1'b0;
      chosen_active[r] = 1'b0;
      chosen_worse[r] = 1'b0;
      for (int c = 0; c < 16; c++) begin
        chosen_parent[3*r +: 3] = chosen_parent[3*r +: 3] | ({3{pick[r][c]}} & 3'(c / 2));
        chosen_bit[r] = chosen_bit[r] | (pick[r][c] && (ranked_hard[c/2] ^ (c % 2 == 1)));
        chosen_active[r] = chosen_active[r] | pick[r][c];
        chosen_worse[r] = chosen_worse[r] | (pick[r][c] && c % 2 == 1);
      end
    end

  // Selection registers
  logic [7:0] sel_worse;

  always_ff @(posedge clk)
    if (!rst_n || frame_start)
      sel_valid <= 1'b0;
    else
      sel_valid <= ranked;

  always_ff @(posedge clk)
    if (!rst_n) begin
      sel_parent <= 24'd0;
      sel_bit <= 8'd0;
      sel_active <= 8'd0;
      sel_worse <= 8'd0;
    end else if (ranked && !frame_start) begin
      sel_parent <= chosen_parent;
      sel_bit <= chosen_bit;
      sel_active <= chosen_active;
      sel_worse <= chosen_worse;
    end

  // New slots from their parents
  logic [15:0] sel_metric [8];
  logic [5:0]  sel_crc [8];

  for (genvar r = 0; r < 8; r++) begin : inherit
    logic [2:0]  parent;
    logic [5:0]  parent_crc;
    logic [15:0] parent_metric;
    logic [6:0]  penalty_magnitude;
    logic        penalty_carry;
    logic [7:0]  low;
    logic        low_carry;
    assign parent = sel_parent[3*r +: 3];
    assign parent_crc = crc[parent];
    assign parent_metric = slot_metric[parent];
    assign penalty_magnitude = ranked_magnitude[parent] & {7{sel_worse[r]}};
    assign penalty_carry = ranked_hard[parent] && sel_worse[r];
    assign {low_carry, low} = add(parent_metric[7:0], {1'b0, penalty_magnitude}, penalty_carry);
    assign sel_metric[r] = !sel_active[r] ? 16'd0 : {parent_metric[15:8] + {7'd0, low_carry}, low};
    assign sel_crc[r] = {parent_crc[4:0], 1'b0} ^ (parent_crc[5] != sel_bit[r] ? 6'b100001 : 6'b000000);
  end

  // State after this cycle's leaf or selection
  logic [7:0]  updated_active;
  logic [15:0] updated_metric [8];
  logic [7:0]  passed;

  for (genvar k = 0; k < 8; k++) begin : update
    logic [5:0] updated_crc;
    assign updated_active[k] = sel_valid ? sel_active[k] : active[k];
    assign updated_crc = sel_valid ? sel_crc[k] : crc[k];
    assign passed[k] = updated_crc == 6'd0;
    assign updated_metric[k] = sel_valid ? sel_metric[k]
                             : frozen_leaf && active[k] && hard[k] ? worse[k] : slot_metric[k];
  end

  // Slot order after the update
  // New slots come in rank order, so after a selection no slot's metric is
  // above that of a higher slot.
  logic [7:0] updated_order [8];

  for (genvar j = 0; j < 8; j++) begin : reorder
    for (genvar k = j + 1; k < 8; k++) begin : pair
      logic better_first;
      logic worse_first;

      assign better_first = hard[k] ? better_worse[j][k] : order[j][k];
      assign worse_first = hard[k] ? worse_worse[j][k] : worse_better[j][k];
      assign updated_order[j][k] = sel_valid ? 1'b1
                                 : !frozen_leaf ? order[j][k]
                                 : hard[j] ? worse_first : better_first;

      always_ff @(posedge clk)
        if (!rst_n || frame_start)
          order[j][k] <= 1'b1;
        else
          order[j][k] <= updated_order[j][k];
    end
  end

  // Lowest metric among the active and among the passing slots
  logic [7:0] survivors;
  logic [7:0] best_all;
  logic [7:0] best_passed;

  assign survivors = updated_active & passed;

  for (genvar k = 0; k < 8; k++) begin : leader
    logic [7:0] wins;
    for (genvar j = 0; j < 8; j++) begin : rivals
      if (j < k) begin : earlier
        assign wins[j] = !updated_order[j][k];
      end else if (j > k) begin : later
        assign wins[j] = updated_order[k][j];
      end else begin : self
        assign wins[j] = 1'b1;
      end
    end
    assign best_all[k] = updated_active[k] && &(wins | ~updated_active);
    assign best_passed[k] = survivors[k] && &(wins | ~survivors);
  end

  // Pruning
  logic       prune;
  logic       all_failed;
  logic [7:0] next_active;

  assign prune = subcode_end && subcode_crc;
  assign all_failed = prune && survivors == 8'd0;

  always_comb
    if (!prune)
      next_active = updated_active;
    else if (all_failed)
      next_active = best_all;
    else
      next_active = survivors;

  // Best slot
  // Both leaders are encoded before the CRCs choose between them, because
  // the choice is known early.
  logic [2:0]  slot_of_all;
  logic [2:0]  slot_of_passed;
  logic [15:0] metric_of_all;
  logic [15:0] metric_of_passed;
  logic [2:0]  next_best_slot;
  logic [15:0] next_best_metric;

  always_comb begin
    slot_of_all = 3'd0;
    slot_of_passed = 3'd0;
    metric_of_all = 16'd0;
    metric_of_passed = 16'd0;
    for (int k = 0; k < 8; k++) begin
      slot_of_all = slot_of_all | ({3{best_all[k]}} & 3'(k));
      slot_of_passed = slot_of_passed | ({3{best_passed[k]}} & 3'(k));
      metric_of_all = metric_of_all | ({16{best_all[k]}} & updated_metric[k]);
      metric_of_passed = metric_of_passed | ({16{best_passed[k]}} & updated_metric[k]);
    end
  end

  assign next_best_slot = prune && !all_failed ? slot_of_passed : slot_of_all;
  assign next_best_metric = prune && !all_failed ? metric_of_passed : metric_of_all;

  // Slot state
  // A pruned slot keeps its metric, so that the metric registers do not wait
  // for the all-fail choice. A slot left empty by a selection reads 0.

  always_ff @(posedge clk)
    if (!rst_n || frame_start) begin
      active <= 8'd1;
      metric <= 128'd0;
      best_slot <= 3'd0;
      best_metric <= 16'd0;
      frame_failed <= 1'b0;
    end else begin
      active <= next_active;
      for (int k = 0; k < 8; k++)
        metric[16*k +: 16] <= updated_metric[k];
      best_slot <= next_best_slot;
      best_metric <= next_best_metric;
      frame_failed <= frame_failed || all_failed;
    end

  // CRC registers
  always_ff @(posedge clk)
    for (int k = 0; k < 8; k++)
      if (!rst_n || frame_start || subcode_end)
        crc[k] <= 6'd0;
      else if (sel_valid)
        crc[k] <= sel_crc[k];

  // The rank, select and apply cycles read the slot state as it stood at the
  // leaf, so nothing else may change it until the selection is applied.
  always_ff @(posedge clk)
    if (rst_n) assert (!(leaf_valid && (ranked || sel_valid))) else $error("leaf during a selection");

  always_ff @(posedge clk)
    if (rst_n) assert (!(subcode_end && (ranked || unfrozen_leaf))) else $error("sub-code end during a selection");

endmodule
