// Command intake

module command_intake
  import planner_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_clear,

  // command port
  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_ready,

  // state that can hold a packet, now and after this edge
  input  logic         clear_done,
  input  logic         pool_full,
  input  logic         pool_full_after,
  input  logic         pool_full_on_push,
  input  logic [31:0]  stream_busy,
  input  logic [31:0]  stream_busy_after,
  input  logic         writer_idle,
  input  logic         writer_idle_next,

  // read into the pending pool
  output logic         push_valid,
  output logic [4:0]   push_stream,
  output logic [3:0]   push_sequence,
  output logic [15:0]  push_page,
  output logic [5:0]   push_first,
  output logic [5:0]   push_last,
  output logic [6:0]   push_count,
  output logic         push_class,

  // layout and weight writes
  output logic         layout_valid,
  output logic [4:0]   layout_stream,
  output logic [5:0]   layout_slot,
  output logic [20:0]  layout_entry,
  output logic         weight_valid,
  output logic [4:0]   weight_stream,
  output logic [7:0]   weight_value,

  // tags and malformed reads to release
  output logic         tag_valid,
  output logic [8:0]   tag_id,
  output logic [15:0]  tag_cid,
  output logic         tag_class,
  output logic         malformed_valid,
  output logic [31:0]  malformed_data,
  input  logic         malformed_ready,
  input  logic         released_valid,
  input  logic [4:0]   released_stream
);

  // Packet fields kept: kind, stream, read fields and the layout entry
  localparam int PACKET_WIDTH = 2 + 5 + 38 + 7 + 1 + 21;

  logic [PACKET_WIDTH-1:0] incoming;
  logic [PACKET_WIDTH-1:0] head;
  logic                    head_valid;
  logic                    take;
  logic                    consume;
  logic                    tag_given;

  logic [1:0]  kind;
  logic [4:0]  stream;
  logic [15:0] cid;
  logic [15:0] page;
  logic [5:0]  first;
  logic [6:0]  count;
  logic        read_class;
  logic [20:0] entry;
  logic [3:0]  sequence_number;
  logic [7:0]  range_end;
  logic        malformed;
  logic        blocked;

  logic [1:0]  incoming_kind;
  logic [4:0]  incoming_stream;
  logic [7:0]  incoming_end;
  logic        incoming_malformed;
  logic        incoming_blocked;
  logic        head_blocked_next;
  logic        ready_next;
  logic        malformed_armed;
  logic        malformed_armed_next;
  // Packed, so that synthesis keeps them as registers rather than memories with copied read addresses
  logic [31:0][3:0] given;
  logic [31:0][4:0] unreleased;
  logic [31:0] full;
  logic [31:0] rising;
  logic        incoming_full;
  logic        head_full;
  logic        head_full_now;
  logic        pushed_next;

  assign incoming = {cmd_data[CMD_ENTRY_LSB +: 21],
                     cmd_data[CMD_CLASS_BIT],
                     cmd_data[CMD_COUNT_LSB +: 7],
                     cmd_data[CMD_FIRST_LSB +: 6],
                     cmd_data[CMD_PAGE_LSB +: 16],
                     cmd_data[CMD_CID_LSB +: 16],
                     cmd_data[CMD_STREAM_LSB +: 5],
                     cmd_data[CMD_KIND_LSB +: 2]};

  assign {entry, read_class, count, first, page, cid, stream, kind} = head;

  // Decode the packet in the intake register
  assign range_end = 8'(first) + 8'(count);
  assign malformed = count == 7'd0 || range_end > 8'd64;

  // Hold a read while the pool is full or its stream has 16 unreleased, a malformed one also
  // while the malformed register is taken, and a layout write while its stream is busy
  always_comb begin
    case (kind)
      KIND_READ: blocked = pool_full || head_full_now || malformed && malformed_armed;
      KIND_LAYOUT: blocked = stream_busy[stream] || !writer_idle;
      default: blocked = 1'b0;
    endcase
  end

  // Keep whether the held packet's stream is full in a flop, which spares the consume a lookup
  assign head_full_now = head_full && !(released_valid && released_stream == stream);

  assign take = cmd_valid && cmd_ready;
  assign consume = head_valid && !blocked;
  assign tag_given = consume && kind == KIND_READ;
  assign sequence_number = given[stream];

  // Count the tags given and not yet released per stream. A release of this cycle frees its
  // stream at once, so that the held read goes on in the same cycle.
  for (genvar index = 0; index < 32; index++) begin : g_stream
    logic given_here;
    logic released;

    assign given_here = tag_given && stream == 5'(index);
    assign released = released_valid && released_stream == 5'(index);
    assign full[index] = unreleased[index] == 5'd16 && !released;

    // Flag a stream that is full after this edge if it is given a tag in this cycle
    assign rising[index] = unreleased[index] == 5'd16 && released || unreleased[index] == 5'd15 && !released;

    always_ff @(posedge clk) begin
      if (reset) begin
        given[index] <= 4'd0;
        unreleased[index] <= 5'd0;
      end else begin
        if (given_here) begin
          given[index] <= given[index] + 4'd1;
        end
        unreleased[index] <= unreleased[index] + 5'(given_here) - 5'(released);
      end
    end
  end

  // Judge the packet that the intake register holds next cycle against the state after this
  // edge, so that the ready can come from a flop. A release in the next cycle is not known
  // yet, so a read freed by it leaves the port stalled for one more cycle. The tag given in
  // this cycle arrives late, so it comes in last.
  assign pushed_next = tag_given && !malformed;
  assign incoming_full = full[incoming_stream]
                       || tag_given && stream == incoming_stream && rising[incoming_stream];

  assign incoming_kind = cmd_data[CMD_KIND_LSB +: 2];
  assign incoming_stream = cmd_data[CMD_STREAM_LSB +: 5];
  assign incoming_end = 8'(cmd_data[CMD_FIRST_LSB +: 6]) + 8'(cmd_data[CMD_COUNT_LSB +: 7]);
  assign incoming_malformed = cmd_data[CMD_COUNT_LSB +: 7] == 7'd0 || incoming_end > 8'd64;

  always_comb begin
    case (incoming_kind)
      KIND_READ: incoming_blocked = pool_full_after || incoming_full || pushed_next && pool_full_on_push
                                 || incoming_malformed && malformed_armed_next;
      KIND_LAYOUT: incoming_blocked = stream_busy_after[incoming_stream] || !writer_idle_next
                                   || pushed_next && stream == incoming_stream;
      default: incoming_blocked = 1'b0;
    endcase
  end

  // The held packet took no tag and pushed nothing in this cycle
  always_comb begin
    case (kind)
      KIND_READ: head_blocked_next = pool_full_after || head_full_now || malformed && malformed_armed_next;
      KIND_LAYOUT: head_blocked_next = stream_busy_after[stream] || !writer_idle_next;
      default: head_blocked_next = 1'b0;
    endcase
  end

  always_comb begin
    if (take) begin
      ready_next = !incoming_blocked;
    end else if (head_valid && !consume) begin
      ready_next = !head_blocked_next;
    end else begin
      ready_next = 1'b1;
    end
  end

  // Take one packet into the intake register
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (take || consume) begin
      head_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      head <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_full <= 1'b0;
    end else begin
      head_full <= take ? incoming_full : head_full_now;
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

  // Check that the port never takes a packet onto a held one
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!take || !head_valid || consume);
      assert (!head_valid || head_full_now == full[stream]);
    end
  end

  // Drop the ready from reset stage 3, so that it is low from the edge at which the logic enters reset
  always_ff @(posedge clk) begin
    if (reset || port_clear) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= clear_done && ready_next;
    end
  end

  // Write a well-formed read into the pool
  assign push_valid = tag_given && !malformed;
  assign push_stream = stream;
  assign push_sequence = sequence_number;
  assign push_page = page;
  assign push_first = first;
  assign push_last = 6'(range_end - 8'd1);
  assign push_count = count;
  assign push_class = read_class;

  // Pass layout and weight writes on
  assign layout_valid = consume && kind == KIND_LAYOUT;
  assign layout_stream = stream;
  assign layout_slot = first;
  assign layout_entry = entry;

  // Class 1 weights belong to the two-class revision and are dropped here
  assign weight_valid = consume && kind == KIND_WEIGHT && !read_class;
  assign weight_stream = stream;
  assign weight_value = entry[7:0];

  // Announce every tag to release
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= tag_given;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_given) begin
      tag_id <= {stream, sequence_number};
      tag_cid <= cid;
      tag_class <= read_class;
    end
  end

  // Offer a malformed read one cycle after its tag, as release expects.
  // The armed flag covers that cycle too, so a second malformed read waits.
  always_comb begin
    if (tag_given && malformed) begin
      malformed_armed_next = 1'b1;
    end else if (malformed_valid && malformed_ready) begin
      malformed_armed_next = 1'b0;
    end else begin
      malformed_armed_next = malformed_armed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      malformed_armed <= 1'b0;
      malformed_valid <= 1'b0;
    end else begin
      malformed_armed <= malformed_armed_next;
      malformed_valid <= malformed_armed && !(malformed_valid && malformed_ready);
    end
  end

  // Report no slots done and a slot count of 0, so that release takes it as complete
  always_ff @(posedge clk) begin
    if (tag_given && malformed) begin
      malformed_data <= '0;
      malformed_data[CPL_TAG_LSB +: 9] <= {stream, sequence_number};
      malformed_data[CPL_STATUS_LSB +: 2] <= STATUS_MALFORMED;
      malformed_data[CPL_CLASS_BIT] <= read_class;
    end
  end

endmodule
