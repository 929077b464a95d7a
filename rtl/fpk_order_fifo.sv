// Home slices of the accepted quads, oldest at entry 0, for the kill merge.
module fpk_order_fifo
  import fpk_pkg::*;
#(
  parameter int DEPTH = ORDER_DEPTH
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             test_mode,

  input  logic [1:0]                       write_valid,
  input  logic [1:0][2:0]                  write_slice,

  // records retired, as a thermometer: bit j retires entry j and all older
  input  logic [3:0]                       retire,
  output logic [3:0]                       head_valid,
  output logic [3:0][SLICES-1:0]           head_slice,
  output logic [$clog2(DEPTH+1)-1:0]       count
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Entries are kept one-hot and shift down by the records retired, so the
  // merge reads the four oldest straight from flip-flops. The retire bits come
  // late, so the place of each write is worked out beforehand for every
  // number of records retired.
  logic [DEPTH-1:0][SLICES-1:0] entry;
  logic [DEPTH-1:0][SLICES-1:0] next_entry;
  logic [1:0][SLICES-1:0]       write_one_hot;
  logic [4:0]                   retired;
  logic [4:0][DEPTH-1:0]        first_at;

  assign write_one_hot[0] = SLICES'(1) << write_slice[0];
  assign write_one_hot[1] = SLICES'(1) << write_slice[1];
  assign retired = {retire[3], retire[2] & ~retire[3], retire[1] & ~retire[2], retire[0] & ~retire[1], ~retire[0]};

  always_comb begin
    for (int shift = 0; shift <= 4; shift++) begin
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
      for (int shift = 0; shift <= 4; shift++) begin
        if (retired[shift]) begin
          if (index + shift < DEPTH)
            next_entry[index] = entry[index + shift];
          write_first = first_at[shift][index];
          write_second = index > 0 && first_at[shift][index - 1];
        end
      end
      if (write_first)
        next_entry[index] = write_one_hot[0];
      if (write_second)
        next_entry[index] = write_one_hot[1];
    end
  end

  // storage
  logic entry_clk;

  fpk_clock_gate u_gate (
    .clk        (clk),
    .enable     (write_valid[0] | (count != '0)),
    .test_enable(test_mode),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= next_entry;
  end

  // count
  logic [2:0]          retire_count;
  logic [COUNT_BITS:0] next_count;

  assign retire_count = 3'(retire[0]) + 3'(retire[1]) + 3'(retire[2]) + 3'(retire[3]);
  assign next_count = {1'b0, count} - (COUNT_BITS + 1)'(retire_count)
                      + (COUNT_BITS + 1)'(write_valid[0]) + (COUNT_BITS + 1)'(write_valid[1]);

  always_ff @(posedge clk) begin
    if (reset)
      count <= '0;
    else
      count <= next_count[COUNT_BITS-1:0];
  end

  // head window
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      head_valid[index] = int'(count) > index;
      head_slice[index] = entry[index];
    end
  end

  logic checks_on;

  fpk_check_enable u_checks (
    .clk   (clk),
    .reset (reset),
    .enable(checks_on)
  );

  // invariants
  order_fifo_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    next_count <= (COUNT_BITS + 1)'(DEPTH));
  order_fifo_retire_held: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    (retire & ~head_valid) == 4'b0000);
  order_fifo_retire_in_order: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    retire == 4'b0000 || retire == 4'b0001 || retire == 4'b0011 || retire == 4'b0111 || retire == 4'b1111);
  order_fifo_lanes_in_order: assert property (@(posedge clk) disable iff (!checks_on || reset !== 1'b0)
    write_valid[1] |-> write_valid[0]);

endmodule
