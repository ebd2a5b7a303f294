// Layout walker

module layout_walker
  import planner_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // read started by the scheduler, with its pool fields
  input  logic             start_valid,
  input  logic [4:0]       start_stream,
  input  logic [4:0]       start_entry,
  input  logic [5:0]       start_window,
  input  logic [1:0]       start_offset,
  input  logic [5:0]       start_last,
  output logic             start_ready,

  // layout table
  input  logic             fetch_allowed,
  output logic             fetch_valid,
  output logic [3:0][7:0]  fetch_address,
  input  logic [3:0][63:0] fetch_data,

  // pool fields of the read at the issue stage
  output logic [4:0]       issue_entry,
  input  logic [3:0]       issue_sequence,
  input  logic [15:0]      issue_page,
  input  logic [6:0]       issue_count,
  input  logic             issue_class,

  // die credits
  input  logic [63:0]      credit_ready,
  output logic             take_valid,
  output logic [5:0]       take_die,

  // die read for the request register of one partition
  output logic [3:0]       request_load,
  output logic [52:0]      request_word,

  // completion of unmapped slots
  output logic             local_valid,
  output logic [31:0]      local_data,
  input  logic             local_ready,

  // parked and finished reads
  output logic             park_valid,
  output logic [4:0]       park_stream,
  output logic [4:0]       park_entry,
  output logic [5:0]       park_window,
  output logic [1:0]       park_offset,
  output logic [5:0]       park_die,
  output logic             finish_valid,
  output logic [4:0]       finish_stream,
  output logic [4:0]       finish_entry
);

  typedef struct packed {
    logic [4:0] entry;
    logic [4:0] stream;
    logic [5:0] window;
    logic [1:0] position;
    logic [1:0] last;
    logic       final_window;
  } window_t;

  // fetch stage
  logic       fetch_held;
  logic [4:0] fetch_entry;
  logic [4:0] fetch_stream;
  logic [5:0] fetch_window;
  logic [1:0] fetch_offset;
  logic [5:0] fetch_last;
  logic [5:0] span;
  logic       fetch_final;
  logic [1:0] fetch_end;
  logic       fetch_squash;
  logic       room;

  // window in flight from the SRAMs, and the window buffer
  logic             flight_valid;
  logic             flight_dead;
  window_t          flight;
  logic [3:0][20:0] arrival_slots;
  logic [7:0][20:0] lanes;
  logic [2:0]       buffered;
  window_t [2:0]    descriptor;
  logic [3:0][20:0] slots [3];
  window_t          source [4];
  logic [3:0]       keep;

  // issue stage
  window_t     head;
  logic [3:0]  mapped_slot;
  logic [5:0]  die [4];
  logic [1:0]  plane [4];
  logic [11:0] block [4];
  logic [3:0]  slot_credit;
  logic [1:0]  start_slot;
  logic        mapped;
  logic [5:0]  first_die;
  logic [11:0] first_block;
  logic        first_credit;
  logic [3:0]  group_member [4];
  logic [2:0]  group_done [4];
  logic [3:0]  group_mask [4];
  logic [3:0]  member;
  logic [2:0]  slots_done;
  logic [3:0]  plane_mask;
  logic        at_end;
  logic        issue;
  logic        local_free;
  logic        local_fire;
  logic        advance;
  logic        dequeue;

  // Cut the window at the last slot of the read
  assign span = fetch_last - fetch_window;
  assign fetch_final = span[5:2] == 4'd0;
  assign fetch_end = fetch_final ? span[1:0] : 2'd3;

  // Fetch while the buffer has room for everything in flight
  assign room = flight_valid ? !buffered[1] : !buffered[2];
  assign fetch_valid = fetch_held && fetch_allowed && room;
  assign start_ready = !fetch_held || (fetch_valid && fetch_final);
  assign fetch_squash = park_valid && park_stream == fetch_stream;

  // Address each macro at the row that holds its slots of the window
  for (genvar macro = 0; macro < 4; macro++) begin : g_address
    logic [2:0] row;

    assign row = fetch_window[5:3] + 3'(macro < fetch_window[2:1]);
    assign fetch_address[macro] = {fetch_stream, row};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_held <= 1'b0;
    end else if (start_valid) begin
      fetch_held <= !(park_valid && park_stream == start_stream);
    end else if (fetch_valid) begin
      fetch_held <= !fetch_final && !fetch_squash;
    end else begin
      fetch_held <= fetch_held && !fetch_squash;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      fetch_entry <= start_entry;
      fetch_stream <= start_stream;
      fetch_window <= start_window;
      fetch_offset <= start_offset;
      fetch_last <= start_last;
    end else if (fetch_valid) begin
      fetch_window <= fetch_window + 6'd4;
      fetch_offset <= 2'd0;
    end
  end

  // Follow the window through the SRAM read
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= 1'b0;
    end else begin
      flight_valid <= fetch_valid;
    end
  end

  // A window fetched for a stream that parks in the same cycle is dropped on arrival
  always_ff @(posedge clk) begin
    flight_dead <= fetch_squash;
    flight.entry <= fetch_entry;
    flight.stream <= fetch_stream;
    flight.window <= fetch_window;
    flight.position <= fetch_offset;
    flight.last <= fetch_end;
    flight.final_window <= fetch_final;
  end

  // Rotate the eight slots of a row so that the window starts at slot 0
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign lanes[lane] = fetch_data[lane / 2][32 * (lane % 2) +: 21];
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_align
    assign arrival_slots[slot] = lanes[3'(flight.window[2:0] + 3'(slot))];
  end

  // Split the window at the issue stage into its fields
  assign head = descriptor[0];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign mapped_slot[slot] = slots[0][slot][ENTRY_VALID_BIT];
    assign die[slot] = slots[0][slot][ENTRY_DIE_LSB +: 6];
    assign plane[slot] = slots[0][slot][ENTRY_PLANE_LSB +: 2];
    assign block[slot] = slots[0][slot][ENTRY_BLOCK_LSB +: 12];
    assign slot_credit[slot] = credit_ready[die[slot]];
  end

  assign start_slot = head.position;
  assign mapped = mapped_slot[start_slot];
  assign first_die = die[start_slot];
  assign first_block = block[start_slot];
  assign first_credit = slot_credit[start_slot];

  // Grow a group from each slot the window could start at, so that the start slot only
  // selects among finished groups instead of sitting in front of the comparisons
  for (genvar start = 0; start < 4; start++) begin : g_group
    logic [3:0] grown;
    logic [2:0] grown_done;
    logic [3:0] grown_mask;

    always_comb begin
      logic joins;
      grown = 4'd0;
      grown[start] = 1'b1;
      for (int slot = start + 1; slot < 4; slot++) begin
        if (mapped_slot[start]) begin
          joins = mapped_slot[slot] && die[slot] == die[start] && block[slot] == block[start];
          for (int other = start; other < slot; other++) begin
            if (plane[other] == plane[slot]) begin
              joins = 1'b0;
            end
          end
        end else begin
          joins = !mapped_slot[slot];
        end
        grown[slot] = grown[slot-1] && joins && 2'(slot) <= head.last;
      end
    end

    always_comb begin
      grown_done = 3'd0;
      grown_mask = 4'd0;
      for (int slot = start; slot < 4; slot++) begin
        grown_done = grown_done + 3'(grown[slot]);
        if (grown[slot]) begin
          grown_mask[plane[slot]] = 1'b1;
        end
      end
    end

    assign group_member[start] = grown;
    assign group_done[start] = grown_done;
    assign group_mask[start] = grown_mask;
  end

  assign member = group_member[start_slot];
  assign slots_done = group_done[start_slot];
  assign plane_mask = group_mask[start_slot];

  assign at_end = member[head.last];

  // Issue the group, complete it as unmapped, or park the read for a credit
  assign issue = buffered[0] && mapped && first_credit;
  assign park_valid = buffered[0] && mapped && !first_credit;
  assign local_free = !local_valid || local_ready;
  assign local_fire = buffered[0] && !mapped && local_free;
  assign advance = issue || local_fire;
  assign dequeue = park_valid || (advance && at_end);

  assign issue_entry = head.entry;
  assign take_valid = issue;
  assign take_die = first_die;

  always_comb begin
    request_word = '0;
    request_word[RD_TAG_LSB +: 9] = {head.stream, issue_sequence};
    request_word[RD_DIE_LSB +: 4] = first_die[3:0];
    request_word[RD_MASK_LSB +: 4] = plane_mask;
    request_word[RD_BLOCK_LSB +: 12] = first_block;
    request_word[RD_PAGE_LSB +: 16] = issue_page;
    request_word[RD_COUNT_LSB +: 7] = issue_count;
    request_word[RD_CLASS_BIT] = issue_class;
  end

  for (genvar group = 0; group < 4; group++) begin : g_request
    assign request_load[group] = issue && first_die[5:4] == 2'(group);
  end

  assign park_stream = head.stream;
  assign park_entry = head.entry;
  assign park_window = head.window;
  assign park_offset = start_slot;
  assign park_die = first_die;

  assign finish_valid = advance && at_end && head.final_window;
  assign finish_stream = head.stream;
  assign finish_entry = head.entry;

  // Hold the unmapped completion until release takes it
  always_ff @(posedge clk) begin
    if (reset) begin
      local_valid <= 1'b0;
    end else if (local_fire) begin
      local_valid <= 1'b1;
    end else if (local_ready) begin
      local_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (local_fire) begin
      local_data <= '0;
      local_data[CPL_TAG_LSB +: 9] <= {head.stream, issue_sequence};
      local_data[CPL_DONE_LSB +: 3] <= slots_done;
      local_data[CPL_STATUS_LSB +: 2] <= STATUS_UNMAPPED;
      local_data[CPL_COUNT_LSB +: 7] <= issue_count;
      local_data[CPL_CLASS_BIT] <= issue_class;
    end
  end

  // Keep the windows that go on, in order: the one at the issue stage unless it leaves,
  // the two held behind it, and the arriving one. A park drops every window of its stream
  // at once, so the next stream's window reaches the issue stage in the following cycle.
  always_comb begin
    source[0] = head;
    if (advance) begin
      source[0].position = start_slot + slots_done[1:0];
    end
    source[1] = descriptor[1];
    source[2] = descriptor[2];
    source[3] = flight;
    keep[0] = buffered[0] && !dequeue;
    keep[1] = buffered[1] && !(park_valid && descriptor[1].stream == park_stream);
    keep[2] = buffered[2] && !(park_valid && descriptor[2].stream == park_stream);
    keep[3] = flight_valid && !flight_dead && !(park_valid && flight.stream == park_stream);
  end

  for (genvar index = 0; index < 3; index++) begin : g_buffer
    logic [3:0]       select;
    window_t          chosen;
    logic [3:0][20:0] chosen_slots;

    // Take the source that has exactly this many kept windows ahead of it
    for (genvar from = 0; from < 4; from++) begin : g_select
      if (from < index) begin : g_none
        assign select[from] = 1'b0;
      end else begin : g_count
        logic [1:0] ahead;

        always_comb begin
          ahead = 2'd0;
          for (int earlier = 0; earlier < from; earlier++) begin
            ahead = ahead + 2'(keep[earlier]);
          end
        end

        assign select[from] = keep[from] && ahead == 2'(index);
      end
    end

    always_comb begin
      chosen = '0;
      chosen_slots = '0;
      for (int from = 0; from < 4; from++) begin
        if (select[from]) begin
          chosen = source[from];
        end
        if (select[from] && from > 0) begin
          chosen_slots = from == 3 ? arrival_slots : slots[from];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        buffered[index] <= 1'b0;
      end else begin
        buffered[index] <= select != 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      descriptor[index] <= chosen;
    end

    // Load the slots only when a window moves in
    if (index == 0) begin : g_head_slots
      always_ff @(posedge clk) begin
        if (select[3:1] != 3'd0) begin
          slots[index] <= chosen_slots;
        end
      end
    end else begin : g_held_slots
      store_register #(
        .WIDTH(84)
      ) u_slots (
        .clk    (clk),
        .scan_en(scan_en),
        .enable ((select & ~4'(1 << index)) != 4'd0),
        .d      (chosen_slots),
        .q      (slots[index])
      );
    end
  end

endmodule
