module bge_tb_flit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flit_req_valid,
  output logic         flit_req_ready,
  input  logic [7:0]   flit_req_tag,
  input  logic [56:0]  flit_req_addr,
  output logic         flit_rsp_valid,
  output logic [7:0]   flit_rsp_tag,
  output logic [511:0] flit_rsp_data,
  input  logic         flit_rsp_credit
);
  import bge_tb_pkg::*;

  // PENDING RESPONSES
  int pending_tag [$];
  longint unsigned pending_line [$];
  longint pending_due [$];
  bit pending_stale [$];

  bit tag_waiting [256];                 // requested, response not sent yet

  // CREDITS
  int credits = 0;
  int initial_credits = 0;
  bit credit_before = 1'b0;

  // SENDER STATE
  bit second_beat_due = 1'b0;
  int second_beat_wait = 0;
  int line_gap_wait = 0;
  int send_tag;
  longint unsigned send_line;
  bit send_known;
  bit sample_known = 1'b0;
  longint unsigned sample_line;
  int sample_beat;

  // RESET TRACKING
  int edges = 0;
  int fall_edge = 0;
  realtime fall_time = -1.0;
  bit held_request = 1'b0;
  logic [7:0] held_tag;
  logic [56:0] held_address;

  initial begin
    flit_req_ready = 1'b0;
    flit_rsp_valid = 1'b0;
    flit_rsp_tag = '0;
    flit_rsp_data = '0;
  end

  function automatic int pending_count();
    return pending_tag.size() + (second_beat_due ? 1 : 0);
  endfunction

  function automatic int tags_waiting();
    int count = 0;
    for (int t = 0; t < 256; t++)
      count += tag_waiting[t];
    return count;
  endfunction

  function automatic int stale_lines();
    int count = 0;
    foreach (pending_stale[i])
      count += pending_stale[i];
    return count;
  endfunction

  // Every response still to send becomes due at once.
  function automatic void hurry();
    foreach (pending_due[i])
      pending_due[i] = 0;
  endfunction

  function automatic bit held(longint unsigned line);
    if (flit_hold_all)
      return 1'b1;
    if (!line_owner.exists(line))
      return 1'b0;
    return flit_hold.exists(line_owner[line]) && flit_hold[line_owner[line]];
  endfunction

  // The link still delivers the answers to requests made before a core reset.
  // They come first once credits return and stale_hold is clear, inside the
  // drain time.
  always @(negedge rst_n) begin
    fall_edge = edges;
    fall_time = $realtime;
    credits = 0;
    initial_credits = 0;
    second_beat_due = 1'b0;
    line_gap_wait = 0;
    foreach (pending_stale[i]) begin
      pending_stale[i] = 1'b1;
      pending_due[i] = 0;
    end
    for (int t = 0; t < 256; t++)
      tag_waiting[t] = 1'b0;
  end

  always @(posedge clk) begin
    bit quiet;
    edges++;
    if ($realtime == fall_time)
      fall_edge = edges;
    quiet = armed && !rst_n && (edges - fall_edge >= RESET_GRACE_EDGES);

    // BEAT MONITOR
    if (flit_rsp_valid && sample_known)
      note_beat(sample_line, sample_beat);

    // CREDIT RETURN
    if (armed && flit_rsp_credit) begin
      if (quiet)
        fail("flit_rsp_credit high during the core reset");
      else if (rst_n) begin
        if (idle_window)
          fail("flit_rsp_credit high in the idle window");
        if (first_credit_cycle < 0) begin
          first_credit_cycle = core_cycle;
          if (core_cycle < core_release_cycle + SWEEP_CYCLES)
            fail($sformatf("first credit %0d cycles after the core reset, before the counter sweep",
                           core_cycle - core_release_cycle));
        end
        if (initial_credits < 64) begin
          if (initial_credits > 0 && !credit_before)
            fail("the 64 initial credits are not in consecutive cycles");
          initial_credits++;
        end
        credits++;
        if (credits > 64)
          fail($sformatf("flit layer holds %0d credits", credits));
      end
    end
    credit_before = flit_rsp_credit && rst_n;

    // REQUESTS
    if (armed && flit_req_valid) begin
      if (quiet)
        fail("flit_req_valid high during the core reset");
      else if (rst_n) begin
        if (idle_window)
          fail("flit_req_valid high in the idle window");
        if (first_credit_cycle < 0 || initial_credits < 64)
          fail("flit_req_valid high before the initial credits were returned");
        else if (core_cycle < first_credit_cycle + drain_setting - 2)
          fail($sformatf("flit_req_valid high %0d cycles after the first credit, drain time is %0d",
                         core_cycle - first_credit_cycle, drain_setting));
      end
    end
    if (armed && rst_n && held_request && (!flit_req_valid || flit_req_tag != held_tag ||
                                          flit_req_addr != held_address))
      fail("request header changed or withdrawn while flit_req_ready was low");
    if (armed && rst_n && flit_req_valid && flit_req_ready) begin
      if (tag_waiting[flit_req_tag])
        fail($sformatf("tag %0d reused before its response was sent", flit_req_tag));
      note_request(longint'(flit_req_addr));
      tag_waiting[flit_req_tag] = 1'b1;
      tag_of_line[longint'(flit_req_addr)] = flit_req_tag;
      pending_tag.push_back(flit_req_tag);
      pending_line.push_back(longint'(flit_req_addr));
      pending_due.push_back(core_cycle + $urandom_range(response_delay_max, response_delay_min));
      pending_stale.push_back(1'b0);
    end
    held_request = rst_n && flit_req_valid && !flit_req_ready;
    held_tag = flit_req_tag;
    held_address = flit_req_addr;
    flit_req_ready <= armed && rst_n && ($urandom_range(99) < request_ready_percent);

    // STALE LINES
    if (rst_n && first_credit_cycle >= 0 && core_cycle >= first_credit_cycle + drain_setting - 4) begin
      int late;
      late = 0;
      foreach (pending_stale[i])
        if (pending_stale[i]) begin
          late++;
          pending_stale[i] = 1'b0;
        end
      if (late > 0)
        fail($sformatf("bench: %0d lines requested before the core reset were still held at the end of the drain time",
                       late));
    end

    // RESPONSES
    flit_rsp_valid <= 1'b0;
    sample_known = 1'b0;
    if (!armed || !rst_n) begin
    end
    else if (second_beat_due) begin
      if (second_beat_wait > 0)
        second_beat_wait--;
      else begin
        second_beat_due = 1'b0;
        flit_rsp_valid <= 1'b1;
        flit_rsp_tag <= 8'(send_tag);
        flit_rsp_data <= remote_beat(send_line, 1);
        sample_known = send_known;
        sample_line = send_line;
        sample_beat = 1;
        if ($urandom_range(99) < line_gap_percent)
          line_gap_wait = $urandom_range(3, 1);
      end
    end
    else if (line_gap_wait > 0)
      line_gap_wait--;
    else if (credits > 0) begin
      int choice;
      int ready_count;
      bit stray;
      choice = -1;
      ready_count = 0;
      stray = 1'b0;
      if (stray_tags.size() > 0)
        stray = 1'b1;
      else begin
        if (!stale_hold)
          foreach (pending_tag[i])
            if (pending_stale[i]) begin
              choice = i;
              break;
            end
        // Each line leaves when its own delay has run out, so the order follows
        // the random delays rather than the requests.
        if (choice < 0)
          foreach (pending_tag[i])
            if (!pending_stale[i] && pending_due[i] <= core_cycle && !held(pending_line[i])) begin
              ready_count++;
              if (ready_count == 1 || (!in_order_responses && pending_due[i] < pending_due[choice]))
                choice = i;
            end
      end
      if (stray || choice >= 0) begin
        if (stray) begin
          send_tag = stray_tags.pop_front();
          send_line = {$urandom, $urandom} >> 7;
          send_known = 1'b0;
          error_must[ERROR_STRAY_LINE] = 1'b1;
        end
        else begin
          send_tag = pending_tag[choice];
          send_line = pending_line[choice];
          send_known = !pending_stale[choice];
          if (pending_stale[choice])
            error_must[ERROR_STRAY_LINE] = 1'b1;
          else
            tag_waiting[send_tag] = 1'b0;
          pending_tag.delete(choice);
          pending_line.delete(choice);
          pending_due.delete(choice);
          pending_stale.delete(choice);
        end
        credits--;
        lines_sent++;
        flit_rsp_valid <= 1'b1;
        flit_rsp_tag <= 8'(send_tag);
        flit_rsp_data <= remote_beat(send_line, 0);
        sample_known = send_known;
        sample_line = send_line;
        sample_beat = 0;
        second_beat_due = 1'b1;
        second_beat_wait = ($urandom_range(99) < beat_gap_percent) ? $urandom_range(beat_gap_max, 1) : 0;
      end
    end
    flit_pending_lines = pending_count();
    flit_credits = credits;
  end

endmodule
