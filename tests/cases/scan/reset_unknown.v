// Four valid registers in Yosys's generic cells, of which three stay unknown after reset:
// rsp_valid has no reset, crd_valid is reset behind a clock gate whose enable is low in reset,
// and tag_valid is reset behind a gate whose enable comes from a register without reset.
// expect: rsp_valid
// expect: crd_valid
// expect: tag_valid
module reset_case (clk, rst_n, scan_en, req_valid, rsp_valid, crd_valid, tag_valid, ack_valid);
  input clk;
  input rst_n;
  input scan_en;
  input req_valid;
  output rsp_valid;
  output crd_valid;
  output tag_valid;
  output ack_valid;
  wire rsp_next;
  wire crd_clk;
  wire tag_enable;
  wire tag_clk;

  \$_OR_ rsp_hold (.A(req_valid), .B(rsp_valid), .Y(rsp_next));
  \$_DFF_P_ rsp_flop (.C(clk), .D(rsp_next), .Q(rsp_valid));

  ICGx2_ASAP7_75t_R crd_gate (.CLK(clk), .ENA(req_valid), .SE(scan_en), .GCLK(crd_clk));
  \$_SDFF_PN0_ crd_flop (.C(crd_clk), .R(rst_n), .D(req_valid), .Q(crd_valid));

  \$_DFF_P_ tag_hold (.C(clk), .D(tag_enable), .Q(tag_enable));
  ICGx2_ASAP7_75t_R tag_gate (.CLK(clk), .ENA(tag_enable), .SE(scan_en), .GCLK(tag_clk));
  \$_SDFF_PN0_ tag_flop (.C(tag_clk), .R(rst_n), .D(req_valid), .Q(tag_valid));

  \$_SDFF_PN0_ ack_flop (.C(clk), .R(rst_n), .D(req_valid), .Q(ack_valid));
endmodule
