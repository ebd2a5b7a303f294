// Simulation model of fakeram_256x64

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // Start unknown
  initial begin
    for (int word = 0; word < 256; word++) begin
      memory[word] = 'x;
    end
  end

  // Overwrite plainly, and read the word in the cycle after a read.
  // The output is unknown after a write or an idle cycle, so no design can rely on it then.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
