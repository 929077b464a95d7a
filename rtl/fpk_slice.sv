// Slice partition. Quads for this slice pass the input register, where each
// takes the tile stamp of its buffer, the intake queue and the two claim
// stages, and the in-flight table confirms their kills into the kill queue.
// Writeback lookups go from the input register through the table and the
// writeback checker into the verdict register in one cycle, whatever the claim
// pipeline is doing. Every port is a flip-flop on this side.
module fpk_slice
  import fpk_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out,

  input  logic [1:0]                  quad_valid,
  input  logic [SLICE_QUAD_BITS-1:0]  quad_data0,
  input  logic [SLICE_QUAD_BITS-1:0]  quad_data1,
  output logic                        quad_credit,

  input  logic [1:0]                  wb_valid,
  input  logic [SLICE_WB_BITS-1:0]    wb_data0,
  input  logic [SLICE_WB_BITS-1:0]    wb_data1,
  output logic [3:0]                  vd_pixels0,
  output logic [3:0]                  vd_pixels1,

  output logic [1:0]                  kill_valid,
  output logic [KILL_ITEM_BITS-1:0]   kill_item0,
  output logic [KILL_ITEM_BITS-1:0]   kill_item1,
  input  logic [1:0]                  kill_return
);

  // Scan is stitched in layout, so the scan pins are not read here.
  logic unused_scan;

  assign unused_scan = &{1'b0, scan_en, scan_in};
  assign scan_out = 2'b00;

  // reset register
  logic rst_n_in;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_in <= rst_n;
  end

  assign reset = ~rst_n_in;

  // input register
  logic [1:0]                      quad_in_valid;
  logic [1:0][SLICE_QUAD_BITS-1:0] quad_in_data;
  logic [1:0]                      wb_in_valid;
  logic [1:0][SLICE_WB_BITS-1:0]   wb_in_data;
  logic [1:0]                      kill_return_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      quad_in_valid <= 2'b00;
      wb_in_valid <= 2'b00;
      kill_return_in <= 2'b00;
    end else begin
      quad_in_valid <= quad_valid;
      wb_in_valid <= wb_valid;
      kill_return_in <= kill_return;
    end
  end

  // Data flops load every cycle, without a clock gate, so that no logic sits
  // between a port and its flip-flop.
  always_ff @(posedge clk) begin
    quad_in_data <= {quad_data1, quad_data0};
    wb_in_data <= {wb_data1, wb_data0};
  end

  // tile stamps
  // Each buffer counts the tile starts that reach the input register, lane 0
  // first, and a quad's stamp is its buffer's count after its own tile start.
  logic [1:0][TILE_STAMP_BITS-1:0] tile_count;
  logic [1:0][TILE_STAMP_BITS-1:0] count_after_lane0;
  logic [1:0][TILE_STAMP_BITS-1:0] count_after_lane1;
  logic [1:0][TILE_STAMP_BITS-1:0] quad_in_stamp;
  logic [1:0]                      quad_in_buffer;
  logic [1:0]                      quad_in_tile_start;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      quad_in_buffer[lane] = quad_in_data[lane][SQ_BUFFER];
      quad_in_tile_start[lane] = quad_in_valid[lane] & quad_in_data[lane][SQ_TILE_START];
    end

    for (int buffer = 0; buffer < 2; buffer++) begin
      count_after_lane0[buffer] = tile_count[buffer]
                                  + TILE_STAMP_BITS'(quad_in_tile_start[0] & quad_in_buffer[0] == 1'(buffer));
      count_after_lane1[buffer] = count_after_lane0[buffer]
                                  + TILE_STAMP_BITS'(quad_in_tile_start[1] & quad_in_buffer[1] == 1'(buffer));
    end

    quad_in_stamp[0] = count_after_lane0[quad_in_buffer[0]];
    quad_in_stamp[1] = count_after_lane1[quad_in_buffer[1]];
  end

  always_ff @(posedge clk) begin
    if (reset)
      tile_count <= '0;
    else
      tile_count <= count_after_lane1;
  end

  // intake queue
  logic                                        head_valid;
  logic [SLICE_QUAD_BITS-1:0]                  head_data;
  logic [TILE_STAMP_BITS-1:0]                  head_stamp;
  logic                                        head_marked;
  logic                                        head_pop;
  logic [INTAKE_DEPTH-1:0]                     intake_valid;
  logic [INTAKE_DEPTH-1:0][SLICE_QUAD_BITS-1:0] intake_data;
  logic [INTAKE_DEPTH-1:0][TILE_STAMP_BITS-1:0] intake_stamp;
  logic [INTAKE_DEPTH-1:0]                     intake_marked;
  logic [INTAKE_DEPTH-1:0]                     intake_mark;

  fpk_intake u_intake (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .in_valid    (quad_in_valid),
    .in_data     (quad_in_data),
    .in_stamp    (quad_in_stamp),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_stamp  (head_stamp),
    .head_marked (head_marked),
    .head_pop    (head_pop),
    .entry_valid (intake_valid),
    .entry_data  (intake_data),
    .entry_stamp (intake_stamp),
    .entry_marked(intake_marked),
    .mark_set    (intake_mark),
    .quad_credit (quad_credit)
  );

  // claim pipeline
  logic [2:0]                 entry_room;
  logic [2:0]                 record_room;
  logic                       mark_stage_a;
  logic                       mark_stage_b;
  logic                       stage_a_valid;
  logic [SLICE_QUAD_BITS-1:0] stage_a_data;
  logic [TILE_STAMP_BITS-1:0] stage_a_stamp;
  logic                       stage_b_valid;
  logic [SLICE_QUAD_BITS-1:0] stage_b_data;
  logic [TILE_STAMP_BITS-1:0] stage_b_stamp;
  logic [1:0]                 tile_pop;
  logic [1:0][TILE_STAMP_BITS-1:0] claim_stamp;
  logic                       alloc_valid;
  logic                       record_valid;
  logic [3:0]                 candidate_valid;
  logic [3:0][AGE_BITS-1:0]   candidate_age;
  logic [3:0][3:0]            candidate_pixels;

  fpk_claim u_claim (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_stamp      (head_stamp),
    .head_marked     (head_marked),
    .head_pop        (head_pop),
    .entry_room      (entry_room),
    .record_room     (record_room),
    .mark_stage_a    (mark_stage_a),
    .mark_stage_b    (mark_stage_b),
    .stage_a_valid   (stage_a_valid),
    .stage_a_data    (stage_a_data),
    .stage_a_stamp   (stage_a_stamp),
    .stage_b_valid   (stage_b_valid),
    .stage_b_data    (stage_b_data),
    .stage_b_stamp   (stage_b_stamp),
    .tile_pop        (tile_pop),
    .claim_stamp     (claim_stamp),
    .alloc_valid     (alloc_valid),
    .record_valid    (record_valid),
    .candidate_valid (candidate_valid),
    .candidate_age   (candidate_age),
    .candidate_pixels(candidate_pixels)
  );

  // in-flight table
  logic [3:0][3:0] confirm_pixels;
  logic [3:0]      confirm_no_live;
  logic [1:0]      lookup_hit;
  logic [1:0][3:0] lookup_live;
  logic [1:0]      lookup_old;

  fpk_inflight #(
    .ENTRIES(INFLIGHT_ENTRIES)
  ) u_inflight (
    .clk             (clk),
    .reset           (reset),
    .test_mode       (test_mode),
    .probe_valid     (stage_a_valid),
    .probe_location  (stage_a_data[SQ_INDEX +: LOCATION_BITS]),
    .tile_pop        (tile_pop),
    .alloc_valid     (alloc_valid),
    .alloc_age       (stage_b_data[SQ_AGE +: AGE_BITS]),
    .alloc_location  (stage_b_data[SQ_INDEX +: LOCATION_BITS]),
    .alloc_live      (stage_b_data[SQ_COVERAGE +: 4]),
    .candidate_valid (candidate_valid),
    .candidate_age   (candidate_age),
    .candidate_pixels(candidate_pixels),
    .confirm_pixels  (confirm_pixels),
    .confirm_no_live (confirm_no_live),
    .lookup_valid    (wb_in_valid),
    .lookup_data     (wb_in_data),
    .lookup_hit      (lookup_hit),
    .lookup_live     (lookup_live),
    .lookup_old      (lookup_old),
    .entry_room      (entry_room)
  );

  // writeback checker
  logic [1:0][3:0] verdict_pixels;

  fpk_wb_check u_wb_check (
    .clk           (clk),
    .reset         (reset),
    .lookup_valid  (wb_in_valid),
    .lookup_data   (wb_in_data),
    .table_hit     (lookup_hit),
    .table_live    (lookup_live),
    .table_old     (lookup_old),
    .input_valid   (quad_in_valid),
    .input_data    (quad_in_data),
    .input_stamp   (quad_in_stamp),
    .intake_valid  (intake_valid),
    .intake_data   (intake_data),
    .intake_stamp  (intake_stamp),
    .intake_marked (intake_marked),
    .stage_a_valid (stage_a_valid),
    .stage_a_data  (stage_a_data),
    .stage_a_stamp (stage_a_stamp),
    .stage_b_valid (stage_b_valid),
    .stage_b_data  (stage_b_data),
    .stage_b_stamp (stage_b_stamp),
    .claim_stamp   (claim_stamp),
    .intake_mark   (intake_mark),
    .mark_stage_a  (mark_stage_a),
    .mark_stage_b  (mark_stage_b),
    .verdict_pixels(verdict_pixels)
  );

  // kill queue, slots in the kill-out format
  logic [3:0]                 slot_valid;
  logic [3:0][KILL_BITS-1:0]  slot_kill;
  logic [1:0][KILL_ITEM_BITS-1:0] kill_item;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_valid[slot] = confirm_pixels[slot] != 4'b0000;
      slot_kill[slot] = {confirm_no_live[slot], confirm_pixels[slot], candidate_age[slot]};
    end
  end

  fpk_kill_queue u_kill_queue (
    .clk         (clk),
    .reset       (reset),
    .test_mode   (test_mode),
    .record_valid(record_valid),
    .slot_valid  (slot_valid),
    .slot_kill   (slot_kill),
    .record_room (record_room),
    .kill_return (kill_return_in),
    .kill_valid  (kill_valid),
    .kill_item   (kill_item)
  );

  assign kill_item0 = kill_item[0];
  assign kill_item1 = kill_item[1];

  // verdict register
  always_ff @(posedge clk) begin
    vd_pixels0 <= verdict_pixels[0];
    vd_pixels1 <= verdict_pixels[1];
  end

endmodule
