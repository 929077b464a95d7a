// Excerpt in the form of the slice's synthesized netlist: the eight
// register-file clock gates of release 1.2, two other gates of the claim
// pipeline and one of a tile buffer, and a flip-flop. Written by hand for
// tests/test_lp_gates.py.
module fpk_slice(clk, test_mode);
  input clk;
  input test_mode;
  ICGx1_ASAP7_75t_R \u_claim.u_stage_a_gate.u_icg  (
    .GCLK(_00001_),
    .CLK(clk),
    .ENA(_00101_),
    .SE(test_mode)
  );
  ICGx1_ASAP7_75t_R \u_claim.g_bank[0].u_ram.u_write_gate.u_icg  (
    .GCLK(_00002_),
    .CLK(clk),
    .ENA(_00102_),
    .SE(test_mode)
  );
  ICGx1_ASAP7_75t_R \u_claim.g_bank[0].u_ram.u_read_gate.u_icg  (
    .GCLK(_00003_),
    .CLK(clk),
    .ENA(_00103_),
    .SE(test_mode)
  );
  ICGx1_ASAP7_75t_R \u_claim.g_bank[1].u_ram.u_write_gate.u_icg  (
    .GCLK(_00004_),
    .CLK(clk),
    .ENA(_00104_),
    .SE(test_mode)
  );
  ICGx1_ASAP7_75t_R \u_claim.g_bank[1].u_ram.u_read_gate.u_icg  (
    .GCLK(_00005_),
    .CLK(clk),
    .ENA(_00105_),
    .SE(test_mode)
  );
  ICGx1_ASAP7_75t_R \u_claim.g_bank[2].u_ram.u_write_gate.u_icg  (
    .GCLK(_00006_),
    .CLK(clk),
    .ENA(_00106_),
    .SE(test_mode)
  );
  ICGx1_ASAP7_75t_R \u_claim.g_bank[2].u_ram.u_read_gate.u_icg  (
    .GCLK(_00007_),
    .CLK(clk),
    .ENA(_00107_),
    .SE(test_mode)
  );
  ICGx1_ASAP7_75t_R \u_claim.g_bank[3].u_ram.u_write_gate.u_icg  (
    .GCLK(_00008_),
    .CLK(clk),
    .ENA(_00108_),
    .SE(test_mode)
  );
  ICGx1_ASAP7_75t_R \u_claim.g_bank[3].u_ram.u_read_gate.u_icg  (
    .GCLK(_00009_),
    .CLK(clk),
    .ENA(_00109_),
    .SE(test_mode)
  );
  ICGx1_ASAP7_75t_R \u_claim.g_buffer[0].g_group[4].u_gate.u_icg  (
    .GCLK(_00010_),
    .CLK(clk),
    .ENA(_00110_),
    .SE(test_mode)
  );
  DFFHQNx1_ASAP7_75t_R \u_claim.g_bank[0].u_ram.read_data_reg[0]  (
    .CLK(_00001_),
    .D(_00300_),
    .QN(_00301_)
  );
endmodule
