// MLSE top testbench runs

  // Sustained workload
  task automatic run_workload();
    real figure;
    phase("load the typical set");
    load_set(SET_TYPICAL);
    commit();
    wait_loaded();
    phase("80 windows at one per 64 cycles in 32-beat bursts");
    push_paced(80, 0, 1);
    fork
      resolve_swap(0);
      measure_throughput(0, 16, 32, figure);
    join
    $display("FIGURE decided_per_cycle %0.3f", figure);
    if (figure < 7.0)
      fail($sformatf("decided_per_cycle %0.3f is below 7.0", figure));
    drain();
    check_counters();
    check_active(SET_TYPICAL);
  endtask

  // Bursts at the full beat rate
  task automatic run_bursts();
    phase("load the strong-chirp set");
    load_set(SET_CHIRP);
    commit();
    wait_loaded();
    phase("32 windows back to back into the empty ring");
    for (int i = 0; i < 32; i++)
      push_window((i * 5 + 1) % WINDOWS);
    resolve_swap(0);
    drain();
    check_counters();
    phase("80 windows back to back, more than the ring holds");
    overflow_allowed = 1'b1;
    for (int i = 0; i < 80; i++)
      push_window((i * 7 + 3) % WINDOWS);
    drain(1'b1);
    overflow_allowed = 1'b0;
    phase($sformatf("%0d windows discarded by overflow", overflow_discards));
    if (overflow_discards == 0)
      fail("a burst of 80 back-to-back windows discarded none");
    check_counters();
    phase("clear DISCARDED, DROPPED and DISCARD_COUNT");
    reg_write_raw(ADDR_STATUS, (32'd1 << DISCARDED) | (32'd1 << DROPPED));
    model_discarded = 1'b0;
    model_dropped = 1'b0;
    dropped_unknown = 1'b0;
    reg_write_raw(ADDR_DISCARD_COUNT, 32'h0);
    model_discard_count = 0;
    check_counters();
    phase("eight windows at one per 64 cycles after the overflow");
    push_paced(8, 40, 3);
    drain();
    check_counters();
  endtask

  // Swap between two windows of one engine, then commit again at once. The
  // engines below it and the engine itself take windows on the old bank, and
  // the engines above it take theirs on the new one. The engine's second window
  // queues behind the next windows of the engines below it, so the engine takes
  // it while its first window, the last one on the old bank, still runs, and the
  // second load must wait until 8 cycles after that window's last beat.
  task automatic handover_swap(input int engine, input int set, input int content);
    int unsigned first_new;
    int unsigned commit_at;
    fork
      load_set(set);
      drain();
    join
    phase($sformatf("engine %0d hands window content %0d over to set %0d", engine, content, set));

    // Queue the windows in the order that the engines take them
    first_new = next_q + engine + 1;
    for (int e = 0; e < engine; e++)
      push_window((content + 1 + e) % WINDOWS);
    push_idle(HANDOVER_LEAD);
    push_window(content);
    push_idle(HANDOVER_GAP);
    for (int e = engine + 1; e < 8; e++)
      push_window((content + 9 + e) % WINDOWS);
    for (int e = 0; e < engine; e++)
      push_window((content + 17 + e) % WINDOWS);
    push_window((content + 25) % WINDOWS);

    // Commit so that the load completes between the engine's window and the next one
    commit_at = cycle + BEATS * engine + HANDOVER_LEAD - HANDOVER_COMMIT;
    while (cycle < commit_at)
      @(negedge clk);
    commit();
    wait_loaded();
    resolve_swap(first_new);

    // The second swap loads the same set, so no window's set depends on where it
    // takes effect, and its SWAP_WINDOW is left unchecked.
    commit();
    wait_loaded();
    swap_waiting = 0;
  endtask

  // Parameter swaps under traffic and without it
  task automatic run_swaps();
    // The model shows that the last decisions of each handover window, under the
    // set before the swap, change when its last samples meet the new set.
    int handover_sets [] = '{SET_RANDOM, SET_CHIRP, SET_TIES, SET_TYPICAL, SET_RANDOM, SET_TIES, SET_RANDOM, SET_CHIRP};
    int handover_contents [] = '{50, 55, 43, 51, 42, 55, 51, 55};
    logic [31:0] status;
    int unsigned first;
    phase("traffic at one per 64 cycles; swap to the typical set");
    push_paced(100, 0, 1);
    swap_to_set(SET_TYPICAL);
    phase("swap to the strong-chirp set right behind it, with refused writes");
    load_set(SET_CHIRP);
    commit();
    reg_write_raw(ADDR_SHADOW + 12'd3, ~param_words[SET_CHIRP * 18 + 3]);
    reg_write_raw(ADDR_COMMIT, 32'h0);
    reg_write_raw(ADDR_SHADOW + 12'd17, 32'h0123_0321);
    reg_read(ADDR_STATUS, status);
    if (!status[PENDING])
      fail("STATUS.PENDING cleared before the refused writes could be confirmed");
    refusal_model += 3;
    refused_model = 1'b1;
    if (status !== status_model())
      fail($sformatf("STATUS %h after refused writes, expected %h", status, status_model()));
    expect_read(ADDR_REFUSAL_COUNT, 3, "REFUSAL_COUNT after three refused writes");
    check_shadow();
    wait_loaded();
    resolve_swap();
    phase("commit the unchanged shadow again");
    commit();
    wait_loaded();
    resolve_swap();
    phase("swap to the random set");
    swap_to_set(SET_RANDOM);
    check_active(SET_RANDOM);
    phase("swap to the ties set");
    swap_to_set(SET_TIES);
    drain();
    check_counters();
    phase("swap at each engine's handover, with a second COMMIT right behind it");
    foreach (handover_sets[e])
      handover_swap(e, handover_sets[e], handover_contents[e]);
    drain();
    check_counters();
    phase("clear REFUSED and REFUSAL_COUNT");
    reg_write_raw(ADDR_STATUS, 32'd1 << REFUSED);
    refused_model = 1'b0;
    expect_read(ADDR_STATUS, status_model(), "STATUS after clearing REFUSED");
    reg_write_raw(ADDR_REFUSAL_COUNT, 32'hFFFF_FFFF);
    refusal_model = 0;
    check_counters();
    phase("swap to the extremes set with no traffic");
    load_set(SET_EXTREME);
    commit();
    wait_loaded();
    check_counters();
    check_active(SET_EXTREME);
    first = next_q;
    push_paced(8, 20, 5);
    resolve_swap(first);
    drain();
    check_counters();
  endtask

  // Tie-heavy and extreme sets
  task automatic run_ties();
    int ties [] = '{46, 58, 59, 44, 45, 47, 48, 49, 50, 51, 60};
    int extremes [] = '{34, 35, 36, 37, 38, 39, 40, 41, 60, 61, 62, 63, 30, 31, 50, 51};
    int unsigned first;
    phase("load the ties set");
    load_set(SET_TIES);
    commit();
    wait_loaded();
    // Eleven contents over eight engines taken in turn give every engine every content.
    phase("88 windows at one per 64 cycles on the ties set");
    first = next_q;
    for (int i = 0; i < 88; i++) begin
      push_window(ties[i % ties.size()]);
      push_idle(64 - BEATS);
    end
    resolve_swap(first);
    drain();
    check_counters();
    phase("load the extremes set");
    load_set(SET_EXTREME);
    commit();
    wait_loaded();
    phase("16 windows back to back on the extremes set");
    first = next_q;
    foreach (extremes[i])
      push_window(extremes[i]);
    resolve_swap(first);
    drain();
    check_counters();
  endtask

  // Malformed input
  task automatic run_malformed();
    int unsigned first;
    idle_noise = 1'b1;
    phase("load the typical set; in_start and in_data toggle while in_valid is low");
    load_set(SET_TYPICAL);
    commit();
    wait_loaded();
    first = next_q;
    phase("window restarted after 10 beats");
    push_window(3, 10);
    push_window(4);
    push_idle(20);
    phase("window restarted after 31 beats");
    push_window(5, 31);
    push_window(6);
    phase("window of 37 beats");
    push_window(7, 37);
    push_idle(9);
    phase("beats with no window open");
    repeat (5)
      push_beat(1'b1, 1'b0, -1, 0);
    push_idle(11);
    phase("window with two idle cycles after every beat");
    push_window(8, BEATS, 2);
    phase("one-beat windows on consecutive cycles");
    push_beat(1'b1, 1'b1, 9, 0);
    push_beat(1'b1, 1'b1, 10, 0);
    push_window(11);
    push_idle(3);
    push_window(12, BEATS, 1);
    resolve_swap(first + 1);
    drain();
    phase($sformatf("%0d short windows discarded", short_discards));
    check_counters();
    phase("60 windows back to back, more than the ring holds");
    overflow_allowed = 1'b1;
    for (int i = 0; i < 60; i++)
      push_window((i * 11 + 5) % WINDOWS);
    push_window(13, 20);
    push_window(14, 34);
    drain(1'b1);
    overflow_allowed = 1'b0;
    phase($sformatf("%0d windows discarded by overflow", overflow_discards));
    if (overflow_discards == 0)
      fail("a burst of 60 back-to-back windows discarded none");
    check_counters();
  endtask

  // Register map and access rules
  task automatic run_registers();
    logic [11:0] unmapped [] = '{12'h012, 12'h01F, 12'h032, 12'h03F, 12'h046, 12'h04F, 12'h050, 12'h07F,
                                 12'h080, 12'h0C0, 12'h100, 12'h141, 12'h200, 12'h240, 12'h400, 12'h443,
                                 12'h800, 12'h841, 12'hC45, 12'hFFF};
    logic [31:0] status;
    int unsigned first;
    phase("reset values of every register");
    for (int r = 0; r < 18; r++) begin
      expect_read(ADDR_SHADOW + 12'(r), 0, "shadow register after reset");
      expect_read(ADDR_ACTIVE + 12'(r), 0, "active register after reset");
    end
    expect_read(ADDR_COMMIT, 0, "COMMIT");
    check_counters();

    phase("shadow registers keep their two 10-bit fields");
    for (int r = 0; r < 18; r++)
      write_shadow(r, $urandom);
    write_shadow(0, 32'hFFFF_FFFF);
    write_shadow(17, 32'h0200_0200);
    check_shadow();

    phase("writes to read-only registers have no effect");
    for (int r = 0; r < 18; r++)
      reg_write_raw(ADDR_ACTIVE + 12'(r), $urandom);
    reg_write_raw(ADDR_SWAP_WINDOW, $urandom);
    reg_write_raw(ADDR_WINDOW_COUNT, $urandom);
    check_active(SET_ZERO);
    check_counters();
    check_shadow();

    phase("sticky bits from short windows and stray beats");
    load_set(SET_TYPICAL);
    push_window(0, 5);
    push_window(1, 7);
    push_window(2);
    push_beat(1'b1, 1'b0, -1, 0);
    push_beat(1'b1, 1'b0, -1, 0);
    push_window(3);
    push_window(4);
    push_window(5);
    push_window(6);
    wait_input_sent();

    phase("swap while windows hold bank 0, then a refused second swap");
    commit();
    wait_loaded();
    commit();
    reg_write_raw(ADDR_SHADOW, 32'h0155_02AA);
    reg_write_raw(ADDR_COMMIT, 32'h0);
    reg_read(ADDR_STATUS, status);
    if (!status[PENDING])
      fail("STATUS.PENDING cleared before the refused writes could be confirmed");
    refusal_model += 2;
    refused_model = 1'b1;
    if (status !== status_model())
      fail($sformatf("STATUS %h with a swap pending, expected %h", status, status_model()));
    expect_read(ADDR_REFUSAL_COUNT, 2, "REFUSAL_COUNT");
    check_shadow();
    wait_loaded();
    first = next_q;
    push_window(7);
    push_window(8);
    resolve_swap(first);
    drain();
    check_counters();
    check_active(SET_TYPICAL);

    phase("unmapped addresses read zero and ignore writes");
    foreach (unmapped[i]) begin
      reg_write_raw(unmapped[i], 32'hFFFF_FFFF);
      expect_read(unmapped[i], 0, "unmapped address");
    end
    expect_read(ADDR_COMMIT, 0, "COMMIT");
    check_counters();
    check_shadow();
    check_active(SET_TYPICAL);

    phase("STATUS bits 1 to 3 clear on writing 1");
    reg_write_raw(ADDR_STATUS, 32'h0);
    check_counters();
    reg_write_raw(ADDR_STATUS, (32'd1 << PENDING) | (32'd1 << SWAP_VALID) | 32'hFFFF_FFE0);
    check_counters();
    reg_write_raw(ADDR_STATUS, 32'd1 << REFUSED);
    refused_model = 1'b0;
    check_counters();
    reg_write_raw(ADDR_STATUS, 32'd1 << DROPPED);
    model_dropped = 1'b0;
    check_counters();
    reg_write_raw(ADDR_STATUS, 32'd1 << DISCARDED);
    model_discarded = 1'b0;
    check_counters();

    phase("any write clears the counters");
    reg_write_raw(ADDR_DISCARD_COUNT, 32'h0);
    model_discard_count = 0;
    check_counters();
    reg_write_raw(ADDR_REFUSAL_COUNT, 32'h0000_0001);
    refusal_model = 0;
    check_counters();

    phase("shadow writes after the swap are taken");
    for (int r = 0; r < 18; r += 5)
      write_shadow(r, ~param_words[SET_CHIRP * 18 + r]);
    check_shadow();
    check_active(SET_TYPICAL);
    check_counters();
  endtask

  // Core reset alone
  task automatic run_core_reset();
    logic [31:0] data;
    realtime released_at;
    phase("load the typical set and start traffic");
    load_set(SET_TYPICAL);
    commit();
    wait_loaded();
    push_paced(40, 0, 1);
    resolve_swap(0);
    while (decided_windows < 6)
      @(negedge clk);

    phase("rst_n low for 16 cycles in mid-traffic, with a window start during it");
    drive_valid.delete();
    drive_start.delete();
    drive_content.delete();
    drive_beat.delete();
    push_idle(5);
    push_window(9, 8);
    pulse_core_reset(16);
    fork
      begin
        wait_reg_cycle_after($realtime);
        expect_read(ADDR_SHADOW + 12'd1, 0, "shadow register in the first access after core reset");
        expect_read(ADDR_STATUS, 0, "STATUS after core reset");
        expect_read(ADDR_ACTIVE + 12'h11, 0, "ACTIVE_TAP1 after core reset");
        expect_read(ADDR_DISCARD_COUNT, 0, "DISCARD_COUNT after core reset");
      end
      begin
        wait_core_ready();
        phase("window in the first cycle that takes one, on the zero set");
        push_paced(6, 10, 7);
      end
    join
    drain();
    check_counters();

    phase("register read held through a long core reset");
    load_set(SET_CHIRP);
    @(negedge clk);
    fork
      begin
        rst_n = 1'b0;
        #(300 * period_ns);
        released_at = $realtime;
        rst_n = 1'b1;
      end
      begin
        #(20 * period_ns);
        reg_read(ADDR_SHADOW + 12'd5, data);
        if (last_ack_time < released_at || rst_n !== 1'b1)
          fail("a request was acknowledged while the core was in reset");
        if (data !== 0)
          fail($sformatf("read held through core reset gave %h, expected the reset value 0", data));
      end
    join
    check_shadow();
    check_counters();

    phase("core reset right after a COMMIT");
    load_set(SET_TIES);
    commit();
    pulse_core_reset(16);
    wait_reg_cycle_after($realtime);
    check_counters();
    check_active(SET_ZERO);
    wait_core_ready();
    push_paced(3, 30, 1);
    drain();

    phase("normal operation after the resets");
    load_set(SET_CHIRP);
    commit();
    wait_loaded();
    push_paced(6, 40, 3);
    resolve_swap(3);
    drain();
    check_counters();
  endtask

  // Register reset alone, swept over an access
  task automatic run_reg_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] value;
    bit acked;
    int index;
    real figure;
    phase("a short window, then traffic at one per 64 cycles on the zero set");
    push_window(60, 12);
    push_paced(64, 0, 1);
    while (next_q < 4)
      @(negedge clk);
    phase("swap to the random set, then a second swap with a refused write");
    load_set(SET_RANDOM);
    commit();
    wait_loaded();
    resolve_swap();
    commit();
    reg_write_raw(ADDR_SHADOW + 12'd9, 32'h0);
    reg_read(ADDR_STATUS, status);
    if (!status[PENDING])
      fail("STATUS.PENDING cleared before the refused write could be confirmed");
    refusal_model += 1;
    refused_model = 1'b1;
    wait_loaded();
    resolve_swap();
    phase("shadow loaded with the strong-chirp set, not committed");
    load_set(SET_CHIRP);

    fork
      begin
        measure_throughput(1, 16, 32, figure);
        phase($sformatf("decided_per_cycle %0.3f while reg_rst_n was pulsed", figure));
        if (figure < 7.0)
          fail($sformatf("decided_per_cycle %0.3f during register resets, below 7.0", figure));
      end
      for (int j = 0; j < 13; j++) begin
        index = (j * 7) % 18;
        value = $urandom;
        if (j % 2 == 0) begin
          reg_access(1'b1, ADDR_SHADOW + 12'(index), value, data, acked, 1, j);
        end else begin
          reg_access(1'b0, ADDR_STATUS, value, data, acked, 1, j);
          if (acked && data !== status_model())
            fail($sformatf("STATUS %h, expected %h", data, status_model()));
        end
        wait (reg_rst_n === 1'b1);
        wait_reg_cycle_after($realtime);
        reg_read(ADDR_SHADOW + 12'(index), data);
        if (j % 2 == 0) begin
          if (acked && data !== (value & FIELD_MASK))
            fail($sformatf("write acknowledged before reg_rst_n was lost (shadow %0d %h)", index, data));
          else if (data !== shadow_model[index] && data !== (value & FIELD_MASK))
            fail($sformatf("shadow %0d is %h after an interrupted write of %h, old value %h", index, data,
                           value & FIELD_MASK, shadow_model[index]));
          shadow_model[index] = data;
        end else if (data !== shadow_model[index]) begin
          fail($sformatf("shadow %0d is %h after reg_rst_n, expected %h", index, data, shadow_model[index]));
        end
      end
    join

    phase("parameter sets and counters survive");
    for (int r = 0; r < 18; r++)
      if (shadow_model[r] !== (param_words[SET_CHIRP * 18 + r] & FIELD_MASK))
        write_shadow(r, param_words[SET_CHIRP * 18 + r]);
    shadow_set = SET_CHIRP;
    check_shadow();
    check_active(SET_RANDOM);
    check_counters();
    phase("swap to the strong-chirp set");
    commit();
    wait_loaded();
    push_paced(4, 7, 1);
    resolve_swap();
    drain();
    check_counters();
  endtask

  // Both resets, together and alone, from several states
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] value;
    bit acked;
    realtime later;
    phase("load the typical set and start traffic");
    load_set(SET_TYPICAL);
    commit();
    wait_loaded();
    push_paced(20, 0, 3);
    resolve_swap(0);
    while (decided_windows < 3)
      @(negedge clk);

    phase("both resets together with a swap pending in mid-traffic");
    commit();
    drive_valid.delete();
    drive_start.delete();
    drive_content.delete();
    drive_beat.delete();
    reset_both();
    fork
      begin
        wait_reg_cycle_after($realtime);
        expect_read(ADDR_STATUS, 0, "STATUS in the first access after both resets");
        expect_read(ADDR_SHADOW, 0, "shadow after both resets");
      end
      begin
        wait_core_ready();
        push_paced(3, 5, 1);
      end
    join
    drain();
    check_counters();

    phase("both resets together during a back-to-back burst");
    for (int i = 0; i < 40; i++)
      push_window((i * 3) % WINDOWS);
    repeat (900)
      @(negedge clk);
    drive_valid.delete();
    drive_start.delete();
    drive_content.delete();
    drive_beat.delete();
    reset_both();
    wait_core_ready();
    push_paced(2, 7, 1);
    drain();
    check_counters();

    phase("rst_n alone in each cycle of a register write");
    for (int j = 0; j < 14; j++) begin
      value = $urandom;
      reg_access(1'b1, ADDR_SHADOW + 12'd5, value, data, acked, 2, j);
      if (!acked)
        fail($sformatf("write not acknowledged with rst_n pulsed at cycle %0d of it", j));
      wait (rst_n === 1'b1);
      later = $realtime;
      wait_reg_cycle_after(later);
      reg_read(ADDR_SHADOW + 12'd5, data);
      if (data !== 0 && data !== (value & FIELD_MASK))
        fail($sformatf("shadow 5 is %h after a write of %h met a core reset", data, value & FIELD_MASK));
    end
    write_shadow(5, 0);
    shadow_set = SET_ZERO;

    phase("rst_n alone in each cycle of a COMMIT");
    for (int j = 0; j < 14; j++) begin
      reg_access(1'b1, ADDR_COMMIT, $urandom, data, acked, 2, j);
      if (!acked)
        fail($sformatf("COMMIT not acknowledged with rst_n pulsed at cycle %0d of it", j));
      wait (rst_n === 1'b1);
      commit_cycle = cycle;
      wait_loaded();
    end

    phase("both resets in each cycle of a register write");
    for (int j = 0; j < 14; j++) begin
      value = $urandom;
      reg_access(1'b1, ADDR_SHADOW + 12'd6, value, data, acked, 3, j);
      wait (rst_n === 1'b1 && reg_rst_n === 1'b1);
      later = $realtime;
      wait_reg_cycle_after(later);
      reg_read(ADDR_SHADOW + 12'd6, data);
      if (data !== 0 && data !== (value & FIELD_MASK))
        fail($sformatf("shadow 6 is %h after a write of %h met both resets", data, value & FIELD_MASK));
    end
    write_shadow(6, 0);
    shadow_set = SET_ZERO;

    phase("reg_rst_n alone while idle");
    @(negedge reg_clk);
    pulse_reg_reset();
    expect_read(ADDR_WINDOW_COUNT, next_q, "WINDOW_COUNT in the first access after reg_rst_n");
    check_counters();

    phase("windows after the resets use the zero set");
    push_paced(3, 50, 1);
    drain();
    swap_floor = 0;
    phase("swap to the strong-chirp set");
    load_set(SET_CHIRP);
    commit();
    wait_loaded();
    push_paced(4, 20, 9);
    resolve_swap();
    drain();
    check_counters();
  endtask

  // Restarts that bring every complete window back to bank 0
  task automatic run_restarts();
    int unsigned first;
    phase("load the typical set");
    load_set(SET_TYPICAL);
    commit();
    wait_loaded();
    phase("32-beat windows on bank 0 with one-beat windows on banks 1 to 3 between them");
    first = next_q;
    push_window(0);
    for (int r = 1; r < 8; r++) begin
      for (int b = 0; b < 3; b++)
        push_beat(1'b1, 1'b1, (r * 3 + b) % WINDOWS, 0);
      push_window((r * 9) % WINDOWS);
    end
    resolve_swap(first);
    drain();
    phase($sformatf("%0d one-beat windows discarded", short_discards));
    check_counters();
    phase("the same pattern again once the ring is empty");
    for (int r = 0; r < 8; r++) begin
      for (int b = 0; b < 3; b++)
        push_beat(1'b1, 1'b1, (r * 5 + b) % WINDOWS, 0);
      push_window((r * 9 + 30) % WINDOWS);
    end
    drain();
    check_counters();
  endtask

  // Random traffic, malformed input and swaps
  task automatic run_random();
    int sets [] = '{SET_TYPICAL, SET_CHIRP, SET_TIES, SET_EXTREME, SET_RANDOM};
    int kind;
    int beats;
    int gap;
    bit any_dropped = 1'b0;
    bit after_short = 1'b0;
    idle_noise = 1'b1;
    phase("load a random set");
    load_set(sets[$urandom_range(sets.size() - 1)]);
    commit();
    wait_loaded();
    phase("70 windows with random gaps and malformed input");
    for (int i = 0; i < 70; i++) begin
      kind = $urandom_range(99);
      if (after_short && kind >= 11 && kind < 15)
        kind = 50;
      after_short = kind < 6;
      if (kind < 6) begin
        beats = $urandom_range(31, 1);
        push_window($urandom_range(WINDOWS - 1), beats, $urandom_range(1));
      end else if (kind < 11) begin
        push_window($urandom_range(WINDOWS - 1), $urandom_range(40, 33));
        any_dropped = 1'b1;
      end else if (kind < 15) begin
        repeat ($urandom_range(4, 1))
          push_beat(1'b1, 1'b0, -1, 0);
        any_dropped = 1'b1;
      end else begin
        gap = kind < 35 ? $urandom_range(1) : 0;
        push_window($urandom_range(WINDOWS - 1), BEATS, gap);
      end
      push_idle($urandom_range(60, 20));
    end
    resolve_swap();
    repeat (2) begin
      repeat ($urandom_range(600, 100))
        @(negedge clk);
      phase("swap at a random time");
      swap_to_set(sets[$urandom_range(sets.size() - 1)]);
    end
    drain();
    check_counters(any_dropped);
  endtask

  // Commit the same set with one window sent offset cycles after the request
  task automatic commit_before_window(input int offset, output bit first_new);
    int unsigned first_q;
    wait_input_sent();
    repeat (SWAP_SETTLE)
      @(negedge clk);
    first_q = next_q;
    @(posedge reg_clk);
    push_idle(offset);
    push_window(20);
    push_idle(SWAP_SECOND_GAP);
    push_window(21);
    commit();
    wait_loaded();
    resolve_swap();
    first_new = swap_at.size() != 0 && swap_at[$] == first_q;
    phase($sformatf("window sent %0d cycles after COMMIT %s the new bank", offset,
                    first_new ? "took" : "missed"));
  endtask

  // Swaps committed at random points of bursty traffic
  task automatic run_swap_timing();
    int sets [] = '{SET_RANDOM, SET_CHIRP, SET_TYPICAL, SET_TIES};
    phase("bursts of back-to-back and paced windows");
    for (int group = 0; group < 7; group++) begin
      for (int i = 0; i < 10; i++)
        push_window((group * 13 + i * 5) % WINDOWS);
      push_idle(320);
      push_paced(8, group * 7, 11);
    end
    foreach (sets[i]) begin
      load_set(sets[i]);
      repeat ($urandom_range(150))
        @(negedge clk);
      phase($sformatf("commit set %0d", sets[i]));
      commit();
      wait_loaded();
      resolve_swap();
    end
    drain();
    check_counters();

    // Bisect for the first window offset that takes the new bank. Its dispatch
    // falls in the cycle that the load completes, which must still record it.
    phase("bisect the window offset against the end of a load");
    begin
      int low = 0;
      int high = SWAP_OFFSET_LIMIT;
      bit first_new;
      commit_before_window(low, first_new);
      if (first_new)
        fail("a window sent with the COMMIT took the new bank");
      commit_before_window(high, first_new);
      if (!first_new)
        fail($sformatf("a window sent %0d cycles after COMMIT missed the new bank", high));
      while (high - low > 1) begin
        int middle = (low + high) / 2;
        commit_before_window(middle, first_new);
        if (first_new)
          high = middle;
        else
          low = middle;
      end
      // Repeat around the boundary, because the request crosses into the core clock.
      for (int offset = high - 2; offset <= high + 2; offset++)
        commit_before_window(offset, first_new);
    end
    drain();
    check_counters();
  endtask

  // Release 1.4: engine enables and STATUS.OVERFLOW

  // Each engine left out in turn at the rate of a quarter lane
  task automatic run_one_disabled();
    real figure;
    real lowest = 1000.0;
    int unsigned first;
    int unsigned changed_at;
    phase("load the typical set");
    load_set(SET_TYPICAL);
    commit();
    wait_loaded();
    phase("windows at one per 75 cycles, with one engine left out at a time");
    first = next_q;
    push_spaced(8 * WALK_WINDOWS, 5, 3, QUARTER_LANE_PERIOD);
    resolve_swap(first);
    for (int e = 0; e < 8; e++) begin
      set_enables(ALL_ENGINES & ~(8'd1 << e));
      changed_at = cycle;

      // Let the engine finish its window, then measure from the next window start
      while (cycle - changed_at < WALK_SETTLE)
        @(negedge clk);
      measure_spaced(next_q, QUARTER_LANE_PERIOD, WALK_PERIODS, figure);
      phase($sformatf("engine %0d left out: decided_per_cycle %0.3f", e, figure));
      if (figure < lowest)
        lowest = figure;
    end
    $display("FIGURE decided_per_cycle_7_engines %0.3f", lowest);
    if (lowest < 5.90)
      fail($sformatf("decided_per_cycle %0.3f with seven engines is below 5.90", lowest));
    drain();
    set_enables(ALL_ENGINES);
    check_status_and_enables();
  endtask

  // Disable the only enabled engine around the dispatch of a window sent offset
  // cycles after a reg_clk edge, then enable it again. Words leave in window
  // order, so the last window must be sent first for the first word to show
  // when this one was dispatched.
  task automatic disable_at_dispatch(input int offset, input int engine, output bit taken);
    int unsigned window_q;
    int unsigned released_at;
    longint first_word;
    set_enables(8'd1 << engine);
    wait_input_sent();
    while (candidate_q.size() != 0 || expect_word != 0)
      @(negedge clk);
    @(posedge reg_clk);
    window_q = next_q;
    push_idle(offset);
    push_window((offset * 7 + engine) % WINDOWS);
    repeat (DISPATCH_WRITE_LEAD)
      @(posedge reg_clk);
    set_enables(8'h00);
    wait_input_sent();
    repeat (DISPATCH_WAIT)
      @(negedge clk);
    released_at = cycle;
    set_enables(8'd1 << engine);
    first_word = first_word_at(window_q);
    taken = first_word >= 0 && first_word < released_at;
    if (taken)
      phase($sformatf("window %0d at offset %0d went to engine %0d", window_q, offset, engine));
    else
      phase($sformatf("window %0d at offset %0d waited for engine %0d to be enabled again", window_q, offset, engine));
  endtask

  // Every engine disabled while each decodes, at the full input rate, then all enabled
  task automatic pause_all_engines();
    int unsigned first;
    int unsigned paused_at;
    int unsigned resumed_at;
    int unsigned first_waiting;
    int words_paused;
    longint first_word;
    bit found_waiting = 1'b0;
    phase("disable every engine while each decodes, at one window per 64 cycles");
    overflow_allowed = 1'b1;
    first = next_q;
    push_paced(PAUSE_WINDOWS, 9, 5);
    if (swap_waiting != 0)
      resolve_swap(first);
    while (!start_cycle.exists(first + 10))
      @(negedge clk);
    set_enables(8'h00);
    paused_at = cycle;

    // Words of the windows in the engines end within a window's length
    repeat (PAUSE_QUIET)
      @(negedge clk);
    words_paused = words_seen;
    while (!start_cycle.exists(first + PAUSE_WINDOWS - 4))
      @(negedge clk);
    if (words_seen != words_paused)
      fail($sformatf("%0d words sent while every engine was disabled", words_seen - words_paused));
    resumed_at = cycle;
    set_enables(ALL_ENGINES);
    drain(1'b1, 800);
    overflow_allowed = 1'b0;

    // The ring holds the 32 windows that waited, and later windows up to the enable are discarded
    for (int unsigned q = first; q < next_q; q++) begin
      first_word = first_word_at(q);
      if (!found_waiting && first_word > resumed_at) begin
        found_waiting = 1'b1;
        first_waiting = q;
        phase($sformatf("windows %0d to %0d waited in the ring", q, q + 31));
      end
      if (!found_waiting)
        continue;
      if (q < first_waiting + 32 && first_word < 0)
        fail($sformatf("window %0d was discarded, though it waited in the ring", q));
      else if (q >= first_waiting + 32 && start_cycle[q] < resumed_at && first_word >= 0)
        fail($sformatf("window %0d was decided, though 32 windows waited in the ring", q));
    end
    if (!found_waiting)
      fail("no window waited for the engines to be enabled");
    else if (!start_cycle.exists(first_waiting + 32) || start_cycle[first_waiting + 32] >= resumed_at)
      fail("bench fault: the ring did not fill while every engine was disabled");
    phase($sformatf("%0d windows discarded by overflow", overflow_discards));
    check_status_and_enables();
    clear_overflow();
    reg_write_raw(ADDR_STATUS, (32'd1 << DISCARDED) | (32'd1 << DROPPED));
    model_discarded = 1'b0;
    model_dropped = 1'b0;
    reg_write_raw(ADDR_DISCARD_COUNT, 32'h0);
    model_discard_count = 0;
    check_status_and_enables();
  endtask

  // Swaps with engines disabled
  task automatic swap_with_disabled();
    int unsigned first;
    longint first_words [2];
    phase("engine 2 disabled during a swap under traffic");
    set_enables(8'hFB);
    load_set(SET_RANDOM);
    push_spaced(12, 20, 7, QUARTER_LANE_PERIOD);
    repeat (3 * QUARTER_LANE_PERIOD)
      @(negedge clk);
    commit();
    wait_loaded();
    resolve_swap();
    drain();
    phase("engine 2 alone decides two windows on the set that it loaded while disabled");
    set_enables(8'h04);
    first = next_q;
    push_window(33);
    push_window(44);
    drain();
    foreach (first_words[i])
      first_words[i] = first_word_at(first + i);
    if (first_words[1] - first_words[0] < 400)
      fail($sformatf("the second window began %0d cycles after the first, so another engine took it",
                     first_words[1] - first_words[0]));

    phase("COMMIT with every engine disabled");
    set_enables(8'h00);
    load_set(SET_TIES);
    commit();
    wait_loaded();
    check_status_and_enables();
    first = next_q;
    push_window(46);
    wait_input_sent();
    repeat (200)
      @(negedge clk);
    expect_read(ADDR_STATUS, 0, "STATUS.SWAP_VALID with the window waiting", 32'd1 << SWAP_VALID);
    set_enables(8'h80);
    resolve_swap(first);
    drain();
    set_enables(ALL_ENGINES);
    check_status_and_enables();
  endtask

  // Writes of ENGINE_ENABLE under traffic
  task automatic run_enable_changes();
    phase("load the strong-chirp set");
    load_set(SET_CHIRP);
    commit();
    wait_loaded();
    pause_all_engines();

    // Bisect for the first window offset that waits, as for a COMMIT in test=swap_timing
    phase("bisect the window offset against a write that disables the only enabled engine");
    begin
      int low = 0;
      int high = DISPATCH_OFFSET_LIMIT;
      int engine = 0;
      bit taken;
      bit [1:0] outcomes = 2'b00;
      disable_at_dispatch(low, engine, taken);
      if (!taken)
        fail("a window sent well before the write waited");
      engine = (engine + 1) % 8;
      disable_at_dispatch(high, engine, taken);
      if (taken)
        fail($sformatf("a window sent %0d cycles after the edge went to a disabled engine", high));
      while (high - low > 1) begin
        int middle = (low + high) / 2;
        engine = (engine + 1) % 8;
        disable_at_dispatch(middle, engine, taken);
        if (taken)
          low = middle;
        else
          high = middle;
      end
      // Repeat around the boundary, because the write crosses into the core clock
      for (int offset = low - 2; offset <= low + 3; offset++) begin
        engine = (engine + 1) % 8;
        disable_at_dispatch(offset, engine, taken);
        outcomes[taken] = 1'b1;
      end
      if (outcomes != 2'b11)
        fail("bench fault: the offsets around the boundary all gave one outcome");
    end
    set_enables(ALL_ENGINES);
    drain();
    check_status_and_enables();
    swap_with_disabled();
  endtask

  // One engine left out at the full input rate
  task automatic run_full_rate_seven();
    real figure;
    int unsigned first;
    phase("load the typical set");
    load_set(SET_TYPICAL);
    commit();
    wait_loaded();
    phase($sformatf("engine 3 left out, %0d windows at one per 64 cycles", SEVEN_WINDOWS));
    set_enables(8'hF7);
    overflow_allowed = 1'b1;
    first = next_q;
    push_paced(SEVEN_WINDOWS, 11, 7);
    resolve_swap(first);
    measure_throughput(first, decided_windows + 16, 32, figure);
    phase($sformatf("decided_per_cycle %0.3f with seven engines", figure));
    if (figure < 6.10 || figure > 6.15)
      fail($sformatf("decided_per_cycle %0.3f with seven engines, expected 6.125", figure));
    drain(1'b1, 500);
    overflow_allowed = 1'b0;
    phase($sformatf("%0d windows discarded by overflow", overflow_discards));
    if (overflow_discards == 0)
      fail("seven engines at one window per 64 cycles discarded none");
    check_status_and_enables();
  endtask

  // Clear DISCARDED, DROPPED and OVERFLOW around one overflow, the start beat of a
  // window sent offset cycles after a reg_clk edge. The ring holds one waiting
  // window, and 31 one-beat windows bring the numbering back to its slot.
  task automatic clear_at_overflow(input int offset, output bit kept);
    logic [31:0] status;
    @(posedge reg_clk);
    repeat (BEATS - 1)
      push_beat(1'b1, 1'b1, -1, 0);
    push_idle(offset);
    push_beat(1'b1, 1'b1, -1, 0);
    repeat (CLEAR_WRITE_LEAD)
      @(posedge reg_clk);
    reg_write_raw(ADDR_STATUS, (32'd1 << DISCARDED) | (32'd1 << DROPPED) | (32'd1 << OVERFLOW));
    wait_input_sent();
    reg_read(ADDR_STATUS, status);
    kept = status[OVERFLOW];
    if (kept)
      phase($sformatf("overflow at offset %0d kept its flags", offset));
    else
      phase($sformatf("overflow at offset %0d was cleared", offset));
    if (status[DISCARDED] !== kept || status[DROPPED] !== kept)
      fail($sformatf("STATUS %h: DISCARDED, DROPPED and OVERFLOW differ after one discard met their clear", status));
    if ((status & 32'h13) !== (status_model() & 32'h13))
      fail($sformatf("STATUS %h: bits 0, 1 and 4 changed, expected %h", status, status_model() & 32'h13));
    model_discarded = status[DISCARDED];
    model_dropped = status[DROPPED];
    dropped_unknown = 1'b0;
    model_overflowed = kept;
  endtask

  // ENGINE_ENABLE and STATUS.OVERFLOW
  task automatic run_engine_registers();
    logic [31:0] patterns [] = '{32'hFFFF_FF5A, 32'h0000_00A5, 32'h1234_5600, 32'h8000_00FF};
    logic [31:0] status;
    int unsigned first;
    phase("reset values");
    expect_read(ADDR_ENGINE_ENABLE, 32'h0000_00FF, "ENGINE_ENABLE after reset");
    expect_read(ADDR_STATUS, 0, "STATUS after reset");
    check_status_and_enables();

    phase("ENGINE_ENABLE keeps bits 7:0");
    foreach (patterns[i]) begin
      reg_write_raw(ADDR_ENGINE_ENABLE, patterns[i]);
      enable_model = patterns[i][7:0];
      expect_read(ADDR_ENGINE_ENABLE, {24'd0, enable_model}, "ENGINE_ENABLE");
    end
    check_status_and_enables();

    phase("reg_rst_n alone enables every engine");
    set_enables(8'h3C);
    @(negedge reg_clk);
    pulse_reg_reset();
    if (enable_model !== ALL_ENGINES)
      fail("bench fault: the model kept ENGINE_ENABLE through reg_rst_n");
    check_status_and_enables();

    phase("a swap with a refused COMMIT sets STATUS bits 1 and 4; other writes while it is pending are not refused");
    set_enables(ALL_ENGINES);
    commit();
    reg_write_raw(ADDR_COMMIT, 32'h0);
    set_enables(ALL_ENGINES);
    reg_write_raw(ADDR_STATUS, 32'h0);
    reg_read(ADDR_STATUS, status);
    if (!status[PENDING])
      fail("STATUS.PENDING cleared before the refused COMMIT could be confirmed");
    refusal_model += 1;
    refused_model = 1'b1;
    expect_read(ADDR_REFUSAL_COUNT, refusal_model, "REFUSAL_COUNT after writes to ENGINE_ENABLE and STATUS with a swap pending");
    wait_loaded();
    first = next_q;
    push_window(17);
    resolve_swap(first);
    drain();
    check_status_and_enables();

    phase("one window waits with every engine disabled; restarts of 31 one-beat windows after it");
    set_enables(8'h00);
    push_window(18);
    repeat (BEATS - 1)
      push_beat(1'b1, 1'b1, -1, 0);
    wait_input_sent();
    expect_read(ADDR_STATUS, status_model(), "STATUS after restarts alone");

    phase("a window on the waiting window's slot overflows");
    push_beat(1'b1, 1'b1, -1, 0);
    wait_input_sent();
    model_overflowed = 1'b1;
    model_dropped = 1'b1;
    expect_read(ADDR_STATUS, status_model(), "STATUS after an overflow");

    phase("a write of 1 to bit 5 clears OVERFLOW alone");
    clear_overflow();
    expect_read(ADDR_STATUS, status_model(), "STATUS after clearing OVERFLOW");

    phase("writes of 0 to bit 5 leave OVERFLOW");
    repeat (BEATS)
      push_beat(1'b1, 1'b1, -1, 0);
    wait_input_sent();
    model_overflowed = 1'b1;
    expect_read(ADDR_STATUS, status_model(), "STATUS after a second overflow");
    reg_write_raw(ADDR_STATUS, 32'h0);
    expect_read(ADDR_STATUS, status_model(), "STATUS after a write of 0");
    reg_write_raw(ADDR_STATUS, ~(32'd1 << OVERFLOW));
    refused_model = 1'b0;
    model_discarded = 1'b0;
    model_dropped = 1'b0;
    expect_read(ADDR_STATUS, status_model(), "STATUS after a write of 1 to every bit but 5");

    // Bisect for the first offset at which the overflow keeps its flags
    phase("bisect an overflow against a write that clears its flags");
    begin
      int low = 0;
      int high = CLEAR_OFFSET_LIMIT;
      bit kept;
      bit [1:0] outcomes = 2'b00;
      clear_at_overflow(low, kept);
      if (kept)
        fail("an overflow well before the clear kept its flags");
      clear_at_overflow(high, kept);
      if (!kept)
        fail($sformatf("an overflow %0d cycles after the edge was cleared", high));
      while (high - low > 1) begin
        int middle = (low + high) / 2;
        clear_at_overflow(middle, kept);
        if (kept)
          high = middle;
        else
          low = middle;
      end
      for (int offset = high - 3; offset <= high + 2; offset++) begin
        clear_at_overflow(offset, kept);
        outcomes[kept] = 1'b1;
      end
      if (outcomes != 2'b11)
        fail("bench fault: the offsets around the boundary all gave one outcome");
    end

    phase("reg_rst_n alone leaves OVERFLOW and enables every engine again");
    repeat (BEATS)
      push_beat(1'b1, 1'b1, -1, 0);
    push_window(19);
    wait_input_sent();
    model_overflowed = 1'b1;
    model_discarded = 1'b1;
    model_dropped = 1'b1;
    expect_read(ADDR_STATUS, status_model(), "STATUS after an overflow with every engine disabled");
    @(negedge reg_clk);
    pulse_reg_reset();
    check_status_and_enables();
    drain();
    check_status_and_enables();

    phase("rst_n clears OVERFLOW and keeps ENGINE_ENABLE");
    set_enables(8'h5A);
    pulse_core_reset(16);
    fork
      begin
        wait_reg_cycle_after($realtime);
        expect_read(ADDR_STATUS, 0, "STATUS in the first access after core reset");
        expect_read(ADDR_ENGINE_ENABLE, 32'h0000_005A, "ENGINE_ENABLE in the first access after core reset");
      end
      begin
        wait_core_ready();
        push_paced(9, 40, 3);
      end
    join
    drain();
    check_status_and_enables();

    // Engine 7 alone decodes the windows one after another; had the write
    // come late, engines 0 to 2 would take the first three side by side.
    phase("ENGINE_ENABLE written while rst_n is low leaves engine 7 alone from the first window");
    fork
      pulse_core_reset(16);
      begin
        @(negedge reg_clk);
        set_enables(8'h80);
      end
    join
    wait_core_ready();
    first = next_q;
    for (int i = 0; i < 3; i++)
      push_window(21 + i);
    drain();
    for (int i = 1; i < 3; i++)
      if (first_word_at(first + i) - first_word_at(first + i - 1) < 400)
        fail($sformatf("window %0d began %0d cycles after the one before, so an engine other than 7 took it",
                       first + i, first_word_at(first + i) - first_word_at(first + i - 1)));
    check_status_and_enables();
    set_enables(ALL_ENGINES);
    check_status_and_enables();
  endtask

  // SWAP_WINDOW's record and a read cut by reg_rst_n

  // A load that ends with no window owes its record to the next dispatch. A
  // later COMMIT drops it: a window dispatched while the new set loads takes
  // the older set, and the first window after the new load is recorded.
  task automatic run_swap_after_idle_load();
    logic [31:0] status;
    int unsigned first_q;
    phase("load the typical set with no window, so that its record waits for a dispatch");
    load_set(SET_TYPICAL);
    commit();
    wait_loaded();
    // Every window from here on takes the typical set until the next swap.
    swap_at.push_back(next_q);
    swap_to.push_back(SET_TYPICAL);
    swap_waiting = 0;
    phase("commit the strong-chirp set and send one window while it loads");
    load_set(SET_CHIRP);
    commit();
    push_window(5);
    wait_input_sent();
    repeat (8)
      @(negedge clk);
    reg_read(ADDR_STATUS, status);
    if (!status[PENDING])
      fail("bench fault: the load ended before the window's dispatch could be checked");
    else if (status !== status_model())
      fail($sformatf("STATUS %h while the strong-chirp set loads, after a window of the typical set; expected %h",
                     status, status_model()));
    wait_loaded();
    repeat (40)
      @(negedge clk);
    expect_read(ADDR_STATUS, status_model(), "STATUS after the load, before a window has taken the new set");
    phase("the first window after the load takes the strong-chirp set and is recorded");
    first_q = next_q;
    push_window(6);
    resolve_swap(first_q);
    drain();
    check_counters();
  endtask

  localparam logic [31:0] CUT_READ_VALUE = 32'h00B2_01AF;
  localparam int CUT_READ_STEPS = 24;
  localparam int CUT_READ_WATCH = 12;

  // A read of SHADOW_TAP0 raised just after a reg_clk edge, and reg_rst_n
  // asserted delay_ns after that edge for four reg_clk cycles. The request is
  // dropped at the reset or held until its release. An acknowledge sampled at
  // any edge must carry the register's value.
  task automatic read_cut_by_reg_reset(input real delay_ns, input bit hold_request,
                                       output bit acked, output bit acked_in_reset);
    acked = 1'b0;
    acked_in_reset = 1'b0;
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_SHADOW + 12'd16;
    reg_wdata = $urandom;
    acks_this_request = 0;
    fork
      begin
        #(delay_ns - 0.2);
        reg_rst_n = 1'b0;
        if (!hold_request)
          reg_req = 1'b0;
        repeat (4)
          @(negedge reg_clk);
        reg_rst_n = 1'b1;
        reg_req = 1'b0;
      end
      repeat (CUT_READ_WATCH) begin
        @(negedge reg_clk);
        if (reg_ack === 1'b1) begin
          acked = 1'b1;
          if (reg_rst_n !== 1'b1)
            acked_in_reset = 1'b1;
          if (reg_rdata !== CUT_READ_VALUE)
            fail($sformatf("read of SHADOW_TAP0 acknowledged with %h, expected %h (reg_rst_n %s %0.1f ns after the edge)",
                           reg_rdata, CUT_READ_VALUE, reg_rst_n === 1'b1 ? "not yet low," : "low since",
                           delay_ns));
          // A host drops its request once it has the acknowledge.
          if (reg_rst_n === 1'b1)
            reg_req = 1'b0;
        end
      end
    join
    reg_addr = 12'($urandom);
    repeat (6)
      @(negedge reg_clk);
  endtask

  task automatic run_read_at_reg_reset();
    bit acked;
    bit acked_in_reset;
    int in_reset = 0;
    int cut = 0;
    phase("SHADOW_TAP0 written and read back");
    write_shadow(16, CUT_READ_VALUE);
    expect_read(ADDR_SHADOW + 12'd16, CUT_READ_VALUE, "SHADOW_TAP0");
    phase("reads of SHADOW_TAP0 cut by reg_rst_n 1 to 4 reg_clk cycles after the request");
    for (int hold = 0; hold < 2; hold++)
      for (int step = 0; step < CUT_READ_STEPS; step++) begin
        read_cut_by_reg_reset(4.1 + 0.5 * step, hold[0], acked, acked_in_reset);
        if (acked_in_reset)
          in_reset++;
        if (!acked)
          cut++;
      end
    phase($sformatf("%0d reads acknowledged after reg_rst_n fell, %0d never acknowledged", in_reset, cut));
    if (in_reset == 0 || cut == 0)
      fail("bench fault: the sweep did not reach both an acknowledge in reset and a read that the reset cut");
    expect_read(ADDR_SHADOW + 12'd16, CUT_READ_VALUE, "SHADOW_TAP0 after the resets");
    check_status_and_enables();
  endtask

  // Release 1.4 runs
  task automatic run_engine_tests(string name);
    case (name)
      "one_disabled": run_one_disabled();
      "enable_changes": run_enable_changes();
      "full_rate_seven": run_full_rate_seven();
      "engine_registers": run_engine_registers();
      "swap_after_idle_load": run_swap_after_idle_load();
      "read_at_reg_reset": run_read_at_reg_reset();
      default: fail($sformatf("unknown run %s", name));
    endcase
  endtask
