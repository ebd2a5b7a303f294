// Read planner testbench

module read_planner_tb;
  import read_planner_tb_pkg::*;

  // Run settings
  real   period_ns = 1.176;
  string test = "workload";
  int    seed = 1;

  // Clock
  logic clk = 1'b0;
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Planner ports
  logic         rst_n = 1'b1;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         rel_valid;
  logic         rel_ready;
  logic [47:0]  rel_data;
  logic [7:0]   rd_valid;
  logic [7:0]   rd_ready;
  logic [63:0]  rd_data [CHANNELS];
  logic [7:0]   cpl_valid;
  logic [7:0]   cpl_ready;
  logic [31:0]  cpl_data [CHANNELS];
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         test_mode = 1'b0;

  // Bench state, with live changed only on a clock edge
  logic   live = 1'b0;
  logic   live_request = 1'b0;
  logic   scramble = 1'b1;
  longint cycle = 0;
  longint cycle_limit = 60000;
  int     errors = 0;

  // Channel settings
  int          ready_percent [CHANNELS];
  logic [7:0]  block_reads = '0;
  int          busy_low = 8;
  int          busy_high = 8;
  int          error_percent = 0;
  int          stray_percent = 0;
  logic [63:0] hold_die = '0;
  logic [7:0]  die_busy [CHANNELS];
  int          channel_errors [CHANNELS];

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ready_percent[channel] = 100;
    end
  end

  // Bench drivers and random inputs
  logic         host_cmd_valid;
  logic [127:0] host_cmd_data;
  logic         host_rel_ready;
  logic [7:0]   model_rd_ready;
  logic [7:0]   model_cpl_valid;
  logic [31:0]  model_cpl_data [CHANNELS];
  logic         noise_cmd_valid = 1'b0;
  logic [127:0] noise_cmd_data = '0;
  logic         noise_rel_ready = 1'b0;
  logic [7:0]   noise_rd_ready = '0;
  logic [7:0]   noise_cpl_valid = '0;
  logic [31:0]  noise_cpl_data [CHANNELS];
  logic [19:0]  noise_scan_in = '0;

  // Drive random inputs before a reset
  always @(negedge clk) begin
    if (scramble) begin
      noise_cmd_valid <= 1'($urandom);
      noise_cmd_data <= {$urandom, $urandom, $urandom, $urandom};
      noise_rel_ready <= 1'($urandom);
      noise_rd_ready <= 8'($urandom);
      noise_cpl_valid <= 8'($urandom);
      noise_scan_in <= 20'($urandom);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        noise_cpl_data[channel] <= $urandom;
      end
    end
  end

  assign cmd_valid = scramble ? noise_cmd_valid : host_cmd_valid;
  assign cmd_data = scramble ? noise_cmd_data : host_cmd_data;
  assign rel_ready = scramble ? noise_rel_ready : host_rel_ready;
  assign rd_ready = scramble ? noise_rd_ready : model_rd_ready;
  assign cpl_valid = scramble ? noise_cpl_valid : model_cpl_valid;
  assign scan_in = scramble ? noise_scan_in : '0;
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_completion_data
    assign cpl_data[channel] = scramble ? noise_cpl_data[channel] : model_cpl_data[channel];
  end

  read_planner dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_data      (rel_data),
    .ch0_rd_valid  (rd_valid[0]),
    .ch0_rd_ready  (rd_ready[0]),
    .ch0_rd_data   (rd_data[0]),
    .ch0_cpl_valid (cpl_valid[0]),
    .ch0_cpl_ready (cpl_ready[0]),
    .ch0_cpl_data  (cpl_data[0]),
    .ch1_rd_valid  (rd_valid[1]),
    .ch1_rd_ready  (rd_ready[1]),
    .ch1_rd_data   (rd_data[1]),
    .ch1_cpl_valid (cpl_valid[1]),
    .ch1_cpl_ready (cpl_ready[1]),
    .ch1_cpl_data  (cpl_data[1]),
    .ch2_rd_valid  (rd_valid[2]),
    .ch2_rd_ready  (rd_ready[2]),
    .ch2_rd_data   (rd_data[2]),
    .ch2_cpl_valid (cpl_valid[2]),
    .ch2_cpl_ready (cpl_ready[2]),
    .ch2_cpl_data  (cpl_data[2]),
    .ch3_rd_valid  (rd_valid[3]),
    .ch3_rd_ready  (rd_ready[3]),
    .ch3_rd_data   (rd_data[3]),
    .ch3_cpl_valid (cpl_valid[3]),
    .ch3_cpl_ready (cpl_ready[3]),
    .ch3_cpl_data  (cpl_data[3]),
    .ch4_rd_valid  (rd_valid[4]),
    .ch4_rd_ready  (rd_ready[4]),
    .ch4_rd_data   (rd_data[4]),
    .ch4_cpl_valid (cpl_valid[4]),
    .ch4_cpl_ready (cpl_ready[4]),
    .ch4_cpl_data  (cpl_data[4]),
    .ch5_rd_valid  (rd_valid[5]),
    .ch5_rd_ready  (rd_ready[5]),
    .ch5_rd_data   (rd_data[5]),
    .ch5_cpl_valid (cpl_valid[5]),
    .ch5_cpl_ready (cpl_ready[5]),
    .ch5_cpl_data  (cpl_data[5]),
    .ch6_rd_valid  (rd_valid[6]),
    .ch6_rd_ready  (rd_ready[6]),
    .ch6_rd_data   (rd_data[6]),
    .ch6_cpl_valid (cpl_valid[6]),
    .ch6_cpl_ready (cpl_ready[6]),
    .ch6_cpl_data  (cpl_data[6]),
    .ch7_rd_valid  (rd_valid[7]),
    .ch7_rd_ready  (rd_ready[7]),
    .ch7_rd_data   (rd_data[7]),
    .ch7_cpl_valid (cpl_valid[7]),
    .ch7_cpl_ready (cpl_ready[7]),
    .ch7_cpl_data  (cpl_data[7]),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  host_driver u_host (
    .clk       (clk),
    .live      (live),
    .cmd_valid (host_cmd_valid),
    .cmd_data  (host_cmd_data),
    .cmd_ready (cmd_ready),
    .rel_valid (rel_valid),
    .rel_ready (host_rel_ready),
    .rel_data  (rel_data)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    channel_model #(
      .CHANNEL (channel)
    ) u_channel (
      .clk           (clk),
      .live          (live),
      .rd_valid      (rd_valid[channel]),
      .rd_data       (rd_data[channel]),
      .rd_ready      (model_rd_ready[channel]),
      .cpl_valid     (model_cpl_valid[channel]),
      .cpl_data      (model_cpl_data[channel]),
      .cpl_ready     (cpl_ready[channel]),
      .ready_percent (ready_percent[channel]),
      .block_reads   (block_reads[channel]),
      .busy_low      (busy_low),
      .busy_high     (busy_high),
      .error_percent (error_percent),
      .stray_percent (stray_percent),
      .hold          (hold_die[channel * 8 +: 8]),
      .die_busy      (die_busy[channel]),
      .errors        (channel_errors[channel])
    );
  end

  scoreboard u_scoreboard (
    .clk       (clk),
    .live      (live),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .rel_valid (rel_valid),
    .rel_ready (rel_ready),
    .rel_data  (rel_data),
    .rd_valid  (rd_valid),
    .rd_ready  (rd_ready),
    .rd_data   (rd_data),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  // Messages
  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s: %s", cycle, test, text);
  endfunction

  // Add up the errors of every checker
  function automatic int error_total();
    int total;
    total = errors + u_scoreboard.errors;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      total += channel_errors[channel];
    end
    return total;
  endfunction

  // Give the totals and the verdict, and end the run
  function automatic void verdict();
    note($sformatf("%0d packets, %0d die reads, %0d completions, %0d dropped, %0d releases in %0d cycles",
                   u_scoreboard.commands, u_scoreboard.reads_total, u_scoreboard.completions, u_scoreboard.dropped,
                   u_scoreboard.releases, cycle));
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL %0d errors", error_total());
    end
    $finish;
  endfunction

  // End a run that asks for it at its first error. A die read for a stale tag can complete into the
  // planner's tag table, whose own assertions would then stop the simulation before the bench gives a verdict.
  bit stop_on_error = 1'b0;

  always @(negedge clk) begin
    if (stop_on_error && error_total() > 0) begin
      note("stopping at the first error");
      verdict();
    end
  end

  // Watchdog
  always @(posedge clk) begin
    live <= live_request;
    cycle <= cycle + 1;
    if (cycle == cycle_limit) begin
      $display("ERROR cycle %0d: watchdog, the run did not end", cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // Completion wait monitor
  int completion_wait [CHANNELS];
  int completion_wait_limit = 256;
  int longest_completion_wait = 0;

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      completion_wait[channel] = 0;
    end
  end

  always @(posedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (live && cpl_valid[channel] && !cpl_ready[channel]) begin
        completion_wait[channel]++;
        if (completion_wait[channel] > longest_completion_wait) begin
          longest_completion_wait = completion_wait[channel];
        end
        if (completion_wait[channel] == completion_wait_limit) begin
          fail($sformatf("completion on channel %0d waited %0d cycles for ch%0d_cpl_ready", channel,
                         completion_wait_limit, channel));
        end
      end
      else begin
        completion_wait[channel] = 0;
      end
    end
  end

  // Idle die monitor: a watched die must not stay idle while reads for it wait
  logic [63:0] watch_dies = '0;
  int          idle_streak [DIES];
  int          idle_limit = 32;

  initial begin
    for (int die = 0; die < DIES; die++) begin
      idle_streak[die] = 0;
    end
  end

  always @(posedge clk) begin
    for (int die = 0; die < DIES; die++) begin
      if (live && watch_dies[die] && !die_busy[die / 8][die % 8] && u_scoreboard.unread[die] > 0 && rd_ready[die / 8]) begin
        idle_streak[die]++;
        if (idle_streak[die] == idle_limit) begin
          fail($sformatf("die %0d idle for %0d cycles with %0d slots waiting for it", die, idle_limit,
                         u_scoreboard.unread[die]));
        end
      end
      else begin
        idle_streak[die] = 0;
      end
    end
  end

  // Step to the middle of a later cycle
  task automatic tick(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic bit outputs_quiet();
    return !cmd_ready && !rel_valid && rd_valid == '0 && cpl_ready == '0;
  endfunction

  function automatic string output_levels();
    return $sformatf("cmd_ready %0d, rel_valid %0d, rd_valid %02h, cpl_ready %02h", cmd_ready, rel_valid, rd_valid, cpl_ready);
  endfunction

  // Reset the planner, checking its outputs while it is in reset. With bypass, test_mode is high
  // through the reset, so the pin skips the two synchronizer flops and acts two edges sooner.
  task automatic reset_planner(input int length, input bit early_read, input bit bypass);
    int delay;
    delay = bypass ? 2 : 4;
    live_request = 1'b0;
    @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    test_mode = bypass;
    scramble = 1'b0;
    for (int edge_count = 1; edge_count <= length; edge_count++) begin
      @(negedge clk);
      if (edge_count >= delay && !outputs_quiet()) begin
        fail($sformatf("%0d cycles into reset: %s", edge_count, output_levels()));
      end

      // Queue a read to be offered in the first cycle after reset
      if (edge_count == 2 && early_read) begin
        u_host.send(read_command(1, $urandom, $urandom, 2, 3, 1'b0));
      end
    end
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count < delay; edge_count++) begin
      @(negedge clk);
      if (!outputs_quiet()) begin
        fail($sformatf("%0d cycles after rst_n rose: %s", edge_count, output_levels()));
      end
    end
    live_request = 1'b1;
    @(negedge clk);
    if (cpl_ready != 8'hff) begin
      fail($sformatf("completion ports not ready in the first cycle after reset (cpl_ready %02h)", cpl_ready));
    end

    // Leave test mode once the synchronizer holds the released pin
    test_mode = 1'b0;
  endtask

  // Start from random inputs, then reset
  task automatic start_run(input int reset_length);
    tick(12);
    reset_planner(reset_length, 1'b0, 1'b0);
    note($sformatf("planner out of a %0d-cycle reset", reset_length));
  endtask

  // Wait until every command is released and every die is idle
  task automatic wait_quiet(input int limit, input string what);
    int waited;
    waited = 0;
    while (!(u_host.idle() && u_scoreboard.open_commands == 0 && !u_scoreboard.held_valid && die_busy_all() == '0)) begin
      tick(1);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: planner not empty after %0d cycles (%0d commands open)", what, limit,
                       u_scoreboard.open_commands));
        u_scoreboard.check_empty(what);
        return;
      end
    end
    tick(4);
  endtask

  function automatic logic [63:0] die_busy_all();
    logic [63:0] busy;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      busy[channel * 8 +: 8] = die_busy[channel];
    end
    return busy;
  endfunction

  // Wait until the planner has taken every scripted packet
  task automatic wait_sent(input int limit, input string what);
    int waited;
    waited = 0;
    while (!u_host.script_done()) begin
      tick(1);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%s: packet not taken after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  // Packets
  function automatic void set_slot(input int stream, input int slot, input logic [31:0] entry);
    u_host.send(layout_command(stream, slot, entry));
  endfunction

  function automatic int next_tag(input int stream);
    return stream * RING + (u_scoreboard.next_sequence[stream] + u_scoreboard.held_reads(stream) + u_host.queued_reads(stream)) % RING;
  endfunction

  function automatic int send_read(input int stream, input int first, input int count, input bit critical);
    int tag;
    tag = next_tag(stream);
    u_host.send(read_command(stream, $urandom, $urandom, first, count, critical));
    return tag;
  endfunction

  // Spread a stream's slots over all 64 dies, one slot to a die
  function automatic void map_spread(input int stream, input int offset);
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_slot(stream, slot, layout_entry(1'b1, (9 * slot + offset) % DIES, $urandom_range(3), stream * SLOTS + slot));
    end
  endfunction

  // Put 60% of a stream's slots on the 16 dies of one channel group, picked at random, and the rest on the
  // other 48 dies
  function automatic void map_heavy(input int stream, input int group);
    int die;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if ($urandom_range(99) < 60) begin
        die = 16 * group + $urandom_range(15);
      end
      else begin
        die = (16 * group + 16 + $urandom_range(47)) % DIES;
      end
      set_slot(stream, slot, layout_entry(1'b1, die, $urandom_range(3), stream * SLOTS + slot));
    end
  endfunction

  // Wait for a command's first die read and give its latency
  task automatic first_read(input int tag, output int latency);
    int waited;
    waited = 0;
    latency = 1000;
    wait_sent(400, "first-read command");
    while (!u_scoreboard.first_read_seen[tag]) begin
      tick(1);
      waited++;
      if (waited == 400) begin
        fail($sformatf("tag %0d has no die read after 400 cycles", tag));
        return;
      end
    end
    latency = int'(u_scoreboard.first_read_cycle[tag] - u_scoreboard.accept_cycle[tag]);
  endtask

  // Send one read into an empty planner and time its first die read
  task automatic probe(input int stream, input int first, input int count, input bit bound, inout int worst);
    int tag;
    int latency;
    wait_quiet(3000, "probe");
    tag = send_read(stream, first, count, 1'b0);
    first_read(tag, latency);
    if (latency > worst) begin
      worst = latency;
    end
    note($sformatf("stream %0d slots %0d+%0d: first die read %0d cycles after acceptance", stream, first, count, latency));
    if (bound) begin
      assert (latency <= 12)
      else fail($sformatf("first die read of tag %0d came %0d cycles after acceptance, over 12", tag, latency));
    end
  endtask

  // Count die reads on a set of dies
  function automatic longint reads_on(input logic [63:0] dies);
    longint total;
    total = 0;
    for (int die = 0; die < DIES; die++) begin
      if (dies[die]) begin
        total += u_scoreboard.reads_by_die[die];
      end
    end
    return total;
  endfunction

  // Measure die reads per 1000 cycles on a set of dies
  task automatic measure_rate(input int length, input logic [63:0] dies, output int rate);
    longint earlier;
    longint stalled;
    longint empty;
    longint lag_total;
    longint lag_count;
    longint wait_total;
    longint wait_count;
    longint channel_reads [CHANNELS];
    longint life_total;
    string  by_channel;
    earlier = reads_on(dies);
    stalled = u_scoreboard.port_stalled;
    empty = u_scoreboard.port_empty;
    lag_total = u_scoreboard.release_lag_total;
    lag_count = u_scoreboard.release_lag_count;
    wait_total = u_scoreboard.first_read_total;
    wait_count = u_scoreboard.first_read_count;
    life_total = u_scoreboard.life_total;
    u_scoreboard.life_longest = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_reads[channel] = reads_on(64'hff << (8 * channel));
    end
    u_scoreboard.release_lag_longest = 0;
    longest_completion_wait = 0;
    tick(length);
    rate = int'(((reads_on(dies) - earlier) * 1000 + length / 2) / length);
    lag_count = u_scoreboard.release_lag_count - lag_count;
    lag_total = u_scoreboard.release_lag_total - lag_total;
    wait_count = u_scoreboard.first_read_count - wait_count;
    wait_total = u_scoreboard.first_read_total - wait_total;
    life_total = u_scoreboard.life_total - life_total;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_reads[channel] = reads_on(64'hff << (8 * channel)) - channel_reads[channel];
    end
    note($sformatf("window of %0d cycles: command port stalled %0d cycles and empty %0d cycles", length,
                   u_scoreboard.port_stalled - stalled, u_scoreboard.port_empty - empty));
    note($sformatf("%0d releases, %.1f cycles from last completion to release on average, %0d at most, completions waited up to %0d cycles",
                   lag_count, (lag_count == 0) ? 0.0 : real'(lag_total) / real'(lag_count), u_scoreboard.release_lag_longest,
                   longest_completion_wait));
    by_channel = "";
    for (int channel = 0; channel < CHANNELS; channel++) begin
      by_channel = {by_channel, $sformatf(" %0d", channel_reads[channel])};
    end
    note($sformatf("%.1f cycles from acceptance to first die read and %.1f to release on average, %0d at most",
                   (wait_count == 0) ? 0.0 : real'(wait_total) / real'(wait_count),
                   (lag_count == 0) ? 0.0 : real'(life_total) / real'(lag_count), u_scoreboard.life_longest));
    note({"die reads by channel:", by_channel});
  endtask

  function automatic void traffic_streams(input int low, input int high, input int low_count, input int high_count,
                                          input bit mixed);
    for (int stream = low; stream <= high; stream++) begin
      u_host.set_stream(stream, 1'b1, 0, SLOTS - 1, low_count, high_count, mixed);
    end
  endfunction

  function automatic void traffic_off();
    u_host.traffic = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      u_host.stream_on[stream] = 1'b0;
    end
  endfunction

  // Sustained workload, with the throughput and first-read figures
  task automatic run_workload();
    int worst;
    int rate;
    int window = 6000;
    int read_cycles = 16;
    real window_start;
    real window_end;
    worst = 0;
    note("mapping streams 0 to 7, one die per slot");
    for (int stream = 0; stream < 8; stream++) begin
      map_spread(stream, 8 * stream);
    end
    wait_sent(4000, "layout");

    // Keep every die busy for a set time, like a page read
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("read_cycles=%d", read_cycles));
    busy_low = read_cycles;
    busy_high = read_cycles;
    note("first-read probes on an empty planner");
    probe(0, 0, 1, 1'b0, worst);
    probe(3, 17, 4, 1'b0, worst);
    probe(5, 0, 64, 1'b0, worst);
    probe(7, 63, 1, 1'b0, worst);
    probe(1, 30, 9, 1'b0, worst);
    probe(6, 2, 33, 1'b0, worst);

    note("sustained traffic on streams 0 to 7, mixed lengths");
    error_percent = 1;
    traffic_streams(0, 7, 1, SLOTS, 1'b1);
    u_host.traffic = 1'b1;
    tick(1500);
    window_start = $realtime;
    measure_rate(window, '1, rate);
    window_end = $realtime;
    note($sformatf("%0d die reads per 1000 cycles over %0d cycles, %0d completions, %0d releases so far", rate, window,
                   u_scoreboard.completions, u_scoreboard.releases));
    traffic_off();
    wait_quiet(6000, "workload drain");
    error_percent = 0;

    note("first-read probes after the traffic");
    probe(2, 5, 1, 1'b0, worst);
    probe(4, 40, 24, 1'b0, worst);
    probe(0, 60, 4, 1'b0, worst);
    $display("FIGURE die_reads_per_kcycle %0d", rate);
    $display("FIGURE first_read_cycles %0d", worst);
    $display("FIGURE steady_start_ns %0d", longint'(window_start));
    $display("FIGURE steady_end_ns %0d", longint'(window_end));
  endtask

  // Back-to-back reads, reuse of a tag word, the first-read bound and plane merges
  task automatic run_ordering();
    int worst;
    int tag;
    int tags [4];
    int order [3][8];
    int merged;
    worst = 0;
    note("mapping streams 1 to 4");
    for (int stream = 1; stream <= 4; stream++) begin
      map_spread(stream, 3 * stream);
    end
    wait_sent(2000, "layout");

    // Back-to-back reads of one stream
    note("16 back-to-back reads of stream 1, twice");
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < RING; index++) begin
        void'(send_read(1, index * 3, 1 + (index % 3), 1'(index % 2)));
      end
      wait_quiet(2000, "back-to-back reads");
    end
    note("back-to-back reads of streams 1 to 4 in turn");
    for (int index = 0; index < 48; index++) begin
      void'(send_read(1 + index % 4, $urandom_range(60), 1 + $urandom_range(3), 1'($urandom)));
    end
    wait_quiet(3000, "interleaved reads");

    // Tag word reuse: tags 0 to 3 of stream 6 share a word of the count table
    note("stream 6: completions of tags 0 to 3 on consecutive cycles after reuse");
    set_slot(6, 0, layout_entry(1'b1, 4, 0, 10));
    set_slot(6, 1, layout_entry(1'b1, 5, 0, 11));
    for (int die = 0; die < 4; die++) begin
      set_slot(6, 2 + die, layout_entry(1'b1, die, 0, 20 + die));
    end
    set_slot(6, 6, layout_entry(1'b1, 6, 0, 30));
    set_slot(6, 7, layout_entry(1'b1, 7, 0, 31));
    set_slot(6, 8, layout_entry(1'b1, 16, 1, 40));
    set_slot(6, 9, layout_entry(1'b1, 17, 2, 41));
    for (int slot = 10; slot < SLOTS; slot++) begin
      set_slot(6, slot, layout_entry(1'b1, 24 + slot % 40, 0, 100 + slot));
    end
    order = '{'{0, 4, 1, 5, 2, 6, 3, 7}, '{4, 0, 5, 1, 6, 2, 7, 3}, '{4, 5, 0, 1, 6, 7, 2, 3}};
    wait_quiet(2000, "stream 6 layout");
    for (int pattern = 0; pattern < 3; pattern++) begin
      // Give tag 1 a two-completion command, then wrap the ring
      while (next_tag(6) % RING != 0) begin
        void'(send_read(6, 10 + $urandom_range(50), 1, 1'b0));
      end
      void'(send_read(6, 10, 1, 1'b0));
      void'(send_read(6, 8, 2, 1'b1));
      for (int index = 2; index < RING; index++) begin
        void'(send_read(6, 10 + index, 1, 1'b0));
      end
      wait_quiet(2000, "stream 6 fill");

      // Hold channel 0 and issue tags 0 to 3 again
      hold_die[7:0] = 8'hff;
      tags[0] = send_read(6, 0, 2, 1'b0);
      tags[1] = send_read(6, 2, 4, 1'b1);
      tags[2] = send_read(6, 6, 1, 1'b0);
      tags[3] = send_read(6, 7, 1, 1'b1);
      wait_sent(400, "tag reuse reads");
      for (int waited = 0; waited < 400 && die_busy[0] != 8'hff; waited++) begin
        tick(1);
      end
      if (die_busy[0] != 8'hff) begin
        fail($sformatf("channel 0 dies not all busy with tags %0d to %0d (busy %02h)", tags[0], tags[3], die_busy[0]));
      end
      tick(8);
      for (int step = 0; step < 8; step++) begin
        hold_die[order[pattern][step]] = 1'b0;
        tick(1);
      end
      wait_quiet(2000, "tag reuse");
      if (u_scoreboard.release_cycle[tags[1]] <= u_scoreboard.release_cycle[tags[0]]) begin
        fail($sformatf("tag %0d released before tag %0d", tags[1], tags[0]));
      end
      note($sformatf("pattern %0d: tag %0d released with 4 slots, after its four completions", pattern, tags[1]));
    end

    shared_words();

    // First read after a 64-slot read of a weight-1 stream
    note("streams 9 and 10 of weight 1 and 0: 64-slot read, then a one-slot read");
    map_spread(9, 5);
    map_spread(10, 21);
    u_host.send(weight_command(9, 1, 1'b0));
    u_host.send(weight_command(10, 0, 1'b0));
    wait_sent(2000, "layout");
    busy_low = 4;
    busy_high = 12;
    for (int stream = 9; stream <= 10; stream++) begin
      void'(send_read(stream, 0, 1, 1'b0));
      void'(send_read(stream, 0, 64, 1'b0));
      wait_quiet(2000, "64-slot read");
      probe(stream, 7, 1, 1'b1, worst);
      void'(send_read(stream, 0, 64, 1'b0));
      void'(send_read(stream, 0, 64, 1'b1));
      probe(stream, 33, 1, 1'b1, worst);
    end
    probe(2, 0, 64, 1'b1, worst);
    probe(3, 61, 3, 1'b1, worst);
    probe(4, 12, 4, 1'b1, worst);

    // Four planes of an idle die leave as one die read
    note("stream 12: four-plane groups on idle dies");
    for (int plane = 0; plane < 4; plane++) begin
      set_slot(12, 8 + plane, layout_entry(1'b1, 9, plane, 100));
      set_slot(12, 21 + plane, layout_entry(1'b1, 41, 3 - plane, 200));
    end
    for (int plane = 0; plane < 3; plane++) begin
      set_slot(12, 30 + plane, layout_entry(1'b1, 50, plane, 300));
    end
    set_slot(12, 40, layout_entry(1'b1, 20, 0, 5));
    set_slot(12, 41, layout_entry(1'b1, 20, 1, 5));
    set_slot(12, 42, layout_entry(1'b1, 20, 2, 6));
    set_slot(12, 43, layout_entry(1'b1, 20, 3, 6));
    check_reads(12, 8, 4, 1, 4'hf);
    check_reads(12, 21, 4, 1, 4'hf);
    check_reads(12, 30, 3, 1, 4'h7);
    check_reads(12, 40, 4, 2, 4'hc);

    // Reads waiting for a busy die are merged
    note("stream 13: reads waiting for busy die 9 are merged");
    set_slot(13, 0, layout_entry(1'b1, 9, 0, 7));
    set_slot(13, 1, layout_entry(1'b1, 10, 0, 7));
    set_slot(13, 2, layout_entry(1'b1, 9, 1, 7));
    set_slot(13, 3, layout_entry(1'b1, 9, 3, 7));
    set_slot(14, 0, layout_entry(1'b1, 9, 2, 900));
    wait_quiet(2000, "merge layout");
    hold_die[9] = 1'b1;
    void'(send_read(14, 0, 1, 1'b0));
    for (int waited = 0; waited < 400 && !die_busy[1][1]; waited++) begin
      tick(1);
    end
    tag = send_read(13, 0, 4, 1'b0);
    tick(60);
    hold_die[9] = 1'b0;
    wait_quiet(2000, "merge");
    merged = u_scoreboard.die_reads[tag];
    if (merged != 2 || u_scoreboard.last_mask[tag] != 4'b1011) begin
      fail($sformatf("tag %0d: %0d die reads, last plane mask %04b; expected die 10 alone and one merged read 1011 on die 9",
                     tag, merged, u_scoreboard.last_mask[tag]));
    end
    else begin
      note("die 9 got one merged read with planes 0, 1 and 3");
    end
    merge_rules();
    exact_credits();
    $display("FIGURE first_read_cycles %0d", worst);
  endtask

  // Seven reads of one command wait for each busy die. The third and fourth join the first and second,
  // while reads of another block, or of a plane already taken, stay apart, so each command leaves as five
  // die reads. The seventh reaches the lookahead only after its first read has left. Three one-slot reads
  // per die between rounds move the free lookahead entry on by one, so the four rounds merge into every entry.
  task automatic merge_rules();
    int stream;
    int first;
    int tags [DIES];
    note("every die busy, then a command per die with reads that may and may not be merged, four rounds");
    for (int die = 0; die < DIES; die++) begin
      set_slot(17, die, layout_entry(1'b1, die, 0, 3900 + die));
    end
    for (int die = 0; die < DIES; die++) begin
      stream = 18 + die / 8;
      first = 8 * (die % 8);
      set_slot(stream, first, layout_entry(1'b1, die, 0, 4000));
      set_slot(stream, first + 1, layout_entry(1'b1, die, 1, 4001));
      set_slot(stream, first + 2, layout_entry(1'b1, die, 2, 4000));
      set_slot(stream, first + 3, layout_entry(1'b1, die, 0, 4001));
      set_slot(stream, first + 4, layout_entry(1'b1, die, 0, 4000));
      set_slot(stream, first + 5, layout_entry(1'b1, die, 1, 4002));
      set_slot(stream, first + 6, layout_entry(1'b1, die, 2, 4003));
    end
    wait_quiet(4000, "merge layout");
    busy_low = 4;
    busy_high = 4;

    for (int round = 0; round < 4; round++) begin
      if (round > 0) begin
        for (int shift = 0; shift < 3; shift++) begin
          void'(send_read(17, 0, SLOTS, 1'b0));
        end
        wait_quiet(2000, "merge shift");
      end
      hold_die = '1;
      void'(send_read(17, 0, SLOTS, 1'b0));
      wait_busy('1, "merge rules");

      // Slot 7 of each command is not mapped
      for (int die = 0; die < DIES; die++) begin
        tags[die] = send_read(18 + die / 8, 8 * (die % 8), 8, 1'(die % 2));
      end
      wait_sent(2000, "merge rules");
      tick(500);
      hold_die = '0;
      wait_quiet(3000, "merge rules");
      foreach (tags[die]) begin
        if (u_scoreboard.die_reads[tags[die]] != 5) begin
          fail($sformatf("merge round %0d: die %0d got %0d die reads for its seven slots, expected 5", round, die,
                         u_scoreboard.die_reads[tags[die]]));
        end
      end
    end
  endtask

  // A die has 32 credits. With each die of group 0 held busy, a command of 33 reads for it gets its first
  // read onto the channel and 32 waiting, so its next slot, on a free die, is read at once. A command of 34
  // reads waits for a credit, and its next slot with it.
  task automatic exact_credits();
    int tags [16];
    note("dies 0 to 15 held busy, commands of 33 and then 34 reads for each, with one more slot on a free die");
    for (int die = 0; die < 16; die++) begin
      for (int slot = 0; slot < 34; slot++) begin
        set_slot(16 + die, slot, layout_entry(1'b1, die, 0, 5000 + slot));
      end
      set_slot(16 + die, 34, layout_entry(1'b1, 32 + die, 0, 5100));
    end
    wait_quiet(4000, "credit layout");
    busy_low = 4;
    busy_high = 4;
    for (int extra = 0; extra < 2; extra++) begin
      hold_die[15:0] = '1;
      for (int die = 0; die < 16; die++) begin
        tags[die] = send_read(16 + die, 1 - extra, 34 + extra, 1'b0);
      end
      wait_sent(2000, "credit reads");
      tick(800);
      for (int die = 0; die < 16; die++) begin
        if (extra == 0 && !u_scoreboard.read_slots[tags[die]][34]) begin
          fail($sformatf("die %0d held with 33 reads: the slot on die %0d was not read", die, 32 + die));
        end
        if (extra == 1 && u_scoreboard.read_slots[tags[die]][34]) begin
          fail($sformatf("die %0d held with 34 reads: the slot on die %0d was read before a credit returned", die,
                         32 + die));
        end
      end
      hold_die[15:0] = '0;
      wait_quiet(4000, "credit reads");
    end
  endtask

  // Wait until every die of a set is busy
  task automatic wait_busy(input logic [63:0] dies, input string what);
    int waited;
    waited = 0;
    while ((die_busy_all() & dies) != dies && waited < 400) begin
      tick(1);
      waited++;
    end
    if ((die_busy_all() & dies) != dies) begin
      fail($sformatf("%s: dies %016h not all busy (busy %016h)", what, dies, die_busy_all()));
    end
  endtask

  // Wait until no die of a set is busy
  task automatic wait_idle(input logic [63:0] dies, input string what);
    int waited;
    waited = 0;
    while ((die_busy_all() & dies) != '0 && waited < 400) begin
      tick(1);
      waited++;
    end
    if ((die_busy_all() & dies) != '0) begin
      fail($sformatf("%s: dies %016h still busy (busy %016h)", what, dies, die_busy_all()));
    end
  endtask

  // Tags s and s + 4 of one stream, completing close together
  task automatic shared_words();
    int tags [8];
    int first [3][2];
    int late [3][4];
    int early [4];
    int later;
    int tag;
    logic [63:0] late_dies;
    logic [63:0] early_dies;
    note("stream 15: second completions of tags 0 and 4, and 1 and 5, at offsets of -3 to 3 cycles");

    // Two-slot reads, each with a late die and an early die
    first = '{'{4, 6}, '{8, 10}, '{12, 14}};
    late = '{'{0, 1, 8, 16}, '{0, 1, 2, 24}, '{0, 1, 17, 9}};
    set_slot(15, 0, layout_entry(1'b1, 0, 0, 1500));
    set_slot(15, 1, layout_entry(1'b1, 32, 0, 1501));
    set_slot(15, 2, layout_entry(1'b1, 1, 1, 1502));
    set_slot(15, 3, layout_entry(1'b1, 33, 1, 1503));
    for (int variant = 0; variant < 3; variant++) begin
      set_slot(15, first[variant][0], layout_entry(1'b1, late[variant][2], 2, 1510 + variant));
      set_slot(15, first[variant][0] + 1, layout_entry(1'b1, 40 + variant, 2, 1520 + variant));
      set_slot(15, first[variant][1], layout_entry(1'b1, late[variant][3], 3, 1530 + variant));
      set_slot(15, first[variant][1] + 1, layout_entry(1'b1, 48 + variant, 3, 1540 + variant));
    end
    for (int slot = 16; slot < 20; slot++) begin
      set_slot(15, slot, layout_entry(1'b1, 40 + slot, 0, 1500 + slot));
    end
    busy_low = 4;
    busy_high = 4;

    for (int variant = 0; variant < 3; variant++) begin
      early = '{32, 33, 40 + variant, 48 + variant};
      late_dies = '0;
      early_dies = '0;
      for (int index = 0; index < 4; index++) begin
        late_dies[late[variant][index]] = 1'b1;
        early_dies[early[index]] = 1'b1;
      end
      for (int offset = -3; offset <= 3; offset++) begin
        // Wrap the ring back to sequence 0
        while (next_tag(15) % RING != 0) begin
          void'(send_read(15, 16 + $urandom_range(3), 1, 1'b0));
        end
        wait_quiet(2000, "stream 15 wrap");

        // Tags 0, 1, 4 and 5 read two dies each, tags 2, 3, 6 and 7 one free die
        hold_die = late_dies | early_dies;
        tags[0] = send_read(15, 0, 2, 1'b0);
        tags[1] = send_read(15, 2, 2, 1'b1);
        tags[2] = send_read(15, 16, 1, 1'b0);
        tags[3] = send_read(15, 17, 1, 1'b1);
        tags[4] = send_read(15, first[variant][0], 2, 1'b1);
        tags[5] = send_read(15, first[variant][1], 2, 1'b0);
        tags[6] = send_read(15, 18, 1, 1'b0);
        tags[7] = send_read(15, 19, 1, 1'b0);
        wait_sent(400, "shared word reads");
        wait_busy(late_dies | early_dies, "shared word reads");

        // Count one completion of each command first
        hold_die = late_dies;
        wait_idle(early_dies, "first completions");
        tick(8);

        // Let tags 0 and 1 go at step 3 and tags 4 and 5 at step 3 + offset
        for (int step = 0; step < 7; step++) begin
          if (step == 3) begin
            hold_die[late[variant][0]] = 1'b0;
            hold_die[late[variant][1]] = 1'b0;
          end
          if (step == 3 + offset) begin
            hold_die[late[variant][2]] = 1'b0;
            hold_die[late[variant][3]] = 1'b0;
          end
          tick(1);
        end
        wait_quiet(2000, "shared word completions");
        for (int index = 1; index < 8; index++) begin
          if (u_scoreboard.release_cycle[tags[index]] <= u_scoreboard.release_cycle[tags[index - 1]]) begin
            fail($sformatf("tag %0d released before tag %0d", tags[index], tags[index - 1]));
          end
        end
      end
      note($sformatf("layout %0d: late dies %0d, %0d, %0d and %0d, every release in order with 2 slots", variant,
                     late[variant][0], late[variant][1], late[variant][2], late[variant][3]));
    end

    // Intake writes the CID lane of tag s + 4 while release reads the word for tag s
    note("stream 15: a read given tag s + 4 in each cycle around the release of tag s");
    for (int delay = 0; delay < 12; delay++) begin
      wait_quiet(2000, "CID word");
      hold_die[0] = 1'b1;
      tag = send_read(15, 0, 1, 1'(delay % 2));
      for (int index = 0; index < 3; index++) begin
        void'(send_read(15, 16 + index, 1, 1'b0));
      end
      wait_sent(400, "CID word reads");
      wait_busy(64'h1, "CID word reads");
      tick(12);
      hold_die[0] = 1'b0;
      tick(delay);
      later = send_read(15, 19, 1, 1'(delay % 3 == 0));
      if (later % RING != (tag + 4) % RING) begin
        fail($sformatf("read after tag %0d takes tag %0d, expected four apart", tag, later));
      end
    end
    wait_quiet(2000, "CID word");
  endtask

  // Send a read on an empty planner and check its die read count and last plane mask
  task automatic check_reads(input int stream, input int first, input int count, input int reads, input logic [3:0] mask);
    int tag;
    wait_quiet(2000, "plane groups");
    tag = send_read(stream, first, count, 1'b0);
    wait_quiet(2000, "plane groups");
    if (u_scoreboard.die_reads[tag] != reads || u_scoreboard.last_mask[tag] != mask) begin
      fail($sformatf("tag %0d slots %0d+%0d: %0d die reads, last mask %04b; expected %0d, last mask %04b", tag, first,
                     count, u_scoreboard.die_reads[tag], u_scoreboard.last_mask[tag], reads, mask));
    end
  endtask

  // Layout writes in mid-traffic and in every cycle of a walk
  task automatic run_layout();
    int tag;
    int stream;
    int slot;
    int offsets [4];
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    note("mapping streams 0 to 5, with four-plane groups on die 5");
    for (stream = 0; stream < 6; stream++) begin
      map_spread(stream, 7 * stream);
    end
    for (int plane = 0; plane < 4; plane++) begin
      set_slot(2, 12 + plane, layout_entry(1'b1, 5, plane, 2572));
    end
    set_slot(3, 40, layout_entry(1'b1, 5, 1, 2600));
    set_slot(4, 3, layout_entry(1'b1, 5, 2, 2610));
    wait_sent(3000, "layout");

    note("traffic with layout, weight and reserved packets in between");
    busy_low = 2;
    busy_high = 30;
    traffic_streams(0, 5, 1, 32, 1'b1);
    u_host.traffic = 1'b1;
    for (int step = 0; step < 60; step++) begin
      tick(20 + $urandom_range(30));
      case (step % 6)
        0: begin
          // Move the die 5 slots to die 2, and back
          for (int plane = 0; plane < 4; plane++) begin
            set_slot(2, 12 + plane, layout_entry(1'b1, (step % 12 == 0) ? 2 : 5, plane, 2572));
          end
          set_slot(3, 40, layout_entry(1'b1, (step % 12 == 0) ? 2 : 5, 1, 2600));
        end
        1: begin
          stream = $urandom_range(5);
          slot = $urandom_range(63);
          set_slot(stream, slot, layout_entry($urandom_range(6) != 0, $urandom_range(63), $urandom_range(3),
                                              {6'($urandom_range(31)), 6'(slot)}));
        end
        2: u_host.send(reserved_command($urandom_range(31)));
        3: u_host.send(weight_command($urandom_range(5), $urandom_range(3) == 0 ? 0 : $urandom_range(40), 1'($urandom)));
        4: set_slot(4, 3, layout_entry(1'b1, (step % 12 == 4) ? 2 : 5, 2, 2610));
        default: begin
          stream = $urandom_range(5);
          for (int index = 0; index < 4; index++) begin
            slot = $urandom_range(63);
            set_slot(stream, slot, layout_entry(1'b1, $urandom_range(63), $urandom_range(3), {6'($urandom_range(31)), 6'(slot)}));
          end
        end
      endcase
    end
    traffic_off();
    wait_quiet(4000, "mid-traffic layout writes");

    // A layout write offered in each cycle of a walk
    note("stream 20: a layout write in each cycle of a 12-slot walk");
    busy_low = 6;
    busy_high = 6;
    for (slot = 0; slot < 12; slot++) begin
      set_slot(20, slot, layout_entry(1'b1, 8 + 5 * slot, slot % 4, 400 + slot));
    end
    wait_sent(400, "layout");
    offsets = '{11, 0, 5, 8};
    for (int pass = 0; pass < 4; pass++) begin
      slot = offsets[pass];
      for (int delay = 1; delay <= ((pass == 0) ? 24 : 12); delay++) begin
        wait_quiet(2000, "walk");
        old_entry = u_scoreboard.layout[20][slot];
        new_entry = (old_entry[6:1] == 6'd5) ? layout_entry(1'b1, 2, old_entry[8:7], old_entry[20:9])
                  : (old_entry[6:1] == 6'd2) ? layout_entry(1'b1, 5, old_entry[8:7], old_entry[20:9])
                  : layout_entry(1'b1, (delay % 2 == 0) ? 5 : 2, $urandom_range(3), 600 + slot);
        tag = send_read(20, 0, 12, 1'b0);
        if (delay > 1) begin
          wait_sent(400, "walk read");
          tick(delay - 2);
        end
        set_slot(20, slot, new_entry);
        void'(send_read(20, 0, 12, 1'b0));
      end
    end
    wait_quiet(2000, "walk");
  endtask

  // Zero weights, malformed reads, reserved packets and unmapped slots
  task automatic run_malformed();
    int tag;
    note("mapping streams 0 to 5 with a quarter of the slots unmapped, stream 3 at weight 0");
    for (int stream = 0; stream < 6; stream++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        set_slot(stream, slot, layout_entry($urandom_range(3) != 0, (9 * slot + 5 * stream) % DIES, $urandom_range(3),
                                            stream * SLOTS + slot));
      end
    end
    u_host.send(weight_command(3, 0, 1'b0));
    wait_sent(3000, "layout");

    note("traffic with malformed reads, reserved packets and weight writes of 0");
    busy_low = 2;
    busy_high = 24;
    error_percent = 10;
    traffic_streams(0, 5, 1, SLOTS, 1'b1);
    u_host.odd_percent = 15;
    u_host.traffic = 1'b1;
    tick(1000);
    note("layout writes to the weight-0 stream in mid-traffic");
    for (int slot = 0; slot < 8; slot++) begin
      set_slot(3, slot, layout_entry(1'b1, 40 + slot, slot % 4, 700 + slot));
    end
    u_host.send(weight_command(3, 0, 1'b0));
    wait_sent(3000, "layout write behind malformed reads");
    tick(1000);
    traffic_off();
    u_host.odd_percent = 0;
    wait_quiet(4000, "malformed traffic");

    // A full ring of malformed reads, then normal reads
    note("stream 7: 20 malformed reads in a row, a layout write, then normal reads");
    for (int index = 0; index < 20; index++) begin
      case (index % 3)
        0: void'(send_read(7, index, 0, 1'b0));
        1: void'(send_read(7, 3, 65 + index, 1'b1));
        default: void'(send_read(7, 63 - index, 2 + index, 1'b0));
      endcase
    end
    set_slot(7, 0, layout_entry(1'b1, 33, 1, 5));
    set_slot(7, 1, layout_entry(1'b1, 34, 2, 6));
    tag = send_read(7, 0, 2, 1'b0);
    void'(send_read(7, 0, 64, 1'b0));
    void'(send_read(7, 1, 1, 1'b0));
    wait_quiet(3000, "after malformed reads");
    if (!u_scoreboard.released[tag]) begin
      fail($sformatf("read tag %0d after malformed reads was not released", tag));
    end

    // Reads of a stream with no layout at all
    note("stream 9: reads of unmapped slots only");
    for (int index = 0; index < 18; index++) begin
      void'(send_read(9, $urandom_range(32), 1 + $urandom_range(31), 1'($urandom)));
    end
    u_host.send(reserved_command(9));
    wait_quiet(3000, "unmapped reads");
    error_percent = 0;
  endtask

  // Resets in mid-traffic, with stale completions after them
  task automatic run_reset();
    int length;
    for (int round = 0; round < 6; round++) begin
      note($sformatf("round %0d: mapping streams 0 to 3, slots 0 to 23", round));
      for (int stream = 0; stream < 4; stream++) begin
        for (int slot = 0; slot < 24; slot++) begin
          set_slot(stream, slot, layout_entry(1'b1, (9 * slot + 16 * stream + round) % DIES, $urandom_range(3),
                                              stream * SLOTS + slot));
        end
      end
      busy_low = 4;
      busy_high = 40;
      error_percent = 5;
      stray_percent = 3;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        ready_percent[channel] = 60 + $urandom_range(40);
      end
      u_host.release_percent = 80;
      for (int stream = 0; stream < 4; stream++) begin
        u_host.set_stream(stream, 1'b1, 0, 28, 1, 8, 1'b0);
      end
      u_host.traffic = 1'b1;
      tick(150 + $urandom_range(350));

      // Reset in mid-traffic, from random inputs in one round
      length = (round % 2 == 0) ? 8 : 8 + $urandom_range(16);
      if (round == 3) begin
        note("random inputs, then reset");
        live_request = 1'b0;
        @(posedge clk);
        @(negedge clk);
        scramble = 1'b1;
        tick(10);
      end
      if (round == 5) begin
        note("test_mode high through the reset, which bypasses the synchronizer");
      end
      note($sformatf("reset for %0d cycles with %0d commands open", length, u_scoreboard.open_commands));
      reset_planner(length, 1'b1, round == 5);
      note("out of reset, stale completions on the channels");
    end
    traffic_off();
    stray_percent = 0;
    for (int stream = 0; stream < 4; stream++) begin
      for (int slot = 0; slot < 24; slot++) begin
        set_slot(stream, slot, layout_entry(1'b1, (9 * slot + 16 * stream) % DIES, $urandom_range(3), stream * SLOTS + slot));
      end
    end
    for (int index = 0; index < 40; index++) begin
      void'(send_read(index % 4, $urandom_range(20), 1 + $urandom_range(6), 1'($urandom)));
    end
    wait_quiet(4000, "after the last reset");
    error_percent = 0;
  endtask

  // One stream holding a die without credit while others read free dies
  task automatic run_saturate();
    int rate;
    int reference;
    note("stream 0 on die 5 alone, streams 1 to 8 on channels 1 to 7");
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_slot(0, slot, layout_entry(1'b1, 5, 0, 1000 + slot));
    end
    for (int stream = 1; stream <= 8; stream++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        set_slot(stream, slot, layout_entry(1'b1, 8 + (9 * slot + 8 * stream) % 56, $urandom_range(3), stream * SLOTS + slot));
      end
    end
    wait_sent(3000, "layout");
    busy_low = 8;
    busy_high = 8;

    // Die 5 held busy: 64 reads of stream 0 use its credits
    note("die 5 held busy, stream 0 sends a 64-slot read and 15 one-slot reads to it");
    hold_die[5] = 1'b1;
    void'(send_read(0, 0, 64, 1'b0));
    for (int index = 0; index < 15; index++) begin
      void'(send_read(0, index, 1, 1'b0));
    end
    traffic_streams(1, 4, 1, SLOTS, 1'b1);
    u_host.traffic = 1'b1;
    tick(1000);
    measure_rate(2000, ~64'h20, rate);
    note($sformatf("%0d die reads per 1000 cycles to dies other than 5", rate));
    if (rate < 990) begin
      fail($sformatf("die reads to free dies fell to %0d per 1000 cycles while die 5 had no credit", rate));
    end
    traffic_off();
    hold_die[5] = 1'b0;
    wait_quiet(4000, "die 5 release");

    // Channel 0 stops taking reads, stream 0 keeps reads for die 5 pending
    note("all weights 16, channel 0 not ready, one-slot reads of streams 1 to 8 to free dies");
    for (int stream = 0; stream <= 8; stream++) begin
      u_host.send(weight_command(stream, 16, 1'b0));
    end
    busy_low = 2;
    busy_high = 2;
    traffic_streams(1, 8, 1, 1, 1'b0);
    u_host.traffic = 1'b1;
    tick(500);
    measure_rate(2000, ~64'hff, reference);
    note($sformatf("%0d die reads per 1000 cycles on channels 1 to 7 with channel 0 running and stream 0 idle", reference));
    block_reads[0] = 1'b1;
    void'(send_read(0, 0, 64, 1'b0));
    for (int index = 0; index < 15; index++) begin
      void'(send_read(0, 63 - index, 1, 1'b0));
    end
    tick(800);
    idle_limit = 64;
    watch_dies = ~64'hff;
    measure_rate(2000, ~64'hff, rate);
    watch_dies = '0;
    idle_limit = 32;
    note($sformatf("%0d die reads per 1000 cycles on channels 1 to 7 with channel 0 stopped", rate));
    if (rate < 990) begin
      fail($sformatf("die reads to free dies fell to %0d per 1000 cycles while channel 0 was stopped", rate));
    end
    traffic_off();
    block_reads[0] = 1'b0;
    wait_quiet(4000, "channel 0 release");
    park_every_stream();
  endtask

  // Each stream has an odd die of its own, two to a channel for each half of the streams
  function automatic int park_die(input int stream);
    return 8 * (stream % 8) + 2 * (stream / 8) + 1;
  endfunction

  // Park every stream on a held die of its own, streams 16 to 31 while 0 to 15 wait, then let the dies go
  // one at a time. The last slot of every stream and the slot after it are on die 20, which is held with
  // credits to spare, so the walker's last die is one that returns no credit whenever a die is let go. A
  // stream whose parked read is lost then never reads its 34th slot.
  task automatic park_every_stream();
    int tags [STREAMS];
    note("every stream maps 34 slots to a die of its own and a 35th to die 20");
    for (int stream = 0; stream < STREAMS; stream++) begin
      for (int slot = 0; slot < 34; slot++) begin
        set_slot(stream, slot, layout_entry(1'b1, park_die(stream), 0, 3000 + slot));
      end
      set_slot(stream, 34, layout_entry(1'b1, 20, 0, 3100 + stream));
      set_slot(stream, 35, layout_entry(1'b1, 20, 0, 3200 + stream));
    end
    wait_sent(5000, "park layout");
    busy_low = 4;
    busy_high = 4;
    hold_die = 64'haaaaaaaaaaaaaaaa | (64'h1 << 20);
    note("odd dies and die 20 held, streams 0 to 15 park, then streams 16 to 31 while those wait");
    park_half(0, tags);
    park_half(16, tags);

    // Let the parked dies go one at a time
    note("odd dies let go one at a time, each stream must resume on its own die's credit");
    for (int stream = 0; stream < STREAMS; stream++) begin
      resume_stream(stream, tags[stream], 400);
    end
    hold_die = '0;
    wait_quiet(4000, "park sweep");
  endtask

  // Send a 35-slot read on each stream of a half and give the walker time to park all of them. Only the
  // die read that made each die busy shows at the ports, and the 34th slot must not be read.
  task automatic park_half(input int low, ref int tags [STREAMS]);
    for (int stream = low; stream < low + 16; stream++) begin
      tags[stream] = send_read(stream, 0, 35, 1'b0);
    end
    wait_sent(2000, "park reads");
    tick(800);
    for (int stream = low; stream < low + 16; stream++) begin
      if (u_scoreboard.read_slots[tags[stream]][33] || u_scoreboard.die_reads[tags[stream]] != 1) begin
        fail($sformatf("stream %0d went on with %0d die reads while die %0d had no credit", stream,
                       u_scoreboard.die_reads[tags[stream]], park_die(stream)));
      end
    end
  endtask

  // Let a stream's die go and wait for the die read of its parked slot
  task automatic resume_stream(input int stream, input int tag, input int limit);
    int waited;
    hold_die[park_die(stream)] = 1'b0;
    waited = 0;
    while (!u_scoreboard.read_slots[tag][33] && waited < limit) begin
      tick(1);
      waited++;
    end
    if (!u_scoreboard.read_slots[tag][33]) begin
      fail($sformatf("stream %0d did not resume within %0d cycles of die %0d being let go", stream, limit,
                     park_die(stream)));
    end
    else if (stream % 8 == 7) begin
      note($sformatf("stream %0d resumed, its parked slot read %0d cycles after die %0d was let go", stream, waited,
                     park_die(stream)));
    end
  endtask

  // Back-pressure on every port, full rings and completion bursts
  task automatic run_backpressure();
    note("mapping streams 0 to 5, and slots 0 to 15 of streams 6 to 31");
    for (int stream = 0; stream < 6; stream++) begin
      map_spread(stream, 11 * stream);
    end
    for (int stream = 6; stream < STREAMS; stream++) begin
      for (int slot = 0; slot < 16; slot++) begin
        set_slot(stream, slot, layout_entry(1'b1, (9 * slot + 5 * stream) % DIES, $urandom_range(3), stream * SLOTS + slot));
      end
    end
    wait_sent(3000, "layout");
    error_percent = 2;
    traffic_streams(0, 5, 1, SLOTS, 1'b1);

    note("completions and releases at full rate");
    busy_low = 0;
    busy_high = 2;
    u_host.traffic = 1'b1;
    tick(1500);

    note("rel_ready low for long stretches, a 17th read of stream 0 offered");
    busy_low = 2;
    busy_high = 20;
    completion_wait_limit = 64;
    traffic_streams(0, 5, 1, 6, 1'b0);
    u_host.stream_limit[0] = 17;
    for (int stretch = 0; stretch < 3; stretch++) begin
      u_host.release_hold = 1'b1;
      tick(400 + 100 * stretch);
      note($sformatf("release stall: %0d commands unreleased, %0d of them on stream 0", u_scoreboard.open_commands,
                     u_scoreboard.unreleased[0]));
      u_host.release_hold = 1'b0;
      tick(100);
    end
    u_host.stream_limit[0] = RING;
    traffic_streams(0, 5, 1, SLOTS, 1'b1);
    note($sformatf("longest completion wait %0d cycles", longest_completion_wait));

    // All 32 streams release together, and channels send stray completions with live tags
    note("random ready on every port, completion bursts, all 32 streams, stray completions");
    for (int stream = 6; stream < STREAMS; stream++) begin
      u_host.set_stream(stream, 1'b1, 0, 23, 1, 8, 1'b1);
    end
    stray_percent = 2;
    completion_wait_limit = 256;
    u_host.release_percent = 50;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ready_percent[channel] = 30 + $urandom_range(60);
    end
    for (int burst = 0; burst < 5; burst++) begin
      hold_die = '1;
      tick(60);
      hold_die = '0;
      tick(100 + $urandom_range(100));
    end
    traffic_off();
    stray_percent = 0;
    wait_quiet(4000, "back-pressure");
    u_host.release_percent = 100;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ready_percent[channel] = 100;
    end
    error_percent = 0;

    // Both channels of each group complete at once while malformed reads compete for the release path
    note("each group: eight completions of its even channel against a backlog on its odd channel");
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_slot(11, slot, layout_entry(1'b1, slot, 0, 3100 + slot));
    end
    completion_wait_limit = 48;
    for (int group = 0; group < 4; group++) begin
      return_balance(group);
    end
    completion_wait_limit = 256;
  endtask

  // Hold both channels of a group, queue 80 reads on the odd channel and 8 on the even one, and let
  // every die go at once. Neither channel may wait more than 48 cycles while the other one is served.
  task automatic return_balance(input int group);
    int odd_base;
    int even_base;
    even_base = 16 * group;
    odd_base = even_base + 8;
    for (int slot = 0; slot < 8; slot++) begin
      set_slot(9, slot, layout_entry(1'b1, odd_base + slot, 0, 3000 + slot));
    end
    wait_quiet(2000, "completion return layout");
    busy_low = 4;
    busy_high = 4;
    hold_die[even_base +: 16] = '1;
    void'(send_read(11, even_base, 8, 1'b0));
    for (int index = 0; index < 10; index++) begin
      void'(send_read(9, 0, 8, 1'b0));
    end
    wait_sent(400, "completion return reads");
    wait_busy(64'hffff << even_base, "completion return reads");
    tick(20);
    for (int index = 0; index < 40; index++) begin
      void'(send_read(24 + index % 8, index % 64, 0, 1'b0));
    end
    tick(4);
    hold_die[even_base +: 16] = '0;
    wait_quiet(3000, "completion return");
    note($sformatf("group %0d: completions waited up to %0d cycles", group, longest_completion_wait));
    longest_completion_wait = 0;
  endtask

  // Fill each channel in turn while its dies free up, then run a die out of credits
  task automatic run_drain();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      drain_channel(channel);
    end
    run_credits();
  endtask

  task automatic drain_channel(input int channel);
    int base;
    int reads;
    int tags [8];
    base = 8 * channel;
    note($sformatf("layouts on channel %0d: mergeable reads for dies %0d to %0d, single reads for dies %0d to %0d",
                   channel, base, base + 2, base + 3, base + 7));
    for (int slot = 0; slot < 12; slot++) begin
      set_slot(1, slot, layout_entry(1'b1, base + slot % 3, slot / 3, 40 + slot % 3));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_slot(2, slot, layout_entry(1'b1, base + 3 + slot % 5, 0, 100 + slot));
      set_slot(3, slot, layout_entry(1'b1, base + 3 + slot % 5, 0, 300 + slot));
    end
    for (int die = 0; die < 8; die++) begin
      set_slot(5, die, layout_entry(1'b1, base + die, 0, 900 + die));
    end
    wait_sent(3000, "layout");
    busy_low = 4;
    busy_high = 4;

    // Eight commands of four reads per die overfill each lookahead, so reads wait in the queues
    note($sformatf("every die of channel %0d held busy, then eight 12-slot commands queued for dies %0d to %0d", channel,
                   base, base + 2));
    hold_die[base +: 8] = 8'hff;
    void'(send_read(5, 0, 8, 1'b0));
    wait_busy(64'hff << base, "channel held");
    for (int index = 0; index < 8; index++) begin
      tags[index] = send_read(1, 0, 12, 1'b0);
    end
    wait_sent(400, "mergeable reads");
    tick(80);

    // Requests every cycle while the three lookaheads run empty, so that refills meet request writes
    note($sformatf("dies %0d to %0d let go in successive cycles, then a request to channel %0d every cycle", base,
                   base + 2, channel));
    watch_dies = 64'h7 << base;
    tick(30);
    for (int die = 0; die < 3; die++) begin
      hold_die[base + die] = 1'b0;
      tick(1);
    end
    tick(20);
    void'(send_read(2, 0, 40, 1'b0));
    tick(150);
    hold_die[base + 3 +: 5] = '0;
    watch_dies = 64'hff << base;
    wait_quiet(3000, "channel drain");
    watch_dies = '0;
    reads = 0;
    foreach (tags[index]) begin
      reads += u_scoreboard.die_reads[tags[index]];
    end
    note($sformatf("%0d die reads for the 96 slots of the eight commands", reads));

    note($sformatf("the same with random readiness on channel %0d", channel));
    ready_percent[channel] = 50;
    hold_die[base +: 8] = 8'hff;
    void'(send_read(5, 0, 8, 1'b0));
    wait_busy(64'hff << base, "channel held");
    for (int index = 0; index < 3; index++) begin
      void'(send_read(1, 0, 12, 1'b1));
    end
    tick(120);
    void'(send_read(3, 0, 64, 1'b0));
    tick(20);
    hold_die[base +: 8] = '0;
    wait_quiet(3000, "channel drain");
    ready_percent[channel] = 100;
  endtask

  // Map a slot to a die other than the two that run out of credits
  function automatic int free_die(input int slot, input int offset);
    int die;
    die = (9 * slot + offset) % DIES;
    if (die == 13 || die == 42) begin
      die = die + 1;
    end
    return die;
  endfunction

  // Streams 16 and 17 run dies 13 and 42 out of credits in mid-window while other streams read free dies
  task automatic run_credits();
    longint releases;
    int rate;
    note("streams 16 and 17 with every third and fourth slot on dies 13 and 42, streams 8, 15, 21 and 24 on other dies");
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_slot(16, slot, layout_entry(1'b1, (slot % 3 == 1) ? 13 : free_die(slot, 20), slot % 4, 2000 + slot));
      set_slot(17, slot, layout_entry(1'b1, (slot % 4 == 2) ? 42 : free_die(slot, 37), slot % 4, 2100 + slot));
      set_slot(8, slot, layout_entry(1'b1, free_die(slot, 3), slot % 4, 2200 + slot));
      set_slot(15, slot, layout_entry(1'b1, free_die(slot, 11), 0, 2300 + slot));
      set_slot(21, slot, layout_entry(1'b1, free_die(slot, 29), 1, 2400 + slot));
      set_slot(24, slot, layout_entry(1'b1, free_die(slot, 50), 2, 2500 + slot));
    end
    wait_sent(3000, "layout");
    busy_low = 4;
    busy_high = 4;

    note("dies 13 and 42 held busy, 64 reads for die 13 and 48 for die 42 sent");
    hold_die[13] = 1'b1;
    hold_die[42] = 1'b1;
    for (int index = 0; index < 4; index++) begin
      void'(send_read(16, 0, 48, 1'b0));
    end
    for (int index = 0; index < 3; index++) begin
      void'(send_read(17, 0, SLOTS, 1'b1));
    end
    u_host.set_stream(8, 1'b1, 0, SLOTS - 1, 1, 16, 1'b0);
    u_host.set_stream(15, 1'b1, 0, SLOTS - 1, 1, 8, 1'b0);
    u_host.set_stream(21, 1'b1, 0, SLOTS - 1, 1, 4, 1'b0);
    u_host.set_stream(24, 1'b1, 0, SLOTS - 1, 1, 32, 1'b1);
    u_host.traffic = 1'b1;
    tick(300);

    // Other streams keep going while both dies are out of credits
    releases = u_scoreboard.releases;
    measure_rate(400, ~((64'h1 << 13) | (64'h1 << 42)), rate);
    note($sformatf("%0d die reads per 1000 cycles to other dies and %0d releases while dies 13 and 42 were out of credits",
                   rate, u_scoreboard.releases - releases));
    if (rate < 990) begin
      fail($sformatf("die reads to other dies fell to %0d per 1000 cycles while dies 13 and 42 were out of credits", rate));
    end

    note("die 42 let go, then die 13");
    hold_die[42] = 1'b0;
    tick(200);
    hold_die[13] = 1'b0;
    tick(300);
    traffic_off();
    wait_quiet(4000, "die credits");
  endtask

  // Deficit round-robin reference for reads that all wait at once
  int order_deficit [STREAMS];
  int order_weight [STREAMS];
  int order_last = STREAMS - 1;
  int order_counts [STREAMS][$];
  int order_tags [STREAMS][$];
  int order_expected [$];

  initial begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      order_deficit[stream] = 0;
      order_weight[stream] = 16;
    end
  end

  function automatic void order_weight_write(input int stream, input int weight);
    u_host.send(weight_command(stream, weight, 1'b0));
    order_weight[stream] = (weight == 0) ? 1 : weight;
  endfunction

  function automatic int order_read(input int stream, input int count);
    int tag;
    tag = send_read(stream, 0, count, 1'b0);
    order_counts[stream].push_back(count);
    order_tags[stream].push_back(tag);
    return tag;
  endfunction

  // Grant as the scheduler must, with every queued read eligible
  function automatic void order_grant();
    int pick;
    int stream;
    pick = -1;
    for (int step = 0; step < STREAMS && pick < 0; step++) begin
      stream = (order_last + step) % STREAMS;
      if (order_counts[stream].size() > 0 && order_deficit[stream] > 0) begin
        pick = stream;
      end
    end
    if (pick < 0) begin
      for (stream = 0; stream < STREAMS; stream++) begin
        if (order_counts[stream].size() > 0) begin
          order_deficit[stream] += 64 * order_weight[stream];
        end
      end
      for (int step = 1; step <= STREAMS && pick < 0; step++) begin
        stream = (order_last + step) % STREAMS;
        if (order_counts[stream].size() > 0) begin
          pick = stream;
        end
      end
    end
    if (pick < 0) begin
      return;
    end
    order_deficit[pick] -= order_counts[pick].pop_front();
    order_expected.push_back(order_tags[pick].pop_front());
    if (order_counts[pick].size() == 0 && order_deficit[pick] > 0) begin
      order_deficit[pick] = 0;
    end
    order_last = pick;
  endfunction

  // Start a 64-slot read of stream 12 and a read of stream 13 behind it, each granted alone, so that
  // the reads sent next all wait in the pool until the walk of stream 12 ends
  task automatic order_barrier();
    int tag;
    int latency;
    tag = order_read(12, SLOTS);
    order_grant();
    first_read(tag, latency);
    void'(order_read(13, 16));
    order_grant();
    wait_sent(400, "order barrier");
    tick(6);
  endtask

  // Check that the first die reads came in the granted order
  task automatic order_check(input string what);
    string order;
    for (int grants = 0; grants < 64; grants++) begin
      order_grant();
    end
    wait_quiet(3000, what);
    order = "";
    foreach (order_expected[index]) begin
      order = {order, $sformatf(" %0d", order_expected[index] / RING)};
      if (index > 0 && u_scoreboard.first_read_cycle[order_expected[index]]
          <= u_scoreboard.first_read_cycle[order_expected[index - 1]]) begin
        fail($sformatf("%s: tag %0d started at cycle %0d, not after tag %0d at cycle %0d", what, order_expected[index],
                       u_scoreboard.first_read_cycle[order_expected[index]], order_expected[index - 1],
                       u_scoreboard.first_read_cycle[order_expected[index - 1]]));
      end
    end
    note($sformatf("%s: streams granted in the order%s", what, order));
    order_expected.delete();
  endtask

  // Exact grant order from reset, with refills, cleared deficits and a debt carried over
  task automatic run_order();
    note("grant order from reset: streams 2, 14, 20, 21, 22 and 30 wait at once behind streams 12 and 13");
    map_spread(2, 1);
    map_spread(12, 2);
    map_spread(13, 3);
    map_spread(14, 4);
    map_spread(15, 5);
    map_spread(20, 6);
    map_spread(21, 7);
    map_spread(22, 8);
    map_spread(30, 9);
    order_weight_write(2, 1);
    order_weight_write(20, 1);
    order_weight_write(21, 1);
    order_weight_write(22, 2);
    order_weight_write(30, 0);
    wait_sent(3000, "layout");
    busy_low = 4;
    busy_high = 4;

    // Stream 14 is the first after stream 13, streams 20 and 22 keep reading while their deficit lasts, and
    // stream 21 waits for the next refill after its first read
    order_barrier();
    void'(order_read(14, 16));
    for (int index = 0; index < 3; index++) begin
      void'(order_read(20, 48));
    end
    void'(order_read(21, 64));
    void'(order_read(21, 40));
    void'(order_read(22, 64));
    void'(order_read(22, 64));
    void'(order_read(22, 16));
    void'(order_read(30, 64));
    void'(order_read(2, 24));
    order_check("grant order after reset");

    // Emptied streams start again from zero, and stream 20 keeps its debt of 16 slots
    note("streams 15, 20, 21 and 2 wait at once, stream 20 owing 16 slots");
    order_barrier();
    void'(order_read(15, 16));
    void'(order_read(20, 48));
    void'(order_read(20, 16));
    void'(order_read(21, 56));
    void'(order_read(21, 8));
    void'(order_read(2, 32));
    order_check("grant order with a debt");
  endtask

  // Slot service in proportion to the weights
  task automatic run_fairness();
    longint earlier [STREAMS];
    longint slots [STREAMS];
    real ratio;
    run_order();

    note("streams 4 and 5 at weights 8 and 24, 64-slot reads of 16 four-plane groups");
    for (int slot = 0; slot < SLOTS; slot++) begin
      set_slot(4, slot, layout_entry(1'b1, slot / 4, slot % 4, 500 + slot / 4));
      set_slot(5, slot, layout_entry(1'b1, 32 + slot / 4, slot % 4, 600 + slot / 4));
      set_slot(6, slot, layout_entry(1'b1, 16 + slot / 4, slot % 4, 700 + slot / 4));
      set_slot(7, slot, layout_entry(1'b1, 48 + slot % 16, slot / 16, 800 + slot));
    end
    u_host.send(weight_command(4, 8, 1'b0));
    u_host.send(weight_command(5, 24, 1'b0));
    u_host.send(weight_command(6, 1, 1'b0));
    u_host.send(weight_command(7, 16, 1'b0));
    wait_sent(2000, "layout");
    busy_low = 6;
    busy_high = 6;
    u_host.set_stream(4, 1'b1, 0, 0, SLOTS, SLOTS, 1'b0);
    u_host.set_stream(5, 1'b1, 0, 0, SLOTS, SLOTS, 1'b0);
    u_host.traffic = 1'b1;
    tick(1000);

    // A scheduler round is 32 reads of 16 die reads, or 512 cycles, so the window holds four rounds
    for (int stream = 0; stream < STREAMS; stream++) begin
      earlier[stream] = u_scoreboard.slots_by_stream[stream];
    end
    tick(2048);
    for (int stream = 0; stream < STREAMS; stream++) begin
      slots[stream] = u_scoreboard.slots_by_stream[stream] - earlier[stream];
    end
    ratio = (slots[4] == 0) ? 0.0 : real'(slots[5]) / real'(slots[4]);
    note($sformatf("slots served in 2048 cycles: stream 4 %0d, stream 5 %0d, ratio %.2f", slots[4], slots[5], ratio));
    if (ratio < 2.7 || ratio > 3.3) begin
      fail($sformatf("weights 8 and 24 served slots in the ratio %.2f, outside 2.7 to 3.3", ratio));
    end
    traffic_off();
    wait_quiet(3000, "weights 8 and 24");

    note("stream 6 at weight 1 with single 64-slot reads, stream 7 at weight 16 with one-slot reads");
    u_host.set_stream(6, 1'b1, 0, 0, SLOTS, SLOTS, 1'b0);
    u_host.stream_limit[6] = 1;
    u_host.set_stream(7, 1'b1, 0, SLOTS - 1, 1, 1, 1'b0);
    u_host.traffic = 1'b1;
    tick(500);
    for (int stream = 0; stream < STREAMS; stream++) begin
      earlier[stream] = u_scoreboard.slots_by_stream[stream];
    end
    tick(3000);
    for (int stream = 0; stream < STREAMS; stream++) begin
      slots[stream] = u_scoreboard.slots_by_stream[stream] - earlier[stream];
    end
    note($sformatf("slots served in 3000 cycles: stream 6 %0d, stream 7 %0d", slots[6], slots[7]));
    if (slots[6] * 17 * 10 < (slots[6] + slots[7]) * 9) begin
      fail($sformatf("weight-1 stream got %0d of %0d slots, under 0.9 of its 1/17 share", slots[6], slots[6] + slots[7]));
    end
    traffic_off();
    u_host.stream_limit[6] = RING;
    wait_quiet(3000, "weights 1 and 16");
  endtask

  // Four streams of 64-slot reads, one die per slot
  task automatic run_fullrate();
    int rate;
    int lengths [3] = '{1, 4, 16};
    longint completions_before;
    longint releases_before;
    note("streams 0 to 3, 64-slot reads, each slot on its own die");
    for (int stream = 0; stream < 8; stream++) begin
      map_spread(stream, 8 * stream);
    end
    wait_sent(2000, "layout");
    busy_low = 16;
    busy_high = 16;
    for (int stream = 0; stream < 4; stream++) begin
      u_host.set_stream(stream, 1'b1, 0, 0, SLOTS, SLOTS, 1'b0);
    end
    u_host.traffic = 1'b1;
    tick(1000);
    completions_before = u_scoreboard.completions;
    releases_before = u_scoreboard.releases;
    measure_rate(3000, '1, rate);
    note($sformatf("%0d die reads per 1000 cycles, %0d completions and %0d releases in 3000 cycles, longest completion wait %0d",
                   rate, u_scoreboard.completions - completions_before, u_scoreboard.releases - releases_before,
                   longest_completion_wait));
    if (rate < 1000) begin
      fail($sformatf("four streams of 64-slot reads to idle dies gave %0d die reads per 1000 cycles", rate));
    end
    if (longest_completion_wait > 32) begin
      fail($sformatf("a completion waited %0d cycles at its port at full rate", longest_completion_wait));
    end
    traffic_off();
    wait_quiet(3000, "full rate");

    // Shorter reads to dies picked at random, so a read can wait a cycle behind another on its die
    busy_low = 4;
    busy_high = 4;
    foreach (lengths[index]) begin
      note($sformatf("streams 0 to 7, %0d-slot reads", lengths[index]));
      for (int stream = 0; stream < 8; stream++) begin
        u_host.set_stream(stream, 1'b1, 0, SLOTS - 1, lengths[index], lengths[index], 1'b0);
      end
      u_host.traffic = 1'b1;
      tick(500);
      measure_rate(1500, '1, rate);
      note($sformatf("%0d die reads per 1000 cycles with %0d-slot reads", rate, lengths[index]));
      if (rate < 990) begin
        fail($sformatf("%0d-slot reads of eight streams gave %0d die reads per 1000 cycles", lengths[index], rate));
      end
      traffic_off();
      wait_quiet(3000, "full rate");
    end

    // Load each channel group in turn with 60% of the slots
    for (int group = 0; group < CHANNELS / 2; group++) begin
      note($sformatf("streams 0 to 7, 1 to 16-slot reads, 60%% of slots on channels %0d and %0d", 2 * group,
                     2 * group + 1));
      for (int stream = 0; stream < 8; stream++) begin
        map_heavy(stream, group);
      end
      wait_sent(6000, "layout");
      for (int stream = 0; stream < 8; stream++) begin
        u_host.set_stream(stream, 1'b1, 0, SLOTS - 16, 1, 16, 1'b0);
      end
      u_host.traffic = 1'b1;
      tick(1000);
      measure_rate(3000, '1, rate);
      note($sformatf("%0d die reads per 1000 cycles with group %0d loaded", rate, group));
      if (rate < 990) begin
        fail($sformatf("eight streams with 60%% of their slots on group %0d gave %0d die reads per 1000 cycles", group,
                       rate));
      end
      traffic_off();
      wait_quiet(3000, "full rate");
    end
  endtask

  // Map every slot of a stream onto one channel group. Kind 0 alternates the two channels from slot to
  // slot, kind 1 picks a die of the group at random and kind 2 puts runs of eight slots on one channel.
  // Kind 3 spreads the slots over all 64 dies instead, as a reference.
  function automatic void map_group(input int stream, input int group, input int kind);
    int local_die;
    int die;
    for (int slot = 0; slot < SLOTS; slot++) begin
      local_die = (slot + 4 * stream) % 16;
      case (kind)
        0: die = 16 * group + 8 * (local_die % 2) + local_die / 2;
        1: die = 16 * group + $urandom_range(15);
        2: die = 16 * group + local_die;
        default: die = (9 * slot + 8 * stream) % DIES;
      endcase
      set_slot(stream, slot, layout_entry(1'b1, die, $urandom_range(3), stream * SLOTS + slot));
    end
  endfunction

  // 64-slot reads of several streams on one channel group, mixed with malformed reads
  task automatic run_groupmix();
    int rate;
    int streams = 4;
    int kind = 1;
    int group = 0;
    int read_cycles = 8;
    int malformed = 50;
    int warmup = 500;
    int window = 2000;
    longint packets_before;
    longint completions_before;
    longint releases_before;

    // Read the workload settings
    void'($value$plusargs("streams=%d", streams));
    void'($value$plusargs("layout=%d", kind));
    void'($value$plusargs("group=%d", group));
    void'($value$plusargs("read_cycles=%d", read_cycles));
    void'($value$plusargs("malformed=%d", malformed));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));

    // Map the streams
    note($sformatf("mapping streams 0 to %0d onto group %0d with layout kind %0d", streams - 1, group, kind));
    for (int stream = 0; stream < streams; stream++) begin
      map_group(stream, group, kind);
    end
    wait_sent(8000, "layout");

    // Stop at the first error
    stop_on_error = 1'b1;

    // Start the reads
    note($sformatf("64-slot reads with %0d%% malformed reads, dies busy for %0d cycles", malformed, read_cycles));
    busy_low = read_cycles;
    busy_high = read_cycles;
    for (int stream = 0; stream < streams; stream++) begin
      u_host.set_stream(stream, 1'b1, 0, 0, SLOTS, SLOTS, 1'b0);
    end
    u_host.odd_percent = malformed;
    u_host.odd_malformed_only = 1'b1;
    u_host.traffic = 1'b1;
    tick(warmup);

    // Measure the window
    note($sformatf("measuring over %0d cycles", window));
    packets_before = u_scoreboard.commands;
    completions_before = u_scoreboard.completions;
    releases_before = u_scoreboard.releases;
    measure_rate(window, '1, rate);
    note($sformatf("%0d die reads per 1000 cycles, %0d packets, %0d completions and %0d releases in %0d cycles", rate,
                   u_scoreboard.commands - packets_before, u_scoreboard.completions - completions_before,
                   u_scoreboard.releases - releases_before, window));

    // Drain the planner
    traffic_off();
    u_host.odd_percent = 0;
    u_host.odd_malformed_only = 1'b0;
    note("traffic off, draining");
    wait_quiet(8000, "group mix drain");
  endtask

  // Run each test in a process of its own. The simulator turns a process and every task that it calls into
  // one C++ function, and a single function holding every test takes the compiler far too long.
  logic started = 1'b0;
  logic finished = 1'b0;

  initial begin
    wait (started);
    if (test == "workload") begin
      run_workload();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "ordering") begin
      run_ordering();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "layout") begin
      run_layout();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "malformed") begin
      run_malformed();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "reset") begin
      run_reset();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "saturate") begin
      run_saturate();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "backpressure") begin
      run_backpressure();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "drain") begin
      run_drain();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "fairness") begin
      run_fairness();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "fullrate") begin
      run_fullrate();
      finished = 1'b1;
    end
  end

  initial begin
    wait (started);
    if (test == "groupmix") begin
      run_groupmix();
      finished = 1'b1;
    end
  end

  // Run sequence
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_run(test == "reset" ? 8 : 8 + $urandom_range(8));
    note($sformatf("seed %0d, clock period %.3f ns", seed, period_ns));
    if (!(test inside {"workload", "ordering", "layout", "malformed", "reset", "saturate", "backpressure", "drain",
                       "fairness", "fullrate", "groupmix"})) begin
      fail($sformatf("no test named %s", test));
      finished = 1'b1;
    end
    started = 1'b1;
    wait (finished);

    // Drain and look for stray outputs
    traffic_off();
    hold_die = '0;
    block_reads = '0;
    wait_quiet(6000, "end of run");
    tick(50);
    u_scoreboard.check_empty("end of run");
    verdict();
  end

endmodule
