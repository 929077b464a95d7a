// Port trace of fpk_top for the cross-release check. Bound into the top, it
// prints every port's value at each clk edge, before the edge's update, in a
// line for each cycle in which a port changed. +port_trace turns it on.
module fpk_port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_phase,
  input logic [1:0]  qin_valid,
  input logic [47:0] qin_data0,
  input logic [47:0] qin_data1,
  input logic        qin_ready,
  input logic [1:0]  kill_valid,
  input logic [15:0] kill_data0,
  input logic [15:0] kill_data1,
  input logic [1:0]  kill_credit,
  input logic [1:0]  wb_valid,
  input logic [31:0] wb_data0,
  input logic [31:0] wb_data1,
  input logic        wb_ready,
  input logic [1:0]  vd_valid,
  input logic [13:0] vd_data0,
  input logic [13:0] vd_data1,
  input logic        vd_ready,
  input logic        axi_awvalid,
  input logic        axi_awready,
  input logic [11:0] axi_awaddr,
  input logic [2:0]  axi_awprot,
  input logic        axi_wvalid,
  input logic        axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0]  axi_wstrb,
  input logic        axi_bvalid,
  input logic        axi_bready,
  input logic [1:0]  axi_bresp,
  input logic        axi_arvalid,
  input logic        axi_arready,
  input logic [11:0] axi_araddr,
  input logic [2:0]  axi_arprot,
  input logic        axi_rvalid,
  input logic        axi_rready,
  input logic [31:0] axi_rdata,
  input logic [1:0]  axi_rresp,
  input logic        scan_en,
  input logic        test_mode,
  input logic [15:0] scan_in,
  input logic [15:0] scan_out
);

  bit     enabled;
  longint cycle = 0;
  string  last = "";

  initial enabled = $test$plusargs("port_trace");

  // One field for each port, in the order of the port list
  function automatic string ports();
    return $sformatf({"rst_n=%h reg_phase=%h qin=%h,%h,%h,%h kill=%h,%h,%h,%h wb=%h,%h,%h,%h vd=%h,%h,%h,%h ",
                      "aw=%h,%h,%h,%h w=%h,%h,%h,%h b=%h,%h,%h ar=%h,%h,%h,%h r=%h,%h,%h,%h ",
                      "scan=%h,%h,%h,%h"},
                     rst_n, reg_phase, qin_valid, qin_data0, qin_data1, qin_ready,
                     kill_valid, kill_data0, kill_data1, kill_credit,
                     wb_valid, wb_data0, wb_data1, wb_ready, vd_valid, vd_data0, vd_data1, vd_ready,
                     axi_awvalid, axi_awready, axi_awaddr, axi_awprot,
                     axi_wvalid, axi_wready, axi_wdata, axi_wstrb,
                     axi_bvalid, axi_bready, axi_bresp,
                     axi_arvalid, axi_arready, axi_araddr, axi_arprot,
                     axi_rvalid, axi_rready, axi_rdata, axi_rresp,
                     scan_en, test_mode, scan_in, scan_out);
  endfunction

  always @(posedge clk) begin
    if (enabled) begin
      string now;
      now = ports();
      if (now != last)
        $display("PORT %0d %s", cycle, now);
      last = now;
    end
    cycle++;
  end

  final begin
    if (enabled)
      $display("PORT END %0d", cycle);
  end

endmodule

bind fpk_top fpk_port_trace u_port_trace (.*);
