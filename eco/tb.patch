diff -ru a/tb/bge_tb_pkg.sv b/tb/bge_tb_pkg.sv
--- a/tb/bge_tb_pkg.sv
+++ b/tb/bge_tb_pkg.sv
@@ -42,6 +42,7 @@
   int spad_ready_percent = 100;
   int desc_gap_percent = 20;
   int cpl_ready_percent = 80;
+  int cpl_takes_left = -1;               // events the tile may still take, -1 for no limit
   bit flit_hold_all = 1'b0;
   bit flit_hold[int];                    // get id -> responses held back
   int stray_tags[$];
@@ -60,6 +61,7 @@
   int lines_sent = 0;
   int writes_accepted = 0;
   int events_delivered = 0;
+  realtime last_event_time = -1.0;       // last event taken on tile_cpl_*
 
   // EXPECTED ERROR FLAGS
   localparam int ERROR_ZERO_LENGTH = 0;
@@ -128,6 +130,7 @@
     int late_lines;
     int writes;                          // accepted writes carrying its bytes
     longint post_cycle = -1;
+    realtime post_time = -1.0;
     bit posted;
     bit complete;
     int dead;                            // 0 live, 1 lost to a core reset, 2 cut short by a tile reset
@@ -150,6 +153,9 @@
   int post_queue[$];
   int tag_of_line[longint unsigned];
   int live_open = 0;                     // posted live gets with lines still to write
+  longint unsigned landed_lines[$];      // beat 1 sampled and nothing written yet, oldest first
+  bit read_out_known = 1'b0;
+  longint unsigned last_read_out;        // line whose first write came last
   int flit_pending_lines = 0;
   int flit_credits = 0;
 
@@ -236,11 +242,15 @@
           tile_dead_open_lines += g.lines_requested - g.lines_done;
       end
     end
+    // Gets cut earlier by a tile reset can still write in the grace edges of
+    // this core reset, which count from its fall.
     if (kind == CORE_DEAD) begin
       tile_dead_open_lines = 0;
       foreach (gets[i])
-        if (gets[i].dead == TILE_DEAD && !gets[i].complete)
+        if (gets[i].dead == TILE_DEAD && !gets[i].complete) begin
           gets[i].dead = CORE_DEAD;
+          gets[i].dead_cycle = core_cycle;
+        end
     end
   endfunction
 
@@ -282,6 +292,7 @@
     bench_get g = gets[id];
     g.posted = 1'b1;
     g.post_cycle = core_cycle;
+    g.post_time = $realtime;
     if (lost) begin
       g.dead = core_reset_low ? CORE_DEAD : TILE_DEAD;
       g.dead_cycle = core_cycle;
@@ -338,6 +349,55 @@
 
   function automatic void note_beat(longint unsigned line, int beat);
     beat_sampled[2*line + beat] = core_cycle;
