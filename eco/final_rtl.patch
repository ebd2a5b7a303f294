RTL of the final revision: two-class stream scheduling in the intake, pending pool and stream scheduler,
and the class of each die in the lookaheads and die arbiters of the partition.
Written by diff -ruN from the base RTL. Apply it from the repository root with patch -p1.

diff -ruN a/rtl/channel_group/channel_planner.sv b/rtl/channel_group/channel_planner.sv
--- a/rtl/channel_group/channel_planner.sv	2026-12-28 11:02:38.160957882 +0000
+++ b/rtl/channel_group/channel_planner.sv	2026-12-28 11:02:38.167317937 +0000
@@ -90,6 +90,7 @@
   // Lookaheads
   logic [DIES_PER_CHANNEL-1:0]                 insert;
   logic [DIES_PER_CHANNEL-1:0]                 ready;
+  logic [DIES_PER_CHANNEL-1:0]                 critical;
   logic [DIES_PER_CHANNEL-1:0]                 grant;
   logic [DIES_PER_CHANNEL-1:0][READ_BITS-1:0]  head_read;
   logic [DIES_PER_CHANNEL-1:0][1:0]            head_count;
@@ -111,7 +112,8 @@
       .room           (room[die]),
       .empty          (lookahead_empty[die]),
       .head_read      (head_read[die]),
-      .head_count     (head_count[die])
+      .head_count     (head_count[die]),
+      .critical       (critical[die])
     );
 
     assign insert[die] = (insert_valid && insert_die == 3'(die)) || (direct && request_die == 3'(die));
@@ -132,6 +134,7 @@
     .reset      (reset),
     .scan_en    (scan_en),
     .ready      (ready),
+    .critical   (critical),
     .insert     (insert),
     .space      (space),
     .head_tag   (head_tag),
diff -ruN a/rtl/channel_group/die_arbiter.sv b/rtl/channel_group/die_arbiter.sv
--- a/rtl/channel_group/die_arbiter.sv	2026-12-28 11:02:38.161207409 +0000
+++ b/rtl/channel_group/die_arbiter.sv	2026-12-28 11:02:38.166529301 +0000
@@ -7,6 +7,7 @@
   input  logic                             reset,
   input  logic                             scan_en,
   input  logic [DIES_PER_CHANNEL-1:0]      ready,
+  input  logic [DIES_PER_CHANNEL-1:0]      critical,
   input  logic [DIES_PER_CHANNEL-1:0]      insert,
   input  logic                             space,
   input  logic [DIES_PER_CHANNEL-1:0][8:0] head_tag,
@@ -36,17 +37,51 @@
     end
   end
 
-  // Pick one idle die with a read, when the issue register is free
-  round_robin #(.WIDTH(DIES_PER_CHANNEL)) u_pick (
+  // Pick one idle die with a read, when the issue register is free. A die whose lookahead holds a
+  // critical read wins, unless critical dies have won TIE_LIMIT picks in a row over a normal one.
+  // Each rank keeps its own round-robin pointer, so that a normal die is served within eight
+  // normal picks however the critical picks fall.
+  logic [DIES_PER_CHANNEL-1:0] critical_ready;
+  logic [DIES_PER_CHANNEL-1:0] normal_ready;
+  logic [DIES_PER_CHANNEL-1:0] critical_winner;
+  logic [DIES_PER_CHANNEL-1:0] normal_winner;
+  logic [2:0]                  ties;
+  logic                        take_critical;
+  logic                        picked;
+
+  assign critical_ready = idle_ready & critical;
+  assign normal_ready = idle_ready & ~critical;
+  assign take_critical = |critical_ready && !(ties == 3'(TIE_LIMIT) && |normal_ready);
+  assign picked = space & |idle_ready;
+
+  round_robin #(.WIDTH(DIES_PER_CHANNEL)) u_pick_critical (
+    .clk    (clk),
+    .reset  (reset),
+    .request(critical_ready),
+    .advance(picked & take_critical),
+    .grant  (critical_winner)
+  );
+
+  round_robin #(.WIDTH(DIES_PER_CHANNEL)) u_pick_normal (
     .clk    (clk),
     .reset  (reset),
-    .request(idle_ready),
-    .advance(space & |idle_ready),
-    .grant  (winner)
+    .request(normal_ready),
+    .advance(picked & ~take_critical),
+    .grant  (normal_winner)
   );
 
+  assign winner = take_critical ? critical_winner : normal_winner;
   assign grant = winner & {DIES_PER_CHANNEL{space}};
 
+  // Count the critical picks in a row made while a normal die waited, and restart at any other pick
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      ties <= '0;
+    end else if (picked) begin
+      ties <= take_critical && |normal_ready ? ties + 3'd1 : 3'd0;
+    end
+  end
+
   // Keep the tag each die is busy with
   for (genvar die = 0; die < DIES_PER_CHANNEL; die++) begin : g_tag
     data_register #(.WIDTH(9)) u_tag (
diff -ruN a/rtl/channel_group/lookahead.sv b/rtl/channel_group/lookahead.sv
--- a/rtl/channel_group/lookahead.sv	2026-12-28 11:02:38.161291587 +0000
+++ b/rtl/channel_group/lookahead.sv	2026-12-28 11:02:38.166813222 +0000
@@ -21,7 +21,8 @@
   output logic                    room,
   output logic                    empty,
   output logic [READ_BITS-1:0]    head_read,
-  output logic [1:0]              head_count
+  output logic [1:0]              head_count,
+  output logic                    critical
 );
 
   // Field positions in a read word without its die field
@@ -34,13 +35,11 @@
   localparam int MASK_BITS = MASK_MSB - MASK_LSB + 1;
   localparam int BODY_BITS = READ_BITS - MASK_BITS;
 
-  localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
   localparam int FILL_BITS = $clog2(DEPTH + 1);
-  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(DEPTH - 1);
 
   logic [DEPTH-1:0]      valid;
-  logic [INDEX_BITS-1:0] head;
-  logic [INDEX_BITS-1:0] tail;
+  logic [DEPTH-1:0]      vacant;
+  logic [DEPTH-1:0]      chosen;
   logic [FILL_BITS-1:0]  reserved;
 
   logic [BODY_BITS-1:0]  entry_body  [DEPTH];
@@ -57,6 +56,34 @@
   logic [MASK_BITS-1:0] insert_mask;
   logic [MASK_BITS-1:0] compare_mask;
 
