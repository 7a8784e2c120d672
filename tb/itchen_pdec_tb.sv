// Self-checking top-level testbench of itchen_pdec, one run a +test name.
module itchen_pdec_tb;

  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] IRQ_PENDING   = 12'h008;
  localparam logic [11:0] IRQ_ENABLE    = 12'h00c;
  localparam logic [11:0] UMAX          = 12'h010;
  localparam logic [11:0] PROFILE_COUNT = 12'h014;
  localparam logic [11:0] MASK_LOADED   = 12'h018;
  localparam logic [11:0] MASK0         = 12'h100;
  localparam logic [11:0] MASK1         = 12'h180;

  localparam int STEP_MASK    = 0;
  localparam int STEP_REFUSED = 1;
  localparam int STEP_FRAME   = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_NEVER  = 3;
  localparam int READY_STALL  = 4;
  localparam int READY_PACED  = 5;

  localparam int CYCLE_BOUND = 2400;

  // Output timing around a reported frame, with a sink that takes every beat
  localparam int REPORT_BEAT_DELAY = 4;
  localparam int REPORT_FRAME_DELAY = 19;

  // Clocks
  real core_period_ns = 1.25;
  real hclk_period_ns = 2.5;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The offset keeps hclk edges off core_clk edges.
  initial begin
    #0.37;
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // Ports
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  wire  [9:0]   scan_out;
  wire          core_rst_sync_n;
  logic         llr_valid = 1'b0;
  wire          llr_ready;
  logic [95:0]  llr_data = '0;
  logic         llr_last = 1'b0;
  logic         desc_valid = 1'b0;
  wire          desc_ready;
  logic [31:0]  desc_data = '0;
  wire          out_valid;
  logic         out_ready = 1'b0;
  wire  [63:0]  out_data;
  wire          out_first;
  wire          out_last;
  wire  [7:0]   out_tag;
  wire          out_crc_ok;
  wire  [15:0]  out_metric;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;

  // A single slave, so its own hreadyout closes the data phase.
  assign hready = hreadyout;

  itchen_pdec dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .core_rst_sync_n (core_rst_sync_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_last        (llr_last),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_first       (out_first),
    .out_last        (out_last),
    .out_tag         (out_tag),
    .out_crc_ok      (out_crc_ok),
    .out_metric      (out_metric),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hrdata          (hrdata),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .irq             (irq)
  );

  // Results
  string test_name = "workload";
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    if (error_count == 30) begin
      $display("BENCH FAIL %s: stopped after 30 errors", test_name);
      $finish;
    end
  endfunction

  int frames_checked = 0;
  int intervals = 0;
  int report_gaps = 0;

  task automatic finish_run();
    $display("%s: %0d frames checked, %0d decode times and %0d gaps around reported frames measured", test_name,
             frames_checked, intervals, report_gaps);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  int unsigned core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Case records
  int          frame_line[$];
  int          frame_tag[$];
  int          frame_size[$];
  int          frame_profile[$];
  bit          frame_decoded[$];
  int          frame_cycles[$];
  bit          frame_noiseless[$];
  bit          frame_has_desc[$];
  int          frame_mask_version[$];
  logic [31:0] frame_desc[$];
  int          frame_beat_first[$];
  int          frame_beat_count[$];
  int          frame_out_first[$];
  int          frame_out_count[$];
  int          frame_sent_first[$];
  int          frame_sent_count[$];

  logic [95:0] beat_data[$];
  bit          beat_last[$];

  logic [63:0] expect_data[$];
  bit          expect_first[$];
  bit          expect_last[$];
  bit          expect_crc_ok[$];
  logic [15:0] expect_metric[$];

  logic [63:0] sent_data[$];

  int          step_kind[$];
  int          step_value[$];
  int          step_word[$];
  logic [31:0] mask_word[$];
  int          mask_version[2] = '{0, 0};

  function automatic string frame_name(int frame);
    return $sformatf("frame of line %0d (tag %02h)", frame_line[frame], frame_tag[frame]);
  endfunction

  function automatic void close_frame(string path, int frame);
    int sub_codes = 2 << frame_size[frame];
    string where = $sformatf("%s line %0d", path, frame_line[frame]);

    if (!frame_has_desc[frame])
      fail({where, ": frame without an X record"});
    if (frame_beat_count[frame] < 1)
      fail({where, ": frame without LLR beats"});
    if (frame_decoded[frame] && frame_beat_count[frame] != 8 << frame_size[frame])
      fail($sformatf("%s: %0d LLR beats for N = %0d", where, frame_beat_count[frame], 128 << frame_size[frame]));
    if (frame_decoded[frame] && frame_out_count[frame] != sub_codes)
      fail($sformatf("%s: %0d O records for %0d sub-codes", where, frame_out_count[frame], sub_codes));
    if (!frame_decoded[frame] && frame_out_count[frame] != 1)
      fail($sformatf("%s: a reported frame needs one O record, has %0d", where, frame_out_count[frame]));
    if (frame_noiseless[frame] && frame_sent_count[frame] != frame_out_count[frame])
      fail($sformatf("%s: %0d T records for %0d beats", where, frame_sent_count[frame], frame_out_count[frame]));
    if (frame_decoded[frame] && frame_size[frame] == 2 && frame_cycles[frame] > CYCLE_BOUND)
      fail($sformatf("%s: the model gives %0d cycles for N = 512", where, frame_cycles[frame]));
  endfunction

  task automatic load_cases(string name);
    string path = {"tests/cases/", name};
    string line;
    string record;
    string kind;
    int fd;
    int line_number = 0;
    int frame = -1;
    int count;
    int profile;
    int tag;
    int size;
    int cycles;
    int noiseless;
    int first;
    int last;
    int crc_ok;
    logic [31:0] words [16];
    logic [31:0] descriptor;
    logic [95:0] beat;
    logic [63:0] data;
    logic [15:0] metric;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_run();
    end

    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (line.len() < 2 || line[0] == "#")
        continue;
      count = $sscanf(line, "%s", record);

      case (record)
        "M", "N": begin
          count = $sscanf(line, "%s %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", record, profile,
                          words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7],
                          words[8], words[9], words[10], words[11], words[12], words[13], words[14], words[15]);
          if (count != 18 || profile < 0 || profile > 1)
            fail($sformatf("%s line %0d: bad mask record", path, line_number));
          step_kind.push_back(record == "M" ? STEP_MASK : STEP_REFUSED);
          step_value.push_back(profile);
          step_word.push_back(mask_word.size());
          for (int w = 0; w < 16; w++)
            mask_word.push_back(words[w]);
          if (record == "M")
            mask_version[profile]++;
        end

        "F": begin
          count = $sscanf(line, "%s %h %d %d %s %d %d", record, tag, size, profile, kind, cycles, noiseless);
          if (count != 7 || (kind != "D" && kind != "R"))
            fail($sformatf("%s line %0d: bad frame record", path, line_number));
          frame = frame_tag.size();
          frame_line.push_back(line_number);
          frame_tag.push_back(tag);
          frame_size.push_back(size);
          frame_profile.push_back(profile);
          frame_decoded.push_back(kind == "D");
          frame_cycles.push_back(cycles);
          frame_noiseless.push_back(noiseless != 0);
          frame_mask_version.push_back(mask_version[profile & 1]);
          frame_desc.push_back(32'h0);
          frame_has_desc.push_back(1'b0);
          frame_beat_first.push_back(beat_data.size());
          frame_beat_count.push_back(0);
          frame_out_first.push_back(expect_data.size());
          frame_out_count.push_back(0);
          frame_sent_first.push_back(sent_data.size());
          frame_sent_count.push_back(0);
          step_kind.push_back(STEP_FRAME);
          step_value.push_back(frame);
          step_word.push_back(0);
        end

        "X": begin
          count = $sscanf(line, "%s %h", record, descriptor);
          if (count != 2 || frame < 0)
            fail($sformatf("%s line %0d: bad descriptor record", path, line_number));
          else begin
            frame_desc[frame] = descriptor;
            frame_has_desc[frame] = 1'b1;
          end
        end

        "L": begin
          count = $sscanf(line, "%s %d %h", record, last, beat);
          if (count != 3 || frame < 0)
            fail($sformatf("%s line %0d: bad LLR record", path, line_number));
          else begin
            beat_data.push_back(beat);
            beat_last.push_back(last != 0);
            frame_beat_count[frame]++;
          end
        end

        "O": begin
          count = $sscanf(line, "%s %d %d %h %d %h", record, first, last, data, crc_ok, metric);
          if (count != 6 || frame < 0)
            fail($sformatf("%s line %0d: bad output record", path, line_number));
          else begin
            expect_first.push_back(first != 0);
            expect_last.push_back(last != 0);
            expect_data.push_back(data);
            expect_crc_ok.push_back(crc_ok != 0);
            expect_metric.push_back(metric);
            frame_out_count[frame]++;
          end
        end

        "T": begin
          count = $sscanf(line, "%s %h", record, data);
          if (count != 2 || frame < 0)
            fail($sformatf("%s line %0d: bad transmitted-bits record", path, line_number));
          else begin
            sent_data.push_back(data);
            frame_sent_count[frame]++;
          end
        end

        "E": begin
          if (frame < 0)
            fail($sformatf("%s line %0d: E without a frame", path, line_number));
          else
            close_frame(path, frame);
          frame = -1;
        end

        default:
          fail($sformatf("%s line %0d: unknown record %s", path, line_number, record));
      endcase
    end
    $fclose(fd);

    if (frame >= 0)
      fail({path, ": last frame has no E record"});
    if (frame_tag.size() == 0)
      fail({path, ": no frames"});
  endtask

  // Made-up reported frame, for register tests
  function automatic int add_reported_frame(logic [31:0] descriptor, int beats);
    int frame = frame_tag.size();

    frame_line.push_back(0);
    frame_tag.push_back(int'(descriptor[7:0]));
    frame_size.push_back(int'(descriptor[9:8]));
    frame_profile.push_back(int'(descriptor[10]));
    frame_decoded.push_back(1'b0);
    frame_cycles.push_back(0);
    frame_noiseless.push_back(1'b0);
    frame_mask_version.push_back(0);
    frame_desc.push_back(descriptor);
    frame_has_desc.push_back(1'b1);
    frame_beat_first.push_back(beat_data.size());
    frame_beat_count.push_back(beats);
    for (int b = 0; b < beats; b++) begin
      beat_data.push_back({$urandom, $urandom, $urandom});
      beat_last.push_back(b == beats - 1);
    end
    frame_out_first.push_back(expect_data.size());
    frame_out_count.push_back(1);
    expect_first.push_back(1'b1);
    expect_last.push_back(1'b1);
    expect_data.push_back(64'h0);
    expect_crc_ok.push_back(1'b0);
    expect_metric.push_back(16'hffff);
    frame_sent_first.push_back(sent_data.size());
    frame_sent_count.push_back(0);
    return frame;
  endfunction

  // Demapper and sink state
  int  send_frame[$];
  bit  send_report_ok[$];
  int  llr_index = 0;
  int  llr_beat = 0;
  int  llr_limit = 1 << 30;
  int  desc_index = 0;
  int  llr_gap_percent = 0;
  int  desc_gap_percent = 0;
  int  ready_mode = READY_ALWAYS;
  int  ready_percent = 50;
  int  ready_pause = 0;
  int  pauses_left = 0;
  int unsigned ready_resume = 0;
  bit  llr_offered = 1'b0;
  bit  desc_offered = 1'b0;
  bit  desc_blocked = 1'b0;
  bit  checks_on = 1'b0;
  bit  core_in_reset = 1'b0;
  int  expect_entry[$];
  int  out_beat = 0;
  int  out_first_cycle = 0;
  int  done_entry[$];
  int  done_cycle[$];
  int  done_last_cycle[$];
  int  desc_cycle[int];
  int  llr_end_cycle[int];
  int  frames_dropped = 0;
  int  cuts_west = 0;
  int  cuts_east = 0;
  bit  held_valid = 1'b0;
  logic [90:0] held_beat;

  function automatic void clear_streams();
    if (expect_entry.size() != 0)
      fail("streams cleared with frames outstanding");
    send_frame.delete();
    send_report_ok.delete();
    llr_index = 0;
    llr_beat = 0;
    desc_index = 0;
    llr_limit = 1 << 30;
    frames_dropped = 0;
    done_entry.delete();
    done_cycle.delete();
    done_last_cycle.delete();
    desc_cycle.delete();
    llr_end_cycle.delete();
  endfunction

  function automatic void add_frame(int frame, bit report_ok = 1'b0);
    send_frame.push_back(frame);
    send_report_ok.push_back(report_ok);
  endfunction

  // After a core reset the demapper drops the frame it was sending and every
  // descriptor it had sent. Both streams restart at the next LLR frame
  // boundary, so descriptors already sent for later frames go out again.
  function automatic void restart_streams();
    int restart = llr_index + (llr_beat > 0 ? 1 : 0);
    int dropped;

    if (llr_beat > 0)
      cuts_west++;
    if (out_beat > 0)
      cuts_east++;
    dropped = restart - done_entry.size() - frames_dropped;
    frames_dropped += dropped;
    if (dropped > 0)
      $display("core reset at cycle %0d: %0d frames dropped, LLR beat %0d and output beat %0d cut, restart at frame %0d of %0d",
               core_cycle, dropped, llr_beat, out_beat, restart, send_frame.size());
    llr_index = restart;
    llr_beat = 0;
    desc_index = restart;
    llr_offered = 1'b0;
    desc_offered = 1'b0;
    expect_entry.delete();
    out_beat = 0;
  endfunction

  function automatic void drive_llr();
    int beat;

    if (!llr_offered && llr_index < send_frame.size() && llr_index < llr_limit
        && $urandom_range(99) >= llr_gap_percent) begin
      beat = frame_beat_first[send_frame[llr_index]] + llr_beat;
      llr_offered = 1'b1;
      llr_data = beat_data[beat];
      llr_last = beat_last[beat];
    end
    llr_valid = llr_offered;
    if (!llr_offered) begin
      llr_data = {$urandom, $urandom, $urandom};
      llr_last = 1'($urandom_range(1));
    end

    if (llr_valid && llr_ready) begin
      llr_offered = 1'b0;
      llr_beat++;
      if (llr_beat == frame_beat_count[send_frame[llr_index]]) begin
        llr_end_cycle[llr_index] = core_cycle;
        llr_index++;
        llr_beat = 0;
      end
    end
  endfunction

  function automatic void drive_desc();
    if (!desc_offered && desc_index < send_frame.size() && $urandom_range(99) >= desc_gap_percent) begin
      desc_offered = 1'b1;
      desc_data = frame_desc[send_frame[desc_index]];
    end
    desc_valid = desc_offered;
    if (!desc_offered)
      desc_data = $urandom;

    if (desc_blocked && desc_ready)
      fail("desc_ready high while ENABLE is 0");

    if (desc_valid && desc_ready) begin
      desc_cycle[desc_index] = core_cycle;
      expect_entry.push_back(desc_index);
      desc_index++;
      desc_offered = 1'b0;
    end
  endfunction

  function automatic void take_beat();
    int entry;
    int frame;
    int index;
    string name;
    string got;
    string wanted;

    if (expect_entry.size() == 0) begin
      fail($sformatf("unexpected output beat: tag %02h first %0d last %0d data %016h metric %04h",
                     out_tag, out_first, out_last, out_data, out_metric));
      return;
    end
    entry = expect_entry[0];
    frame = send_frame[entry];
    name = frame_name(frame);

    // A queued frame that a fabric reset overtook may come out reported.
    if (send_report_ok[entry] && out_beat == 0 && out_metric == 16'hffff) begin
      if (!out_first || !out_last || out_data != 64'h0 || out_crc_ok || out_tag != frame_tag[frame][7:0])
        fail($sformatf("%s: bad report beat: tag %02h first %0d last %0d data %016h crc_ok %0d",
                       name, out_tag, out_first, out_last, out_data, out_crc_ok));
      $display("%s came out reported", name);
      done_entry.push_back(entry);
      done_cycle.push_back(core_cycle);
      done_last_cycle.push_back(core_cycle);
      frames_checked++;
      void'(expect_entry.pop_front());
      return;
    end

    index = frame_out_first[frame] + out_beat;
    got = $sformatf("first %0d last %0d tag %02h data %016h crc_ok %0d metric %04h",
                    out_first, out_last, out_tag, out_data, out_crc_ok, out_metric);
    wanted = $sformatf("first %0d last %0d tag %02h data %016h crc_ok %0d metric %04h",
                       expect_first[index], expect_last[index], frame_tag[frame][7:0], expect_data[index],
                       expect_crc_ok[index], expect_metric[index]);
    if (got != wanted)
      fail($sformatf("%s beat %0d: got %s, expected %s", name, out_beat, got, wanted));
    if (frame_noiseless[frame] && frame_decoded[frame]
        && out_data != sent_data[frame_sent_first[frame] + out_beat])
      fail($sformatf("%s beat %0d: data %016h differs from the transmitted %016h", name, out_beat,
                     out_data, sent_data[frame_sent_first[frame] + out_beat]));

    if (out_beat == 0)
      out_first_cycle = core_cycle;
    out_beat++;
    if (out_beat == frame_out_count[frame]) begin
      done_entry.push_back(entry);
      done_cycle.push_back(out_first_cycle);
      done_last_cycle.push_back(core_cycle);
      frames_checked++;
      void'(expect_entry.pop_front());
      out_beat = 0;
    end
  endfunction

  function automatic void watch_output();
    logic [90:0] beat = {out_first, out_last, out_tag, out_data, out_crc_ok, out_metric};

    case (ready_mode)
      READY_ALWAYS: out_ready = 1'b1;
      READY_TOGGLE: out_ready = !out_ready;
      READY_RANDOM: out_ready = $urandom_range(99) < ready_percent;
      READY_STALL:  out_ready = core_cycle % 1024 >= 960;
      READY_PACED:  out_ready = core_cycle >= ready_resume;
      default:      out_ready = 1'b0;
    endcase

    if (core_rst_sync_n && held_valid && (!out_valid || beat != held_beat))
      fail($sformatf("output beat changed before out_ready: valid %0d, %h became %h", out_valid, held_beat, beat));
    held_valid = core_rst_sync_n && out_valid && !out_ready;
    held_beat = beat;

    if (out_valid && out_ready) begin
      take_beat();
      if (ready_mode == READY_PACED && pauses_left > 0) begin
        ready_resume = core_cycle + ready_pause;
        pauses_left--;
      end
    end
  endfunction

  // Every input changes at the falling edge, where the handshake that the
  // next rising edge completes is already known.
  always @(negedge core_clk)
    if (checks_on) begin
      if (!core_rst_sync_n) begin
        if (llr_ready || desc_ready || out_valid)
          fail($sformatf("core in reset with llr_ready %0d desc_ready %0d out_valid %0d",
                         llr_ready, desc_ready, out_valid));
        if (!core_in_reset)
          restart_streams();
        core_in_reset = 1'b1;
      end
      else begin
        core_in_reset = 1'b0;
      end
      drive_llr();
      drive_desc();
      watch_output();
    end

  // AHB-Lite master
  logic [11:0] bus_addr [4];
  bit          bus_write [4];
  logic [2:0]  bus_size [4];
  logic [31:0] bus_wdata [4];
  bit          bus_error_expected [4];
  bit          bus_compare [4];
  logic [31:0] bus_expected [4];
  string       bus_note [4];
  logic [31:0] bus_rdata [4];
  bit          bus_error [4];
  bit          irq_held_low = 1'b0;

  always @(negedge hclk)
    if (irq_held_low && irq)
      fail("irq raised");

  // Starts at the next falling hclk edge, or at once when now is set (the
  // caller is on a falling edge), and returns on the falling edge after the
  // last data phase.
  task automatic bus_run(int count, bit now);
    int address_index = 0;
    int data_index = -1;
    int data_cycles = 0;
    bit error_seen = 1'b0;
    bit presenting;

    if (!now)
      @(negedge hclk);
    do begin
      presenting = address_index < count;
      hsel = presenting;
      htrans = presenting ? 2'b10 : 2'b00;
      hwrite = presenting && bus_write[address_index];
      haddr = presenting ? bus_addr[address_index] : 12'h0;
      hsize = presenting ? bus_size[address_index] : 3'd2;
      hwdata = (data_index >= 0 && bus_write[data_index]) ? bus_wdata[data_index] : $urandom;
      if (data_index >= 0)
        data_cycles++;

      if (data_index < 0 && (!hreadyout || hresp))
        fail($sformatf("hreadyout %0d hresp %0d with no transfer in its data phase", hreadyout, hresp));
      if (error_seen && !(hresp && hreadyout))
        fail("ERROR response did not end in its second cycle");

      if (!hreadyout) begin
        error_seen = hresp;
      end
      else begin
        if (data_index >= 0) begin
          if (hresp && !error_seen)
            fail($sformatf("one-cycle ERROR response at %03h", bus_addr[data_index]));
          if (!hresp && bus_write[data_index] && data_cycles != 2)
            fail($sformatf("write to %03h took %0d cycles, expected one wait state", bus_addr[data_index],
                           data_cycles));
          bus_error[data_index] = hresp;
          bus_rdata[data_index] = hrdata;
        end
        error_seen = 1'b0;
        data_index = presenting ? address_index : -1;
        data_cycles = 0;
        if (presenting)
          address_index++;
      end
      @(negedge hclk);
    end while (address_index < count || data_index >= 0);
    hsel = 1'b0;
    htrans = 2'b00;
  endtask

  // Every access goes through this one process and is checked there, so the
  // master and its checks are compiled once rather than at every call.
  int bus_count = 0;
  bit bus_now = 1'b0;
  int bus_requests = 0;
  int bus_replies = 0;

  initial
    forever begin
      wait (bus_requests != bus_replies);
      bus_run(bus_count, bus_now);
      for (int i = 0; i < bus_count; i++) begin
        if (bus_error[i] != bus_error_expected[i])
          fail($sformatf("%s %03h (hsize %0d): %s response, expected %s %s", bus_write[i] ? "write" : "read",
                         bus_addr[i], bus_size[i], bus_error[i] ? "ERROR" : "OKAY",
                         bus_error_expected[i] ? "ERROR" : "OKAY", bus_note[i]));
        else if (bus_compare[i] && !bus_error[i] && bus_rdata[i] !== bus_expected[i])
          fail($sformatf("register %03h reads %08h, expected %08h %s", bus_addr[i], bus_rdata[i],
                         bus_expected[i], bus_note[i]));
      end
      bus_replies++;
    end

  task automatic bus_go(int count, bit now = 1'b0);
    bus_count = count;
    bus_now = now;
    bus_requests++;
    wait (bus_replies == bus_requests);
  endtask

  function automatic void bus_set(int index, logic [11:0] address, bit write, logic [31:0] data = 32'h0,
                                  bit error = 1'b0, logic [2:0] size = 3'd2);
    bus_addr[index] = address;
    bus_write[index] = write;
    bus_wdata[index] = data;
    bus_size[index] = size;
    bus_error_expected[index] = error;
    bus_compare[index] = 1'b0;
    bus_note[index] = "";
  endfunction

  function automatic void bus_set_check(int index, logic [11:0] address, logic [31:0] expected, string note = "");
    bus_set(index, address, 1'b0);
    bus_compare[index] = 1'b1;
    bus_expected[index] = expected;
    bus_note[index] = note;
  endfunction

  task automatic bus_write_word(logic [11:0] address, logic [31:0] data, bit error = 1'b0, bit now = 1'b0);
    bus_set(0, address, 1'b1, data, error);
    bus_go(1, now);
  endtask

  task automatic bus_read_word(logic [11:0] address, output logic [31:0] data, input bit error = 1'b0);
    bus_set(0, address, 1'b0, 32'h0, error);
    bus_go(1);
    data = bus_rdata[0];
  endtask

  task automatic bus_check(logic [11:0] address, logic [31:0] expected, string note = "");
    bus_set_check(0, address, expected, note);
    bus_go(1);
  endtask

  // Register model
  logic [31:0] model_mask [2][16];
  bit          model_loaded [2][16];
  int          model_step [2] = '{-1, -1};
  int          umax_value;

  function automatic logic [11:0] mask_address(int profile, int word);
    return (profile == 0 ? MASK0 : MASK1) + 12'(4 * word);
  endfunction

  function automatic int model_count(int profile);
    int count = 0;

    for (int w = 0; w < 16; w++)
      if (model_loaded[profile][w])
        count += 32 - $countones(model_mask[profile][w]);
    return count;
  endfunction

  function automatic logic [31:0] model_loaded_word();
    logic [31:0] value = '0;

    for (int w = 0; w < 16; w++) begin
      value[w] = model_loaded[0][w];
      value[16 + w] = model_loaded[1][w];
    end
    return value;
  endfunction

  function automatic void model_fabric_reset();
    for (int p = 0; p < 2; p++)
      for (int w = 0; w < 16; w++)
        model_loaded[p][w] = 1'b0;
  endfunction

  task automatic check_counts();
    bus_check(PROFILE_COUNT, {6'h0, 10'(model_count(1)), 6'h0, 10'(model_count(0))}, "(PROFILE_COUNT)");
    bus_check(MASK_LOADED, model_loaded_word(), "(MASK_LOADED)");
  endtask

  task automatic write_mask(int profile, logic [31:0] words [16]);
    for (int w = 0; w < 16; w++) begin
      bus_write_word(mask_address(profile, w), words[w]);
      model_mask[profile][w] = words[w];
      model_loaded[profile][w] = 1'b1;
    end
  endtask

  task automatic write_mask_step(int step);
    logic [31:0] words [16];

    for (int w = 0; w < 16; w++)
      words[w] = mask_word[step_word[step] + w];
    write_mask(step_value[step], words);
  endtask

  task automatic wait_idle();
    logic [31:0] value;

    for (int i = 0; i < 200; i++) begin
      bus_read_word(STATUS, value);
      if (value[1])
        return;
    end
    fail("STATUS.IDLE never set");
    finish_run();
  endtask

  // Mask procedure: disable, wait for a confirmed idle core, write, enable.
  // A refused mask is written, must fail the enable, and is then replaced by
  // the last good mask of its profile.
  task automatic configure(int first, int last);
    int profile;
    int refused_count;
    logic [31:0] ones [16];

    bus_write_word(CTRL, 32'h0);
    wait_idle();
    desc_blocked = 1'b1;
    for (int s = first; s < last; s++) begin
      profile = step_value[s];
      if (step_kind[s] == STEP_MASK) begin
        write_mask_step(s);
        model_step[profile] = s;
      end
      else begin
        write_mask_step(s);
        refused_count = model_count(profile);
        if (refused_count != umax_value + 1)
          fail($sformatf("the refused mask has %0d unfrozen positions, UMAX reads %0d", refused_count, umax_value));
        check_counts();
        bus_write_word(CTRL, 32'h1, 1'b1);
        bus_check(CTRL, 32'h0, "(after the refused enable)");
        wait_idle();
        if (model_step[profile] >= 0)
          write_mask_step(model_step[profile]);
        else begin
          for (int w = 0; w < 16; w++)
            ones[w] = '1;
          write_mask(profile, ones);
        end
      end
    end
    check_counts();
    desc_blocked = 1'b0;
    bus_write_word(CTRL, 32'h1);
  endtask

  task automatic wait_streams(int limit = 0);
    int start = core_cycle;

    if (limit == 0)
      limit = 3000 * send_frame.size() + 3000;
    while (desc_index < send_frame.size() || (llr_index < send_frame.size() && llr_index < llr_limit)
           || expect_entry.size() > 0) begin
      @(negedge core_clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("streams stalled: %0d of %0d descriptors and %0d frames of LLRs sent, %0d frames awaiting output",
                       desc_index, send_frame.size(), llr_index, expect_entry.size()));
        finish_run();
      end
    end
  endtask

  // Decode time
  int worst_n512 = 0;

  // With neither side waiting, first beats of consecutive frames of one size
  // are exactly the later frame's decode time apart.
  function automatic void check_intervals();
    int earlier;
    int later;
    int interval;

    for (int j = 1; j < done_entry.size(); j++) begin
      if (done_entry[j] != done_entry[j - 1] + 1)
        continue;
      earlier = send_frame[done_entry[j - 1]];
      later = send_frame[done_entry[j]];
      if (!frame_decoded[earlier] || !frame_decoded[later] || frame_size[earlier] != frame_size[later])
        continue;
      interval = done_cycle[j] - done_cycle[j - 1];
      intervals++;
      $display("%s: %0d cycles", frame_name(later), interval);
      if (interval != frame_cycles[later])
        fail($sformatf("%s took %0d cycles, the model gives %0d", frame_name(later), interval, frame_cycles[later]));
      if (frame_size[later] == 2) begin
        if (interval > CYCLE_BOUND)
          fail($sformatf("%s took %0d cycles, above %0d", frame_name(later), interval, CYCLE_BOUND));
        if (interval > worst_n512)
          worst_n512 = interval;
      end
    end
    check_report_gaps();
  endfunction

  function automatic int ready_cycle(int entry);
    if (!desc_cycle.exists(entry) || !llr_end_cycle.exists(entry))
      return 1 << 30;
    return desc_cycle[entry] > llr_end_cycle[entry] ? desc_cycle[entry] : llr_end_cycle[entry];
  endfunction

  // A reported frame between two decoded frames, both of them in before the
  // earlier frame's first beat, is taken in the cycle after that frame's last
  // beat, and the next frame starts two cycles after the take.
  function automatic void check_report_gaps();
    int earlier;
    int reported;
    int later;
    int beat_delay;
    int frame_delay;
    int expected;

    for (int j = 2; j < done_entry.size(); j++) begin
      if (done_entry[j] != done_entry[j - 1] + 1 || done_entry[j - 1] != done_entry[j - 2] + 1)
        continue;
      earlier = send_frame[done_entry[j - 2]];
      reported = send_frame[done_entry[j - 1]];
      later = send_frame[done_entry[j]];
      if (!frame_decoded[earlier] || frame_decoded[reported] || !frame_decoded[later])
        continue;
      if (ready_cycle(done_entry[j - 1]) >= done_cycle[j - 2] || ready_cycle(done_entry[j]) >= done_cycle[j - 2])
        continue;

      beat_delay = done_cycle[j - 1] - done_last_cycle[j - 2];
      frame_delay = done_cycle[j] - done_cycle[j - 1];
      expected = frame_cycles[later] + (2 << frame_size[later]) + REPORT_FRAME_DELAY;
      report_gaps++;
      $display("%s: reported beat %0d cycles after the last beat before, next frame %0d cycles after it",
               frame_name(reported), beat_delay, frame_delay);
      if (beat_delay != REPORT_BEAT_DELAY)
        fail($sformatf("%s: its beat came %0d cycles after the last beat of the frame before, expected %0d",
                       frame_name(reported), beat_delay, REPORT_BEAT_DELAY));
      if (frame_delay != expected)
        fail($sformatf("%s: first beat %0d cycles after the reported beat, expected %0d", frame_name(later),
                       frame_delay, expected));
    end
  endfunction

  // Each run of frames between mask records is sent back to back after the
  // masks before it are written.
  task automatic run_cases(bit measure);
    int s = 0;
    int first;

    while (s < step_kind.size()) begin
      first = s;
      while (s < step_kind.size() && step_kind[s] != STEP_FRAME)
        s++;
      configure(first, s);

      clear_streams();
      while (s < step_kind.size() && step_kind[s] == STEP_FRAME) begin
        add_frame(step_value[s]);
        s++;
      end
      wait_streams();
      if (measure)
        check_intervals();
    end
  endtask

  function automatic void report_figure();
    if (worst_n512 == 0)
      fail("no N = 512 decode time was measured");
    else
      $display("FIGURE cycles_n512 %0d", worst_n512);
  endfunction

  // Resets
  task automatic start_resets();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(negedge core_clk);
    checks_on = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    #(0.3 * core_period_ns);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    if (!core_rst_sync_n)
      fail("core_rst_sync_n still low four cycles after core_rst_n");
  endtask

  task automatic check_sync_edges(bit level);
    @(posedge core_clk);
    #0.05;
    if (core_rst_sync_n == level)
      fail($sformatf("core_rst_sync_n went to %0d one edge after core_rst_n", level));
    @(posedge core_clk);
    #0.05;
    if (core_rst_sync_n != level)
      fail($sformatf("core_rst_sync_n not %0d two edges after core_rst_n", level));
  endtask

  // core_rst_n is asserted and released between core_clk edges.
  task automatic pulse_core_reset(int hold_cycles, bit read_status);
    logic [31:0] value;

    @(negedge core_clk);
    #(0.21 * core_period_ns);
    core_rst_n = 1'b0;
    check_sync_edges(1'b0);
    if (read_status) begin
      repeat (6) @(negedge hclk);
      bus_read_word(STATUS, value);
      if (value[0])
        fail("STATUS.CORE_READY set while the core is in reset");
    end
    repeat (hold_cycles) @(negedge core_clk);
    #(0.37 * core_period_ns);
    core_rst_n = 1'b1;
    check_sync_edges(1'b1);

    for (int i = 0; i < 20; i++) begin
      bus_read_word(STATUS, value);
      if (value[0])
        return;
    end
    fail("STATUS.CORE_READY not set after the core reset");
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Frames of the file's first mask group
  int group_frames[$];
  int group_masks_end;

  function automatic void find_first_group();
    int s = 0;

    group_frames.delete();
    while (s < step_kind.size() && step_kind[s] != STEP_FRAME)
      s++;
    group_masks_end = s;
    while (s < step_kind.size() && step_kind[s] == STEP_FRAME) begin
      if (frame_decoded[step_value[s]])
        group_frames.push_back(step_value[s]);
      s++;
    end
  endfunction

  function automatic int largest_frame();
    int best = group_frames[0];

    foreach (group_frames[i])
      if (frame_size[group_frames[i]] > frame_size[best])
        best = group_frames[i];
    return best;
  endfunction

  task automatic check_registers_kept(logic [31:0] irq_enable);
    bus_check(CTRL, 32'h1, "(ENABLE after a core reset)");
    bus_check(IRQ_ENABLE, irq_enable, "(IRQ_ENABLE after a core reset)");
    check_counts();
    for (int p = 0; p < 2; p++)
      bus_check(mask_address(p, 1), model_loaded[p][1] ? model_mask[p][1] : 32'h0, "(mask word after a core reset)");
  endtask

  // Runs
  task automatic run_workload();
    load_cases("workload.txt");
    run_cases(1'b1);
    report_figure();
  endtask

  task automatic run_mixed();
    load_cases("mixed.txt");
    run_cases(1'b1);
    replay_by_size(2);
  endtask

  task automatic run_backpressure();
    load_cases("mixed.txt");
    ready_mode = READY_TOGGLE;
    run_cases(1'b0);
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    llr_gap_percent = 30;
    desc_gap_percent = 30;
    run_cases(1'b0);
  endtask

  // The sink stalls for long stretches, so the traceback is often still
  // reading a frame when the next one ends its first sub-code, and the
  // sequencer must hold its whole pipeline there.
  task automatic run_stall();
    load_cases("mixed.txt");
    ready_mode = READY_STALL;
    run_cases(1'b0);
    run_paced_sink(4, 1500, 1);
    run_paced_sink(8, 400, 1 << 30);
  endtask

  // N = 128 frames queue back to back behind a sink that pauses for pause
  // cycles after each of its first pauses beats. With the first frame's last
  // beat held, the second frame waits for the traceback and the third for the
  // second at its first sub-code end.
  task automatic run_paced_sink(int count, int pause, int pauses);
    int short_frames[$];

    foreach (frame_tag[f])
      if (frame_decoded[f] && frame_size[f] == 0 && frame_mask_version[f] == mask_version[frame_profile[f]])
        short_frames.push_back(f);
    if (short_frames.size() == 0) begin
      fail("no N = 128 frame matches the final masks");
      return;
    end

    clear_streams();
    for (int i = 0; i < count; i++)
      add_frame(short_frames[i % short_frames.size()]);
    ready_mode = READY_PACED;
    ready_pause = pause;
    pauses_left = pauses;
    ready_resume = 0;
    wait_streams();
    $display("sink pausing %0d cycles: %0d frames out, the last beat %0d cycles after the first", pause,
             done_entry.size(), done_last_cycle[done_entry.size() - 1] - done_cycle[0]);

    // the premise: three frames in before the first beat, and that beat's frame held by the pause
    for (int entry = 0; entry < 3; entry++)
      if (ready_cycle(entry) >= done_cycle[0])
        fail($sformatf("frame %0d of %0d was not in before the first output beat", entry, count));
    if (done_last_cycle[0] - done_cycle[0] < pause)
      fail($sformatf("the first frame's beats came %0d cycles apart, the sink paused for %0d",
                     done_last_cycle[0] - done_cycle[0], pause));
  endtask

  task automatic run_corners();
    load_cases("corners.txt");
    run_cases(1'b1);
  endtask

  task automatic run_unfrozen();
    load_cases("unfrozen.txt");
    run_cases(1'b1);
  endtask

  task automatic run_review();
    load_cases("review.txt");
    run_cases(1'b1);
  endtask

  task automatic run_errors();
    load_cases("errors.txt");
    run_cases(1'b1);
    if (report_gaps == 0)
      fail("no reported frame was timed between two decoded frames");
    replay_by_size(2);
  endtask

  // Decoded frames that still match the final masks are sent again, grouped
  // by size, so that consecutive frames of one size can be timed. The U_max
  // file has one frame to a mask group, and the other files mix sizes.
  task automatic replay_by_size(int least);
    int chosen[$];

    for (int size = 0; size < 3; size++) begin
      chosen.delete();
      foreach (frame_tag[f])
        if (frame_decoded[f] && frame_size[f] == size && frame_mask_version[f] == mask_version[frame_profile[f]])
          chosen.push_back(f);
      if (chosen.size() == 0)
        continue;
      clear_streams();
      for (int i = 0; i < (chosen.size() < least ? least : chosen.size()); i++)
        add_frame(chosen[i % chosen.size()]);
      wait_streams();
      check_intervals();
    end
  endtask

  task automatic run_umax();
    load_cases("umax.txt");
    run_cases(1'b1);
    if (model_count(0) != umax_value)
      fail($sformatf("profile 0 ends with %0d unfrozen positions, UMAX reads %0d", model_count(0), umax_value));
    replay_by_size(4);
    report_figure();
  endtask

  task automatic run_core_reset();
    int big;
    logic [31:0] value;

    load_cases("mixed.txt");
    find_first_group();
    if (group_frames.size() == 0) begin
      fail("no decoded frame in the first mask group of mixed.txt");
      return;
    end
    big = largest_frame();
    configure(0, group_masks_end);
    bus_write_word(IRQ_ENABLE, 32'h7);

    // cut during LLR input (R11)
    clear_streams();
    add_frame(big);
    for (int i = 0; i < 7; i++)
      add_frame(group_frames[i % group_frames.size()]);
    while (!(llr_index == 0 && llr_beat >= 3))
      @(negedge core_clk);
    if (!llr_valid)
      fail("llr_valid low when the core reset was asserted");
    pulse_core_reset(30, 1'b1);
    wait_streams();
    if (cuts_west != 1)
      fail($sformatf("%0d LLR frames cut, expected 1", cuts_west));
    if (done_entry.size() == 0)
      fail("no frame decoded after the cut during LLR input");
    check_registers_kept(32'h7);

    // cut during decoding
    clear_streams();
    add_frame(big);
    for (int i = 0; i < 7; i++)
      add_frame(group_frames[(i + 1) % group_frames.size()]);
    while (!(desc_index >= 1 && llr_index >= 1))
      @(negedge core_clk);
    wait_core(150);
    if (out_beat != 0 || done_entry.size() != 0)
      fail("output began before the cut during decoding");
    pulse_core_reset(8, 1'b0);
    wait_streams();
    if (done_entry.size() == 0)
      fail("no frame decoded after the cut during decoding");

    // The sink stops taking beats when the reset is asserted, so the output
    // frame is cut for certain.
    clear_streams();
    add_frame(big);
    for (int i = 0; i < 7; i++)
      add_frame(group_frames[(i + 2) % group_frames.size()]);
    ready_mode = READY_TOGGLE;
    while (out_beat < 1)
      @(negedge core_clk);
    ready_mode = READY_NEVER;
    pulse_core_reset(8, 1'b0);
    ready_mode = READY_ALWAYS;
    wait_streams();
    if (cuts_east != 1)
      fail($sformatf("%0d output frames cut, expected 1", cuts_east));
    if (done_entry.size() == 0)
      fail("no frame decoded after the cut during output");
    check_registers_kept(32'h7);

    // core reset alone (R8)
    repeat (60) @(negedge hclk);
    bus_read_word(IRQ_PENDING, value);
    if (!value[0])
      fail("FRAME_DONE not pending after frames decoded since the last core reset");
    if (!irq)
      fail("irq low with FRAME_DONE pending and enabled");
    bus_write_word(IRQ_PENDING, 32'h7);
    bus_check(IRQ_PENDING, 32'h0, "(after clearing)");
    repeat (3) @(negedge hclk);
    irq_held_low = 1'b1;
    pulse_core_reset(8, 1'b0);
    repeat (100) @(negedge hclk);
    bus_check(IRQ_PENDING, 32'h0, "(after a core reset alone, R8)");
    irq_held_low = 1'b0;

    // test mode
    check_test_mode_reset();
    configure(0, group_masks_end);
    clear_streams();
    add_frame(big);
    wait_streams();
    if (done_entry.size() != 1)
      fail("no frame decoded after the reset in test mode");

    // core reset just after idle is confirmed
    for (int lead = 0; lead < 2; lead++)
      for (int step = 0; step <= 48; step++)
        reset_after_idle(lead, step * core_period_ns / 2.0);
  endtask

  // Starts on a falling hclk edge, so that reads follow each other without a
  // gap.
  task automatic read_status_now(output logic [31:0] value);
    bus_set(0, STATUS, 1'b0);
    bus_go(1, 1'b1);
    value = bus_rdata[0];
  endtask

  // STATUS is polled back to back from lead hclk cycles after a CTRL write,
  // and core_rst_n falls offset_ns after the data phase of the read that first
  // shows IDLE. Reads go on until CORE_READY has fallen and risen again, and
  // IDLE must read 1 in each. The reset is timed from the read data as the
  // master samples it, a cycle before the read returns, so that the sweep
  // starts right at the confirmation.
  task automatic reset_after_idle(int lead, real offset_ns);
    logic [31:0] value = '0;
    bit pulse_done = 1'b0;
    bit reset_seen = 1'b0;
    int reads = 0;
    string when = $sformatf("core_rst_n fell %0.3f ns after the data phase of the read that confirmed idle (lead %0d)",
                            offset_ns, lead);

    bus_write_word(CTRL, 32'h0);
    bus_rdata[0] = '0;
    repeat (lead) @(negedge hclk);
    fork
      begin
        wait (bus_rdata[0][1] === 1'b1);
        #(offset_ns);
        core_rst_n = 1'b0;
        repeat (8) @(negedge core_clk);
        #(0.37 * core_period_ns);
        core_rst_n = 1'b1;
        pulse_done = 1'b1;
      end
      begin
        for (int i = 0; i < 400 && !value[1]; i++)
          read_status_now(value);
        if (!value[1]) begin
          fail("STATUS.IDLE never set");
          finish_run();
        end
        do begin
          read_status_now(value);
          reads++;
          if (!value[0])
            reset_seen = 1'b1;
          if (value !== (value[0] ? 32'h3 : 32'h2))
            fail($sformatf("STATUS reads %08h in read %0d after the one that confirmed idle; %s", value, reads, when));
        end while (!(pulse_done && reset_seen && value[0]) && reads < 40);
      end
    join

    if (!reset_seen || !value[0])
      fail({"STATUS.CORE_READY did not fall and rise again; ", when});
    bus_check(STATUS, 32'h3, {"(after the core reset; ", when, ")"});
    bus_write_word(mask_address(0, 0), model_mask[0][0]);
  endtask

  // In test mode core_rst_sync_n follows core_rst_n without a clock edge. The
  // core is out of reset in test mode only between two core_clk edges, so it
  // never runs with its clock gates forced open.
  task automatic check_test_mode_reset();
    logic [31:0] value;

    @(negedge core_clk);
    test_mode = 1'b1;
    #(0.05 * core_period_ns);
    if (!core_rst_sync_n)
      fail("core_rst_sync_n fell when test_mode rose");
    core_rst_n = 1'b0;
    #(0.05 * core_period_ns);
    if (core_rst_sync_n)
      fail("core_rst_sync_n did not follow core_rst_n low in test mode");

    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    #(0.05 * core_period_ns);
    if (!core_rst_sync_n)
      fail("core_rst_sync_n did not follow core_rst_n high in test mode");
    core_rst_n = 1'b0;
    #(0.05 * core_period_ns);
    if (core_rst_sync_n)
      fail("core_rst_sync_n did not follow core_rst_n low again in test mode");

    // back to the synchronizer, which has only seen the reset
    test_mode = 1'b0;
    #(0.05 * core_period_ns);
    if (core_rst_sync_n)
      fail("core_rst_sync_n high when test_mode fell during a reset");

    // Test mode has also clocked the mask words, which leaves them out of step
    // with their unfrozen counts, so the fabric is reset too.
    @(negedge hclk);
    hresetn = 1'b0;
    model_fabric_reset();
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    check_counts();

    repeat (2) @(negedge core_clk);
    #(0.37 * core_period_ns);
    core_rst_n = 1'b1;
    check_sync_edges(1'b1);
    for (int i = 0; i < 20; i++) begin
      bus_read_word(STATUS, value);
      if (value[0])
        return;
    end
    fail("STATUS.CORE_READY not set after the reset in test mode");
  endtask

  task automatic run_fabric_reset();
    int big;
    int later_frame;
    logic [31:0] value;

    load_cases("mixed.txt");
    find_first_group();
    if (group_frames.size() == 0) begin
      fail("no decoded frame in the first mask group of mixed.txt");
      return;
    end
    big = largest_frame();
    later_frame = group_frames[group_frames.size() - 1];
    configure(0, group_masks_end);
    bus_write_word(IRQ_ENABLE, 32'h7);

    // one frame decoding, one queued
    clear_streams();
    add_frame(big);
    add_frame(big, 1'b1);
    while (!(desc_index == 2 && llr_index == 2))
      @(negedge core_clk);
    wait_core(100);
    if (out_beat != 0 || done_entry.size() != 0)
      fail("output began before the fabric reset");

    @(negedge hclk);
    hresetn = 1'b0;
    model_fabric_reset();
    repeat (4) begin
      @(negedge hclk);
      if (irq)
        fail("irq high during the fabric reset");
    end

    // access in the first cycle after release
    hresetn = 1'b1;
    bus_write_word(IRQ_ENABLE, 32'h5, 1'b0, 1'b1);
    bus_check(IRQ_ENABLE, 32'h5, "(first write after the fabric reset, R6)");
    bus_check(CTRL, 32'h0, "(ENABLE after the fabric reset)");
    check_counts();
    bus_read_word(STATUS, value);
    if (value[1])
      fail("STATUS.IDLE set while a frame decodes after the fabric reset");
    bus_write_word(mask_address(0, 0), 32'h0, 1'b1);
    bus_check(mask_address(0, 0), 32'h0, "(a refused write to an unloaded word)");
    check_counts();

    // descriptor held until ENABLE
    desc_blocked = 1'b1;
    llr_limit = 2;
    add_frame(later_frame);
    while (done_entry.size() < 2)
      @(negedge core_clk);

    configure(0, group_masks_end);
    llr_limit = 1 << 30;
    wait_streams();
  endtask

  task automatic check_irq(bit level, string note);
    repeat (3) @(negedge hclk);
    if (irq != level)
      fail($sformatf("irq %0d, expected %0d %s", irq, level, note));
  endtask

  task automatic run_ahb();
    int frame = -1;
    int refused = -1;
    int reserved_frame;
    int size_frame;
    logic [31:0] value;
    logic [31:0] expected;
    logic [11:0] unmapped [7] = '{12'h01c, 12'h020, 12'h0fc, 12'h140, 12'h17c, 12'h1c0, 12'hffc};
    logic [11:0] misaligned [4] = '{12'h001, 12'h00e, 12'h10d, 12'h1bf};
    logic [11:0] read_only [4] = '{STATUS, UMAX, PROFILE_COUNT, MASK_LOADED};

    load_cases("umax.txt");
    foreach (step_kind[s])
      if (step_kind[s] == STEP_REFUSED && refused < 0)
        refused = s;
      else if (step_kind[s] == STEP_FRAME && frame < 0 && frame_decoded[step_value[s]])
        frame = step_value[s];
    if (refused < 0 || frame < 0 || step_kind[0] != STEP_MASK) begin
      fail("umax.txt needs an M record first, an N record and a decoded frame");
      return;
    end

    // reset values
    @(negedge hclk);
    hresetn = 1'b0;
    model_fabric_reset();
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    bus_set(0, STATUS, 1'b0);
    bus_go(1, 1'b1);
    if (bus_rdata[0][31:1] != 0)
      fail($sformatf("STATUS reads %08h in the first cycle after the fabric reset", bus_rdata[0]));
    bus_check(CTRL, 32'h0, "(reset value)");
    bus_check(IRQ_PENDING, 32'h0, "(reset value)");
    bus_check(IRQ_ENABLE, 32'h0, "(reset value)");
    bus_check(UMAX, 32'(umax_value), "(reset value)");
    check_counts();
    for (int w = 0; w < 32; w++)
      bus_check(mask_address(w / 16, w % 16), 32'h0, "(unloaded mask word)");
    wait_idle();
    bus_check(STATUS, 32'h3);

    // read and write
    for (int i = 0; i < 8; i++) begin
      bus_write_word(IRQ_ENABLE, 32'(i));
      bus_check(IRQ_ENABLE, 32'(i));
    end
    bus_write_word(IRQ_ENABLE, 32'h0);
    bus_write_word(CTRL, 32'h1);
    bus_check(CTRL, 32'h1);
    bus_write_word(CTRL, 32'h0);
    bus_check(CTRL, 32'h0);
    wait_idle();
    bus_write_word(mask_address(0, 3), 32'h12345678);
    model_mask[0][3] = 32'h12345678;
    model_loaded[0][3] = 1'b1;
    bus_check(mask_address(0, 3), 32'h12345678);
    bus_write_word(mask_address(1, 15), 32'hffff0000);
    model_mask[1][15] = 32'hffff0000;
    model_loaded[1][15] = 1'b1;
    bus_check(mask_address(1, 15), 32'hffff0000);
    check_counts();
    bus_write_word(mask_address(0, 3), 32'hfffffffe);
    model_mask[0][3] = 32'hfffffffe;
    check_counts();

    // errors change nothing
    foreach (unmapped[i]) begin
      bus_write_word(unmapped[i], 32'hffffffff, 1'b1);
      bus_set(0, unmapped[i], 1'b0, 32'h0, 1'b1);
      bus_go(1);
    end
    foreach (misaligned[i]) begin
      bus_write_word(misaligned[i], 32'hffffffff, 1'b1);
      bus_set(0, misaligned[i], 1'b0, 32'h0, 1'b1);
      bus_go(1);
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        bus_set(0, IRQ_ENABLE, 1'b1, 32'h7, 1'b1, 3'(size));
        bus_set(1, CTRL, 1'b0, 32'h0, 1'b1, 3'(size));
        bus_set(2, mask_address(0, 3), 1'b1, 32'h0, 1'b1, 3'(size));
        bus_go(3);
      end
    foreach (read_only[i])
      bus_write_word(read_only[i], 32'hffffffff, 1'b1);
    bus_check(CTRL, 32'h0, "(after errors)");
    bus_check(IRQ_ENABLE, 32'h0, "(after errors)");
    bus_check(UMAX, 32'(umax_value), "(after errors)");
    bus_check(mask_address(0, 3), 32'hfffffffe, "(after errors)");
    check_counts();

    // read straight after an error
    bus_set(0, 12'h140, 1'b1, 32'h1, 1'b1);
    bus_set_check(1, mask_address(1, 15), 32'hffff0000, "(read right after an ERROR)");
    bus_go(2);

    // refused mask writes
    configure(0, 1);
    if (model_count(0) != umax_value)
      fail($sformatf("the first mask of umax.txt has %0d unfrozen positions, UMAX reads %0d", model_count(0),
                     umax_value));
    bus_write_word(mask_address(0, 0), ~model_mask[0][0], 1'b1);
    bus_check(mask_address(0, 0), model_mask[0][0], "(mask write while enabled)");

    bus_set(0, CTRL, 1'b1, 32'h0);
    bus_set(1, mask_address(0, 1), 1'b1, ~model_mask[0][1], 1'b1);
    bus_set(2, STATUS, 1'b0);
    bus_go(3);
    if (bus_rdata[2][1])
      fail("STATUS.IDLE set straight after a CTRL write");
    bus_check(mask_address(0, 1), model_mask[0][1], "(mask write before idle is confirmed)");

    // profile above U_max (R5)
    configure(refused, refused + 1);

    // stale idle answer (R7)
    // The round trip started by a CTRL write of 0 has its idle answer on the
    // way when ENABLE is set and a descriptor makes the core busy. It ends
    // after ENABLE is cleared again, so its answer must be dropped.
    bus_write_word(CTRL, 32'h0);
    wait_idle();
    clear_streams();
    llr_limit = 0;
    add_frame(frame);
    for (int gap = 0; gap < 6 && desc_index == 0; gap++) begin
      bus_write_word(CTRL, 32'h0);
      wait_idle();
      bus_write_word(CTRL, 32'h0);
      bus_set(0, CTRL, 1'b1, 32'h1);
      bus_set(1, CTRL, 1'b1, 32'h0);
      if (gap == 0)
        bus_go(2);
      else begin
        bus_go(1);
        repeat (gap) @(negedge hclk);
        bus_write_word(CTRL, 32'h0);
      end
    end
    if (desc_index == 0)
      fail("the descriptor was never taken while ENABLE was 1");
    // A wrongly kept answer shows as IDLE only until the next round trip
    // answers busy, so STATUS is read back to back.
    for (int i = 0; i < 16; i++)
      bus_check(STATUS, 32'h1, "(a descriptor queued after a discarded round trip)");
    bus_write_word(mask_address(0, 2), ~model_mask[0][2], 1'b1);
    bus_check(mask_address(0, 2), model_mask[0][2], "(mask write after a discarded round trip)");
    llr_limit = 1 << 30;
    bus_write_word(CTRL, 32'h1);
    wait_streams();

    // enable, disable, mask write
    bus_write_word(CTRL, 32'h0);
    wait_idle();
    clear_streams();
    llr_limit = 0;
    add_frame(frame);
    wait_core(8);
    bus_set(0, CTRL, 1'b1, 32'h1);
    bus_set(1, CTRL, 1'b1, 32'h0);
    bus_set(2, mask_address(0, 2), 1'b1, ~model_mask[0][2], 1'b1);
    bus_go(3);
    bus_check(mask_address(0, 2), model_mask[0][2], "(pipelined enable, disable and mask write)");
    bus_write_word(CTRL, 32'h1);
    bus_set(0, CTRL, 1'b1, 32'h0);
    bus_set(1, mask_address(0, 2), 1'b1, ~model_mask[0][2], 1'b1);
    bus_go(2);
    bus_check(mask_address(0, 2), model_mask[0][2], "(enable, then disable and mask write)");
    if (desc_index != 1)
      $display("R7: the descriptor was not taken while ENABLE was briefly 1");
    llr_limit = 1 << 30;
    bus_write_word(CTRL, 32'h1);
    wait_streams();

    // interrupt of a decoded frame
    repeat (40) @(negedge hclk);
    expected = {30'h0, !expect_crc_ok[frame_out_first[frame] + frame_out_count[frame] - 1], 1'b1};
    bus_check(IRQ_PENDING, expected, "(after a decoded frame)");
    check_irq(1'b0, "with IRQ_ENABLE 0");
    bus_write_word(IRQ_ENABLE, 32'h1);
    check_irq(1'b1, "with FRAME_DONE pending and enabled");
    bus_write_word(IRQ_ENABLE, 32'h4);
    check_irq(1'b0, "with only DESC_ERROR enabled");
    bus_write_word(IRQ_ENABLE, 32'h1);
    bus_write_word(IRQ_PENDING, 32'h0);
    bus_check(IRQ_PENDING, expected, "(after writing 0 to IRQ_PENDING)");
    bus_write_word(IRQ_PENDING, 32'h6);
    bus_check(IRQ_PENDING, 32'h1, "(after clearing bits 2 and 1)");
    check_irq(1'b1, "with FRAME_DONE still pending");
    bus_write_word(IRQ_PENDING, 32'h1);
    bus_check(IRQ_PENDING, 32'h0, "(after clearing bit 0)");
    check_irq(1'b0, "with nothing pending");

    // burst of descriptor errors (R8)
    bus_write_word(IRQ_ENABLE, 32'h4);
    size_frame = add_reported_frame(32'h0000_03a5, 1);
    reserved_frame = add_reported_frame(32'h0010_005a, 8);
    clear_streams();
    add_frame(size_frame);
    add_frame(reserved_frame);
    wait_streams();
    repeat (40) @(negedge hclk);
    bus_read_word(IRQ_PENDING, value);
    if (!value[2])
      fail($sformatf("DESC_ERROR not pending after two reported frames (IRQ_PENDING %08h)", value));
    check_irq(1'b1, "with DESC_ERROR pending and enabled");
    bus_write_word(IRQ_PENDING, 32'h4);
    bus_read_word(IRQ_PENDING, value);
    if (value[2])
      fail("DESC_ERROR still pending after it was cleared");
    check_irq(1'b0, "after DESC_ERROR was cleared");
    bus_write_word(IRQ_PENDING, 32'h7);
    repeat (40) @(negedge hclk);
    bus_check(IRQ_PENDING, 32'h0, "(no second event after a burst)");

    // reconfiguration through a mixed profile (R17)
    // Profile 1 goes from its upper half unfrozen to 16 unfrozen positions in
    // every word. Both hold 256, but the words in between reach 384, so every
    // mask write must be taken and only the enable is checked.
    begin
      logic [31:0] upper [16];
      logic [31:0] spread [16];

      for (int w = 0; w < 16; w++) begin
        upper[w] = w < 8 ? 32'hffffffff : 32'h0;
        spread[w] = 32'h55555555;
      end
      bus_write_word(CTRL, 32'h0);
      wait_idle();
      write_mask(1, upper);
      bus_write_word(CTRL, 32'h1);
      bus_check(CTRL, 32'h1, "(enabled with the upper half unfrozen)");
      bus_write_word(CTRL, 32'h0);
      wait_idle();
      write_mask(1, spread);
      check_counts();
      bus_write_word(CTRL, 32'h1);
      bus_check(CTRL, 32'h1, "(enabled after a reconfiguration through a mixed profile)");
    end
  endtask

  // Watchdog
  initial begin
    static int limit_us = 400;

    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog");
    finish_run();
  end

  // Each run is its own process, which keeps the compiled code small.
  bit started = 1'b0;
  bit finished = 1'b0;

  initial begin
    static int seed = 1;
    logic [31:0] value;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!(test_name inside {"workload", "mixed", "backpressure", "core_reset", "fabric_reset", "ahb", "review",
                            "errors", "umax", "stall", "corners", "unfrozen"})) begin
      fail({"unknown test ", test_name});
      finish_run();
    end

    start_resets();
    bus_read_word(UMAX, value);
    umax_value = int'(value[9:0]);
    started = 1'b1;
    wait (finished);
    wait_core(20);
    finish_run();
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "mixed") begin
      run_mixed();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "backpressure") begin
      run_backpressure();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      run_core_reset();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "fabric_reset") begin
      run_fabric_reset();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "ahb") begin
      run_ahb();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "review") begin
      run_review();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      run_errors();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "umax") begin
      run_umax();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "stall") begin
      run_stall();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "corners") begin
      run_corners();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "unfrozen") begin
      run_unfrozen();
      finished = 1'b1;
    end
  end

endmodule
