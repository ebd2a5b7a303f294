// Command intake

module command_intake
  import planner_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         port_clear,
  input  logic         scan_en,

  // command port
  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_ready,

  // state that can hold a packet
  input  logic         clear_done,
  input  logic         pool_full,
  input  logic [31:0]  stream_busy,
  input  logic         writer_idle,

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

  // Packet fields kept: kind, stream, read fields, the layout entry and the tag sequence
  localparam int PACKET_WIDTH = 2 + 5 + 38 + 7 + 1 + 21 + 4;

  logic [PACKET_WIDTH-1:0] incoming;
  logic [PACKET_WIDTH-1:0] head;
  logic [PACKET_WIDTH-1:0] skid;
  logic                    head_valid;
  logic                    skid_valid;
  logic                    skid_valid_next;
  logic                    take;
  logic                    consume;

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
  logic        is_read;
  logic        is_layout;
  logic        is_weight;
  logic        read_open;
  logic        layout_open;

  logic [4:0]  incoming_stream;
  logic        incoming_read;
  logic        held;
  logic        ready_next;
  logic [3:0]  given [32];
  logic [4:0]  unreleased [32];
  logic [31:0] full;
  logic [31:0] nearly_full;
  logic        malformed_armed;

  assign incoming_stream = cmd_data[CMD_STREAM_LSB +: 5];
  assign incoming_read = cmd_data[CMD_KIND_LSB +: 2] == KIND_READ;

  // Keep the fields that any kind uses, and give a read its tag as the port takes it
  assign incoming = {given[incoming_stream],
                     cmd_data[CMD_ENTRY_LSB +: 21],
                     cmd_data[CMD_CLASS_BIT],
                     cmd_data[CMD_COUNT_LSB +: 7],
                     cmd_data[CMD_FIRST_LSB +: 6],
                     cmd_data[CMD_PAGE_LSB +: 16],
                     cmd_data[CMD_CID_LSB +: 16],
                     cmd_data[CMD_STREAM_LSB +: 5],
                     cmd_data[CMD_KIND_LSB +: 2]};

  assign {sequence_number, entry, read_class, count, first, page, cid, stream, kind} = head;

  // Decode the packet at the head
  assign is_read = kind == KIND_READ;
  assign is_layout = kind == KIND_LAYOUT;
  assign is_weight = kind == KIND_WEIGHT;
  assign range_end = 8'(first) + 8'(count);
  assign malformed = count == 7'd0 || range_end > 8'd64;

  // Hold a read while the pool or the malformed register is full
  assign read_open = malformed ? !malformed_armed : !pool_full;

  // Hold a layout write while a read of its stream is in flight
  assign layout_open = !stream_busy[stream] && writer_idle;

  always_comb begin
    if (is_read) begin
      consume = head_valid && read_open;
    end else if (is_layout) begin
      consume = head_valid && layout_open;
    end else begin
      consume = head_valid;
    end
  end

  // Move packets through the head and skid registers
  assign take = cmd_valid && cmd_ready;
  assign skid_valid_next = !consume && (skid_valid || (take && head_valid));

  // Count unreleased reads per stream from the port on, and flag the streams that are full,
  // or will be once a read of theirs is taken, after this cycle's release
  for (genvar index = 0; index < 32; index++) begin : g_stream
    logic taken;
    logic released;

    assign taken = take && incoming_read && incoming_stream == 5'(index);
    assign released = released_valid && released_stream == 5'(index);
    assign full[index] = unreleased[index] == 5'd16 && !released;
    assign nearly_full[index] = unreleased[index] == 5'd15 && !released;

    always_ff @(posedge clk) begin
      if (reset) begin
        given[index] <= 4'd0;
        unreleased[index] <= 5'd0;
      end else begin
        if (taken) begin
          given[index] <= given[index] + 4'd1;
        end
        unreleased[index] <= unreleased[index] + 5'(taken) - 5'(released);
      end
    end
  end

  // Keep a read of a full stream out of the port. The ready comes from a flop, so it can only
  // judge a packet already on the port: one that waits is judged exactly, and while any stream
  // is full, a new packet waits one cycle to be seen.
  assign held = cmd_valid && !take;

  always_comb begin
    if (held) begin
      ready_next = !(incoming_read && full[incoming_stream]);
    end else begin
      ready_next = full == 32'd0 && !(take && incoming_read && nearly_full[incoming_stream]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!head_valid || consume) begin
        head_valid <= skid_valid || take;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Drop the ready from reset stage 3, so that it is low from the edge at which the logic enters reset
  always_ff @(posedge clk) begin
    if (reset || port_clear) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= clear_done && !skid_valid_next && ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || consume) begin
      head <= skid_valid ? skid : incoming;
    end
  end

  store_register #(
    .WIDTH(PACKET_WIDTH)
  ) u_skid (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (take && head_valid && !consume),
    .d      (incoming),
    .q      (skid)
  );

  // Write a well-formed read into the pool
  assign push_valid = consume && is_read && !malformed;
  assign push_stream = stream;
  assign push_sequence = sequence_number;
  assign push_page = page;
  assign push_first = first;
  assign push_last = 6'(range_end - 8'd1);
  assign push_count = count;
  assign push_class = read_class;

  // Pass layout and weight writes on
  assign layout_valid = consume && is_layout;
  assign layout_stream = stream;
  assign layout_slot = first;
  assign layout_entry = entry;

  // Class 1 weights belong to the two-class revision and are dropped here
  assign weight_valid = consume && is_weight && !read_class;
  assign weight_stream = stream;
  assign weight_value = entry[7:0];

  // Announce every tag to release
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= 1'b0;
    end else begin
      tag_valid <= consume && is_read;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && is_read) begin
      tag_id <= {stream, sequence_number};
      tag_cid <= cid;
      tag_class <= read_class;
    end
  end

  // Offer a malformed read one cycle after its tag, as release expects.
  // The armed flag covers that cycle too, so a second malformed read waits.
  always_ff @(posedge clk) begin
    if (reset) begin
      malformed_armed <= 1'b0;
      malformed_valid <= 1'b0;
    end else begin
      if (consume && is_read && malformed) begin
        malformed_armed <= 1'b1;
      end else if (malformed_valid && malformed_ready) begin
        malformed_armed <= 1'b0;
      end
      malformed_valid <= malformed_armed && !(malformed_valid && malformed_ready);
    end
  end

  // Report no slots done and a slot count of 0, so that release takes it as complete
  always_ff @(posedge clk) begin
    if (consume && is_read && malformed) begin
      malformed_data <= '0;
      malformed_data[CPL_TAG_LSB +: 9] <= {stream, sequence_number};
      malformed_data[CPL_STATUS_LSB +: 2] <= STATUS_MALFORMED;
      malformed_data[CPL_CLASS_BIT] <= read_class;
    end
  end

endmodule
