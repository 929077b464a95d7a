// Intake queue of the slice. The slice input register writes up to two quads
// per cycle, lane 0 first, each with its tile stamp, and the claim pipeline
// pops the head, one quad per cycle. While the queue is empty the oldest
// incoming quad is the head at once, so an uncontended quad enters claim stage
// A on the edge after the input register. Every entry is visible to the
// writeback checker, which marks the quads that were written back before their
// claim.
module fpk_intake
  import fpk_pkg::*;
#(
  parameter int DEPTH = INTAKE_DEPTH
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  test_mode,

  // slice input register
  input  logic [1:0]                            in_valid,
  input  logic [1:0][SLICE_QUAD_BITS-1:0]       in_data,
  input  logic [1:0][TILE_STAMP_BITS-1:0]       in_stamp,

  // head toward claim stage A
  output logic                                  head_valid,
  output logic [SLICE_QUAD_BITS-1:0]            head_data,
  output logic [TILE_STAMP_BITS-1:0]            head_stamp,
  output logic                                  head_marked,
  input  logic                                  head_pop,

  // stored quads for the writeback checker
  output logic [DEPTH-1:0]                      entry_valid,
  output logic [DEPTH-1:0][SLICE_QUAD_BITS-1:0] entry_data,
  output logic [DEPTH-1:0][TILE_STAMP_BITS-1:0] entry_stamp,
  output logic [DEPTH-1:0]                      entry_marked,
  input  logic [DEPTH-1:0]                      mark_set,

  output logic                                  quad_credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = TILE_STAMP_BITS + SLICE_QUAD_BITS;

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;

  function automatic logic [POINTER_BITS-1:0] distance(input int from, input int to);
    int difference;
    difference = to - from;
    if (difference < 0)
      difference = difference + DEPTH;
    return POINTER_BITS'(difference);
  endfunction

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer,
                                                      input int step);
    int sum;
    sum = int'(pointer) + step;
    if (sum >= DEPTH)
      sum = sum - DEPTH;
    return POINTER_BITS'(sum);
  endfunction

  // incoming quads in age order, stamp above the quad
  logic [1:0]                       incoming_count;
  logic [1:0][ENTRY_BITS-1:0]       incoming;
  logic [ENTRY_BITS-1:0]            first_incoming;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_word;

  assign incoming_count = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
  assign incoming[0] = {in_stamp[0], in_data[0]};
  assign incoming[1] = {in_stamp[1], in_data[1]};
  assign first_incoming = in_valid[0] ? incoming[0] : incoming[1];

  // head, stored or bypassed
  logic                  stored;
  logic                  bypass;
  logic                  take;
  logic [ENTRY_BITS-1:0] head;

  assign stored = count != '0;
  assign head_valid = stored | (|in_valid);
  assign head = stored ? entry_word[read_pointer] : first_incoming;
  assign head_data = head[SLICE_QUAD_BITS-1:0];
  assign head_stamp = head[SLICE_QUAD_BITS +: TILE_STAMP_BITS];
  assign head_marked = stored & (entry_marked[read_pointer] | mark_set[read_pointer]);
  assign bypass = head_pop & ~stored;
  assign take = head_pop & stored;

  // Every incoming quad opens an entry's clock gate, also the one that
  // bypasses, so that the late pop of claim stage A reaches only data inputs.
  // The credits keep an entry free for each incoming quad.
  logic [1:0]                       write_count;
  logic [1:0][ENTRY_BITS-1:0]       write_data;
  logic [DEPTH-1:0]                 write_enable;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry_write_data;

  assign write_count = incoming_count - {1'b0, bypass};
  assign write_data[0] = bypass ? incoming[1] : first_incoming;
  assign write_data[1] = incoming[1];

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [POINTER_BITS-1:0] write_offset;
      logic [POINTER_BITS-1:0] read_offset;
      write_offset = distance(int'(write_pointer), entry);
      read_offset = distance(int'(read_pointer), entry);
      write_enable[entry] = int'(write_offset) < int'(incoming_count);
      entry_write_data[entry] = write_offset == '0 ? write_data[0] : write_data[1];
      entry_valid[entry] = int'(read_offset) < int'(count);
    end
  end

  // entry storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] quad;

    fpk_clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable[entry]),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      quad <= entry_write_data[entry];
    end

    assign entry_word[entry] = quad;
    assign entry_data[entry] = quad[SLICE_QUAD_BITS-1:0];
    assign entry_stamp[entry] = quad[SLICE_QUAD_BITS +: TILE_STAMP_BITS];
  end

  // pointers and marks
  logic [COUNT_BITS-1:0] next_count;

  assign next_count = count + COUNT_BITS'(write_count) - COUNT_BITS'(take);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      entry_marked <= '0;
      quad_credit <= 1'b0;
    end else begin
      read_pointer <= advance(read_pointer, int'(take));
      write_pointer <= advance(write_pointer, int'(write_count));
      count <= next_count;
      entry_marked <= (entry_marked | (mark_set & entry_valid)) & ~write_enable;
      quad_credit <= head_pop;
    end
  end

  logic checks_on;

  fpk_check_enable u_checks (
    .clk   (clk),
    .reset (reset),
    .enable(checks_on)
  );

  // invariants
  intake_within_credits: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    int'(count) + int'(incoming_count) <= DEPTH);
  intake_pop_has_head: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    head_pop |-> head_valid);
  intake_mark_on_entry: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    (mark_set & ~entry_valid) == '0);

endmodule
