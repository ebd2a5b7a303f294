// Round-robin pick for the release unit

module release_round_robin #(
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
  logic [WIDTH-1:0] above_masked;
  logic [WIDTH-1:0] above_any;

  // Mark the positions above any set bit, in log2(WIDTH) levels of logic
  function automatic logic [WIDTH-1:0] above(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] spread;
    spread = bits << 1;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      spread = spread | (spread << shift);
    end
    return spread;
  endfunction

  // Find the first request after the last winner, else the first overall
  assign masked = request & after_last;
  assign above_masked = above(masked);
  assign above_any = above(request);
  assign grant = (|masked) ? masked & ~above_masked : request & ~above_any;

  // Start the next search after the winner. The positions above the winner
  // are those above the lowest request it was picked from.
  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else if (advance) begin
      after_last <= (|masked) ? above_masked : above_any;
    end
  end

endmodule
