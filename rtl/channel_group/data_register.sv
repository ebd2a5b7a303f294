// Clock-gated data register

module data_register #(
  parameter int WIDTH = 16,
  parameter bit CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // One gate for every 16 flops
  localparam int GATES = (WIDTH + 15) / 16;

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    localparam int LOW = gate * 16;
    localparam int HIGH = (LOW + 16 < WIDTH) ? LOW + 15 : WIDTH - 1;

    logic gated_clk;
    logic [HIGH-LOW:0] slice;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (enable),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    // Clear only where asked. Elsewhere a valid flag qualifies the data.
    always_ff @(posedge gated_clk) begin
      if (CLEAR && reset) begin
        slice <= '0;
      end else begin
        slice <= d[HIGH:LOW];
      end
    end

    assign q[HIGH:LOW] = slice;
  end

endmodule
