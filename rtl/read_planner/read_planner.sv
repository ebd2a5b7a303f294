// Read planner top level

module read_planner (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 19 to 16 belong to the top's own chains, which scan insertion adds
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,

  // host command and release
  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_ready,
  output logic         rel_valid,
  output logic [47:0]  rel_data,
  input  logic         rel_ready,

  // channel 0
  output logic         ch0_rd_valid,
  output logic [63:0]  ch0_rd_data,
  input  logic         ch0_rd_ready,
  input  logic         ch0_cpl_valid,
  input  logic [31:0]  ch0_cpl_data,
  output logic         ch0_cpl_ready,

  // channel 1
  output logic         ch1_rd_valid,
  output logic [63:0]  ch1_rd_data,
  input  logic         ch1_rd_ready,
  input  logic         ch1_cpl_valid,
  input  logic [31:0]  ch1_cpl_data,
  output logic         ch1_cpl_ready,

  // channel 2
  output logic         ch2_rd_valid,
  output logic [63:0]  ch2_rd_data,
  input  logic         ch2_rd_ready,
  input  logic         ch2_cpl_valid,
  input  logic [31:0]  ch2_cpl_data,
  output logic         ch2_cpl_ready,

  // channel 3
  output logic         ch3_rd_valid,
  output logic [63:0]  ch3_rd_data,
  input  logic         ch3_rd_ready,
  input  logic         ch3_cpl_valid,
  input  logic [31:0]  ch3_cpl_data,
  output logic         ch3_cpl_ready,

  // channel 4
  output logic         ch4_rd_valid,
  output logic [63:0]  ch4_rd_data,
  input  logic         ch4_rd_ready,
  input  logic         ch4_cpl_valid,
  input  logic [31:0]  ch4_cpl_data,
  output logic         ch4_cpl_ready,

  // channel 5
  output logic         ch5_rd_valid,
  output logic [63:0]  ch5_rd_data,
  input  logic         ch5_rd_ready,
  input  logic         ch5_cpl_valid,
  input  logic [31:0]  ch5_cpl_data,
  output logic         ch5_cpl_ready,

  // channel 6
  output logic         ch6_rd_valid,
  output logic [63:0]  ch6_rd_data,
  input  logic         ch6_rd_ready,
  input  logic         ch6_cpl_valid,
  input  logic [31:0]  ch6_cpl_data,
  output logic         ch6_cpl_ready,

  // channel 7
  output logic         ch7_rd_valid,
  output logic [63:0]  ch7_rd_data,
  input  logic         ch7_rd_ready,
  input  logic         ch7_cpl_valid,
  input  logic [31:0]  ch7_cpl_data,
  output logic         ch7_cpl_ready
);

  logic reset_sync_n;
  logic reset_stage3_n;
  logic reset_stage4_n;
  logic reset;

  // intake
  logic        clear_done;
  logic        pool_full;
  logic        pool_full_after;
  logic        pool_full_on_push;
  logic [31:0] stream_busy;
  logic [31:0] stream_busy_after;
  logic        writer_idle;
  logic        writer_idle_next;
  logic        push_valid;
  logic [4:0]  push_stream;
  logic [3:0]  push_sequence;
  logic [15:0] push_page;
  logic [5:0]  push_first;
  logic [5:0]  push_last;
  logic [6:0]  push_count;
  logic        push_class;
  logic        layout_valid;
  logic [4:0]  layout_stream;
  logic [5:0]  layout_slot;
  logic [20:0] layout_entry;
  logic        weight_valid;
  logic [4:0]  weight_stream;
  logic [7:0]  weight_value;
  logic        tag_valid;
  logic [8:0]  tag_id;
  logic [15:0] tag_cid;
  logic        tag_class;
  logic        malformed_valid;
  logic [31:0] malformed_data;
  logic        malformed_ready;
  logic        released_valid;
  logic        release_valid;
  logic [4:0]  released_stream;

  // scheduler and pool
  logic [31:0]      stream_pending;
  logic [31:0][6:0] stream_charge;
  logic             grant_valid;
  logic [31:0]      grant_select;
  logic [31:0]      held_select;
  logic             start_valid;
  logic [4:0]       start_stream;
  logic             start_ready;
  logic [4:0]       start_entry;
  logic [5:0]       start_window;
  logic [1:0]       start_offset;
  logic [5:0]       start_last;

  // walker
  logic             fetch_allowed;
  logic             fetch_valid;
  logic [3:0][7:0]  fetch_address;
  logic [3:0][63:0] fetch_data;
  logic [4:0]       issue_entry;
  logic [3:0]       issue_sequence;
  logic [15:0]      issue_page;
  logic [6:0]       issue_count;
  logic             issue_class;
  logic [63:0]      credit_ready;
  logic             take_valid;
  logic [5:0]       take_die;
  logic [3:0]       request_load;
  logic [52:0]      request_word;
  logic             local_valid;
  logic [31:0]      local_data;
  logic             local_ready;
  logic             park_valid;
  logic [4:0]       park_stream;
  logic [4:0]       park_entry;
  logic [5:0]       park_window;
  logic [1:0]       park_offset;
  logic [5:0]       park_die;
  logic             park_resumes;
  logic             finish_valid;
  logic [4:0]       finish_stream;
  logic [4:0]       finish_entry;

  // partition boundary
  logic [3:0]        req_valid;
  logic [3:0][63:0]  req_data;
  logic [3:0][1:0]   crd_valid;
  logic [3:0][11:0]  crd_data;
  logic [3:0][1:0]   credit_valid;
  logic [3:0][11:0]  credit_data;
  logic [7:0]        return_valid;
  logic [7:0][2:0]   return_die;
  logic [7:0][2:0]   return_count;
  logic [3:0]        rsp_valid;
  logic [3:0][31:0]  rsp_data;
  logic [3:0]        rsp_ready;
  logic [7:0][63:0]  channel_rd_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // The partitions' chains reach the top's pins only at scan insertion
  logic [3:0][3:0]   group_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Synchronize the reset pin
  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .reset_sync_n(reset_sync_n)
  );

  // Stage 3 resets the partitions, which register it once more, so stage 4 lines up with them
  always_ff @(posedge clk) begin
    reset_stage3_n <= reset_sync_n;
    reset_stage4_n <= reset_stage3_n;
  end

  assign reset = !reset_stage4_n;

  // Take commands
  command_intake u_intake (
    .clk              (clk),
    .reset            (reset),
    .port_clear       (!reset_stage3_n),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .clear_done       (clear_done),
    .pool_full        (pool_full),
    .pool_full_after  (pool_full_after),
    .pool_full_on_push(pool_full_on_push),
    .stream_busy      (stream_busy),
    .stream_busy_after(stream_busy_after),
    .writer_idle      (writer_idle),
    .writer_idle_next (writer_idle_next),
    .push_valid       (push_valid),
    .push_stream      (push_stream),
    .push_sequence    (push_sequence),
    .push_page        (push_page),
    .push_first       (push_first),
    .push_last        (push_last),
    .push_count       (push_count),
    .push_class       (push_class),
    .layout_valid     (layout_valid),
    .layout_stream    (layout_stream),
    .layout_slot      (layout_slot),
    .layout_entry     (layout_entry),
    .weight_valid     (weight_valid),
    .weight_stream    (weight_stream),
    .weight_value     (weight_value),
    .tag_valid        (tag_valid),
    .tag_id           (tag_id),
    .tag_cid          (tag_cid),
    .tag_class        (tag_class),
    .malformed_valid  (malformed_valid),
    .malformed_data   (malformed_data),
    .malformed_ready  (malformed_ready),
    .released_valid   (released_valid),
    .released_stream  (released_stream)
  );

  // Hold reads until they are walked
  pending_pool u_pool (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_stream      (push_stream),
    .push_sequence    (push_sequence),
    .push_page        (push_page),
    .push_first       (push_first),
    .push_last        (push_last),
    .push_count       (push_count),
    .push_class       (push_class),
    .pool_full        (pool_full),
    .pool_full_after  (pool_full_after),
    .pool_full_on_push(pool_full_on_push),
    .stream_busy      (stream_busy),
    .stream_busy_after(stream_busy_after),
    .stream_pending   (stream_pending),
    .stream_charge    (stream_charge),
    .grant_valid      (grant_valid),
    .grant_select     (grant_select),
    .held_select      (held_select),
    .start_valid      (start_valid),
    .start_stream     (start_stream),
    .start_entry      (start_entry),
    .start_window     (start_window),
    .start_offset     (start_offset),
    .start_last       (start_last),
    .issue_entry      (issue_entry),
    .issue_sequence   (issue_sequence),
    .issue_page       (issue_page),
    .issue_count      (issue_count),
    .issue_class      (issue_class),
    .park_valid       (park_valid),
    .park_stream      (park_stream),
    .park_entry       (park_entry),
    .park_window      (park_window),
    .park_offset      (park_offset),
    .park_resumes     (park_resumes),
    .finish_valid     (finish_valid),
    .finish_stream    (finish_stream),
    .finish_entry     (finish_entry)
  );

  // Pick the stream walked next
  stream_scheduler u_scheduler (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .stream_pending(stream_pending),
    .stream_charge (stream_charge),
    .push_valid    (push_valid),
    .push_stream   (push_stream),
    .weight_valid  (weight_valid),
    .weight_stream (weight_stream),
    .weight_value  (weight_value),
    .park_valid    (park_valid),
    .park_stream   (park_stream),
    .park_die      (park_die),
    .return_valid  (return_valid),
    .return_die    (return_die),
    .park_resumes  (park_resumes),
    .grant_valid   (grant_valid),
    .grant_select  (grant_select),
    .held_select   (held_select),
    .start_ready   (start_ready),
    .start_valid   (start_valid),
    .start_stream  (start_stream)
  );

  // Store the stream layouts
  layout_table u_layout (
    .clk             (clk),
    .reset           (reset),
    .fetch_valid     (fetch_valid),
    .fetch_address   (fetch_address),
    .fetch_data      (fetch_data),
    .fetch_allowed   (fetch_allowed),
    .write_valid     (layout_valid),
    .write_stream    (layout_stream),
    .write_slot      (layout_slot),
    .write_entry     (layout_entry),
    .writer_idle     (writer_idle),
    .writer_idle_next(writer_idle_next),
    .clear_done      (clear_done)
  );

  // Turn reads into die reads
  layout_walker u_walker (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .start_valid   (start_valid),
    .start_stream  (start_stream),
    .start_entry   (start_entry),
    .start_window  (start_window),
    .start_offset  (start_offset),
    .start_last    (start_last),
    .start_ready   (start_ready),
    .fetch_allowed (fetch_allowed),
    .fetch_valid   (fetch_valid),
    .fetch_address (fetch_address),
    .fetch_data    (fetch_data),
    .issue_entry   (issue_entry),
    .issue_sequence(issue_sequence),
    .issue_page    (issue_page),
    .issue_count   (issue_count),
    .issue_class   (issue_class),
    .credit_ready  (credit_ready),
    .take_valid    (take_valid),
    .take_die      (take_die),
    .request_load  (request_load),
    .request_word  (request_word),
    .local_valid   (local_valid),
    .local_data    (local_data),
    .local_ready   (local_ready),
    .park_valid    (park_valid),
    .park_stream   (park_stream),
    .park_entry    (park_entry),
    .park_window   (park_window),
    .park_offset   (park_offset),
    .park_die      (park_die),
    .finish_valid  (finish_valid),
    .finish_stream (finish_stream),
    .finish_entry  (finish_entry)
  );

  // Count die credits
  for (genvar channel = 0; channel < 8; channel++) begin : g_return
    assign return_valid[channel] = credit_valid[channel / 2][channel % 2];
    assign return_die[channel] = credit_data[channel / 2][6 * (channel % 2) +: 3];
    assign return_count[channel] = credit_data[channel / 2][6 * (channel % 2) + 3 +: 3];
  end

  die_credits u_credits (
    .clk         (clk),
    .reset       (reset),
    .take_valid  (take_valid),
    .take_die    (take_die),
    .return_valid(return_valid),
    .return_die  (return_die),
    .return_count(return_count),
    .credit_ready(credit_ready)
  );

  // Release commands in order within each stream
  tag_release u_release (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .tag_valid      (tag_valid),
    .tag_id         (tag_id),
    .tag_cid        (tag_cid),
    .tag_class      (tag_class),
    .local_valid    (local_valid),
    .local_data     (local_data),
    .local_ready    (local_ready),
    .malformed_valid(malformed_valid),
    .malformed_data (malformed_data),
    .malformed_ready(malformed_ready),
    .group_rsp_valid(rsp_valid),
    .group_rsp_data (rsp_data),
    .group_rsp_ready(rsp_ready),
    .rel_valid      (release_valid),
    .rel_data       (rel_data),
    .rel_ready      (rel_ready),
    .released_valid (released_valid),
    .released_stream(released_stream)
  );

  // Mask the release from the edge at which the logic enters reset. The release unit clears its
  // own flop one edge later, and no port may take a transfer in that cycle.
  assign rel_valid = release_valid && reset_stage4_n;

  // Channel group 0, channels 0 and 1
  group_boundary u_boundary0 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .request_load(request_load[0]),
    .request_word(request_word),
    .req_valid   (req_valid[0]),
    .req_data    (req_data[0]),
    .crd_valid   (crd_valid[0]),
    .crd_data    (crd_data[0]),
    .credit_valid(credit_valid[0]),
    .credit_data (credit_data[0])
  );

  channel_group u_group0 (
    .clk          (clk),
    .rst_n        (reset_stage3_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (group_scan_out[0]),
    .req_valid    (req_valid[0]),
    .req_data     (req_data[0]),
    .crd_valid    (crd_valid[0]),
    .crd_data     (crd_data[0]),
    .rsp_valid    (rsp_valid[0]),
    .rsp_data     (rsp_data[0]),
    .rsp_ready    (rsp_ready[0]),
    .ch0_rd_valid (ch0_rd_valid),
    .ch0_rd_data  (channel_rd_data[0]),
    .ch0_rd_ready (ch0_rd_ready),
    .ch0_cpl_valid(ch0_cpl_valid),
    .ch0_cpl_data (ch0_cpl_data),
    .ch0_cpl_ready(ch0_cpl_ready),
    .ch1_rd_valid (ch1_rd_valid),
    .ch1_rd_data  (channel_rd_data[1]),
    .ch1_rd_ready (ch1_rd_ready),
    .ch1_cpl_valid(ch1_cpl_valid),
    .ch1_cpl_data (ch1_cpl_data),
    .ch1_cpl_ready(ch1_cpl_ready)
  );

  // Channel group 1, channels 2 and 3
  group_boundary u_boundary1 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .request_load(request_load[1]),
    .request_word(request_word),
    .req_valid   (req_valid[1]),
    .req_data    (req_data[1]),
    .crd_valid   (crd_valid[1]),
    .crd_data    (crd_data[1]),
    .credit_valid(credit_valid[1]),
    .credit_data (credit_data[1])
  );

  channel_group u_group1 (
    .clk          (clk),
    .rst_n        (reset_stage3_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (group_scan_out[1]),
    .req_valid    (req_valid[1]),
    .req_data     (req_data[1]),
    .crd_valid    (crd_valid[1]),
    .crd_data     (crd_data[1]),
    .rsp_valid    (rsp_valid[1]),
    .rsp_data     (rsp_data[1]),
    .rsp_ready    (rsp_ready[1]),
    .ch0_rd_valid (ch2_rd_valid),
    .ch0_rd_data  (channel_rd_data[2]),
    .ch0_rd_ready (ch2_rd_ready),
    .ch0_cpl_valid(ch2_cpl_valid),
    .ch0_cpl_data (ch2_cpl_data),
    .ch0_cpl_ready(ch2_cpl_ready),
    .ch1_rd_valid (ch3_rd_valid),
    .ch1_rd_data  (channel_rd_data[3]),
    .ch1_rd_ready (ch3_rd_ready),
    .ch1_cpl_valid(ch3_cpl_valid),
    .ch1_cpl_data (ch3_cpl_data),
    .ch1_cpl_ready(ch3_cpl_ready)
  );

  // Channel group 2, channels 4 and 5
  group_boundary u_boundary2 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .request_load(request_load[2]),
    .request_word(request_word),
    .req_valid   (req_valid[2]),
    .req_data    (req_data[2]),
    .crd_valid   (crd_valid[2]),
    .crd_data    (crd_data[2]),
    .credit_valid(credit_valid[2]),
    .credit_data (credit_data[2])
  );

  channel_group u_group2 (
    .clk          (clk),
    .rst_n        (reset_stage3_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (group_scan_out[2]),
    .req_valid    (req_valid[2]),
    .req_data     (req_data[2]),
    .crd_valid    (crd_valid[2]),
    .crd_data     (crd_data[2]),
    .rsp_valid    (rsp_valid[2]),
    .rsp_data     (rsp_data[2]),
    .rsp_ready    (rsp_ready[2]),
    .ch0_rd_valid (ch4_rd_valid),
    .ch0_rd_data  (channel_rd_data[4]),
    .ch0_rd_ready (ch4_rd_ready),
    .ch0_cpl_valid(ch4_cpl_valid),
    .ch0_cpl_data (ch4_cpl_data),
    .ch0_cpl_ready(ch4_cpl_ready),
    .ch1_rd_valid (ch5_rd_valid),
    .ch1_rd_data  (channel_rd_data[5]),
    .ch1_rd_ready (ch5_rd_ready),
    .ch1_cpl_valid(ch5_cpl_valid),
    .ch1_cpl_data (ch5_cpl_data),
    .ch1_cpl_ready(ch5_cpl_ready)
  );

  // Channel group 3, channels 6 and 7
  group_boundary u_boundary3 (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .request_load(request_load[3]),
    .request_word(request_word),
    .req_valid   (req_valid[3]),
    .req_data    (req_data[3]),
    .crd_valid   (crd_valid[3]),
    .crd_data    (crd_data[3]),
    .credit_valid(credit_valid[3]),
    .credit_data (credit_data[3])
  );

  channel_group u_group3 (
    .clk          (clk),
    .rst_n        (reset_stage3_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (group_scan_out[3]),
    .req_valid    (req_valid[3]),
    .req_data     (req_data[3]),
    .crd_valid    (crd_valid[3]),
    .crd_data     (crd_data[3]),
    .rsp_valid    (rsp_valid[3]),
    .rsp_data     (rsp_data[3]),
    .rsp_ready    (rsp_ready[3]),
    .ch0_rd_valid (ch6_rd_valid),
    .ch0_rd_data  (channel_rd_data[6]),
    .ch0_rd_ready (ch6_rd_ready),
    .ch0_cpl_valid(ch6_cpl_valid),
    .ch0_cpl_data (ch6_cpl_data),
    .ch0_cpl_ready(ch6_cpl_ready),
    .ch1_rd_valid (ch7_rd_valid),
    .ch1_rd_data  (channel_rd_data[7]),
    .ch1_rd_ready (ch7_rd_ready),
    .ch1_cpl_valid(ch7_cpl_valid),
    .ch1_cpl_data (ch7_cpl_data),
    .ch1_cpl_ready(ch7_cpl_ready)
  );

  // Drive the constant bits of the die read words here, since the partition's timing model has
  // no arcs for its constant outputs. Bit 12 is the channel within the group, bits 63 to 53 are reserved.
  assign ch0_rd_data = {11'd0, channel_rd_data[0][52:13], 1'b0, channel_rd_data[0][11:0]};
  assign ch1_rd_data = {11'd0, channel_rd_data[1][52:13], 1'b1, channel_rd_data[1][11:0]};
  assign ch2_rd_data = {11'd0, channel_rd_data[2][52:13], 1'b0, channel_rd_data[2][11:0]};
  assign ch3_rd_data = {11'd0, channel_rd_data[3][52:13], 1'b1, channel_rd_data[3][11:0]};
  assign ch4_rd_data = {11'd0, channel_rd_data[4][52:13], 1'b0, channel_rd_data[4][11:0]};
  assign ch5_rd_data = {11'd0, channel_rd_data[5][52:13], 1'b1, channel_rd_data[5][11:0]};
  assign ch6_rd_data = {11'd0, channel_rd_data[6][52:13], 1'b0, channel_rd_data[6][11:0]};
  assign ch7_rd_data = {11'd0, channel_rd_data[7][52:13], 1'b1, channel_rd_data[7][11:0]};

  // Tie the chains low until scan insertion
  assign scan_out = '0;

endmodule
