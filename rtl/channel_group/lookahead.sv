// Die lookahead

module lookahead
  import planner_pkg::*;
#(
  parameter int DEPTH = 4,
  localparam int READ_BITS = RD_CLASS_BIT + 1 - (RD_MASK_LSB - RD_DIE_LSB),
  localparam int COMPARE_BITS = RD_COUNT_LSB - (RD_MASK_LSB - RD_DIE_LSB)
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic                    insert,
  input  logic                    insert_reserved,
  input  logic [READ_BITS-1:0]    insert_read,
  input  logic [COMPARE_BITS-1:0] compare_read,
  input  logic                    reserve,
  input  logic                    busy,
  input  logic                    pick,
  output logic                    ready,
  output logic                    room,
  output logic                    empty,
  output logic [READ_BITS-1:0]    head_read,
  output logic [1:0]              head_count
);

  // Field positions in a read word without its die field
  localparam int DIE_BITS = RD_MASK_LSB - RD_DIE_LSB;
  localparam int TAG_MSB = RD_DIE_LSB - 1;
  localparam int MASK_LSB = RD_MASK_LSB - DIE_BITS;
  localparam int MASK_MSB = RD_BLOCK_LSB - DIE_BITS - 1;
  localparam int BLOCK_LSB = RD_BLOCK_LSB - DIE_BITS;
  localparam int PAGE_MSB = RD_COUNT_LSB - DIE_BITS - 1;
  localparam int MASK_BITS = MASK_MSB - MASK_LSB + 1;
  localparam int BODY_BITS = READ_BITS - MASK_BITS;

  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int FILL_BITS = $clog2(DEPTH + 1);
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(DEPTH - 1);

  logic [DEPTH-1:0]      valid;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [FILL_BITS-1:0]  reserved;

  logic [BODY_BITS-1:0]  entry_body  [DEPTH];
  logic [MASK_BITS-1:0]  entry_mask  [DEPTH];
  logic [1:0]            entry_count [DEPTH];
  logic [READ_BITS-1:0]  entry_read  [DEPTH];

  logic [DEPTH-1:0] same_read;
  logic [DEPTH-1:0] merge_hit;
  logic             merge;
  logic             allocate;

  logic [BODY_BITS-1:0] insert_body;
  logic [MASK_BITS-1:0] insert_mask;
  logic [MASK_BITS-1:0] compare_mask;

  assign insert_body = {insert_read[READ_BITS-1:MASK_MSB+1], insert_read[TAG_MSB:0]};
  assign insert_mask = insert_read[MASK_MSB:MASK_LSB];
  assign compare_mask = compare_read[MASK_MSB:MASK_LSB];

  // Compare the insert register with every entry: same command, block and page,
  // other planes. Only an insert from that register can merge, because a direct
  // insert goes to an idle die.
  for (genvar e = 0; e < DEPTH; e++) begin : g_compare
    assign entry_read[e] = {entry_body[e][BODY_BITS-1:TAG_MSB+1], entry_mask[e], entry_body[e][TAG_MSB:0]};

    assign same_read[e] = valid[e]
        && entry_read[e][TAG_MSB:0] == compare_read[TAG_MSB:0]
        && entry_read[e][PAGE_MSB:BLOCK_LSB] == compare_read[PAGE_MSB:BLOCK_LSB]
        && (entry_mask[e] & compare_mask) == '0;
  end

  // Merge into the first match, and only while the die is busy. The head
  // then cannot leave in the same cycle.
  always_comb begin
    logic earlier;

    earlier = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      merge_hit[e] = busy & same_read[e] & ~earlier;
      earlier = earlier | same_read[e];
    end
  end

  assign merge = |merge_hit;
  assign allocate = insert & ~merge;

  // Entry registers. The free entry at the tail takes every insert, which
  // keeps the merge result off the body's clock gates.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic at_tail;
    logic join_planes;

    assign at_tail = insert && tail == INDEX_BITS'(e);
    assign join_planes = insert & merge_hit[e];

    data_register #(.WIDTH(BODY_BITS)) u_body (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .enable (at_tail),
      .d      (insert_body),
      .q      (entry_body[e])
    );

    data_register #(.WIDTH(MASK_BITS + 2)) u_planes (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .enable (at_tail | join_planes),
      .d      (merge_hit[e] ? {entry_count[e] + 2'd1, entry_mask[e] | compare_mask} : {2'd0, insert_mask}),
      .q      ({entry_count[e], entry_mask[e]})
    );
  end

  // Occupancy, counting refills still in flight. A merge returns its
  // reservation one cycle late, so room is briefly understated.
  logic                 merged;
  logic                 fill_more;
  logic [FILL_BITS-1:0] reserved_next;

  assign fill_more = reserve | (insert & ~insert_reserved);
  assign reserved_next = reserved + FILL_BITS'(fill_more) - FILL_BITS'(pick) - FILL_BITS'(merged);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      head <= '0;
      tail <= '0;
      reserved <= '0;
      merged <= 1'b0;
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (allocate && tail == INDEX_BITS'(e)) begin
          valid[e] <= 1'b1;
        end else if (pick && head == INDEX_BITS'(e)) begin
          valid[e] <= 1'b0;
        end
      end

      if (pick) begin
        head <= (head == LAST) ? '0 : head + 1'b1;
      end

      if (allocate) begin
        tail <= (tail == LAST) ? '0 : tail + 1'b1;
      end

      reserved <= reserved_next;
      merged <= insert & merge;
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

  // Reservations keep the tail entry free for every insert
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && insert) begin
      assert (!valid[tail]);
    end
  end

  assign ready = |valid;
  assign room = reserved < FILL_BITS'(DEPTH);
  assign empty = reserved == '0;
  assign head_read = entry_read[head];
  assign head_count = entry_count[head];

endmodule
