// Ownership claim pipeline of the slice. Stage A takes the intake head, sends
// its word address to the four owner-tag banks and registers the bank and
// forward selects. Stage B gets the old owner word, replaces the pixels that
// the quad just ahead wrote at the edge of the read, and groups the covered
// pixels by old owner into up to four kill candidates for the in-flight table.
// A tile start leaves the intake only when both stages are empty, and its
// buffer then takes its stamp as the claimed tile.
module fpk_claim
  import fpk_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_mode,

  // intake head
  input  logic                       head_valid,
  input  logic [SLICE_QUAD_BITS-1:0] head_data,
  input  logic [TILE_STAMP_BITS-1:0] head_stamp,
  input  logic                       head_marked,
  output logic                       head_pop,

  // bit k is set while k + 1 more entries or records fit
  input  logic [2:0]                 entry_room,
  input  logic [2:0]                 record_room,

  // writebacks of the quads in the stages, this cycle
  input  logic                       mark_stage_a,
  input  logic                       mark_stage_b,

  output logic                       stage_a_valid,
  output logic [SLICE_QUAD_BITS-1:0] stage_a_data,
  output logic [TILE_STAMP_BITS-1:0] stage_a_stamp,
  output logic                       stage_b_valid,
  output logic [SLICE_QUAD_BITS-1:0] stage_b_data,
  output logic [TILE_STAMP_BITS-1:0] stage_b_stamp,

  // per buffer, a tile start popped this cycle, and the stamp of the last one
  output logic [1:0]                 tile_pop,
  output logic [1:0][TILE_STAMP_BITS-1:0] claim_stamp,

  // stage B toward the in-flight table and the kill queue
  output logic                       alloc_valid,
  output logic                       record_valid,
  output logic [3:0]                 candidate_valid,
  output logic [3:0][AGE_BITS-1:0]   candidate_age,
  output logic [3:0][3:0]            candidate_pixels
);

  localparam int WORDS = 1 << INDEX_BITS;
  localparam int GROUP_WORDS = 16;
  localparam int GROUPS = WORDS / GROUP_WORDS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int WORD_BITS = $clog2(GROUP_WORDS);

  // head fields
  logic                     head_home;
  logic                     head_tile_start;
  logic                     head_clears;
  logic [LOCATION_BITS-1:0] head_location;
  logic                     head_buffer;
  logic [INDEX_BITS-1:0]    head_index;
  logic [1:0]               head_bank;

  assign head_home = head_data[SQ_HOME];
  assign head_tile_start = head_data[SQ_TILE_START];
  assign head_location = head_data[SQ_INDEX +: LOCATION_BITS];
  assign head_buffer = head_location[INDEX_BITS];
  assign head_index = head_location[INDEX_BITS-1:0];
  assign head_bank = head_location[INDEX_BITS -: 2];

  // A copy of another slice's tile start only clears the buffer, so it is
  // taken whatever the room. Its own tile start clears it too.
  assign head_clears = ~head_home | head_tile_start;

  // admission
  logic                     stage_a_marked;
  logic                     stage_b_marked;
  logic [1:0]               records_ahead;
  logic [1:0]               entries_ahead;
  logic                     stages_empty;
  logic                     admit;

  assign records_ahead = {1'b0, stage_a_valid} + {1'b0, stage_b_valid};
  assign entries_ahead = {1'b0, stage_a_valid & ~stage_a_marked} + {1'b0, stage_b_valid & ~stage_b_marked};
  assign stages_empty = ~stage_a_valid & ~stage_b_valid;

  // A quad written back before its claim takes no entry, so it does not wait
  // for room in the table. A tile start waits until both stages have drained,
  // so that every older quad of its buffer is in the table when the table
  // marks that buffer's entries as old.
  assign head_pop = head_valid
                    & (~head_clears | stages_empty)
                    & (~head_home
                       | (record_room[records_ahead] & (head_marked | entry_room[entries_ahead])));
  assign admit = head_pop & head_home;

  // word valid bits, one per word and tile buffer
  logic [1:0][WORDS-1:0] word_valid;
  logic                  head_word_valid;

  assign head_word_valid = word_valid[head_buffer][head_index] & ~head_tile_start;

  // The gates open for any head in the group or buffer, so that the late pop
  // reaches only data inputs.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic clear;

    assign clear = head_pop & head_clears & head_buffer == 1'(buffer);
    assign tile_pop[buffer] = clear;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic                   group_clk;
      logic                   group_enable;
      logic [GROUP_WORDS-1:0] bits;

      assign group_enable = reset
                            | (head_valid & head_buffer == 1'(buffer)
                               & (head_clears | head_index[INDEX_BITS-1 -: GROUP_BITS] == GROUP_BITS'(group)));

      fpk_clock_gate u_gate (
        .clk        (clk),
        .enable     (group_enable),
        .test_enable(test_mode),
        .gated_clk  (group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (reset) begin
          bits <= '0;
        end else begin
          for (int word = 0; word < GROUP_WORDS; word++)
            bits[word] <= (bits[word] & ~clear)
                          | (admit & head_location == {1'(buffer), GROUP_BITS'(group), WORD_BITS'(word)});
        end
      end

      assign word_valid[buffer][group*GROUP_WORDS +: GROUP_WORDS] = bits;
    end
  end

  // stage A
  logic                     stage_a_word_valid;
  logic [3:0]               stage_a_forward;
  logic [3:0]               stage_a_bank;
  logic [LOCATION_BITS-1:0] stage_a_location;
  logic [AGE_BITS-1:0]      stage_a_age;
  logic [3:0]               stage_a_coverage;
  logic                     stage_a_tile_start;
  logic [3:0]               stage_a_write_pixels;

  assign stage_a_location = stage_a_data[SQ_INDEX +: LOCATION_BITS];
  assign stage_a_age = stage_a_data[SQ_AGE +: AGE_BITS];
  assign stage_a_coverage = stage_a_data[SQ_COVERAGE +: 4];
  assign stage_a_tile_start = stage_a_data[SQ_TILE_START];

  // The first write to a word in a tile writes all four pixels, so that
  // pixels the quad does not cover read back as having no owner.
  assign stage_a_write_pixels = stage_a_word_valid ? stage_a_coverage : 4'b1111;

  // The head reads its word at the edge at which the quad in stage A writes
  // it, and the macro returns the old word. Where both are one word, stage B
  // takes the pixels of that write from the stage B registers instead.
  logic [3:0] next_forward;
  logic [3:0] next_bank;

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++)
      next_forward[pixel] = stage_a_valid & stage_a_location == head_location
                            & stage_a_write_pixels[pixel] & ~head_tile_start;
    for (int bank = 0; bank < 4; bank++)
      next_bank[bank] = head_bank == 2'(bank);
  end

  logic stage_a_clk;

  fpk_clock_gate u_stage_a_gate (
    .clk        (clk),
    .enable     (head_valid),
    .test_enable(test_mode),
    .gated_clk  (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    stage_a_data <= head_data;
    stage_a_stamp <= head_stamp;
    stage_a_marked <= head_marked;
    stage_a_word_valid <= head_word_valid;
    stage_a_forward <= next_forward;
    stage_a_bank <= next_bank;
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage_a_valid <= 1'b0;
    else
      stage_a_valid <= admit;
  end

  // owner-tag banks
  logic [3:0][63:0] read_data;
  logic [63:0]      write_word;

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++)
      write_word[16*pixel +: 16] = {4'b0000, stage_a_coverage[pixel], stage_a_age};
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    fpk_owner_ram u_ram (
      .clk          (clk),
      .read_enable  (head_valid & head_home & head_bank == 2'(bank)),
      .read_address (head_index[5:0]),
      .read_data    (read_data[bank]),
      .write_enable (stage_a_valid & stage_a_bank[bank]),
      .write_address(stage_a_location[5:0]),
      .write_data   (write_word),
      .write_pixels (stage_a_write_pixels)
    );
  end

  // stage B: bank mux
  logic [3:0][AGE_BITS-1:0] macro_age;
  logic [3:0]               macro_owned;

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      macro_age[pixel] = '0;
      macro_owned[pixel] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        macro_age[pixel] = macro_age[pixel] | ({AGE_BITS{stage_a_bank[bank]}} & read_data[bank][16*pixel +: AGE_BITS]);
        macro_owned[pixel] = macro_owned[pixel] | (stage_a_bank[bank] & read_data[bank][16*pixel + AGE_BITS]);
      end
    end
  end

  // stage B: forward and grouping
  // The stage B registers hold the quad whose write the macro took at the
  // edge of this read, so they serve as the pending-write register. Age
  // equality is worked out for the macro data before the forward mux, whose
  // selects are early, so the macro data passes one compare and one mux.
  logic [AGE_BITS-1:0]      pending_age;
  logic [3:0]               pending_coverage;
  logic [3:0][AGE_BITS-1:0] owner_age;
  logic [3:0]               taken;
  logic [3:0]               macro_same_pending;
  logic [3:0][3:0]          macro_same;
  logic [3:0][3:0]          same_owner;
  logic [3:0]               next_candidate_valid;
  logic [3:0][3:0]          next_candidate_pixels;

  assign pending_age = stage_b_data[SQ_AGE +: AGE_BITS];
  assign pending_coverage = stage_b_data[SQ_COVERAGE +: 4];

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      owner_age[pixel] = stage_a_forward[pixel] ? pending_age : macro_age[pixel];
      taken[pixel] = stage_a_coverage[pixel]
                     & (stage_a_forward[pixel] ? pending_coverage[pixel] : macro_owned[pixel] & stage_a_word_valid);
      macro_same_pending[pixel] = macro_age[pixel] == pending_age;
    end

    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        macro_same[first][second] = macro_age[first] == macro_age[second];
        if (stage_a_forward[first] && stage_a_forward[second])
          same_owner[first][second] = 1'b1;
        else if (stage_a_forward[first])
          same_owner[first][second] = macro_same_pending[second];
        else if (stage_a_forward[second])
          same_owner[first][second] = macro_same_pending[first];
        else
          same_owner[first][second] = macro_same[first][second];
      end
    end

    // one candidate per old owner, in the slot of its lowest pixel
    for (int slot = 0; slot < 4; slot++) begin
      next_candidate_valid[slot] = taken[slot];
      for (int lower = 0; lower < slot; lower++)
        if (taken[lower] && same_owner[lower][slot])
          next_candidate_valid[slot] = 1'b0;
      for (int pixel = 0; pixel < 4; pixel++)
        next_candidate_pixels[slot][pixel] = taken[pixel] & same_owner[slot][pixel];
    end
  end

  // stage B registers
  logic       stage_b_clk;
  logic [3:0] stage_b_write_pixels;
  logic [3:0] stage_b_candidates;

  fpk_clock_gate u_stage_b_gate (
    .clk        (clk),
    .enable     (stage_a_valid),
    .test_enable(test_mode),
    .gated_clk  (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    stage_b_data <= stage_a_data;
    stage_b_stamp <= stage_a_stamp;
    stage_b_marked <= stage_a_marked | mark_stage_a;
    stage_b_write_pixels <= stage_a_write_pixels;
    stage_b_candidates <= next_candidate_valid;
    candidate_age <= owner_age;
    candidate_pixels <= next_candidate_pixels;
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage_b_valid <= 1'b0;
    else
      stage_b_valid <= stage_a_valid;
  end

  assign candidate_valid = stage_b_candidates & {4{stage_b_valid}};
  assign record_valid = stage_b_valid;

  // A writeback of the stage B quad in this cycle also keeps it out of the table.
  assign alloc_valid = stage_b_valid & ~stage_b_marked & ~mark_stage_b;

  // claimed tile of each buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      claim_stamp <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++)
        if (tile_pop[buffer])
          claim_stamp[buffer] <= head_stamp;
    end
  end

  // invariants
  logic [LOCATION_BITS-1:0] stage_b_location;

  assign stage_b_location = stage_b_data[SQ_INDEX +: LOCATION_BITS];

  logic checks_on;

  fpk_check_enable u_checks (
    .clk   (clk),
    .reset (reset),
    .enable(checks_on)
  );

  claim_pop_has_head: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    head_pop |-> head_valid);
  claim_one_bank: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    stage_a_valid |-> stage_a_bank != 4'b0000 && (stage_a_bank & (stage_a_bank - 4'd1)) == 4'b0000);
  claim_forward_same_word: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    stage_a_valid && stage_a_forward != 4'b0000 |-> stage_b_valid && stage_b_location == stage_a_location);
  claim_forward_every_write: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    stage_a_valid && stage_b_valid && stage_b_location == stage_a_location && !stage_a_tile_start
    |-> stage_a_forward == stage_b_write_pixels);
  claim_word_valid_after_write: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    stage_a_valid && stage_a_forward != 4'b0000 |-> stage_a_word_valid);
  claim_tile_pop_drained: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    tile_pop != 2'b00 |-> !stage_a_valid && !stage_b_valid);
  claim_stamp_of_tile: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    head_pop && !head_clears |-> head_stamp == claim_stamp[head_buffer]);

endmodule
