// Top level of the Shyok-FPK forward pixel kill unit.
module fpk_top
  import fpk_pkg::*;
(
  // clock and reset
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    reg_phase,

  // quad-in
  input  logic [1:0]              qin_valid,
  input  logic [QUAD_BITS-1:0]    qin_data0,
  input  logic [QUAD_BITS-1:0]    qin_data1,
  output logic                    qin_ready,

  // kill-out
  output logic [1:0]              kill_valid,
  output logic [KILL_BITS-1:0]    kill_data0,
  output logic [KILL_BITS-1:0]    kill_data1,
  input  logic [1:0]              kill_credit,

  // writeback request
  input  logic [1:0]              wb_valid,
  input  logic [WB_BITS-1:0]      wb_data0,
  input  logic [WB_BITS-1:0]      wb_data1,
  output logic                    wb_ready,

  // verdict
  output logic [1:0]              vd_valid,
  output logic [VERDICT_BITS-1:0] vd_data0,
  output logic [VERDICT_BITS-1:0] vd_data1,
  input  logic                    vd_ready,

  // AXI4-Lite slave on reg_clk
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [11:0]             axi_awaddr,
  input  logic [2:0]              axi_awprot,
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [11:0]             axi_araddr,
  input  logic [2:0]              axi_arprot,
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,

  // scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [2*SLICES-1:0]     scan_in,
  output logic [2*SLICES-1:0]     scan_out
);

  // clocks and resets
  logic              reg_clk;
  logic              reg_edge;
  logic              reset_dist;
  logic              reset_kill;
  logic              reset_wb;
  logic              reset_regs;
  logic [SLICES-1:0] slice_rst_n;

  fpk_clock_reset u_clock_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .reg_clk    (reg_clk),
    .reg_phase  (reg_phase),
    .reg_edge   (reg_edge),
    .reset_dist (reset_dist),
    .reset_kill (reset_kill),
    .reset_wb   (reset_wb),
    .reset_regs (reset_regs),
    .slice_rst_n(slice_rst_n)
  );

  // slice wires
  logic [SLICES-1:0][1:0]                      quad_valid;
  logic [SLICES-1:0][1:0][SLICE_QUAD_BITS-1:0] quad_data;
  logic [SLICES-1:0]                           quad_credit;
  logic [SLICES-1:0][1:0]                      lookup_valid;
  logic [SLICES-1:0][1:0][SLICE_WB_BITS-1:0]   lookup_data;
  logic [SLICES-1:0][1:0][3:0]                 lookup_pixels;
  logic [SLICES-1:0][1:0]                      item_valid;
  logic [SLICES-1:0][1:0][KILL_ITEM_BITS-1:0]  item;
  logic [SLICES-1:0][1:0]                      kill_return;

  // quad distributor
  logic [1:0]                             order_valid;
  logic [1:0][2:0]                        order_slice;
  logic [$clog2(ORDER_DEPTH+1)-1:0]       order_count;
  logic [1:0]                             quads_accepted;

  fpk_quad_dist u_quad_dist (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset_dist),
    .test_mode  (test_mode),
    .qin_valid  (qin_valid),
    .qin_data0  (qin_data0),
    .qin_data1  (qin_data1),
    .qin_ready  (qin_ready),
    .quad_valid (quad_valid),
    .quad_data  (quad_data),
    .quad_credit(quad_credit),
    .order_valid(order_valid),
    .order_slice(order_slice),
    .order_count(order_count),
    .accepted   (quads_accepted)
  );

  // kill merge
  logic [$clog2(KILL_CREDITS+1)-1:0] kill_credits;
  logic [1:0]                        kills_sent;

  fpk_kill_merge u_kill_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset_kill),
    .test_mode  (test_mode),
    .order_valid(order_valid),
    .order_slice(order_slice),
    .order_count(order_count),
    .item_valid (item_valid),
    .item       (item),
    .kill_return(kill_return),
    .kill_valid (kill_valid),
    .kill_data0 (kill_data0),
    .kill_data1 (kill_data1),
    .kill_credit(kill_credit),
    .credits    (kill_credits),
    .sent       (kills_sent)
  );

  // writeback ordering
  logic [1:0] verdicts_sent;

  fpk_wb_order u_wb_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset        (reset_wb),
    .test_mode    (test_mode),
    .wb_valid     (wb_valid),
    .wb_data0     (wb_data0),
    .wb_data1     (wb_data1),
    .wb_ready     (wb_ready),
    .lookup_valid (lookup_valid),
    .lookup_data  (lookup_data),
    .lookup_pixels(lookup_pixels),
    .vd_valid     (vd_valid),
    .vd_data0     (vd_data0),
    .vd_data1     (vd_data1),
    .vd_ready     (vd_ready),
    .sent         (verdicts_sent)
  );

  // register file
  fpk_regs u_regs (
    .clk           (clk),
    .reg_clk       (reg_clk),
    .reg_edge      (reg_edge),
    .rst_n         (rst_n),
    .reset         (reset_regs),
    .test_mode     (test_mode),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (axi_awprot),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .quads_accepted(quads_accepted),
    .kills_sent    (kills_sent),
    .verdicts_sent (verdicts_sent),
    .kill_credits  (kill_credits)
  );

  // slices
  // Slice k holds scan chains 2k and 2k + 1. The top's own flip-flops are
  // stitched into the chains in layout.
  fpk_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .quad_valid (quad_valid[0]),
    .quad_data0 (quad_data[0][0]),
    .quad_data1 (quad_data[0][1]),
    .quad_credit(quad_credit[0]),
    .wb_valid   (lookup_valid[0]),
    .wb_data0   (lookup_data[0][0]),
    .wb_data1   (lookup_data[0][1]),
    .vd_pixels0 (lookup_pixels[0][0]),
    .vd_pixels1 (lookup_pixels[0][1]),
    .kill_valid (item_valid[0]),
    .kill_item0 (item[0][0]),
    .kill_item1 (item[0][1]),
    .kill_return(kill_return[0])
  );

  fpk_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .quad_valid (quad_valid[1]),
    .quad_data0 (quad_data[1][0]),
    .quad_data1 (quad_data[1][1]),
    .quad_credit(quad_credit[1]),
    .wb_valid   (lookup_valid[1]),
    .wb_data0   (lookup_data[1][0]),
    .wb_data1   (lookup_data[1][1]),
    .vd_pixels0 (lookup_pixels[1][0]),
    .vd_pixels1 (lookup_pixels[1][1]),
    .kill_valid (item_valid[1]),
    .kill_item0 (item[1][0]),
    .kill_item1 (item[1][1]),
    .kill_return(kill_return[1])
  );

  fpk_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .quad_valid (quad_valid[2]),
    .quad_data0 (quad_data[2][0]),
    .quad_data1 (quad_data[2][1]),
    .quad_credit(quad_credit[2]),
    .wb_valid   (lookup_valid[2]),
    .wb_data0   (lookup_data[2][0]),
    .wb_data1   (lookup_data[2][1]),
    .vd_pixels0 (lookup_pixels[2][0]),
    .vd_pixels1 (lookup_pixels[2][1]),
    .kill_valid (item_valid[2]),
    .kill_item0 (item[2][0]),
    .kill_item1 (item[2][1]),
    .kill_return(kill_return[2])
  );

  fpk_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .quad_valid (quad_valid[3]),
    .quad_data0 (quad_data[3][0]),
    .quad_data1 (quad_data[3][1]),
    .quad_credit(quad_credit[3]),
    .wb_valid   (lookup_valid[3]),
    .wb_data0   (lookup_data[3][0]),
    .wb_data1   (lookup_data[3][1]),
    .vd_pixels0 (lookup_pixels[3][0]),
    .vd_pixels1 (lookup_pixels[3][1]),
    .kill_valid (item_valid[3]),
    .kill_item0 (item[3][0]),
    .kill_item1 (item[3][1]),
    .kill_return(kill_return[3])
  );

  fpk_slice u_slice4 (
    .clk        (clk),
    .rst_n      (slice_rst_n[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8]),
    .quad_valid (quad_valid[4]),
    .quad_data0 (quad_data[4][0]),
    .quad_data1 (quad_data[4][1]),
    .quad_credit(quad_credit[4]),
    .wb_valid   (lookup_valid[4]),
    .wb_data0   (lookup_data[4][0]),
    .wb_data1   (lookup_data[4][1]),
    .vd_pixels0 (lookup_pixels[4][0]),
    .vd_pixels1 (lookup_pixels[4][1]),
    .kill_valid (item_valid[4]),
    .kill_item0 (item[4][0]),
    .kill_item1 (item[4][1]),
    .kill_return(kill_return[4])
  );

  fpk_slice u_slice5 (
    .clk        (clk),
    .rst_n      (slice_rst_n[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10]),
    .quad_valid (quad_valid[5]),
    .quad_data0 (quad_data[5][0]),
    .quad_data1 (quad_data[5][1]),
    .quad_credit(quad_credit[5]),
    .wb_valid   (lookup_valid[5]),
    .wb_data0   (lookup_data[5][0]),
    .wb_data1   (lookup_data[5][1]),
    .vd_pixels0 (lookup_pixels[5][0]),
    .vd_pixels1 (lookup_pixels[5][1]),
    .kill_valid (item_valid[5]),
    .kill_item0 (item[5][0]),
    .kill_item1 (item[5][1]),
    .kill_return(kill_return[5])
  );

  fpk_slice u_slice6 (
    .clk        (clk),
    .rst_n      (slice_rst_n[6]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12]),
    .quad_valid (quad_valid[6]),
    .quad_data0 (quad_data[6][0]),
    .quad_data1 (quad_data[6][1]),
    .quad_credit(quad_credit[6]),
    .wb_valid   (lookup_valid[6]),
    .wb_data0   (lookup_data[6][0]),
    .wb_data1   (lookup_data[6][1]),
    .vd_pixels0 (lookup_pixels[6][0]),
    .vd_pixels1 (lookup_pixels[6][1]),
    .kill_valid (item_valid[6]),
    .kill_item0 (item[6][0]),
    .kill_item1 (item[6][1]),
    .kill_return(kill_return[6])
  );

  fpk_slice u_slice7 (
    .clk        (clk),
    .rst_n      (slice_rst_n[7]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14]),
    .quad_valid (quad_valid[7]),
    .quad_data0 (quad_data[7][0]),
    .quad_data1 (quad_data[7][1]),
    .quad_credit(quad_credit[7]),
    .wb_valid   (lookup_valid[7]),
    .wb_data0   (lookup_data[7][0]),
    .wb_data1   (lookup_data[7][1]),
    .vd_pixels0 (lookup_pixels[7][0]),
    .vd_pixels1 (lookup_pixels[7][1]),
    .kill_valid (item_valid[7]),
    .kill_item0 (item[7][0]),
    .kill_item1 (item[7][1]),
    .kill_return(kill_return[7])
  );

endmodule
