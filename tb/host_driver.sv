// Host command and release driver

module host_driver
  import read_planner_tb_pkg::*;
(
  input  logic         clk,
  input  logic         live,
  output logic         cmd_valid,
  output logic [127:0] cmd_data,
  input  logic         cmd_ready,
  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [47:0]  rel_data
);

  // Scripted packets, sent ahead of generated reads
  logic [127:0] script [$];

  // Generated reads
  bit traffic = 0;
  bit stream_on [STREAMS];
  int first_low [STREAMS];
  int first_high [STREAMS];
  int count_low [STREAMS];
  int count_high [STREAMS];
  bit mixed_lengths [STREAMS];
  int stream_limit [STREAMS];
  int critical_percent = 10;
  int idle_percent = 0;
  int odd_percent = 0;
  bit odd_malformed_only = 0;
  int release_percent = 100;
  bit release_hold = 0;

  // Port state
  logic         offer_valid;
  logic [127:0] offer_data;
  logic         offer_scripted;
  longint       scripted;
  longint       scripted_taken;
  int           outstanding [STREAMS];
  longint       cycle;
  longint       accepted;
  longint       last_accept_cycle;
  logic         was_live;

  initial begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      stream_on[stream] = 1'b0;
      first_low[stream] = 0;
      first_high[stream] = SLOTS - 1;
      count_low[stream] = 1;
      count_high[stream] = SLOTS;
      mixed_lengths[stream] = 1'b1;
      stream_limit[stream] = RING;
      outstanding[stream] = 0;
    end
    offer_valid = 1'b0;
    offer_data = '0;
    offer_scripted = 1'b0;
    scripted = 0;
    scripted_taken = 0;
    cycle = 0;
    accepted = 0;
    last_accept_cycle = 0;
    was_live = 1'b0;
    cmd_valid = 1'b0;
    cmd_data = '0;
    rel_ready = 1'b0;
  end

  // Set up generated reads of one stream
  function automatic void set_stream(input int stream, input bit on, input int low_first, input int high_first,
                                     input int low_count, input int high_count, input bit mixed);
    stream_on[stream] = on;
    first_low[stream] = low_first;
    first_high[stream] = high_first;
    count_low[stream] = low_count;
    count_high[stream] = high_count;
    mixed_lengths[stream] = mixed;
  endfunction

  // Queue one packet
  function automatic void send(input logic [127:0] word);
    script.push_back(word);
    scripted++;
  endfunction

  function automatic bit idle();
    return script.size() == 0 && !offer_valid;
  endfunction

  function automatic bit script_done();
    return scripted_taken == scripted;
  endfunction

  // Count reads of a stream not yet taken by the planner
  function automatic int queued_reads(input int stream);
    int count;
    count = (offer_valid && offer_data[1:0] == KIND_READ && int'(offer_data[12:8]) == stream) ? 1 : 0;
    foreach (script[index]) begin
      if (script[index][1:0] == KIND_READ && int'(script[index][12:8]) == stream) begin
        count++;
      end
    end
    return count;
  endfunction

  // Pick a slot count, mostly short with a tail of long reads
  function automatic int pick_count(input int stream);
    int low;
    int high;
    int roll;
    int count;
    low = count_low[stream];
    high = count_high[stream];
    if (!mixed_lengths[stream] || high <= low) begin
      return low + $urandom_range(high - low);
    end
    roll = $urandom_range(99);
    if (roll < 35) begin
      count = 1;
    end
    else if (roll < 60) begin
      count = 2 + $urandom_range(6);
    end
    else if (roll < 85) begin
      count = 9 + $urandom_range(23);
    end
    else begin
      count = 33 + $urandom_range(31);
    end
    if (count < low) begin
      count = low;
    end
    if (count > high) begin
      count = high;
    end
    return count;
  endfunction

  // Make a malformed read of kind 0 (no slot), 1 (over 64 slots) or 2 (past slot 63)
  function automatic logic [127:0] malformed_read(input int stream, input int kind);
    int count;
    int first;
    if (kind == 0) begin
      return read_command(stream, $urandom, $urandom, $urandom_range(63), 0, 1'b0);
    end
    if (kind == 1) begin
      return read_command(stream, $urandom, $urandom, $urandom_range(63), 65 + $urandom_range(62), 1'b0);
    end
    first = 1 + $urandom_range(62);
    count = 65 - first + $urandom_range(first - 1);
    return read_command(stream, $urandom, $urandom, first, count, $urandom_range(1));
  endfunction

  // Make a malformed read, a reserved packet or a weight write
  function automatic logic [127:0] odd_packet(input int stream);
    int roll;
    roll = $urandom_range(99);
    if (roll < 60) begin
      return malformed_read(stream, roll / 20);
    end
    if (roll < 75) begin
      return reserved_command(stream);
    end
    return weight_command(stream, ($urandom_range(2) == 0) ? 0 : $urandom_range(40), $urandom_range(3) == 0);
  endfunction

  // Build the next generated packet, if a stream has room
  function automatic bit next_generated(output logic [127:0] word);
    int choices [$];
    int stream;
    int count;
    int first;
    int high;
    for (int candidate = 0; candidate < STREAMS; candidate++) begin
      if (stream_on[candidate] && outstanding[candidate] < stream_limit[candidate]) begin
        choices.push_back(candidate);
      end
    end
    if (choices.size() == 0) begin
      return 1'b0;
    end
    stream = choices[$urandom_range(choices.size() - 1)];
    if (odd_percent > 0 && $urandom_range(99) < odd_percent) begin
      word = odd_malformed_only ? malformed_read(stream, $urandom_range(2)) : odd_packet(stream);
      return 1'b1;
    end
    count = pick_count(stream);
    high = first_high[stream];
    if (high > SLOTS - count) begin
      high = SLOTS - count;
    end
    first = (high > first_low[stream]) ? first_low[stream] + $urandom_range(high - first_low[stream]) : first_low[stream];
    word = read_command(stream, $urandom, $urandom, first, count, $urandom_range(99) < critical_percent);
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Forget the offer and the counts as reset starts
    if (!live && was_live) begin
      if (offer_valid && offer_scripted) begin
        scripted_taken++;
      end
      offer_valid = 1'b0;
      for (int stream = 0; stream < STREAMS; stream++) begin
        outstanding[stream] = 0;
      end
    end

    if (live) begin
      // Count taken reads and releases
      if (cmd_valid && cmd_ready) begin
        if (offer_data[1:0] == KIND_READ) begin
          outstanding[offer_data[12:8]]++;
        end
        offer_valid = 1'b0;
        if (offer_scripted) begin
          scripted_taken++;
        end
        accepted++;
        last_accept_cycle = cycle;
      end
      if (rel_valid && rel_ready && outstanding[rel_data[29:25]] > 0) begin
        outstanding[rel_data[29:25]]--;
      end
    end

    // Load the next packet
    if (!offer_valid && script.size() > 0) begin
      offer_data = script.pop_front();
      offer_valid = 1'b1;
      offer_scripted = 1'b1;
    end
    else if (!offer_valid && live && traffic && $urandom_range(99) >= idle_percent) begin
      offer_valid = next_generated(offer_data);
      offer_scripted = 1'b0;
    end

    was_live = live;
  end

  // Drive the ports between edges
  always @(negedge clk) begin
    cmd_valid <= live && offer_valid;
    cmd_data <= offer_data;
    rel_ready <= live && !release_hold && ($urandom_range(99) < release_percent);
  end

endmodule
