// Quad distributor. The quad-in register takes both lanes, and in the next
// cycle lane k goes to port k of slice {qy[0], qx[1:0]}, or of every slice
// when it starts a tile, so the slice input register catches it at the second
// edge. The home slice of every quad is written into the kill merge's
// order FIFO. qin_ready is registered, so it keeps room for two full cycles
// of quads in every slice's intake queue and in the order FIFO.
module fpk_quad_dist
  import fpk_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic                                        reset,
  input  logic                                        test_mode,

  // quad-in port
  input  logic [1:0]                                  qin_valid,
  input  logic [QUAD_BITS-1:0]                        qin_data0,
  input  logic [QUAD_BITS-1:0]                        qin_data1,
  output logic                                        qin_ready,

  // slices
  output logic [SLICES-1:0][1:0]                      quad_valid,
  output logic [SLICES-1:0][1:0][SLICE_QUAD_BITS-1:0] quad_data,
  input  logic [SLICES-1:0]                           quad_credit,

  // order FIFO of the kill merge
  output logic [1:0]                                  order_valid,
  output logic [1:0][2:0]                             order_slice,
  input  logic [$clog2(ORDER_DEPTH+1)-1:0]            order_count,

  // quads accepted at the previous edge
  output logic [1:0]                                  accepted
);

  localparam int CREDIT_BITS = $clog2(INTAKE_DEPTH + 1);
  localparam int ORDER_COUNT_BITS = $clog2(ORDER_DEPTH + 1);

  // quad-in register
  logic                                 ready;
  logic [1:0]                           lane_valid;
  logic [1:0][QIN_USED_BITS-1:0]        lane_quad;
  logic                                 quad_clk;

  assign qin_ready = ready & rst_n;

  always_ff @(posedge clk) begin
    if (reset)
      lane_valid <= 2'b00;
    else
      lane_valid <= qin_valid & {2{qin_ready}};
  end

  fpk_clock_gate u_quad_gate (
    .clk        (clk),
    .enable     (ready),
    .test_enable(test_mode),
    .gated_clk  (quad_clk)
  );

  // Bits 47:27 of a quad are reserved and not read.
  always_ff @(posedge quad_clk) begin
    lane_quad[0] <= qin_data0[QIN_USED_BITS-1:0];
    lane_quad[1] <= qin_data1[QIN_USED_BITS-1:0];
  end

  // slice select and fields
  logic [1:0][2:0]                 home;
  logic [1:0]                      tile_start;
  logic [1:0][SLICE_QUAD_BITS-1:0] lane_fields;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [4:0] qx;
    logic [4:0] qy;

    assign qx = lane_quad[lane][QIN_QX +: 5];
    assign qy = lane_quad[lane][QIN_QY +: 5];
    assign home[lane] = {qy[0], qx[1:0]};
    assign tile_start[lane] = lane_quad[lane][QIN_TILE_START];

    assign lane_fields[lane][SQ_AGE +: AGE_BITS] = lane_quad[lane][QIN_AGE +: AGE_BITS];
    assign lane_fields[lane][SQ_INDEX +: INDEX_BITS] = {qy[4:1], qx[4:2]};
    assign lane_fields[lane][SQ_BUFFER] = lane_quad[lane][QIN_BUFFER];
    assign lane_fields[lane][SQ_COVERAGE +: 4] = lane_quad[lane][QIN_COVERAGE +: 4];
    assign lane_fields[lane][SQ_TILE_START] = tile_start[lane];
    assign lane_fields[lane][SQ_HOME] = 1'b0;
  end

  // quads to the slices, lane k on port k
  logic [SLICES-1:0][1:0] sent;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic at_home;
        at_home = home[lane] == 3'(slice);
        sent[slice][lane] = lane_valid[lane] & (at_home | tile_start[lane]);
        quad_data[slice][lane] = lane_fields[lane];
        quad_data[slice][lane][SQ_HOME] = at_home;
      end
    end
  end

  assign quad_valid = sent;

  // order FIFO writes
  assign order_valid = lane_valid;
  assign order_slice = home;

  assign accepted = lane_valid;

  // intake credits
  logic [SLICES-1:0]                  credit_return;
  logic [SLICES-1:0][CREDIT_BITS-1:0] credit;
  logic [SLICES-1:0][CREDIT_BITS:0]   next_credit;

  always_ff @(posedge clk) begin
    if (reset)
      credit_return <= '0;
    else
      credit_return <= quad_credit;
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      next_credit[slice] = {1'b0, credit[slice]} + (CREDIT_BITS + 1)'(credit_return[slice])
                           - (CREDIT_BITS + 1)'(sent[slice][0]) - (CREDIT_BITS + 1)'(sent[slice][1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int slice = 0; slice < SLICES; slice++)
        credit[slice] <= CREDIT_BITS'(INTAKE_DEPTH);
    end else begin
      for (int slice = 0; slice < SLICES; slice++)
        credit[slice] <= next_credit[slice][CREDIT_BITS-1:0];
    end
  end

  // ready for the next cycle
  // The quads of this edge are not known yet, so room is kept for two lanes
  // at this edge, if ready is 1 now, and two at the next. The pin holds ready
  // at 0 until the reset pipeline arrives.
  logic [2:0]                  reserve;
  logic [SLICES-1:0]           slice_room;
  logic [ORDER_COUNT_BITS:0]   order_free;
  logic                        order_room;

  assign reserve = ready ? 3'd4 : 3'd2;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++)
      slice_room[slice] = next_credit[slice] >= (CREDIT_BITS + 1)'(reserve);
  end

  assign order_free = (ORDER_COUNT_BITS + 1)'(ORDER_DEPTH) - {1'b0, order_count}
                      - (ORDER_COUNT_BITS + 1)'(lane_valid[0]) - (ORDER_COUNT_BITS + 1)'(lane_valid[1]);
  assign order_room = order_free >= (ORDER_COUNT_BITS + 1)'(reserve);

  always_ff @(posedge clk) begin
    if (reset | ~rst_n)
      ready <= 1'b0;
    else
      ready <= &slice_room & order_room;
  end

  // invariants
  logic checks_on;

  fpk_check_enable u_checks (
    .clk   (clk),
    .reset (reset),
    .enable(checks_on)
  );

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check
    intake_credit_in_range: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
      next_credit[slice] <= (CREDIT_BITS + 1)'(INTAKE_DEPTH));
  end

  order_fifo_room: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    {1'b0, order_count} + (ORDER_COUNT_BITS + 1)'(lane_valid[0]) + (ORDER_COUNT_BITS + 1)'(lane_valid[1])
      <= (ORDER_COUNT_BITS + 1)'(ORDER_DEPTH));

endmodule