+    if (beat == 1 && !core_reset_low)
+      landed_lines.push_back(line);
+  endfunction
+
+  // READ-OUT ORDER
+  // A line's first write marks its read-out. A line may pass older landed lines
+  // only as the successor that the previous line's tag entry names. That tag can
+  // already belong to another descriptor's line when the true successor left
+  // first, so the check compares tags.
+  function automatic void forget_landed_lines();
+    landed_lines.delete();
+    read_out_known = 1'b0;
+  endfunction
+
+  function automatic string line_name(longint unsigned line);
+    return $sformatf("line %0d of get %0d", int'(line - longint'(gets[line_owner[line]].remote >> 7)),
+                     line_owner[line]);
+  endfunction
+
+  function automatic bit successor_of_last(longint unsigned line);
+    bench_get g;
+    longint unsigned next;
+    if (!read_out_known)
+      return 1'b0;
+    g = gets[line_owner[last_read_out]];
+    next = last_read_out + 1;
+    if (next > longint'(g.remote >> 7) + g.lines - 1)
+      return 1'b0;
+    return tag_of_line.exists(next) && tag_of_line.exists(line) && tag_of_line[line] == tag_of_line[next];
+  endfunction
+
+  function automatic void note_read_out(longint unsigned line);
+    int position = -1;
+    if (core_reset_low)
+      return;
+    foreach (landed_lines[i])
+      if (landed_lines[i] == line) begin
+        position = i;
+        break;
+      end
+    if (position > 0 && !successor_of_last(line)) begin
+      string previous = read_out_known ? line_name(last_read_out) : "the core reset";
+      fail($sformatf("%s under tag %0d read out after %s and ahead of %0d older landed lines, the oldest %s",
+                     line_name(line), tag_of_line[line], previous, position, line_name(landed_lines[0])));
+    end
+    if (position >= 0)
+      landed_lines.delete(position);
+    last_read_out = line;
+    read_out_known = 1'b1;
   endfunction
 
   function automatic void complete_line(bench_get g, ref int touched[$]);
@@ -368,6 +428,7 @@
     logic [63:0] mask;
     int write_gets[$];
     longint unsigned write_lines[$];
+    longint unsigned first_lines[$];
 
     writes_accepted++;
     if (strobe == '0)
@@ -408,6 +469,8 @@
       if (!(line inside {write_lines})) begin
         write_lines.push_back(line);
         line_writes[line] = line_writes.exists(line) ? line_writes[line] + 1 : 1;
+        if (line_writes[line] == 1)
+          first_lines.push_back(line);
         if (line_writes[line] > ((g.spad[5:0] == g.remote[5:0]) ? 2 : 3))
           fail($sformatf("line %h of get %0d takes %0d writes", line, g.id, line_writes[line]));
       end
@@ -432,6 +495,11 @@
       fail($sformatf("write to word %h carries bytes of %0d lines that do not follow each other, from line %h",
                      word, write_lines.size(), write_lines[0]));
 
+    // Of two lines in a merged word, the lower one was read out first.
+    first_lines.sort();
+    foreach (first_lines[k])
+      note_read_out(first_lines[k]);
+
     foreach (completed_by_get[id])
       if (completed_by_get[id] > 1)
         double_line_writes++;
@@ -443,6 +511,7 @@
 
   function automatic void note_event(int counter);
     events_delivered++;
+    last_event_time = $realtime;
     if (event_check_off)
       return;
     event_count[counter]++;
diff -ru a/tb/bge_tb_tile.sv b/tb/bge_tb_tile.sv
--- a/tb/bge_tb_tile.sv
+++ b/tb/bge_tb_tile.sv
@@ -90,12 +90,15 @@
       fail("tile_cpl_valid high in the idle window");
     if (armed && !in_reset && held_event && (!tile_cpl_valid || tile_cpl_counter != held_counter))
       fail("completion event changed or withdrawn while tile_cpl_ready was low");
-    if (armed && tile_cpl_valid && tile_cpl_ready && !closed)
+    if (armed && tile_cpl_valid && tile_cpl_ready && !closed) begin
       note_event(int'(tile_cpl_counter));
+      if (cpl_takes_left > 0)
+        cpl_takes_left--;
+    end
     held_event = armed && !in_reset && tile_cpl_valid && !tile_cpl_ready;
     held_counter = tile_cpl_counter;
     tile_cpl_ready <= armed && (tile_rst_n || tile_active_in_reset) &&
-                      ($urandom_range(99) < cpl_ready_percent);
+                      ($urandom_range(99) < cpl_ready_percent) && cpl_takes_left != 0;
   end
 
 endmodule
diff -ru a/tb/huron_bge_tb.sv b/tb/huron_bge_tb.sv
--- a/tb/huron_bge_tb.sv
+++ b/tb/huron_bge_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [11:0] WRITE_COUNT = 12'h02C;
   localparam logic [11:0] EVENT_COUNT = 12'h030;
   localparam logic [11:0] COUNTER = 12'h400;
-  localparam logic [31:0] ID_VALUE = 32'h4247_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4247_0002;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam int CORE_READY = 0;
@@ -449,6 +449,7 @@
     core_reset_low = 1'b1;
     first_credit_cycle = -1;
     kill_open_gets(CORE_DEAD);
+    forget_landed_lines();
     error_must = '0;
     error_may = '0;
     reset_activity();
@@ -557,8 +558,9 @@
     #(core_period * (0.2 + 0.5 * $urandom_range(1000) / 1000.0));
   endtask
 
-  // Holds all three resets from time zero for longer than any minimum, then
-  // releases cfg first so that DRAIN_CYCLES can be set while the core waits.
+  // Holds all three resets, low from time zero or from the end of the previous
+  // test, for longer than any minimum, then releases cfg first so that
+  // DRAIN_CYCLES can be set while the core waits.
   task automatic power_up(int drain = 32'h800, bit random_order = 1'b0);
     repeat (24) @(posedge cfg_clk);
     armed = 1'b1;
@@ -850,8 +852,8 @@
     if (events_delivered != 0)
       fail("events delivered while tile_cpl_ready was low");
     csr_read(STATUS, status);
-    if (status[BUSY])
-      fail($sformatf("STATUS reads %h with every line written", status));
+    if (!status[BUSY])
+      fail($sformatf("STATUS reads %h with every line written and events waiting", status));
     check_counters(0, 7);
     check_counters(250, 255);
 
@@ -1606,6 +1608,8 @@
     int id;
     int words = 0;
     int writes = 0;
+    int singles [$];
+    int tag_zero_get = -1;
 
     power_up(256);
     default_knobs();
@@ -1674,8 +1678,46 @@
       flit_hold[rest] = 1'b0;
       wait_quiet(3000);
     end
+
+    // TAG 0 BEHIND LAST LINES
+    // A last line's tag entry holds tag 0 in its successor field. Single-line gets
+    // wait behind a stalled scratchpad and the one under tag 0 lands last, so it
+    // must also leave last.
+    spad_ready_percent = 0;
+    for (int i = 0; i < 8; i++) begin
+      id = get_of_lines(1, 24);
+      flit_hold[id] = 1'b1;
+      singles.push_back(id);
+      post(id);
+    end
+    foreach (singles[i])
+      wait_requested(singles[i], 1);
+    cycles(10);
+
+    foreach (singles[i])
+      if (tag_of_line[longint'(gets[singles[i]].remote >> 7)] == 0)
+        tag_zero_get = singles[i];
+    if (tag_zero_get < 0)
+      fail("bench: no single-line get was requested under tag 0");
+
+    foreach (singles[i])
+      if (singles[i] != tag_zero_get)
+        flit_hold[singles[i]] = 1'b0;
+    while (flit_pending_lines > 1)
+      cycles(1);
+    cycles(20);
+
+    flit_hold[tag_zero_get] = 1'b0;
+    while (flit_pending_lines > 0)
+      cycles(1);
+    cycles(20);
+    if (landed_lines.size() != singles.size())
+      fail($sformatf("bench: %0d lines wait for the scratchpad, %0d expected", landed_lines.size(), singles.size()));
+
+    spad_ready_percent = 100;
+    wait_quiet(3000);
     check_idle();
-    check_counters(1, 23);
+    check_counters(1, 24);
   endtask
 
   // STRAYS
@@ -1882,7 +1924,337 @@
     check_activity();
   endtask
 
+  // QUIESCE
+  // Every get here has a counter of its own, so each one ends in exactly one event
+  // and the bench knows when nothing is held.
+  string quiesce_cases = "abcd";
+  int quiesce_counter = 0;
+  int busy_judged = 0;
+
+  function automatic bit quiesce_case(byte name);
+    foreach (quiesce_cases[i])
+      if (quiesce_cases[i] == name)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int quiesce_get(int lines);
+    int id = get_of_lines(lines, quiesce_counter);
+    quiesce_counter++;
+    return id;
+  endfunction
+
+  // Time for an accepted descriptor, or a taken event, to reach STATUS.BUSY.
+  function automatic real crossing_time();
+    return 2.0 * tile_period + 4.0 * core_period;
+  endfunction
+
+  // Gets accepted on tile_desc_* by the given time whose lines or event are not done.
+  function automatic int gets_held(realtime accepted_by);
+    int held = 0;
+    foreach (gets[i])
+      if (gets[i].posted && gets[i].dead == LIVE && gets[i].length > 0 && gets[i].post_time <= accepted_by &&
+          (!gets[i].complete || event_count[gets[i].counter] == 0))
+        held++;
+    return held;
+  endfunction
+
+  function automatic string held_summary(realtime accepted_by);
+    int lines_open = 0;
+    int events_open = 0;
+    foreach (gets[i])
+      if (gets[i].posted && gets[i].dead == LIVE && gets[i].length > 0 && gets[i].post_time <= accepted_by) begin
+        if (!gets[i].complete)
+          lines_open++;
+        else if (event_count[gets[i].counter] == 0)
+          events_open++;
+      end
+    return $sformatf("work is held (accepted gets with lines to write %0d, events not taken by the tile %0d)",
+                     lines_open, events_open);
+  endfunction
+
+  // A read is judged only when the same work was held from its start to its answer.
+  task automatic expect_busy(string situation);
+    logic [31:0] status;
+    realtime start = $realtime;
+    int held_at_start = gets_held(start - crossing_time());
+    csr_read(STATUS, status);
+    if (held_at_start == 0 || gets_held(start - crossing_time()) == 0)
+      return;
+    busy_judged++;
+    if (!status[BUSY])
+      fail($sformatf("quiesce %s: STATUS.BUSY reads 0 (STATUS %h) while %s", situation, status,
+                     held_summary(start - crossing_time())));
+  endtask
+
+  task automatic expect_not_busy(string situation);
+    logic [31:0] status;
+    realtime start = $realtime;
+    if (post_queue.size() > 0 || u_tile.holding() || gets_held(start) > 0)
+      fail($sformatf("bench: quiesce %s expects idle but %s", situation, held_summary(start)));
+    csr_read(STATUS, status);
+    if (status[BUSY] && last_event_time < 0.0)
+      fail($sformatf("quiesce %s: STATUS.BUSY reads 1 (STATUS %h) with nothing posted", situation, status));
+    else if (status[BUSY])
+      fail($sformatf("quiesce %s: STATUS.BUSY still reads 1 (STATUS %h) %0.2f ns after the tile took the last event",
+                     situation, status, start - last_event_time));
+  endtask
+
+  task automatic wait_until(realtime moment);
+    if (moment > $realtime)
+      #(moment - $realtime);
+  endtask
+
+  task automatic wait_all_taken(int limit);
+    int waited = 0;
+    while (post_queue.size() > 0 || u_tile.holding() || gets_held($realtime) > 0) begin
+      cycles(8);
+      waited += 8;
+      if (waited > limit) begin
+        fail($sformatf("quiesce: %s after %0d cycles", held_summary($realtime), limit));
+        return;
+      end
+    end
+  endtask
+
+  // Lets the tile take every event, then reads BUSY once the last take has had time to cross.
+  task automatic drain_and_expect_idle(string situation, int ready_percent = 100);
+    cpl_ready_percent = ready_percent;
+    wait_all_taken(20000);
+    wait_until(last_event_time + crossing_time());
+    expect_not_busy(situation);
+  endtask
+
+  // Descriptors queued behind contexts that CONTROL.ENABLE keeps from issuing, and
+  // single descriptors read at every phase just after the crossing time.
+  task automatic quiesce_descriptor();
+    int fillers [$];
+    int queued [$];
+    int judged;
+    int points;
+
+    // BEHIND STOPPED CONTEXTS
+    // Sixteen fillers occupy every context that a legal build can have, so the
+    // descriptors after them stay in the descriptor FIFO.
+    desc_gap_percent = 0;
+    cpl_ready_percent = 0;
+    judged = busy_judged;
+    csr_write(CONTROL, 32'h0);
+    for (int i = 0; i < 16; i++)
+      fillers.push_back(quiesce_get(2));
+    for (int i = 0; i < 4; i++)
+      queued.push_back(quiesce_get(1 + $urandom_range(2)));
+    foreach (fillers[i])
+      post(fillers[i]);
+    foreach (queued[i])
+      post(queued[i]);
+    foreach (queued[i])
+      wait_posted(queued[i]);
+    wait_until($realtime + crossing_time());
+    for (int i = 0; i < 4; i++) begin
+      expect_busy("case a, descriptors queued behind stopped contexts");
+      cycles(100);
+    end
+    foreach (fillers[i])
+      if (gets[fillers[i]].lines_requested != 0)
+        fail("lines requested while CONTROL.ENABLE was clear");
+
+    // THROUGH THE WORK
+    csr_write(CONTROL, 32'h1);
+    foreach (queued[i])
+      while (!gets[queued[i]].complete)
+        expect_busy("case a, queued descriptors being split and written");
+    foreach (fillers[i])
+      wait_complete(fillers[i]);
+    cycles(100);
+    for (int i = 0; i < 3; i++) begin
+      expect_busy("case a, every line written and the events of the descriptors not taken");
+      cycles(100);
+    end
+    drain_and_expect_idle("case a, after the queued descriptors", 80);
+    if (busy_judged == judged)
+      fail("bench: quiesce case a judged no read of STATUS");
+
+    // AT EACH PHASE AFTER THE CROSSING TIME
+    judged = busy_judged;
+    points = int'(8.0 * core_period / sweep_step()) + 1;
+    for (int step = 0; step < points; step++) begin
+      int id = quiesce_get(1 + $urandom_range(2));
+      cpl_ready_percent = 0;
+      post(id);
+      wait_posted(id);
+      wait_until(gets[id].post_time + crossing_time() + step * sweep_step());
+      expect_busy($sformatf("case a, %0.2f ns after get %0d was accepted on tile_desc_*", $realtime - gets[id].post_time,
+                            id));
+      wait_complete(id);
+      cycles(50);
+      expect_busy($sformatf("case a, get %0d written and its event not taken", id));
+      drain_and_expect_idle($sformatf("case a, after get %0d", id));
+    end
+    if (busy_judged < judged + 2 * points)
+      fail($sformatf("bench: quiesce case a judged %0d of %0d reads of STATUS", busy_judged - judged, 2 * points));
+  endtask
+
+  // More zeros than the completion FIFO holds, so the later ones stay pending-event bits.
+  task automatic quiesce_pending();
+    int ids [$];
+    logic [31:0] written;
+    int judged;
+
+    cpl_ready_percent = 0;
+    desc_gap_percent = 0;
+    for (int i = 0; i < 16; i++)
+      ids.push_back(quiesce_get(1 + $urandom_range(3)));
+    foreach (ids[i])
+      post(ids[i]);
+    foreach (ids[i])
+      wait_complete(ids[i]);
+    cycles(300);
+    csr_read(EVENT_COUNT, written);
+    if (written != 32'(events_delivered + 8))
+      fail($sformatf("quiesce case b: %0d events written into the completion FIFO for %0d zeros with none taken, 8 expected",
+                     written - 32'(events_delivered), ids.size()));
+    judged = busy_judged;
+    for (int i = 0; i < 4; i++) begin
+      expect_busy("case b, zeros waiting as pending-event bits behind a full completion FIFO");
+      cycles(200);
+    end
+    if (busy_judged != judged + 4)
+      fail("bench: quiesce case b judged no read of STATUS");
+    drain_and_expect_idle("case b, after the pending events");
+    foreach (ids[i])
+      if (event_count[gets[ids[i]].counter] != 1)
+        fail($sformatf("quiesce case b: counter %0d gave %0d events for one zero", gets[ids[i]].counter,
+                       event_count[gets[ids[i]].counter]));
+  endtask
+
+  // A few events in the completion FIFO, taken one at a time.
+  task automatic quiesce_completion();
+    int ids [$];
+    int delivered;
+    int judged;
+
+    cpl_ready_percent = 0;
+    desc_gap_percent = 0;
+    for (int i = 0; i < 3; i++)
+      ids.push_back(quiesce_get(1 + $urandom_range(2)));
+    foreach (ids[i])
+      post(ids[i]);
+    foreach (ids[i])
+      wait_complete(ids[i]);
+    cycles(200);
+    judged = busy_judged;
+    cpl_takes_left = 0;
+    cpl_ready_percent = 100;
+    for (int left = ids.size(); left > 0; left--) begin
+      int waited = 0;
+      expect_busy($sformatf("case c, %0d of %0d events in the completion FIFO", left, ids.size()));
+      cycles(100);
+      expect_busy($sformatf("case c, %0d of %0d events in the completion FIFO", left, ids.size()));
+      delivered = events_delivered;
+      cpl_takes_left = 1;
+      while (events_delivered == delivered && waited < 1000) begin
+        cycles(1);
+        waited++;
+      end
+      if (events_delivered == delivered)
+        fail($sformatf("quiesce case c: no event on tile_cpl_* with %0d of %0d events not taken", left, ids.size()));
+    end
+    wait_until(last_event_time + crossing_time());
+    expect_not_busy("case c, after the tile took the last event");
+    cpl_takes_left = -1;
+    if (busy_judged != judged + 2 * ids.size())
+      fail($sformatf("bench: quiesce case c judged %0d of %0d reads of STATUS", busy_judged - judged, 2 * ids.size()));
+  endtask
+
+  // Counter sweep after a core reset
+  task automatic quiesce_sweep();
+    logic [31:0] status;
+
+    // The sweep runs from about edge 7 to edge 134 after the release, and a read
+    // started 30 cycles in is sampled well inside it.
+    off_edge();
+    core_reset_pulse(core_tile_minimum());
+    cycles(30);
+    csr_read(STATUS, status);
+    if (status[CORE_READY])
+      fail($sformatf("quiesce case d: STATUS reads %h 30 cycles after core_rst_n rose", status));
+    else if (!status[BUSY])
+      fail($sformatf("quiesce case d: STATUS.BUSY reads 0 (STATUS %h) during the counter sweep after core_rst_n",
+                     status));
+    wait_core_ready();
+    wait_drain();
+  endtask
+
+  task automatic run_quiesce();
+    void'($value$plusargs("quiesce_case=%s", quiesce_cases));
+    power_up(256);
+    default_knobs();
+    wait_drain();
+    cycles(200);
+    expect_not_busy("at idle after the drain");
+
+    if (quiesce_case("a"))
+      quiesce_descriptor();
+    if (quiesce_case("b"))
+      quiesce_pending();
+    if (quiesce_case("c"))
+      quiesce_completion();
+    default_knobs();
+    check_idle();
+    check_activity();
+    if (quiesce_case("d"))
+      quiesce_sweep();
+    check_idle();
+  endtask
+
   // RUN CONTROL
+  string test_names [$];
+
+  function automatic void split_test_names();
+    int start = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name[i] == ",") begin
+        test_names.push_back(test_name.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "workload": run_workload();
+      "contexts_full": run_contexts_full();
+      "events_blocked": run_events_blocked();
+      "csr": run_csr();
+      "core_reset": run_core_reset();
+      "tile_reset": run_tile_reset();
+      "resets_alone": run_resets_alone();
+      "resets_random": run_resets_random();
+      "merge_two": run_merge_two();
+      "strays": run_strays();
+      "gating": run_gating();
+      "quiesce": run_quiesce();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // The next test of a list starts with all three resets low, as at time zero,
+  // and its own power_up releases them. The previous test is checked for open
+  // gets and missing events first, because the reset drops both from the model.
+  task automatic restart(string name);
+    check_complete();
+
+    off_edge();
+    core_fall();
+    tile_fall();
+    cfg_fall();
+
+    default_knobs();
+    double_line_writes = 0;
+    last_event_time = -1.0;
+    $display("test %s from %0.3f ns", name, $realtime);
+  endtask
+
   task automatic finish_run();
     check_complete();
     u_spad.verify_memory();
@@ -1906,6 +2278,7 @@
       test_name = "workload";
     void'($value$plusargs("period_ns=%f", core_period));
     void'($value$plusargs("tile_period_ns=%f", tile_period));
+    split_test_names();
     foreach (test_name[i])
       name_hash = name_hash * 31 + int'(test_name[i]);
     build_check_tables();
@@ -1962,20 +2335,11 @@
           finish_run();
       end
       begin
-        case (test_name)
-          "workload": run_workload();
-          "contexts_full": run_contexts_full();
-          "events_blocked": run_events_blocked();
-          "csr": run_csr();
-          "core_reset": run_core_reset();
-          "tile_reset": run_tile_reset();
-          "resets_alone": run_resets_alone();
-          "resets_random": run_resets_random();
-          "merge_two": run_merge_two();
-          "strays": run_strays();
-          "gating": run_gating();
-          default: fail($sformatf("unknown test %s", test_name));
-        endcase
+        foreach (test_names[i]) begin
+          if (i > 0)
+            restart(test_names[i]);
+          run_test(test_names[i]);
+        end
         finish_run();
       end
     join_none
