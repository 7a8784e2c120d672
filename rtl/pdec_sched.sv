// Decode sequencer and PE array. A walker steps through the SC tree three
// cycles ahead of the PE stage, so that the bank read and crossbar cycles of a
// step overlap the step before, and inserts the bubbles of unfrozen leaves,
// sub-code ends and root steps. Its step slots pass the read, crossbar and PE
// stages, where the eight paths, the bank pointers and the partial sums follow
// them. The first sub-code end of a frame holds the whole pipeline while the
// traceback still reads the previous frame.
module pdec_sched #(
  // Only 2 and 4 are supported.
  parameter int PES_PER_PATH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [511:0] core_mask0,
  input  logic [511:0] core_mask1,

  input  logic         frame_valid,
  input  logic [7:0]   frame_tag,
  input  logic [1:0]   frame_size,
  input  logic         frame_profile,
  input  logic         frame_error,
  output logic         frame_take,
  output logic         root_start,
  output logic         root_op,
  input  logic         root_valid,
  input  logic [4:0]   root_word,
  input  logic [63:0]  root_f,
  input  logic [63:0]  root_g0,
  input  logic [63:0]  root_g1,

  output logic         frame_start,
  output logic         leaf_valid,
  output logic         leaf_frozen,
  output logic [63:0]  leaf_llr,
  input  logic         sel_valid,
  input  logic [23:0]  sel_parent,
  input  logic [7:0]   sel_bit,
  input  logic [7:0]   sel_active,
  output logic         subcode_end,
  output logic         subcode_crc,
  input  logic [7:0]   active,
  input  logic [127:0] metric,
  input  logic [2:0]   best_slot,
  input  logic [15:0]  best_metric,
  input  logic         frame_failed,

  output logic         cm_we,
  output logic [6:0]   cm_waddr,
  output logic [63:0]  cm_wdata,
  output logic         cm_re,
  output logic [6:0]   cm_raddr,
  input  logic [63:0]  cm_rdata,
  output logic         par_we,
  output logic [2:0]   par_sub,
  output logic [23:0]  par_data,
  output logic         tb_start,
  output logic         tb_error,
  output logic [3:0]   tb_subcodes,
  output logic [2:0]   tb_best,
  output logic [7:0]   tb_tag,
  output logic         tb_crc_ok,
  output logic [15:0]  tb_metric,
  input  logic         tb_ready,
  input  logic         tb_busy,

  output logic         idle
);

  // Repeats the localparam of pdec_input.
  localparam int ROOT_LATENCY = 5;

  localparam int LOG_PES = $clog2(PES_PER_PATH);
  localparam int LANE_GROUPS = 4 / PES_PER_PATH;
  localparam int LOG_GROUPS = 2 - LOG_PES;

  localparam logic [2:0] WALK_IDLE = 3'd0;
  localparam logic [2:0] WALK_ROOT = 3'd1;
  localparam logic [2:0] WALK_STEP = 3'd2;
  localparam logic [2:0] WALK_POST = 3'd3;
  localparam logic [2:0] WALK_ROOT_G = 3'd4;
  localparam logic [2:0] WALK_END = 3'd5;

  function automatic logic [3:0] trailing_zeros(input logic [9:0] value);
    logic [3:0] zeros;
    zeros = 4'd10;
    for (int b = 9; b >= 0; b--)
      if (value[b])
        zeros = 4'(b);
    return zeros;
  endfunction

  logic advance;
  logic hold;

  assign advance = !hold;

  // Frame
  logic [1:0]   size;
  logic         profile;
  logic [7:0]   tag;
  logic [3:0]   depth;
  logic [9:0]   leaves;
  logic [511:0] mask;

  assign depth = 4'd7 + {2'd0, size};
  assign leaves = 10'd128 << size;
  assign mask = profile ? core_mask1 : core_mask0;

  // Walker
  logic [2:0] state;
  logic [3:0] level;
  logic       step_g;
  logic [6:0] count;
  logic [5:0] wait_count;
  logic [8:0] leaf;
  logic       frozen;
  logic [2:0] post_index;
  logic [2:0] post_length;
  logic       post_unfrozen;
  logic       post_subcode;
  logic [1:0] post_next;
  logic [3:0] post_level;
  logic       take_guard;
  logic       tb_pending;
  logic       frame_done;
  logic       start_frame;
  logic       take_reported;
  logic       start_root_g;

  assign start_frame = state == WALK_IDLE && frame_valid && !frame_error && !take_guard;
  assign take_reported = state == WALK_IDLE && frame_valid && frame_error && !take_guard && !tb_pending && !frame_done && tb_ready;
  assign start_root_g = state == WALK_ROOT_G && wait_count == 6'd0 && advance;

  assign frame_take = start_frame || take_reported;
  assign frame_start = start_frame;
  assign root_start = start_frame || start_root_g;
  assign root_op = state == WALK_ROOT_G;

  // Step slot as the walker issues it
  logic       issue_valid;
  logic       issue_subcode_end;
  logic [1:0] issue_group;
  logic       issue_upper;
  logic       issue_write;
  logic       issue_forward;
  logic [5:0] issue_address;
  logic [5:0] issue_write_address;
  logic [3:0] issue_index;
  logic       issue_buffer;
  logic       issue_last;
  logic [2:0] issue_leaf_level;

  always_comb begin
    int k;
    int slot_pair;
    int word_index;
    int base;

    k = int'(level);
    issue_valid = state == WALK_STEP;
    issue_subcode_end = state == WALK_POST && post_subcode && post_index == (post_unfrozen ? 3'd2 : 3'd0);
    issue_group = 2'(count & 7'(LANE_GROUPS - 1));
    slot_pair = int'(count) >> LOG_GROUPS;

    if (k <= 3)
      word_index = 0;
    else if (k == 4)
      word_index = slot_pair[0] ? 0 : 1;
    else
      word_index = (slot_pair >> 1) + ((slot_pair & 1) << (k - 4));

    issue_upper = k == 4 ? !slot_pair[0] : slot_pair[0];
    issue_write = k >= 4 && slot_pair[0] && issue_group == 2'(LANE_GROUPS - 1);
    issue_forward = !step_g && (k == 3 || (k == 4 && !slot_pair[0]));
    issue_address = k >= 3 ? 6'((1 << (k - 3)) - 1 + word_index) : 6'd0;
    issue_write_address = k >= 4 ? 6'((1 << (k - 4)) - 1 + (slot_pair >> 1)) : 6'd0;

    case (k)
      3: base = 14;
      4: base = 12;
      5: base = 8;
      default: base = 0;
    endcase
    issue_index = 4'(base + word_index);
    issue_buffer = k == 8 && word_index < 16;

    issue_last = k < 3 || ((int'(count) + 1) << LOG_PES) == (1 << (k - 1));

    // level of the left child that this leaf completes within its sub-code
    issue_leaf_level = 3'd0;
    for (int b = 5; b >= 0; b--)
      if (!leaf[b])
        issue_leaf_level = 3'(b);
    if (&leaf[5:0])
      issue_leaf_level = 3'd6;
  end

  // Leaf bookkeeping
  logic [9:0] next_leaf;
  logic [3:0] next_g_level;
  logic       leaf_subcode_end;
  logic       leaf_last;
  logic       leaf_root;
  logic       leaf_crossbar;
  logic [2:0] leaf_post;

  assign next_leaf = {1'b0, leaf} + 10'd1;
  assign next_g_level = trailing_zeros(next_leaf) + 4'd1;
  assign leaf_subcode_end = &leaf[5:0];
  assign leaf_last = next_leaf == leaves;
  assign leaf_root = next_leaf == leaves >> 1;
  assign leaf_crossbar = !frozen && !leaf_last && !leaf_root && next_g_level >= 4'd3;
  assign leaf_post = {1'b0, !frozen, 1'b0} + {2'd0, leaf_subcode_end} + {2'd0, leaf_crossbar};

  always_ff @(posedge clk)
    if (!rst_n) begin
      state <= WALK_IDLE;
      take_guard <= 1'b0;
    end else begin
      take_guard <= frame_take;
      if (advance)
        case (state)
          WALK_IDLE:
            if (start_frame) begin
              state <= WALK_ROOT;
              wait_count <= 6'(ROOT_LATENCY + (8 << frame_size) - 5);
            end

          WALK_ROOT:
            if (wait_count == 6'd0) begin
              state <= WALK_STEP;
              level <= depth - 4'd1;
              step_g <= 1'b0;
              count <= 7'd0;
            end else
              wait_count <= wait_count - 6'd1;

          WALK_STEP:
            if (!issue_last)
              count <= count + 7'd1;
            else if (level != 4'd1) begin
              level <= level - 4'd1;
              step_g <= 1'b0;
              count <= 7'd0;
            end else begin
              post_index <= 3'd0;
              post_length <= leaf_post;
              post_unfrozen <= !frozen;
              post_subcode <= leaf_subcode_end;
              post_next <= leaf_last ? 2'd2 : leaf_root ? 2'd1 : 2'd0;
              post_level <= next_g_level;
              if (leaf_post == 3'd0) begin
                level <= next_g_level;
                step_g <= 1'b1;
                count <= 7'd0;
              end else
                state <= WALK_POST;
            end

          WALK_POST:
            if (post_index != post_length - 3'd1)
              post_index <= post_index + 3'd1;
            else
              case (post_next)
                2'd0: begin
                  state <= WALK_STEP;
                  level <= post_level;
                  step_g <= 1'b1;
                  count <= 7'd0;
                end
                2'd1: begin
                  state <= WALK_ROOT_G;
                  wait_count <= 6'd3;
                end
                default: begin
                  state <= WALK_END;
                  wait_count <= 6'd2;
                end
              endcase

          WALK_ROOT_G:
            if (wait_count == 6'd0) begin
              state <= WALK_ROOT;
              wait_count <= 6'(ROOT_LATENCY + (8 << size) - 5);
            end else
              wait_count <= wait_count - 6'd1;

          WALK_END:
            if (wait_count == 6'd0)
              state <= WALK_IDLE;
            else
              wait_count <= wait_count - 6'd1;

          default:
            state <= WALK_IDLE;
        endcase
    end

  always_ff @(posedge clk)
    if (start_frame) begin
      size <= frame_size;
      profile <= frame_profile;
      tag <= frame_tag;
      leaf <= 9'd0;
      frozen <= frame_profile ? core_mask1[0] : core_mask0[0];
    end else if (advance && state == WALK_STEP && issue_last && level == 4'd1) begin
      leaf <= next_leaf[8:0];
      frozen <= mask[next_leaf[8:0]];
    end

  // Read stage
  // The slot is registered once more before the bank read, so that the bank
  // address pins see a flop and the walker runs three cycles ahead.
  logic       read_valid;
  logic       read_subcode_end;
  logic [3:0] read_level;
  logic       read_g;
  logic [1:0] read_group;
  logic       read_upper;
  logic       read_write;
  logic       read_forward;
  logic       read_first;
  logic [5:0] read_address;
  logic [5:0] read_write_address;
  logic [3:0] read_index;
  logic       read_buffer;
  logic       read_frozen;
  logic [2:0] read_leaf_level;
  logic       read_bank;

  always_ff @(posedge clk)
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_subcode_end <= 1'b0;
    end else if (advance) begin
      read_valid <= issue_valid;
      read_subcode_end <= issue_subcode_end;
    end

  always_ff @(posedge clk)
    if (advance) begin
      read_level <= level;
      read_g <= step_g;
      read_group <= issue_group;
      read_upper <= issue_upper;
      read_write <= issue_write;
      read_forward <= issue_forward;
      read_first <= count == 7'd0;
      read_address <= issue_address;
      read_write_address <= issue_write_address;
      read_index <= issue_index;
      read_buffer <= issue_buffer;
      read_frozen <= frozen;
      read_leaf_level <= issue_leaf_level;
    end

  assign read_bank = advance && read_valid && read_level >= 4'd3 && !read_forward && read_group == 2'd0;

  // Crossbar stage
  logic       cross_valid;
  logic       cross_subcode_end;
  logic [3:0] cross_level;
  logic       cross_g;
  logic [1:0] cross_group;
  logic       cross_upper;
  logic       cross_write;
  logic       cross_forward;
  logic       cross_first;
  logic [5:0] cross_write_address;
  logic [3:0] cross_index;
  logic       cross_buffer;
  logic       cross_frozen;
  logic [2:0] cross_leaf_level;
  logic       cross_load;

  always_ff @(posedge clk)
    if (!rst_n) begin
      cross_valid <= 1'b0;
      cross_subcode_end <= 1'b0;
    end else if (advance) begin
      cross_valid <= read_valid;
      cross_subcode_end <= read_subcode_end;
    end

  always_ff @(posedge clk)
    if (advance) begin
      cross_level <= read_level;
      cross_g <= read_g;
      cross_group <= read_group;
      cross_upper <= read_upper;
      cross_write <= read_write;
      cross_forward <= read_forward;
      cross_first <= read_first;
      cross_write_address <= read_write_address;
      cross_index <= read_index;
      cross_buffer <= read_buffer;
      cross_frozen <= read_frozen;
      cross_leaf_level <= read_leaf_level;
    end

  assign cross_load = advance && cross_valid && cross_level >= 4'd3 && !cross_forward && cross_group == 2'd0;

  // PE stage
  // The step kind is decoded on the way in, so that the wide fan-out to the
  // paths starts at a flop.
  logic        pe_subcode_end;
  logic        pe_word_step;
  logic        pe_level2_step;
  logic        pe_level1_step;
  logic        pe_leaf_step;
  logic [3:0]  pe_level;
  logic [1:0]  pe_group;
  logic        pe_write;
  logic        pe_first;
  logic [5:0]  pe_write_address;
  logic [15:0] pe_choose;
  logic        pe_buffer;
  logic        pe_frozen;
  logic [2:0]  pe_leaf_level;
  logic        pe_word;
  logic        pe_level2;
  logic        pe_level1;
  logic        pe_leaf;

  always_ff @(posedge clk)
    if (!rst_n) begin
      pe_subcode_end <= 1'b0;
      pe_word_step <= 1'b0;
      pe_level2_step <= 1'b0;
      pe_level1_step <= 1'b0;
      pe_leaf_step <= 1'b0;
    end else if (advance) begin
      pe_subcode_end <= cross_subcode_end;
      pe_word_step <= cross_valid && cross_level >= 4'd4;
      pe_level2_step <= cross_valid && cross_level == 4'd3;
      pe_level1_step <= cross_valid && cross_level == 4'd2;
      pe_leaf_step <= cross_valid && cross_level == 4'd1;
    end

  always_ff @(posedge clk)
    if (advance) begin
      pe_level <= cross_level;
      pe_group <= cross_group;
      pe_write <= cross_write;
      pe_first <= cross_first;
      pe_write_address <= cross_write_address;
      for (int i = 0; i < 16; i++)
        pe_choose[i] <= cross_index == 4'(i);
      pe_buffer <= cross_buffer;
      pe_frozen <= cross_frozen;
      pe_leaf_level <= cross_leaf_level;
    end

  assign pe_word = advance && pe_word_step;
  assign pe_level2 = advance && pe_level2_step;
  assign pe_level1 = advance && pe_level1_step;
  assign pe_leaf = advance && pe_leaf_step;

  // Bank write stage
  logic       bank_write;
  logic [5:0] bank_write_address;
  logic       root_g_step;

  always_ff @(posedge clk)
    if (!rst_n)
      bank_write <= 1'b0;
    else
      bank_write <= root_valid || (pe_word && pe_write);

  always_ff @(posedge clk)
    if (root_valid)
      bank_write_address <= 6'((8 << size) - 1) + {1'b0, root_word};
    else
      bank_write_address <= pe_write_address;

  always_ff @(posedge clk)
    if (root_start)
      root_g_step <= root_op;

  // Root arrivals
  // A local count follows the input stage's words, so that the root g takes
  // its g-select bits from flops rather than from root_word.
  logic [5:0]  root_timer;
  logic        root_running;
  logic        root_arrival;
  logic [4:0]  root_index;
  logic [15:0] root_choose;
  logic [5:0]  root_next;

  assign root_next = root_timer + 6'd1;

  always_ff @(posedge clk)
    if (!rst_n) begin
      root_running <= 1'b0;
      root_arrival <= 1'b0;
    end else begin
      if (root_start)
        root_running <= 1'b1;
      else if (root_next == 6'(ROOT_LATENCY + (8 << size)))
        root_running <= 1'b0;
      root_arrival <= root_running && root_next >= 6'(ROOT_LATENCY) && root_next < 6'(ROOT_LATENCY + (8 << size));
    end

  always_ff @(posedge clk) begin
    root_timer <= root_start ? 6'd1 : root_next;
    root_index <= 5'(root_next - 6'(ROOT_LATENCY));
    root_choose <= root_next == 6'(ROOT_LATENCY) ? 16'd1 : {root_choose[14:0], root_choose[15]};
  end

  always_ff @(posedge clk)
    if (rst_n) assert (root_valid == root_arrival && (!root_valid || root_word == root_index)) else $error("root word out of step");

  // Leaves and sub-code ends
  logic [2:0] pending_level;
  logic [6:0] unfrozen_count;
  logic [2:0] subcode;
  logic       commit_pending;
  logic [2:0] commit_subcode;
  logic       commit_start;
  logic       commit_busy;
  logic       last_subcode;

  assign subcode_end = advance && pe_subcode_end;
  assign subcode_crc = unfrozen_count >= 7'd7;
  assign last_subcode = subcode == 3'(((2 << size) - 1));
  assign commit_start = commit_pending && advance;

  always_ff @(posedge clk)
    if (!rst_n) begin
      leaf_valid <= 1'b0;
      commit_pending <= 1'b0;
      frame_done <= 1'b0;
      hold <= 1'b0;
    end else begin
      leaf_valid <= pe_leaf;
      frame_done <= subcode_end && last_subcode;
      if (subcode_end)
        commit_pending <= 1'b1;
      else if (commit_start)
        commit_pending <= 1'b0;
      hold <= (hold || (subcode_end && subcode == 3'd0)) && (tb_busy || tb_pending);
    end

  // Selection ahead
  // sel_valid follows an unfrozen leaf by exactly three cycles, so the level of
  // the partial-sum update and whether a frozen leaf is decided in the same
  // cycle are known a cycle ahead and come to pdec_psum from flops.
  logic [2:0] selection_due;
  logic [2:0] update_level;
  logic       update_both;
  logic       cross_frozen_leaf;

  assign cross_frozen_leaf = cross_valid && cross_level == 4'd1 && cross_frozen;

  always_ff @(posedge clk)
    if (!rst_n)
      selection_due <= 3'd0;
    else
      selection_due <= {selection_due[1:0], pe_leaf && !pe_frozen};

  always_ff @(posedge clk) begin
    update_level <= cross_frozen_leaf ? cross_leaf_level : pending_level;
    update_both <= selection_due[1] && cross_frozen_leaf;
  end

  always_ff @(posedge clk)
    if (rst_n) assert (sel_valid == selection_due[2]) else $error("selection out of step");

  always_ff @(posedge clk)
    if (!rst_n)
      leaf_frozen <= 1'b0;
    else if (pe_leaf)
      leaf_frozen <= pe_frozen;

  always_ff @(posedge clk)
    if (pe_leaf && !pe_frozen)
      pending_level <= pe_leaf_level;

  always_ff @(posedge clk)
    if (!rst_n || start_frame) begin
      subcode <= 3'd0;
      unfrozen_count <= 7'd0;
    end else if (subcode_end) begin
      subcode <= subcode + 3'd1;
      unfrozen_count <= 7'd0;
    end else if (pe_leaf && !pe_frozen)
      unfrozen_count <= unfrozen_count + 7'd1;

  always_ff @(posedge clk)
    if (subcode_end)
      commit_subcode <= subcode;

  // Traceback hand-over
  logic [7:0]  pending_tag;
  logic [2:0]  pending_best;
  logic        pending_crc_ok;
  logic [15:0] pending_metric;
  logic [3:0]  pending_subcodes;
  logic        start_decoded;

  // A decoded frame goes to the traceback once its own last commit has ended.
  // While the pipeline is held, the commit that waits is the next frame's
  // first, which waits for this hand-over, so it does not delay it.
  assign start_decoded = tb_pending && tb_ready && !commit_busy && (!commit_pending || hold);

  always_ff @(posedge clk)
    if (!rst_n)
      tb_pending <= 1'b0;
    else if (frame_done)
      tb_pending <= 1'b1;
    else if (start_decoded)
      tb_pending <= 1'b0;

  always_ff @(posedge clk)
    if (frame_done) begin
      pending_tag <= tag;
      pending_best <= best_slot;
      pending_crc_ok <= !frame_failed;
      pending_metric <= best_metric;
      pending_subcodes <= 4'd2 << size;
    end

  assign tb_start = start_decoded || take_reported;
  assign tb_error = !tb_pending;
  assign tb_tag = tb_pending ? pending_tag : frame_tag;
  assign tb_best = pending_best;
  assign tb_crc_ok = pending_crc_ok;
  assign tb_metric = pending_metric;
  assign tb_subcodes = pending_subcodes;

  assign idle = state == WALK_IDLE && !tb_pending && !frame_done && !commit_pending && !commit_busy;

  // Paths
  logic [7:0]   active_view;
  logic         path_busy;
  logic [511:0] bank_data;
  logic [511:0] crossbar_data;
  logic [383:0] held_all;
  logic [255:0] results_all;
  logic [8*PES_PER_PATH-1:0] sum_bits;
  logic [63:0]  root_sum_bits;

  assign active_view = sel_valid ? sel_active : active;
  assign path_busy = cross_load || pe_word || pe_level2 || pe_level1 || pe_leaf || bank_write || root_valid || sel_valid;

  for (genvar k = 0; k < 8; k++) begin : path
    pdec_path #(
      .PES_PER_PATH (PES_PER_PATH),
      .SLOT         (k)
    ) unit (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .enable        (path_busy && active_view[k]),
      .read_enable   (read_bank),
      .read_address  (read_address),
      .read_data     (bank_data[64*k +: 64]),
      .crossbar_load (cross_load),
      .crossbar_word (crossbar_data[64*k +: 64]),
      .advance       (advance),
      .next_word     (cross_valid && cross_level >= 4'd4),
      .next_level2   (cross_valid && cross_level == 4'd3),
      .next_level1   (cross_valid && cross_level == 4'd2),
      .next_leaf     (cross_valid && cross_level == 4'd1),
      .next_g        (cross_g),
      .next_forward  (cross_forward),
      .next_group    (cross_group),
      .next_upper    (cross_upper),
      .sum_bits      (sum_bits[PES_PER_PATH*k +: PES_PER_PATH]),
      .copy          (sel_valid),
      .parent        (sel_parent[3*k +: 3]),
      .held_all      (held_all),
      .held          (held_all[48*k +: 48]),
      .results_all   (results_all),
      .results       (results_all[32*k +: 32]),
      .root_load     (root_valid),
      .root_g        (root_g_step),
      .root_sum_bits (root_sum_bits[8*k +: 8]),
      .root_f        (root_f),
      .root_g0       (root_g0),
      .root_g1       (root_g1),
      .write_enable  (bank_write),
      .write_address (bank_write_address),
      .leaf_llr      (leaf_llr[8*k +: 8])
    );
  end

  pdec_llr_xbar crossbar (
    .clk           (clk),
    .copy          (sel_valid),
    .parent        (sel_parent),
    .own_write     (root_start || (pe_word && pe_first)),
    .own_level     (root_start ? 3'(start_frame ? frame_size : size) + 3'd3 : 3'(pe_level - 4'd4)),
    .read_level    (3'(cross_level - 4'd3)),
    .bank_data     (bank_data),
    .crossbar_data (crossbar_data)
  );

  pdec_psum #(
    .PES_PER_PATH (PES_PER_PATH)
  ) partial_sums (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .size            (size),
    .frame_start     (start_frame),
    .copy            (sel_valid),
    .parent          (sel_parent),
    .copy_bit        (sel_bit),
    .copy_level      (pending_level),
    .advance         (advance),
    .frozen_leaf     (pe_leaf_step && pe_frozen),
    .update_level    (update_level),
    .update_both     (update_both),
    .subcode_end     (subcode_end),
    .step_level1     (pe_level1_step),
    .step_leaf       (pe_leaf_step),
    .sum_choose      (root_arrival ? root_choose : pe_choose),
    .sum_buffer      (pe_buffer),
    .lane_group      (pe_group),
    .sum_bits        (sum_bits),
    .root_arrival    (root_arrival),
    .root_g          (root_g_step),
    .root_index      (root_index),
    .root_sum_bits   (root_sum_bits),
    .commit_start    (commit_start),
    .commit_subcode  (commit_subcode),
    .active          (active),
    .commit_busy     (commit_busy),
    .cm_we           (cm_we),
    .cm_waddr        (cm_waddr),
    .cm_wdata        (cm_wdata),
    .cm_re           (cm_re),
    .cm_raddr        (cm_raddr),
    .cm_rdata        (cm_rdata),
    .par_we          (par_we),
    .par_sub         (par_sub),
    .par_data        (par_data)
  );

endmodule