+  // Lowest set bit
+  function automatic logic [DEPTH-1:0] lowest(input logic [DEPTH-1:0] value);
+    logic [DEPTH-1:0] first;
+    logic             seen;
+    first = '0;
+    seen = 1'b0;
+    for (int e = 0; e < DEPTH; e++) begin
+      first[e] = value[e] & ~seen;
+      seen = seen | value[e];
+    end
+    return first;
+  endfunction
+
+  // Entry of a set that no other entry of the set is older than
+  function automatic logic [DEPTH-1:0] oldest(input logic [DEPTH-1:0] set,
+                                              input logic [DEPTH-1:0][DEPTH-1:0] order);
+    logic [DEPTH-1:0] first;
+    first = set;
+    for (int i = 0; i < DEPTH; i++) begin
+      for (int j = 0; j < DEPTH; j++) begin
+        if (j != i && set[j] && order[j][i]) begin
+          first[i] = 1'b0;
+        end
+      end
+    end
+    return first;
+  endfunction
+
   assign insert_body = {insert_read[READ_BITS-1:MASK_MSB+1], insert_read[TAG_MSB:0]};
   assign insert_mask = insert_read[MASK_MSB:MASK_LSB];
   assign compare_mask = compare_read[MASK_MSB:MASK_LSB];
@@ -88,20 +115,20 @@
   assign merge = |merge_hit;
   assign allocate = insert & ~merge;
 
-  // Entry registers. The free entry at the tail takes every insert, which
-  // keeps the merge result off the body's clock gates.
+  // Entry registers. The vacant entry takes every insert, which keeps the
+  // merge result off the body's clock gates.
   for (genvar e = 0; e < DEPTH; e++) begin : g_entry
-    logic at_tail;
+    logic at_vacant;
     logic join_planes;
 
-    assign at_tail = insert && tail == INDEX_BITS'(e);
+    assign at_vacant = insert & vacant[e];
     assign join_planes = insert & merge_hit[e];
 
     data_register #(.WIDTH(BODY_BITS)) u_body (
       .clk    (clk),
       .reset  (reset),
       .scan_en(scan_en),
-      .enable (at_tail),
+      .enable (at_vacant),
       .d      (insert_body),
       .q      (entry_body[e])
     );
@@ -110,7 +137,7 @@
       .clk    (clk),
       .reset  (reset),
       .scan_en(scan_en),
-      .enable (at_tail | join_planes),
+      .enable (at_vacant | join_planes),
       .d      (merge_hit[e] ? {entry_count[e] + 2'd1, entry_mask[e] | compare_mask} : {2'd0, insert_mask}),
       .q      ({entry_count[e], entry_mask[e]})
     );
@@ -125,30 +152,79 @@
   assign fill_more = reserve | (insert & ~insert_reserved);
   assign reserved_next = reserved + FILL_BITS'(fill_more) - FILL_BITS'(pick) - FILL_BITS'(merged);
 
