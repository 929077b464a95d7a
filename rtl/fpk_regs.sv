// AXI4-Lite slave and register file. The channels run on reg_clk. A write
// address and its data are held until both are in, and the write is performed
// at the next reg_clk edge. A read is decoded from the address pins into the
// read data register at the edge that accepts it. The three counters run on
// clk and are cleared at the reg_clk edge of the write to CONTROL.
module fpk_regs
  import fpk_pkg::*;
(
  input  logic                               clk,
  input  logic                               reg_clk,
  input  logic                               reg_edge,
  input  logic                               rst_n,
  input  logic                               reset,
  input  logic                               test_mode,

  // AXI4-Lite slave
  input  logic                               axi_awvalid,
  output logic                               axi_awready,
  input  logic [11:0]                        axi_awaddr,
  input  logic [2:0]                         axi_awprot,
  input  logic                               axi_wvalid,
  output logic                               axi_wready,
  input  logic [31:0]                        axi_wdata,
  input  logic [3:0]                         axi_wstrb,
  output logic                               axi_bvalid,
  input  logic                               axi_bready,
  output logic [1:0]                         axi_bresp,
  input  logic                               axi_arvalid,
  output logic                               axi_arready,
  input  logic [11:0]                        axi_araddr,
  input  logic [2:0]                         axi_arprot,
  output logic                               axi_rvalid,
  input  logic                               axi_rready,
  output logic [31:0]                        axi_rdata,
  output logic [1:0]                         axi_rresp,

  // events of the previous edge and kill credits, on clk
  input  logic [1:0]                         quads_accepted,
  input  logic [1:0]                         kills_sent,
  input  logic [1:0]                         verdicts_sent,
  input  logic [$clog2(KILL_CREDITS+1)-1:0]  kill_credits
);

  localparam logic [31:0] ID_VALUE = 32'h4650_4B01;
  localparam logic [31:0] CONFIG_VALUE = {11'd0, 5'(KILL_CREDITS), 4'd0, 4'(SLICES), 8'(INFLIGHT_ENTRIES)};
  localparam logic [1:0]  OKAY = 2'd0;
  localparam logic [1:0]  SLVERR = 2'd2;

  // register offsets, address bits 11:2
  localparam logic [9:0] ID = 10'd0;
  localparam logic [9:0] CONFIG = 10'd1;
  localparam logic [9:0] CONTROL = 10'd2;
  localparam logic [9:0] STATUS = 10'd3;
  localparam logic [9:0] QUAD_COUNT = 10'd4;
  localparam logic [9:0] KILL_COUNT = 10'd5;
  localparam logic [9:0] VERDICT_COUNT = 10'd6;
  localparam logic [9:0] SCRATCH = 10'd7;

  // The channel registers close at the first reg_clk edge at which the pin is
  // 0, before the reset pipeline arrives.
  logic port_reset;

  assign port_reset = reset | ~rst_n;

  // write channels
  // axi_bready and axi_rready act on the response registers at the same edge,
  // because a registered ready would lose or repeat a response.
  logic        aw_held;
  logic [9:0]  aw_offset;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        aw_take;
  logic        w_take;
  logic        write_fire;
  logic        next_aw_held;
  logic        next_w_held;
  logic        next_bvalid;

  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;
  assign write_fire = aw_held & w_held;
  assign next_aw_held = aw_take | (aw_held & ~write_fire);
  assign next_w_held = w_take | (w_held & ~write_fire);
  assign next_bvalid = write_fire | (axi_bvalid & ~axi_bready);

  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      aw_held <= next_aw_held;
      w_held <= next_w_held;
      axi_awready <= ~next_aw_held & ~next_bvalid;
      axi_wready <= ~next_w_held & ~next_bvalid;
      axi_bvalid <= next_bvalid;
    end
  end

  logic aw_clk;
  logic w_clk;

  fpk_clock_gate u_aw_gate (
    .clk        (reg_clk),
    .enable     (axi_awready),
    .test_enable(test_mode),
    .gated_clk  (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_offset <= axi_awaddr[11:2];
  end

  fpk_clock_gate u_w_gate (
    .clk        (reg_clk),
    .enable     (axi_wready),
    .test_enable(test_mode),
    .gated_clk  (w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= axi_wdata;
    w_strobe <= axi_wstrb;
  end

  always_ff @(posedge reg_clk) begin
    if (reset)
      axi_bresp <= OKAY;
    else if (write_fire)
      axi_bresp <= (aw_offset <= SCRATCH) ? OKAY : SLVERR;
  end

  // CONTROL and SCRATCH
  logic        counting_enabled;
  logic [31:0] scratch;
  logic        write_control;
  logic        write_scratch;

  assign write_control = write_fire & (aw_offset == CONTROL) & w_strobe[0];
  assign write_scratch = write_fire & (aw_offset == SCRATCH) & (w_strobe != 4'b0000);

  always_ff @(posedge reg_clk) begin
    if (reset)
      counting_enabled <= 1'b1;
    else if (write_control)
      counting_enabled <= w_data[0];
  end

  logic scratch_clk;

  fpk_clock_gate u_scratch_gate (
    .clk        (reg_clk),
    .enable     (reset | write_scratch),
    .test_enable(test_mode),
    .gated_clk  (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      if (reset)
        scratch[8*byte_index +: 8] <= 8'h00;
      else if (w_strobe[byte_index])
        scratch[8*byte_index +: 8] <= w_data[8*byte_index +: 8];
    end
  end

  // counters on clk
  // The clear is the CONTROL write seen from clk, so it is taken only in the
  // cycle that ends with the reg_clk edge of that write.
  logic        clear;
  logic        counting;
  logic [31:0] quad_count;
  logic [31:0] kill_count;
  logic [31:0] verdict_count;

  assign clear = write_control & w_data[1] & reg_edge & ~port_reset;

  always_ff @(posedge clk) begin
    if (reset)
      counting <= 1'b0;
    else
      counting <= counting_enabled & ~clear;
  end

  fpk_event_counter u_quad_counter (
    .clk      (clk),
    .reset    (reset),
    .test_mode(test_mode),
    .events   (quads_accepted),
    .counting (counting),
    .clear    (clear),
    .value    (quad_count)
  );

  fpk_event_counter u_kill_counter (
    .clk      (clk),
    .reset    (reset),
    .test_mode(test_mode),
    .events   (kills_sent),
    .counting (counting),
    .clear    (clear),
    .value    (kill_count)
  );

  fpk_event_counter u_verdict_counter (
    .clk      (clk),
    .reset    (reset),
    .test_mode(test_mode),
    .events   (verdicts_sent),
    .counting (counting),
    .clear    (clear),
    .value    (verdict_count)
  );

  // read channel
  logic        next_rvalid;
  logic [9:0]  read_offset;
  logic [31:0] read_value;

  assign next_rvalid = (axi_arvalid & axi_arready) | (axi_rvalid & ~axi_rready);
  assign read_offset = axi_araddr[11:2];

  always_comb begin
    case (read_offset)
      ID:            read_value = ID_VALUE;
      CONFIG:        read_value = CONFIG_VALUE;
      CONTROL:       read_value = {31'd0, counting_enabled};
      STATUS:        read_value = 32'(kill_credits);
      QUAD_COUNT:    read_value = quad_count;
      KILL_COUNT:    read_value = kill_count;
      VERDICT_COUNT: read_value = verdict_count;
      SCRATCH:       read_value = scratch;
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (port_reset) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_arready <= ~next_rvalid;
      axi_rvalid <= next_rvalid;
    end
  end

  // The read data register loads at every edge while no read is outstanding,
  // and holds from the edge that accepts an address until the handshake.
  logic read_clk;

  fpk_clock_gate u_read_gate (
    .clk        (reg_clk),
    .enable     (axi_arready | reset),
    .test_enable(test_mode),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      axi_rdata <= 32'd0;
      axi_rresp <= OKAY;
    end else begin
      axi_rdata <= read_value;
      axi_rresp <= (read_offset <= SCRATCH) ? OKAY : SLVERR;
    end
  end

  logic checks_on;

  fpk_check_enable u_checks (
    .clk   (reg_clk),
    .reset (port_reset),
    .enable(checks_on)
  );

  // invariants
  write_response_held: assert property (@(posedge reg_clk) disable iff (!checks_on || port_reset !== 1'b0)
    axi_bvalid & ~axi_bready |=> axi_bvalid);
  read_response_held: assert property (@(posedge reg_clk) disable iff (!checks_on || port_reset !== 1'b0)
    axi_rvalid & ~axi_rready |=> axi_rvalid);
  one_write_at_a_time: assert property (@(posedge reg_clk) disable iff (!checks_on || port_reset !== 1'b0)
    axi_bvalid |-> ~axi_awready & ~axi_wready);

endmodule
