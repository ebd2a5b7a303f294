// Completion return

module completion_return
  import planner_pkg::*;
#(
  localparam int WORD_BITS = CPL_CLASS_BIT + 1
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      port_clear,
  input  logic [1:0]                head_valid,
  input  logic [1:0][WORD_BITS-1:0] head_word,
  output logic [1:0]                pop,
  output logic                      rsp_valid,
  output logic [31:0]               rsp_data,
  input  logic                      rsp_ready
);

  // Register the top's ready again at the pin
  logic ready_copy;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_copy <= 1'b0;
    end else begin
      ready_copy <= rsp_ready;
    end
  end

  // Alternate between the channels when both have a completion
  logic prefer_second;
  logic choose_second;
  logic send;

  assign choose_second = head_valid[1] & (prefer_second | ~head_valid[0]);
  assign send = ready_copy & (|head_valid);
  assign pop = {send & choose_second, send & ~choose_second};

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_second <= 1'b0;
    end else if (send) begin
      prefer_second <= ~choose_second;
    end
  end

  always_ff @(posedge clk) begin
    if (port_clear) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_data <= '0;
    end else if (send) begin
      rsp_data <= {{(31 - CPL_CHANNEL_BIT){1'b0}}, choose_second, head_word[choose_second]};
    end
  end

endmodule
