// Integrated clock gate of the kit. The test enable opens the gate in test
// mode, so that scan shift sees a free-running clock.
module fpk_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
