// Writeback ordering. The writeback register takes both lanes, and in the next
// cycle lane k goes to lookup port k of slice {qy[0], qx[1:0]}. Each slice
// answers two edges later, so a delay line carries the tags and the choice of
// slice, and the answers are picked into the verdict register at the fourth
// edge. While vd_ready holds the verdict register, new verdicts wait in a FIFO
// in request order. wb_ready is registered, so it keeps FIFO room for every
// request in flight and two full cycles more.
module fpk_wb_order
  import fpk_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      reset,
  input  logic                                      test_mode,

  // writeback request port
  input  logic [1:0]                                wb_valid,
  input  logic [WB_BITS-1:0]                        wb_data0,
  input  logic [WB_BITS-1:0]                        wb_data1,
  output logic                                      wb_ready,

  // slice lookups
  output logic [SLICES-1:0][1:0]                    lookup_valid,
  output logic [SLICES-1:0][1:0][SLICE_WB_BITS-1:0] lookup_data,
  input  logic [SLICES-1:0][1:0][3:0]               lookup_pixels,

  // verdict port
  output logic [1:0]                                vd_valid,
  output logic [VERDICT_BITS-1:0]                   vd_data0,
  output logic [VERDICT_BITS-1:0]                   vd_data1,
  input  logic                                      vd_ready,

  // verdicts sent at the previous edge
  output logic [1:0]                                sent
);

  localparam int FIFO_COUNT_BITS = $clog2(VERDICT_DEPTH + 1);

  // writeback register
  logic                    ready;
  logic [1:0]              lane_valid;
  logic [1:0][WB_BITS-1:0] lane_request;
  logic                    request_clk;

  assign wb_ready = ready & rst_n;

  always_ff @(posedge clk) begin
    if (reset)
      lane_valid <= 2'b00;
    else
      lane_valid <= wb_valid & {2{wb_ready}};
  end

  fpk_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (ready),
    .test_enable(test_mode),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    lane_request[0] <= wb_data0;
    lane_request[1] <= wb_data1;
  end

  // lookups, lane k on port k
  logic [1:0][2:0]               home;
  logic [1:0][TAG_BITS-1:0]      tag;
  logic [1:0][SLICE_WB_BITS-1:0] lookup;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [4:0] qx;
    logic [4:0] qy;

    assign qx = lane_request[lane][WB_QX +: 5];
    assign qy = lane_request[lane][WB_QY +: 5];
    assign home[lane] = {qy[0], qx[1:0]};
    assign tag[lane] = lane_request[lane][WB_TAG +: TAG_BITS];

    assign lookup[lane][SW_AGE +: AGE_BITS] = lane_request[lane][WB_AGE +: AGE_BITS];
    assign lookup[lane][SW_INDEX +: INDEX_BITS] = {qy[4:1], qx[4:2]};
    assign lookup[lane][SW_BUFFER] = lane_request[lane][WB_BUFFER];
  end

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < 2; lane++) begin
        lookup_valid[slice][lane] = lane_valid[lane] & (home[lane] == 3'(slice));
        lookup_data[slice][lane] = lookup[lane];
      end
    end
  end

  // delay line, beside the slice input and verdict registers
  logic [1:0]                     stage2_valid;
  logic [1:0][TAG_BITS-1:0]       stage2_tag;
  logic [1:0][2:0]                stage2_home;
  logic [1:0]                     stage3_valid;
  logic [1:0][TAG_BITS-1:0]       stage3_tag;
  logic [1:0][SLICES-1:0]         stage3_pick;
  logic                           stage2_clk;
  logic                           stage3_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 2'b00;
      stage3_valid <= 2'b00;
    end else begin
      stage2_valid <= lane_valid;
      stage3_valid <= stage2_valid;
    end
  end

  fpk_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (lane_valid[0]),
    .test_enable(test_mode),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_tag <= tag;
    stage2_home <= home;
  end

  fpk_clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (stage2_valid[0]),
    .test_enable(test_mode),
    .gated_clk  (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_tag <= stage2_tag;
    for (int lane = 0; lane < 2; lane++) begin
      for (int slice = 0; slice < SLICES; slice++)
        stage3_pick[lane][slice] <= stage2_home[lane] == 3'(slice);
    end
  end

  // verdicts of this cycle
  logic [1:0][VERDICT_BITS-1:0] arrival;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [3:0] pixels;
      pixels = 4'b0000;
      for (int slice = 0; slice < SLICES; slice++)
        pixels = pixels | ({4{stage3_pick[lane][slice]}} & lookup_pixels[slice][lane]);
      arrival[lane][VD_PIXELS +: 4] = pixels;
      arrival[lane][VD_TAG +: TAG_BITS] = stage3_tag[lane];
    end
  end

  // verdict register and FIFO
  // The two oldest verdicts, from the FIFO first, load the verdict register
  // when it is empty or taken at this edge. Whatever is not loaded goes to
  // the FIFO behind the verdicts already there.
  logic                         free;
  logic [FIFO_COUNT_BITS-1:0]   fifo_count;
  logic [1:0][VERDICT_BITS-1:0] fifo_head;
  logic [1:0]                   fifo_pop;
  logic [1:0]                   fifo_write_valid;
  logic [1:0][VERDICT_BITS-1:0] fifo_write;
  logic [1:0]                   next_valid;
  logic [1:0][VERDICT_BITS-1:0] next_verdict;
  logic [1:0]                   from_fifo;
  logic [1:0]                   from_arrival;

  assign free = vd_ready | ~vd_valid[0];

  always_comb begin
    if (fifo_count >= FIFO_COUNT_BITS'(2)) begin
      next_valid = 2'b11;
      next_verdict = fifo_head;
      from_fifo = 2'd2;
      from_arrival = 2'd0;
    end else if (fifo_count == FIFO_COUNT_BITS'(1)) begin
      next_valid = {stage3_valid[0], 1'b1};
      next_verdict = {arrival[0], fifo_head[0]};
      from_fifo = 2'd1;
      from_arrival = 2'(stage3_valid[0]);
    end else begin
      next_valid = stage3_valid;
      next_verdict = arrival;
      from_fifo = 2'd0;
      from_arrival = 2'(stage3_valid[0]) + 2'(stage3_valid[1]);
    end

    fifo_pop = free ? from_fifo : 2'd0;

    if (!free || from_arrival == 2'd0) begin
      fifo_write_valid = stage3_valid;
      fifo_write = arrival;
    end else if (from_arrival == 2'd1) begin
      fifo_write_valid = {1'b0, stage3_valid[1]};
      fifo_write = {arrival[0], arrival[1]};
    end else begin
      fifo_write_valid = 2'b00;
      fifo_write = arrival;
    end
  end

  fpk_verdict_fifo u_fifo (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .bank_enable  (stage3_valid[0]),
    .write_valid  (fifo_write_valid),
    .write_verdict(fifo_write),
    .pop_count    (fifo_pop),
    .head_verdict (fifo_head),
    .count        (fifo_count)
  );

  // vd_ready is the load enable of the verdict register, so a verdict is
  // never lost or repeated. The pin clears vd_valid at the first edge of a
  // reset, ahead of the reset pipeline.
  always_ff @(posedge clk) begin
    if (reset | ~rst_n)
      vd_valid <= 2'b00;
    else if (free)
      vd_valid <= next_valid;
  end

  logic verdict_clk;

  fpk_clock_gate u_verdict_gate (
    .clk        (clk),
    .enable     (stage3_valid[0] | (fifo_count != '0)),
    .test_enable(test_mode),
    .gated_clk  (verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    if (free) begin
      vd_data0 <= next_verdict[0];
      vd_data1 <= next_verdict[1];
    end
  end

  // verdicts sent, for the counter
  always_ff @(posedge clk) begin
    if (reset)
      sent <= 2'b00;
    else
      sent <= vd_valid & {2{vd_ready}};
  end

  // ready for the next cycle
  // A verdict register that is held keeps its place, so only the FIFO is
  // counted as room, against every request in flight and two lanes at this
  // edge, if ready is 1 now, and at the next.
  logic [FIFO_COUNT_BITS:0] committed;

  assign committed = {1'b0, fifo_count}
                     + (FIFO_COUNT_BITS + 1)'(lane_valid[0]) + (FIFO_COUNT_BITS + 1)'(lane_valid[1])
                     + (FIFO_COUNT_BITS + 1)'(stage2_valid[0]) + (FIFO_COUNT_BITS + 1)'(stage2_valid[1])
                     + (FIFO_COUNT_BITS + 1)'(stage3_valid[0]) + (FIFO_COUNT_BITS + 1)'(stage3_valid[1])
                     + (ready ? (FIFO_COUNT_BITS + 1)'(4) : (FIFO_COUNT_BITS + 1)'(2));

  always_ff @(posedge clk) begin
    if (reset | ~rst_n)
      ready <= 1'b0;
    else
      ready <= committed <= (FIFO_COUNT_BITS + 1)'(VERDICT_DEPTH);
  end

  logic checks_on;

  fpk_check_enable u_checks (
    .clk   (clk),
    .reset (reset),
    .enable(checks_on)
  );

  // invariants
  verdict_held: assert property (@(posedge clk) disable iff (!checks_on || (reset | ~rst_n) !== 1'b0)
    vd_valid[0] & ~vd_ready |=> vd_valid[0]);
  verdict_lanes_in_order: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    vd_valid[1] |-> vd_valid[0]);
  request_lanes_in_order: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    lane_valid[1] |-> lane_valid[0]);

endmodule
