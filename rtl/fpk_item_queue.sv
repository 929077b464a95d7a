// Kill items of one slice in the top, oldest at entry 0, for the kill merge.
module fpk_item_queue
  import fpk_pkg::*;
#(
  parameter int DEPTH = KILL_ITEM_DEPTH
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_mode,

  // items from the slice output register
  input  logic [1:0]                     in_valid,
  input  logic [1:0][KILL_ITEM_BITS-1:0] in_item,

  // two oldest items, and how many the merge takes as a thermometer
  input  logic [1:0]                     pop,
  output logic [1:0]                     head_valid,
  output logic [1:0][KILL_ITEM_BITS-1:0] head_item,

  output logic [1:0]                     kill_return
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // The pops come late from the merge, so the place of each write is worked
  // out beforehand for zero, one and two pops.
  logic [DEPTH-1:0][KILL_ITEM_BITS-1:0] entry;
  logic [DEPTH-1:0][KILL_ITEM_BITS-1:0] next_entry;
  logic [COUNT_BITS-1:0]                count;
  logic [2:0]                           popped;
  logic [2:0][DEPTH-1:0]                first_at;

  assign popped = {pop[1], pop[0] & ~pop[1], ~pop[0]};

  always_comb begin
    for (int shift = 0; shift <= 2; shift++) begin
      for (int index = 0; index < DEPTH; index++)
        first_at[shift][index] = index + shift == int'(count);
    end
  end

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      logic write_first;
      logic write_second;

      next_entry[index] = '0;
      write_first = 1'b0;
      write_second = 1'b0;
      for (int shift = 0; shift <= 2; shift++) begin
        if (popped[shift]) begin
          if (index + shift < DEPTH)
            next_entry[index] = entry[index + shift];
          write_first = first_at[shift][index];
          write_second = index > 0 && first_at[shift][index - 1];
        end
      end
      if (write_first)
        next_entry[index] = in_item[0];
      if (write_second)
        next_entry[index] = in_item[1];
    end
  end

  // storage
  logic entry_clk;

  fpk_clock_gate u_gate (
    .clk        (clk),
    .enable     (in_valid[0] | (count != '0)),
    .test_enable(test_mode),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= next_entry;
  end

  // count and item credits back to the slice
  logic [COUNT_BITS:0] next_count;

  assign next_count = {1'b0, count} - (COUNT_BITS + 1)'(pop[0]) - (COUNT_BITS + 1)'(pop[1])
                      + (COUNT_BITS + 1)'(in_valid[0]) + (COUNT_BITS + 1)'(in_valid[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      kill_return <= 2'b00;
    end else begin
      count <= next_count[COUNT_BITS-1:0];
      kill_return <= {pop[1], pop[0]};
    end
  end

  assign head_valid = {count >= COUNT_BITS'(2), count != '0};
  assign head_item = entry[1:0];

  logic checks_on;

  fpk_check_enable u_checks (
    .clk   (clk),
    .reset (reset),
    .enable(checks_on)
  );

  // invariants
  item_queue_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    next_count <= (COUNT_BITS + 1)'(DEPTH));
  item_queue_pop_held: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    (pop & ~head_valid) == 2'b00);
  item_queue_pop_in_order: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    pop[1] |-> pop[0]);
  item_queue_lanes_in_order: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    in_valid[1] |-> in_valid[0]);

endmodule
