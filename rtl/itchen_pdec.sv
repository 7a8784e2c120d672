// Itchen-PDEC list SC polar decoder, top level.
module itchen_pdec #(
  parameter int PES_PER_PATH = 4
) (
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [95:0] llr_data,
  input  logic        llr_last,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,
  output logic        core_rst_sync_n,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_first,
  output logic        out_last,
  output logic [7:0]  out_tag,
  output logic        out_crc_ok,
  output logic [15:0] out_metric,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  input  logic        hresetn,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        hclk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic rst_n;

  pdec_reset_sync reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  assign core_rst_sync_n = rst_n;

  // Scan chains are stitched after synthesis
  assign scan_out = 10'd0;

  // Register file
  logic         core_enable;
  logic [5:0]   core_profile_ok;
  logic [511:0] core_mask0;
  logic [511:0] core_mask1;
  logic         core_idle;
  logic         ev_frame_done;
  logic         ev_crc_fail;
  logic         ev_desc_error;

  pdec_regs regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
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
    .irq             (irq),
    .test_mode       (test_mode),
    .clk             (core_clk),
    .rst_n           (rst_n),
    .core_enable     (core_enable),
    .core_profile_ok (core_profile_ok),
    .core_mask0      (core_mask0),
    .core_mask1      (core_mask1),
    .core_idle       (core_idle),
    .ev_frame_done   (ev_frame_done),
    .ev_crc_fail     (ev_crc_fail),
    .ev_desc_error   (ev_desc_error)
  );

  // Input stage
  logic        frame_valid;
  logic [7:0]  frame_tag;
  logic [1:0]  frame_size;
  logic        frame_profile;
  logic        frame_error;
  logic        frame_take;
  logic        root_start;
  logic        root_op;
  logic        root_valid;
  logic [4:0]  root_word;
  logic [63:0] root_f;
  logic [63:0] root_g0;
  logic [63:0] root_g1;
  logic        input_idle;

  pdec_input input_stage (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .llr_valid       (llr_valid),
    .llr_ready       (llr_ready),
    .llr_data        (llr_data),
    .llr_last        (llr_last),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .core_enable     (core_enable),
    .core_profile_ok (core_profile_ok),
    .frame_valid     (frame_valid),
    .frame_tag       (frame_tag),
    .frame_size      (frame_size),
    .frame_profile   (frame_profile),
    .frame_error     (frame_error),
    .frame_take      (frame_take),
    .root_start      (root_start),
    .root_op         (root_op),
    .root_valid      (root_valid),
    .root_word       (root_word),
    .root_f          (root_f),
    .root_g0         (root_g0),
    .root_g1         (root_g1),
    .idle            (input_idle)
  );

  // Sequencer and PE array
  logic         frame_start;
  logic         leaf_valid;
  logic         leaf_frozen;
  logic [63:0]  leaf_llr;
  logic         sel_valid;
  logic [23:0]  sel_parent;
  logic [7:0]   sel_bit;
  logic [7:0]   sel_active;
  logic         subcode_end;
  logic         subcode_crc;
  logic [7:0]   active;
  logic [127:0] metric;
  logic [2:0]   best_slot;
  logic [15:0]  best_metric;
  logic         frame_failed;
  logic         cm_we;
  logic [6:0]   cm_waddr;
  logic [63:0]  cm_wdata;
  logic         cm_re;
  logic [6:0]   cm_raddr;
  logic [63:0]  cm_rdata;
  logic         par_we;
  logic [2:0]   par_sub;
  logic [23:0]  par_data;
  logic         tb_start;
  logic         tb_error;
  logic [3:0]   tb_subcodes;
  logic [2:0]   tb_best;
  logic [7:0]   tb_tag;
  logic         tb_crc_ok;
  logic [15:0]  tb_metric;
  logic         tb_ready;
  logic         tb_busy;
  logic         sched_idle;

  pdec_sched #(.PES_PER_PATH(PES_PER_PATH)) sched (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .core_mask0    (core_mask0),
    .core_mask1    (core_mask1),
    .frame_valid   (frame_valid),
    .frame_tag     (frame_tag),
    .frame_size    (frame_size),
    .frame_profile (frame_profile),
    .frame_error   (frame_error),
    .frame_take    (frame_take),
    .root_start    (root_start),
    .root_op       (root_op),
    .root_valid    (root_valid),
    .root_word     (root_word),
    .root_f        (root_f),
    .root_g0       (root_g0),
    .root_g1       (root_g1),
    .frame_start   (frame_start),
    .leaf_valid    (leaf_valid),
    .leaf_frozen   (leaf_frozen),
    .leaf_llr      (leaf_llr),
    .sel_valid     (sel_valid),
    .sel_parent    (sel_parent),
    .sel_bit       (sel_bit),
    .sel_active    (sel_active),
    .subcode_end   (subcode_end),
    .subcode_crc   (subcode_crc),
    .active        (active),
    .metric        (metric),
    .best_slot     (best_slot),
    .best_metric   (best_metric),
    .frame_failed  (frame_failed),
    .cm_we         (cm_we),
    .cm_waddr      (cm_waddr),
    .cm_wdata      (cm_wdata),
    .cm_re         (cm_re),
    .cm_raddr      (cm_raddr),
    .cm_rdata      (cm_rdata),
    .par_we        (par_we),
    .par_sub       (par_sub),
    .par_data      (par_data),
    .tb_start      (tb_start),
    .tb_error      (tb_error),
    .tb_subcodes   (tb_subcodes),
    .tb_best       (tb_best),
    .tb_tag        (tb_tag),
    .tb_crc_ok     (tb_crc_ok),
    .tb_metric     (tb_metric),
    .tb_ready      (tb_ready),
    .tb_busy       (tb_busy),
    .idle          (sched_idle)
  );

  // Metrics
  pdec_metric metrics (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .leaf_valid   (leaf_valid),
    .leaf_frozen  (leaf_frozen),
    .leaf_llr     (leaf_llr),
    .subcode_end  (subcode_end),
    .subcode_crc  (subcode_crc),
    .sel_valid    (sel_valid),
    .sel_parent   (sel_parent),
    .sel_bit      (sel_bit),
    .sel_active   (sel_active),
    .active       (active),
    .metric       (metric),
    .best_slot    (best_slot),
    .best_metric  (best_metric),
    .frame_failed (frame_failed)
  );

  // Traceback and east output
  logic traceback_idle;

  pdec_traceback traceback (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .cm_we         (cm_we),
    .cm_waddr      (cm_waddr),
    .cm_wdata      (cm_wdata),
    .cm_re         (cm_re),
    .cm_raddr      (cm_raddr),
    .cm_rdata      (cm_rdata),
    .par_we        (par_we),
    .par_sub       (par_sub),
    .par_data      (par_data),
    .tb_start      (tb_start),
    .tb_error      (tb_error),
    .tb_subcodes   (tb_subcodes),
    .tb_best       (tb_best),
    .tb_tag        (tb_tag),
    .tb_crc_ok     (tb_crc_ok),
    .tb_metric     (tb_metric),
    .tb_ready      (tb_ready),
    .tb_busy       (tb_busy),
    .idle          (traceback_idle),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_first     (out_first),
    .out_last      (out_last),
    .out_tag       (out_tag),
    .out_crc_ok    (out_crc_ok),
    .out_metric    (out_metric),
    .ev_frame_done (ev_frame_done),
    .ev_crc_fail   (ev_crc_fail),
    .ev_desc_error (ev_desc_error)
  );

  assign core_idle = input_idle && sched_idle && traceback_idle;

endmodule
