// Pending pool

module pending_pool (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // reads from intake
  input  logic             push_valid,
  input  logic [4:0]       push_stream,
  input  logic [3:0]       push_sequence,
  input  logic [15:0]      push_page,
  input  logic [5:0]       push_first,
  input  logic [5:0]       push_last,
  input  logic [6:0]       push_count,
  input  logic             push_class,
  output logic             pool_full,
  output logic             pool_full_after,
  output logic             pool_full_on_push,
  output logic [31:0]      stream_busy,
  output logic [31:0]      stream_busy_after,

  // scheduler
  output logic [31:0]      stream_pending,
  output logic [31:0][6:0] stream_charge,
  input  logic             grant_valid,
  input  logic [31:0]      grant_select,
  input  logic [31:0]      held_select,
  input  logic             start_valid,
  input  logic [4:0]       start_stream,
  output logic [4:0]       start_entry,
  output logic [5:0]       start_window,
  output logic [1:0]       start_offset,
  output logic [5:0]       start_last,

  // walker
  input  logic [4:0]       issue_entry,
  output logic [3:0]       issue_sequence,
  output logic [15:0]      issue_page,
  output logic [6:0]       issue_count,
  output logic             issue_class,
  input  logic             park_valid,
  input  logic [4:0]       park_stream,
  input  logic [4:0]       park_entry,
  input  logic [5:0]       park_window,
  input  logic [1:0]       park_offset,
  input  logic             park_resumes,
  input  logic             finish_valid,
  input  logic [4:0]       finish_stream,
  input  logic [4:0]       finish_entry
);

  // Entry fields written once, at intake
  localparam int FIELDS_WIDTH = 4 + 16 + 7 + 1 + 6;

  logic [31:0] free;
  logic        one_free;
  logic [31:0] allocate;
  logic [4:0]  new_entry;
  logic        link_write;
  logic [4:0]  link_entry;

  logic [FIELDS_WIDTH-1:0] fields [32];
  logic [7:0]              position [32];
  logic [4:0]              link [32];
  logic [31:0]             charged;

  // Packed, so that synthesis keeps each counter's reset on its flops. As unpacked arrays they became
  // memories whose reset ABC folded into the data select, which left mapped flops unknown through reset.
  logic [31:0][4:0] tail;
  logic [31:0][4:0] pointer;
  logic [31:0][4:0] stored;
  logic [31:0][4:0] pending;
  logic [31:0][6:0] charge;
  logic [31:0] pending_any;

  logic [4:0] next_entry;
  logic [6:0] next_charge;

  // Take the lowest free entry
  always_comb begin
    allocate = 32'd0;
    new_entry = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (free[index]) begin
        allocate = 32'd1 << index;
        new_entry = 5'(index);
      end
    end
  end

  assign pool_full = free == 32'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
    end else begin
      free <= (free & ~(push_valid ? allocate : 32'd0)) | (finish_valid ? 32'd1 << finish_entry : 32'd0);
    end
  end

  // Tell intake whether the pool is full after this edge, without and with a push in this cycle
  assign one_free = free != 32'd0 && (free & (free - 32'd1)) == 32'd0;
  assign pool_full_after = pool_full && !finish_valid;
  assign pool_full_on_push = one_free && !finish_valid;

  // Link a new read behind the tail of its stream
  assign link_write = push_valid && stored[push_stream] != 5'd0;
  assign link_entry = tail[push_stream];

  for (genvar index = 0; index < 32; index++) begin : g_entry
    logic written;
    logic parked;

    assign written = push_valid && allocate[index];
    assign parked = park_valid && park_entry == 5'(index);

    store_register #(
      .WIDTH(FIELDS_WIDTH)
    ) u_fields (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (written),
      .d      ({push_sequence, push_page, push_count, push_class, push_last}),
      .q      (fields[index])
    );

    // Keep the window and slot at which the walk goes on
    store_register #(
      .WIDTH(8)
    ) u_position (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (written || parked),
      .d      (parked ? {park_window, park_offset} : {push_first, 2'd0}),
      .q      (position[index])
    );

    store_register #(
      .WIDTH(5)
    ) u_link (
      .clk    (clk),
      .scan_en(scan_en),
      .enable (link_write && link_entry == 5'(index)),
      .d      (new_entry),
      .q      (link[index])
    );

    // Mark a read once its slot count has been charged
    always_ff @(posedge clk) begin
      if (reset) begin
        charged[index] <= 1'b0;
      end else if (written) begin
        charged[index] <= 1'b0;
      end else if (start_valid && start_entry == 5'(index)) begin
        charged[index] <= 1'b1;
      end
    end
  end

  // Read the entry that the scheduler starts, and the one behind it
  assign start_entry = pointer[start_stream];
  assign {start_window, start_offset} = position[start_entry];
  assign start_last = fields[start_entry][5:0];
  assign next_entry = link[start_entry];
  assign next_charge = charged[next_entry] ? 7'd0 : fields[next_entry][13:7];

  // Read the fields of the read at the issue stage
  assign {issue_sequence, issue_page, issue_count, issue_class} = fields[issue_entry][FIELDS_WIDTH-1:6];

  // Count each stream's reads: all stored, and those not yet granted
  for (genvar index = 0; index < 32; index++) begin : g_stream
    logic pushed;
    logic granted;
    logic started;
    logic parked;
    logic finished;
    logic refer_new;
    logic kept;
    logic [4:0] pending_next;

    assign pushed = push_valid && push_stream == 5'(index);
    assign granted = grant_valid && grant_select[index];
    assign started = start_valid && start_stream == 5'(index);
    assign parked = park_valid && park_stream == 5'(index);
    assign finished = finish_valid && finish_stream == 5'(index);

    // Point at a new read when every older one has been started
    assign refer_new = pushed && !pending_any[index] && (!held_select[index] || started);

    // A stream that parks without waiting keeps its held or new grant, which then starts the parked
    // read, so that read is not counted again. A stream that waits has that grant dropped.
    assign kept = park_resumes && (held_select[index] && !started || granted);

    always_comb begin
      if (parked) begin
        pending_next = stored[index] + 5'(pushed) - 5'(kept);
      end else if (granted) begin
        pending_next = pending[index] + 5'(pushed) - 5'd1;
      end else begin
        pending_next = pending[index] + 5'(pushed);
      end
    end

    // Keep the nonzero test in a flop of its own, since the scheduler's grant and deficit update start from it
    always_ff @(posedge clk) begin
      if (reset) begin
        stored[index] <= 5'd0;
        pending[index] <= 5'd0;
        pending_any[index] <= 1'b0;
      end else begin
        stored[index] <= stored[index] + 5'(pushed) - 5'(finished);
        pending[index] <= pending_next;
        pending_any[index] <= pending_next != 5'd0;
      end
    end

    // A parked read is the oldest of its stream and was charged already
    always_ff @(posedge clk) begin
      if (reset) begin
        tail[index] <= 5'd0;
        pointer[index] <= 5'd0;
        charge[index] <= 7'd0;
      end else begin
        if (pushed) begin
          tail[index] <= new_entry;
        end
        if (parked) begin
          pointer[index] <= park_entry;
          charge[index] <= 7'd0;
        end else if (refer_new) begin
          pointer[index] <= new_entry;
          charge[index] <= push_count;
        end else if (started) begin
          pointer[index] <= next_entry;
          charge[index] <= next_charge;
        end
      end
    end

    assign stream_busy[index] = stored[index] != 5'd0;
    assign stream_busy_after[index] = stored[index] != 5'd0 && !(stored[index] == 5'd1 && finished);
    assign stream_pending[index] = pending_any[index];
    assign stream_charge[index] = charge[index];
  end

endmodule
