--- a/tb/bge_tb_pkg.sv
+++ b/tb/bge_tb_pkg.sv
@@ -70,8 +70,9 @@
   localparam int ERROR_ZERO_LENGTH = 0;
   localparam int ERROR_STRAY_LINE = 1;
   localparam int ERROR_UNDERFLOW = 2;
-  logic [2:0] error_must = '0;
-  logic [2:0] error_may = '0;
+  localparam int ERROR_EVENT_LOST = 3;
+  logic [3:0] error_must = '0;
+  logic [3:0] error_may = '0;
 
   // REMOTE MEMORY
   function automatic logic [7:0] remote_byte(logic [63:0] address);
--- a/tb/huron_bge_tb.sv
+++ b/tb/huron_bge_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [11:0] WRITE_COUNT = 12'h02C;
   localparam logic [11:0] EVENT_COUNT = 12'h030;
   localparam logic [11:0] COUNTER = 12'h400;
-  localparam logic [31:0] ID_VALUE = 32'h4247_0003;
+  localparam logic [31:0] ID_VALUE = 32'h4247_0004;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam int CORE_READY = 0;
@@ -388,8 +388,8 @@
   task automatic check_error_flags();
     logic [31:0] value;
     csr_read(ERROR, value);
-    if ((value[2:0] & error_must) != error_must || (value[2:0] & ~(error_must | error_may)) != 0 ||
-        value[31:3] != 0)
+    if ((value[3:0] & error_must) != error_must || (value[3:0] & ~(error_must | error_may)) != 0 ||
+        value[31:4] != 0)
       fail($sformatf("ERROR reads %h, expected %b with %b allowed", value, error_must, error_may));
     if (value != 0) begin
       csr_write(ERROR, value);
@@ -492,9 +492,13 @@
   endtask
 
   task automatic tile_fall();
+    int undelivered = event_check_off ? 0 : missing_events();
+    bit possible = event_check_off || events_droppable() > 0 || live_open > 0 || tile_dead_open_lines > 0;
     tile_rst_n = 1'b0;
     tile_reset_low = 1'b1;
     tile_dead_late_requests = 0;
+    if (!core_reset_low)
+      expect_event_lost(undelivered, possible);
     kill_open_gets(TILE_DEAD);
     if (tile_closed_until < core_cycle + SWEEP_CYCLES)
       tile_closed_until = core_cycle + SWEEP_CYCLES;
@@ -502,6 +506,33 @@
     quiet_events();
   endtask
 
+  // EVENT_LOST must be set when a certain zero's event has not reached the tile, and
+  // may be set when an event or a zero in the recovery is possible. tile_cpl_valid
+  // falls only with the synchronized reset, so the tile can still take events in the
+  // first tile_clk edges after the fall, and the core side may count those either way.
+  // The firm part is therefore decided once the port is quiet. A core reset clears
+  // both, so a tile reset that falls in one expects nothing.
+  int resets_losing = 0;
+  int resets_maybe_losing = 0;
+
+  task automatic expect_event_lost(int undelivered, bit possible);
+    int delivered = events_delivered;
+    if (possible || undelivered > 0)
+      error_may[ERROR_EVENT_LOST] = 1'b1;
+    fork
+      begin
+        repeat (RESET_GRACE_EDGES) @(posedge tile_clk);
+        #0.001;
+        if (!core_reset_low && undelivered - (events_delivered - delivered) > 0) begin
+          error_must[ERROR_EVENT_LOST] = 1'b1;
+          resets_losing++;
+        end
+        else if (!core_reset_low && error_may[ERROR_EVENT_LOST])
+          resets_maybe_losing++;
+      end
+    join_none
+  endtask
+
   // Recovery and its sweep follow the release, so tile_desc_ready stays low for a sweep after it.
   task automatic tile_rise();
     tile_rst_n = 1'b1;
@@ -2284,6 +2315,423 @@
     check_idle();
   endtask
 
