// Enables a unit's assertions once its reset has been seen. A simulation
// can start from any state, so the reset pipeline holds random values for
// its first cycles; four reset cycles in a row come only from the reset pin.
// Only assertions read the output, so synthesis keeps no cell of this unit.
module fpk_check_enable (
  input  logic clk,
  input  logic reset,
  output logic enable
);

  bit [2:0] reset_run = 3'd0;
  bit       seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset === 1'b1 && reset_run != 3'd4)
      reset_run <= reset_run + 3'd1;
    else if (reset !== 1'b1)
      reset_run <= 3'd0;
  end

  always_ff @(posedge clk) begin
    if (reset_run == 3'd4)
      seen <= 1'b1;
  end

  assign enable = seen;

endmodule
