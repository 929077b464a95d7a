// Counter of transfers on one port, up to two per edge, one edge behind.
module fpk_event_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,

  // lanes that transferred at the previous edge, and whether that edge counts
  input  logic [1:0]  events,
  input  logic        counting,
  input  logic        clear,

  // count up to and including the previous edge
  output logic [31:0] value
);

  logic [31:0] count;
  logic [1:0]  added;

  assign added = counting ? 2'(events[0]) + 2'(events[1]) : 2'd0;
  assign value = count + 32'(added);

  logic count_clk;

  fpk_clock_gate u_gate (
    .clk        (clk),
    .enable     (reset | clear | (added != 2'd0)),
    .test_enable(test_mode),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset | clear)
      count <= '0;
    else
      count <= value;
  end

endmodule
