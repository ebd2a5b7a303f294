// Round-robin arbiter

module round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_any;

  assign masked = request & after_last;

  // Find the lowest request, and the lowest one after the last grant
  always_comb begin
    logic seen_masked;
    logic seen_any;

    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      first_masked[i] = masked[i] & ~seen_masked;
      first_any[i] = request[i] & ~seen_any;
      seen_masked = seen_masked | masked[i];
      seen_any = seen_any | request[i];
    end
  end

  assign grant = (|masked) ? first_masked : first_any;

  // Move the search start past the winner
  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else if (advance) begin
      for (int i = 0; i < WIDTH; i++) begin
        after_last[i] <= (i == 0) ? 1'b0 : |(grant & ((WIDTH'(1) << i) - WIDTH'(1)));
      end
    end
  end

endmodule
