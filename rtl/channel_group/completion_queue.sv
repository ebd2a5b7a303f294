// Channel completion queue

module completion_queue
  import planner_pkg::*;
#(
  localparam int WORD_BITS = CPL_CLASS_BIT + 1
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 port_clear,
  input  logic                 cpl_valid,
  input  logic [WORD_BITS-1:0] cpl_data,
  output logic                 cpl_ready,
  output logic                 check_valid,
  output logic [2:0]           check_die,
  output logic [8:0]           check_tag,
  input  logic                 match,
  input  logic                 pop,
  output logic                 head_valid,
  output logic [WORD_BITS-1:0] head_word
);

  localparam int ENTRIES = 4;

  // Port register
  logic                 port_valid;
  logic [WORD_BITS-1:0] port_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_word <= cpl_data;
  end

  assign check_valid = port_valid;
  assign check_die = port_word[CPL_DIE_LSB +: 3];
  assign check_tag = port_word[CPL_TAG_LSB +: 9];

  // Keep only completions that the die arbiter recognises
  logic       push;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;

  logic [WORD_BITS-1:0] entry [ENTRIES];

  assign push = port_valid & match;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    data_register #(.WIDTH(WORD_BITS)) u_entry (
      .clk    (clk),
      .reset  (reset),
      .scan_en(scan_en),
      .enable (push && write_index == 2'(e)),
      .d      (port_word),
      .q      (entry[e])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  assign head_valid = count != 3'd0;
  assign head_word = entry[read_index];

  // Hold ready low unless the queue can take everything that may still arrive,
  // counting the port register and a transfer in every cycle that ready is high.
  logic [2:0] committed;

  assign committed = count + {2'b0, port_valid} + {2'b0, cpl_ready} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (port_clear) begin
      cpl_ready <= 1'b0;
    end else begin
      cpl_ready <= committed < 3'(ENTRIES);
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

  // Never push into a full queue
  always_ff @(posedge clk) begin
    if (reset_seen && !reset && push) begin
      assert (count != 3'(ENTRIES) || pop);
    end
  end

endmodule
