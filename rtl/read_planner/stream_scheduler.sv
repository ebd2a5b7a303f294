// Stream scheduler

module stream_scheduler (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // pool state
  input  logic [31:0]      stream_pending,
  input  logic [31:0][6:0] stream_charge,
  input  logic             push_valid,
  input  logic [4:0]       push_stream,

  // weight writes
  input  logic             weight_valid,
  input  logic [4:0]       weight_stream,
  input  logic [7:0]       weight_value,

  // streams waiting for a die credit
  input  logic             park_valid,
  input  logic [4:0]       park_stream,
  input  logic [5:0]       park_die,
  input  logic [7:0]       return_valid,
  input  logic [7:0][2:0]  return_die,
  output logic             park_resumes,

  // first stage: grant
  output logic             grant_valid,
  output logic [31:0]      grant_select,
  output logic [31:0]      held_select,

  // second stage: charge and start the walk
  input  logic             start_ready,
  output logic             start_valid,
  output logic [4:0]       start_stream
);

  // Packed, so that synthesis keeps them as registers rather than memories with copied read addresses.
  // The named signed type keeps each element signed.
  typedef logic signed [15:0] deficit_t;
  deficit_t [31:0]    deficit;
  logic [7:0]         weight [32];
  logic [31:0]        waiting;
  logic [31:0][5:0]   waiting_die;

  logic [31:0] eligible;
  logic [31:0] positive;
  logic [31:0] covered;
  logic [31:0] candidate;
  logic        refill;
  logic [31:0] last;
  logic [31:0] from_last;
  logic [31:0] after_last;
  logic [31:0] pick;

  logic        held_valid;
  logic [4:0]  held_stream;
  logic        held_drop;
  logic        held_free;

  logic signed [15:0] held_deficit;
  logic [7:0]         held_weight;
  logic [6:0]         held_charge;
  logic signed [15:0] charged;
  logic signed [15:0] charged_refilled;
  logic               emptied;

  // Lowest set bit, with the bits below it found by a prefix OR of log depth
  function automatic logic [31:0] lowest(input logic [31:0] value);
    logic [31:0] below;
    below = {value[30:0], 1'b0};
    for (int span = 1; span < 32; span = span * 2) begin
      below = below | (below << span);
    end
    return value & ~below;
  endfunction

  // Index of a one-hot vector
  function automatic logic [4:0] encode(input logic [31:0] value);
    logic [4:0] index;
    index = 5'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        index = index | 5'(bit_index);
      end
    end
    return index;
  endfunction

  // Find eligible streams and their deficits
  for (genvar index = 0; index < 32; index++) begin : g_test
    assign eligible[index] = stream_pending[index] && !waiting[index];
    assign positive[index] = deficit[index] > 16'sd0;

    // The stream held for the second stage is tested as if already charged
    assign covered[index] = deficit[index] > $signed({9'd0, stream_charge[index]});
    assign candidate[index] = eligible[index] && (held_select[index] ? covered[index] : positive[index]);
  end

  // Search from the last granted stream, or from the one after it on a refill
  assign refill = candidate == 32'd0;
  assign after_last = from_last & ~last;

  for (genvar index = 0; index < 32; index++) begin : g_from_last
    assign from_last[index] = |last[index:0];
  end

  // Search both ways at once, so that the refill test only selects the result
  always_comb begin
    logic [31:0] upper_candidate;
    logic [31:0] upper_eligible;
    logic [31:0] pick_candidate;
    logic [31:0] pick_eligible;
    upper_candidate = candidate & from_last;
    upper_eligible = eligible & after_last;
    pick_candidate = upper_candidate != 32'd0 ? lowest(upper_candidate) : lowest(candidate);
    pick_eligible = upper_eligible != 32'd0 ? lowest(upper_eligible) : lowest(eligible);
    pick = refill ? pick_eligible : pick_candidate;
  end

  // Second stage: start the held grant, or drop it if its stream waits
  assign held_drop = held_valid && waiting[held_stream];
  assign start_valid = held_valid && !waiting[held_stream] && start_ready;
  assign start_stream = held_stream;
  assign held_free = !held_valid || start_valid || held_drop;

  assign grant_valid = eligible != 32'd0 && held_free;
  assign grant_select = pick;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
      held_select <= 32'd0;
      held_stream <= 5'd0;
      last <= 32'h8000_0000;
    end else if (held_free) begin
      held_valid <= grant_valid;
      held_select <= grant_valid ? pick : 32'd0;
      held_stream <= encode(pick);
      if (grant_valid) begin
        last <= pick;
      end
    end
  end

  // Charge the started read. Deficits stay within -63 and 16320, so no saturation is needed.
  assign held_deficit = deficit[held_stream];
  assign held_weight = weight[held_stream];
  assign held_charge = stream_charge[held_stream];
  assign charged = held_deficit - $signed({9'd0, held_charge});
  assign charged_refilled = held_deficit + $signed({2'd0, held_weight, 6'd0}) - $signed({9'd0, held_charge});

  // Clear a positive deficit when the stream has nothing left to grant. The test takes the sign
  // bit alone, which also clears a zero, to keep the zero test off the deficit update path.
  assign emptied = !stream_pending[held_stream] && !(push_valid && push_stream == held_stream);

  // A credit for the parked die that returns in the cycle of the park is not seen by the walker, so the
  // stream does not wait for it
  logic park_returned;

  assign park_returned = return_valid[park_die[5:3]] && return_die[park_die[5:3]] == park_die[2:0];
  assign park_resumes = park_valid && park_returned;

  for (genvar index = 0; index < 32; index++) begin : g_stream
    logic refilled;
    logic waited;
    logic woken;
    logic [2:0] channel;

    assign refilled = grant_valid && refill && eligible[index];

    always_ff @(posedge clk) begin
      if (reset) begin
        deficit[index] <= 16'sd0;
      end else if (start_valid && held_select[index]) begin
        if (refilled) begin
          deficit[index] <= charged_refilled;
        end else if (emptied && !charged[15]) begin
          deficit[index] <= 16'sd0;
        end else begin
          deficit[index] <= charged;
        end
      end else if (refilled) begin
        deficit[index] <= deficit[index] + $signed({2'd0, weight[index], 6'd0});
      end
    end

    // Store a weight of 0 as 1. Bit 4 is kept inverted, so the gated register's reset value of 0 reads as 16.
    logic [7:0] weight_stored;

    gated_register #(
      .WIDTH(8)
    ) u_weight (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .enable (weight_valid && weight_stream == 5'(index)),
      .d      ((weight_value == 8'd0 ? 8'd1 : weight_value) ^ 8'h10),
      .q      (weight_stored)
    );

    assign weight[index] = weight_stored ^ 8'h10;

    // Wait for a credit of the die that stopped the walk
    assign waited = park_valid && park_stream == 5'(index);
    assign channel = waiting_die[index][5:3];
    assign woken = return_valid[channel] && return_die[channel] == waiting_die[index][2:0];

    always_ff @(posedge clk) begin
      if (reset) begin
        waiting[index] <= 1'b0;
      end else if (waited) begin
        waiting[index] <= !park_returned;
      end else if (woken) begin
        waiting[index] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (waited) begin
        waiting_die[index] <= park_die;
      end
    end
  end

endmodule
