// Scan flush of the itchen_pdec netlist, every chain shifting at once.
module scan_flush_tb;

  localparam int CHAINS = 10;
  localparam int MAX_CYCLES = 65536;

  // Shift clocks, 100 MHz, with hclk a quarter period late
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial
    forever #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 hclk = ~hclk;
  end

  // Ports
  logic         core_rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  wire  [9:0]   scan_in;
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
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;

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

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Chain table
  // scripts/scan_flush.py traces the chains in the netlist and passes each one's
  // length, inversion parity and clock (0 core_clk, 1 hclk) as plusargs.
  int length [CHAINS];
  int parity [CHAINS];
  int clock_select [CHAINS];
  bit ready = 1'b0;

  function automatic int cycles_of(input int chain);
    return 6 * length[chain] + 2;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no +length%0d", chain);
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), parity[chain]))
        $fatal(1, "no +parity%0d", chain);
      if (!$value$plusargs($sformatf("clock%0d=%%d", chain), clock_select[chain]))
        $fatal(1, "no +clock%0d", chain);
      if (length[chain] < 1 || cycles_of(chain) > MAX_CYCLES)
        $fatal(1, "chain %0d length %0d out of range", chain, length[chain]);
    end
    ready = 1'b1;
  end

  // Functional inputs
  // Every functional input toggles at random while shifting, because shift must not
  // depend on D.
  logic [31:0] core_noise = 32'h1234_5678;
  logic [31:0] fabric_noise = 32'h9abc_def0;

  always @(negedge core_clk) begin
    core_noise = xorshift(core_noise);
    core_rst_n <= core_noise[0];
    llr_valid <= core_noise[1];
    llr_last <= core_noise[2];
    desc_valid <= core_noise[3];
    out_ready <= core_noise[4];
    llr_data <= {3{core_noise}};
    desc_data <= ~core_noise;
  end

  always @(negedge hclk) begin
    fabric_noise = xorshift(fabric_noise);
    hresetn <= fabric_noise[0];
    hsel <= fabric_noise[1];
    hwrite <= fabric_noise[2];
    hready <= fabric_noise[3];
    htrans <= fabric_noise[5:4];
    hsize <= fabric_noise[8:6];
    haddr <= fabric_noise[20:9];
    hwdata <= ~fabric_noise;
  end

  // Shift and compare
  // Each chain drives scan_in and samples scan_out on the falling edge of its own
  // clock, so a bit driven at sample k comes back at sample k + length.
  int mismatches [CHAINS];
  int compared [CHAINS];
  bit done [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
    wire shift_clk = clock_select[chain] == 1 ? hclk : core_clk;
    logic drive = 1'b0;
    bit stream [MAX_CYCLES];
    int cycles;
    int sample = 0;
    logic [31:0] random = 32'h2545_f491 + 32'(chain) * 32'h9e37_79b9;

    assign scan_in[chain] = drive;

    initial begin
      wait (ready);

      // Walking one, walking zero, random bits
      cycles = cycles_of(chain);
      for (int k = 0; k < cycles; k++) begin
        random = xorshift(random);
        if (k <= 2 * length[chain])
          stream[k] = k == length[chain];
        else if (k <= 4 * length[chain] + 1)
          stream[k] = k != 3 * length[chain] + 1;
        else
          stream[k] = random[7];
      end
    end

    always @(negedge shift_clk)
      if (ready && !done[chain]) begin
        if (sample >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (stream[sample - length[chain]] ^ parity[chain][0])) begin
            if (mismatches[chain] < 4)
              $display("MISMATCH chain %0d sample %0d: scan_out %b, expected %b", chain, sample,
                       scan_out[chain], stream[sample - length[chain]] ^ parity[chain][0]);
            mismatches[chain]++;
          end
        end

        if (sample < cycles)
          drive <= stream[sample];
        else
          done[chain] <= 1'b1;
        sample++;
      end
  end

  // Results
  initial begin
    int failed;
    wait (ready);
    for (int chain = 0; chain < CHAINS; chain++)
      wait (done[chain]);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d parity %0d compared %0d mismatches %0d", chain, length[chain],
               parity[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != cycles_of(chain) - length[chain] + 1)
        failed++;
    end

    if (failed != 0)
      $fatal(1, "FAIL scan flush: %0d of %0d chains", failed, CHAINS);
    $display("PASS scan flush: %0d chains at %0t", CHAINS, $time);
    $finish;
  end

endmodule
