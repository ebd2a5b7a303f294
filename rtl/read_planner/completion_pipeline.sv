// Completion count pipeline

module completion_pipeline #(
  parameter int WIDTH = 22
) (
  input  logic             clk,
  input  logic             reset,

  // completion picked by the source arbiter
  input  logic             candidate_valid,
  input  logic [WIDTH-1:0] candidate_word,
  output logic             take,

  // tags in stages 0 and 1, for the pick of the next completion
  output logic             stage0_valid,
  output logic [8:0]       stage0_tag,
  output logic             stage1_valid,
  output logic [8:0]       stage1_tag,

  // tags given by intake
  input  logic             tag_valid,
  input  logic [8:0]       tag_id,

  // count macro
  output logic             read_enable,
  output logic [6:0]       read_address,
  input  logic [63:0]      read_data,
  output logic             write_enable,
  output logic [6:0]       write_address,
  output logic [63:0]      write_data,
  output logic [63:0]      write_mask,

  // tag whose last slot was counted
  output logic             done_valid,
  output logic [8:0]       done_tag
);

  // Fields of the completion word after the port
  localparam int TAG_LSB = 0;
  localparam int SLOTS_LSB = 9;
  localparam int STATUS_LSB = 12;
  localparam int ECHO_LSB = 14;
  localparam int CLASS_BIT = 21;

  // Count lane: slots done [6:0], status [8:7] and class [9]. The class is
  // not carried forward, because every completion brings it.
  localparam int BASE_BITS = 9;

  logic [511:0]           newly;
  logic [8:0]             candidate_tag;
  logic                   candidate_newly;

  logic                   held_valid;
  logic [WIDTH-1:0]       held_word;
  logic                   held_newly;
  logic [8:0]             held_tag;
  logic                   covered;
  logic                   needs_read;
  logic                   held_back;
  logic                   advance;

  logic                   first_valid;
  logic [WIDTH-1:0]       first_word;
  logic                   first_newly;
  logic                   first_read;
  logic [8:0]             first_tag;
  logic [BASE_BITS-1:0]   read_lane;
  logic [BASE_BITS-1:0]   first_base;

  logic                   second_valid;
  logic [WIDTH-1:0]       second_word;
  logic                   second_forward;
  logic [BASE_BITS-1:0]   second_base;
  logic [8:0]             second_tag;
  logic [BASE_BITS-1:0]   base;
  logic [6:0]             sum;
  logic [1:0]             status;
  logic [BASE_BITS:0]     lane;

  logic                   last_valid;
  logic [8:0]             last_tag;
  logic [BASE_BITS-1:0]   last_lane;

  assign candidate_tag = candidate_word[TAG_LSB +: 9];
  assign held_tag = held_word[TAG_LSB +: 9];
  assign first_tag = first_word[TAG_LSB +: 9];
  assign second_tag = second_word[TAG_LSB +: 9];
  assign stage0_valid = held_valid;
  assign stage0_tag = held_tag;
  assign stage1_valid = first_valid;
  assign stage1_tag = first_tag;

  // Read the count unless the tag is newly given or one of the two
  // completions ahead has the same tag, whose write is then forwarded
  assign covered = first_valid && first_tag == held_tag || second_valid && second_tag == held_tag;
  assign needs_read = held_valid && !held_newly && !covered;

  // A read of the word that the second stage writes in this cycle returns
  // unknown data, so the completion waits here for one cycle.
  assign held_back = needs_read && second_valid
                  && {second_tag[8:4], second_tag[1:0]} == {held_tag[8:4], held_tag[1:0]};
  assign advance = held_valid && !held_back;
  assign take = !held_back;
  assign read_enable = needs_read && !held_back;
  assign read_address = {held_tag[8:4], held_tag[1:0]};

  // Look up the newly-given flag as the completion is picked. A completion
  // reaches the pick two cycles after its tag_valid at the earliest, so only
  // the clear by the held completion needs a bypass.
  assign candidate_newly = newly[candidate_tag] && !(advance && held_tag == candidate_tag);

  always_ff @(posedge clk) begin
    if (reset) begin
      newly <= '0;
    end else begin
      if (advance) begin
        newly[held_tag] <= 1'b0;
      end
      if (tag_valid) begin
        newly[tag_id] <= 1'b1;
      end
    end
  end

  // Hold the picked completion
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (take) begin
      held_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take && candidate_valid) begin
      held_word <= candidate_word;
      held_newly <= candidate_newly;
    end
  end

  // Register the read data in the first stage
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first_word <= held_word;
      first_newly <= held_newly;
      first_read <= read_enable;
    end
  end

  // Pick the base lane. The write two cycles back is forwarded here and the
  // write one cycle back in the second stage, both ahead of the newly-given flag.
  assign read_lane = read_data[{first_tag[3:2], 4'd0} +: BASE_BITS];

  always_comb begin
    if (last_valid && last_tag == first_tag) begin
      first_base = last_lane;
    end else if (first_newly) begin
      first_base = '0;
    end else begin
      first_base = read_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_word <= first_word;
      second_forward <= second_valid && second_tag == first_tag;
      second_base <= first_base;
    end
  end

  // Add the completion and write its lane
  assign base = second_forward ? last_lane : second_base;
  assign sum = base[6:0] + 7'(second_word[SLOTS_LSB +: 3]);
  assign status = base[8:7] > second_word[STATUS_LSB +: 2] ? base[8:7] : second_word[STATUS_LSB +: 2];
  assign lane = {second_word[CLASS_BIT], status, sum};

  assign write_enable = second_valid;
  assign write_address = {second_tag[8:4], second_tag[1:0]};
  assign write_data = {4{6'd0, lane}};
  assign write_mask = 64'hffff << {second_tag[3:2], 4'd0};

  assign done_valid = second_valid && sum == second_word[ECHO_LSB +: 7];
  assign done_tag = second_tag;

  // Keep the last write for forwarding
  always_ff @(posedge clk) begin
    if (reset) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (second_valid) begin
      last_tag <= second_tag;
      last_lane <= lane[BASE_BITS-1:0];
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

  // Check the count source and the slot total
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(tag_valid && candidate_valid && tag_id == candidate_tag));
      if (first_valid && !(last_valid && last_tag == first_tag) && !first_newly
          && !(second_valid && second_tag == first_tag)) begin
        assert (first_read);
      end
      if (second_valid) begin
        assert (sum <= second_word[ECHO_LSB +: 7]);
      end
    end
  end

endmodule
