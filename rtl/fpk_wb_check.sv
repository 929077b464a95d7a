// Writeback checker of the slice. A lookup answers from the in-flight table,
// or, for a quad not yet claimed, from that quad's coverage, and takes away
// the pixels of the quads at its location that are still ahead of the table.
// Every such quad is younger than every table entry, so a table answer takes
// away all of them and an answer for a waiting quad only the younger ones.
// A waiting quad that is written back is marked, so that it takes no entry.
module fpk_wb_check
  import fpk_pkg::*;
#(
  parameter int INTAKE = INTAKE_DEPTH
) (
  input  logic [1:0]                               lookup_valid,
  input  logic [1:0][SLICE_WB_BITS-1:0]            lookup_data,
  input  logic [1:0]                               table_hit,
  input  logic [1:0][3:0]                          table_live,

  // quads ahead of the table: input register, intake queue, claim stages
  input  logic [1:0]                               input_valid,
  input  logic [1:0][SLICE_QUAD_BITS-1:0]          input_data,
  input  logic [INTAKE-1:0]                        intake_valid,
  input  logic [INTAKE-1:0][SLICE_QUAD_BITS-1:0]   intake_data,
  input  logic [INTAKE-1:0]                        intake_marked,
  input  logic                                     stage_a_valid,
  input  logic [SLICE_QUAD_BITS-1:0]               stage_a_data,
  input  logic                                     stage_b_valid,
  input  logic [SLICE_QUAD_BITS-1:0]               stage_b_data,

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

  assign slot_valid = {stage_b_valid, stage_a_valid, intake_valid, input_valid};
  assign slot_data = {stage_b_data, stage_a_data, intake_data, input_data};

  logic [1:0][SLOTS-1:0] own;
  logic [1:0]            own_found;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [AGE_BITS-1:0]      lookup_age;
      logic [LOCATION_BITS-1:0] lookup_location;
      logic [3:0]               ahead_pixels;
      logic [3:0]               younger_pixels;
      logic [3:0]               own_coverage;

      lookup_age = lookup_data[lane][SW_AGE +: AGE_BITS];
      lookup_location = lookup_data[lane][SW_INDEX +: LOCATION_BITS];
      ahead_pixels = 4'b0000;
      younger_pixels = 4'b0000;
      own_coverage = 4'b0000;

      for (int slot = 0; slot < SLOTS; slot++) begin
        logic                at_location;
        logic [AGE_BITS-1:0] distance;
        logic [3:0]          coverage;

        at_location = lookup_valid[lane] & slot_valid[slot] & slot_data[slot][SQ_HOME]
                      & slot_data[slot][SQ_INDEX +: LOCATION_BITS] == lookup_location;
        distance = slot_data[slot][SQ_AGE +: AGE_BITS] - lookup_age;
        coverage = slot_data[slot][SQ_COVERAGE +: 4];

        // younger: 1 to 1,023 ages after the lookup's, modulo 2,048
        own[lane][slot] = slot >= FIRST_WAITING && at_location && distance == '0;
        ahead_pixels = ahead_pixels | ({4{at_location}} & coverage);
        younger_pixels = younger_pixels
                         | ({4{at_location & distance != '0 & ~distance[AGE_BITS-1]}} & coverage);
        own_coverage = own_coverage | ({4{own[lane][slot]}} & coverage);
      end

      own_found[lane] = own[lane] != '0;

      if (table_hit[lane])
        verdict_pixels[lane] = table_live[lane] & ~ahead_pixels;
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
  // A quad has one writeback, so it is found in one place and only once. The
  // checks pass on unknown values, because this logic has no reset to wait for.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      wb_check_table_or_waiting: assert final ((table_hit[lane] & own_found[lane]) !== 1'b1);
      wb_check_one_waiting: assert final (((own[lane] & (own[lane] - SLOTS'(1))) == '0) !== 1'b0);
      wb_check_not_marked: assert final (((own[lane][STAGE_A-1:FIRST_WAITING] & intake_marked) == '0) !== 1'b0);
    end
  end

endmodule
