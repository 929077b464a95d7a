// Writeback checker of the slice. A lookup answers from the in-flight table,
// or, for a quad not yet claimed, from that quad's coverage, less the pixels
// of younger quads of the same tile at its location that are still ahead of
// the table. A table answer is masked by the quads stamped with its buffer's
// claimed tile, and not at all for an old entry, while a waiting quad is
// masked by younger quads with its own stamp. A waiting quad that is written
// back is marked, so that it takes no entry.
module fpk_wb_check
  import fpk_pkg::*;
#(
  parameter int INTAKE = INTAKE_DEPTH
) (
  input  logic                                     clk,
  input  logic                                     reset,

  input  logic [1:0]                               lookup_valid,
  input  logic [1:0][SLICE_WB_BITS-1:0]            lookup_data,
  input  logic [1:0]                               table_hit,
  input  logic [1:0][3:0]                          table_live,
  input  logic [1:0]                               table_old,

  // quads ahead of the table: input register, intake queue, claim stages
  input  logic [1:0]                               input_valid,
  input  logic [1:0][SLICE_QUAD_BITS-1:0]          input_data,
  input  logic [1:0][TILE_STAMP_BITS-1:0]          input_stamp,
  input  logic [INTAKE-1:0]                        intake_valid,
  input  logic [INTAKE-1:0][SLICE_QUAD_BITS-1:0]   intake_data,
  input  logic [INTAKE-1:0][TILE_STAMP_BITS-1:0]   intake_stamp,
  input  logic [INTAKE-1:0]                        intake_marked,
  input  logic                                     stage_a_valid,
  input  logic [SLICE_QUAD_BITS-1:0]               stage_a_data,
  input  logic [TILE_STAMP_BITS-1:0]               stage_a_stamp,
  input  logic                                     stage_b_valid,
  input  logic [SLICE_QUAD_BITS-1:0]               stage_b_data,
  input  logic [TILE_STAMP_BITS-1:0]               stage_b_stamp,

  // stamp of the last tile start of each buffer that left the intake
  input  logic [1:0][TILE_STAMP_BITS-1:0]          claim_stamp,

  output logic [INTAKE-1:0]                        intake_mark,
  output logic                                     mark_stage_a,
  output logic                                     mark_stage_b,
  output logic [1:0][3:0]                          verdict_pixels
);

  // Slots 0 and 1 are the input register, which never holds the quad of a
  // lookup because its writeback comes in a later cycle. Then the intake
  // entries, stage A and stage B.
  localparam int FIRST_WAITING = 2;
  localparam int STAGE_A = FIRST_WAITING + INTAKE;
  localparam int STAGE_B = STAGE_A + 1;
  localparam int SLOTS = STAGE_B + 1;

  logic [SLOTS-1:0]                      slot_valid;
  logic [SLOTS-1:0][SLICE_QUAD_BITS-1:0] slot_data;
  logic [SLOTS-1:0][TILE_STAMP_BITS-1:0] slot_stamp;

  assign slot_valid = {stage_b_valid, stage_a_valid, intake_valid, input_valid};
  assign slot_data = {stage_b_data, stage_a_data, intake_data, input_data};
  assign slot_stamp = {stage_b_stamp, stage_a_stamp, intake_stamp, input_stamp};

  // Slots in their buffer's claimed tile, which every entry of the buffer
  // that is not old belongs to. Only registers feed this, so it stays off
  // the lookup's path.
  logic [SLOTS-1:0] claimed_tile;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++)
      claimed_tile[slot] = slot_stamp[slot] == claim_stamp[slot_data[slot][SQ_BUFFER]];
  end

  logic [1:0][SLOTS-1:0] own;
  logic [1:0]            own_found;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [AGE_BITS-1:0]        lookup_age;
      logic [LOCATION_BITS-1:0]   lookup_location;
      logic [SLOTS-1:0]           at_location;
      logic [SLOTS-1:0]           younger;
      logic [3:0]                 ahead_pixels;
      logic [3:0]                 younger_pixels;
      logic [3:0]                 own_coverage;
      logic [TILE_STAMP_BITS-1:0] own_stamp;

      lookup_age = lookup_data[lane][SW_AGE +: AGE_BITS];
      lookup_location = lookup_data[lane][SW_INDEX +: LOCATION_BITS];
      own_coverage = 4'b0000;
      own_stamp = '0;

      // slots at the location, and the own slot with its stamp
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [AGE_BITS-1:0] distance;

        at_location[slot] = lookup_valid[lane] & slot_valid[slot] & slot_data[slot][SQ_HOME]
                            & slot_data[slot][SQ_INDEX +: LOCATION_BITS] == lookup_location;
        distance = slot_data[slot][SQ_AGE +: AGE_BITS] - lookup_age;

        own[lane][slot] = slot >= FIRST_WAITING && at_location[slot] && distance == '0;

        // younger: 1 to 1,023 ages after the lookup's, modulo 2,048
        younger[slot] = distance != '0 & ~distance[AGE_BITS-1];
        own_coverage = own_coverage | ({4{own[lane][slot]}} & slot_data[slot][SQ_COVERAGE +: 4]);
        own_stamp = own_stamp | ({TILE_STAMP_BITS{own[lane][slot]}} & slot_stamp[slot]);
      end

      own_found[lane] = own[lane] != '0;

      // pixels taken by quads ahead
      ahead_pixels = 4'b0000;
      younger_pixels = 4'b0000;

      for (int slot = 0; slot < SLOTS; slot++) begin
        logic [3:0] coverage;

        coverage = slot_data[slot][SQ_COVERAGE +: 4];
        ahead_pixels = ahead_pixels | ({4{at_location[slot] & claimed_tile[slot]}} & coverage);
        younger_pixels = younger_pixels
                         | ({4{at_location[slot] & younger[slot] & slot_stamp[slot] == own_stamp}} & coverage);
      end

      if (table_hit[lane])
        verdict_pixels[lane] = table_live[lane] & ~({4{~table_old[lane]}} & ahead_pixels);
      else if (own_found[lane])
        verdict_pixels[lane] = own_coverage & ~younger_pixels;
      else
        verdict_pixels[lane] = 4'b0000;
    end
  end

  // marks
  assign intake_mark = own[0][STAGE_A-1:FIRST_WAITING] | own[1][STAGE_A-1:FIRST_WAITING];
  assign mark_stage_a = own[0][STAGE_A] | own[1][STAGE_A];
  assign mark_stage_b = own[0][STAGE_B] | own[1][STAGE_B];

  // invariants
  // A quad has one writeback, so it is found in one place and only once.
  // Every quad ahead of the table belongs to its buffer's claimed tile or to
  // one of the at most 16 after it, which is what the stamp width rests on.
  function automatic logic stamps_in_window(input logic [SLOTS-1:0] valid,
                                            input logic [SLOTS-1:0][SLICE_QUAD_BITS-1:0] data,
                                            input logic [SLOTS-1:0][TILE_STAMP_BITS-1:0] stamp,
                                            input logic [1:0][TILE_STAMP_BITS-1:0] claimed);
    logic held;
    held = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [TILE_STAMP_BITS-1:0] after;
      after = stamp[slot] - claimed[data[slot][SQ_BUFFER]];
      held = held & (~valid[slot] | int'(after) <= SLOTS);
    end
    return held;
  endfunction

  logic checks_on;

  fpk_check_enable u_checks (
    .clk   (clk),
    .reset (reset),
    .enable(checks_on)
  );

  wb_check_table_or_waiting: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    (table_hit & own_found) == 2'b00);
  wb_check_one_waiting: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    (own[0] & (own[0] - SLOTS'(1))) == '0 && (own[1] & (own[1] - SLOTS'(1))) == '0);
  wb_check_not_marked: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    ((own[0][STAGE_A-1:FIRST_WAITING] | own[1][STAGE_A-1:FIRST_WAITING]) & intake_marked) == '0);
  wb_check_stamp_window: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    stamps_in_window(slot_valid, slot_data, slot_stamp, claim_stamp));

endmodule
