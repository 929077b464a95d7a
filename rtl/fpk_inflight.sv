// In-flight quad table of the slice. Each claimed quad that has not been
// written back holds an entry with its age, location and live pixels. The
// claim's kill candidates are confirmed against live entries at the claimer's
// location, and two writeback lookups per cycle read and retire entries. A
// retire wins over a kill confirmed for the same entry in the same cycle.
// An entry becomes old when a tile start of its buffer leaves the intake queue.
module fpk_inflight
  import fpk_pkg::*;
#(
  parameter int ENTRIES = 128
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            test_mode,

  // location of the quad in claim stage A
  input  logic                            probe_valid,
  input  logic [LOCATION_BITS-1:0]        probe_location,

  // tile start popped from the intake, per buffer
  input  logic [1:0]                      tile_pop,

  // quad in claim stage B
  input  logic                            alloc_valid,
  input  logic [AGE_BITS-1:0]             alloc_age,
  input  logic [LOCATION_BITS-1:0]        alloc_location,
  input  logic [3:0]                      alloc_live,
  input  logic [3:0]                      candidate_valid,
  input  logic [3:0][AGE_BITS-1:0]        candidate_age,
  input  logic [3:0][3:0]                 candidate_pixels,
  output logic [3:0][3:0]                 confirm_pixels,
  output logic [3:0]                      confirm_no_live,

  // writeback lookups
  input  logic [1:0]                      lookup_valid,
  input  logic [1:0][SLICE_WB_BITS-1:0]   lookup_data,
  output logic [1:0]                      lookup_hit,
  output logic [1:0][3:0]                 lookup_live,
  output logic [1:0]                      lookup_old,

  // bit k is set while at least k + 1 entries are free
  output logic [2:0]                      entry_room
);

  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int LEVELS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]                    valid;
  logic [ENTRIES-1:0][AGE_BITS-1:0]      age;
  logic [ENTRIES-1:0][LOCATION_BITS-1:0] location;
  logic [ENTRIES-1:0][3:0]               live;
  logic [ENTRIES-1:0]                    old;
  logic [ENTRIES-1:0]                    location_match;

  // writeback lookups
  logic [1:0][ENTRIES-1:0] hit;
  logic [ENTRIES-1:0]      retire;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lookup_live[lane] = 4'b0000;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        hit[lane][entry] = lookup_valid[lane] & valid[entry]
                           & age[entry] == lookup_data[lane][SW_AGE +: AGE_BITS]
                           & location[entry] == lookup_data[lane][SW_INDEX +: LOCATION_BITS];
        lookup_live[lane] = lookup_live[lane] | ({4{hit[lane][entry]}} & live[entry]);
      end
      lookup_hit[lane] = hit[lane] != '0;
      lookup_old[lane] = (hit[lane] & old) != '0;
    end
    retire = hit[0] | hit[1];
  end

  // first free entry
  // A prefix OR in LEVELS steps finds the free entries below each entry, so
  // the choice is log-deep rather than a chain of ENTRIES.
  logic [LEVELS:0][ENTRIES-1:0] free_prefix;
  logic [ENTRIES-1:0]           free_select;
  logic [ENTRIES-1:0]           allocate;

  assign free_prefix[0] = ~valid;

  for (genvar level = 0; level < LEVELS; level++) begin : g_prefix
    assign free_prefix[level+1] = free_prefix[level] | (free_prefix[level] << (1 << level));
  end

  assign free_select = ~valid & ~(free_prefix[LEVELS] << 1);
  assign allocate = free_select & {ENTRIES{alloc_valid}};

  // Location match of the stage A quad, registered for its confirm in the
  // next cycle. The entry allocated at the same edge is matched from the
  // allocation's own location.
  logic probe_clk;

  fpk_clock_gate u_probe_gate (
    .clk        (clk),
    .enable     (probe_valid),
    .test_enable(test_mode),
    .gated_clk  (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    for (int entry = 0; entry < ENTRIES; entry++)
      location_match[entry] <= (valid[entry] & location[entry] == probe_location)
                               | (allocate[entry] & alloc_location == probe_location);
  end

  // kill confirm
  logic [3:0][ENTRIES-1:0] match;
  logic [3:0][3:0]         victim_live;
  logic [ENTRIES-1:0][3:0] killed;
  logic                    confirming;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      victim_live[slot] = 4'b0000;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match[slot][entry] = candidate_valid[slot] & location_match[entry] & valid[entry] & ~retire[entry]
                             & age[entry] == candidate_age[slot];
        victim_live[slot] = victim_live[slot] | ({4{match[slot][entry]}} & live[entry]);
      end
      confirm_pixels[slot] = candidate_pixels[slot] & victim_live[slot];
      confirm_no_live[slot] = (victim_live[slot] & ~candidate_pixels[slot]) == 4'b0000;
    end

    for (int entry = 0; entry < ENTRIES; entry++) begin
      killed[entry] = 4'b0000;
      for (int slot = 0; slot < 4; slot++)
        killed[entry] = killed[entry] | ({4{match[slot][entry]}} & candidate_pixels[slot]);
    end
  end

  assign confirming = candidate_valid != 4'b0000;

  // entries
  always_ff @(posedge clk) begin
    if (reset)
      valid <= '0;
    else
      valid <= (valid & ~retire) | allocate;
  end

  // The claim stages are empty when a tile start is popped, so every older
  // quad of its buffer already has its entry here. An invalid entry's old
  // bit is never read, so it needs no reset.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++)
      old[entry] <= ~allocate[entry]
                    & (old[entry] | (valid[entry] & tile_pop[location[entry][INDEX_BITS]]));
  end

  // The live gate opens for every entry at the claimer's location, known a
  // cycle ahead, so that the late confirm reaches only data inputs.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic quad_clk;
    logic live_clk;

    fpk_clock_gate u_quad_gate (
      .clk        (clk),
      .enable     (allocate[entry]),
      .test_enable(test_mode),
      .gated_clk  (quad_clk)
    );

    fpk_clock_gate u_live_gate (
      .clk        (clk),
      .enable     (allocate[entry] | (location_match[entry] & confirming)),
      .test_enable(test_mode),
      .gated_clk  (live_clk)
    );

    logic [AGE_BITS-1:0]      quad_age;
    logic [LOCATION_BITS-1:0] quad_location;
    logic [3:0]               quad_live;

    always_ff @(posedge quad_clk) begin
      quad_age <= alloc_age;
      quad_location <= alloc_location;
    end

    always_ff @(posedge live_clk) begin
      if (allocate[entry])
        quad_live <= alloc_live;
      else
        quad_live <= quad_live & ~killed[entry];
    end

    assign age[entry] = quad_age;
    assign location[entry] = quad_location;
    assign live[entry] = quad_live;
  end

  // free entries
  logic [COUNT_BITS-1:0] free_count;
  logic [COUNT_BITS:0]   next_free;

  assign next_free = {1'b0, free_count} + (COUNT_BITS + 1)'(lookup_hit[0]) + (COUNT_BITS + 1)'(lookup_hit[1])
                     - (COUNT_BITS + 1)'(alloc_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_count <= COUNT_BITS'(ENTRIES);
      entry_room <= 3'b111;
    end else begin
      free_count <= next_free[COUNT_BITS-1:0];
      for (int room = 0; room < 3; room++)
        entry_room[room] <= next_free > (COUNT_BITS + 1)'(room);
    end
  end

  // invariants
  function automatic int free_entries(input logic [ENTRIES-1:0] entry_valid);
    int count;
    count = 0;
    for (int entry = 0; entry < ENTRIES; entry++)
      count = count + int'(!entry_valid[entry]);
    return count;
  endfunction

  function automatic logic at_most_one(input logic [ENTRIES-1:0] bits);
    return (bits & (bits - ENTRIES'(1))) == '0;
  endfunction

  // Everything the check reads is an argument, so that it sees sampled values.
  function automatic logic holds_quad(input logic [ENTRIES-1:0] entry_valid,
                                      input logic [ENTRIES-1:0][AGE_BITS-1:0] entry_age,
                                      input logic [ENTRIES-1:0][LOCATION_BITS-1:0] entry_location,
                                      input logic [AGE_BITS-1:0] quad_age,
                                      input logic [LOCATION_BITS-1:0] quad_location);
    logic found;
    found = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++)
      found = found | (entry_valid[entry] & entry_age[entry] == quad_age
                       & entry_location[entry] == quad_location);
    return found;
  endfunction

  logic checks_on;

  fpk_check_enable u_checks (
    .clk   (clk),
    .reset (reset),
    .enable(checks_on)
  );

  inflight_alloc_has_room: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    alloc_valid |-> free_select != '0);
  inflight_alloc_new_quad: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    alloc_valid |-> !holds_quad(valid, age, location, alloc_age, alloc_location));
  inflight_free_count: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    int'(free_count) == free_entries(valid));
  inflight_one_hit_lane0: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    at_most_one(hit[0]));
  inflight_one_hit_lane1: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    at_most_one(hit[1]));
  inflight_lanes_retire_apart: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    (hit[0] & hit[1]) == '0);
  inflight_one_victim_entry: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    at_most_one(match[0]) && at_most_one(match[1]) && at_most_one(match[2]) && at_most_one(match[3]));

endmodule
