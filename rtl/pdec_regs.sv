// AHB-Lite register file and the crossings between hclk and the core. Reads
// answer without wait states, every write takes one wait state, in which the
// write is checked and performed, and every refused transfer gets the
// two-cycle ERROR response. The idle round trip and the events run as
// four-phase handshakes, and each half of them sits here in its own domain.
module pdec_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,
  input  logic         test_mode,
  input  logic         clk,
  input  logic         rst_n,
  output logic         core_enable,
  output logic [5:0]   core_profile_ok,
  output logic [511:0] core_mask0,
  output logic [511:0] core_mask1,
  input  logic         core_idle,
  input  logic         ev_frame_done,
  input  logic         ev_crc_fail,
  input  logic         ev_desc_error
);

  localparam logic [9:0] UMAX = 10'd328;

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [5:0] total;
    total = 6'd0;
    for (int i = 0; i < 32; i++)
      total = total + 6'(bits[i]);
    return total;
  endfunction

  // Address phase
  logic       select;
  logic       address_mask;
  logic       address_low;
  logic       address_read_only;
  logic       address_error;
  logic [2:0] low_index;

  assign select = hsel && htrans[1] && hready;
  assign low_index = haddr[4:2];
  assign address_mask = haddr[11:8] == 4'h1 && !haddr[6];
  assign address_low = haddr[11:5] == 7'd0 && low_index != 3'd7;
  assign address_read_only = low_index == 3'd1 || low_index == 3'd4 || low_index == 3'd5 || low_index == 3'd6;
  assign address_error = !(address_mask || address_low) || haddr[1:0] != 2'b00 || hsize != 3'd2 || hwrite && address_low && address_read_only;

  // Registers
  logic        enable;
  logic        idle_confirmed;
  logic        core_ready;
  logic [2:0]  irq_pending;
  logic [2:0]  irq_enable;
  logic [9:0]  profile_count [2];
  logic [9:0]  counted [2];
  logic [15:0] loaded [2];
  logic [31:0] mask [2][16];
  logic [31:0] read_value;

  // Read multiplexer
  // The mask words are selected one-hot, so that haddr fans out to 32 word
  // selects rather than to every stage of a 32-to-1 multiplexer tree, which
  // would not fit in what the input delay leaves of the cycle.
  logic [31:0] word_select;
  logic [31:0] mask_value;
  logic [31:0] low_value;

  for (genvar p = 0; p < 2; p++) begin : read_profile
    for (genvar w = 0; w < 16; w++) begin : read_word
      assign word_select[16*p + w] = address_mask && haddr[7] == 1'(p) && haddr[5:2] == 4'(w) && loaded[p][w];
    end
  end

  always_comb begin
    mask_value = 32'd0;
    for (int i = 0; i < 32; i++)
      mask_value = mask_value | {32{word_select[i]}} & mask[i / 16][i % 16];
  end

  always_comb
    case (low_index)
      3'd0: low_value = {31'd0, enable};
      3'd1: low_value = {30'd0, idle_confirmed, core_ready};
      3'd2: low_value = {29'd0, irq_pending};
      3'd3: low_value = {29'd0, irq_enable};
      3'd4: low_value = {22'd0, UMAX};
      3'd5: low_value = {6'd0, counted[1], 6'd0, counted[0]};
      default: low_value = {loaded[1], loaded[0]};
    endcase

  assign read_value = address_mask ? mask_value : low_value;

  // Data phase of a write
  // hrdata also takes the addressed word in a write's address phase, so that
  // the old mask word is at hand for the unfrozen count without a second
  // read multiplexer.
  logic       write_wait;
  logic       write_mask;
  logic       write_profile;
  logic [3:0] write_word;
  logic [2:0] write_index;
  logic       write_refused;
  logic       write_error;
  logic       write_done;
  logic       write_ctrl;
  logic       mask_write;
  logic       over_umax;

  assign over_umax = profile_count[0] > UMAX || profile_count[1] > UMAX;
  assign write_error = write_refused || write_mask && (enable || !idle_confirmed) || write_ctrl && hwdata[0] && over_umax;
  assign write_done = write_wait && !write_error;
  assign write_ctrl = !write_mask && write_index == 3'd0;
  assign mask_write = write_wait && write_mask && !write_refused && !enable && idle_confirmed;

  always_ff @(posedge hclk)
    if (!hresetn) begin
      write_wait <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      if (write_wait) begin
        write_wait <= 1'b0;
        hreadyout <= !write_error;
        hresp <= write_error;
      end else if (hresp && !hreadyout) begin
        hreadyout <= 1'b1;
      end else if (select) begin
        write_wait <= hwrite;
        hreadyout <= hwrite ? 1'b0 : !address_error;
        hresp <= !hwrite && address_error;
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
      if (select)
        hrdata <= read_value;
    end

  always_ff @(posedge hclk)
    if (select && hwrite) begin
      write_refused <= address_error;
      write_mask <= address_mask;
      write_profile <= haddr[7];
      write_word <= haddr[5:2];
      write_index <= low_index;
    end

  // Control and interrupt registers
  logic [2:0] event_bits_seen;
  logic       event_take;
  logic       trip_starting;
  logic       trip_busy;
  logic       trip_complete;
  logic       idle_answer_seen;

  always_ff @(posedge hclk)
    if (!hresetn) begin
      enable <= 1'b0;
      idle_confirmed <= 1'b0;
      irq_pending <= 3'd0;
      irq_enable <= 3'd0;
      irq <= 1'b0;
    end else begin
      if (write_done && write_ctrl)
        enable <= hwdata[0];
      if (write_done && write_ctrl)
        idle_confirmed <= 1'b0;
      else if (trip_complete)
        idle_confirmed <= idle_answer_seen;
      if (write_done && !write_mask && write_index == 3'd2)
        irq_pending <= irq_pending & ~hwdata[2:0] | (event_take ? event_bits_seen : 3'd0);
      else if (event_take)
        irq_pending <= irq_pending | event_bits_seen;
      if (write_done && !write_mask && write_index == 3'd3)
        irq_enable <= hwdata[2:0];
      irq <= (irq_pending & irq_enable) != 3'd0;
    end

  // Mask words
  // The mask bits are not reset, but their loaded flags are.
  for (genvar p = 0; p < 2; p++) begin : profile
    for (genvar w = 0; w < 16; w++) begin : word
      logic        word_clk;
      logic [31:0] stored;

      pdec_clock_gate gate (
        .clk         (hclk),
        .enable      (mask_write && write_profile == 1'(p) && write_word == 4'(w)),
        .test_enable (test_mode),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk)
        stored <= hwdata;

      assign mask[p][w] = stored;
    end

    always_ff @(posedge hclk)
      if (!hresetn)
        loaded[p] <= 16'd0;
      else if (mask_write && write_profile == 1'(p))
        loaded[p][write_word] <= 1'b1;
  end

  // Unfrozen count
  // hwdata arrives late in its cycle, so a mask word is counted in the cycle
  // after its wait state, from a registered copy and the old word that hrdata
  // took in the address phase. Reads see the count with that update applied.
  logic        count_pending;
  logic        count_profile;
  logic        count_was_loaded;
  logic [31:0] count_word;

  always_ff @(posedge hclk)
    if (!hresetn)
      count_pending <= 1'b0;
    else
      count_pending <= mask_write;

  always_ff @(posedge hclk)
    if (mask_write) begin
      count_profile <= write_profile;
      count_was_loaded <= loaded[write_profile][write_word];
      count_word <= hwdata;
    end

  for (genvar p = 0; p < 2; p++) begin : count
    assign counted[p] = count_pending && count_profile == 1'(p)
                        ? profile_count[p] + 10'(count_ones(hrdata)) - 10'(count_ones(count_word)) + (count_was_loaded ? 10'd0 : 10'd32)
                        : profile_count[p];

    always_ff @(posedge hclk)
      if (!hresetn)
        profile_count[p] <= 10'd0;
      else
        profile_count[p] <= counted[p];
  end

  assign core_mask0 = {mask[0][15], mask[0][14], mask[0][13], mask[0][12], mask[0][11], mask[0][10], mask[0][9], mask[0][8],
                       mask[0][7], mask[0][6], mask[0][5], mask[0][4], mask[0][3], mask[0][2], mask[0][1], mask[0][0]};
  assign core_mask1 = {mask[1][15], mask[1][14], mask[1][13], mask[1][12], mask[1][11], mask[1][10], mask[1][9], mask[1][8],
                       mask[1][7], mask[1][6], mask[1][5], mask[1][4], mask[1][3], mask[1][2], mask[1][1], mask[1][0]};

  // Profile loaded per size, bit 3p + z
  logic [5:0] profile_ok;

  always_ff @(posedge hclk)
    if (!hresetn)
      profile_ok <= 6'd0;
    else
      for (int p = 0; p < 2; p++) begin
        profile_ok[3*p] <= &loaded[p][3:0];
        profile_ok[3*p+1] <= &loaded[p][7:0];
        profile_ok[3*p+2] <= &loaded[p];
      end

  pdec_sync #(.WIDTH(1)) enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (enable),
    .q     (core_enable)
  );

  pdec_sync #(.WIDTH(6)) profile_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (profile_ok),
    .q     (core_profile_ok)
  );

  pdec_sync #(.WIDTH(1)) ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (rst_n),
    .q     (core_ready)
  );

  // Idle round trip, hclk side
  // A round trip raises the request, waits for the acknowledge, drops the
  // request and counts once the acknowledge has fallen again. The ack's
  // synchronizer resets to 1, so that an acknowledge still high from before
  // a fabric reset is waited out rather than taken as an answer. A trip
  // starts only after the cycle in which the last one completed, so once IDLE
  // is confirmed no trip is open whose answer a core reset could clear.
  logic idle_request;
  logic idle_ack_seen;
  logic trip_open;
  logic trip_discard;
  logic trip_end;

  assign trip_busy = idle_request || idle_ack_seen;
  assign trip_starting = !trip_busy && !trip_open && !enable && !idle_confirmed && !(write_done && write_ctrl);
  assign trip_end = trip_open && !trip_busy;
  assign trip_complete = trip_end && !trip_discard;

  always_ff @(posedge hclk)
    if (!hresetn) begin
      idle_request <= 1'b0;
      trip_open <= 1'b0;
      trip_discard <= 1'b0;
    end else begin
      if (trip_starting)
        idle_request <= 1'b1;
      else if (idle_ack_seen)
        idle_request <= 1'b0;
      if (trip_starting)
        trip_open <= 1'b1;
      else if (trip_end)
        trip_open <= 1'b0;
      if (trip_end)
        trip_discard <= 1'b0;
      else if (write_done && write_ctrl && trip_open)
        trip_discard <= 1'b1;
    end

  // Idle round trip, core side
  // The answer waits one cycle with ENABLE seen as 0, since desc_ready is
  // registered from the synchronized ENABLE.
  logic idle_request_seen;
  logic idle_ack;
  logic idle_answer;
  logic enable_before;

  always_ff @(posedge clk)
    if (!rst_n) begin
      idle_ack <= 1'b0;
      idle_answer <= 1'b0;
      enable_before <= 1'b0;
    end else begin
      if (idle_request_seen && !idle_ack) begin
        idle_ack <= 1'b1;
        idle_answer <= core_idle && !core_enable && !enable_before;
      end else if (!idle_request_seen && idle_ack) begin
        idle_ack <= 1'b0;
      end
      enable_before <= core_enable;
    end

  pdec_sync #(.WIDTH(1)) idle_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (idle_request),
    .q     (idle_request_seen)
  );

  pdec_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) idle_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (idle_ack),
    .q     (idle_ack_seen)
  );

  pdec_sync #(.WIDTH(1)) idle_answer_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (idle_answer),
    .q     (idle_answer_seen)
  );

  // Events, core side
  // Pending bits move into the request register when a request is raised,
  // so an event that arrives during the handshake waits for the next one.
  logic [2:0] event_pending;
  logic [2:0] event_bits;
  logic [2:0] event_arrivals;
  logic       event_request;
  logic       event_ack_seen;
  logic       event_send;

  assign event_arrivals = {ev_desc_error, ev_crc_fail, ev_frame_done};
  assign event_send = !event_request && !event_ack_seen && event_pending != 3'd0;

  always_ff @(posedge clk)
    if (!rst_n) begin
      event_pending <= 3'd0;
      event_bits <= 3'd0;
      event_request <= 1'b0;
    end else begin
      if (event_send)
        event_pending <= event_arrivals;
      else
        event_pending <= event_pending | event_arrivals;
      if (event_send)
        event_bits <= event_pending;
      if (event_send)
        event_request <= 1'b1;
      else if (event_ack_seen)
        event_request <= 1'b0;
    end

  // Events, hclk side
  // The request synchronizer resets to 1, and a request is taken only after
  // one has been seen low, so that a request standing from before a fabric
  // reset is acknowledged but not counted. The bits are taken one cycle after
  // the request is seen, when their own synchronizer has settled.
  logic event_request_seen;
  logic event_ack;
  logic event_armed;

  always_ff @(posedge hclk)
    if (!hresetn) begin
      event_ack <= 1'b0;
      event_armed <= 1'b0;
      event_take <= 1'b0;
    end else begin
      if (event_request_seen && !event_ack)
        event_ack <= 1'b1;
      else if (!event_request_seen && event_ack)
        event_ack <= 1'b0;
      if (!event_request_seen)
        event_armed <= 1'b1;
      event_take <= event_request_seen && !event_ack && event_armed;
    end

  pdec_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) event_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (event_request),
    .q     (event_request_seen)
  );

  pdec_sync #(.WIDTH(3)) event_bits_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (event_bits),
    .q     (event_bits_seen)
  );

  pdec_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) event_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (event_ack),
    .q     (event_ack_seen)
  );

endmodule
