  // ECO REVISION RUNS
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_00FF;
  localparam logic [31:0] THRESHOLD_MASK  = 32'h0000_00FF;
  localparam logic [31:0] THRESHOLD_RUN   = 32'h0000_0001;   // the setting of the eco_threshold, eco_write and eco_resets phases
  localparam logic [31:0] THRESHOLD_BIT6  = 32'h0000_0040;
  localparam logic [31:0] THRESHOLD_BIT7  = 32'h0000_0080;

  // Second expectation of the same input beats, for frames that may decode with either value
  logic [32:0] other_words [WORDS];
  int          other_offset [$];
  bit          other_loaded = 1'b0;
  bit          other_taken [$];

  int          taken_cycle [WORDS];
  bit          watch_input = 1'b0;

  always @(core_sample) begin
    if (watch_input && in_valid && in_ready && in_index >= 0) taken_cycle[in_index] = cycle;
  end

  task automatic load_other(string name);
    string path;
    int position;
    path = {cases_path, "/", name, ".exp.memh"};
    require_file(path);
    for (int i = 0; i < WORDS; i++) other_words[i] = EMPTY;
    $readmemh(path, other_words);
    position = 0;
    while (position < WORDS && !other_words[position][32]) begin
      other_offset.push_back(position + 1);
      other_taken.push_back(1'b0);
      position += int'(other_words[position][31:0]) + 1;
    end
    if (other_offset.size() != burst_offset.size())
      fail_now($sformatf("%s has %0d bursts, %0d expected", path, other_offset.size(), burst_offset.size()));
    for (int burst = 0; burst < burst_offset.size(); burst++)
      if (int'(other_words[other_offset[burst] - 1][31:0]) != burst_length[burst])
        fail_now($sformatf("%s: burst %0d differs in length", path, burst));
    other_loaded = 1'b1;
  endtask

  function automatic logic [31:0] other_word(int burst, int beat);
    return other_words[other_offset[burst] + beat][31:0];
  endfunction

  function automatic bit differs_from_other(int burst);
    for (int beat = 0; beat < burst_length[burst]; beat++)
      if (other_word(burst, beat) != expected_word(burst, beat)) return 1'b1;
    return 1'b0;
  endfunction

  // Called by the scoreboard when a burst is not the expected one
  function automatic bit other_matches(int burst);
    if (!other_loaded || burst_length[burst] != burst_words.size()) return 1'b0;
    for (int beat = 0; beat < burst_words.size(); beat++)
      if (other_word(burst, beat) != burst_words[beat]) return 1'b0;
    other_taken[burst] = 1'b1;
    return 1'b1;
  endfunction

  function automatic void track_every_frame();
    for (int frame = 0; frame < frame_first.size(); frame++) begin
      latency_of_frame.push_back(-1);
      status_cycle_of_frame.push_back(-1);
    end
  endfunction

  // Register read-back, and the bank neighbours left alone by each other's writes
  task automatic threshold_register_checks();
    logic [31:0] pattern;
    reg_expect(ACCEPT_THRESHOLD, THRESHOLD_RESET, "reset value");
    reg_write(ACCEPT_THRESHOLD, 32'hFFFF_FF00);
    reg_expect(ACCEPT_THRESHOLD, 32'h0, "ACCEPT_THRESHOLD with only the bits above 7 set");
    reg_expect(CONTROL, 32'h3, "CONTROL after a write of ACCEPT_THRESHOLD");
    reg_expect(LIST_RULE, LIST_RULE_RESET, "LIST_RULE after a write of ACCEPT_THRESHOLD");
    reg_write(LIST_RULE, LIST_RULE_FLIP);
    reg_write(CONTROL, 32'h0000_0101);
    reg_expect(ACCEPT_THRESHOLD, 32'h0, "ACCEPT_THRESHOLD after writes of LIST_RULE and CONTROL");
    for (int i = 0; i < 16; i++) begin
      pattern = $urandom();
      reg_write(ACCEPT_THRESHOLD, pattern);
      reg_expect(ACCEPT_THRESHOLD, pattern & THRESHOLD_MASK, "ACCEPT_THRESHOLD pattern");
    end
    reg_write(ACCEPT_THRESHOLD, 32'hFFFF_FFFF);
    reg_expect(ACCEPT_THRESHOLD, THRESHOLD_MASK, "ACCEPT_THRESHOLD fields");
    reg_expect(LIST_RULE, LIST_RULE_FLIP & LIST_RULE_MASK, "LIST_RULE after writes of ACCEPT_THRESHOLD");
    reg_write(LIST_RULE, LIST_RULE_RESET);
    reg_write(CONTROL, 32'h3);
  endtask

  // Stream at one threshold, written and read back before the first beat
  task automatic run_threshold_stream(string vectors, logic [31:0] threshold);
    threshold_register_checks();
    reg_write(ACCEPT_THRESHOLD, threshold);
    reg_expect(ACCEPT_THRESHOLD, threshold, "ACCEPT_THRESHOLD before traffic");
    load_vectors(vectors);
    allow_cycles(10 * input_count + 30000);
    out_mode = 0;
    drive_range(0, input_count - 1, 1'b0);
    drain(20000);
    check_all_received();
    check_counters("end of phase");
    reg_expect(ACCEPT_THRESHOLD, threshold, "ACCEPT_THRESHOLD after traffic");
  endtask

  // WRITE IN MID-TRAFFIC
  // A write from 255 to THRESHOLD_RUN while the spread frames stream. A frame whose status
  // beat left before reg_req rose must show 255, one queued after reg_ack rose the new value.
  task automatic run_eco_write();
    int raised_frame;
    int calibration_frame;
    int request_cycle;
    int ack_cycle;
    int frame;
    int burst;
    int queue_cycle;
    int old_frames;
    int new_frames;
    int open_frames;
    int calibration_latency;
    int raised_queue;

    load_vectors("eco_write");
    load_other("eco_write_before");
    allow_cycles(200000);
    track_every_frame();
    calibration_frame = frame_first.size() - 2;
    raised_frame = frame_first.size() - 1;
    out_mode = 0;
    watch_input = 1'b1;

    reg_expect(ACCEPT_THRESHOLD, THRESHOLD_RESET, "reset value");
    start_traffic(frame_first[0], frame_last[calibration_frame - 1], 1'b0);
    while (seen_frames_in < 11) clk_step();
    request_cycle = cycle;
    reg_write(ACCEPT_THRESHOLD, THRESHOLD_RUN);
    ack_cycle = cycle;
    note($sformatf("ACCEPT_THRESHOLD written between cycles %0d and %0d", request_cycle, ack_cycle));
    wait (traffic_done);
    drain(20000);
    reg_expect(ACCEPT_THRESHOLD, THRESHOLD_RUN, "ACCEPT_THRESHOLD after the write in traffic");

    old_frames = 0;
    new_frames = 0;
    open_frames = 0;
    for (frame = 0; frame < calibration_frame; frame++) begin
      burst = frame_burst[frame];
      if (!differs_from_other(burst)) continue;
      queue_cycle = taken_cycle[frame_last[frame]];
      if (status_cycle_of_frame[frame] >= 0 && status_cycle_of_frame[frame] < request_cycle) begin
        old_frames++;
        if (!other_taken[burst]) fail($sformatf("%s ended before the write but did not decode at 255", frame_name(burst)));
      end else if (queue_cycle > ack_cycle) begin
        new_frames++;
        if (other_taken[burst]) fail($sformatf("%s was queued after the write but decoded at 255", frame_name(burst)));
      end else begin
        open_frames++;
      end
    end
    note($sformatf("frames that the write changes: %0d before it, %0d after it, %0d in flight", old_frames, new_frames, open_frames));
    if (old_frames == 0 || new_frames == 0) fail("the write in traffic did not fall between frames that it changes");

    // Raised between two passing candidates of one frame: the frame alone at 0x40 gives the
    // cycle of its first pass, then with THRESHOLD_RUN a write of 0x80 follows that verdict.
    // Both values act as 255 and hold the comparison's two top bits alone.
    reg_write(ACCEPT_THRESHOLD, THRESHOLD_BIT6);
    send_frame(calibration_frame);
    idle_until_empty();
    calibration_latency = latency_of_frame[calibration_frame];
    if (calibration_latency < 0) fail_now("calibration frame not measured");

    reg_write(ACCEPT_THRESHOLD, THRESHOLD_RUN);
    send_frame(raised_frame);
    if (pending_burst.size() != 1) fail_now("raised frame not pending alone");
    raised_queue = pending_cycle[0];
    while (cycle < raised_queue + 2 + calibration_latency + 2) clk_step();
    request_cycle = cycle;
    reg_write(ACCEPT_THRESHOLD, THRESHOLD_BIT7);
    ack_cycle = cycle;
    idle_until_empty();
    note($sformatf("first pass %0d cycles after the first read, threshold raised between %0d and %0d, accepted after %0d",
                   calibration_latency, request_cycle - raised_queue - 2, ack_cycle - raised_queue - 2,
                   latency_of_frame[raised_frame]));
    if (latency_of_frame[raised_frame] < 0 || ack_cycle + 4 > raised_queue + 2 + latency_of_frame[raised_frame])
      fail("the raising write did not end ahead of the second passing candidate");

    watch_input = 1'b0;
    check_all_received();
    check_counters("end of run");
  endtask

  // RESETS IN MID-TRAFFIC
  // Register-port resets at swept phases of a threshold access leave THRESHOLD_RUN in force
  // while frames decode. A core reset during the second copy's input restores 255, at which
  // the second copy is expected.
  task automatic run_eco_resets();
    int copy_frames;
    logic [31:0] value;
    bit done;
    real offset;
    int received_first;
    int received_before;
    int port_resets_before;

    received_before = bursts_received;
    port_resets_before = reg_resets;
    load_vectors("eco_resets");
    allow_cycles(400000);
    copy_frames = frame_first.size() / 2;
    out_mode = 0;
    reg_write(ACCEPT_THRESHOLD, THRESHOLD_RUN);
    start_traffic(frame_first[0], frame_last[copy_frames - 1], 1'b0);
    wait_bursts(1);

    for (int point = 0; point < 20; point++) begin
      offset = (point % 10) * reg_period / 5.0;
      while (pending_burst.size() == 0 && !traffic_done) clk_step();
      fork
        reg_transfer(point % 3 == 2, ACCEPT_THRESHOLD, THRESHOLD_RUN, value, done);
        begin
          wait (reg_req);
          #(offset);
          reg_reset_pulse(point < 10 ? 0.6 * reg_period : 4.3 * reg_period);
        end
      join
      if (done && point % 3 != 2 && value != THRESHOLD_RUN)
        fail($sformatf("read of ACCEPT_THRESHOLD before a port reset %0.1f ns after reg_req returned %08x", offset, value));
      reg_expect(ACCEPT_THRESHOLD, THRESHOLD_RUN, $sformatf("first access after a port reset %0.1f ns into an access", offset));
    end
    if (traffic_done && pending_burst.size() == 0) fail("port resets outlasted the first copy's traffic");

    wait (traffic_done);
    while (pending_burst.size() > 2) clk_step();
    start_traffic(frame_first[copy_frames], input_count - 1, 1'b0);
    while (!(rx_open && rx_frame == copy_frames + 1 && rx_count > 10 && rx_count < rx_need - 5)) clk_step();
    note("core reset in the second copy's input");
    received_first = bursts_received;
    traffic_hold = 1'b1;
    core_reset_pulse(6.0 * clk_period);
    reg_expect(ACCEPT_THRESHOLD, THRESHOLD_RESET, "first access after core reset");
    reg_expect(CONTROL, 32'h3, "after core reset");
    reg_expect(LIST_RULE, LIST_RULE_RESET, "after core reset");
    traffic_hold = 1'b0;
    wait (traffic_done);
    drain(20000);
    check_all_received();
    check_counters("end of run");
    note($sformatf("%0d bursts before the core reset, %0d after it, %0d cut, %0d port resets",
                   received_first - received_before, bursts_received - received_first, bursts_cut,
                   reg_resets - port_resets_before));
  endtask

  // PHASES
  // The ECO's cases run one after another in a single run. Between them both resets are
  // asserted with the streams idle, and the scoreboard starts again from empty.
  task automatic restart_phase(string phase);
    if (pending_burst.size() > 0 || burst_open || stream_busy)
      fail_now($sformatf("phase %s: the previous phase left traffic outstanding", phase));
    fork
      core_reset_pulse(6.0 * clk_period);
      reg_reset_pulse(3.0 * reg_period);
    join
    repeat (4) clk_step();

    frame_first.delete();
    frame_last.delete();
    frame_burst.delete();
    burst_offset.delete();
    burst_length.delete();
    burst_frame.delete();
    latency_of_frame.delete();
    status_cycle_of_frame.delete();
    other_offset.delete();
    other_taken.delete();
    other_loaded = 1'b0;
    watch_input = 1'b0;
    traffic_hold = 1'b0;
    for (int i = 0; i < WORDS; i++) taken_cycle[i] = 0;
    note({"phase ", phase});
  endtask

  task automatic run_eco();
    note("phase eco_threshold");
    run_threshold_stream("eco_threshold", THRESHOLD_RUN);
    restart_phase("eco_zero");
    run_threshold_stream("eco_zero", 32'h0);
    restart_phase("eco_write");
    run_eco_write();
    restart_phase("eco_resets");
    run_eco_resets();
  endtask
