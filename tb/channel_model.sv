// Flash channel sequencer model

module channel_model
  import read_planner_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        live,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic        rd_ready,
  output logic        cpl_valid,
  output logic [31:0] cpl_data,
  input  logic        cpl_ready,
  input  int          ready_percent,
  input  logic        block_reads,
  input  int          busy_low,
  input  int          busy_high,
  input  int          error_percent,
  input  int          stray_percent,
  input  logic [7:0]  hold,
  output logic [7:0]  die_busy,
  output int          errors
);

  typedef struct packed {
    logic        real_completion;
    logic [2:0]  die;
    logic [31:0] word;
  } completion_t;

  // Die state
  logic [7:0] busy;
  logic [7:0] queued;
  logic [8:0] busy_tag [8];
  logic [3:0] busy_mask [8];
  logic [6:0] busy_count [8];
  logic       busy_class [8];
  logic       busy_error [8];
  longint     done_cycle [8];

  // Completion port
  completion_t waiting [$];
  completion_t offer;
  logic        offer_valid;
  logic        was_live;
  longint      cycle;
  int          reads;
  int          completions;
  int          stale_sent;

  initial begin
    busy = '0;
    queued = '0;
    for (int die = 0; die < 8; die++) begin
      busy_tag[die] = '0;
      busy_mask[die] = '0;
      busy_count[die] = '0;
      busy_class[die] = 1'b0;
      busy_error[die] = 1'b0;
      done_cycle[die] = 0;
    end
    offer = '0;
    offer_valid = 1'b0;
    was_live = 1'b0;
    cycle = 0;
    reads = 0;
    completions = 0;
    stale_sent = 0;
    errors = 0;
    rd_ready = 1'b0;
    cpl_valid = 1'b0;
    cpl_data = '0;
  end

  assign die_busy = busy;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d channel %0d: %s", cycle, CHANNEL, text);
    end
  endfunction

  function automatic logic [31:0] completion_word(input int die, input logic [1:0] status);
    logic [31:0] word;
    word = '0;
    word[8:0] = busy_tag[die];
    word[11:9] = die[2:0];
    word[14:12] = 3'(plane_count(busy_mask[die]));
    word[16:15] = status;
    word[23:17] = busy_count[die];
    word[24] = busy_class[die];
    return word;
  endfunction

  // Take a die read
  function automatic void take_read(input logic [63:0] word);
    int die;
    int span;
    die = int'(word[11:9]);
    if (word[12] != 1'(CHANNEL % 2)) begin
      fail($sformatf("die read names die %0d of the group, which is not on this channel", word[12:9]));
    end
    if (word[16:13] == 4'd0) begin
      fail($sformatf("die read for tag %0d has an empty plane mask", word[8:0]));
    end
    if (word[63:53] != '0) begin
      fail($sformatf("die read for tag %0d has reserved bits set", word[8:0]));
    end
    if (busy[die]) begin
      fail($sformatf("die read for tag %0d sent to die %0d, busy with tag %0d", word[8:0], die, busy_tag[die]));
    end
    busy[die] = 1'b1;
    queued[die] = 1'b0;
    busy_tag[die] = word[8:0];
    busy_mask[die] = word[16:13];
    busy_count[die] = word[51:45];
    busy_class[die] = word[52];
    busy_error[die] = ($urandom_range(99) < error_percent);
    span = (busy_high > busy_low) ? busy_high - busy_low : 0;
    done_cycle[die] = cycle + busy_low + $urandom_range(span);
    reads++;
  endfunction

  // Keep busy dies as stale completions across a reset
  function automatic void keep_stale();
    completion_t stale;
    completion_t kept [$];
    for (int die = 0; die < 8; die++) begin
      if (busy[die]) begin
        stale.real_completion = 1'b0;
        stale.die = 3'(die);
        stale.word = completion_word(die, STATUS_OK);
        kept.push_back(stale);
      end
    end
    waiting = kept;
    busy = '0;
    queued = '0;
    offer_valid = 1'b0;
  endfunction

  // Make a completion that the planner must drop. Half of them carry the tag, slots and count of one busy
  // die on another die that stays busy with another tag until the stray has gone, so a planner that took
  // one would count slots that were never read.
  function automatic completion_t stray_completion();
    completion_t stray;
    int die;
    int source;
    int busy_dies [$];
    stray.real_completion = 1'b0;
    stray.word = '0;
    for (int candidate = 0; candidate < 8; candidate++) begin
      if (busy[candidate] && !queued[candidate]) begin
        busy_dies.push_back(candidate);
      end
    end
    if (busy_dies.size() >= 2 && $urandom_range(1) == 0) begin
      source = busy_dies[$urandom_range(busy_dies.size() - 1)];
      die = busy_dies[$urandom_range(busy_dies.size() - 1)];
      if (die != source && busy_tag[die] != busy_tag[source]) begin
        stray.die = 3'(die);
        stray.word[8:0] = busy_tag[source];
        stray.word[11:9] = 3'(die);
        stray.word[14:12] = 3'(plane_count(busy_mask[source]));
        stray.word[23:17] = busy_count[source];
        stray.word[24] = busy_class[source];
        return stray;
      end
    end
    die = $urandom_range(7);
    stray.die = 3'(die);
    stray.word[8:0] = {5'd31, 4'($urandom_range(15))};
    stray.word[11:9] = 3'(die);
    stray.word[14:12] = 3'd1;
    stray.word[23:17] = 7'd1;
    return stray;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Drop all state as reset starts
    if (!live && was_live) begin
      keep_stale();
    end

    if (live) begin
      // Take the die read
      if (rd_valid && rd_ready) begin
        take_read(rd_data);
      end

      // Retire the offered completion
      if (cpl_valid && cpl_ready) begin
        if (offer.real_completion) begin
          busy[offer.die] = 1'b0;
          completions++;
        end
        else begin
          stale_sent++;
        end
        offer_valid = 1'b0;
      end

      // Queue the completions of finished dies
      for (int die = 0; die < 8; die++) begin
        if (busy[die] && !queued[die] && !hold[die] && cycle >= done_cycle[die]) begin
          completion_t done;
          done.real_completion = 1'b1;
          done.die = 3'(die);
          done.word = completion_word(die, busy_error[die] ? STATUS_MEDIA : STATUS_OK);
          waiting.push_back(done);
          queued[die] = 1'b1;
        end
      end

      // Add a stray completion now and then
      if (waiting.size() == 0 && !offer_valid && stray_percent > 0 && $urandom_range(99) < stray_percent) begin
        waiting.push_back(stray_completion());
      end
    end

    // Load the next completion
    if (!offer_valid && waiting.size() > 0) begin
      offer = waiting.pop_front();
      offer_valid = 1'b1;
    end

    was_live = live;
  end

  // Drive the port between edges
  always @(negedge clk) begin
    rd_ready <= live && !block_reads && ($urandom_range(99) < ready_percent);
    cpl_valid <= live && offer_valid;
    cpl_data <= offer.word;
  end

endmodule
