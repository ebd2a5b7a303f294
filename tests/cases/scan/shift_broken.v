// Two short scan chains with planted faults: the second flop of chain 0 still shifts from its
// own output, as before stitching, and chain 1 has two flops where its description says three.
// expect: chain scan_in[0]
// expect: chain scan_in[1]
module scan_case (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire first_out;
  wire loop_out;
  wire last_out;
  wire second_first_out;
  wire second_last_out;

  SDFHx1_ASAP7_75t_L first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(first_out));
  SDFHx1_ASAP7_75t_L loop (.CLK(clk), .D(first_out), .SE(scan_en), .SI(loop_out), .QN(loop_out));
  SDFHx1_ASAP7_75t_L last (.CLK(clk), .D(loop_out), .SE(scan_en), .SI(loop_out), .QN(last_out));
  BUFx2_ASAP7_75t_L out0 (.A(last_out), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L second_first (.CLK(clk), .D(test_mode), .SE(scan_en), .SI(scan_in[1]), .QN(second_first_out));
  SDFHx1_ASAP7_75t_L second_last (.CLK(clk), .D(second_first_out), .SE(scan_en), .SI(second_first_out), .QN(second_last_out));
  BUFx2_ASAP7_75t_L out1 (.A(second_last_out), .Y(scan_out[1]));
endmodule
