// Verdicts that wait for the verdict port, oldest first.
module fpk_verdict_fifo
  import fpk_pkg::*;
#(
  parameter int DEPTH = VERDICT_DEPTH
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_mode,

  // storage clock enable, 1 in every cycle that can write
  input  logic                         bank_enable,
  input  logic [1:0]                   write_valid,
  input  logic [1:0][VERDICT_BITS-1:0] write_verdict,

  input  logic [1:0]                   pop_count,
  output logic [1:0][VERDICT_BITS-1:0] head_verdict,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0]            read_pointer;
  logic [POINTER_BITS-1:0]            write_pointer;
  logic [DEPTH-1:0][VERDICT_BITS-1:0] entry;
  logic [1:0]                         write_count;
  logic [COUNT_BITS:0]                next_count;

  assign write_count = 2'(write_valid[0]) + 2'(write_valid[1]);
  assign next_count = {1'b0, count} + (COUNT_BITS + 1)'(write_count) - (COUNT_BITS + 1)'(pop_count);

  // storage
  logic entry_clk;

  fpk_clock_gate u_gate (
    .clk        (clk),
    .enable     (bank_enable),
    .test_enable(test_mode),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      logic [POINTER_BITS-1:0] offset;
      offset = POINTER_BITS'(index) - write_pointer;
      if (int'(offset) < int'(write_count))
        entry[index] <= write_verdict[offset[0]];
    end
  end

  // pointers, which wrap freely because DEPTH is a power of two
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      read_pointer <= read_pointer + POINTER_BITS'(pop_count);
      write_pointer <= write_pointer + POINTER_BITS'(write_count);
      count <= next_count[COUNT_BITS-1:0];
    end
  end

  assign head_verdict[0] = entry[read_pointer];
  assign head_verdict[1] = entry[read_pointer + POINTER_BITS'(1)];

  logic checks_on;

  fpk_check_enable u_checks (
    .clk   (clk),
    .reset (reset),
    .enable(checks_on)
  );

  // invariants
  verdict_fifo_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    next_count <= (COUNT_BITS + 1)'(DEPTH));
  verdict_fifo_pop_held: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    COUNT_BITS'(pop_count) <= count);
  verdict_fifo_write_enabled: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    write_valid[0] |-> bank_enable);
  verdict_fifo_lanes_in_order: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    write_valid[1] |-> write_valid[0]);

endmodule
