package bge_tb_pkg;

  // RUN STATE
  string test_name = "";
  int errors = 0;
  longint core_cycle = 0;                // rising core_clk edges seen, counted at the falling edge

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
  endfunction

  // RESET STATE
  localparam int RESET_GRACE_EDGES = 4;  // a port must be quiet from this edge after its reset falls
  localparam int SWEEP_CYCLES = 128;
  localparam int SPLIT_GRACE_CYCLES = 4;
  localparam int SPLIT_LATE_PER_GET = 3;   // two headers in the request port and the line of the held tag
  localparam int SPLIT_LATE_TOTAL = 16;
  localparam int RECENT_POST_CYCLES = 400;

  bit armed = 1'b0;                      // the power-up reset has acted
  bit resets_bypassed = 1'b0;            // test mode, no reset synchronizers
  bit idle_window = 1'b0;
  bit core_reset_low = 1'b1;
  bit tile_reset_low = 1'b1;
  longint core_release_cycle = 0;
  longint tile_closed_until = 0;         // tile_desc_ready must stay low before this core cycle
  int drain_register = 32'h800;
  int drain_setting = 32'h800;           // lower bound of the drain in force
  longint first_credit_cycle = -1;       // first initial credit after the last core reset
  int tile_dead_open_lines = 0;
  int tile_dead_late_requests = 0;

  // KNOBS
  int request_ready_percent = 90;
  int response_delay_min = 8;
  int response_delay_max = 60;
  int beat_gap_percent = 0;
  int beat_gap_max = 1;
  bit in_order_responses = 1'b0;
  int line_gap_percent = 0;
  int spad_ready_percent = 100;
  int desc_gap_percent = 20;
  int cpl_ready_percent = 80;
  int cpl_takes_left = -1;               // events the tile may still take, -1 for no limit
  bit flit_hold_all = 1'b0;
  bit stale_hold = 1'b0;                 // answers to requests from before a core reset wait
  bit flit_hold[int];                    // get id -> responses held back
  int stray_tags[$];
  bit tile_active_in_reset = 1'b0;      // the tile drives valid and ready through its own reset
  bit event_check_off = 1'b0;

  // MEASUREMENT
  bit window_open = 1'b0;
  longint window_bytes = 0;
  longint window_cycles = 0;
  int double_line_writes = 0;

  // ACTIVITY SINCE THE LAST CORE RESET
  int desc_taken = 0;
  int requests_issued = 0;
  int lines_sent = 0;
  int writes_accepted = 0;
  int events_delivered = 0;
  int events_dropped = 0;                // written into the completion FIFO and dropped by a tile reset
  int events_drop_most = 0;              // the most that tile resets since the last EVENT_COUNT read can drop
  bit tile_drop_open = 1'b0;             // a tile reset has not yet added to events_drop_most
  realtime last_event_time = -1.0;       // last event taken on tile_cpl_*

  // EXPECTED ERROR FLAGS
  localparam int ERROR_ZERO_LENGTH = 0;
  localparam int ERROR_STRAY_LINE = 1;
  localparam int ERROR_UNDERFLOW = 2;
  localparam int ERROR_EVENT_LOST = 3;
  logic [3:0] error_must = '0;
  logic [3:0] error_may = '0;

  // REMOTE MEMORY
  function automatic logic [7:0] remote_byte(logic [63:0] address);
    logic [63:0] mixed;
    mixed = address * 64'h9E37_79B9_7F4A_7C15;
    mixed = mixed ^ (mixed >> 29);
    return mixed[47:40] ^ mixed[23:16];
  endfunction

  function automatic logic [511:0] remote_beat(logic [63:0] line, int beat);
    logic [511:0] data;
    for (int i = 0; i < 64; i++)
      data[8*i +: 8] = remote_byte({line[56:0], 7'd0} + 64'(beat * 64 + i));
    return data;
  endfunction

  // CHECK BITS
  logic [7:0] hsiao_column [64];
  logic [7:0] byte_check [8][256];

  function automatic void build_check_tables();
    int column;
    logic [7:0] heavy [8] = '{8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57};
    column = 0;
    for (int value = 0; value < 256; value++)
      if ($countones(8'(value)) == 3) begin
        hsiao_column[column] = 8'(value);
        column++;
      end
    for (int j = 0; j < 8; j++)
      hsiao_column[56 + j] = heavy[j];
    for (int b = 0; b < 8; b++)
      for (int value = 0; value < 256; value++) begin
        logic [7:0] bits = '0;
        for (int k = 0; k < 8; k++)
          if (value[k])
            bits = bits ^ hsiao_column[8*b + k];
        byte_check[b][value] = bits;
      end
  endfunction

  function automatic logic [7:0] lane_check_bits(logic [63:0] lane);
    logic [7:0] bits = '0;
    for (int b = 0; b < 8; b++)
      bits = bits ^ byte_check[b][lane[8*b +: 8]];
    return bits;
  endfunction

  // GET STORE
  class bench_get;
    int id;
    logic [63:0] remote;
    logic [31:0] spad;
    int length;
    int counter;
    int lines;
    int lines_requested;
    int lines_done;
    int late_lines;
    int writes;                          // accepted writes carrying its bytes
    longint post_cycle = -1;
    realtime post_time = -1.0;
    bit posted;
    bit complete;
    int dead;                            // 0 live, 1 lost to a core reset, 2 cut short by a tile reset
    longint dead_cycle;
  endclass

  localparam int LIVE = 0;
  localparam int CORE_DEAD = 1;
  localparam int TILE_DEAD = 2;

  bench_get gets[$];
  int line_owner[longint unsigned];
  int line_bytes_left[longint unsigned];
  bit line_requested[longint unsigned];
  longint line_last_word[longint unsigned];
  int line_writes[longint unsigned];
  longint beat_sampled[longint unsigned];
  longint beat_written[longint unsigned];
  logic [63:0] written_mask[int unsigned];
  int post_queue[$];
  int tag_of_line[longint unsigned];
  int live_open = 0;                     // posted live gets with lines still to write
  longint unsigned landed_lines[$];      // beat 1 sampled and nothing written yet, oldest first
  bit read_out_known = 1'b0;
  longint unsigned last_read_out;        // line whose first write came last
  int successors_judged = 0;             // read-outs with the named successor landed first
  int successors_reused = 0;             // of those, the tag held by a line other than the true successor
  int flit_pending_lines = 0;
  int flit_credits = 0;

  function automatic int line_count(logic [63:0] remote, int length);
    if (length == 0)
      return 0;
    return (int'(remote[6:0]) + length + 127) >> 7;
  endfunction

  function automatic int create_get(logic [63:0] remote, logic [31:0] spad, int length, int counter);
    bench_get g = new;
    logic [63:0] end_address;
    g.id = gets.size();
    g.remote = remote;
    g.spad = spad;
    g.length = length;
    g.counter = counter;
    g.lines = line_count(remote, length);
    end_address = remote + 64'(length) - 64'd1;
    for (int i = 0; i < g.lines; i++) begin
      longint unsigned line = longint'(remote >> 7) + i;
      int first = (i == 0) ? int'(remote[6:0]) : 0;
      int last = (i == g.lines - 1) ? int'(end_address[6:0]) : 127;
      if (line_owner.exists(line))
        fail($sformatf("bench allocated remote line %h twice", line));
      line_owner[line] = g.id;
      line_bytes_left[line] = last - first + 1;
    end
    gets.push_back(g);
    return g.id;
  endfunction

  function automatic logic [127:0] descriptor(int id);
    bench_get g = gets[id];
    return {8'(g.counter), 24'(g.length), g.spad, g.remote};
  endfunction

  function automatic int find_get(longint unsigned spad_byte);
    int low = 0;
    int high = gets.size() - 1;
    if (gets.size() == 0 || spad_byte < longint'(gets[0].spad))
      return -1;
    while (low < high) begin
      int middle = (low + high + 1) / 2;
      if (longint'(gets[middle].spad) <= spad_byte)
        low = middle;
      else
        high = middle - 1;
    end
    if (spad_byte < longint'(gets[low].spad) + gets[low].length)
      return low;
    return -1;
  endfunction

  // COUNTER MODEL
  longint counter_value [256];
  int zero_count [256];
  int event_count [256];
  longint last_certain_zero [256];
  longint last_event [256];
  int counter_gets [256][$];

  function automatic void clear_counter_model();
    for (int c = 0; c < 256; c++) begin
      counter_value[c] = 0;
      zero_count[c] = 0;
      event_count[c] = 0;
      last_certain_zero[c] = -1;
      last_event[c] = -1;
      counter_gets[c].delete();
    end
  endfunction

  // A reset cuts every get that is not complete. Lines of a get cut by a tile
  // reset that were already requested must still land.
  function automatic void kill_open_gets(int kind);
    foreach (gets[i]) begin
      bench_get g = gets[i];
      if (!g.complete && g.dead == LIVE && g.posted) begin
        g.dead = kind;
        g.dead_cycle = core_cycle;
        live_open--;
        if (kind == TILE_DEAD)
          tile_dead_open_lines += g.lines_requested - g.lines_done;
      end
    end
    // Gets cut earlier by a tile reset can still write in the grace edges of
    // this core reset, which count from its fall.
    if (kind == CORE_DEAD) begin
      tile_dead_open_lines = 0;
      foreach (gets[i])
        if (gets[i].dead == TILE_DEAD && !gets[i].complete) begin
          gets[i].dead = CORE_DEAD;
          gets[i].dead_cycle = core_cycle;
        end
    end
  endfunction

  // A descriptor that sat in the crossing may be counted after a line of an older
  // one completes, so a zero is possible whenever the newest unrequested
  // descriptors of the counter make up its whole value.
  function automatic bit possible_zero(int counter);
    longint sum = 0;
    for (int k = counter_gets[counter].size() - 1; k >= 0; k--) begin
      bench_get g = gets[counter_gets[counter][k]];
      if (g.complete || g.dead != LIVE)
        continue;
      if (g.lines_requested > 0 || core_cycle - g.post_cycle > RECENT_POST_CYCLES)
        break;
      sum += g.lines;
      if (sum == counter_value[counter])
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void counter_settled(int counter);
    if (counter_value[counter] == 0) begin
      zero_count[counter]++;
      last_certain_zero[counter] = core_cycle;
    end
    else if (counter_value[counter] < 0)
      error_must[ERROR_UNDERFLOW] = 1'b1;
    else if (possible_zero(counter))
      zero_count[counter]++;
  endfunction

  function automatic void set_counter(int counter, longint value);
    counter_value[counter] = value;
  endfunction

  // TRANSFER NOTES
  function automatic void note_post(int id, bit lost);
    bench_get g = gets[id];
    g.posted = 1'b1;
    g.post_cycle = core_cycle;
    g.post_time = $realtime;
    if (lost) begin
      g.dead = core_reset_low ? CORE_DEAD : TILE_DEAD;
      g.dead_cycle = core_cycle;
      if (g.length == 0)
        error_may[ERROR_ZERO_LENGTH] = 1'b1;
      return;
    end
    desc_taken++;
    if (g.length == 0) begin
      error_must[ERROR_ZERO_LENGTH] = 1'b1;
      g.complete = 1'b1;
      return;
    end
    live_open++;
    counter_value[g.counter] += g.lines;
    counter_gets[g.counter].push_back(id);
    while (counter_gets[g.counter].size() > 0 && gets[counter_gets[g.counter][0]].complete)
      void'(counter_gets[g.counter].pop_front());
  endfunction

  function automatic void note_request(longint unsigned line);
    bench_get g;
    int index;
    if (!line_owner.exists(line)) begin
      fail($sformatf("request for remote line %h, which no get covers", line));
      return;
    end
    g = gets[line_owner[line]];
    index = int'(line - longint'(g.remote >> 7));
    if (!g.posted)
      fail($sformatf("request for line %0d of get %0d before the get was posted", index, g.id));
    if (line_requested.exists(line)) begin
      fail($sformatf("line %0d of get %0d requested twice", index, g.id));
      return;
    end
    if (index != g.lines_requested)
      fail($sformatf("line %0d of get %0d requested after %0d of its lines", index, g.id, g.lines_requested));
    if (g.dead == CORE_DEAD && core_cycle > g.dead_cycle + RESET_GRACE_EDGES)
      fail($sformatf("line %0d of get %0d requested after the core reset", index, g.id));
    if (g.dead == TILE_DEAD) begin
      tile_dead_open_lines++;
      if (core_cycle > g.dead_cycle + SPLIT_GRACE_CYCLES) begin
        tile_dead_late_requests++;
        g.late_lines++;
        if (g.late_lines > SPLIT_LATE_PER_GET || tile_dead_late_requests > SPLIT_LATE_TOTAL)
          fail($sformatf("line %0d of get %0d requested %0d cycles after the tile reset (%0d of the get, %0d in all)",
                         index, g.id, core_cycle - g.dead_cycle, g.late_lines, tile_dead_late_requests));
      end
    end
    line_requested[line] = 1'b1;
    g.lines_requested++;
    requests_issued++;
  endfunction

  function automatic void note_beat(longint unsigned line, int beat);
    beat_sampled[2*line + beat] = core_cycle;
    if (beat == 1 && !core_reset_low)
      landed_lines.push_back(line);
  endfunction

  // READ-OUT ORDER
  // A line's first write marks its read-out. A line may pass older landed lines
  // only as the successor that the previous line's tag entry names. That tag can
  // already belong to another descriptor's line when the true successor left
  // first, so the check compares tags.
  function automatic void forget_landed_lines();
    landed_lines.delete();
    read_out_known = 1'b0;
  endfunction

  function automatic string line_name(longint unsigned line);
    return $sformatf("line %0d of get %0d", int'(line - longint'(gets[line_owner[line]].remote >> 7)),
                     line_owner[line]);
  endfunction

  function automatic bit successor_of_last(longint unsigned line);
    bench_get g;
    longint unsigned next;
    if (!read_out_known)
      return 1'b0;
    g = gets[line_owner[last_read_out]];
    next = last_read_out + 1;
    if (next > longint'(g.remote >> 7) + g.lines - 1)
      return 1'b0;
    return tag_of_line.exists(next) && tag_of_line.exists(line) && tag_of_line[line] == tag_of_line[next];
  endfunction

  // The landed line that holds the tag named by the last line's entry and landed before
  // that line did. It was queued when the last line was picked, so it must leave next,
  // whether it is the true successor or a line that took the tag after it.
  function automatic bit successor_landed_first(output longint unsigned found);
    bench_get g;
    longint unsigned next;
    if (!read_out_known || !beat_sampled.exists(2 * last_read_out + 1))
      return 1'b0;
    g = gets[line_owner[last_read_out]];
    next = last_read_out + 1;
    if (next > longint'(g.remote >> 7) + g.lines - 1 || !tag_of_line.exists(next))
      return 1'b0;
    foreach (landed_lines[i]) begin
      longint unsigned candidate = landed_lines[i];
      if (candidate != last_read_out && tag_of_line.exists(candidate) &&
          tag_of_line[candidate] == tag_of_line[next] && beat_sampled.exists(2 * candidate + 1) &&
          beat_sampled[2 * candidate + 1] < beat_sampled[2 * last_read_out + 1]) begin
        found = candidate;
        successors_judged++;
        if (candidate != next)
          successors_reused++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void note_read_out(longint unsigned line);
    int position = -1;
    longint unsigned successor;
    if (core_reset_low)
      return;
    if (successor_landed_first(successor) && successor != line)
      fail($sformatf("%s read out after %s, ahead of %s, which holds tag %0d named by its entry and landed first",
                     line_name(line), line_name(last_read_out), line_name(successor), tag_of_line[successor]));
    foreach (landed_lines[i])
      if (landed_lines[i] == line) begin
        position = i;
        break;
      end
    if (position > 0 && !successor_of_last(line)) begin
      string previous = read_out_known ? line_name(last_read_out) : "the core reset";
      fail($sformatf("%s under tag %0d read out after %s and ahead of %0d older landed lines, the oldest %s",
                     line_name(line), tag_of_line[line], previous, position, line_name(landed_lines[0])));
    end
    if (position >= 0)
      landed_lines.delete(position);
    last_read_out = line;
    read_out_known = 1'b1;
  endfunction

  function automatic void complete_line(bench_get g, ref int touched[$]);
    g.lines_done++;
    if (g.lines_done == g.lines) begin
      g.complete = 1'b1;
      if (g.dead == LIVE)
        live_open--;
    end
    if (g.dead == TILE_DEAD) begin
      tile_dead_open_lines--;
      if (tile_closed_until < core_cycle + SWEEP_CYCLES)
        tile_closed_until = core_cycle + SWEEP_CYCLES;
    end
    if (g.dead != LIVE)
      return;
    counter_value[g.counter]--;
    touched.push_back(g.counter);
  endfunction

  // Checks one accepted scratchpad write against the gets, line by line.
  function automatic void note_write(logic [25:0] word, logic [511:0] data, logic [63:0] strobe);
    int touched[$];
    int completed_by_get[int];
    int owner;
    bench_get g;
    longint unsigned base = longint'(word) * 64;
    logic [63:0] mask;
    int write_gets[$];
    longint unsigned write_lines[$];
    longint unsigned first_lines[$];

    writes_accepted++;
    if (strobe == '0)
      fail($sformatf("write to word %h carries no strobe", word));
    mask = written_mask.exists(int'(word)) ? written_mask[int'(word)] : '0;
    for (int i = 0; i < 64; i++) begin
      longint unsigned spad_byte = base + i;
      logic [63:0] remote_address;
      longint unsigned line;
      if (!strobe[i]) begin
        if (data[8*i +: 8] != 8'h00)
          fail($sformatf("write to word %h drives byte %0d without its strobe", word, i));
        continue;
      end
      owner = find_get(spad_byte);
      if (owner < 0) begin
        fail($sformatf("write to scratchpad byte %h, outside every get", spad_byte));
        continue;
      end
      g = gets[owner];
      if (mask[i]) begin
        fail($sformatf("scratchpad byte %h of get %0d written twice", spad_byte, g.id));
        continue;
      end
      mask[i] = 1'b1;
      if (g.dead == CORE_DEAD && core_cycle > g.dead_cycle + RESET_GRACE_EDGES)
        fail($sformatf("get %0d writes byte %h after the core reset", g.id, spad_byte));
      remote_address = g.remote + 64'(spad_byte - longint'(g.spad));
      line = longint'(remote_address >> 7);
      if (data[8*i +: 8] != remote_byte(remote_address))
        fail($sformatf("scratchpad byte %h of get %0d is %h, expected %h", spad_byte, g.id,
                       data[8*i +: 8], remote_byte(remote_address)));
      if (!line_requested.exists(line))
        fail($sformatf("get %0d writes line %h, which was never requested", g.id, line));
      if (line_last_word.exists(line) && line_last_word[line] > longint'(word))
        fail($sformatf("line %h of get %0d writes word %h after a higher word", line, g.id, word));
      line_last_word[line] = longint'(word);
      if (!(line inside {write_lines})) begin
        write_lines.push_back(line);
        line_writes[line] = line_writes.exists(line) ? line_writes[line] + 1 : 1;
        if (line_writes[line] == 1)
          first_lines.push_back(line);
        if (line_writes[line] > ((g.spad[5:0] == g.remote[5:0]) ? 2 : 3))
          fail($sformatf("line %h of get %0d takes %0d writes", line, g.id, line_writes[line]));
      end
      if (!(g.id inside {write_gets})) begin
        write_gets.push_back(g.id);
        g.writes++;
      end
      beat_written[2*line + int'(remote_address[6])] = core_cycle;
      line_bytes_left[line]--;
      if (line_bytes_left[line] == 0) begin
        complete_line(g, touched);
        completed_by_get[g.id] = completed_by_get.exists(g.id) ? completed_by_get[g.id] + 1 : 1;
      end
    end
    written_mask[int'(word)] = mask;

    // MERGED WORD
    if (write_gets.size() > 1)
      fail($sformatf("write to word %h carries bytes of gets %0d and %0d", word, write_gets[0], write_gets[1]));
    write_lines.sort();
    if (write_lines.size() > 2 || (write_lines.size() == 2 && write_lines[1] != write_lines[0] + 1))
      fail($sformatf("write to word %h carries bytes of %0d lines that do not follow each other, from line %h",
                     word, write_lines.size(), write_lines[0]));

    // Of two lines in a merged word, the lower one was read out first.
    first_lines.sort();
    foreach (first_lines[k])
      note_read_out(first_lines[k]);

    foreach (completed_by_get[id])
      if (completed_by_get[id] > 1)
        double_line_writes++;
    touched.sort();
    foreach (touched[k])
      if (k == 0 || touched[k] != touched[k-1])
        counter_settled(touched[k]);
  endfunction

  function automatic void note_event(int counter);
    events_delivered++;
    last_event_time = $realtime;
    if (event_check_off)
      return;
    event_count[counter]++;
    last_event[counter] = core_cycle;
    if (event_count[counter] > zero_count[counter])
      fail($sformatf("completion event for counter %0d, whose count did not reach zero", counter));
  endfunction

  // Zeros whose event the tile has not taken, possible zeros included. The completion
  // FIFO holds 8 of them at most, so a tile reset drops no more than that.
  function automatic int events_droppable();
    int open = 0;
    for (int c = 0; c < 256; c++)
      if (zero_count[c] > event_count[c])
        open += zero_count[c] - event_count[c];
    return open < 8 ? open : 8;
  endfunction

  // QUIESCENT CHECKS
  function automatic int missing_events();
    int missing = 0;
    for (int c = 0; c < 256; c++)
      if (last_certain_zero[c] >= 0 && last_event[c] < last_certain_zero[c])
        missing++;
    return missing;
  endfunction

  function automatic void check_complete();
    foreach (gets[i]) begin
      bench_get g = gets[i];
      if (g.dead == LIVE && g.posted && !g.complete)
        fail($sformatf("get %0d (counter %0d) has %0d of %0d lines written", g.id, g.counter,
                       g.lines_done, g.lines));
      if (g.dead == TILE_DEAD && g.lines_done != g.lines_requested)
        fail($sformatf("get %0d cut by the tile reset has %0d requested lines but %0d written",
                       g.id, g.lines_requested, g.lines_done));
    end
    for (int c = 0; c < 256; c++)
      if (last_certain_zero[c] >= 0 && last_event[c] < last_certain_zero[c])
        fail($sformatf("counter %0d reached zero at cycle %0d and no event followed", c,
                       last_certain_zero[c]));
  endfunction

  function automatic void reset_activity();
    desc_taken = 0;
    requests_issued = 0;
    lines_sent = 0;
    writes_accepted = 0;
    events_delivered = 0;
    events_dropped = 0;
    events_drop_most = 0;
  endfunction

endpackage