+  // EVENT LOST
+  // Each case reads ERROR once the core is ready again and leaves it clear, unless
+  // it says otherwise. The gets are single lines on counters of their own.
+  localparam int LOST_NO = 0;
+  localparam int LOST_YES = 1;
+  localparam int LOST_EITHER = 2;
+
+  int lost_counter = 0;
+
+  function automatic int lost_get(int lines);
+    int id = get_of_lines(lines, lost_counter);
+    lost_counter = (lost_counter + 1) % PROBE_COUNTER;
+    return id;
+  endfunction
+
+  // Zeros whose events wait in the completion FIFO, and past 8 in the pending map.
+  task automatic hold_events(int count);
+    int ids [$];
+    cpl_ready_percent = 0;
+    for (int i = 0; i < count; i++) begin
+      ids.push_back(lost_get(1));
+      post(ids[i]);
+    end
+    foreach (ids[i])
+      wait_complete(ids[i]);
+    cycles(100);
+  endtask
+
+  // The reset model in tile_fall must agree with the case.
+  task automatic expect_lost(string name, int lost, bit keep = 1'b0);
+    string allowed [3] = '{"00000000", "00000008", "00000000 or 00000008"};
+    string model [2] = '{"clear", "set"};
+    logic [31:0] value;
+    csr_read(ERROR, value);
+    if (value[31:4] != 0 || value[2:0] != 0 || (lost == LOST_NO && value[3]) || (lost == LOST_YES && !value[3]))
+      fail($sformatf("event_lost case %s: ERROR reads %h, expected %s", name, value, allowed[lost]));
+    else if ((value[3] && !error_may[ERROR_EVENT_LOST]) || (!value[3] && error_must[ERROR_EVENT_LOST]))
+      fail($sformatf("bench: event_lost case %s: ERROR reads %h, the reset model expected bit 3 %s", name, value,
+                     model[error_must[ERROR_EVENT_LOST]]));
+    if (keep)
+      return;
+    if (value != 0) begin
+      csr_write(ERROR, value);
+      csr_expect(ERROR, 32'h0);
+    end
+    error_must = '0;
+    error_may = '0;
+  endtask
+
+  // Write of ones to ERROR and read of ERROR presented in the first cfg_clk cycle after
+  // the release. The core side is not ready, so both get SLVERR and the read data is 0.
+  task automatic release_access(string name);
+    logic [1:0] write_answer;
+    logic [31:0] data;
+    logic [1:0] read_answer;
+    u_axil.write_and_read(ERROR, 32'hF, ERROR, write_answer, data, read_answer);
+    if (write_answer != SLVERR || read_answer != SLVERR || data != 0)
+      fail($sformatf("event_lost case %s: write and read of ERROR in the first cfg_clk cycle after the release answered %0d and %0d with %h, expected SLVERR for both with data 0",
+                     name, write_answer, read_answer, data));
+  endtask
+
+  task automatic lost_tile_reset();
+    off_edge();
+    tile_reset_pulse(core_tile_minimum());
+    wait_core_ready();
+  endtask
+
+  // NOTHING TO LOSE
+  // A get cut with lines in flight keeps its counter above zero, because its later
+  // lines are never requested. A second tile reset falls in the recovery of the first.
+  task automatic lost_nothing();
+    logic [31:0] status;
+    int id;
+
+    lost_tile_reset();
+    expect_lost("idle", LOST_NO);
+
+    id = lost_get(64);
+    flit_hold[id] = 1'b1;
+    post(id);
+    wait_requested(id, 8);
+    off_edge();
+    tile_reset_pulse(core_tile_minimum());
+    cycles(30);
+    csr_read(STATUS, status);
+    if (!status[RECOVERING])
+      fail($sformatf("bench: event_lost case cut get: STATUS reads %h with lines of the cut get held", status));
+    off_edge();
+    tile_reset_pulse(core_tile_minimum());
+    cycles(30);
+    flit_hold[id] = 1'b0;
+    wait_core_ready();
+    expect_lost("cut get, lines in flight, counter above zero, second tile reset in the recovery", LOST_NO);
+    if (gets[id].lines_done == 0)
+      fail("bench: event_lost case cut get: no line of the cut get landed in the recovery");
+  endtask
+
+  // EACH KIND OF LOSS
+  task automatic lost_each_kind();
+    int id;
+
+    // Events in the completion FIFO
+    hold_events(3);
+    lost_tile_reset();
+    expect_lost("completion FIFO, 3 events", LOST_YES, 1'b1);
+
+    lost_tile_reset();
+    expect_lost("tile reset with nothing to lose after a loss", LOST_YES, 1'b1);
+    csr_write(ERROR, 32'h0);
+    expect_lost("write of 0", LOST_YES, 1'b1);
+    csr_write(ERROR, 32'h7);
+    expect_lost("write of 0x7", LOST_YES, 1'b1);
+    csr_write(ERROR, 32'h8);
+    error_must = '0;
+    error_may = '0;
+    expect_lost("write of 1 to bit 3", LOST_NO);
+    cpl_ready_percent = 100;
+    cycles(200);
+
+    // Pending-event bits behind a full completion FIFO
+    hold_events(12);
+    check_event_count(8);
+    lost_tile_reset();
+    expect_lost("pending map, 8 events in the completion FIFO and 4 more zeros", LOST_YES);
+    cpl_ready_percent = 100;
+    cycles(200);
+
+    // Zero in the recovery, with the completion FIFO and the pending map empty
+    wait_events(4000);
+    cycles(100);
+    id = lost_get(2);
+    flit_hold[id] = 1'b1;
+    post(id);
+    wait_requested(id, gets[id].lines);
+    cycles(20);
+    off_edge();
+    tile_reset_pulse(core_tile_minimum());
+    cycles(10);
+    flit_hold[id] = 1'b0;
+    wait_core_ready();
+    if (!gets[id].complete)
+      fail($sformatf("bench: event_lost case recovery zero: get %0d has %0d of %0d lines written", id,
+                     gets[id].lines_done, gets[id].lines));
+    expect_lost("zero in the recovery", LOST_YES);
+  endtask
+
+  // TAKEN BEFORE THE FALL
+  // Events taken at a tile_clk edge before tile_rst_n falls have reached the tile.
+  task automatic lost_taken_first();
+    real offsets [] = '{0.02, 0.3 * core_period, 0.7 * core_period};
+    cpl_ready_percent = 100;
+    desc_gap_percent = 0;
+    foreach (offsets[i]) begin
+      int earlier = events_delivered;
+      longint limit = core_cycle + 2000;
+      int id = lost_get(1);
+      post(id);
+      wait (events_delivered > earlier || core_cycle > limit);
+      if (events_delivered == earlier) begin
+        fail($sformatf("event_lost case taken before the fall: no event for get %0d", id));
+        return;
+      end
+      #(offsets[i]);
+      tile_reset_pulse(core_tile_minimum());
+      wait_core_ready();
+      expect_lost($sformatf("event taken %0.2f ns before tile_rst_n fell", offsets[i]), LOST_NO);
+      if (events_delivered != earlier + 1)
+        fail($sformatf("event_lost case taken before the fall: %0d events for one zero", events_delivered - earlier));
+    end
+  endtask
+
+  // TILE RESET IN THE SWEEP
+  // With nothing outstanding the sweep of the first reset runs from a few cycles after
+  // its release.
+  task automatic lost_in_sweep();
+    logic [31:0] status;
+    off_edge();
+    tile_reset_pulse(core_tile_minimum());
+    cycles(30);
+    csr_read(STATUS, status);
+    if (status[CORE_READY] || !status[RECOVERING])
+      fail($sformatf("bench: event_lost case tile reset in the sweep: STATUS reads %h 30 cycles after the release", status));
+    off_edge();
+    tile_reset_pulse(core_tile_minimum());
+    wait_core_ready();
+    expect_lost("tile reset in the sweep of another", LOST_NO);
+  endtask
+
+  // FIRST ACCESS AFTER EACH RELEASE AND THE CORE RESET
+  task automatic lost_releases();
+    // Tile reset: the refused write leaves the bit set.
+    hold_events(2);
+    off_edge();
+    tile_fall();
+    #(core_tile_minimum());
+    tile_rise();
+    release_access("tile reset release");
+    wait_core_ready();
+    expect_lost("after the access refused at the tile reset release", LOST_YES, 1'b1);
+
+    // Core reset: clears the bit.
+    off_edge();
+    core_fall();
+    #(core_tile_minimum());
+    core_rise();
+    release_access("core reset release");
+    wait_core_ready();
+    expect_lost("core reset after a loss", LOST_NO);
+    cpl_ready_percent = 100;
+    wait_drain();
+  endtask
+
+  // TILE RESET AROUND A CORE RESET
+  // The tile reset falls from 2 core cycles before core_rst_n to 2 cycles after its
+  // release. The core reset clears whatever the tile reset sets, and sets nothing itself.
+  task automatic lost_core_sweep();
+    real start = -2.0 * core_period;
+    real span = core_tile_minimum() + 4.0 * core_period;
+    int points = int'(span / sweep_step()) + 2;
+    for (int step = 0; step < points; step++) begin
+      real offset = step == 0 ? 0.0 : start + (step - 1) * sweep_step();
+      hold_events(2);
+      off_edge();
+      fork
+        begin
+          if (offset < 0.0)
+            #(-offset);
+          core_reset_pulse(core_tile_minimum());
+        end
+        begin
+          if (offset > 0.0)
+            #(offset);
+          tile_reset_pulse(core_tile_minimum());
+        end
+      join
+      wait_core_ready();
+      expect_lost($sformatf("tile_rst_n falling %0.2f ns after core_rst_n, events in the completion FIFO", offset),
+                  LOST_NO);
+      cpl_ready_percent = 100;
+      wait_drain();
+    end
+    $display("event_lost core reset sweep: %0d points", points);
+  endtask
+
+  // ZERO AGAINST THE FALL
+  // The reset falls at each point from the line request of a single-line get to past
+  // the event on tile_cpl_*, so the zero comes in the recovery, in the cycles in which
+  // the completion FIFO is reset and its event can only stay pending, in the FIFO, or
+  // after the tile took it. Only the last leaves ERROR clear. The tile can also take the
+  // event in the tile_clk edges after the fall, before tile_cpl_valid drops, and the
+  // core side may then count it either way.
+  task automatic lost_zero_sweep();
+    real span = 32.0 * core_period + 6.0 * tile_period;
+    int points = int'(span / sweep_step()) + 1;
+    int taken_points = 0;
+    int late_points = 0;
+    int late_lost = 0;
+    string outcomes [3] = '{"taken before the fall", "taken after the fall", "not taken"};
+    request_ready_percent = 100;
+    response_delay_min = 6;
+    response_delay_max = 6;
+    beat_gap_percent = 0;
+    line_gap_percent = 0;
+    spad_ready_percent = 100;
+    desc_gap_percent = 0;
+    cpl_ready_percent = 100;
+    for (int step = 0; step < points; step++) begin
+      int id = lost_get(1);
+      int earlier;
+      bit taken;
+      bit late;
+      post(id);
+      wait_requested(id, 1);
+      earlier = events_delivered;
+      #(step * sweep_step());
+      fork
+        tile_reset_pulse(core_tile_minimum());
+        #0.001 taken = events_delivered > earlier;
+      join
+      late = !taken && events_delivered > earlier;
+      wait_core_ready();
+      taken_points += taken;
+      late_points += late;
+      if (late) begin
+        logic [31:0] value;
+        csr_read(ERROR, value);
+        late_lost += value[ERROR_EVENT_LOST];
+      end
+      expect_lost($sformatf("tile_rst_n falling %0.2f ns after the line request, event %s", step * sweep_step(),
+                            outcomes[taken ? 0 : late ? 1 : 2]),
+                  late ? LOST_EITHER : taken ? LOST_NO : LOST_YES);
+      wait_quiet(4000);
+    end
+    $display("event_lost zero sweep: %0d points, %0d with the event taken before the fall, %0d after it (%0d of them counted as lost)",
+             points, taken_points, late_points, late_lost);
+    if (taken_points == 0 || taken_points + late_points == points)
+      fail("bench: event_lost zero sweep did not reach both outcomes");
+    default_knobs();
+  endtask
+
+  // WRITE OF 1 AGAINST THE SET
+  // The write is presented at the same phase every time and is taken, when it reaches
+  // the core at all, at the same core edge. Each step moves the tile reset, and with it
+  // the cycle of the set, by less than a core cycle. The outcomes in order of the fall
+  // are therefore: refused (SLVERR, bit set), taken after the set (SLVERR, clear),
+  // taken in the cycle of the set (SLVERR, set, because the set wins), and taken before
+  // (OKAY, set again afterwards). A clear that won in the cycle of the set would show
+  // as a second point taken after the set and no set point before the first OKAY.
+  localparam int WRITE_REFUSED_OR_SAME = 0;
+  localparam int WRITE_AFTER_SET = 1;
+  localparam int WRITE_OKAY = 2;
+
+  task automatic lost_write_sweep();
+    real span = 16.0 * core_period;
+    int points = int'(span / sweep_step()) + 1;
+    int outcome [$];
+    int first_okay = -1;
+    int last_after = -1;
+    int first_after = -1;
+    int same_cycle = 0;
+    logic [31:0] value;
+
+    for (int step = 0; step < points; step++) begin
+      real offset = step * sweep_step();
+      logic [1:0] answer;
+      csr_read(ERROR, value);
+      if (!value[ERROR_EVENT_LOST]) begin
+        hold_events(1);
+        lost_tile_reset();
+        csr_read(ERROR, value);
+        if (value != 32'h8)
+          fail($sformatf("event_lost case write against the set: ERROR reads %h after a tile reset with an event in the completion FIFO",
+                         value));
+      end
+      hold_events(1);
+      @(posedge cfg_clk);
+      #(0.25 * core_period);
+      fork
+        u_axil.write(ERROR, 32'h8, 4'hF, answer);
+        begin
+          #(offset);
+          tile_reset_pulse(core_tile_minimum());
+        end
+      join
+      wait_core_ready();
+      csr_read(ERROR, value);
+      error_must = '0;
+      error_may = '0;
+      if (value[31:4] != 0 || value[2:0] != 0 || !(answer inside {OKAY, SLVERR}))
+        fail($sformatf("event_lost case write against the set, fall %0.2f ns after the write: answer %0d, ERROR %h",
+                       offset, answer, value));
+      else if (answer == OKAY && !value[ERROR_EVENT_LOST])
+        fail($sformatf("event_lost case write against the set: write of 1 answered OKAY with tile_rst_n falling %0.2f ns after it, and ERROR reads %h, so the set did not follow the clear",
+                       offset, value));
+      outcome.push_back(answer == OKAY ? WRITE_OKAY : value[ERROR_EVENT_LOST] ? WRITE_REFUSED_OR_SAME : WRITE_AFTER_SET);
+      cpl_ready_percent = 100;
+    end
+
+    // ORDER OF THE OUTCOMES
+    foreach (outcome[i]) begin
+      if (outcome[i] == WRITE_OKAY && first_okay < 0)
+        first_okay = i;
+      if (outcome[i] == WRITE_AFTER_SET) begin
+        if (first_after < 0)
+          first_after = i;
+        last_after = i;
+      end
+    end
+    for (int i = last_after + 1; i < first_okay; i++)
+      same_cycle += outcome[i] == WRITE_REFUSED_OR_SAME;
+    $display("event_lost write sweep: %0d points, write taken after the set from %0.2f to %0.2f ns, %0d points in the cycle of the set, OKAY from %0.2f ns",
+             points, first_after * sweep_step(), last_after * sweep_step(), same_cycle, first_okay * sweep_step());
+    if (first_after < 0 || first_okay < 0 || outcome[0] != WRITE_REFUSED_OR_SAME)
+      fail($sformatf("bench: event_lost write sweep did not reach every outcome (first taken after the set %0d, first OKAY %0d)",
+                     first_after, first_okay));
+    else begin
+      for (int i = first_after; i <= last_after; i++)
+        if (outcome[i] != WRITE_AFTER_SET)
+          fail($sformatf("event_lost case write against the set: fall at %0.2f ns kept the bit between two falls at which the write was taken after the set",
+                         i * sweep_step()));
+      for (int i = first_okay; i < points; i++)
+        if (outcome[i] != WRITE_OKAY)
+          fail($sformatf("event_lost case write against the set: fall at %0.2f ns answered SLVERR after an OKAY at an earlier fall",
+                         i * sweep_step()));
+      if (last_after > first_okay)
+        fail("event_lost case write against the set: write taken after the set at a later fall than an OKAY");
+      else if (same_cycle == 0)
+        fail($sformatf("event_lost case write against the set: no fall between %0.2f and %0.2f ns kept the bit, so a write of 1 in the cycle of the set cleared it",
+                       last_after * sweep_step(), first_okay * sweep_step()));
+    end
+    csr_read(ERROR, value);
+    if (value != 0) begin
+      csr_write(ERROR, value);
+      csr_expect(ERROR, 32'h0);
+    end
+  endtask
+
+  task automatic run_event_lost();
+    power_up(64);
+    default_knobs();
+    wait_drain();
+    csr_expect(ERROR, 32'h0);
+
+    lost_nothing();
+    lost_each_kind();
+    lost_taken_first();
+    lost_in_sweep();
+    lost_releases();
+    lost_core_sweep();
+    lost_zero_sweep();
+    lost_write_sweep();
+
+    default_knobs();
+    wait_quiet(10000);
+    check_idle();
+  endtask
+
   // RUN CONTROL
   string test_names [$];
 
@@ -2310,6 +2758,7 @@
       "strays": run_strays();
       "gating": run_gating();
       "quiesce": run_quiesce();
+      "event_lost": run_event_lost();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2340,6 +2789,7 @@
              writes_accepted, events_delivered);
     $display("%0d read-outs after a line whose named successor had landed first, %0d of them on a reused tag",
              successors_judged, successors_reused);
+    $display("%0d tile resets lost an event for certain, %0d more may have", resets_losing, resets_maybe_losing);
     if (errors == 0)
       $display("BENCH PASS");
     else
