// Die arbiter

module die_arbiter
  import planner_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [DIES_PER_CHANNEL-1:0]      ready,
  input  logic [DIES_PER_CHANNEL-1:0]      insert,
  input  logic                             space,
  input  logic [DIES_PER_CHANNEL-1:0][8:0] head_tag,
  input  logic                             sent,
  input  logic [2:0]                       sent_die,
  input  logic                             check_valid,
  input  logic [2:0]                       check_die,
  input  logic [8:0]                       check_tag,
  output logic [DIES_PER_CHANNEL-1:0]      grant,
  output logic [DIES_PER_CHANNEL-1:0]      busy,
  output logic                             match
);

  logic [DIES_PER_CHANNEL-1:0] idle_ready;
  logic [DIES_PER_CHANNEL-1:0] winner;
  logic [DIES_PER_CHANNEL-1:0] armed;
  logic [DIES_PER_CHANNEL-1:0] clear;
  logic [DIES_PER_CHANNEL-1:0][8:0] busy_tag;

  // Keep the set of idle dies with a read in flops, to shorten the pick loop.
  // A die that merges an insert already holds a read, so any insert counts.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_ready <= '0;
    end else begin
      idle_ready <= ~grant & (~busy | clear) & (ready | insert);
    end
  end

  // Pick one idle die with a read, when the issue register is free
  round_robin #(.WIDTH(DIES_PER_CHANNEL)) u_pick (
    .clk    (clk),
    .reset  (reset),
    .request(idle_ready),
    .advance(space & |idle_ready),
    .grant  (winner)
  );

  assign grant = winner & {DIES_PER_CHANNEL{space}};

  // Keep the tag each die is busy with
  for (genvar die = 0; die < DIES_PER_CHANNEL; die++) begin : g_tag
    data_register #(.WIDTH(9)) u_tag (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .enable (grant[die]),
      .d      (head_tag[die]),
      .q      (busy_tag[die])
    );
  end

  // Accept a completion only for a die whose read has left, with the same tag
  assign match = check_valid && armed[check_die] && busy_tag[check_die] == check_tag;

  for (genvar die = 0; die < DIES_PER_CHANNEL; die++) begin : g_clear
    assign clear[die] = match && check_die == 3'(die);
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

  // Check the registered copy of the idle set
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (idle_ready == (ready & ~busy));
    end
  end

  // A die is busy from its pick, and armed from the transfer at the channel port
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      armed <= '0;
    end else begin
      for (int die = 0; die < DIES_PER_CHANNEL; die++) begin
        if (grant[die]) begin
          busy[die] <= 1'b1;
        end else if (clear[die]) begin
          busy[die] <= 1'b0;
        end

        if (sent && sent_die == 3'(die)) begin
          armed[die] <= 1'b1;
        end else if (clear[die]) begin
          armed[die] <= 1'b0;
        end
      end
    end
  end

endmodule
