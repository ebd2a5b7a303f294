// Channel read planner

module channel_planner
  import planner_pkg::*;
#(
  parameter logic CHANNEL = 1'b0,
  parameter int LOOKAHEAD_DEPTH = 4,
  localparam int READ_BITS = RD_CLASS_BIT + 1 - (RD_MASK_LSB - RD_DIE_LSB),
  localparam int CPL_BITS = CPL_CLASS_BIT + 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 port_clear,
  input  logic                 request_valid,
  input  logic [2:0]           request_die,
  input  logic [READ_BITS-1:0] request_read,
  output logic                 rd_valid,
  output logic [63:0]          rd_data,
  input  logic                 rd_ready,
  input  logic                 cpl_valid,
  input  logic [CPL_BITS-1:0]  cpl_data,
  output logic                 cpl_ready,
  output logic                 credit_valid,
  output logic [5:0]           credit_data,
  output logic                 completion_valid,
  output logic [CPL_BITS-1:0]  completion_word,
  input  logic                 completion_pop
);

  // Request buffer
  logic                 candidate_valid;
  logic [2:0]           candidate_die;
  logic [READ_BITS-1:0] candidate_read;
  logic                 buffer_empty;
  logic                 buffer_full;
  logic                 taken;

  request_buffer #(.WIDTH(READ_BITS + 3)) u_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (request_valid),
    .in_request     ({request_die, request_read}),
    .taken          (taken),
    .candidate_valid(candidate_valid),
    .candidate      ({candidate_die, candidate_read}),
    .empty          (buffer_empty),
    .full           (buffer_full)
  );

  // Die queues
  logic [DIES_PER_CHANNEL-1:0] room;
  logic [DIES_PER_CHANNEL-1:0] lookahead_empty;
  logic [DIES_PER_CHANNEL-1:0] busy;
  logic [DIES_PER_CHANNEL-1:0] reserve;
  logic                        direct;
  logic                        insert_valid;
  logic [2:0]                  insert_die;
  logic [READ_BITS-1:0]        insert_read;

  queue_control u_queue (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .request_valid  (request_valid),
    .request_die    (request_die),
    .request_read   (request_read),
    .candidate_valid(candidate_valid),
    .candidate_die  (candidate_die),
    .candidate_read (candidate_read),
    .buffer_empty   (buffer_empty),
    .buffer_full    (buffer_full),
    .room           (room),
    .lookahead_empty(lookahead_empty),
    .busy           (busy),
    .taken          (taken),
    .reserve        (reserve),
    .direct         (direct),
    .insert_valid   (insert_valid),
    .insert_die     (insert_die),
    .insert_read    (insert_read)
  );

  // Lookahead input: the insert register, else a request straight from the port register
  logic [READ_BITS-1:0] lookahead_read;

  assign lookahead_read = insert_valid ? insert_read : request_read;

  // Lookaheads
  logic [DIES_PER_CHANNEL-1:0]                 insert;
  logic [DIES_PER_CHANNEL-1:0]                 ready;
  logic [DIES_PER_CHANNEL-1:0]                 grant;
  logic [DIES_PER_CHANNEL-1:0][READ_BITS-1:0]  head_read;
  logic [DIES_PER_CHANNEL-1:0][1:0]            head_count;
  logic [DIES_PER_CHANNEL-1:0][8:0]            head_tag;

  for (genvar die = 0; die < DIES_PER_CHANNEL; die++) begin : g_die
    lookahead #(.DEPTH(LOOKAHEAD_DEPTH)) u_lookahead (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .insert         (insert[die]),
      .insert_reserved(insert_valid),
      .insert_read    (lookahead_read),
      .compare_read   (insert_read[RD_COUNT_LSB-(RD_MASK_LSB-RD_DIE_LSB)-1:0]),
      .reserve        (reserve[die]),
      .busy           (busy[die]),
      .pick           (grant[die]),
      .ready          (ready[die]),
      .room           (room[die]),
      .empty          (lookahead_empty[die]),
      .head_read      (head_read[die]),
      .head_count     (head_count[die])
    );

    assign insert[die] = (insert_valid && insert_die == 3'(die)) || (direct && request_die == 3'(die));
    assign head_tag[die] = head_read[die][RD_TAG_LSB +: 9];
  end

  // Die arbiter
  logic       space;
  logic       sent;
  logic [2:0] sent_die;
  logic       check_valid;
  logic [2:0] check_die;
  logic [8:0] check_tag;
  logic       match;

  die_arbiter u_arbiter (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .ready      (ready),
    .insert     (insert),
    .space      (space),
    .head_tag   (head_tag),
    .sent       (sent),
    .sent_die   (sent_die),
    .check_valid(check_valid),
    .check_die  (check_die),
    .check_tag  (check_tag),
    .grant      (grant),
    .busy       (busy),
    .match      (match)
  );

  // Select the picked die's head
  logic                 pick;
  logic [2:0]           pick_die;
  logic [READ_BITS-1:0] pick_read;
  logic [1:0]           pick_count;

  always_comb begin
    pick_die = '0;
    pick_read = '0;
    pick_count = '0;
    for (int die = 0; die < DIES_PER_CHANNEL; die++) begin
      pick_die = pick_die | (grant[die] ? 3'(die) : 3'd0);
      pick_read = pick_read | ({READ_BITS{grant[die]}} & head_read[die]);
      pick_count = pick_count | ({2{grant[die]}} & head_count[die]);
    end
  end

  assign pick = |grant;

  // Output stage and credit return
  read_output #(.CHANNEL(CHANNEL)) u_output (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .port_clear  (port_clear),
    .pick        (pick),
    .pick_die    (pick_die),
    .pick_read   (pick_read),
    .pick_count  (pick_count),
    .space       (space),
    .sent        (sent),
    .sent_die    (sent_die),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data),
    .rd_ready    (rd_ready),
    .credit_valid(credit_valid),
    .credit_data (credit_data)
  );

  // Completions
  completion_queue u_completion (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .port_clear (port_clear),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready),
    .check_valid(check_valid),
    .check_die  (check_die),
    .check_tag  (check_tag),
    .match      (match),
    .pop        (completion_pop),
    .head_valid (completion_valid),
    .head_word  (completion_word)
  );

endmodule
