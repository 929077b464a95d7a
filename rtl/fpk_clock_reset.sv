// Register clock and reset pipeline of the top. reg_clk is clk through a clock
// gate whose enable toggles every cycle, so it passes one clk pulse in two,
// and reg_phase is a copy of that enable. The pin rst_n is registered at the
// west edge and then once more for each top unit and each slice, and the slice
// registers it a third time. With cycle R the first in which rst_n is 1, the
// top units run from edge R + 2, the slices from edge R + 3, and the ready
// outputs of the clk ports are 1 from cycle R + 3.
module fpk_clock_reset
  import fpk_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  output logic              reg_clk,
  output logic              reg_phase,
  output logic              reg_edge,

  output logic              reset_dist,
  output logic              reset_kill,
  output logic              reset_wb,
  output logic              reset_regs,
  output logic [SLICES-1:0] slice_rst_n
);

  // west register
  logic reset_west;

  always_ff @(posedge clk) begin
    reset_west <= ~rst_n;
  end

  // register clock enable
  // The enable is held at 1 during reset, so that reg_clk follows clk and every
  // reg_clk register sees the reset, and the phase after reset is known.
  logic reg_enable;

  always_ff @(posedge clk) begin
    if (reset_west) begin
      reg_enable <= 1'b1;
      reg_phase <= 1'b1;
    end else begin
      reg_enable <= ~reg_enable;
      reg_phase <= ~reg_phase;
    end
  end

  assign reg_edge = reg_enable;

  fpk_clock_gate u_reg_clock_gate (
    .clk        (clk),
    .enable     (reg_enable),
    .test_enable(test_mode),
    .gated_clk  (reg_clk)
  );

  // unit and slice copies
  always_ff @(posedge clk) begin
    reset_dist <= reset_west;
    reset_kill <= reset_west;
    reset_wb <= reset_west;
    reset_regs <= reset_west;
    slice_rst_n <= {SLICES{~reset_west}};
  end

endmodule
