// Die credit counters

module die_credits (
  input  logic            clk,
  input  logic            reset,

  // credit taken by the walker
  input  logic            take_valid,
  input  logic [5:0]      take_die,

  // credits returned, one slot per channel
  input  logic [7:0]      return_valid,
  input  logic [7:0][2:0] return_die,
  input  logic [7:0][2:0] return_count,

  output logic [63:0]     credit_ready
);

  for (genvar die = 0; die < 64; die++) begin : g_die
    localparam int CHANNEL = die / 8;
    localparam logic [2:0] LOCAL_DIE = 3'(die % 8);

    logic [5:0] credits;
    logic [5:0] credits_next;
    logic       nonzero;
    logic       returned;
    logic [2:0] amount;
    logic       taken;

    assign returned = return_valid[CHANNEL] && return_die[CHANNEL] == LOCAL_DIE;
    assign amount = returned ? return_count[CHANNEL] : 3'd0;
    assign taken = take_valid && take_die == 6'(die);
    assign credits_next = credits + 6'(amount) - 6'(taken);

    // Keep the nonzero test in a flop, since the walker's issue and the enables behind it start from it.
    // A credit that returns in this cycle is therefore taken from the next one on.
    always_ff @(posedge clk) begin
      if (reset) begin
        credits <= 6'd32;
        nonzero <= 1'b1;
      end else begin
        credits <= credits_next;
        nonzero <= credits_next != 6'd0;
      end
    end

    assign credit_ready[die] = nonzero;
  end

endmodule
