// Completion input buffer

module completion_input #(
  parameter int WIDTH = 22
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // completion from intake or the walker
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_word,
  output logic             in_ready,

  // oldest entry to the source arbiter
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  input  logic             pop
);

  logic [1:0][WIDTH-1:0] entry;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  push;

  assign push = in_valid && in_ready;
  assign head_valid = count != 2'd0;
  assign head_word = entry[read_pointer];

  // Store into the entry after the newest
  for (genvar index = 0; index < 2; index++) begin : g_entry
    gated_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .enable (push && write_pointer == 1'(index)),
      .d      (in_word),
      .q      (entry[index])
    );
  end

  assign count_next = count + 2'(push) - 2'(pop);

  // Keep the ready in a flop, so the source sees no logic behind it
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      in_ready <= count_next != 2'd2;
    end
  end

  // Start checking once the reset has been held for the minimum reset length of 8 cycles. From a
  // random start a shorter pulse can reach one level while the other keeps its random state.
  logic [3:0] reset_cycles = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset && reset_cycles == 4'd7) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the pops against the entries
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!pop || head_valid);
    end
  end

endmodule
