// Release pick over the streams

module release_select (
  input  logic       clk,
  input  logic       reset,

  // tag whose last slot was counted
  input  logic       done_valid,
  input  logic [8:0] done_tag,

  // tag given by intake, whose CID lane is written in this cycle
  input  logic       tag_valid,
  input  logic [8:0] tag_id,

  // count macro write of this cycle, and the tag written in the next one
  input  logic       count_write,
  input  logic [6:0] count_write_address,
  input  logic       write_next_valid,
  input  logic [8:0] write_next_tag,

  // read port and output space
  input  logic       read_free,
  input  logic       space,

  // release read
  output logic       grant_valid,
  output logic [8:0] grant_tag
);

  localparam int STREAMS = 32;
  localparam int GROUPS = 4;

  logic [STREAMS-1:0][15:0] done;
  logic [STREAMS-1:0][3:0]  head;
  logic [STREAMS-1:0][15:0] head_select;
  logic [STREAMS-1:0][15:0] next_select;
  logic [STREAMS-1:0][15:0] done_set;
  logic [15:0]              done_position;
  logic [STREAMS-1:0]       ready;
  logic [STREAMS-1:0]       clear;
  logic [GROUPS-1:0]        group_ready;
  logic [GROUPS-1:0]        group_grant;
  logic [1:0]               group_index;
  logic [GROUPS-1:0][7:0]   local_grant;
  logic [GROUPS-1:0][2:0]   local_index;
  logic [STREAMS-1:0]       picked;
  logic [4:0]               grant_stream;
  logic                     load;
  logic                     pick;
  logic                     pending_valid;
  logic [8:0]               pending_tag;
  logic                     blocked;

  // Decode the head, the tag after it and the tag that completes in this cycle
  assign done_position = 16'd1 << done_tag[3:0];

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    for (genvar position = 0; position < 16; position++) begin : g_position
      assign head_select[stream][position] = head[stream] == 4'(position);
    end
    assign next_select[stream] = {head_select[stream][14:0], head_select[stream][15]};
    assign done_set[stream] = done_valid && done_tag[8:4] == 5'(stream) ? done_position : 16'd0;
  end

  // Pass over a stream whose head tag shares the word that the completion pipeline writes in
  // the next cycle. Its read would wait a cycle there and hold up every other stream's release.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_clear
    assign clear[stream] = ready[stream] && !(write_next_valid && write_next_tag[8:4] == 5'(stream)
                                             && write_next_tag[1:0] == head[stream][1:0]);
  end

  // Pick one of them into the pending register whenever it is free or
  // issues. The pick is round-robin over four groups of eight streams and
  // within each group, which keeps every chain of logic eight bits long.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_ready[group] = |clear[8 * group +: 8];

    release_round_robin #(
      .WIDTH(8)
    ) u_arbiter (
      .clk    (clk),
      .reset  (reset),
      .request(clear[8 * group +: 8]),
      .advance(pick && group_grant[group]),
      .grant  (local_grant[group])
    );

    always_comb begin
      local_index[group] = 3'd0;
      for (int stream = 0; stream < 8; stream++) begin
        if (local_grant[group][stream]) begin
          local_index[group] = 3'(stream);
        end
      end
    end
  end

  release_round_robin #(
    .WIDTH(GROUPS)
  ) u_group_arbiter (
    .clk    (clk),
    .reset  (reset),
    .request(group_ready),
    .advance(pick),
    .grant  (group_grant)
  );

  always_comb begin
    group_index = 2'd0;
    for (int group = 0; group < GROUPS; group++) begin
      if (group_grant[group]) begin
        group_index = 2'(group);
      end
    end
  end

  assign load = !pending_valid || grant_valid;
  assign pick = load && (|group_ready);
  assign grant_stream = {group_index, local_index[group_index]};

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_picked
    assign picked[stream] = pick && group_grant[stream / 8] && local_grant[stream / 8][stream % 8];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (load) begin
      pending_valid <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      pending_tag <= {grant_stream, head[grant_stream]};
    end
  end

  // Read in a cycle that the completions leave free. The read waits while
  // either macro writes the word of its tag, because it would be unknown.
  assign blocked = count_write && count_write_address == {pending_tag[8:4], pending_tag[1:0]}
                || tag_valid && {tag_id[8:4], tag_id[1:0]} == {pending_tag[8:4], pending_tag[1:0]};
  assign grant_valid = pending_valid && read_free && space && !blocked;
  assign grant_tag = pending_tag;

  // Advance the head of the picked stream, clear the done flag of its tag
  // and move its ready flag to the next tag. The pick always comes before
  // intake can give the tag again. The ready flag equals the done flag of
  // the head tag, so the pick starts from flops.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_state
    logic [15:0] done_next;

    assign done_next = done[stream] & ~(picked[stream] ? head_select[stream] : 16'd0) | done_set[stream];

    always_ff @(posedge clk) begin
      if (reset) begin
        head[stream] <= 4'd0;
        done[stream] <= 16'd0;
        ready[stream] <= 1'b0;
      end else begin
        if (picked[stream]) begin
          head[stream] <= head[stream] + 4'd1;
        end
        done[stream] <= done_next;
        ready[stream] <= |(done_next & (picked[stream] ? next_select[stream] : head_select[stream]));
      end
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

  // Check that a tag completes once and is released before it is given again
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      if (done_valid) begin
        assert (!done[done_tag[8:4]][done_tag[3:0]]);
      end
      if (tag_valid) begin
        assert (!done[tag_id[8:4]][tag_id[3:0]]);
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        assert (ready[stream] == |(done[stream] & head_select[stream]));
      end
    end
  end

endmodule
