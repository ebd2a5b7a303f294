// Channel group port registers

module group_boundary (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // die read from the walker
  input  logic        request_load,
  input  logic [52:0] request_word,
  output logic        req_valid,
  output logic [63:0] req_data,

  // credit return from the partition
  input  logic [1:0]  crd_valid,
  input  logic [11:0] crd_data,
  output logic [1:0]  credit_valid,
  output logic [11:0] credit_data
);

  logic [52:0] request_q;

  // Load the die read for this partition
  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_load;
    end
  end

  store_register #(
    .WIDTH(53)
  ) u_request (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (request_load),
    .d      (request_word),
    .q      (request_q)
  );

  assign req_data = {11'b0, request_q};

  // Register the credit returns
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_valid <= 2'b0;
    end else begin
      credit_valid <= crd_valid;
    end
  end

  always_ff @(posedge clk) begin
    credit_data <= crd_data;
  end

endmodule
