// Request buffer

module request_buffer #(
  parameter int WIDTH = 52
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_request,
  input  logic             taken,
  output logic             candidate_valid,
  output logic [WIDTH-1:0] candidate,
  output logic             empty,
  output logic             full
);

  logic [1:0]       count;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic             push;
  logic             pop;
  logic             load_first;
  logic             load_second;

  // Offer the oldest request, or the new one when the buffer is empty
  assign candidate_valid = in_valid | (count != 2'd0);
  assign candidate = (count != 2'd0) ? first : in_request;
  assign empty = count == 2'd0;
  assign full = count == 2'd2;

  assign push = in_valid & ~(count == 2'd0 & taken);
  assign pop = taken & (count != 2'd0);

  assign load_first = (count == 2'd0 & push) | (count == 2'd1 & pop & push) | (count == 2'd2 & pop);
  assign load_second = (count == 2'd1 & push & ~pop) | (count == 2'd2 & pop & push);

  data_register #(.WIDTH(WIDTH)) u_first (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .enable (load_first),
    .d      (count == 2'd2 ? second : in_request),
    .q      (first)
  );

  data_register #(.WIDTH(WIDTH)) u_second (
    .clk    (clk),
    .reset  (reset),
    .scan_en(scan_en),
    .enable (load_second),
    .d      (in_request),
    .q      (second)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count + 2'd1;
    end else if (pop && !push) begin
      count <= count - 2'd1;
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

  // Requests have no ready, so a full buffer must hand on a request every cycle
  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(full && push && !pop));
    end
  end

endmodule
