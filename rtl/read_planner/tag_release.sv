// Tag release

module tag_release
  import planner_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // tags given by intake
  input  logic         tag_valid,
  input  logic [8:0]   tag_id,
  input  logic [15:0]  tag_cid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         tag_class,
  /* verilator lint_on UNUSEDSIGNAL */

  // unmapped groups from the walker
  input  logic         local_valid,
  input  logic [31:0]  local_data,
  output logic         local_ready,

  // malformed reads from intake
  input  logic         malformed_valid,
  input  logic [31:0]  malformed_data,
  output logic         malformed_ready,

  // channel group completions
  input  logic [3:0]   group_rsp_valid,
  input  logic [127:0] group_rsp_data,
  output logic [3:0]   group_rsp_ready,

  // release port
  output logic         rel_valid,
  output logic [47:0]  rel_data,
  input  logic         rel_ready,

  // release count to intake
  output logic         released_valid,
  output logic [4:0]   released_stream
);

  // Completion fields kept after the port: tag, slots done, status, slot count, class
  localparam int WORD_BITS = 22;
  localparam int SOURCES = GROUPS + 2;
  localparam int LOCAL_SOURCE = GROUPS;
  localparam int MALFORMED_SOURCE = GROUPS + 1;

  // Drop the die and channel bits, which release does not use
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [WORD_BITS-1:0] pack(input logic [31:0] data);
    return {data[CPL_CLASS_BIT:CPL_DONE_LSB], data[CPL_TAG_LSB +: 9]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [SOURCES-1:0]                source_valid;
  logic [SOURCES-1:0][WORD_BITS-1:0] source_word;
  logic [SOURCES-1:0]                source_grant;
  logic [SOURCES-1:0]                source_collide;
  logic [SOURCES-1:0]                source_clear;
  logic [SOURCES-1:0]                source_after;
  logic                              stage0_valid;
  logic [8:0]                        stage0_tag;
  logic                              stage1_valid;
  logic [8:0]                        stage1_tag;
  logic [SOURCES-1:0]                source_pop;
  logic [WORD_BITS-1:0]              candidate_word;
  logic                              take;

  logic                              completion_read;
  logic [6:0]                        completion_address;
  logic [63:0]                       count_read_data;
  logic                              count_write;
  logic [6:0]                        count_write_address;
  logic [63:0]                       count_write_data;
  logic [63:0]                       count_write_mask;
  logic                              done_valid;
  logic [8:0]                        done_tag;

  logic                              grant_valid;
  logic [8:0]                        grant_tag;
  logic [6:0]                        grant_word;
  logic                              space;
  logic [63:0]                       cid_read_data;
  logic                              release_read;
  logic [8:0]                        release_tag;

  // Channel group boundaries
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    completion_boundary #(
      .WIDTH(WORD_BITS)
    ) u_boundary (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .rsp_valid (group_rsp_valid[group]),
      .rsp_word  (pack(group_rsp_data[32 * group +: 32])),
      .rsp_ready (group_rsp_ready[group]),
      .head_valid(source_valid[group]),
      .head_word (source_word[group]),
      .pop       (source_pop[group])
    );
  end

  // Walker and intake completions
  completion_input #(
    .WIDTH(WORD_BITS)
  ) u_local (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (local_valid),
    .in_word   (pack(local_data)),
    .in_ready  (local_ready),
    .head_valid(source_valid[LOCAL_SOURCE]),
    .head_word (source_word[LOCAL_SOURCE]),
    .pop       (source_pop[LOCAL_SOURCE])
  );

  completion_input #(
    .WIDTH(WORD_BITS)
  ) u_malformed (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .in_valid  (malformed_valid),
    .in_word   (pack(malformed_data)),
    .in_ready  (malformed_ready),
    .head_valid(source_valid[MALFORMED_SOURCE]),
    .head_word (source_word[MALFORMED_SOURCE]),
    .pop       (source_pop[MALFORMED_SOURCE])
  );

  // Pass over a completion that would read its word while stage 2 writes another tag of that
  // word, as long as another source has one. It would wait a cycle in stage 0 and cost the
  // pipeline a cycle, and the sources may be taken in any order. A completion that brings
  // every slot of its command is its first, so it reads nothing.
  for (genvar source = 0; source < SOURCES; source++) begin : g_collide
    logic [8:0] tag;
    logic       whole;

    assign tag = source_word[source][8:0];
    assign whole = 7'(source_word[source][11:9]) == source_word[source][20:14];
    assign source_collide[source] = !whole && stage1_valid
                                 && {stage1_tag[8:4], stage1_tag[1:0]} == {tag[8:4], tag[1:0]}
                                 && stage1_tag != tag && !(stage0_valid && stage0_tag == tag);
  end

  assign source_clear = source_valid & ~source_collide;

  // Take one completion per cycle, round-robin over the sources. Both picks are made at once
  // and the clear one wins, which keeps the collision check off the round-robin logic.
  function automatic logic [SOURCES-1:0] above(input logic [SOURCES-1:0] bits);
    logic [SOURCES-1:0] spread;
    spread = bits << 1;
    for (int shift = 1; shift < SOURCES; shift = shift * 2) begin
      spread = spread | (spread << shift);
    end
    return spread;
  endfunction

  function automatic logic [SOURCES-1:0] first_after(input logic [SOURCES-1:0] request,
                                                     input logic [SOURCES-1:0] after);
    logic [SOURCES-1:0] masked;
    masked = request & after;
    return (|masked) ? masked & ~above(masked) : request & ~above(request);
  endfunction

  assign source_grant = (|source_clear) ? first_after(source_clear, source_after)
                                        : first_after(source_valid, source_after);

  always_ff @(posedge clk) begin
    if (reset) begin
      source_after <= '0;
    end else if (take && (|source_valid)) begin
      source_after <= above(source_grant);
    end
  end

  assign source_pop = take ? source_grant : '0;

  always_comb begin
    candidate_word = '0;
    for (int source = 0; source < SOURCES; source++) begin
      candidate_word = candidate_word | ({WORD_BITS{source_grant[source]}} & source_word[source]);
    end
  end

  completion_pipeline #(
    .WIDTH(WORD_BITS)
  ) u_pipeline (
    .clk            (clk),
    .reset          (reset),
    .candidate_valid(|source_valid),
    .candidate_word (candidate_word),
    .take           (take),
    .stage0_valid   (stage0_valid),
    .stage0_tag     (stage0_tag),
    .stage1_valid   (stage1_valid),
    .stage1_tag     (stage1_tag),
    .tag_valid      (tag_valid),
    .tag_id         (tag_id),
    .read_enable    (completion_read),
    .read_address   (completion_address),
    .read_data      (count_read_data),
    .write_enable   (count_write),
    .write_address  (count_write_address),
    .write_data     (count_write_data),
    .write_mask     (count_write_mask),
    .done_valid     (done_valid),
    .done_tag       (done_tag)
  );

  // Pick the next release
  release_select u_select (
    .clk                (clk),
    .reset              (reset),
    .done_valid         (done_valid),
    .done_tag           (done_tag),
    .tag_valid          (tag_valid),
    .tag_id             (tag_id),
    .count_write        (count_write),
    .count_write_address(count_write_address),
    .write_next_valid   (stage1_valid),
    .write_next_tag     (stage1_tag),
    .read_free          (!completion_read),
    .space              (space),
    .grant_valid        (grant_valid),
    .grant_tag          (grant_tag)
  );

  // Put tags four apart into one word of the count and CID macros, lane seq[3:2]. Consecutive
  // tags of a stream complete close together, and in one word they would stall each other's reads.
  assign grant_word = {grant_tag[8:4], grant_tag[1:0]};

  // Count macro, completions ahead of release on the read port
  regfile_128x64 u_count (
    .clk          (clk),
    .read_enable  (completion_read || grant_valid),
    .read_address (completion_read ? completion_address : grant_word),
    .read_data    (count_read_data),
    .write_enable (count_write),
    .write_address(count_write_address),
    .write_data   (count_write_data),
    .write_mask   (count_write_mask)
  );

  // CID macro, written under the lane mask with no read
  regfile_128x64 u_cid (
    .clk          (clk),
    .read_enable  (grant_valid),
    .read_address (grant_word),
    .read_data    (cid_read_data),
    .write_enable (tag_valid),
    .write_address({tag_id[8:4], tag_id[1:0]}),
    .write_data   ({4{tag_cid}}),
    .write_mask   (64'hffff << {tag_id[3:2], 4'd0})
  );

  // Track the release read to its data
  always_ff @(posedge clk) begin
    if (reset) begin
      release_read <= 1'b0;
    end else begin
      release_read <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      release_tag <= grant_tag;
    end
  end

  release_output u_output (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_valid     (release_read),
    .read_tag       (release_tag),
    .read_cid       (cid_read_data[{release_tag[3:2], 4'd0} +: 16]),
    .read_lane      (count_read_data[{release_tag[3:2], 4'd0} +: 10]),
    .space          (space),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data),
    .rel_ready      (rel_ready),
    .released_valid (released_valid),
    .released_stream(released_stream)
  );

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

  // Check that no read meets a write of its word
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(completion_read && count_write && completion_address == count_write_address));
      assert (!(grant_valid && count_write && grant_word == count_write_address));
      assert (!(grant_valid && tag_valid && grant_word == {tag_id[8:4], tag_id[1:0]}));
    end
  end

endmodule
