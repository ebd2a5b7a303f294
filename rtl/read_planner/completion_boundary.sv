// Completion boundary of one channel group

module completion_boundary #(
  parameter int WIDTH = 22
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  // partition completion port
  input  logic             rsp_valid,
  input  logic [WIDTH-1:0] rsp_word,
  output logic             rsp_ready,

  // oldest completion to the source arbiter
  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  input  logic             pop
);

  localparam int ENTRIES = 4;

  // Fields of the completion word that are added up
  localparam int SLOTS_LSB = 9;
  localparam int STATUS_LSB = 12;

  logic                          boundary_valid;
  logic [WIDTH-1:0]              boundary_word;
  logic [ENTRIES-1:0][WIDTH-1:0] entry;
  logic [2:0]                    count;
  logic [1:0]                    write_pointer;
  logic [1:0]                    read_pointer;
  logic                          buffered;
  logic                          push;
  logic                          drain;
  logic [1:0]                    ready_history;
  logic [3:0]                    pending;
  logic [WIDTH-1:0]              tail_word;
  logic [WIDTH-1:0]              combined_word;
  logic [1:0]                    tail_status;
  logic [1:0]                    new_status;
  logic [3:0]                    slots_sum;
  logic                          combine;

  // Register the partition's completion next to its pins
  always_ff @(posedge clk) begin
    if (reset) begin
      boundary_valid <= 1'b0;
    end else begin
      boundary_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      boundary_word <= rsp_word;
    end
  end

  // Serve the buffer first, else the boundary register directly
  assign buffered = count != 3'd0;
  assign head_valid = buffered || boundary_valid;
  assign head_word = buffered ? entry[read_pointer] : boundary_word;
  assign drain = pop && buffered;

  // Add a completion to the newest queued one of the same tag, unless that one leaves in this
  // cycle or the sum would not fit the 3-bit slots field. Slots done is a sum and status a
  // maximum, so the release does not change, and a run of one command's completions then
  // passes the count pipeline in fewer cycles.
  assign tail_word = entry[write_pointer - 2'd1];
  assign tail_status = tail_word[STATUS_LSB +: 2];
  assign new_status = boundary_word[STATUS_LSB +: 2];
  assign slots_sum = 4'(tail_word[SLOTS_LSB +: 3]) + 4'(boundary_word[SLOTS_LSB +: 3]);
  assign combine = boundary_valid && buffered && !(drain && count == 3'd1) && !slots_sum[3]
                && tail_word[8:0] == boundary_word[8:0];

  always_comb begin
    combined_word = tail_word;
    combined_word[SLOTS_LSB +: 3] = slots_sum[2:0];
    combined_word[STATUS_LSB +: 2] = tail_status > new_status ? tail_status : new_status;
  end

  assign push = boundary_valid && !(pop && !buffered) && !combine;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    gated_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .enable ((push && write_pointer == 2'(index)) || (combine && write_pointer - 2'd1 == 2'(index))),
      .d      (combine ? combined_word : boundary_word),
      .q      (entry[index])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      count <= count + 3'(push) - 3'(drain);
      write_pointer <= write_pointer + 2'(push);
      read_pointer <= read_pointer + 2'(drain);
    end
  end

  // Count the completion in the boundary register and one for each ready of
  // the last three cycles, since all of them may still arrive. The ready stays
  // high while they fit with no further pop. One partition alone still gets one
  // completion per cycle because the boundary register is popped directly.
  assign pending = 4'(count) + 4'(boundary_valid) + 4'(rsp_ready) + 4'(ready_history[0])
                 + 4'(ready_history[1]) - 4'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_ready <= 1'b0;
      ready_history <= 2'b0;
    end else begin
      rsp_ready <= pending < 4'(ENTRIES);
      ready_history <= {ready_history[0], rsp_ready};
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

  // Check that the buffer never overflows
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(push && count == 3'(ENTRIES) && !drain));
      assert (!pop || head_valid);
    end
  end

endmodule
