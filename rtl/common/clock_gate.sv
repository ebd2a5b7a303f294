// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Hold the gate open in reset, so gated registers see the synchronous reset.
  logic open;
  assign open = enable | reset;

  ICGx2_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (open),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
