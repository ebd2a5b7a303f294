// Clock-gated register without reset

module store_register #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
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

    logic            gated_clk;
    logic [HIGH:LOW] bits;

    // Data behind a valid flag needs no reset, so the gate opens on the enable alone
    clock_gate u_gate (
      .clk      (clk),
      .enable   (enable),
      .reset    (1'b0),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = bits;
  end

endmodule