+  // Age order of the entries. Only the pairs i < j are stored: older[i][j] is set while entry i
+  // holds the older read, and the other order of the pair is its inverse.
+  logic [DEPTH-1:0]            allocated;
+  logic [DEPTH-1:0]            valid_next;
+  logic [DEPTH-1:0]            class_next;
+  logic [DEPTH-1:0][DEPTH-1:0] older;
+  logic [DEPTH-1:0][DEPTH-1:0] older_next;
+  logic [DEPTH-1:0][DEPTH-1:0] precedes;
+  logic [DEPTH-1:0]            urgent;
+  logic                        critical_next;
+  logic [DEPTH-1:0]            first_urgent;
+  logic [DEPTH-1:0]            first_any;
+  logic [2:0]                  passes;
+  logic [2:0]                  passes_next;
+  logic                        passing;
+  logic                        pass_next;
+
+  assign allocated = allocate ? vacant : '0;
+  assign valid_next = (valid | allocated) & ~(pick ? chosen : '0);
+
+  for (genvar e = 0; e < DEPTH; e++) begin : g_class
+    assign class_next[e] = allocated[e] ? insert_read[READ_BITS-1] : entry_body[e][BODY_BITS-1];
+  end
+
+  // A new read is younger than every entry
+  always_comb begin
+    older_next = '0;
+    precedes = '0;
+    for (int i = 0; i < DEPTH; i++) begin
+      for (int j = i + 1; j < DEPTH; j++) begin
+        if (allocated[j]) begin
+          older_next[i][j] = 1'b1;
+        end else if (allocated[i]) begin
+          older_next[i][j] = 1'b0;
+        end else begin
+          older_next[i][j] = older[i][j];
+        end
+        precedes[i][j] = older_next[i][j];
+        precedes[j][i] = !older_next[i][j];
+      end
+    end
+  end
+
+  // Count the picks in a row that took a critical read past an older normal one
+  assign passes_next = pick ? (passing ? passes + 3'd1 : 3'd0) : passes;
+
+  // Choose the read that leaves at the next pick, the oldest critical one or else the oldest. After
+  // TIE_LIMIT passes in a row the oldest goes, although the die still ranks critical.
+  assign urgent = valid_next & class_next;
+  assign critical_next = urgent != '0;
+  assign first_urgent = oldest(urgent, precedes);
+  assign first_any = oldest(valid_next, precedes);
+  assign pass_next = critical_next && passes_next != 3'(TIE_LIMIT) && first_urgent != first_any;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       valid <= '0;
-      head <= '0;
-      tail <= '0;
+      vacant <= DEPTH'(1);
+      chosen <= '0;
+      older <= '0;
+      critical <= 1'b0;
+      passes <= '0;
+      passing <= 1'b0;
       reserved <= '0;
       merged <= 1'b0;
     end else begin
-      for (int e = 0; e < DEPTH; e++) begin
-        if (allocate && tail == INDEX_BITS'(e)) begin
-          valid[e] <= 1'b1;
-        end else if (pick && head == INDEX_BITS'(e)) begin
-          valid[e] <= 1'b0;
-        end
-      end
-
-      if (pick) begin
-        head <= (head == LAST) ? '0 : head + 1'b1;
-      end
-
-      if (allocate) begin
-        tail <= (tail == LAST) ? '0 : tail + 1'b1;
-      end
-
+      valid <= valid_next;
+      vacant <= lowest(~valid_next);
+      chosen <= pass_next ? first_urgent : first_any;
+      older <= older_next;
+      critical <= critical_next;
+      passes <= passes_next;
+      passing <= pass_next;
       reserved <= reserved_next;
       merged <= insert & merge;
     end
@@ -170,17 +246,25 @@
     end
   end
 
-  // Reservations keep the tail entry free for every insert
+  // Reservations keep an entry vacant for every insert, and a pick takes a held read
   always_ff @(posedge clk) begin
-    if (reset_seen && !reset && insert) begin
-      assert (!valid[tail]);
+    if (reset_seen && !reset) begin
+      assert (!insert || vacant != '0 && (vacant & valid) == '0);
+      assert (!pick || (chosen & valid) != '0);
     end
   end
 
   assign ready = |valid;
   assign room = reserved < FILL_BITS'(DEPTH);
   assign empty = reserved == '0;
-  assign head_read = entry_read[head];
-  assign head_count = entry_count[head];
+
+  always_comb begin
+    head_read = '0;
+    head_count = '0;
+    for (int e = 0; e < DEPTH; e++) begin
+      head_read = head_read | ({READ_BITS{chosen[e]}} & entry_read[e]);
+      head_count = head_count | ({2{chosen[e]}} & entry_count[e]);
+    end
+  end
 
 endmodule
diff -ruN a/rtl/common/planner_pkg.sv b/rtl/common/planner_pkg.sv
--- a/rtl/common/planner_pkg.sv	2026-12-28 11:02:38.161600024 +0000
+++ b/rtl/common/planner_pkg.sv	2026-12-28 11:02:38.167486543 +0000
@@ -14,6 +14,9 @@
   localparam int DIE_CREDITS = 32;
   localparam int DEFAULT_WEIGHT = 16;
 
+  // Picks of a critical read or die in a row over a waiting normal one, before the normal one goes
+  localparam int TIE_LIMIT = 4;
+
   // command kinds
   localparam logic [1:0] KIND_READ = 2'd0;
   localparam logic [1:0] KIND_LAYOUT = 2'd1;
diff -ruN a/rtl/read_planner/command_intake.sv b/rtl/read_planner/command_intake.sv
--- a/rtl/read_planner/command_intake.sv	2026-12-28 11:02:38.162045879 +0000
+++ b/rtl/read_planner/command_intake.sv	2026-12-28 11:02:38.168330051 +0000
@@ -39,6 +39,7 @@
   output logic [20:0]  layout_entry,
   output logic         weight_valid,
   output logic [4:0]   weight_stream,
+  output logic         weight_class,
   output logic [7:0]   weight_value,
 
   // tags and malformed reads to release
@@ -268,9 +269,9 @@
   assign layout_slot = first;
   assign layout_entry = entry;
 
-  // Class 1 weights belong to the two-class revision and are dropped here
-  assign weight_valid = consume && kind == KIND_WEIGHT && !read_class;
+  assign weight_valid = consume && kind == KIND_WEIGHT;
   assign weight_stream = stream;
+  assign weight_class = read_class;
   assign weight_value = entry[7:0];
 
   // Announce every tag to release
diff -ruN a/rtl/read_planner/pending_pool.sv b/rtl/read_planner/pending_pool.sv
--- a/rtl/read_planner/pending_pool.sv	2026-12-28 11:02:38.162382930 +0000
+++ b/rtl/read_planner/pending_pool.sv	2026-12-28 11:02:38.168394672 +0000
@@ -23,6 +23,10 @@
   // scheduler
   output logic [31:0]      stream_pending,
   output logic [31:0][6:0] stream_charge,
+  output logic [31:0]      stream_class,
+  output logic [31:0]      stream_head_class,
+  output logic [31:0]      stream_normal,
+  output logic [31:0]      stream_critical,
   input  logic             grant_valid,
   input  logic [31:0]      grant_select,
   input  logic [31:0]      held_select,
@@ -63,6 +67,7 @@
   logic [FIELDS_WIDTH-1:0] fields [32];
   logic [7:0]              position [32];
   logic [4:0]              link [32];
+  logic [31:0]             link_class;
   logic [31:0]             charged;
 
   // Packed, so that synthesis keeps each counter's reset on its flops. As unpacked arrays they became
@@ -72,10 +77,18 @@
   logic [31:0][4:0] stored;
   logic [31:0][4:0] pending;
   logic [31:0][6:0] charge;
+  logic [31:0][4:0] stored_critical;
+  logic [31:0][4:0] pending_critical;
   logic [31:0] pending_any;
+  logic [31:0] head_class;
+  logic [31:0] follow_class;
 
   logic [4:0] next_entry;
   logic [6:0] next_charge;
+  logic       next_follow_class;
+  logic       park_follow_class;
+  logic [4:0] push_pointer;
+  logic       push_follows;
 
   // Take the lowest free entry
   always_comb begin
@@ -136,14 +149,15 @@
       .q      (position[index])
     );
 
+    // Link the entry to the read behind it, and keep that read's class
     store_register #(
-      .WIDTH(5)
+      .WIDTH(6)
     ) u_link (
       .clk    (clk),
       .scan_en(scan_en),
       .enable (link_write && link_entry == 5'(index)),
-      .d      (new_entry),
-      .q      (link[index])
+      .d      ({push_class, new_entry}),
+      .q      ({link_class[index], link[index]})
     );
 
     // Mark a read once its slot count has been charged
@@ -168,6 +182,24 @@
   // Read the fields of the read at the issue stage
   assign {issue_sequence, issue_page, issue_count, issue_class} = fields[issue_entry][FIELDS_WIDTH-1:6];
 
+  // Find the classes of the reads behind a started and a parked read. A parked read is the one at
+  // the issue stage, and so is a finished one, so issue_class is the class of both.
+  assign next_follow_class = link_class[next_entry];
+  assign park_follow_class = link_class[park_entry];
+
+  // Tell whether a pushed read lands right behind the pointer of its stream after this edge
+  always_comb begin
+    if (park_valid && park_stream == push_stream) begin
+      push_pointer = park_entry;
+    end else if (start_valid && start_stream == push_stream) begin
+      push_pointer = next_entry;
+    end else begin
+      push_pointer = pointer[push_stream];
+    end
+  end
+
+  assign push_follows = link_write && link_entry == push_pointer;
+
   // Count each stream's reads: all stored, and those not yet granted
   for (genvar index = 0; index < 32; index++) begin : g_stream
     logic pushed;
@@ -176,30 +208,51 @@
     logic parked;
     logic finished;
     logic refer_new;
-    logic kept;
-    logic [4:0] pending_next;
+    logic critical_pushed;
+    logic [1:0][4:0] pending_after;
+    logic [1:0][4:0] critical_after;
+    logic [1:0]      pending_left;
 
     assign pushed = push_valid && push_stream == 5'(index);
     assign granted = grant_valid && grant_select[index];
     assign started = start_valid && start_stream == 5'(index);
     assign parked = park_valid && park_stream == 5'(index);
     assign finished = finish_valid && finish_stream == 5'(index);
+    assign critical_pushed = pushed && push_class;
 
     // Point at a new read when every older one has been started
     assign refer_new = pushed && !pending_any[index] && (!held_select[index] || started);
 
+    // Count the reads not yet granted, and the critical ones among them, for either outcome of the
+    // grant, which comes late. A grant takes a read of the class the stream competes in.
     // A stream that parks without waiting keeps its held or new grant, which then starts the parked
     // read, so that read is not counted again. A stream that waits has that grant dropped.
-    assign kept = park_resumes && (held_select[index] && !started || granted);
-
     always_comb begin
+      logic       kept_held;
+      logic       kept_grant;
+      logic [4:0] pending_base;
+      logic [4:0] critical_base;
+      logic       pending_take;
+      logic       critical_take;
+      kept_held = park_resumes && held_select[index] && !started;
+      kept_grant = park_resumes && !kept_held;
       if (parked) begin
-        pending_next = stored[index] + 5'(pushed) - 5'(kept);
-      end else if (granted) begin
-        pending_next = pending[index] + 5'(pushed) - 5'd1;
+        pending_base = stored[index] + 5'(pushed) - 5'(kept_held);
+        critical_base = stored_critical[index] + 5'(critical_pushed) - 5'(kept_held && issue_class);
+        pending_take = kept_grant;
+        critical_take = kept_grant && issue_class;
       end else begin
-        pending_next = pending[index] + 5'(pushed);
+        pending_base = pending[index] + 5'(pushed);
+        critical_base = pending_critical[index] + 5'(critical_pushed);
+        pending_take = 1'b1;
+        critical_take = stream_class[index];
       end
+      pending_after[0] = pending_base;
+      pending_after[1] = pending_base - 5'(pending_take);
+      critical_after[0] = critical_base;
+      critical_after[1] = critical_base - 5'(critical_take);
+      pending_left[0] = pending_after[0] != 5'd0;
+      pending_left[1] = pending_after[1] != 5'd0;
     end
 
     // Keep the nonzero test in a flop of its own, since the scheduler's grant and deficit update start from it
@@ -208,32 +261,72 @@
         stored[index] <= 5'd0;
         pending[index] <= 5'd0;
         pending_any[index] <= 1'b0;
+        stored_critical[index] <= 5'd0;
+        pending_critical[index] <= 5'd0;
       end else begin
         stored[index] <= stored[index] + 5'(pushed) - 5'(finished);
-        pending[index] <= pending_next;
-        pending_any[index] <= pending_next != 5'd0;
+        pending[index] <= pending_after[granted];
+        pending_any[index] <= pending_left[granted];
+        stored_critical[index] <= stored_critical[index] + 5'(critical_pushed) - 5'(finished && issue_class);
+        pending_critical[index] <= critical_after[granted];
       end
     end
 
-    // A parked read is the oldest of its stream and was charged already
+    // Keep the tail of the stream. It is read only while the stream holds a read, so it needs no reset.
+    store_register #(
+      .WIDTH(5)
+    ) u_tail (
+      .clk    (clk),
+      .scan_en(scan_en),
+      .enable (pushed),
+      .d      (new_entry),
+      .q      (tail[index])
+    );
+
+    // Move the pointer and its charge. A parked read is the oldest of its stream and was charged already.
+    logic [11:0] pointer_next;
+
+    always_comb begin
+      if (parked) begin
+        pointer_next = {park_entry, 7'd0};
+      end else if (refer_new) begin
+        pointer_next = {new_entry, push_count};
+      end else begin
+        pointer_next = {next_entry, next_charge};
+      end
+    end
+
+    gated_register #(
+      .WIDTH(12)
+    ) u_pointer (
+      .clk    (clk),
+      .reset  (reset),
+      .scan_en(scan_en),
+      .enable (parked || refer_new || started),
+      .d      (pointer_next),
+      .q      ({pointer[index], charge[index]})
+    );
+
+    // Keep the classes of the read at the pointer and of the one behind it
     always_ff @(posedge clk) begin
       if (reset) begin
-        tail[index] <= 5'd0;
-        pointer[index] <= 5'd0;
-        charge[index] <= 7'd0;
+        head_class[index] <= 1'b0;
+        follow_class[index] <= 1'b0;
       end else begin
-        if (pushed) begin
-          tail[index] <= new_entry;
-        end
         if (parked) begin
-          pointer[index] <= park_entry;
-          charge[index] <= 7'd0;
+          head_class[index] <= issue_class;
         end else if (refer_new) begin
-          pointer[index] <= new_entry;
-          charge[index] <= push_count;
+          head_class[index] <= push_class;
         end else if (started) begin
-          pointer[index] <= next_entry;
-          charge[index] <= next_charge;
+          head_class[index] <= follow_class[index];
+        end
+
+        if (pushed && push_follows) begin
+          follow_class[index] <= push_class;
+        end else if (parked) begin
+          follow_class[index] <= park_follow_class;
+        end else if (started) begin
+          follow_class[index] <= next_follow_class;
         end
       end
     end
@@ -242,6 +335,16 @@
     assign stream_busy_after[index] = stored[index] != 5'd0 && !(stored[index] == 5'd1 && finished);
     assign stream_pending[index] = pending_any[index];
     assign stream_charge[index] = charge[index];
+
+    // A stream competes in the class of its oldest read not yet granted, which is the one behind
+    // the pointer while a grant is held
+    assign stream_class[index] = held_select[index] ? follow_class[index] : head_class[index];
+    assign stream_head_class[index] = head_class[index];
+
+    // Tell which classes the stream has reads of not yet granted, a parked read included, for refills
+    // and for clearing a deficit. These come from the counters, since neither is in the grant loop.
+    assign stream_normal[index] = pending[index] != pending_critical[index];
+    assign stream_critical[index] = pending_critical[index] != 5'd0;
   end
 
 endmodule
diff -ruN a/rtl/read_planner/read_planner.sv b/rtl/read_planner/read_planner.sv
--- a/rtl/read_planner/read_planner.sv	2026-12-28 11:02:38.162443994 +0000
+++ b/rtl/read_planner/read_planner.sv	2026-12-28 11:02:38.168857298 +0000
@@ -112,6 +112,7 @@
   logic [20:0] layout_entry;
   logic        weight_valid;
   logic [4:0]  weight_stream;
+  logic        weight_class;
   logic [7:0]  weight_value;
   logic        tag_valid;
   logic [8:0]  tag_id;
@@ -127,6 +128,10 @@
   // scheduler and pool
   logic [31:0]      stream_pending;
   logic [31:0][6:0] stream_charge;
+  logic [31:0]      stream_class;
+  logic [31:0]      stream_head_class;
+  logic [31:0]      stream_normal;
+  logic [31:0]      stream_critical;
   logic             grant_valid;
   logic [31:0]      grant_select;
   logic [31:0]      held_select;
@@ -232,6 +237,7 @@
     .layout_entry     (layout_entry),
     .weight_valid     (weight_valid),
     .weight_stream    (weight_stream),
+    .weight_class     (weight_class),
     .weight_value     (weight_value),
     .tag_valid        (tag_valid),
     .tag_id           (tag_id),
@@ -264,6 +270,10 @@
     .stream_busy_after(stream_busy_after),
     .stream_pending   (stream_pending),
     .stream_charge    (stream_charge),
+    .stream_class     (stream_class),
+    .stream_head_class(stream_head_class),
+    .stream_normal    (stream_normal),
+    .stream_critical  (stream_critical),
     .grant_valid      (grant_valid),
     .grant_select     (grant_select),
     .held_select      (held_select),
@@ -291,28 +301,34 @@
 
   // Pick the stream walked next
   stream_scheduler u_scheduler (
-    .clk           (clk),
-    .reset         (reset),
-    .scan_en       (scan_en),
-    .stream_pending(stream_pending),
-    .stream_charge (stream_charge),
-    .push_valid    (push_valid),
-    .push_stream   (push_stream),
-    .weight_valid  (weight_valid),
-    .weight_stream (weight_stream),
-    .weight_value  (weight_value),
-    .park_valid    (park_valid),
-    .park_stream   (park_stream),
-    .park_die      (park_die),
-    .return_valid  (return_valid),
-    .return_die    (return_die),
-    .park_resumes  (park_resumes),
-    .grant_valid   (grant_valid),
-    .grant_select  (grant_select),
-    .held_select   (held_select),
-    .start_ready   (start_ready),
-    .start_valid   (start_valid),
-    .start_stream  (start_stream)
+    .clk              (clk),
+    .reset            (reset),
+    .scan_en          (scan_en),
+    .stream_pending   (stream_pending),
+    .stream_charge    (stream_charge),
+    .stream_class     (stream_class),
+    .stream_head_class(stream_head_class),
+    .stream_normal    (stream_normal),
+    .stream_critical  (stream_critical),
+    .push_valid       (push_valid),
+    .push_stream      (push_stream),
+    .push_class       (push_class),
+    .weight_valid     (weight_valid),
+    .weight_stream    (weight_stream),
+    .weight_class     (weight_class),
+    .weight_value     (weight_value),
+    .park_valid       (park_valid),
+    .park_stream      (park_stream),
+    .park_die         (park_die),
+    .return_valid     (return_valid),
+    .return_die       (return_die),
+    .park_resumes     (park_resumes),
+    .grant_valid      (grant_valid),
+    .grant_select     (grant_select),
+    .held_select      (held_select),
+    .start_ready      (start_ready),
+    .start_valid      (start_valid),
+    .start_stream     (start_stream)
   );
 
   // Store the stream layouts
diff -ruN a/rtl/read_planner/stream_scheduler.sv b/rtl/read_planner/stream_scheduler.sv
--- a/rtl/read_planner/stream_scheduler.sv	2026-12-28 11:02:38.162895369 +0000
+++ b/rtl/read_planner/stream_scheduler.sv	2026-12-28 11:02:38.168234843 +0000
@@ -1,5 +1,79 @@
 // Stream scheduler
 
+// First request at or after a start, wrapping round. The search runs over groups of four streams and
+// halves of four groups, whose summaries are kept, so that synthesis does not fold it back into a ripple
+// over all streams.
+module wrap_search (
+  input  logic [31:0] request,
+  input  logic [31:0] start,
+  output logic        found,
+  output logic [31:0] first
+);
+
+  (* keep *) logic [7:0] upper_any;
+  (* keep *) logic [7:0] group_any;
+  (* keep *) logic [1:0] upper_half;
+  (* keep *) logic [1:0] half_any;
+  logic [31:0] upper;
+  logic [7:0]  upper_group;
+  logic [7:0]  first_group;
+  logic        wrapped;
+
+  // Summarize each group and half, from the start and in all
+  assign upper = request & start;
+
+  for (genvar group = 0; group < 8; group++) begin : g_group
+    assign upper_any[group] = |upper[4 * group +: 4];
+    assign group_any[group] = |request[4 * group +: 4];
+  end
+
+  for (genvar half = 0; half < 2; half++) begin : g_half
+    assign upper_half[half] = |upper_any[4 * half +: 4];
+    assign half_any[half] = |group_any[4 * half +: 4];
+  end
+
+  assign wrapped = upper_half == 2'd0;
+  assign found = half_any != 2'd0;
+
+  // Pick the first group, with none before it in its half or in the half below
+  for (genvar group = 0; group < 8; group++) begin : g_first_group
+    localparam int BASE = group / 4 * 4;
+
+    logic upper_before;
+    logic any_before;
+
+    if (group == BASE) begin : g_head
+      assign upper_before = 1'b0;
+      assign any_before = 1'b0;
+    end else begin : g_rest
+      assign upper_before = |upper_any[group - 1:BASE];
+      assign any_before = |group_any[group - 1:BASE];
+    end
+
+    if (group < 4) begin : g_low
+      assign upper_group[group] = upper_any[group] && !upper_before;
+      assign first_group[group] = group_any[group] && !any_before;
+    end else begin : g_high
+      assign upper_group[group] = upper_any[group] && !upper_before && !upper_half[0];
+      assign first_group[group] = group_any[group] && !any_before && !half_any[0];
+    end
+  end
+
+  // Pick the first stream within the group
+  for (genvar index = 0; index < 32; index++) begin : g_first
+    localparam int GROUP = index / 4;
+    localparam int BASE = GROUP * 4;
+
+    if (index == BASE) begin : g_head
+      assign first[index] = wrapped ? first_group[GROUP] && request[index] : upper_group[GROUP] && upper[index];
+    end else begin : g_rest
+      assign first[index] = wrapped ? first_group[GROUP] && request[index] && request[index - 1:BASE] == '0
+                                    : upper_group[GROUP] && upper[index] && upper[index - 1:BASE] == '0;
+    end
+  end
+
+endmodule
+
 module stream_scheduler (
   input  logic             clk,
   input  logic             reset,
@@ -8,12 +82,18 @@
   // pool state
   input  logic [31:0]      stream_pending,
   input  logic [31:0][6:0] stream_charge,
+  input  logic [31:0]      stream_class,
+  input  logic [31:0]      stream_head_class,
+  input  logic [31:0]      stream_normal,
+  input  logic [31:0]      stream_critical,
   input  logic             push_valid,
   input  logic [4:0]       push_stream,
+  input  logic             push_class,
 
   // weight writes
   input  logic             weight_valid,
   input  logic [4:0]       weight_stream,
+  input  logic             weight_class,
   input  logic [7:0]       weight_value,
 
   // streams waiting for a die credit
@@ -35,45 +115,53 @@
   output logic [4:0]       start_stream
 );
 
-  // Packed, so that synthesis keeps them as registers rather than memories with copied read addresses.
-  // The named signed type keeps each element signed.
+  // Deficits and weights of each class, normal at index 0 and critical at index 1. Packed, so that
+  // synthesis keeps them as registers rather than memories with copied read addresses. The named
+  // signed type keeps each element signed.
   typedef logic signed [15:0] deficit_t;
-  deficit_t [31:0]    deficit;
-  logic [7:0]         weight [32];
-  logic [31:0]        waiting;
-  logic [31:0][5:0]   waiting_die;
-
-  logic [31:0] eligible;
-  logic [31:0] positive;
-  logic [31:0] covered;
-  logic [31:0] candidate;
-  logic        refill;
-  logic [31:0] last;
-  logic [31:0] from_last;
-  logic [31:0] after_last;
-  logic [31:0] pick;
+  deficit_t [1:0][31:0]   deficit;
+  logic [1:0][31:0][7:0]  weight;
+  logic [31:0]            waiting;
+  logic [31:0][5:0]       waiting_die;
+  logic [31:0]            topped_up;
+  logic                   refill_due;
+
+  logic [31:0]      eligible;
+  (* keep *) logic [1:0][31:0] positive;
+  logic [1:0][31:0] held_class_select;
+  logic [31:0]      top_up;
+  logic [31:0]      candidate;
+  logic [31:0]      critical_candidate;
+  logic [31:0]      critical_eligible;
+  logic             refilling;
+  logic [4:0]       last;
+  logic [31:0]      from_last;
+  logic [31:0]      after_last;
+  logic [31:0]      pick;
+  logic [31:0]      pick_critical;
+  logic [31:0]      pick_normal;
+  logic [31:0]      pick_eligible;
+  logic             critical_found;
+  logic             normal_found;
+  logic             eligible_found;
 
   logic        held_valid;
   logic [4:0]  held_stream;
   logic        held_drop;
   logic        held_free;
 
-  logic signed [15:0] held_deficit;
-  logic [7:0]         held_weight;
-  logic [6:0]         held_charge;
-  logic signed [15:0] charged;
-  logic signed [15:0] charged_refilled;
-  logic               emptied;
-
-  // Lowest set bit, with the bits below it found by a prefix OR of log depth
-  function automatic logic [31:0] lowest(input logic [31:0] value);
-    logic [31:0] below;
-    below = {value[30:0], 1'b0};
-    for (int span = 1; span < 32; span = span * 2) begin
-      below = below | (below << span);
-    end
-    return value & ~below;
-  endfunction
+  deficit_t    held_deficit;
+  logic [7:0]  held_weight;
+  logic [6:0]  held_charge;
+  deficit_t    held_charged;
+  deficit_t    held_refilled;
+  logic        held_covered;
+  logic        held_added;
+  deficit_t    held_next;
+  logic [6:0]  held_low;
+  logic [9:0]  held_high;
+  logic [1:0][31:0] covered;
+  logic [31:0] emptied;
 
   // Index of a one-hot vector
   function automatic logic [4:0] encode(input logic [31:0] value);
@@ -87,35 +175,129 @@
     return index;
   endfunction
 
-  // Find eligible streams and their deficits
+  // Select the held read's deficit, weight and charge, in the class of that read
+  for (genvar index = 0; index < 32; index++) begin : g_held
+    assign held_class_select[0][index] = held_select[index] && !stream_head_class[index];
+    assign held_class_select[1][index] = held_select[index] && stream_head_class[index];
+  end
+
+  always_comb begin
+    held_deficit = '0;
+    held_weight = '0;
+    held_charge = '0;
+    for (int index = 0; index < 32; index++) begin
+      for (int class_index = 0; class_index < 2; class_index++) begin
+        if (held_class_select[class_index][index]) begin
+          held_deficit = held_deficit | deficit[class_index][index];
+          held_weight = held_weight | weight[class_index][index];
+        end
+      end
+      if (held_select[index]) begin
+        held_charge = held_charge | stream_charge[index];
+      end
+    end
+  end
+
+  // Charge the held read, with and without a refill of its class. Both sums start from the deficit,
+  // so the refill does not wait for the charge.
+  //
+  // The charge is at most 64, so bits 5 to 0 are subtracted alone, and the upper bits are worked out for
+  // both outcomes of their borrow, which then selects one. This keeps the 1,024 deficit loads clear of a
+  // carry over all 16 bits.
+  assign held_low = {1'b0, held_deficit[5:0]} - {1'b0, held_charge[5:0]};
+  assign held_high = held_deficit[15:6];
+  assign held_charged = {held_low[6] ? held_high - 10'(held_charge[6]) - 10'd1 : held_high - 10'(held_charge[6]),
+                         held_low[5:0]};
+  assign held_refilled = {held_low[6] ? held_high + {2'd0, held_weight} - 10'(held_charge[6]) - 10'd1
+                                      : held_high + {2'd0, held_weight} - 10'(held_charge[6]),
+                          held_low[5:0]};
+
+  // Take the held stream's own test of its charge, which each stream makes ahead
+  assign held_covered = ((held_class_select[0] & covered[0]) | (held_class_select[1] & covered[1])) != 32'd0;
+
+  // Work out the held read's deficit after its start once, for whichever stream it is
+  assign held_added = refill_due && !held_covered || (held_class_select[1] & top_up) != 32'd0;
+  assign held_next = held_added ? held_refilled : held_charged;
+
+  // Find eligible streams and test the deficit of the class each competes in
   for (genvar index = 0; index < 32; index++) begin : g_test
+    (* keep *) logic [1:0] covered_class;
+    logic passed;
+    logic competes_critical;
+
     assign eligible[index] = stream_pending[index] && !waiting[index];
-    assign positive[index] = deficit[index] > 16'sd0;
+    assign positive[0][index] = deficit[0][index] > 16'sd0;
+    assign positive[1][index] = deficit[1][index] > 16'sd0;
+
+    // The held stream is tested as if already charged, when its next read has the class of the held
+    // one. Each stream tests both classes against its own charge, so that the class selects a result
+    // rather than a deficit, and the held read's select stays off the search. In the refill cycle every
+    // other deficit that is tested gets the weight, so it counts as positive, and the refill grant's
+    // stream waits for the next cycle.
+    assign covered_class[0] = deficit[0][index] > $signed({9'd0, stream_charge[index]});
+    assign covered_class[1] = deficit[1][index] > $signed({9'd0, stream_charge[index]});
+    assign covered[0][index] = covered_class[0];
+    assign covered[1][index] = covered_class[1];
+
+    always_comb begin
+      if (held_select[index] && stream_head_class[index] == stream_class[index]) begin
+        passed = !refill_due && covered_class[stream_head_class[index]];
+      end else begin
+        passed = refill_due || positive[stream_class[index]][index];
+      end
+    end
 
-    // The stream held for the second stage is tested as if already charged
-    assign covered[index] = deficit[index] > $signed({9'd0, stream_charge[index]});
-    assign candidate[index] = eligible[index] && (held_select[index] ? covered[index] : positive[index]);
+    // A stream that competes as critical with its critical deficit spent is topped up once a round, and
+    // counts as positive meanwhile. A waiting stream's held grant is dropped, so it competes in the class
+    // of its parked read.
+    assign competes_critical = waiting[index] ? stream_head_class[index] : stream_class[index];
+    assign top_up[index] = stream_pending[index] && competes_critical && !positive[1][index] && !topped_up[index];
+
+    assign candidate[index] = eligible[index] && (passed || top_up[index]);
   end
 
-  // Search from the last granted stream, or from the one after it on a refill
-  assign refill = candidate == 32'd0;
-  assign after_last = from_last & ~last;
+  // Search from the last granted stream, or from the one after it when nothing has credit, critical
+  // streams first
+  assign critical_candidate = candidate & stream_class;
+  assign critical_eligible = eligible & stream_class;
 
+  // Keep the last granted stream as an index, so that each bound is a short compare
   for (genvar index = 0; index < 32; index++) begin : g_from_last
-    assign from_last[index] = |last[index:0];
+    assign from_last[index] = {1'b0, last} <= 6'(index);
+    assign after_last[index] = {1'b0, last} + 6'd1 <= 6'(index);
   end
 
-  // Search both ways at once, so that the refill test only selects the result
+  // Search every set at once, so that the class test only selects the result. The normal search takes
+  // every candidate, since it is used only when no candidate competes as critical.
+  wrap_search u_critical_search (
+    .request(critical_candidate),
+    .start  (from_last),
+    .found  (critical_found),
+    .first  (pick_critical)
+  );
+
+  wrap_search u_normal_search (
+    .request(candidate),
+    .start  (from_last),
+    .found  (normal_found),
+    .first  (pick_normal)
+  );
+
+  wrap_search u_eligible_search (
+    .request(critical_eligible != 32'd0 ? critical_eligible : eligible),
+    .start  (after_last),
+    .found  (eligible_found),
+    .first  (pick_eligible)
+  );
+
   always_comb begin
-    logic [31:0] upper_candidate;
-    logic [31:0] upper_eligible;
-    logic [31:0] pick_candidate;
-    logic [31:0] pick_eligible;
-    upper_candidate = candidate & from_last;
-    upper_eligible = eligible & after_last;
-    pick_candidate = upper_candidate != 32'd0 ? lowest(upper_candidate) : lowest(candidate);
-    pick_eligible = upper_eligible != 32'd0 ? lowest(upper_eligible) : lowest(eligible);
-    pick = refill ? pick_eligible : pick_candidate;
+    if (critical_found) begin
+      pick = pick_critical;
+    end else if (!normal_found) begin
+      pick = pick_eligible;
+    end else begin
+      pick = pick_normal;
+    end
   end
 
   // Second stage: start the held grant, or drop it if its stream waits
@@ -124,7 +306,7 @@
   assign start_stream = held_stream;
   assign held_free = !held_valid || start_valid || held_drop;
 
-  assign grant_valid = eligible != 32'd0 && held_free;
+  assign grant_valid = eligible_found && held_free;
   assign grant_select = pick;
 
   always_ff @(posedge clk) begin
@@ -132,27 +314,39 @@
       held_valid <= 1'b0;
       held_select <= 32'd0;
       held_stream <= 5'd0;
-      last <= 32'h8000_0000;
+      last <= 5'd31;
     end else if (held_free) begin
       held_valid <= grant_valid;
       held_select <= grant_valid ? pick : 32'd0;
       held_stream <= encode(pick);
       if (grant_valid) begin
-        last <= pick;
+        last <= encode(pick);
       end
     end
   end
 
-  // Charge the started read. Deficits stay within -63 and 16320, so no saturation is needed.
-  assign held_deficit = deficit[held_stream];
-  assign held_weight = weight[held_stream];
-  assign held_charge = stream_charge[held_stream];
-  assign charged = held_deficit - $signed({9'd0, held_charge});
-  assign charged_refilled = held_deficit + $signed({2'd0, held_weight, 6'd0}) - $signed({9'd0, held_charge});
+  // Make the refill in the cycle after the grant that found no credit. That cycle decides another
+  // refill only when the refill grant's stream is the only eligible one.
+  assign refilling = grant_valid && !normal_found;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      refill_due <= 1'b0;
+    end else begin
+      refill_due <= refilling;
+    end
+  end
 
-  // Clear a positive deficit when the stream has nothing left to grant. The test takes the sign
-  // bit alone, which also clears a zero, to keep the zero test off the deficit update path.
-  assign emptied = !stream_pending[held_stream] && !(push_valid && push_stream == held_stream);
+  // Every addition is made to a deficit that is not positive, or with the charge of the same cycle, so
+  // deficits stay within -63 and 16320 and need no saturation.
+  //
+  // A deficit that is added to without a charge lies within -63 and 0, so its bits 15 to 6 are all ones
+  // or all zeros. Adding 64 times the weight therefore takes the weight alone, less one for a negative
+  // deficit, into those bits, and keeps bits 5 to 0.
+  function automatic logic [15:0] refilled(input logic negative, input logic [5:0] fraction,
+                                          input logic [7:0] quantum);
+    return {{2'd0, quantum} - 10'(negative), fraction};
+  endfunction
 
   // A credit for the parked die that returns in the cycle of the park is not seen by the walker, so the
   // stream does not wait for it
@@ -162,44 +356,103 @@
   assign park_resumes = park_valid && park_returned;
 
   for (genvar index = 0; index < 32; index++) begin : g_stream
-    logic refilled;
     logic waited;
     logic woken;
     logic [2:0] channel;
+    logic [1:0] counted;
+    logic drain;
 
-    assign refilled = grant_valid && refill && eligible[index];
+    // Tell whether the stream has no normal read left to grant
+    assign emptied[index] = !stream_normal[index] && !(push_valid && push_stream == 5'(index) && !push_class);
 
+    // Clear the normal credit left after the start of a stream's last normal read in the next cycle,
+    // from a flop, to keep the zero test off the held read's path to every deficit. The stream has no
+    // normal read in that cycle, so nothing can use the credit meanwhile.
     always_ff @(posedge clk) begin
       if (reset) begin
-        deficit[index] <= 16'sd0;
-      end else if (start_valid && held_select[index]) begin
-        if (refilled) begin
-          deficit[index] <= charged_refilled;
-        end else if (emptied && !charged[15]) begin
-          deficit[index] <= 16'sd0;
+        drain <= 1'b0;
+      end else begin
+        drain <= start_valid && held_class_select[0][index] && emptied[index];
+      end
+    end
+
+    // Count a held read for the refill until it is charged, so that a refill grant is charged from its
+    // refilled deficit
+    assign counted[0] = stream_normal[index] || held_class_select[0][index];
+    assign counted[1] = stream_critical[index] || held_class_select[1][index];
+
+    for (genvar class_index = 0; class_index < 2; class_index++) begin : g_class
+      logic charging;
+      logic added;
+      logic cleared;
+      deficit_t next_deficit;
+
+      assign charging = start_valid && held_class_select[class_index][index];
+
+      // Refill a spent deficit of each class the stream has a read of. The critical adder also makes
+      // the top-up, so both in one cycle add once.
+      assign added = refill_due && counted[class_index] && !positive[class_index][index]
+                     || class_index == 1 && top_up[index];
+
+      // Drop normal credit after the last normal read starts, and critical credit at a refill where the
+      // stream has no critical read
+      if (class_index == 0) begin : g_normal_clear
+        assign cleared = drain && positive[0][index];
+      end else begin : g_critical_clear
+        assign cleared = refill_due && !counted[1] && positive[1][index];
+      end
+
+      always_comb begin
+        if (charging) begin
+          next_deficit = held_next;
+        end else if (cleared) begin
+          next_deficit = 16'sd0;
         end else begin
-          deficit[index] <= charged;
+          next_deficit = refilled(deficit[class_index][index][15], deficit[class_index][index][5:0],
+                                  weight[class_index][index]);
         end
-      end else if (refilled) begin
-        deficit[index] <= deficit[index] + $signed({2'd0, weight[index], 6'd0});
       end
-    end
 
-    // Store a weight of 0 as 1. Bit 4 is kept inverted, so the gated register's reset value of 0 reads as 16.
-    logic [7:0] weight_stored;
+      // Load the deficit only when it changes, through its own clock gate
+      gated_register #(
+        .WIDTH(16)
+      ) u_deficit (
+        .clk    (clk),
+        .reset  (reset),
+        .scan_en(scan_en),
+        .enable (charging || added || cleared),
+        .d      (next_deficit),
+        .q      (deficit[class_index][index])
+      );
+
+      // Store a weight of 0 as 1. Bit 4 is kept inverted, so the gated register's reset value of 0 reads as 16.
+      logic [7:0] weight_stored;
+
+      gated_register #(
+        .WIDTH(8)
+      ) u_weight (
+        .clk    (clk),
+        .reset  (reset),
+        .scan_en(scan_en),
+        .enable (weight_valid && weight_stream == 5'(index) && weight_class == 1'(class_index)),
+        .d      ((weight_value == 8'd0 ? 8'd1 : weight_value) ^ 8'h10),
+        .q      (weight_stored)
+      );
 
-    gated_register #(
-      .WIDTH(8)
-    ) u_weight (
-      .clk    (clk),
-      .reset  (reset),
-      .scan_en(scan_en),
-      .enable (weight_valid && weight_stream == 5'(index)),
-      .d      ((weight_value == 8'd0 ? 8'd1 : weight_value) ^ 8'h10),
-      .q      (weight_stored)
-    );
+      assign weight[class_index][index] = weight_stored ^ 8'h10;
+    end
 
-    assign weight[index] = weight_stored ^ 8'h10;
+    // Mark a top-up for the round. A refill starts the round with the flag set exactly where it adds
+    // or keeps critical credit, which is where the stream has a critical read.
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        topped_up[index] <= 1'b0;
+      end else if (refill_due) begin
+        topped_up[index] <= counted[1];
+      end else if (top_up[index]) begin
+        topped_up[index] <= 1'b1;
+      end
+    end
 
     // Wait for a credit of the die that stopped the walk
     assign waited = park_valid && park_stream == 5'(index);
@@ -216,11 +469,15 @@
       end
     end
 
-    always_ff @(posedge clk) begin
-      if (waited) begin
-        waiting_die[index] <= park_die;
-      end
-    end
+    store_register #(
+      .WIDTH(6)
+    ) u_waiting_die (
+      .clk    (clk),
+      .scan_en(scan_en),
+      .enable (waited),
+      .d      (park_die),
+      .q      (waiting_die[index])
+    );
   end
 
 endmodule
