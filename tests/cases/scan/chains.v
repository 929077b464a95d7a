// Two chains: one through an inverting link, one behind a clock gate
module scan_case (clk,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire se;
 wire si0;
 wire gclk;
 wire d0;
 wire d2;
 wire q0;
 wire q1;
 wire q1_link;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire tie;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en),
    .Y(se));
 TIELOx1_ASAP7_75t_R tie_low (.L(tie));

 BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]),
    .Y(si0));
 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .D(d0),
    .SE(se),
    .SI(si0),
    .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk),
    .D(q0),
    .SE(se),
    .SI(q0),
    .QN(q1));
 INVx1_ASAP7_75t_R link_inverter (.A(q1),
    .Y(q1_link));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk),
    .D(d2),
    .SE(se),
    .SI(q1_link),
    .QN(q2));
 AND2x2_ASAP7_75t_R and_d0 (.A(data_in[0]),
    .B(q2),
    .Y(d0));
 AND2x2_ASAP7_75t_R and_d2 (.A(q1),
    .B(tie),
    .Y(d2));

 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(data_in[1]),
    .SE(test_mode),
    .GCLK(gclk));
 SDFHx1_ASAP7_75t_R f3 (.CLK(gclk),
    .D(data_in[0]),
    .SE(se),
    .SI(scan_in[1]),
    .QN(q3));
 SDFHx1_ASAP7_75t_R f4 (.CLK(gclk),
    .D(d0),
    .SE(se),
    .SI(q3),
    .QN(q4));
 SDFHx1_ASAP7_75t_R f5 (.CLK(gclk),
    .D(q4),
    .SE(se),
    .SI(q4),
    .QN(q5));
 BUFx2_ASAP7_75t_R hold_buffer (.A(q5),
    .Y(scan_out[1]));

 assign scan_out[0] = q2;
 assign data_out = q5;
endmodule
