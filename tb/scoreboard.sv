// Read planner scoreboard

module scoreboard
  import read_planner_tb_pkg::*;
(
  input logic         clk,
  input logic         live,
  input logic         cmd_valid,
  input logic         cmd_ready,
  input logic [127:0] cmd_data,
  input logic         rel_valid,
  input logic         rel_ready,
  input logic [47:0]  rel_data,
  input logic [7:0]   rd_valid,
  input logic [7:0]   rd_ready,
  input logic [63:0]  rd_data [CHANNELS],
  input logic [7:0]   cpl_valid,
  input logic [7:0]   cpl_ready,
  input logic [31:0]  cpl_data [CHANNELS]
);

  // Layouts in force at the port
  logic [31:0] layout [STREAMS][SLOTS];
  int          weight [STREAMS];

  // Commands, by tag
  bit          open_tag [TAGS];
  logic [15:0] cid [TAGS];
  logic [15:0] page [TAGS];
  int          first_slot [TAGS];
  int          slot_count [TAGS];
  bit          critical [TAGS];
  bit          malformed [TAGS];
  bit          unmapped [TAGS];
  bit          media [TAGS];
  logic [31:0] snapshot [TAGS][SLOTS];
  logic [63:0] group [TAGS][SLOTS];
  logic [63:0] read_slots [TAGS];
  logic [63:0] valid_slots [TAGS];
  int          open_reads [TAGS];
  int          die_reads [TAGS];
  logic [3:0]  last_mask [TAGS];
  longint      accept_cycle [TAGS];
  longint      first_read_cycle [TAGS];
  longint      release_cycle [TAGS];
  bit          first_read_seen [TAGS];
  bit          done_seen [TAGS];
  longint      done_cycle [TAGS];
  bit          released [TAGS];

  // Streams and dies
  int          next_sequence [STREAMS];
  longint      last_release [STREAMS];
  int          unreleased [STREAMS];
  bit          busy [DIES];
  logic [8:0]  busy_tag [DIES];
  int          unread [DIES];

  // Figures
  longint      cycle;
  longint      live_cycles;
  longint      commands;
  longint      reads_total;
  longint      reads_by_stream [STREAMS];
  longint      slots_by_stream [STREAMS];
  longint      reads_by_die [DIES];
  longint      completions;
  longint      dropped;
  longint      releases;
  longint      port_stalled;
  longint      port_empty;
  longint      first_read_total;
  longint      first_read_count;
  longint      life_total;
  longint      life_longest;
  longint      release_lag_total;
  longint      release_lag_count;
  longint      release_lag_longest;
  int          open_commands;
  int          errors;

  // A read taken while its stream has 16 unreleased commands waits for a tag
  logic         held_valid;
  logic [127:0] held_word;
  longint       held_cycle;

  // Handshake hold checks
  logic        rel_waiting;
  logic [47:0] rel_held;
  logic [7:0]  rd_waiting;
  logic [63:0] rd_held [CHANNELS];

  initial begin
    clear();
    cycle = 0;
    commands = 0;
    reads_total = 0;
    completions = 0;
    dropped = 0;
    releases = 0;
    port_stalled = 0;
    port_empty = 0;
    first_read_total = 0;
    first_read_count = 0;
    life_total = 0;
    life_longest = 0;
    release_lag_total = 0;
    release_lag_count = 0;
    release_lag_longest = 0;
    errors = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      reads_by_stream[stream] = 0;
      slots_by_stream[stream] = 0;
    end
    for (int die = 0; die < DIES; die++) begin
      reads_by_die[die] = 0;
    end
  end

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // Forget everything, as after reset
  function automatic void clear();
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        layout[stream][slot] = '0;
      end
      weight[stream] = 16;
      next_sequence[stream] = 0;
      unreleased[stream] = 0;
      last_release[stream] = 0;
    end
    for (int tag = 0; tag < TAGS; tag++) begin
      open_tag[tag] = 1'b0;
      released[tag] = 1'b0;
      first_read_seen[tag] = 1'b0;
      die_reads[tag] = 0;
      open_reads[tag] = 0;
    end
    for (int die = 0; die < DIES; die++) begin
      busy[die] = 1'b0;
      busy_tag[die] = '0;
      unread[die] = 0;
    end
    open_commands = 0;
    held_valid = 1'b0;
    held_word = '0;
    held_cycle = 0;
    live_cycles = 0;
    rel_waiting = 1'b0;
    rd_waiting = '0;
  endfunction

  function automatic bit entry_valid(input logic [31:0] entry);
    return entry[0];
  endfunction

  // Split the covered slots into groups, window by window
  function automatic void form_groups(input int tag);
    int last;
    int start;
    int window_end;
    int slot;
    logic [31:0] head;
    logic [3:0] planes;
    logic [63:0] members;
    last = first_slot[tag] + slot_count[tag];
    for (int window = first_slot[tag]; window < last; window += 4) begin
      window_end = (window + 4 < last) ? window + 4 : last;
      slot = window;
      while (slot < window_end) begin
        start = slot;
        head = snapshot[tag][slot];
        members = '0;
        members[slot] = 1'b1;
        slot++;
        if (!entry_valid(head)) begin
          while (slot < window_end && !entry_valid(snapshot[tag][slot])) begin
            members[slot] = 1'b1;
            slot++;
          end
        end
        else begin
          planes = 4'b0001 << head[8:7];
          while (slot < window_end && entry_valid(snapshot[tag][slot]) && snapshot[tag][slot][6:1] == head[6:1]
                 && snapshot[tag][slot][20:9] == head[20:9] && !planes[snapshot[tag][slot][8:7]]) begin
            planes[snapshot[tag][slot][8:7]] = 1'b1;
            members[slot] = 1'b1;
            slot++;
          end
        end
        for (int member = start; member < slot; member++) begin
          group[tag][member] = members;
        end
      end
    end
  endfunction

  // Give a read its tag and its expected slots
  function automatic void open_read(input logic [127:0] word, input longint accepted);
    int stream;
    int tag;
    int first;
    int count;
    stream = int'(word[12:8]);
    tag = stream * RING + next_sequence[stream];
    if (open_tag[tag]) begin
      fail($sformatf("read of stream %0d given tag %0d, which is not released", stream, tag));
    end
    next_sequence[stream] = (next_sequence[stream] + 1) % RING;
    unreleased[stream]++;
    open_commands++;
    first = int'(word[53:48]);
    count = int'(word[62:56]);
    open_tag[tag] = 1'b1;
    released[tag] = 1'b0;
    cid[tag] = word[31:16];
    page[tag] = word[47:32];
    first_slot[tag] = first;
    slot_count[tag] = count;
    critical[tag] = word[63];
    malformed[tag] = (count == 0 || count > SLOTS || first + count - 1 > SLOTS - 1);
    unmapped[tag] = 1'b0;
    media[tag] = 1'b0;
    read_slots[tag] = '0;
    valid_slots[tag] = '0;
    open_reads[tag] = 0;
    die_reads[tag] = 0;
    last_mask[tag] = '0;
    accept_cycle[tag] = accepted;
    first_read_seen[tag] = 1'b0;
    done_seen[tag] = 1'b0;
    if (!malformed[tag]) begin
      for (int slot = first; slot < first + count; slot++) begin
        snapshot[tag][slot] = layout[stream][slot];
        if (entry_valid(layout[stream][slot])) begin
          valid_slots[tag][slot] = 1'b1;
          unread[layout[stream][slot][6:1]]++;
        end
        else begin
          unmapped[tag] = 1'b1;
        end
      end
      form_groups(tag);
    end
  endfunction

  // Take a packet from the command port
  function automatic void take_command(input logic [127:0] word);
    int stream;
    stream = int'(word[12:8]);
    commands++;
    if (live_cycles < 256) begin
      fail($sformatf("packet taken %0d cycles after reset, before the layout clear can have ended", live_cycles));
    end
    if (held_valid) begin
      fail($sformatf("packet taken while a read of stream %0d waits in the intake for a tag", held_word[12:8]));
    end
    case (word[1:0])
      KIND_READ: begin
        if (unreleased[stream] >= RING) begin
          held_valid = 1'b1;
          held_word = word;
          held_cycle = cycle;
        end
        else begin
          open_read(word, cycle);
        end
      end
      KIND_LAYOUT: begin
        layout[stream][word[53:48]] = word[95:64];
      end
      KIND_WEIGHT: begin
        if (!word[63]) begin
          weight[stream] = (word[71:64] == 8'd0) ? 1 : int'(word[71:64]);
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Count reads of a stream taken but still waiting for a tag
  function automatic int held_reads(input int stream);
    return (held_valid && int'(held_word[12:8]) == stream) ? 1 : 0;
  endfunction

  // Check a die read against the layout of its command
  function automatic void take_die_read(input int channel, input logic [63:0] word);
    int tag;
    int die;
    int block;
    int found;
    logic [63:0] matched;
    tag = int'(word[8:0]);
    die = channel * 8 + int'(word[11:9]);
    block = int'(word[28:17]);
    reads_total++;
    reads_by_die[die]++;
    reads_by_stream[tag / RING]++;
    slots_by_stream[tag / RING] += plane_count(word[16:13]);
    if (word[12] != 1'(channel % 2)) begin
      fail($sformatf("die read on channel %0d names group die %0d", channel, word[12:9]));
    end
    if (busy[die]) begin
      fail($sformatf("die read for tag %0d sent to die %0d, still busy with tag %0d", tag, die, busy_tag[die]));
    end
    busy[die] = 1'b1;
    busy_tag[die] = word[8:0];
    if (!open_tag[tag]) begin
      fail($sformatf("die read on die %0d for tag %0d, which has no command", die, tag));
      return;
    end
    open_reads[tag]++;
    die_reads[tag]++;
    last_mask[tag] = word[16:13];
    if (!first_read_seen[tag]) begin
      first_read_seen[tag] = 1'b1;
      first_read_cycle[tag] = cycle;
      first_read_total += cycle - accept_cycle[tag];
      first_read_count++;
    end
    if (malformed[tag]) begin
      fail($sformatf("die read for malformed command tag %0d", tag));
      return;
    end
    if (word[44:29] != page[tag] || word[51:45] != 7'(slot_count[tag]) || word[52] != critical[tag] || word[63:53] != '0) begin
      fail($sformatf("die read for tag %0d carries page %0h count %0d class %0d, command has page %0h count %0d class %0d",
                     tag, word[44:29], word[51:45], word[52], page[tag], slot_count[tag], critical[tag]));
    end
    if (word[16:13] == 4'd0) begin
      fail($sformatf("die read for tag %0d has no plane", tag));
    end

    // Match every plane to an unread slot
    matched = '0;
    for (int plane = 0; plane < 4; plane++) begin
      if (word[13 + plane]) begin
        found = -1;
        for (int slot = first_slot[tag]; slot < first_slot[tag] + slot_count[tag]; slot++) begin
          if (found < 0 && valid_slots[tag][slot] && !read_slots[tag][slot] && !matched[slot]
              && snapshot[tag][slot][6:1] == 6'(die) && snapshot[tag][slot][8:7] == 2'(plane)
              && snapshot[tag][slot][20:9] == 12'(block)) begin
            found = slot;
          end
        end
        if (found < 0) begin
          fail($sformatf("die read for tag %0d on die %0d plane %0d block %0d matches no unread slot of its layout",
                         tag, die, plane, block));
        end
        else begin
          matched[found] = 1'b1;
        end
      end
    end

    // Check that groups stay whole
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (matched[slot] && (group[tag][slot] & ~matched) != '0) begin
        fail($sformatf("die read for tag %0d takes slot %0d without the rest of its group %016h", tag, slot, group[tag][slot]));
      end
    end
    read_slots[tag] |= matched;
    unread[die] -= $countones(matched);
  endfunction

  // Retire a completion, or note that the planner drops it
  function automatic void take_completion(input int channel, input logic [31:0] word);
    int die;
    int tag;
    die = channel * 8 + int'(word[11:9]);
    tag = int'(word[8:0]);
    if (!busy[die] || busy_tag[die] != word[8:0]) begin
      dropped++;
      return;
    end
    busy[die] = 1'b0;
    completions++;
    if (open_tag[tag]) begin
      open_reads[tag]--;
      if (word[16:15] == STATUS_MEDIA) begin
        media[tag] = 1'b1;
      end
      if (open_reads[tag] == 0 && read_slots[tag] == valid_slots[tag]) begin
        done_seen[tag] = 1'b1;
        done_cycle[tag] = cycle;
      end
    end
  endfunction

  // Check a release
  function automatic void take_release(input logic [47:0] word);
    int stream;
    int tag;
    int oldest;
    int expect_done;
    longint lag;
    logic [1:0] expect_status;
    stream = int'(word[20:16]);
    tag = int'(word[29:21]);
    releases++;
    if (tag / RING != stream) begin
      fail($sformatf("release of tag %0d names stream %0d", tag, stream));
    end
    if (word[47:40] != '0) begin
      fail($sformatf("release of tag %0d has reserved bits set", tag));
    end
    if (!open_tag[tag]) begin
      fail($sformatf("release of tag %0d, which has no command", tag));
      return;
    end
    oldest = (next_sequence[tag / RING] - unreleased[tag / RING] + RING) % RING;
    if (tag % RING != oldest) begin
      fail($sformatf("release of tag %0d out of order, stream %0d oldest sequence is %0d", tag, tag / RING, oldest));
    end
    expect_done = malformed[tag] ? 0 : slot_count[tag];
    expect_status = malformed[tag] ? STATUS_MALFORMED : unmapped[tag] ? STATUS_UNMAPPED : media[tag] ? STATUS_MEDIA : STATUS_OK;
    if (word[15:0] != cid[tag]) begin
      fail($sformatf("release of tag %0d has CID %04h, expected %04h", tag, word[15:0], cid[tag]));
    end
    if (int'(word[36:30]) != expect_done) begin
      fail($sformatf("release of tag %0d has %0d slots done, expected %0d", tag, word[36:30], expect_done));
    end
    if (word[38:37] != expect_status) begin
      fail($sformatf("release of tag %0d has status %0d, expected %0d", tag, word[38:37], expect_status));
    end
    if (word[39] != critical[tag]) begin
      fail($sformatf("release of tag %0d has class %0d, expected %0d", tag, word[39], critical[tag]));
    end
    if (read_slots[tag] != valid_slots[tag]) begin
      fail($sformatf("release of tag %0d before every slot was read (read %016h, mapped %016h)", tag,
                     read_slots[tag], valid_slots[tag]));
    end
    if (open_reads[tag] != 0) begin
      fail($sformatf("release of tag %0d with %0d die reads not completed", tag, open_reads[tag]));
    end
    // Time the release from its last completion, or from the release ahead of it
    if (done_seen[tag]) begin
      lag = cycle - ((done_cycle[tag] > last_release[tag / RING]) ? done_cycle[tag] : last_release[tag / RING]);
      release_lag_total += lag;
      release_lag_count++;
      if (lag > release_lag_longest) begin
        release_lag_longest = lag;
      end
    end
    last_release[tag / RING] = cycle;
    life_total += cycle - accept_cycle[tag];
    if (cycle - accept_cycle[tag] > life_longest) begin
      life_longest = cycle - accept_cycle[tag];
    end

    open_tag[tag] = 1'b0;
    released[tag] = 1'b1;
    release_cycle[tag] = cycle;
    unreleased[tag / RING]--;
    open_commands--;

    // Let a held read of this stream take the freed tag
    if (held_valid && int'(held_word[12:8]) == tag / RING) begin
      held_valid = 1'b0;
      open_read(held_word, held_cycle);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!live) begin
      if (live_cycles > 0) begin
        clear();
      end
    end
    else begin
      live_cycles++;
      if (cmd_valid && !cmd_ready) begin
        port_stalled++;
      end
      if (!cmd_valid) begin
        port_empty++;
      end

      // Check that held outputs stay put
      if (rel_waiting && (!rel_valid || rel_data != rel_held)) begin
        fail("rel_valid fell or rel_data changed before the release was taken");
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (rd_waiting[channel] && (!rd_valid[channel] || rd_data[channel] != rd_held[channel])) begin
          fail($sformatf("ch%0d_rd_valid fell or its data changed before the die read was taken", channel));
        end
      end
      rel_waiting = rel_valid && !rel_ready;
      rel_held = rel_data;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        rd_waiting[channel] = rd_valid[channel] && !rd_ready[channel];
        rd_held[channel] = rd_data[channel];
      end

      // Take the releases of this edge ahead of its packet, because a release frees the tag that a held read takes
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (rd_valid[channel] && rd_ready[channel]) begin
          take_die_read(channel, rd_data[channel]);
        end
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (cpl_valid[channel] && cpl_ready[channel]) begin
          take_completion(channel, cpl_data[channel]);
        end
      end
      if (rel_valid && rel_ready) begin
        take_release(rel_data);
      end
      if (cmd_valid && cmd_ready) begin
        take_command(cmd_data);
      end
    end
  end

  // Check that every command has been released and every die is idle
  function automatic void check_empty(input string when);
    if (held_valid) begin
      fail($sformatf("%s: a read of stream %0d still waits for a tag", when, held_word[12:8]));
    end
    if (open_commands != 0) begin
      for (int tag = 0; tag < TAGS; tag++) begin
        if (open_tag[tag]) begin
          fail($sformatf("%s: tag %0d (CID %04h) not released, %0d die reads open, slots read %016h of %016h", when,
                         tag, cid[tag], open_reads[tag], read_slots[tag], valid_slots[tag]));
        end
      end
    end
    for (int die = 0; die < DIES; die++) begin
      if (busy[die]) begin
        fail($sformatf("%s: die %0d still busy with tag %0d", when, die, busy_tag[die]));
      end
    end
  endfunction

endmodule
