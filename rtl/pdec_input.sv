// Input stage. Descriptors wait in a four-entry queue, and LLR beats pass a
// two-entry skid buffer into the channel buffer, which holds one frame in each
// of its two slots and gives way to the decoder's reads. A root step reads the
// taken frame's beats in groups of four, keeps them in shift chains until the
// fourth beat of the group is in, and then sends one level n-1 word a cycle.
module pdec_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [95:0] llr_data,
  input  logic        llr_last,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,
  input  logic        core_enable,
  input  logic [5:0]  core_profile_ok,
  output logic        frame_valid,
  output logic [7:0]  frame_tag,
  output logic [1:0]  frame_size,
  output logic        frame_profile,
  output logic        frame_error,
  input  logic        frame_take,
  input  logic        root_start,
  input  logic        root_op,
  output logic        root_valid,
  output logic [4:0]  root_word,
  output logic [63:0] root_f,
  output logic [63:0] root_g0,
  output logic [63:0] root_g1,
  output logic        idle
);

  localparam int ROOT_LATENCY = 5;

  // Descriptor queue
  // An entry keeps the tag, size and profile, and in bit 11 whether the size
  // code or a reserved bit already rules the frame out.
  logic [11:0] queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic [2:0]  queue_count_next;
  logic        desc_ready_reg;
  logic        desc_push;
  logic [11:0] desc_entry;

  assign desc_ready = desc_ready_reg && rst_n;
  assign desc_push = desc_valid && desc_ready;
  assign desc_entry = {desc_data[31:11] != 21'd0 || desc_data[9:8] == 2'd3, desc_data[10:0]};
  assign queue_count_next = queue_count + 3'(desc_push) - 3'(frame_take);

  always_ff @(posedge clk)
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      desc_ready_reg <= 1'b0;
    end else begin
      queue_head <= queue_head + 2'(frame_take);
      queue_tail <= queue_tail + 2'(desc_push);
      queue_count <= queue_count_next;
      desc_ready_reg <= core_enable && queue_count_next != 3'd4;
    end

  always_ff @(posedge clk)
    if (desc_push)
      queue[queue_tail] <= desc_entry;

  // Channel buffer slots
  // Frames fill the two slots in turn. A slot is used from the first beat of
  // its frame until the frame is reported or its root g step has read it.
  logic [1:0] slot_used;
  logic [1:0] slot_complete;
  logic [2:0] slot_length [2];
  logic       head_slot;
  logic       fill_slot;
  logic [5:0] fill_beat;
  logic       decode_held;
  logic       decode_slot;
  logic [1:0] decode_size;
  logic       root_slot;
  logic       root_release;

  // Oldest frame
  // The frame outputs are registered from the state after this cycle's take,
  // descriptor and beat, so that the sequencer's take and root_start, which
  // reach the channel buffer in the same cycle, start at a flop.
  logic [1:0]  next_head;
  logic        next_head_slot;
  logic [11:0] next_entry;
  logic [1:0]  next_complete;
  logic [2:0]  next_length;
  logic [2:0]  ended_length;
  logic        next_profile_loaded;
  logic        next_length_ok;
  logic        frame_end;

  assign next_head = queue_head + 2'(frame_take);
  assign next_head_slot = head_slot ^ frame_take;
  assign next_entry = queue_count == 3'(frame_take) ? desc_entry : queue[next_head];
  assign ended_length = {fill_beat == 6'd31, fill_beat == 6'd15, fill_beat == 6'd7};
  assign next_length = frame_end && fill_slot == next_head_slot ? ended_length : slot_length[next_head_slot];

  always_comb begin
    next_complete = slot_complete;
    if (frame_end)
      next_complete[fill_slot] = 1'b1;
    if (frame_take && frame_error)
      next_complete[head_slot] = 1'b0;
    if (root_release)
      next_complete[root_slot] = 1'b0;
  end

  always_comb begin
    next_profile_loaded = 1'b0;
    next_length_ok = 1'b0;
    for (int z = 0; z < 3; z++)
      if (next_entry[9:8] == 2'(z)) begin
        next_profile_loaded = core_profile_ok[3*next_entry[10] + z];
        next_length_ok = next_length[z];
      end
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_error <= 1'b0;
      frame_tag <= 8'd0;
      frame_size <= 2'd0;
      frame_profile <= 1'b0;
    end else begin
      frame_valid <= queue_count_next != 3'd0 && next_complete[next_head_slot];
      frame_error <= next_entry[11] || !next_profile_loaded || !next_length_ok;
      frame_tag <= next_entry[7:0];
      frame_size <= next_entry[9:8];
      frame_profile <= next_entry[10];
    end

  assign idle = queue_count == 3'd0 && !decode_held;

  // Skid buffer
  logic [96:0] skid_entry0;
  logic [96:0] skid_entry1;
  logic [96:0] skid_head;
  logic        skid_write;
  logic        skid_read;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        llr_ready_reg;
  logic        skid_push;
  logic        skid_pop;
  logic        skid_clk0;
  logic        skid_clk1;

  assign llr_ready = llr_ready_reg && rst_n;
  assign skid_push = llr_valid && llr_ready;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
  assign skid_head = skid_read ? skid_entry1 : skid_entry0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      skid_write <= 1'b0;
      skid_read <= 1'b0;
      skid_count <= 2'd0;
      llr_ready_reg <= 1'b1;
    end else begin
      skid_write <= skid_write ^ skid_push;
      skid_read <= skid_read ^ skid_pop;
      skid_count <= skid_count_next;
      llr_ready_reg <= skid_count_next != 2'd2;
    end

  pdec_clock_gate skid_gate0 (
    .clk         (clk),
    .enable      (skid_push && !skid_write || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (skid_clk0)
  );

  pdec_clock_gate skid_gate1 (
    .clk         (clk),
    .enable      (skid_push && skid_write || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (skid_clk1)
  );

  always_ff @(posedge skid_clk0)
    skid_entry0 <= {llr_last, llr_data};

  always_ff @(posedge skid_clk1)
    skid_entry1 <= {llr_last, llr_data};

  // Root step control
  // root_cycle counts from 0 in the root_start cycle. Reads run on cycles 0 to
  // N/16-1 and word w is formed in cycle w + ROOT_LATENCY - 1.
  logic       root_busy;
  logic [5:0] root_cycle;
  logic       root_g;
  logic [1:0] root_size;
  logic [5:0] root_words;
  logic       channel_read;
  logic       read_slot;
  logic [4:0] read_beat;
  logic       form_word;

  assign root_words = root_size == 2'd0 ? 6'd8 : root_size == 2'd1 ? 6'd16 : 6'd32;
  assign channel_read = root_start || root_busy && root_cycle < root_words;
  assign form_word = root_busy && root_cycle >= 6'(ROOT_LATENCY - 1) && root_cycle < root_words + 6'(ROOT_LATENCY - 1);
  assign root_release = root_busy && root_g && root_cycle == root_words - 6'd1;

  // Beats b, b+N/32, b+N/64 and b+N/64+N/32 for b = root_cycle / 4
  always_comb
    if (!root_busy)
      read_beat = 5'd0;
    else if (root_size == 2'd0)
      read_beat = {2'b00, root_cycle[0], root_cycle[1], root_cycle[2]};
    else if (root_size == 2'd1)
      read_beat = {1'b0, root_cycle[0], root_cycle[1], root_cycle[3:2]};
    else
      read_beat = {root_cycle[0], root_cycle[1], root_cycle[4:2]};

  assign read_slot = root_busy ? root_slot : frame_take ? head_slot : decode_slot;

  always_ff @(posedge clk)
    if (!rst_n) begin
      root_busy <= 1'b0;
      root_cycle <= 6'd0;
      root_valid <= 1'b0;
      root_word <= 5'd0;
    end else begin
      if (root_start)
        root_busy <= 1'b1;
      else if (root_cycle == root_words + 6'(ROOT_LATENCY - 2))
        root_busy <= 1'b0;
      if (root_start)
        root_cycle <= 6'd1;
      else if (!root_busy || root_cycle == root_words + 6'(ROOT_LATENCY - 2))
        root_cycle <= 6'd0;
      else
        root_cycle <= root_cycle + 6'd1;
      root_valid <= form_word;
      root_word <= 5'(root_cycle - 6'(ROOT_LATENCY - 1));
    end

  always_ff @(posedge clk)
    if (root_start) begin
      root_g <= root_op;
      root_size <= frame_take ? frame_size : decode_size;
      root_slot <= read_slot;
    end

  // Slot bookkeeping
  logic fill;
  logic fill_first;

  assign fill_first = fill_beat == 6'd0;
  assign frame_end = fill && skid_head[96];
  assign fill = skid_count != 2'd0 && !channel_read && (!fill_first || !slot_used[fill_slot]);
  assign skid_pop = fill;

  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_used <= 2'b00;
      slot_complete <= 2'b00;
      head_slot <= 1'b0;
      fill_slot <= 1'b0;
      fill_beat <= 6'd0;
      decode_held <= 1'b0;
      decode_slot <= 1'b0;
      decode_size <= 2'd0;
    end else begin
      if (fill && fill_first)
        slot_used[fill_slot] <= 1'b1;
      slot_complete <= next_complete;
      if (frame_take && frame_error)
        slot_used[head_slot] <= 1'b0;
      if (root_release)
        slot_used[root_slot] <= 1'b0;
      if (frame_take)
        head_slot <= !head_slot;
      if (frame_end) begin
        fill_slot <= !fill_slot;
        fill_beat <= 6'd0;
      end else if (fill && fill_beat != 6'd32) begin
        fill_beat <= fill_beat + 6'd1;
      end
      if (frame_take && !frame_error) begin
        decode_held <= 1'b1;
        decode_slot <= head_slot;
        decode_size <= frame_size;
      end else if (root_release) begin
        decode_held <= 1'b0;
      end
    end

  // Frame length, as ended on beat 8, 16 or 32
  always_ff @(posedge clk)
    if (frame_end)
      slot_length[fill_slot] <= ended_length;

  // Channel buffer
  // Beats past the 32nd of a frame are dropped, since the frame is reported.
  logic         buffer_write;
  logic [255:0] buffer_rdata;
  logic [95:0]  channel_beat;

  assign buffer_write = fill && !fill_beat[5];

  pdec_ram_1p_64x256 channel_buffer (
    .clk   (clk),
    .ce    (channel_read || buffer_write),
    .we    (!channel_read),
    .addr  (channel_read ? {read_slot, read_beat} : {fill_slot, fill_beat[4:0]}),
    .wdata ({160'd0, skid_head[95:0]}),
    .rdata (buffer_rdata)
  );

  assign channel_beat = buffer_rdata[95:0];

  // Shift chains
  // The beat read in cycle c takes role c mod 4 (A, B, C, D), and word 4b+q
  // needs quarter q of all four roles. Each role's chain shifts one quarter a
  // cycle toward its head, and the common tail register holds the quarter 3
  // that every chain takes in the cycle after its load.
  logic        root_clk;
  logic [1:0]  phase;
  logic [23:0] quarter [4];
  logic [23:0] tail;
  logic [23:0] chain_a [5];
  logic [23:0] chain_b [4];
  logic [23:0] chain_c [3];
  logic [23:0] chain_d [2];

  pdec_clock_gate root_gate (
    .clk         (clk),
    .enable      (root_start || root_busy || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (root_clk)
  );

  assign phase = root_cycle[1:0];

  for (genvar q = 0; q < 4; q++) begin : split
    assign quarter[q] = channel_beat[24*q +: 24];
  end

  always_ff @(posedge root_clk) begin
    tail <= quarter[3];

    chain_a[0] <= chain_a[1];
    chain_a[1] <= chain_a[2];
    if (phase == 2'd1) begin
      chain_a[2] <= quarter[0];
      chain_a[3] <= quarter[1];
      chain_a[4] <= quarter[2];
    end else begin
      chain_a[2] <= chain_a[3];
      chain_a[3] <= chain_a[4];
      chain_a[4] <= tail;
    end

    chain_b[0] <= chain_b[1];
    if (phase == 2'd2) begin
      chain_b[1] <= quarter[0];
      chain_b[2] <= quarter[1];
      chain_b[3] <= quarter[2];
    end else begin
      chain_b[1] <= chain_b[2];
      chain_b[2] <= chain_b[3];
      chain_b[3] <= tail;
    end

    if (phase == 2'd3) begin
      chain_c[0] <= quarter[0];
      chain_c[1] <= quarter[1];
      chain_c[2] <= quarter[2];
    end else begin
      chain_c[0] <= chain_c[1];
      chain_c[1] <= chain_c[2];
      chain_c[2] <= tail;
    end

    if (phase == 2'd0) begin
      chain_d[0] <= quarter[1];
      chain_d[1] <= quarter[2];
    end else begin
      chain_d[0] <= chain_d[1];
      chain_d[1] <= tail;
    end
  end

  // Root f and g
  // The first result register carries f for a root f step and g0 for a root
  // g step, so root_f and root_g0 are one register.
  logic [23:0] operand_d;
  logic [63:0] first_result;
  logic [63:0] second_result;

  assign operand_d = phase == 2'd0 ? quarter[0] : chain_d[0];

  function automatic logic [7:0] min_sum(input logic [5:0] a, input logic [5:0] b);
    logic [6:0] magnitude_a;
    logic [6:0] magnitude_b;
    logic [6:0] magnitude;
    magnitude_a = a[5] ? 7'd0 - {a[5], a} : {a[5], a};
    magnitude_b = b[5] ? 7'd0 - {b[5], b} : {b[5], b};
    magnitude = magnitude_a < magnitude_b ? magnitude_a : magnitude_b;
    return a[5] != b[5] ? 8'd0 - {1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  logic [63:0] f_word;
  logic [63:0] g0_word;
  logic [63:0] g1_word;

  for (genvar j = 0; j < 8; j++) begin : pair
    logic [5:0] a;
    logic [5:0] b;
    logic [7:0] a_wide;
    logic [7:0] b_wide;

    if (j < 4) begin : low
      assign a = chain_a[0][6*j +: 6];
      assign b = chain_b[0][6*j +: 6];
    end else begin : high
      assign a = chain_c[0][6*(j-4) +: 6];
      assign b = operand_d[6*(j-4) +: 6];
    end

    assign a_wide = {{2{a[5]}}, a};
    assign b_wide = {{2{b[5]}}, b};
    assign f_word[8*j +: 8] = min_sum(a, b);
    assign g0_word[8*j +: 8] = b_wide + a_wide;
    assign g1_word[8*j +: 8] = b_wide - a_wide;
  end

  always_ff @(posedge root_clk) begin
    first_result <= root_g ? g0_word : f_word;
    second_result <= g1_word;
  end

  assign root_f = first_result;
  assign root_g0 = first_result;
  assign root_g1 = second_result;

  always_ff @(posedge clk)
    if (rst_n)
      assert (!(root_start && root_busy)) else $error("root_start during a root step");

  always_ff @(posedge clk)
    if (rst_n)
      assert (!frame_take || frame_valid) else $error("frame_take without a frame");

endmodule
