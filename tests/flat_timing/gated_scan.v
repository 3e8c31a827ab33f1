// Four cells in the shift mode: a clock gate, whose SE is scan_en, drives two
// scan flops through three buffers; scan_in enters the first flop's SI, and the
// second flop drives scan_out. The test of scripts/kit_timing.tcl reads it.
module gated_scan (clk, scan_en, en, d, scan_in, scan_out);
  input clk, scan_en, en, d, scan_in;
  output scan_out;
  wire gclk, c1, c2, c3, q1, q2;
  ICGx3_ASAP7_75t_R gate (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
  BUFx12_ASAP7_75t_R b1 (.A(gclk), .Y(c1));
  BUFx12_ASAP7_75t_R b2 (.A(c1), .Y(c2));
  BUFx12_ASAP7_75t_R b3 (.A(c2), .Y(c3));
  SDFHx1_ASAP7_75t_R first (.CLK(c3), .D(d), .SE(scan_en), .SI(scan_in), .QN(q1));
  SDFHx1_ASAP7_75t_R last (.CLK(c3), .D(d), .SE(scan_en), .SI(q1), .QN(q2));
  BUFx2_ASAP7_75t_R ob (.A(q2), .Y(scan_out));
endmodule
