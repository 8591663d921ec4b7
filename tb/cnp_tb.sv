// Sistrum-CNP top-level testbench

module cnp_tb;
  import cnp_tb_pkg::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  // The reference works two edges behind the ports, so that it knows every strobe near the edge it takes.
  localparam int LAG = 2;
  localparam int MAX_OUTCOMES = 64;
  localparam int LATENCY = 42;
  localparam int FIFO_DEPTH = 8;

  // ports
  logic        clk = 0;
  logic        rst_n = 0;
  logic        ring_clk = 0;
  logic        ring_rst_n = 0;
  logic [13:0] adc_data = 0;
  logic        adc_strobe = 0;
  wire  [15:0] dac_carrier;
  wire  [15:0] dac_nuller;
  wire         dac_strobe;
  wire  [39:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1;
  logic [3:0]  ring_in = 0;
  wire  [3:0]  ring_out;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  // The capture run stops the core clock around a reset. The bench keeps counting edges of clk
  // meanwhile, so its time base does not move.
  logic        clock_run = 1;
  longint      clock_stop_ps = 0;
  wire         core_clk = clk & clock_run;

  cnp dut (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .adc_data      (adc_data),
    .adc_strobe    (adc_strobe),
    .dac_carrier   (dac_carrier),
    .dac_nuller    (dac_nuller),
    .dac_strobe    (dac_strobe),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string  test = "workload";
  int     seed = 1;
  real    period_ns = 7.5;
  longint period_ps = 7500;
  longint ring_phase_ps = 1250;
  longint clock_high_ps = 3750;
  longint skew_ps = 1000;
  bit     clocks_on = 0;
  bit     vector_mode = 0;
  bit     trace = 0;
  longint watchdog_ns = 2000000;
  longint watchdog_more_ns = 0;
  string  case_folder = "tests/cases";
  string  next_case = "";
  int unsigned random_state = 1;

  // time base
  longint core_edge = 0;
  longint ring_edge = 0;

  // Under Verilator 5.046 a product taken directly of $realtime loses its fraction, so the
  // time is read into a variable first. The edge processes check every stamp.
  function automatic longint now_ps();
    realtime now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic longint core_time(longint tick);
    return tick * period_ps;
  endfunction

  function automatic longint ring_time(longint tick);
    return ring_phase_ps + (tick - 1) * RING_PS;
  endfunction

  function automatic longint first_edge_from(longint time_ps);
    return (time_ps + period_ps - 1) / period_ps;
  endfunction

  function automatic longint last_edge_by(longint time_ps);
    return time_ps / period_ps;
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // failure
  task automatic fail(string why);
    $display("BENCH FAIL %s", why);
    $error("%s", why);
    $finish;
  endtask

  // distance from the ring_clk edges to the nearest clk edge, both edges of each
  function automatic longint edge_distance(longint high_ps, longint phase_ps);
    longint nearest = NEVER;
    for (int j = 0; j < 100; j++) begin
      longint place = (phase_ps + j * (RING_PS / 2)) % period_ps;
      longint gap;
      gap = place < period_ps - place ? place : period_ps - place;
      if (gap < nearest) nearest = gap;
      gap = place > high_ps ? place - high_ps : high_ps - place;
      if (gap < nearest) nearest = gap;
    end
    return nearest;
  endfunction

  // choose the high time of clk and the phase of ring_clk that keep the edges farthest apart
  task automatic place_clocks();
    longint best = -1;
    for (longint high_ps = period_ps / 2; high_ps >= period_ps * 3 / 10; high_ps -= 250) begin
      for (longint phase_ps = 0; phase_ps < RING_PS; phase_ps += 125) begin
        longint gap = edge_distance(high_ps, phase_ps);
        if (gap > best) begin
          best = gap;
          clock_high_ps = high_ps;
          ring_phase_ps = phase_ps;
        end
      end
    end
  endtask

  // clocks
  initial begin
    wait (clocks_on);
    #(real'(clock_high_ps) / 1000.0);
    forever begin
      #(real'(period_ps - clock_high_ps) / 1000.0) clk = 1;
      #(real'(clock_high_ps) / 1000.0) clk = 0;
    end
  end

  initial begin
    wait (clocks_on);
    #(real'(ring_phase_ps) / 1000.0) ring_clk = 1;
    forever begin
      #20 ring_clk = 0;
      #20 ring_clk = 1;
    end
  end

  initial begin
    wait (clocks_on);
    #(real'(watchdog_ns));
    while (watchdog_more_ns > 0) begin
      longint more_ns = watchdog_more_ns;
      watchdog_more_ns = 0;
      #(real'(more_ns));
    end
    fail($sformatf("watchdog: test %s did not finish within %0d us", test, now_ps() / 1000000));
  end

  // ---------------------------------------------------------------------------
  // reset history
  // ---------------------------------------------------------------------------

  typedef struct {
    longint assert_ps;
    longint release_ps;
    longint release_edge;
    longint ready_low;
    longint ready_high;
  } episode_t;

  episode_t core_resets[$];
  episode_t ring_resets[$];

  function automatic int core_episode(longint time_ps);
    for (int i = core_resets.size() - 1; i >= 0; i--)
      if (core_resets[i].assert_ps < time_ps) return i;
    return 0;
  endfunction

  function automatic bit core_pin_low(longint time_ps);
    int e = core_episode(time_ps);
    return time_ps < core_resets[e].release_ps;
  endfunction

  function automatic bit ring_pin_low(longint time_ps);
    for (int i = ring_resets.size() - 1; i >= 0; i--)
      if (ring_resets[i].assert_ps < time_ps) return time_ps < ring_resets[i].release_ps;
    return 0;
  endfunction

  // 0 running, 1 reset, 2 clearing, 3 clearing or running
  function automatic int core_phase(longint tick);
    longint time_ps = core_time(tick);
    int e = core_episode(time_ps);
    if (time_ps < core_resets[e].release_ps) return 1;
    if (tick <= core_resets[e].release_edge + 2) return 1;
    if (tick < core_resets[e].ready_low) return 2;
    if (tick < core_resets[e].ready_high) return 3;
    return 0;
  endfunction

  // 0 running, 1 reset, 2 open, as the ring node sees the core at a decision
  function automatic int node_view(longint time_ps);
    int e = core_episode(time_ps + RING_PS);
    longint open_ps = 4 * RING_PS + 3 * period_ps;
    if (core_resets[e].assert_ps > time_ps - RING_PS && core_resets[e].assert_ps >= 0) return 2;
    if (time_ps < core_resets[e].release_ps + RING_PS) return 1;
    if (time_ps <= core_resets[e].release_ps + open_ps) return 2;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // frames, stream and DAC bookkeeping
  // ---------------------------------------------------------------------------

  typedef struct {
    longint      e0;
    logic [13:0] adc;
    logic [3:0]  sample;
    longint      cancel_edge;
    bit          paced;
    longint      ready_mark;
    int          beats_out;
  } frame_t;

  typedef struct {
    int number;
    int index;
  } entry_t;

  typedef struct {
    longint      tick;
    logic [13:0] adc;
  } candidate_t;

  frame_t     frame_list[$];
  int         waiting_dac[$];
  entry_t     fifo[$];
  candidate_t candidates[$];
  bit         window_open = 0;
  longint     last_accepted = -1;
  int         frames_since_reset = 0;
  bit         core_was_reset = 1;
  logic [15:0] last_carrier = 0;
  logic [15:0] last_nuller = 0;
  bit         previous_valid = 0;
  logic [39:0] previous_data = 0;

  // measured figures
  longint dac_count = 0;
  longint beat_count = 0;
  // The rate figures take only the intervals between two frames whose second strobe the
  // stimulus offered 32 cycles after the first, so pauses for ring loads, idle time and
  // resets stay out of them (close_measures). The beats of a frame are counted against
  // the tready cycles of the interval that it opens, because its beats leave one slot
  // later in every frame, and an interval whose first frame a reset cut short is left
  // out. Each case is measured alone, and a run that plays a second case prints the
  // worse of the two.
  bit     offered[longint];
  longint ready_total = 0;
  longint ready_at[longint];
  int     last_dac_frame = -1;
  longint last_dac_edge = 0;
  int     case_first_frame = 0;
  longint case_dac = 0;
  longint paced_samples = 0;
  longint paced_sample_cycles = 0;
  real    worst_sample = -1.0;
  real    worst_beat = -1.0;
  longint latency_max = -1;
  longint latency_min = NEVER;
  longint accepted_count = 0;
  longint rejected_count = 0;
  longint dropped_count = 0;

  // ---------------------------------------------------------------------------
  // reference outcomes
  // ---------------------------------------------------------------------------

  Reference outcomes[$];
  int       most_outcomes = 0;
  int       writes_over_nulling = 0;
  longint   engine_edge = 0;
  longint   status_events[$];
  int       status_items[$];
  int       write_count = 0;
  longint   last_decision_ps = 0;
  event     write_decided;

  function automatic int oldest_open_frame();
    int oldest = frame_list.size();
    if (waiting_dac.size() > 0 && waiting_dac[0] < oldest) oldest = waiting_dac[0];
    foreach (fifo[i]) if (fifo[i].number < oldest) oldest = fifo[i].number;
    return oldest;
  endfunction

  task automatic dedupe();
    Reference kept[$];
    int oldest = oldest_open_frame();
    if (trace && outcomes.size() > 8)
      foreach (outcomes[i]) $display("trace: outcome %0d: %s", i, outcomes[i].story);
    foreach (outcomes[i]) begin
      bit twin = 0;
      foreach (kept[j]) begin
        if (kept[j].same(outcomes[i], oldest)) begin
          kept[j].widen(outcomes[i]);
          twin = 1;
          break;
        end
      end
      if (!twin) kept.push_back(outcomes[i]);
    end
    if (trace && kept.size() != outcomes.size()) $display("trace: edge %0d, %0d outcomes left of %0d", engine_edge, kept.size(), outcomes.size());
    outcomes = kept;
    if (outcomes.size() > MAX_OUTCOMES)
      fail($sformatf("bench: %0d open outcomes at edge %0d, the test leaves too much timing open", outcomes.size(), engine_edge));
  endtask

  task automatic status_set(Reference r, int item, longint time_ps);
    if (r.item_now(item) == 0) r.set_item(item, 1, time_ps, time_ps);
  endtask

  // a status bit set by an event that the bench sees directly
  task automatic post_status(int item, longint tick);
    if (tick <= engine_edge) begin
      foreach (outcomes[i]) status_set(outcomes[i], item, core_time(tick));
    end else begin
      status_events.push_back(tick);
      status_items.push_back(item);
    end
  endtask

  function automatic bit old_flight(longint tick);
    for (int i = frame_list.size() - 1; i >= 0 && frame_list[i].e0 >= tick - 45; i--)
      if (tick < frame_list[i].cancel_edge && frame_list[i].e0 <= tick - 2 && tick <= frame_list[i].e0 + 39) return 1;
    return 0;
  endfunction

  function automatic bit start_near(longint tick);
    for (int i = frame_list.size() - 1; i >= 0 && frame_list[i].e0 >= tick - 45; i--)
      if (tick < frame_list[i].cancel_edge && frame_list[i].e0 >= tick - 1 && frame_list[i].e0 <= tick + 2) return 1;
    return 0;
  endfunction

  task automatic refuse(Reference r, longint time_ps, longint spread_ps);
    if (r.item_now(WRITE_REFUSED) == 0) r.set_item(WRITE_REFUSED, 1, time_ps, time_ps + spread_ps);
  endtask

  // take a write that reaches the core at this edge
  task automatic accept_write(Reference r, transit_t write, longint tick);
    longint time_ps = core_time(tick);
    longint spread_ps = 4 * RING_PS + 4 * period_ps;
    r.landed[write.number] = 1;
    if (trace) $display("trace: write %0d of %h = %h reaches the core at edge %0d (%s)", write.number, write.address, write.data, tick, r.story);
    if (write.address < 12'h100) begin
      // a slot that a lane takes at this very edge is still held
      if (r.pending || r.released_at > tick) begin
        if (trace) $display("trace: write %0d dropped, %h still pending", write.number, r.pending_address);
        status_set(r, CONFIG_OVERRUN, time_ps);
      end
      else begin
        r.pending = 1;
        r.pending_address = write.address[7:0];
        r.pending_data = write.data;
        r.pending_since = tick;
      end
    end else if (write.address == 12'h100) begin
      r.control = write.data[10:0] & 11'h7F1;
      if (r.item_now(CONTROL_COPY) != 24'(r.control)) r.set_item(CONTROL_COPY, 24'(r.control), time_ps, time_ps + spread_ps);
    end else if (write.address == 12'h101) begin
      foreach (r.base[item]) begin
        if (item == STROBE_ERROR || item == CONFIG_OVERRUN || item == STREAM_OVERRUN)
          if (write.data[item] && r.item_now(item) != 0) r.set_item(item, 0, time_ps, time_ps);
      end
      if (write.data[WRITE_REFUSED] && r.item_now(WRITE_REFUSED) != 0)
        r.set_item(WRITE_REFUSED, 0, write.decided_ps, time_ps + spread_ps);
    end
  endtask

  task automatic arrive(ref Reference group[$], Reference r, transit_t write, longint tick, int phase);
    longint spread_ps = 4 * RING_PS + 4 * period_ps;
    if (phase == 2) begin
      r.landed[write.number] = 0;
      refuse(r, core_time(tick), spread_ps);
    end else if (phase == 3) begin
      Reference other = r.copy($sformatf("write %0d refused in clearing at edge %0d", write.number, tick));
      other.landed[write.number] = 0;
      refuse(other, core_time(tick), spread_ps);
      group.push_back(other);
      accept_write(r, write, tick);
    end else begin
      // the slot freed in this very cycle: the specification leaves the order open
      if (write.address < 12'h100 && !r.pending && r.released_at == tick) begin
        Reference other = r.copy($sformatf("write %0d meets the release of the pending write", write.number));
        if (trace) $display("trace: write %0d dropped, arriving as the pending write leaves", write.number);
        status_set(other, CONFIG_OVERRUN, core_time(tick));
        other.landed[write.number] = 0;
        group.push_back(other);
      end
      accept_write(r, write, tick);
    end
  endtask

  // advance every outcome over one core edge
  task automatic engine_step(longint tick);
    int phase = core_phase(tick);
    longint time_ps = core_time(tick);
    Reference next[$];
    bit forked = 0;

    foreach (outcomes[i]) begin
      Reference group[$];
      int members;
      group.push_back(outcomes[i]);

      // reset: lost arrivals may or may not leave write_refused
      if (phase == 1) begin
        Reference r = group[0];
        r.clear_core(time_ps);
        while (r.transit.size() > 0 && r.transit[0].first <= tick) begin
          Reference other;
          r.landed[r.transit[0].number] = 0;
          other = r.copy($sformatf("write %0d lost in reset, refused", r.transit[0].number));
          void'(other.transit.pop_front());
          refuse(other, time_ps, 4 * RING_PS + 4 * period_ps);
          group.push_back(other);
          void'(r.transit.pop_front());
          forked = 1;
        end
      end else begin
        Reference r = group[0];

        // start and compute frames
        for (int f = frame_list.size() - 1; f >= 0 && frame_list[f].e0 >= tick - 45; f--) begin
          if (tick >= frame_list[f].cancel_edge) continue;
          if (frame_list[f].e0 + 1 == tick) r.frame_control[f] = r.control;
          if (frame_list[f].e0 + 8 == tick) begin
            logic [10:0] used = r.frame_control.exists(f) ? r.frame_control[f] : r.control;
            r.compute_frame(f, frame_list[f].adc, used, frame_list[f].sample);
          end
        end

        // merge the pending write at its channel's write-back
        // The lane acts on its own copy, loaded one edge after the write became pending, and
        // the core frees the slot one edge after the lane has taken the write.
        if (r.pending && r.pending_since + 1 < tick) begin
          for (int f = frame_list.size() - 1; f >= 0 && frame_list[f].e0 >= tick - 45; f--) begin
            longint slot = tick - 8 - frame_list[f].e0;
            if (tick >= frame_list[f].cancel_edge || slot < 0 || slot > 31) continue;
            if (r.pending && r.pending_address[4:0] == slot[4:0]) begin
              if (trace) $display("trace: edge %0d merges %h = %h in the frame of edge %0d (%s)", tick, r.pending_address, r.pending_data, frame_list[f].e0, r.story);
              if (i == 0 && r.pending_address[7] && r.pending_address[3:0] == frame_list[f].sample && r.frame_control.exists(f) && r.frame_control[f][0])
                writes_over_nulling++;
              r.write_channel(r.pending_address, r.pending_data);
              r.pending = 0;
              r.released_at = tick + 1;
            end
          end
        end

        // write directly when no frame is in flight
        if (r.pending && r.pending_since + 1 < tick && !old_flight(tick)) begin
          if (start_near(tick)) begin
            Reference other = r.copy($sformatf("direct write at edge %0d", tick));
            other.write_channel(other.pending_address, other.pending_data);
            other.pending = 0;
            other.released_at = tick + 1;
            group.push_back(other);
            forked = 1;
          end else begin
            if (trace) $display("trace: edge %0d writes %h = %h directly (%s)", tick, r.pending_address, r.pending_data, r.story);
            r.write_channel(r.pending_address, r.pending_data);
            r.pending = 0;
            r.released_at = tick + 1;
          end
        end

        // arrivals from the ring
        members = group.size();
        for (int j = 0; j < members; j++) begin
          Reference member = group[j];
          transit_t write;
          if (member.transit.size() == 0 || member.transit[0].first > tick) continue;
          write = member.transit[0];
          if (tick < write.last) begin
            Reference other = member.copy($sformatf("write %0d arrived at edge %0d", write.number, tick));
            void'(other.transit.pop_front());
            group.push_back(other);
            arrive(group, other, write, tick, phase);
            forked = 1;
          end else begin
            void'(member.transit.pop_front());
            arrive(group, member, write, tick, phase);
            if (phase == 3) forked = 1;
          end
        end
      end

      foreach (group[j]) next.push_back(group[j]);
    end
    outcomes = next;
    if (outcomes.size() > most_outcomes) most_outcomes = outcomes.size();

    // status events seen by the bench
    for (int k = 0; k < status_events.size(); k++) begin
      if (status_events[k] == tick) begin
        foreach (outcomes[i]) status_set(outcomes[i], status_items[k], time_ps);
        status_events.delete(k);
        status_items.delete(k);
        k--;
      end
    end

    engine_edge = tick;
    if (forked || (outcomes.size() > 1 && tick % 8 == 0)) dedupe();
    if (tick % 64 == 0) begin
      int oldest = oldest_open_frame();
      foreach (outcomes[i]) outcomes[i].trim(oldest);
    end
  endtask

  // the node has taken a correct write for this node
  task automatic decide_write(logic [11:0] address, logic [23:0] data, longint time_ps);
    int view = node_view(time_ps);
    Reference next[$];
    int number = write_count;
    write_count++;
    last_decision_ps = time_ps;
    -> write_decided;
    if (trace) $display("trace: write %0d of %h = %h taken by the node at %0d ns, node view %0d", number, address, data, time_ps / 1000, view);
    if (address > 12'h101) return;
    foreach (outcomes[i]) begin
      Reference r = outcomes[i];
      if (view == 1) begin
        r.landed[number] = 0;
        refuse(r, time_ps, 2 * RING_PS);
        next.push_back(r);
        continue;
      end
      if (view == 2) begin
        Reference other = r.copy($sformatf("write %0d refused at the node", number));
        other.landed[number] = 0;
        refuse(other, time_ps, 2 * RING_PS);
        next.push_back(other);
      end
      if (time_ps < r.busy_min_ps) begin
        r.landed[number] = 0;
        refuse(r, time_ps, 2 * RING_PS);
      end else begin
        if (time_ps <= r.busy_max_ps) begin
          Reference other = r.copy($sformatf("write %0d refused, handshake busy", number));
          other.landed[number] = 0;
          refuse(other, time_ps, 2 * RING_PS);
          next.push_back(other);
        end
        begin
          transit_t write;
          write.number = number;
          write.address = address;
          write.data = data;
          write.decided_ps = time_ps;
          write.first = first_edge_from(time_ps + RING_PS + 2 * period_ps);
          write.last = last_edge_by(time_ps + 3 * RING_PS + 4 * period_ps);
          if (write.first <= engine_edge) fail("bench: a write window starts before the reference position");
          r.transit.push_back(write);
          r.busy_min_ps = time_ps + 5 * RING_PS + 4 * period_ps;
          r.busy_max_ps = time_ps + 10 * RING_PS + 8 * period_ps;
        end
      end
      next.push_back(r);
    end
    outcomes = next;
    dedupe();
  endtask

  // ring reset: write_refused clears, the CONTROL copy stays, and a write on its way may be lost
  task automatic ring_reset_outcomes(longint time_ps);
    Reference next[$];
    // In test mode the reset reaches the core's side of the handshake at its pin, so a write
    // that the core has not taken by the reset is lost. With clk stopped, the last edge is the
    // one before the stop.
    longint cut = last_edge_by(clock_run ? time_ps : clock_stop_ps);
    foreach (outcomes[i]) begin
      Reference r = outcomes[i];
      if (r.item_now(WRITE_REFUSED) != 0) r.set_item(WRITE_REFUSED, 0, time_ps, time_ps);
      r.busy_min_ps = time_ps;
      r.busy_max_ps = time_ps;
      if (test_mode) begin
        Reference group[$];
        transit_t ahead[$] = r.transit;
        r.transit = {};
        group.push_back(r);
        foreach (ahead[k]) begin
          int members = group.size();
          for (int j = 0; j < members; j++) begin
            Reference member = group[j];
            transit_t write = ahead[k];
            if (write.first <= cut && cut > engine_edge) begin
              Reference other = member.copy($sformatf("write %0d lost in ring reset before the core took it", write.number));
              other.landed[write.number] = 0;
              group.push_back(other);
              if (write.last > cut) write.last = cut;
              member.transit.push_back(write);
            end else begin
              if (trace) $display("trace: write %0d lost in ring reset, the core cannot have taken it by edge %0d", write.number, cut);
              member.landed[write.number] = 0;
            end
          end
        end
        foreach (group[j]) next.push_back(group[j]);
        continue;
      end
      if (r.transit.size() > 0 && time_ps - r.transit[r.transit.size() - 1].decided_ps <= 3 * RING_PS + 4 * period_ps) begin
        Reference other = r.copy($sformatf("write %0d lost in ring reset", r.transit[r.transit.size() - 1].number));
        other.landed[other.transit[other.transit.size() - 1].number] = 0;
        void'(other.transit.pop_back());
        next.push_back(other);
      end
      next.push_back(r);
    end
    outcomes = next;
    dedupe();
  endtask

  task automatic core_reset_outcomes(longint time_ps);
    foreach (outcomes[i]) begin
      Reference r = outcomes[i];
      if (r.item_now(CONTROL_COPY) != 0) r.set_item(CONTROL_COPY, 0, time_ps, time_ps + RING_PS);
      r.busy_min_ps = time_ps;
      r.busy_max_ps = time_ps;
    end
  endtask

  // ---------------------------------------------------------------------------
  // vector cases
  // ---------------------------------------------------------------------------

  typedef struct {
    longint      cycle;
    logic [51:0] frame;
  } timed_frame_t;

  logic [13:0]  stimulus_strobe[longint];
  bit           stimulus_ready[longint];
  timed_frame_t stimulus_frames[$];
  longint       stimulus_end = -1;
  logic [31:0]  expect_dac[$];
  logic [39:0]  expect_beat[$];
  logic [23:0]  expect_read[$];
  longint       case_origin = 0;

  task automatic skip_line(int file);
    byte character;
    int count;
    do count = $fscanf(file, "%c", character);
    while (count == 1 && character != 8'h0a);
  endtask

  task automatic load_case(string name);
    int file;
    int count;
    string word;
    string kind;
    logic [63:0] first;
    logic [63:0] second;

    file = $fopen({case_folder, "/", name, ".stim"}, "r");
    if (file == 0) fail({"cannot open ", case_folder, "/", name, ".stim"});
    forever begin
      longint cycle;
      count = $fscanf(file, " %s", word);
      if (count != 1) break;
      if (word.substr(0, 0) == "#") begin
        skip_line(file);
        continue;
      end
      cycle = word.atoi();
      if (cycle <= 0 && word != "0") fail({"unreadable stimulus line at ", word});
      count = $fscanf(file, " %s", kind);
      if (kind == "E") begin
        stimulus_end = cycle;
        continue;
      end
      count = $fscanf(file, " %h", first);
      if (count != 1) fail($sformatf("unreadable stimulus line at cycle %0d", cycle));
      case (kind)
        "S": stimulus_strobe[cycle] = first[13:0];
        "T": stimulus_ready[cycle] = first[0];
        "R": begin
          timed_frame_t entry;
          entry.cycle = cycle;
          entry.frame = first[51:0];
          stimulus_frames.push_back(entry);
        end
        default: fail({"unknown stimulus event ", kind});
      endcase
    end
    $fclose(file);
    if (stimulus_end < 0) fail({name, ".stim has no end line"});

    file = $fopen({case_folder, "/", name, ".exp"}, "r");
    if (file == 0) fail({"cannot open ", case_folder, "/", name, ".exp"});
    forever begin
      count = $fscanf(file, " %s", kind);
      if (count != 1) break;
      if (kind.substr(0, 0) == "#") begin
        skip_line(file);
        continue;
      end
      case (kind)
        "D": begin
          count = $fscanf(file, " %h %h", first, second);
          if (count != 2) fail("unreadable D line");
          expect_dac.push_back({first[15:0], second[15:0]});
        end
        "B": begin
          count = $fscanf(file, " %h", first);
          if (count != 1) fail("unreadable B line");
          expect_beat.push_back(first[39:0]);
        end
        "Q": begin
          count = $fscanf(file, " %h", first);
          if (count != 1) fail("unreadable Q line");
          expect_read.push_back(first[23:0]);
        end
        default: fail({"unknown expected item ", kind});
      endcase
    end
    $fclose(file);
    $display("case %s: %0d strobes, %0d ring frames, end at cycle %0d; expects %0d DAC words, %0d beats, %0d reads",
             name, stimulus_strobe.size(), stimulus_frames.size(), stimulus_end, expect_dac.size(), expect_beat.size(), expect_read.size());
  endtask

  // ---------------------------------------------------------------------------
  // core side
  // ---------------------------------------------------------------------------

  // stimulus controls for directed runs
  int          strobe_mode = 0;        // 0 planned only, 1 every 32 cycles, 2 every cycle until two frames, then 1
  longint      auto_next = 0;
  logic [13:0] strobe_plan[longint];
  int          adc_bits = 14;
  int          ready_mode = 0;         // 0 high, 1 mostly high, 2 low, 3 random duty, 4 beat arrivals only
  int          ready_burst = 0;
  int          ready_duty = 0;
  logic [13:0] adc_hold = 0;

  task automatic accept_frame(longint tick, logic [13:0] adc);
    frame_t entry;
    int number = frame_list.size();
    entry.e0 = tick;
    entry.adc = adc;
    entry.sample = 4'(frames_since_reset);
    entry.cancel_edge = NEVER;
    entry.paced = last_accepted >= 0 && offered.exists(last_accepted + 32);
    entry.ready_mark = ready_at.exists(tick) ? ready_at[tick] : ready_total;
    entry.beats_out = 0;
    frame_list.push_back(entry);
    frames_since_reset++;
    last_accepted = tick;
    waiting_dac.push_back(number);
    accepted_count++;
    if (engine_edge >= tick + 1)
      foreach (outcomes[i]) outcomes[i].frame_control[number] = outcomes[i].control;
  endtask

  // tready only in the cycles in which beats enter the FIFO, so that each arrival meets a transfer
  function automatic bit arrival_cycle(longint tick);
    for (int f = frame_list.size() - 1; f >= 0 && frame_list[f].e0 >= tick - 45; f--) begin
      longint slot = tick - 10 - frame_list[f].e0;
      if (tick < frame_list[f].cancel_edge && (slot == frame_list[f].sample || slot == 16 + frame_list[f].sample)) return 1;
    end
    return 0;
  endfunction

  task automatic judge_strobe(longint tick, logic [13:0] adc);
    if (last_accepted < 0 || tick - last_accepted == 32 || tick - last_accepted >= 39) accept_frame(tick, adc);
    else begin
      rejected_count++;
      post_status(STROBE_ERROR, tick);
    end
  endtask

  // the first frame after a core reset is found from the first beat it makes
  task automatic resolve_window(longint tick);
    int e = core_episode(core_time(tick));
    if (!window_open) return;
    if (m_axis_tvalid && fifo.size() == 0 && frames_since_reset == 0) begin
      longint first = tick - 10;
      int found = -1;
      foreach (candidates[i]) if (candidates[i].tick == first) found = i;
      if (found < 0) fail($sformatf("m_axis_tvalid rose at edge %0d after a core reset, but no strobe was sent 10 cycles earlier", tick));
      for (int i = 0; i < found; i++)
        if (candidates[i].tick + 1 > core_resets[e].ready_low) core_resets[e].ready_low = candidates[i].tick + 1;
      if (first < core_resets[e].ready_high) core_resets[e].ready_high = first;
      $display("core edge %0d: first strobe accepted after the core reset at cycle %0d after release", tick, first - core_resets[e].release_edge);
      for (int i = found; i < candidates.size(); i++) judge_strobe(candidates[i].tick, candidates[i].adc);
      candidates = {};
      window_open = 0;
      return;
    end
    while (candidates.size() > 0 && candidates[0].tick + 10 < tick) begin
      if (candidates[0].tick >= core_resets[e].ready_high)
        fail($sformatf("the strobe at cycle %0d after core reset release was not accepted, although clearing is over by cycle %0d",
                       candidates[0].tick - core_resets[e].release_edge, core_resets[e].ready_high - core_resets[e].release_edge));
      if (candidates[0].tick + 1 > core_resets[e].ready_low) core_resets[e].ready_low = candidates[0].tick + 1;
      void'(candidates.pop_front());
    end
    if (candidates.size() == 0 && tick >= core_resets[e].ready_high) window_open = 0;
  endtask

  task automatic flush_for_reset(longint tick);
    for (int f = frame_list.size() - 1; f >= 0 && frame_list[f].e0 >= tick - 50; f--)
      if (frame_list[f].cancel_edge == NEVER) frame_list[f].cancel_edge = tick;
    waiting_dac = {};
    fifo = {};
    candidates = {};
    window_open = 0;
    last_accepted = -1;
    frames_since_reset = 0;
    last_carrier = 0;
    last_nuller = 0;
    last_dac_frame = -1;
  endtask

  task automatic check_dac_words(int number, logic [15:0] carrier, logic [15:0] nuller, longint tick);
    Reference kept[$];
    if (vector_mode) begin
      logic [31:0] wanted;
      if (expect_dac.size() == 0) fail($sformatf("dac_strobe at edge %0d (frame at cycle %0d) is not in the case", tick, frame_list[number].e0 - case_origin));
      wanted = expect_dac.pop_front();
      if ({carrier, nuller} !== wanted)
        fail($sformatf("DAC words of the frame at cycle %0d: expected %h %h, seen %h %h", frame_list[number].e0 - case_origin,
                       wanted[31:16], wanted[15:0], carrier, nuller));
    end
    foreach (outcomes[i]) begin
      if (!outcomes[i].result.exists(number)) fail($sformatf("bench: frame %0d was not computed", number));
      if (outcomes[i].result[number].carrier === carrier && outcomes[i].result[number].nuller === nuller) kept.push_back(outcomes[i]);
    end
    if (kept.size() == 0)
      fail($sformatf("DAC words of the frame accepted at edge %0d: expected %h %h, seen %h %h (assuming %s)", frame_list[number].e0,
                     outcomes[0].result[number].carrier, outcomes[0].result[number].nuller, carrier, nuller, outcomes[0].story));
    outcomes = kept;
  endtask

  task automatic check_beat(entry_t entry, logic [39:0] data, longint tick, bit taken);
    Reference kept[$];
    if (vector_mode && (taken || expect_beat.size() > 0)) begin
      if (expect_beat.size() == 0) fail($sformatf("beat %h transferred at edge %0d is not in the case", data, tick));
      if (data !== expect_beat[0])
        fail($sformatf("stream beat at edge %0d: expected %h, seen %h", tick, expect_beat[0], data));
      if (taken) void'(expect_beat.pop_front());
    end
    foreach (outcomes[i]) begin
      if (!outcomes[i].result.exists(entry.number)) fail($sformatf("bench: frame %0d was not computed", entry.number));
      if (outcomes[i].result[entry.number].beat[entry.index] === data) kept.push_back(outcomes[i]);
    end
    if (kept.size() == 0)
      fail($sformatf("stream beat at edge %0d (frame accepted at edge %0d, beat %0d): expected %h, seen %h (assuming %s)", tick,
                     frame_list[entry.number].e0, entry.index, outcomes[0].result[entry.number].beat[entry.index], data, outcomes[0].story));
    outcomes = kept;
  endtask

  task automatic core_step(longint tick);
    logic [15:0] carrier = dac_carrier;
    logic [15:0] nuller = dac_nuller;
    logic        strobe = dac_strobe;
    logic        valid = m_axis_tvalid;
    logic [39:0] data = m_axis_tdata;
    logic        ready = m_axis_tready;
    bit          in_reset = core_pin_low(core_time(tick));

    // keep two frames of strobe offers and tready counts for the rate figures
    if (offered.exists(tick - 64)) offered.delete(tick - 64);
    if (ready_at.exists(tick - 64)) ready_at.delete(tick - 64);
    ready_at[tick] = ready_total;

    // The RTL ties scan_out low and the stitched netlist drives it from the chains' last
    // flip-flops, so in operation only a known value is required.
    if (!in_reset && core_was_reset && $isunknown(scan_out)) fail($sformatf("scan_out is %h at edge %0d, it must be known", scan_out, tick));

    // core reset
    if (in_reset) begin
      if (!core_was_reset) flush_for_reset(tick);
      core_was_reset = 1;
      if (carrier !== 0 || nuller !== 0 || strobe !== 0 || valid !== 0)
        fail($sformatf("outputs during core reset at edge %0d: DAC %h %h, dac_strobe %b, tvalid %b", tick, carrier, nuller, strobe, valid));
    end else begin
      if (core_was_reset) begin
        window_open = 1;
        core_was_reset = 0;
      end

      // strobe acceptance
      if (adc_strobe) begin
        int phase = core_phase(tick);
        offered[tick] = 1;
        if (phase == 1 || phase == 2) begin
        end else if (window_open) begin
          candidate_t entry;
          entry.tick = tick;
          entry.adc = adc_data;
          candidates.push_back(entry);
        end else judge_strobe(tick, adc_data);
      end
      resolve_window(tick);
    end

    // reference
    while (engine_edge < tick - LAG) engine_step(engine_edge + 1);

    // DAC port
    if (!in_reset) begin
      if (strobe) begin
        if (waiting_dac.size() == 0) fail($sformatf("dac_strobe at edge %0d without an accepted strobe", tick));
        begin
          int number = waiting_dac.pop_front();
          longint latency = tick - frame_list[number].e0;
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          if (latency != LATENCY)
            fail($sformatf("dac_strobe at edge %0d is %0d cycles after the strobe accepted at edge %0d, not %0d", tick, latency, frame_list[number].e0, LATENCY));
          check_dac_words(number, carrier, nuller, tick);
          if (frame_list[number].paced && last_dac_frame == number - 1) begin
            paced_samples++;
            paced_sample_cycles += tick - last_dac_edge;
          end
          last_dac_frame = number;
          last_dac_edge = tick;
        end
        dac_count++;
        case_dac++;
        last_carrier = carrier;
        last_nuller = nuller;
      end else if (carrier !== last_carrier || nuller !== last_nuller)
        fail($sformatf("DAC words changed to %h %h at edge %0d without dac_strobe", carrier, nuller, tick));
      if (waiting_dac.size() > 0 && frame_list[waiting_dac[0]].e0 + LATENCY < tick)
        fail($sformatf("no dac_strobe %0d cycles after the strobe accepted at edge %0d", LATENCY, frame_list[waiting_dac[0]].e0));
    end

    // stream port
    if (!in_reset) begin
      int held = fifo.size();
      int room = FIFO_DEPTH - held;
      if (ready) ready_total++;
      if (previous_valid && ready) begin
        entry_t head;
        if (fifo.size() == 0) fail($sformatf("bench: beat transferred at edge %0d from an empty model", tick));
        head = fifo.pop_front();
        check_beat(head, previous_data, tick, 1);
        beat_count++;
        frame_list[head.number].beats_out++;
      end
      for (int f = frame_list.size() - 1; f >= 0 && frame_list[f].e0 >= tick - 45; f--) begin
        longint slot = tick - 10 - frame_list[f].e0;
        if (tick >= frame_list[f].cancel_edge) continue;
        if (slot == frame_list[f].sample || slot == 16 + frame_list[f].sample) begin
          for (int lane = 0; lane < 2; lane++) begin
            entry_t entry;
            entry.number = f;
            entry.index = (slot >= 16 ? 2 : 0) + lane;
            if (room > 0) begin
              fifo.push_back(entry);
              room--;
            end else begin
              dropped_count++;
              post_status(STREAM_OVERRUN, tick);
            end
          end
        end
      end
      if (valid !== (fifo.size() > 0))
        fail($sformatf("m_axis_tvalid is %b at edge %0d, the stream FIFO holds %0d beats", valid, tick, fifo.size()));
      if (valid) check_beat(fifo[0], data, tick, 0);
    end
    previous_valid = in_reset ? 0 : valid;
    previous_data = data;

    check_reads();
    drive_core(tick + 1);
  endtask

  task automatic drive_core(longint tick);
    bit strobe = 0;
    if (vector_mode) begin
      longint cycle = tick - case_origin;
      if (case_origin > 0 && stimulus_strobe.exists(cycle)) begin
        strobe = 1;
        adc_hold = stimulus_strobe[cycle];
      end
      if (case_origin > 0 && stimulus_ready.exists(cycle)) m_axis_tready = stimulus_ready[cycle];
      adc_data = adc_hold;
    end else begin
      adc_data = 14'($signed(14'(random_word())) >>> (14 - adc_bits));
      if (strobe_mode == 2 && frames_since_reset >= 2 && !window_open) begin
        strobe_mode = 1;
        auto_next = last_accepted + 32;
      end
      if (strobe_mode == 2) strobe = 1;
      if (strobe_mode == 1) begin
        if (auto_next < tick) auto_next = tick;
        if (tick == auto_next) begin
          strobe = 1;
          auto_next += 32;
        end
      end
      if (strobe_plan.exists(tick)) begin
        strobe = 1;
        strobe_plan.delete(tick);
      end
      case (ready_mode)
        0: m_axis_tready = 1;
        1: begin
          if (ready_burst > 0) ready_burst--;
          else if (random_below(40) == 0) ready_burst = 1 + random_below(12);
          m_axis_tready = (ready_burst == 0);
        end
        2: m_axis_tready = 0;
        4: m_axis_tready = arrival_cycle(tick);
        default: begin
          if (ready_burst > 0) ready_burst--;
          else begin
            ready_burst = 20 + random_below(60);
            ready_duty = random_below(9);
          end
          m_axis_tready = random_below(8) < ready_duty;
        end
      endcase
    end
    adc_strobe = strobe;
  endtask

  always @(posedge clk) begin
    #(real'(skew_ps) / 1000.0);
    core_edge++;
    if (now_ps() != core_time(core_edge) + skew_ps)
      fail($sformatf("bench: time stamp %0d ps at core edge %0d, expected %0d ps", now_ps(), core_edge, core_time(core_edge) + skew_ps));
    core_step(core_edge);
  end

  // ---------------------------------------------------------------------------
  // ring side
  // ---------------------------------------------------------------------------

  typedef logic [0:12][3:0] nibbles_t;

  typedef struct {
    nibbles_t   nibble_in;
    nibbles_t   nibble_out;
    longint     first_out;
    longint     sample_first_ps;
    longint     sample_last_ps;
  } ring_record_t;

  typedef struct {
    nibbles_t   nibble;
    int         length;
    int         gap;
    longint     not_before_ps;
  } ring_send_t;

  typedef struct {
    logic [11:0] address;
    longint      first_ps;
    longint      last_ps;
    logic [23:0] data;
  } read_check_t;

  ring_record_t records[$];
  ring_send_t   ring_queue[$];
  int           ring_gap = 0;
  logic [3:0]   ring_stream[$];
  read_check_t  reads_due[$];
  int           reads_exact = 0;
  int           reads_open = 0;
  bit           node_synced = 0;
  int           idle_run = 0;
  longint       synced_edge = 0;
  longint       ring_active_from = NEVER;
  int           in_position = -1;
  longint       frame_start_edge = 0;
  event         frame_started;
  int           served_reads = 0;
  logic [23:0]  last_served_read = 0;
  int           forwarded_frames = 0;

  function automatic logic [3:0] fold(nibbles_t nibble, int last);
    logic [3:0] sum = 0;
    for (int i = 0; i <= last; i++) sum ^= nibble[i];
    return sum;
  endfunction

  task automatic node_forget();
    records = {};
    in_position = -1;
    node_synced = 0;
    idle_run = 0;
  endtask

  task automatic check_reads();
    while (reads_due.size() > 0 && reads_due[0].last_ps + RING_PS <= core_time(engine_edge)) begin
      read_check_t due = reads_due.pop_front();
      Reference kept[$];
      logic [23:0] value, open;
      foreach (outcomes[i]) begin
        outcomes[i].read_data(due.address, due.first_ps, due.last_ps + RING_PS, 3 * RING_PS + 3 * period_ps, value, open);
        if ((due.data & ~open) === (value & ~open)) kept.push_back(outcomes[i]);
        if (i == 0) begin
          if (open == 0) reads_exact++;
          else reads_open++;
        end
      end
      if (kept.size() == 0) begin
        outcomes[0].read_data(due.address, due.first_ps, due.last_ps + RING_PS, 3 * RING_PS + 3 * period_ps, value, open);
        foreach (outcomes[0].history[k])
          $display("status item %0d became %h at %0d to %0d ns", outcomes[0].history[k].item, outcomes[0].history[k].value,
                   outcomes[0].history[k].from_ps / 1000, outcomes[0].history[k].to_ps / 1000);
        fail($sformatf("read of %h served at %0d ns: expected %h (open bits %h), seen %h (assuming %s)", due.address,
                       due.last_ps / 1000, value, open, due.data, outcomes[0].story));
      end
      outcomes = kept;
    end
  endtask

  task automatic judge_frame(ring_record_t record);
    logic [3:0] command = record.nibble_in[0];
    logic [3:0] hop = record.nibble_in[1];
    logic [11:0] address = {record.nibble_in[2], record.nibble_in[3], record.nibble_in[4]};
    logic [23:0] data_out = {record.nibble_out[5], record.nibble_out[6], record.nibble_out[7], record.nibble_out[8], record.nibble_out[9], record.nibble_out[10]};
    bit check_right = record.nibble_in[11] == fold(record.nibble_in, 10);
    nibbles_t wanted;
    string shown_in = "";
    string shown_out = "";
    for (int i = 0; i < 13; i++) begin
      shown_in = {shown_in, $sformatf("%h", record.nibble_in[i])};
      shown_out = {shown_out, $sformatf("%h", record.nibble_out[i])};
    end
    forwarded_frames++;

    // every node forwards hop - 1 and folds each change into the check
    for (int i = 0; i < 13; i++) wanted[i] = record.nibble_in[i];
    wanted[1] = hop - 4'h1;
    if (hop == 0 && command == 4'h2)
      for (int i = 0; i < 6; i++) wanted[5 + i] = record.nibble_out[5 + i];
    wanted[11] = record.nibble_in[11] ^ fold(record.nibble_in, 10) ^ fold(wanted, 10);
    if (hop == 0 && command == 4'h2 && check_right && record.nibble_in[12] == 4'hA) wanted[12] = 4'h5;
    for (int i = 0; i < 13; i++)
      if (record.nibble_out[i] !== wanted[i])
        fail($sformatf("ring frame %s left the node as %s, nibble %0d should be %h", shown_in, shown_out, i, wanted[i]));

    // the addressed node of a read puts in the register's value
    if (hop == 0 && command == 4'h2) begin
      read_check_t due;
      due.address = address;
      due.first_ps = record.sample_first_ps;
      due.last_ps = record.sample_last_ps;
      due.data = data_out;
      reads_due.push_back(due);
      if (wanted[12] == 4'h5) begin
        served_reads++;
        last_served_read = data_out;
        if (!vector_mode) $display("ring edge %0d: read of %h served with %h", ring_edge, address, data_out);
        if (vector_mode) begin
          if (expect_read.size() == 0) fail($sformatf("served read %s is not in the case", shown_out));
          if (data_out !== expect_read[0])
            fail($sformatf("served read of %h: expected %h, seen %h", address, expect_read[0], data_out));
          void'(expect_read.pop_front());
        end
      end
    end
  endtask

  task automatic node_take(logic [3:0] nibble, longint tick);
    if (!node_synced) begin
      if (nibble == 0) begin
        idle_run++;
        if (idle_run >= 14) begin
          node_synced = 1;
          synced_edge = tick;
        end
      end else begin
        if (idle_run >= 12) fail($sformatf("bench: ring frame at ring edge %0d too close to resynchronization", tick));
        idle_run = 0;
      end
      return;
    end
    if (in_position < 0) begin
      ring_record_t record;
      if (nibble == 0) return;
      if (tick - synced_edge < 3) fail($sformatf("bench: ring frame at ring edge %0d too close to resynchronization", tick));
      in_position = 0;
      frame_start_edge = tick;
      record.first_out = tick + 1;
      records.push_back(record);
      -> frame_started;
    end
    begin
      ring_record_t current = records[records.size() - 1];
      current.nibble_in[in_position] = nibble;
      if (in_position == 4) current.sample_first_ps = ring_time(tick);
      if (in_position == 5) current.sample_last_ps = ring_time(tick);
      records[records.size() - 1] = current;
    end
    if (in_position == 12) begin
      ring_record_t record = records[records.size() - 1];
      logic [11:0] address = {record.nibble_in[2], record.nibble_in[3], record.nibble_in[4]};
      logic [23:0] data = {record.nibble_in[5], record.nibble_in[6], record.nibble_in[7], record.nibble_in[8], record.nibble_in[9], record.nibble_in[10]};
      in_position = -1;
      if (record.nibble_in[0] == 4'h1 && record.nibble_in[1] == 4'h0 && record.nibble_in[11] == fold(record.nibble_in, 10) && nibble == 4'hA)
        decide_write(address, data, ring_time(tick));
    end else in_position++;
  endtask

  task automatic ring_step(longint tick);
    logic [3:0] seen = ring_out;
    logic [3:0] arriving = ring_in;
    longint time_ps = ring_time(tick);

    // output side
    if (records.size() > 0 && tick >= records[0].first_out && tick < records[0].first_out + 13) begin
      int position = int'(tick - records[0].first_out);
      ring_record_t record = records[0];
      record.nibble_out[position] = seen;
      records[0] = record;
      if (position == 12) judge_frame(records.pop_front());
    end else if (seen !== 4'h0)
      fail($sformatf("ring_out is %h at ring edge %0d outside any frame (ring_rst_n %b, resynchronized %b)", seen, tick, ring_rst_n, node_synced));

    // input side
    if (ring_pin_low(time_ps)) node_forget();
    else if (tick >= ring_active_from) node_take(arriving, tick);

    // next nibble
    if (ring_stream.size() == 0 && ring_queue.size() > 0 && ring_queue[0].not_before_ps < time_ps) begin
      ring_send_t entry = ring_queue.pop_front();
      for (int i = 0; i < entry.length; i++) ring_stream.push_back(entry.nibble[i]);
      repeat (entry.gap) ring_stream.push_back(4'h0);
    end
    ring_in = ring_stream.size() > 0 ? ring_stream.pop_front() : 4'h0;
  endtask

  always @(posedge ring_clk) begin
    #(real'(skew_ps) / 1000.0);
    ring_edge++;
    if (now_ps() != ring_time(ring_edge) + skew_ps)
      fail($sformatf("bench: time stamp %0d ps at ring edge %0d, expected %0d ps", now_ps(), ring_edge, ring_time(ring_edge) + skew_ps));
    ring_step(ring_edge);
  end

  // ---------------------------------------------------------------------------
  // stimulus tasks
  // ---------------------------------------------------------------------------

  task automatic wait_edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_edges(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_until_ps(longint time_ps);
    longint now = now_ps();
    if (time_ps > now) #(real'(time_ps - now) / 1000.0);
  endtask

  function automatic void make_frame(logic [3:0] command, logic [3:0] hop, logic [11:0] address, logic [23:0] data,
                                     output nibbles_t nibble);
    nibble[0] = command;
    nibble[1] = hop;
    nibble[2] = address[11:8];
    nibble[3] = address[7:4];
    nibble[4] = address[3:0];
    for (int i = 0; i < 6; i++) nibble[5 + i] = data[23 - 4 * i -: 4];
    nibble[11] = fold(nibble, 10);
    nibble[12] = 4'hA;
  endfunction

  task automatic send_nibbles(nibbles_t nibble, int length);
    ring_send_t entry;
    entry.nibble = nibble;
    entry.length = length;
    entry.gap = ring_gap;
    entry.not_before_ps = now_ps();
    ring_queue.push_back(entry);
  endtask

  task automatic ring_frame(logic [3:0] command, logic [3:0] hop, logic [11:0] address, logic [23:0] data);
    nibbles_t nibble;
    make_frame(command, hop, address, data, nibble);
    send_nibbles(nibble, 13);
  endtask

  task automatic ring_write(logic [11:0] address, logic [23:0] data);
    ring_frame(4'h1, 4'h0, address, data);
  endtask

  task automatic ring_read(logic [11:0] address);
    ring_frame(4'h2, 4'h0, address, 24'h0);
  endtask

  // wait until the ring is quiet and every frame has left the node
  task automatic ring_quiet();
    while (ring_queue.size() > 0 || ring_stream.size() > 0) @(posedge ring_clk);
    wait_ring_edges(4);
  endtask

  // wait until the last write has certainly reached the core
  task automatic write_settle();
    ring_quiet();
    wait_until_ps(last_decision_ps + 3 * RING_PS + 4 * period_ps + 2 * period_ps);
    wait_edges(LAG + 2);
  endtask

  // run frames until the outputs have told the open outcomes apart
  task automatic settle_outcomes(int frames);
    for (int n = 0; n < frames * 32 && outcomes.size() > 1; n++) wait_edges(1);
  endtask

  task automatic frames_on();
    longint next = core_edge + 3;
    if (last_accepted >= 0 && next < last_accepted + 40) next = last_accepted + 40;
    auto_next = next;
    strobe_mode = 1;
  endtask

  task automatic frames_off();
    strobe_mode = 0;
  endtask

  task automatic quiet_core();
    frames_off();
    wait_edges(48);
  endtask

  // random amplitudes and increments for some channels
  int configured[$];

  task automatic configure(int channels, bit big);
    for (int n = 0; n < channels; n++) begin
      int c = random_below(64);
      configured.push_back(c);
      ring_write(12'(c), 24'(random_word()));
      ring_write(12'h040 + 12'(c), big ? 24'(16'hC000 | 16'(random_word())) : 24'(random_word() & 32'h3FFF));
      ring_write(12'h080 + 12'(c), 24'($signed(16'(random_word())) >>> 3));
      ring_write(12'h0C0 + 12'(c), 24'($signed(16'(random_word())) >>> 3));
    end
    write_settle();
  endtask

  // CONTROL changes only between frames, so that every frame sees one value
  task automatic set_control(logic [10:0] value);
    bit running = strobe_mode != 0;
    quiet_core();
    ring_write(12'h100, 24'(value));
    write_settle();
    if (running) frames_on();
  endtask

  task automatic read_status();
    ring_read(12'h101);
    ring_read(12'h102);
    ring_quiet();
  endtask

  // CONTROL reads return the ring-domain copy, which a ring reset leaves as it is
  task automatic control_after_ring_reset(logic [10:0] value);
    $display("core edge %0d: CONTROL read after a ring reset", core_edge);
    set_control(value);
    ring_read(12'h100);
    ring_quiet();

    // ring_quiet returns on a ring_clk edge
    #5;
    ring_reset_pulse();
    wait_ring_edges(18);
    ring_read(12'h100);
    ring_quiet();
  endtask

  task automatic read_registers();
    ring_read(12'h100);
    ring_read(12'h101);
    ring_read(12'h102);
    ring_quiet();
  endtask

  // A reset pin that moves in the time step of a rising clock edge races that edge.
  task automatic check_reset_time(string pin);
    longint time_ps = now_ps();
    if (time_ps % period_ps == 0 || (time_ps - ring_phase_ps) % RING_PS == 0)
      fail($sformatf("bench: %s moves at %0d ps, on a rising edge of clk or ring_clk", pin, time_ps));
  endtask

  task automatic core_reset_assert();
    longint time_ps = now_ps();
    episode_t entry;
    check_reset_time("rst_n");
    rst_n = 0;
    entry.assert_ps = time_ps;
    entry.release_ps = NEVER;
    entry.release_edge = NEVER;
    entry.ready_low = NEVER;
    entry.ready_high = NEVER;
    core_resets.push_back(entry);
    core_reset_outcomes(time_ps);
    #0.5;
    if (dac_carrier !== 0 || dac_nuller !== 0 || dac_strobe !== 0 || m_axis_tvalid !== 0)
      fail($sformatf("outputs just after rst_n fell at %0d ns: DAC %h %h, dac_strobe %b, tvalid %b", time_ps / 1000,
                     dac_carrier, dac_nuller, dac_strobe, m_axis_tvalid));
  endtask

  // release just after a rising edge of clk
  task automatic core_reset_release();
    int e = core_resets.size() - 1;
    @(posedge clk);
    #0.5;
    check_reset_time("rst_n");
    rst_n = 1;
    core_resets[e].release_ps = now_ps();
    core_resets[e].release_edge = last_edge_by(core_resets[e].release_ps);
    core_resets[e].ready_low = core_resets[e].release_edge + 19;
    core_resets[e].ready_high = core_resets[e].release_edge + 25;
  endtask

  task automatic ring_reset_assert();
    longint time_ps = now_ps();
    episode_t entry;
    check_reset_time("ring_rst_n");
    ring_rst_n = 0;
    entry.assert_ps = time_ps;
    entry.release_ps = NEVER;
    ring_resets.push_back(entry);
    node_forget();
    // Disarm the node here and not in node_forget. The ring step runs skew_ps after its edge,
    // so it can see ring_rst_n low at the edge after ring_reset_release has armed the next episode.
    ring_active_from = NEVER;
    ring_reset_outcomes(time_ps);
    #0.5;
    if (ring_out !== 4'h0) fail($sformatf("ring_out is %h just after ring_rst_n fell at %0d ns", ring_out, time_ps / 1000));
  endtask

  task automatic ring_reset_release();
    longint time_ps = now_ps();
    longint first = (time_ps - ring_phase_ps) / RING_PS + 2;
    check_reset_time("ring_rst_n");
    ring_rst_n = 1;
    ring_resets[ring_resets.size() - 1].release_ps = time_ps;
    ring_active_from = first + 2;
  endtask

  // minimum reset length, 8 ring_clk periods
  task automatic core_reset_pulse();
    longint start;
    @(posedge clk);
    #2;
    start = now_ps();
    core_reset_assert();
    wait_until_ps(start + 8 * RING_PS);
    core_reset_release();
  endtask

  task automatic ring_reset_pulse();
    longint start = now_ps();
    ring_reset_assert();
    wait_until_ps(start + 8 * RING_PS);
    ring_reset_release();
  endtask

  // read back, then clear every sticky status bit
  task automatic clear_status();
    read_registers();
    ring_write(12'h101, 24'h00000F);
    write_settle();
    wait_ring_edges(8);
    ring_read(12'h101);
    ring_quiet();
  endtask

  // ---------------------------------------------------------------------------
  // directed runs
  // ---------------------------------------------------------------------------

  // release ring_rst_n, then rst_n 20 ring cycles later, which sets cycle 0 of the case
  task automatic release_resets();
    int ring = ring_resets.size() - 1;
    int core = core_resets.size() - 1;
    @(posedge ring_clk);
    #10;
    check_reset_time("ring_rst_n");
    ring_rst_n = 1;
    ring_resets[ring].release_ps = now_ps();
    ring_active_from = (ring_resets[ring].release_ps - ring_phase_ps) / RING_PS + 4;
    wait_ring_edges(20);
    core_reset_release();
    case_origin = core_resets[core].release_edge;
    $display("resets released: ring_rst_n at %0d ns, rst_n at %0d ns (cycle 0 is core edge %0d)", ring_resets[ring].release_ps / 1000,
             core_resets[core].release_ps / 1000, case_origin);
  endtask

  task automatic start_up();
    #400;
    release_resets();
  endtask

  task automatic run_vectors();
    foreach (stimulus_frames[i]) begin
      ring_send_t entry;
      for (int k = 0; k < 13; k++) entry.nibble[k] = stimulus_frames[i].frame[51 - 4 * k -: 4];
      entry.length = 13;
      entry.gap = 0;
      entry.not_before_ps = core_time(case_origin + stimulus_frames[i].cycle);
      ring_queue.push_back(entry);
    end
    while (core_edge < case_origin + stimulus_end + 400) begin
      wait_edges(1000);
      if (core_edge % 8000 < 1000) $display("cycle %0d: %0d DAC words and %0d beats checked", core_edge - case_origin, dac_count, beat_count);
    end
  endtask

  // every expected output of the case has come
  task automatic case_done();
    if (expect_dac.size() > 0) fail($sformatf("%0d DAC words of the case never came", expect_dac.size()));
    if (expect_beat.size() > 0) fail($sformatf("%0d beats of the case never came, next %h", expect_beat.size(), expect_beat[0]));
    if (expect_read.size() > 0) fail($sformatf("%0d served reads of the case never came", expect_read.size()));
  endtask

  // End the rate measures of the case that ran, keep the worse figures and start again.
  function automatic void close_measures(string name);
    longint paced_ready = 0;
    longint paced_beats = 0;
    string line = $sformatf("rates of case %s over frames offered back to back, %0d of its %0d DAC words:", name,
                            paced_samples, case_dac);
    for (int f = case_first_frame + 1; f < frame_list.size(); f++)
      if (frame_list[f].paced && frame_list[f - 1].cancel_edge == NEVER) begin
        paced_ready += frame_list[f].ready_mark - frame_list[f - 1].ready_mark;
        paced_beats += frame_list[f - 1].beats_out;
      end
    if (paced_samples > 0) begin
      real sample = real'(paced_sample_cycles) / real'(paced_samples);
      if (sample > worst_sample) worst_sample = sample;
      line = {line, $sformatf(" cycles_per_sample %0.3f", sample)};
    end
    if (paced_beats > 0) begin
      real beat = real'(paced_ready) / real'(paced_beats);
      if (beat > worst_beat) worst_beat = beat;
      line = {line, $sformatf(" cycles_per_beat %0.3f over %0d beats", beat, paced_beats)};
    end
    if (paced_samples == 0 && paced_beats == 0) line = {line, " none"};
    $display("%s", line);
    case_first_frame = frame_list.size();
    case_dac = 0;
    paced_samples = 0;
    paced_sample_cycles = 0;
  endfunction

  // Play a second case after a pulse of both resets. The sign-off command takes at most 12
  // runs, so a short case follows another in one run.
  task automatic next_vectors(string name);
    longint start;
    case_done();
    close_measures(test);
    case_origin = 0;
    stimulus_strobe.delete();
    stimulus_ready.delete();
    stimulus_frames = {};
    stimulus_end = -1;
    load_case(name);
    watchdog_more_ns += 2 * (stimulus_end + 1000) * period_ps / 1000;
    ring_quiet();
    @(posedge clk);
    #2;
    start = now_ps();
    $display("core edge %0d: both resets for case %s", core_edge, name);
    fork
      core_reset_assert();
      ring_reset_assert();
    join
    m_axis_tready = 1;
    wait_until_ps(start + 8 * RING_PS);
    release_resets();
    run_vectors();
  endtask

  // a write whose end nibble the node samples during the coming core reset
  task automatic write_into_core_reset(logic [11:0] address, logic [23:0] data);
    ring_write(address, data);
    @(frame_started);
    wait_ring_edges(6);
    core_reset_pulse();
  endtask

  // resets of each domain alone and together, in traffic
  task automatic run_resets();
    adc_bits = 13;
    ready_mode = 1;
    configure(12, 0);
    set_control(11'h251);
    frames_on();
    wait_edges(32 * 12);

    for (int round = 0; round < 3; round++) begin
      $display("core edge %0d: core reset %0d in traffic", core_edge, round);
      wait_edges(random_below(32));
      case (round)
        0: write_into_core_reset(12'h040 + 12'(random_below(64)), 24'(random_word()));
        1: begin
          ring_write(12'h080 + 12'(random_below(64)), 24'(random_word()));
          @(frame_started);
          wait_ring_edges(1);
          core_reset_pulse();
        end
        default: begin
          core_reset_pulse();
          wait_ring_edges(1);
          ring_write(12'h0C0 + 12'(random_below(64)), 24'(random_word()));
        end
      endcase
      strobe_mode = 2;
      write_settle();
      wait_edges(100);
      clear_status();
      configure(6, 0);
      set_control(11'h381 | 11'(random_below(4) << 4));
      wait_edges(32 * 6);
      clear_status();
    end

    for (int round = 0; round < 3; round++) begin
      int cut = 3 + 4 * round;
      $display("core edge %0d: ring reset in traffic, after nibble %0d of a write", core_edge, cut);
      ring_write(12'h080 + 12'(random_below(64)), 24'(random_word()));
      @(frame_started);
      wait_ring_edges(cut);
      #7;
      ring_reset_pulse();
      ring_write(12'h040 + 12'(random_below(64)), 24'(random_word()));
      ring_quiet();
      wait_ring_edges(20);
      read_status();
      ring_write(12'h0C0 + 12'(random_below(64)), 24'(random_word()));
      write_settle();
      wait_edges(32 * 4);
    end

    for (int round = 0; round < 3; round++) begin
      longint start;
      $display("core edge %0d: both resets together, order %0d", core_edge, round);
      wait_edges(random_below(40));
      @(posedge clk);
      #2;
      start = now_ps();
      fork
        core_reset_assert();
        ring_reset_assert();
      join
      wait_until_ps(start + 8 * RING_PS);
      case (round)
        0: begin
          ring_reset_release();
          core_reset_release();
        end
        1: begin
          core_reset_release();
          wait_ring_edges(3);
          #5;
          ring_reset_release();
        end
        default: begin
          ring_reset_release();
          wait_ring_edges(12);
          core_reset_release();
        end
      endcase
      strobe_mode = 2;
      wait_ring_edges(20);
      ring_write(12'h040 + 12'(random_below(64)), 24'h00C000);
      configure(4, 1);
      set_control(11'h261);
      wait_edges(32 * 5);
      read_registers();
    end

    $display("core edge %0d: core reset after each edge of a frame", core_edge);
    ready_mode = 3;
    for (int offset = 0; offset < 44; offset++) begin
      wait_until_ps(core_time(last_accepted + 32 + offset) - 3000);
      core_reset_pulse();
      strobe_mode = 2;
      wait_edges(60);
      configure(1, 1);
      wait_edges(32 * 2);
    end
    ready_mode = 1;
    wait_edges(32 * 4);
    clear_status();
    control_after_ring_reset(11'h5B1);
  endtask

  // ring reset in every core cycle of a ring-to-core transfer
  int trial_write[$];
  int trial_offset[$];

  task automatic run_transfer();
    adc_bits = 12;
    configure(10, 1);
    set_control(11'h000);
    for (int offset = -3; offset < 64; offset++) begin
      int c = configured[random_below(configured.size())];
      longint end_ps;
      if (offset % 2 != 0) quiet_core();
      else frames_on();
      trial_write.push_back(write_count);
      trial_offset.push_back(offset);
      ring_write({4'h0, 2'(random_below(4)), 6'(c)}, 24'(random_word()));
      @(frame_started);
      end_ps = ring_time(frame_start_edge + 12);
      wait_until_ps(end_ps + offset * period_ps + 2000);
      ring_reset_pulse();
      wait_ring_edges(18);
      frames_on();
      settle_outcomes(8);
    end

    // the same with a core reset, which refuses or loses the write
    $display("core edge %0d: core reset in every core cycle of a transfer", core_edge);
    for (int offset = -3; offset < 64; offset++) begin
      int c = random_below(64);
      longint end_ps;
      if (offset % 2 != 0) quiet_core();
      ring_write({4'h0, 2'(1 + random_below(3)), 6'(c)}, 24'(random_word()));
      @(frame_started);
      end_ps = ring_time(frame_start_edge + 12);
      wait_until_ps(end_ps + offset * period_ps - period_ps / 2);
      core_reset_pulse();
      strobe_mode = 2;
      wait_edges(60);
      ring_write({4'h0, 2'(1 + random_below(3)), 6'(random_below(64))}, 24'(random_word()));
      read_status();
      ring_write(12'h101, 24'h00000F);
      write_settle();
      settle_outcomes(4);
    end
    // a ring reset of minimum length over a CONTROL write's handshake
    // Start from cleared channel words and a few channels of small amplitude, with small ADC
    // samples, so that the nuller DAC word stays clear of saturation and shows every update.
    $display("core edge %0d: ring reset 0 to 200 ns after the end nibble of a CONTROL write", core_edge);
    core_reset_pulse();
    strobe_mode = 2;
    wait_edges(60);
    adc_bits = 6;
    configure(4, 0);
    frames_on();
    for (int offset_ns = 0; offset_ns <= 200; offset_ns += 5) control_write_reset(offset_ns, 11'h031, 11'h570);
    wait_edges(32 * 4);
    clear_status();
  endtask

  // Write CONTROL, pull ring_rst_n low for 8 ring_clk periods from offset_ns after the ring_clk
  // edge that samples the end nibble, then read CONTROL with no other write between. The read
  // must return the value that the core runs on, which the outputs tell once frames run.
  task automatic control_write_reset(int offset_ns, logic [10:0] first_value, logic [10:0] second_value);
    longint end_ps;
    longint start_ps;
    int number;
    bit landed;
    set_control(first_value);
    ring_read(12'h100);
    ring_quiet();
    quiet_core();
    ring_write(12'h100, 24'(second_value));
    @(write_decided);
    number = write_count - 1;
    end_ps = last_decision_ps;
    // keep the reset pin off the rising edges of both clocks
    start_ps = end_ps + longint'(offset_ns) * 1000 + 250;
    while (start_ps % period_ps == 0 || (start_ps - ring_phase_ps) % RING_PS == 0) start_ps += 250;
    wait_until_ps(start_ps);
    ring_reset_pulse();
    wait_ring_edges(20);
    // Let the outputs tell first whether the core took the write: CONTROL acts on the DAC
    // words and beats at the nulling updates, and each channel dumps once in 16 frames.
    frames_on();
    wait_edges(32 * 40);
    settle_outcomes(8);
    if (outcomes.size() > 1) fail($sformatf("CONTROL write %0d with a ring reset %0d ns after its end nibble: the outputs leave open whether the core took it", number, offset_ns));
    ring_read(12'h100);
    ring_quiet();
    landed = outcomes[0].landed.exists(number) && outcomes[0].landed[number];
    if (last_served_read[10:0] !== outcomes[0].control)
      fail($sformatf("CONTROL read after a ring reset %0d ns after the end nibble: %h, while the core runs on %h", offset_ns,
                     last_served_read[10:0], outcomes[0].control));
    $display("core edge %0d: ring reset %0d ns after the end nibble of CONTROL write %0d: %s, read %h", core_edge, offset_ns,
             number, landed ? "landed" : "lost", last_served_read[10:0]);
  endtask

  // node behaviour on the ring
  task automatic run_ring();
    nibbles_t nibble;
    adc_bits = 12;
    configure(8, 1);
    set_control(11'h331);
    frames_on();
    ready_mode = 1;

    $display("core edge %0d: reads of registers and unused addresses", core_edge);
    read_registers();
    ring_read(12'h103);
    ring_read(12'h0C5);
    ring_read(12'h03F);
    ring_read(12'h7FF);
    ring_read(12'hFFF);
    ring_quiet();

    $display("core edge %0d: frames for nodes further on", core_edge);
    for (int hop = 1; hop < 16; hop++) begin
      ring_frame(4'h2, 4'(hop), 12'h100 + 12'(random_below(3)), 24'(random_word()));
      ring_frame(4'h1, 4'(hop), 12'(random_below(256)), 24'(random_word()));
      ring_frame(4'h1, 4'(hop), 12'h100, 24'h0007F1);
    end
    ring_quiet();

    $display("core edge %0d: one corrupted nibble in each position of a write", core_edge);
    for (int position = 0; position < 13; position++) begin
      logic [3:0] flip;
      int place;
      make_frame(4'h1, 4'h0, 12'h040 + 12'(random_below(64)), 24'(random_word()), nibble);
      do flip = 4'(random_word()); while (flip == 0 || (position == 0 && (nibble[0] ^ flip) == 0));
      nibble[position] ^= flip;
      send_nibbles(nibble, 13);
      make_frame(4'h2, 4'h0, 12'h100, 0, nibble);

      // Draw the index first. Under Verilator the index of a compound assignment is evaluated twice.
      place = 5 + random_below(6);
      nibble[place] ^= 4'h3;
      send_nibbles(nibble, 13);
    end
    ring_quiet();

    $display("core edge %0d: other commands", core_edge);
    ring_frame(4'h3, 4'h0, 12'h040, 24'h00FFFF);
    ring_frame(4'h7, 4'h0, 12'h100, 24'h000000);
    ring_frame(4'hF, 4'h0, 12'h080, 24'h001234);
    ring_frame(4'h5, 4'h2, 12'h0C0, 24'h004321);
    ring_quiet();

    $display("core edge %0d: frames cut short upstream", core_edge);
    for (int length = 1; length < 13; length++) begin
      make_frame(4'h1, 4'(length % 3 == 0 ? 1 : 0), 12'h080 + 12'(random_below(64)), 24'(random_word()), nibble);
      send_nibbles(nibble, length);
      ring_quiet();
      wait_ring_edges(14);
    end

    $display("core edge %0d: frames back to back", core_edge);
    for (int n = 0; n < 4; n++) ring_write(12'h000 + 12'(random_below(64)), 24'(random_word()));
    ring_read(12'h102);
    ring_read(12'h100);
    ring_frame(4'h2, 4'h3, 12'h100, 24'h0);
    ring_quiet();

    $display("core edge %0d: ring reset of this node in the middle of a frame", core_edge);
    for (int cut = 1; cut < 13; cut++) begin
      ring_write(12'h040 + 12'(random_below(64)), 24'(random_word()));
      @(frame_started);
      wait_ring_edges(cut - 1);
      #(5 + 2 * cut);
      ring_reset_pulse();
      ring_write(12'h080 + 12'(random_below(64)), 24'(random_word()));
      if (cut % 2 == 0) begin
        ring_quiet();
        wait_ring_edges(4);
        ring_write(12'h0C0 + 12'(random_below(64)), 24'(random_word()));
      end
      ring_quiet();
      wait_ring_edges(18);
      ring_write(12'h000 + 12'(random_below(64)), 24'(random_word()));
      ring_read(12'h101);
      ring_quiet();
    end
    set_control(11'h341);
    read_registers();
    wait_edges(32 * 4);
    control_after_ring_reset(11'h5B1);
  endtask

  // configuration writes and their meeting cases
  task automatic run_config();
    adc_bits = 13;
    ready_mode = 1;
    configure(16, 0);
    set_control(11'h381);
    frames_on();
    wait_edges(32 * 4);

    $display("core edge %0d: back-to-back writes", core_edge);
    for (int n = 0; n < 6; n++) ring_write(12'(random_below(256)), 24'(random_word()));
    write_settle();

    $display("core edge %0d: writes at random times, some racing their channel's write-back", core_edge);
    for (int n = 0; n < 40; n++) begin
      ring_write(12'(random_below(256)), 24'(random_word()));
      ring_quiet();
      wait_edges(random_below(40));
    end
    write_settle();

    $display("core edge %0d: nuller writes in the dump frame", core_edge);
    for (int n = 0; n < 8; n++) begin
      longint e0, target, s6;
      int sample, channel;
      int ahead = 3;
      ring_quiet();
      do begin
        ahead++;
        e0 = auto_next + ahead * 32;
        sample = (frames_since_reset + ahead) % 16;
        channel = sample + 16 * random_below(4);
        s6 = e0 + 8 + channel % 32;
        target = core_time(s6) - 16 * RING_PS - 8 * period_ps - 40000;
      end while (target < now_ps() + period_ps);
      wait_until_ps(target);
      ring_write((n % 2 ? 12'h0C0 : 12'h080) + 12'(channel), 24'(random_word()));
      write_settle();
    end

    $display("core edge %0d: CONTROL, STATUS and ID", core_edge);
    set_control(11'h7F1);
    read_registers();
    strobe_plan[last_accepted + 32 + 5] = 0;
    wait_edges(64);
    read_registers();
    ring_write(12'h101, 24'h000001);
    write_settle();
    wait_ring_edges(8);
    read_registers();
    ring_write(12'h102, 24'h123456);
    ring_write(12'h1FF, 24'h000001);
    ring_write(12'h103, 24'h000001);
    write_settle();
    read_registers();

    $display("core edge %0d: a write during a core reset", core_edge);
    write_into_core_reset(12'h041, 24'h00ABCD);
    strobe_mode = 2;
    write_settle();
    wait_edges(100);
    read_registers();
    clear_status();
    configure(4, 1);
    set_control(11'h0A1);
    wait_edges(32 * 8);

    $display("core edge %0d: a write at the end of clearing", core_edge);
    for (int n = 0; n < 3; n++) begin
      ring_write(12'h040 + 12'(configured[random_below(configured.size())]), 24'(random_word()));
      @(frame_started);
      wait_until_ps(ring_time(frame_start_edge) + 100000 + 20000 * n);
      core_reset_pulse();
      strobe_mode = 2;
      write_settle();
      wait_edges(32 * 3);
      read_status();
      ring_write(12'h101, 24'h00000F);
      configure(2, 1);
      wait_edges(32 * 3);
    end

    $display("core edge %0d: reads for nodes further on", core_edge);
    ring_frame(4'h2, 4'h3, 12'h101, 24'h0);
    ring_frame(4'h2, 4'hF, 12'h102, 24'h0);
    ring_read(12'h102);
    ring_quiet();
    wait_edges(32 * 2);
  endtask

  // handshake at a slow core clock: refusals and a dropped pending write
  task automatic run_handshake();
    longint release_ps = core_resets[0].release_ps;
    adc_bits = 12;
    ring_gap = 20;
    $display("a write while the core clears its macros");
    ring_write(12'h047, 24'h001234);
    ring_quiet();
    wait_until_ps(release_ps + 40 * period_ps);
    read_registers();
    ring_write(12'h101, 24'h000004);
    write_settle();
    read_registers();

    configure(4, 1);
    set_control(11'h061);
    frames_on();
    wait_edges(32 * 2);

    $display("core edge %0d: back-to-back writes while the handshake is busy", core_edge);
    ring_gap = 0;
    ring_write(12'h040 + 12'(random_below(64)), 24'(random_word()));
    ring_gap = 20;
    ring_write(12'h080 + 12'(random_below(64)), 24'(random_word()));
    write_settle();
    wait_ring_edges(6);
    read_registers();
    ring_write(12'h101, 24'h000004);
    write_settle();

    $display("core edge %0d: a write while one is pending", core_edge);
    for (int n = 0; n < 3; n++) begin
      longint s6;
      longint slot;
      ring_quiet();
      s6 = last_edge_by(now_ps() + 14 * RING_PS + 2800000);
      slot = ((s6 - 8 - auto_next) % 32 + 32) % 32;
      if (s6 - 8 - slot < last_accepted) fail("bench: no frame to hold the pending write");
      ring_write(12'h040 + 12'(32 * random_below(2)) + 12'(slot), 24'(random_word()));
      @(write_decided);
      wait_ring_edges(26);
      ring_write(12'h080 + 12'(random_below(64)), 24'(random_word()));
      write_settle();
      wait_edges(40);
    end
    wait_ring_edges(6);
    read_registers();

    $display("core edge %0d: an early strobe and a stalled stream", core_edge);
    strobe_plan[last_accepted + 32 + 9] = 0;
    ready_mode = 2;
    wait_edges(32 * 5);
    ready_mode = 0;
    wait_edges(32 * 2);
    clear_status();

    $display("core edge %0d: a write during a core reset", core_edge);
    write_into_core_reset(12'h0C3, 24'h000777);
    strobe_mode = 2;
    wait_edges(60);
    read_registers();
    clear_status();
    configure(2, 1);
    wait_edges(32 * 4);
  endtask

  // strobe timing
  task automatic run_strobes();
    adc_bits = 14;
    configure(16, 1);
    set_control(11'h2A1);
    frames_on();
    wait_edges(32 * 20);

    $display("core edge %0d: early, late and missing strobes", core_edge);
    for (int n = 0; n < 48; n++) begin
      longint next;
      int kind = random_below(6);

      // start from a strobe accepted in the last cycle, so that every planned edge lies ahead
      if (n == 0) begin
        do wait_edges(1); while (core_edge != last_accepted);
        frames_off();
      end else if (core_edge != last_accepted) begin
        next = core_edge + 3 > last_accepted + 39 ? core_edge + 3 : last_accepted + 39;
        strobe_plan[next] = 0;
        while (last_accepted < next) wait_edges(1);
      end

      case (kind)
        0: begin
          strobe_plan[last_accepted + 2 + random_below(30)] = 0;
          next = last_accepted + 32;
        end
        1: begin
          strobe_plan[last_accepted + 33 + random_below(6)] = 0;
          next = last_accepted + 39 + random_below(8);
        end
        2: next = last_accepted + 39 + random_below(8);
        3: next = last_accepted + 64 + random_below(64);
        default: next = last_accepted + 32;
      endcase
      strobe_plan[next] = 0;
      while (last_accepted < next) wait_edges(1);
      if (n % 12 == 11) read_registers();
    end
    wait_edges(48);
    clear_status();

    $display("core edge %0d: strobes during reset and clearing", core_edge);
    frames_on();
    wait_edges(32 * 3);
    fork
      core_reset_pulse();
      begin
        wait_edges(8);
        strobe_plan[core_edge + 3] = 0;
      end
    join
    frames_off();
    for (int k = 1; k < 18; k += 3) strobe_plan[core_resets[core_resets.size() - 1].release_edge + k] = 0;
    wait_edges(44);
    strobe_plan[core_edge + 2] = 0;
    wait_edges(3);
    frames_on();
    wait_ring_edges(4);
    configure(8, 0);
    set_control(11'h2C1);
    wait_edges(32 * 17);
    read_registers();

    $display("core edge %0d: stream under random tready", core_edge);
    ready_mode = 3;
    wait_edges(32 * 40);
    ready_mode = 0;
    wait_edges(32 * 2);

    // fill the FIFO by one beat per arrival, so that arrivals meet a transfer at every fill level
    $display("core edge %0d: tready only as beats arrive", core_edge);
    for (int round = 0; round < 2; round++) begin
      ready_mode = 4;
      wait_edges(32 * 6);
      ready_mode = 0;
      wait_edges(32 * 2);
    end
    clear_status();
  endtask

  // stop the core clock in its low phase, so that the core sees no edge until it restarts
  task automatic stop_core_clock();
    @(negedge clk);
    clock_run = 0;
    clock_stop_ps = now_ps();
  endtask

  task automatic start_core_clock();
    @(negedge clk);
    clock_run = 1;
  endtask

  // Reset a number of clk edges after the node sampled a write's end nibble. In capture the
  // node runs on clk and samples at the last clk edge before the bench's ring edge. Its request
  // leaves one edge later at the earliest and then takes one edge in each synchronizer stage,
  // so no edge before the first of the write's window can take it.
  task automatic reset_after_write(bit ring, bit stopped, int edges, logic [11:0] address, logic [23:0] data,
                                   output int number, output bit too_early);
    longint start;
    longint sample_edge;
    ring_write(address, data);
    @(write_decided);
    number = write_count - 1;
    sample_edge = last_edge_by(last_decision_ps);
    too_early = sample_edge + edges < first_edge_from(last_decision_ps + RING_PS + 2 * period_ps);

    // reset in the low phase after the edge, with clk stopped first where asked
    wait_until_ps(core_time(sample_edge + edges) + 1000);
    if (stopped) stop_core_clock();
    else @(negedge clk);
    #2;
    start = now_ps();
    if (ring) ring_reset_assert();
    else core_reset_assert();
    wait_until_ps(start + 8 * RING_PS);
    if (ring) ring_reset_release();
    else core_reset_release();
    if (stopped) start_core_clock();
  endtask

  // a ring reset that meets a carrier write in the core's synchronizer or just after it
  task automatic ring_reset_near_take(int channel, int edges, bit stopped);
    int number;
    bit too_early;
    bit landed;
    string result;
    logic [15:0] amplitude;
    settle_outcomes(8);
    amplitude = outcomes[0].carrier[channel] ^ 16'h1F00;
    if (stopped) quiet_core();
    reset_after_write(1, stopped, edges, 12'h040 + 12'(channel), 24'(amplitude), number, too_early);
    wait_ring_edges(18);
    frames_on();
    wait_edges(32 * 4);
    settle_outcomes(8);

    // Check the write itself too, so that the run also fails if the reference kept it by mistake.
    foreach (outcomes[i]) begin
      landed = outcomes[i].landed.exists(number) && outcomes[i].landed[number];
      if (too_early && landed)
        fail($sformatf("write %0d landed, but the ring reset came in clk cycle %0d after its end nibble, before the core could take it", number, edges));
    end
    landed = outcomes[0].landed.exists(number) && outcomes[0].landed[number];
    if (outcomes.size() > 1) result = "still open";
    else if (landed) result = "landed";
    else if (too_early) result = "lost, as required";
    else result = "lost";
    $display("core edge %0d: ring reset in clk cycle %0d after the end nibble, clk %s: write %0d %s", core_edge, edges,
             stopped ? "stopped" : "running", number, result);
  endtask

  // a core reset with clk stopped that meets a write in the core's synchronizer
  task automatic core_reset_near_take(int channel, int edges);
    int number;
    bit too_early;
    quiet_core();
    reset_after_write(0, 1, edges, 12'h040 + 12'(channel), 24'h00FFFF, number, too_early);
    $display("core edge %0d: core reset with clk stopped in clk cycle %0d after the end nibble of write %0d", core_edge, edges, number);
    wait_edges(30);
    frames_on();
    wait_edges(32 * 4);

    // the handshake is idle again: the next writes are taken, not refused
    clear_status();
    wait_edges(32);
    ring_write(12'h040 + 12'(channel), 24'h001000);
    write_settle();
    wait_edges(32 * 3);
    ring_read(12'h101);
    ring_quiet();
  endtask

  // capture mode: test_mode high, so the ring node runs on clk and every reset reaches its pin
  task automatic run_capture();
    int stop_offset[4] = '{4, 13, 22, 9};
    int target;
    adc_bits = 13;
    ring_gap = 8;
    wait_edges(30);
    configure(8, 1);

    // give every word of lane 1 bank 0 a carrier, so that a word left uncleared shows on the DAC
    for (int n = 0; n < 16; n++) begin
      ring_write(12'h000 + 12'(32 + 2 * n), 24'(random_word()));
      ring_write(12'h040 + 12'(32 + 2 * n), 24'(16'h8000 | 16'(random_word())));
    end
    write_settle();
    set_control(11'h2B1);
    ready_mode = 1;
    frames_on();
    wait_edges(32 * 6);
    read_registers();

    // Stop 4, 13 and 22 cycles into a frame, and 9 cycles in, where the frame before has
    // loaded its sums but not yet its DAC words.
    foreach (stop_offset[round]) begin
      $display("core edge %0d: core reset with the clock stopped, frame in flight", core_edge);
      wait_until_ps(core_time(last_accepted + 32 + stop_offset[round]) - 3000);
      frames_off();
      stop_core_clock();
      core_reset_assert();
      wait_until_ps(now_ps() + 8 * RING_PS);
      core_reset_release();
      start_core_clock();
      wait_edges(30);
      frames_on();
      wait_edges(32 * 4);
      configure(2, 1);
      wait_edges(32 * 4);
      read_registers();
    end

    // Resets in test mode clear a request in the core's synchronizer, so these writes never land.
    for (int edges = 2; edges <= 3; edges++) core_reset_near_take(random_below(64), edges);

    $display("core edge %0d: ring resets around the core's take of a carrier write", core_edge);
    target = random_below(64);
    configure(3, 0);
    ring_write(12'(target), 24'(random_word() | 1));
    ring_write(12'h040 + 12'(target), 24'h002400);
    write_settle();
    frames_on();
    wait_edges(32 * 2);
    for (int edges = 1; edges <= 5; edges++) ring_reset_near_take(target, edges, 0);
    for (int edges = 2; edges <= 3; edges++) ring_reset_near_take(target, edges, 1);
    read_registers();

    $display("core edge %0d: writes and reads with frames running", core_edge);
    for (int n = 0; n < 8; n++) begin
      ring_write(12'(random_below(256)), 24'(random_word()));
      wait_edges(random_below(40));
    end
    write_settle();
    set_control(11'h3C1);
    wait_edges(32 * 4);
    read_registers();
    control_after_ring_reset(11'h1A1);
    wait_edges(32 * 2);
  endtask

  // ---------------------------------------------------------------------------
  // end of run
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    frames_off();
    if (!vector_mode) begin
      ready_mode = 0;
      ring_quiet();
      wait_edges(400);
    end
    if (vector_mode) case_done();
    if (waiting_dac.size() > 0) fail("frames without DAC words at the end");
    if (records.size() > 0) fail("a ring frame never left the node");
    while (engine_edge < core_edge) engine_step(engine_edge + 1);
    check_reads();
    if (outcomes.size() == 1) $display("reference: TABLE_BITS %0d, at most %0d open outcomes", outcomes[0].table_bits, most_outcomes);
    else $display("reference: %0d outcomes still open", outcomes.size());
    $display("served reads: %0d with every bit decided, %0d with open status bits", reads_exact, reads_open);
    $display("nuller writes merged over a nulling update: %0d", writes_over_nulling);
    if (test == "transfer") begin
      string line = "";
      foreach (trial_write[i]) begin
        string mark = "-";
        if (outcomes.size() > 1) mark = "?";
        else if (outcomes[0].landed.exists(trial_write[i]) && outcomes[0].landed[trial_write[i]]) mark = "L";
        line = {line, mark};
      end
      $display("writes cut by a ring reset from %0d core cycles after the end nibble on (L landed, - lost): %s", trial_offset[0], line);
    end
    $display("accepted %0d strobes, ignored %0d, checked %0d DAC words, %0d beats, %0d dropped, %0d ring frames, %0d served reads",
             accepted_count, rejected_count, dac_count, beat_count, dropped_count, forwarded_frames, served_reads);
    close_measures(vector_mode && next_case != "" ? next_case : test);
    // The goals read the workload's rates, so that run must measure them.
    if (test == "workload" && (worst_sample < 0.0 || worst_beat < 0.0))
      fail("the workload run has no frames offered back to back to measure its rates on");
    $display("rate figures: the worse case's, over frames offered back to back");
    if (worst_sample >= 0.0) $display("FIGURE cycles_per_sample %0.3f", worst_sample);
    if (worst_beat >= 0.0) $display("FIGURE cycles_per_beat %0.3f", worst_beat);
    if (latency_max >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    episode_t first;
    build_tables();
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("next=%s", next_case));
    trace = $test$plusargs("trace");
    // Run the handshake test on a slow clk: at 7.5 ns no write can meet a pending one or a busy handshake.
    if (test == "handshake") period_ns = 100.0;
    // Run capture mode with clk at the ring's period, so that the bench's ring side keeps the node's clock.
    else if (test == "capture") period_ns = 40.0;
    else void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    place_clocks();
    void'($value$plusargs("ring_phase_ps=%d", ring_phase_ps));
    skew_ps = period_ps / 4 < 1000 ? period_ps / 4 : 1000;
    random_state = 32'(seed) * 32'd2654435761 ^ 32'h5EED1234;
    foreach (test[i]) random_state = random_state * 32'd31 + 32'(test[i]);
    if (random_state == 0) random_state = 1;
    for (int bits = 7; bits <= 9; bits++) begin
      Reference start;
      start = new(bits);
      outcomes.push_back(start);
    end
    first.assert_ps = -1;
    first.release_ps = NEVER;
    first.release_edge = NEVER;
    first.ready_low = NEVER;
    first.ready_high = NEVER;
    core_resets.push_back(first);
    ring_resets.push_back(first);

    case (test)
      "resets", "transfer", "ring", "config", "handshake", "strobes", "capture": vector_mode = 0;
      default: vector_mode = 1;
    endcase
    case (test)
      "handshake": watchdog_ns = 3000000;
      "transfer": watchdog_ns = 1500000;
      default: watchdog_ns = 1500000;
    endcase
    $display("test %s, seed %0d, clk %0.3f ns (high for %0.3f ns), ring_clk 40 ns rising %0.3f ns after clk, edges %0.3f ns apart",
             test, seed, real'(period_ps) / 1000.0, real'(clock_high_ps) / 1000.0, real'(ring_phase_ps) / 1000.0,
             real'(edge_distance(clock_high_ps, ring_phase_ps)) / 1000.0);
    if (vector_mode) begin
      load_case(test);
      watchdog_ns = 200000 + 2 * (stimulus_end + 1000) * period_ps / 1000;
    end
    test_mode = test == "capture";
    clocks_on = 1;
    start_up();
    case (test)
      "resets": run_resets();
      "transfer": run_transfer();
      "ring": run_ring();
      "config": run_config();
      "handshake": run_handshake();
      "strobes": run_strobes();
      "capture": run_capture();
      default: run_vectors();
    endcase
    if (vector_mode && next_case != "") next_vectors(next_case);
    finish_run();
  end

endmodule
