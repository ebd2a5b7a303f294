// Channel group partition

module channel_group
  import planner_pkg::*;
#(
  parameter int LOOKAHEAD_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  input  logic        req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  crd_valid,
  output logic [11:0] crd_data,
  output logic        rsp_valid,
  output logic [31:0] rsp_data,
  input  logic        rsp_ready,

  output logic        ch0_rd_valid,
  output logic [63:0] ch0_rd_data,
  input  logic        ch0_rd_ready,
  input  logic        ch0_cpl_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ch0_cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ch0_cpl_ready,

  output logic        ch1_rd_valid,
  output logic [63:0] ch1_rd_data,
  input  logic        ch1_rd_ready,
  input  logic        ch1_cpl_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ch1_cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ch1_cpl_ready
);

  localparam int READ_BITS = RD_CLASS_BIT + 1 - (RD_MASK_LSB - RD_DIE_LSB);
  localparam int CPL_BITS = CPL_CLASS_BIT + 1;

  assign scan_out = '0;

  // Register the reset once
  logic reset_n;
  logic reset;
  logic port_clear;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = ~reset_n;

  // Clear the port valids and readies from the reset pin itself, one edge ahead of
  // the logic. They are then low for exactly the reset window, and the completion
  // ports are ready in the first cycle after it.
  assign port_clear = ~rst_n;

  // Register the request
  logic                   request_valid;
  logic [RD_CLASS_BIT:0]  request_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_word <= req_data[RD_CLASS_BIT:0];
  end

  // Split the die field: its top bit selects the channel
  localparam int CHANNEL_BIT = RD_MASK_LSB - 1;

  logic [READ_BITS-1:0] request_read;
  logic [2:0]           request_die;

  assign request_read = {request_word[RD_CLASS_BIT:RD_MASK_LSB], request_word[RD_DIE_LSB-1:0]};
  assign request_die = request_word[RD_DIE_LSB +: 3];

  // Channels
  logic [1:0]                completion_valid;
  logic [1:0][CPL_BITS-1:0]  completion_word;
  logic [1:0]                completion_pop;

  channel_planner #(.CHANNEL(1'b0), .LOOKAHEAD_DEPTH(LOOKAHEAD_DEPTH)) u_channel0 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .port_clear      (port_clear),
    .request_valid   (request_valid & ~request_word[CHANNEL_BIT]),
    .request_die     (request_die),
    .request_read    (request_read),
    .rd_valid        (ch0_rd_valid),
    .rd_data         (ch0_rd_data),
    .rd_ready        (ch0_rd_ready),
    .cpl_valid       (ch0_cpl_valid),
    .cpl_data        (ch0_cpl_data[CPL_BITS-1:0]),
    .cpl_ready       (ch0_cpl_ready),
    .credit_valid    (crd_valid[0]),
    .credit_data     (crd_data[0 +: CRD_WIDTH]),
    .completion_valid(completion_valid[0]),
    .completion_word (completion_word[0]),
    .completion_pop  (completion_pop[0])
  );

  channel_planner #(.CHANNEL(1'b1), .LOOKAHEAD_DEPTH(LOOKAHEAD_DEPTH)) u_channel1 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .port_clear      (port_clear),
    .request_valid   (request_valid & request_word[CHANNEL_BIT]),
    .request_die     (request_die),
    .request_read    (request_read),
    .rd_valid        (ch1_rd_valid),
    .rd_data         (ch1_rd_data),
    .rd_ready        (ch1_rd_ready),
    .cpl_valid       (ch1_cpl_valid),
    .cpl_data        (ch1_cpl_data[CPL_BITS-1:0]),
    .cpl_ready       (ch1_cpl_ready),
    .credit_valid    (crd_valid[1]),
    .credit_data     (crd_data[CRD_WIDTH +: CRD_WIDTH]),
    .completion_valid(completion_valid[1]),
    .completion_word (completion_word[1]),
    .completion_pop  (completion_pop[1])
  );

  // Completions to the top
  completion_return u_return (
    .clk       (clk),
    .reset     (reset),
    .port_clear(port_clear),
    .head_valid(completion_valid),
    .head_word (completion_word),
    .pop       (completion_pop),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .rsp_ready (rsp_ready)
  );

endmodule
