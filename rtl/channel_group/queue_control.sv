// Die queue control

module queue_control
  import planner_pkg::*;
#(
  localparam int READ_BITS = RD_CLASS_BIT + 1 - (RD_MASK_LSB - RD_DIE_LSB)
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        request_valid,
  input  logic [2:0]                  request_die,
  input  logic [READ_BITS-1:0]        request_read,
  input  logic                        candidate_valid,
  input  logic [2:0]                  candidate_die,
  input  logic [READ_BITS-1:0]        candidate_read,
  input  logic                        buffer_empty,
  input  logic                        buffer_full,
  input  logic [DIES_PER_CHANNEL-1:0] room,
  input  logic [DIES_PER_CHANNEL-1:0] lookahead_empty,
  input  logic [DIES_PER_CHANNEL-1:0] busy,
  output logic                        taken,
  output logic [DIES_PER_CHANNEL-1:0] reserve,
  output logic                        direct,
  output logic                        insert_valid,
  output logic [2:0]                  insert_die,
  output logic [READ_BITS-1:0]        insert_read
);

  // Head and tail carry a wrap bit, so a queue of all 32 reads is not empty
  logic [DIES_PER_CHANNEL-1:0][5:0] head_index;
  logic [DIES_PER_CHANNEL-1:0][5:0] tail_index;
  logic [DIES_PER_CHANNEL-1:0]      queue_empty;

  for (genvar die = 0; die < DIES_PER_CHANNEL; die++) begin : g_empty
    assign queue_empty[die] = head_index[die] == tail_index[die];
  end

  // Send a new request past an empty queue. To an idle die it goes straight into
  // the lookahead. To a busy die it goes through the insert register, so that the
  // merge compare starts from flops.
  logic bypass_open;
  logic late;
  logic bypass;
  logic read_valid;
  logic write_request;
  logic write_grant;

  assign bypass_open = request_valid & buffer_empty & queue_empty[request_die] & room[request_die];
  assign direct = bypass_open & ~busy[request_die] & ~insert_valid;
  assign late = bypass_open & busy[request_die] & ~read_valid;
  assign bypass = direct | late;
  assign write_request = candidate_valid & ~bypass;

  // Port priority: a full request buffer, then a refill of an empty lookahead, then a write, then any refill
  logic [DIES_PER_CHANNEL-1:0] refill_ready;
  logic [DIES_PER_CHANNEL-1:0] refill_urgent;
  logic [DIES_PER_CHANNEL-1:0] refill_pick;
  logic                        refill_go;
  logic [2:0]                  refill_index;

  assign refill_ready = ~queue_empty & room;
  assign refill_urgent = refill_ready & lookahead_empty;
  assign write_grant = write_request & (buffer_full | ~|refill_urgent);
  assign refill_go = |refill_ready & ~write_grant;
  assign taken = bypass | write_grant;

  round_robin #(.WIDTH(DIES_PER_CHANNEL)) u_refill (
    .clk    (clk),
    .reset  (reset),
    .request(|refill_urgent ? refill_urgent : refill_ready),
    .advance(refill_go),
    .grant  (refill_pick)
  );

  // Reserve a lookahead entry for each refill and each late bypass
  logic [DIES_PER_CHANNEL-1:0] late_die;

  for (genvar die = 0; die < DIES_PER_CHANNEL; die++) begin : g_late
    assign late_die[die] = late && request_die == 3'(die);
  end

  assign reserve = (refill_go ? refill_pick : '0) | late_die;

  always_comb begin
    refill_index = '0;
    for (int die = 0; die < DIES_PER_CHANNEL; die++) begin
      refill_index = refill_index | (refill_pick[die] ? 3'(die) : 3'd0);
    end
  end

  // Register the macro command, so that its pins are driven from flops
  logic                 command_valid;
  logic                 command_write;
  logic [7:0]           command_address;
  logic [READ_BITS-1:0] command_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= write_grant | refill_go;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= write_grant;
    if (write_grant) begin
      command_address <= {candidate_die, tail_index[candidate_die][4:0]};
    end else begin
      command_address <= {refill_index, head_index[refill_index][4:0]};
    end
  end

  data_register #(.WIDTH(READ_BITS)) u_command_read (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .enable (write_grant),
    .d      (candidate_read),
    .q      (command_read)
  );

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head_index <= '0;
      tail_index <= '0;
    end else begin
      if (write_grant) begin
        tail_index[candidate_die] <= tail_index[candidate_die] + 6'd1;
      end
      if (refill_go) begin
        head_index[refill_index] <= head_index[refill_index] + 6'd1;
      end
    end
  end

  // Queue memory. Its upper bits are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_256x64 u_queue (
    .clk       (clk),
    .enable    (command_valid),
    .write     (command_write),
    .address   (command_address),
    .write_data({{(64 - READ_BITS){1'b0}}, command_read}),
    .read_data (read_data)
  );

  // Insert register: the read word in the cycle after the read, else a late bypass
  logic [2:0] read_die;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      insert_valid <= 1'b0;
    end else begin
      read_valid <= command_valid & ~command_write;
      insert_valid <= read_valid | late;
    end
  end

  always_ff @(posedge clk) begin
    read_die <= command_address[7:5];
    insert_die <= read_valid ? read_die : request_die;
  end

  data_register #(.WIDTH(READ_BITS)) u_insert_read (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .enable (read_valid | late),
    .d      (read_valid ? read_data[READ_BITS-1:0] : request_read),
    .q      (insert_read)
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

  // Credits keep every die queue within 32 reads
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && write_grant) begin
      assert (tail_index[candidate_die] != (head_index[candidate_die] ^ 6'd32));
    end
  end

endmodule
