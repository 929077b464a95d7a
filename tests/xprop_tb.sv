// Four-state check that no control output of fpk_top is unknown once reset
// has acted. Data inputs are left unknown, and only valids and readies of the
// bench are driven, so that an X can reach a control output only through
// logic that reset should have cleared.
module fpk_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.176;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_phase;
  logic [1:0]  qin_valid = 2'b00;
  logic [47:0] qin_data0 = 'x;
  logic [47:0] qin_data1 = 'x;
  logic        qin_ready;
  logic [1:0]  kill_valid;
  logic [15:0] kill_data0;
  logic [15:0] kill_data1;
  logic [1:0]  kill_credit = 2'b00;
  logic [1:0]  wb_valid = 2'b00;
  logic [31:0] wb_data0 = 'x;
  logic [31:0] wb_data1 = 'x;
  logic        wb_ready;
  logic [1:0]  vd_valid;
  logic [13:0] vd_data0;
  logic [13:0] vd_data1;
  logic        vd_ready = 1'b1;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = 'x;
  logic [2:0]  axi_awprot = 'x;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = 'x;
  logic [3:0]  axi_wstrb = 'x;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = 'x;
  logic [2:0]  axi_arprot = 'x;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  fpk_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_phase  (reg_phase),
    .qin_valid  (qin_valid),
    .qin_data0  (qin_data0),
    .qin_data1  (qin_data1),
    .qin_ready  (qin_ready),
    .kill_valid (kill_valid),
    .kill_data0 (kill_data0),
    .kill_data1 (kill_data1),
    .kill_credit(kill_credit),
    .wb_valid   (wb_valid),
    .wb_data0   (wb_data0),
    .wb_data1   (wb_data1),
    .wb_ready   (wb_ready),
    .vd_valid   (vd_valid),
    .vd_data0   (vd_data0),
    .vd_data1   (vd_data1),
    .vd_ready   (vd_ready),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr (axi_awaddr),
    .axi_awprot (axi_awprot),
    .axi_wvalid (axi_wvalid),
    .axi_wready (axi_wready),
    .axi_wdata  (axi_wdata),
    .axi_wstrb  (axi_wstrb),
    .axi_bvalid (axi_bvalid),
    .axi_bready (axi_bready),
    .axi_bresp  (axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr (axi_araddr),
    .axi_arprot (axi_arprot),
    .axi_rvalid (axi_rvalid),
    .axi_rready (axi_rready),
    .axi_rdata  (axi_rdata),
    .axi_rresp  (axi_rresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int unknown = 0;

  task automatic check_controls(string when);
    logic [10:0] controls;
    controls = {qin_ready, wb_ready, kill_valid, vd_valid, axi_awready, axi_wready, axi_arready, axi_bvalid,
                axi_rvalid};
    if ($isunknown(controls) || $isunknown(reg_phase)) begin
      unknown++;
      $error("%s: qin_ready %b wb_ready %b kill_valid %b vd_valid %b awready %b wready %b arready %b bvalid %b rvalid %b reg_phase %b",
             when, qin_ready, wb_ready, kill_valid, vd_valid, axi_awready, axi_wready, axi_arready, axi_bvalid,
             axi_rvalid, reg_phase);
    end
  endtask

  initial begin
    // the readies are gated by the reset pin from the first cycle
    @(negedge clk);
    if (qin_ready !== 1'b0 || wb_ready !== 1'b0) begin
      unknown++;
      $error("first reset cycle: qin_ready %b wb_ready %b", qin_ready, wb_ready);
    end
    repeat (RESET_CYCLES - 1) @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      #(PERIOD_NS / 4.0);
      check_controls($sformatf("cycle %0d after reset", cycle));
      @(negedge clk);
    end
    if (unknown == 0) $display("XPROP PASS: control outputs known for %0d cycles after reset", CHECK_CYCLES);
    else $display("XPROP FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule
