// Four-state reset check of the itchen_pdec RTL: every flop starts at X.
module x_reset_tb;

  localparam real CORE_PERIOD = 1.25;
  localparam real HCLK_PERIOD = 2.5;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 400;
  localparam int FAILURE_LIMIT = 20;

  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] STATUS        = 12'h004;
  localparam logic [11:0] IRQ_PENDING   = 12'h008;
  localparam logic [11:0] IRQ_ENABLE    = 12'h00c;
  localparam logic [11:0] UMAX          = 12'h010;
  localparam logic [11:0] PROFILE_COUNT = 12'h014;
  localparam logic [11:0] MASK_LOADED   = 12'h018;
  localparam logic [11:0] MASK0         = 12'h100;
  localparam logic [11:0] MASK1         = 12'h180;

  // Clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  initial
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Ports
  // Payload inputs stay X while their strobe is low, so a control output that
  // follows them shows up as well.
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  wire  [9:0]   scan_out;
  wire          core_rst_sync_n;
  logic         llr_valid = 1'b0;
  wire          llr_ready;
  logic [95:0]  llr_data = 'x;
  logic         llr_last = 1'bx;
  logic         desc_valid = 1'b0;
  wire          desc_ready;
  logic [31:0]  desc_data = 'x;
  wire          out_valid;
  logic         out_ready = 1'b1;
  wire  [63:0]  out_data;
  wire          out_first;
  wire          out_last;
  wire  [7:0]   out_tag;
  wire          out_crc_ok;
  wire  [15:0]  out_metric;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = 'x;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'bx;
  logic [2:0]   hsize = 'x;
  logic [31:0]  hwdata = 'x;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire          irq;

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

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURE_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // Icarus 13 gets $isunknown wrong on a concatenation that contains a net, so
  // the reduction XOR stands in for it.
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // Core side
  // The SoC holds core_rst_n low for at least four core_clk cycles, so from the
  // fourth falling edge on the synchronizer has flushed its X and the core is in
  // reset. The ready and valid outputs are low whenever core_rst_sync_n is.
  bit core_checks = 1'b0;
  bit core_released = 1'b0;
  int core_cycles_after = 0;

  always @(negedge core_clk)
    if (core_checks) begin
      if (unknown({core_rst_sync_n, llr_ready, desc_ready, out_valid, out_first, out_last}))
        fail($sformatf("core outputs unknown: core_rst_sync_n %b llr_ready %b desc_ready %b out_valid %b out_first %b out_last %b",
                       core_rst_sync_n, llr_ready, desc_ready, out_valid, out_first, out_last));
      if (scan_out !== 10'd0)
        fail($sformatf("scan_out %b, expected 0", scan_out));
      if (core_rst_sync_n !== 1'b1 && {llr_ready, desc_ready, out_valid} !== 3'b000)
        fail($sformatf("llr_ready %b desc_ready %b out_valid %b while core_rst_sync_n is %b",
                       llr_ready, desc_ready, out_valid, core_rst_sync_n));
      if (!core_released && core_rst_sync_n !== 1'b0)
        fail($sformatf("core_rst_sync_n %b in reset", core_rst_sync_n));
      if (core_released && core_cycles_after >= 3 && core_rst_sync_n !== 1'b1)
        fail($sformatf("core_rst_sync_n %b %0d cycles after release", core_rst_sync_n, core_cycles_after));

      // ENABLE resets to 0 and no frame is sent
      if (desc_ready !== 1'b0)
        fail($sformatf("desc_ready %b with ENABLE 0", desc_ready));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid %b with no frame sent", out_valid));

      if (core_released)
        core_cycles_after++;
    end

  // Fabric side
  // hresetn is a synchronous reset, so the slave outputs are known from the
  // first falling edge after a rising one. With no refused transfer and no
  // interrupt enabled they stay at their idle values throughout.
  bit fabric_checks = 1'b0;

  always @(negedge hclk)
    if (fabric_checks) begin
      if (unknown({hreadyout, hresp, irq}))
        fail($sformatf("fabric outputs unknown: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b, expected an OKAY slave", hreadyout, hresp));
      if (irq !== 1'b0)
        fail($sformatf("irq %b with IRQ_ENABLE 0", irq));
    end

  // One read, address phase on a falling edge and data phase on the next
  task automatic read_check(logic [11:0] address, logic [31:0] expected, logic [31:0] compare);
    @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = address;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'bx;
    hsize = 'x;
    haddr = 'x;
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("read of %03h: hreadyout %b hresp %b", address, hreadyout, hresp));
    else if (unknown(hrdata))
      fail($sformatf("read of %03h: hrdata %h", address, hrdata));
    else if ((hrdata & compare) !== (expected & compare))
      fail($sformatf("read of %03h: %08h, expected %08h under mask %08h", address, hrdata, expected, compare));
  endtask

  // Reset, release and checks
  initial begin
    repeat (4) @(negedge core_clk);
    core_checks = 1'b1;

    repeat (RESET_CYCLES - 4) @(negedge core_clk);
    @(negedge hclk);
    hresetn = 1'b1;

    // core_rst_n is released between core_clk edges
    @(negedge core_clk);
    #(0.3 * CORE_PERIOD);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    core_released = 1'b1;

    repeat (CHECK_CYCLES / 2) @(negedge core_clk);

    // Reset values
    read_check(CTRL, 32'h0, 32'hffff_ffff);
    read_check(STATUS, 32'h3, 32'hffff_ffff);
    read_check(IRQ_PENDING, 32'h0, 32'hffff_ffff);
    read_check(IRQ_ENABLE, 32'h0, 32'hffff_ffff);
    read_check(UMAX, 32'h0, 32'h0);
    read_check(PROFILE_COUNT, 32'h0, 32'hffff_ffff);
    read_check(MASK_LOADED, 32'h0, 32'hffff_ffff);
    read_check(MASK0, 32'h0, 32'hffff_ffff);
    read_check(MASK1 + 12'h03c, 32'h0, 32'hffff_ffff);

    repeat (CHECK_CYCLES / 2) @(negedge core_clk);

    // Data outputs may be X while not valid
    $display("NOTE unknown data outputs: out_data %0d, out_tag %0d, out_crc_ok %0d, out_metric %0d, hrdata %0d",
             unknown(out_data), unknown(out_tag), unknown(out_crc_ok), unknown(out_metric),
             unknown(hrdata));
    if (failures != 0)
      $fatal(1, "FAIL x_reset: %0d failures", failures);
    $display("PASS x_reset: control outputs known for %0d core cycles after reset, reset values as specified",
             CHECK_CYCLES);
    $finish;
  end

  // The fabric checks begin after one rising hclk edge in reset
  initial begin
    @(posedge hclk);
    @(negedge hclk);
    fabric_checks = 1'b1;
  end

endmodule
