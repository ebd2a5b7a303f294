// Die read output stage

module read_output
  import planner_pkg::*;
#(
  parameter logic CHANNEL = 1'b0,
  localparam int READ_BITS = RD_CLASS_BIT + 1 - (RD_MASK_LSB - RD_DIE_LSB)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 port_clear,
  input  logic                 pick,
  input  logic [2:0]           pick_die,
  input  logic [READ_BITS-1:0] pick_read,
  input  logic [1:0]           pick_count,
  output logic                 space,
  output logic                 sent,
  output logic [2:0]           sent_die,
  output logic                 rd_valid,
  output logic [63:0]          rd_data,
  input  logic                 rd_ready,
  output logic                 credit_valid,
  output logic [5:0]           credit_data
);

  localparam int WORD_BITS = READ_BITS + 3;

  // Issue register, loaded by the arbiter's pick
  logic                 issue_valid;
  logic                 issue_new;
  logic [2:0]           issue_die;
  logic [READ_BITS-1:0] issue_read;
  logic [1:0]           issue_count;
  logic                 advance;

  logic                 first_valid;
  logic                 second_valid;
  logic [WORD_BITS-1:0] first_word;
  logic [WORD_BITS-1:0] second_word;

  // Let the arbiter pick only against registered space
  assign advance = issue_valid & ~second_valid;
  assign space = ~issue_valid | ~second_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_new <= 1'b0;
    end else begin
      issue_valid <= pick | (issue_valid & ~advance);
      issue_new <= pick;
    end
  end

  data_register #(.WIDTH(READ_BITS + 5)) u_issue (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .enable (pick),
    .d      ({pick_count, pick_die, pick_read}),
    .q      ({issue_count, issue_die, issue_read})
  );

  // Two-entry output stage
  logic pop;

  assign pop = first_valid & rd_ready;

  always_ff @(posedge clk) begin
    if (port_clear) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= second_valid | advance | (first_valid & ~pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else if (second_valid) begin
      second_valid <= ~pop;
    end else begin
      second_valid <= first_valid & ~pop & advance;
    end
  end

  // Load the first entry through clock gates, so that the late ready drives
  // a few gate enables and no data multiplexers.
  data_register #(.WIDTH(WORD_BITS), .CLEAR(1'b1)) u_first (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .enable (first_valid ? pop : advance),
    .d      (second_valid ? second_word : {issue_die, issue_read}),
    .q      (first_word)
  );

  // Load the second entry on every advance, even when the first one pops, so that the late ready
  // drives no enable here either. The word is read only while second_valid is set, and that flag
  // rises only in a cycle that loads it.
  always_ff @(posedge clk) begin
    if (advance) begin
      second_word <= {issue_die, issue_read};
    end
  end

  assign rd_valid = first_valid;
  assign rd_data = {{(63 - RD_CLASS_BIT){1'b0}},
                    first_word[READ_BITS-1:RD_DIE_LSB],
                    CHANNEL,
                    first_word[WORD_BITS-1:READ_BITS],
                    first_word[RD_DIE_LSB-1:0]};

  assign sent = pop;
  assign sent_die = first_word[WORD_BITS-1:READ_BITS];

  // Return the credits of a read once it has left the lookahead
  always_ff @(posedge clk) begin
    if (port_clear) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= issue_new;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_data <= '0;
    end else if (issue_new) begin
      credit_data[CRD_DIE_LSB +: 3] <= issue_die;
      credit_data[CRD_COUNT_LSB +: 3] <= {1'b0, issue_count} + 3'd1;
    end
  end

endmodule
