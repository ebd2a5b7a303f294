// Release output register

module release_output
  import planner_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // release read data of this cycle
  input  logic        read_valid,
  input  logic [8:0]  read_tag,
  input  logic [15:0] read_cid,
  input  logic [9:0]  read_lane,
  output logic        space,

  // release port
  output logic        rel_valid,
  output logic [47:0] rel_data,
  input  logic        rel_ready,

  // release count to intake
  output logic        released_valid,
  output logic [4:0]  released_stream
);

  localparam int ENTRY_BITS = 35;

  logic [ENTRY_BITS-1:0]      read_entry;
  logic [ENTRY_BITS-1:0]      out_entry;
  logic [1:0][ENTRY_BITS-1:0] skid;
  logic [1:0]                 skid_count;
  logic                       skid_write_pointer;
  logic                       skid_read_pointer;
  logic                       skid_empty;
  logic                       out_open;
  logic                       out_load;
  logic                       skid_push;
  logic                       skid_pop;

  assign read_entry = {read_lane, read_tag, read_cid};
  assign skid_empty = skid_count == 2'd0;

  // Let rel_ready steer only the load of the output register and the skid entries
  assign out_open = !rel_valid || rel_ready;
  assign out_load = out_open && (!skid_empty || read_valid);
  assign skid_pop = out_open && !skid_empty;
  assign skid_push = read_valid && !(out_open && skid_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= rel_valid && !rel_ready || !skid_empty || read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_entry <= skid_empty ? read_entry : skid[skid_read_pointer];
    end
  end

  // Park a release that meets a full output register
  for (genvar index = 0; index < 2; index++) begin : g_skid
    gated_register #(
      .WIDTH(ENTRY_BITS)
    ) u_skid (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .enable (skid_push && skid_write_pointer == 1'(index)),
      .d      (read_entry),
      .q      (skid[index])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      skid_write_pointer <= skid_write_pointer ^ skid_push;
      skid_read_pointer <= skid_read_pointer ^ skid_pop;
    end
  end

  // Start a release read only when the output register and the skid entries
  // hold it with no further transfer, since rel_ready comes too late to count.
  assign space = 3'(rel_valid) + 3'(skid_count) + 3'(read_valid) <= 3'd2;

  assign rel_data[REL_CID_LSB +: 16] = out_entry[15:0];
  assign rel_data[REL_STREAM_LSB +: 5] = out_entry[24:20];
  assign rel_data[REL_TAG_LSB +: 9] = out_entry[24:16];
  assign rel_data[REL_DONE_LSB +: 7] = out_entry[31:25];
  assign rel_data[REL_STATUS_LSB +: 2] = out_entry[33:32];
  assign rel_data[REL_CLASS_BIT] = out_entry[34];
  assign rel_data[47:REL_CLASS_BIT + 1] = '0;

  // Report each release to intake in the cycle after its transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      released_valid <= 1'b0;
    end else begin
      released_valid <= rel_valid && rel_ready;
    end
  end

  always_ff @(posedge clk) begin
    released_stream <= out_entry[24:20];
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

  // Check that the skid entries never overflow
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(skid_push && skid_count == 2'd2 && !skid_pop));
    end
  end

endmodule
