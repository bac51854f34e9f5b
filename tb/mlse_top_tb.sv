// MLSE top testbench
`timescale 1ns/1ps

module mlse_top_tb;

  // Case files
  localparam int WINDOWS = 64;
  localparam int SETS = 6;
  localparam int WORDS = 14;
  localparam int BEATS = 32;
  // Let a spare bank retire before each stepped COMMIT, so that its load starts at once.
  localparam int SWAP_SETTLE = 640;
  localparam int SWAP_SECOND_GAP = 400;
  localparam int SWAP_OFFSET_LIMIT = 384;
  // Start an engine's handover window late enough that the window below it retires
  // first, and commit so that the load completes in the gap after that window.
  localparam int HANDOVER_LEAD = 96;
  localparam int HANDOVER_GAP = 96;
  localparam int HANDOVER_COMMIT = 44;
  localparam int SET_ZERO = 0;
  localparam int SET_TYPICAL = 1;
  localparam int SET_CHIRP = 2;
  localparam int SET_TIES = 3;
  localparam int SET_EXTREME = 4;
  localparam int SET_RANDOM = 5;

  // Register map
  localparam logic [11:0] ADDR_SHADOW = 12'h000;
  localparam logic [11:0] ADDR_ACTIVE = 12'h020;
  localparam logic [11:0] ADDR_COMMIT = 12'h040;
  localparam logic [11:0] ADDR_STATUS = 12'h041;
  localparam logic [11:0] ADDR_SWAP_WINDOW = 12'h042;
  localparam logic [11:0] ADDR_DISCARD_COUNT = 12'h043;
  localparam logic [11:0] ADDR_REFUSAL_COUNT = 12'h044;
  localparam logic [11:0] ADDR_WINDOW_COUNT = 12'h045;
  localparam int PENDING = 0;
  localparam int REFUSED = 1;
  localparam int DISCARDED = 2;
  localparam int DROPPED = 3;
  localparam int SWAP_VALID = 4;
  // From release 1.4
  localparam logic [11:0] ADDR_ENGINE_ENABLE = 12'h047;
  localparam int OVERFLOW = 5;
  localparam logic [31:0] FIELD_MASK = 32'h03FF_03FF;

  logic [127:0] window_beats [WINDOWS * BEATS];
  logic [31:0] param_words [SETS * 18];
  logic [63:0] expect_words [SETS * WINDOWS * WORDS];

  // Ports
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_start = 1'b0;
  logic [127:0] in_data = '0;
  logic out_valid;
  logic [63:0] out_data;
  logic [7:0] out_window;
  logic [3:0] out_word;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  mlse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_start(in_start),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_window(out_window),
    .out_word(out_word),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  real period_ns = 0.889;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    clk_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  // The register clock starts at an odd offset so that its edges drift against clk.
  initial begin
    #1.371;
    forever #2.0 reg_clk = ~reg_clk;
  end

  int unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Reporting
  string run_name = "";
  int errors = 0;
  bit checking = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("MISMATCH %s cycle %0d: %s", run_name, cycle, text);
    else if (errors == 41)
      $display("MISMATCH %s: further mismatches are counted, not shown", run_name);
  endfunction

  function automatic void phase(string text);
    $display("[cycle %0d] %s: %s", cycle, run_name, text);
  endfunction

  // Input driver
  bit drive_valid [$];
  bit drive_start [$];
  int drive_content [$];
  int drive_beat [$];
  int beat_content = -1;
  int beat_index = 0;
  bit idle_noise = 1'b0;

  always @(negedge clk) begin
    if (drive_valid.size() != 0) begin
      in_valid = drive_valid.pop_front();
      in_start = drive_start.pop_front();
      beat_content = drive_content.pop_front();
      beat_index = drive_beat.pop_front();
    end else begin
      in_valid = 1'b0;
      in_start = 1'b0;
      beat_content = -1;
      beat_index = 0;
    end
    if (in_valid && beat_content >= 0)
      in_data = window_beats[beat_content * BEATS + beat_index];
    else if (in_valid || idle_noise)
      in_data = {$urandom, $urandom, $urandom, $urandom};
    else
      in_data = '0;
    if (!in_valid && idle_noise)
      in_start = 1'($urandom_range(1));
  end

  function automatic void push_beat(bit valid, bit start, int content, int beat);
    drive_valid.push_back(valid);
    drive_start.push_back(start);
    drive_content.push_back(content);
    drive_beat.push_back(beat);
  endfunction

  function automatic void push_idle(int cycles);
    repeat (cycles)
      push_beat(1'b0, 1'b0, -1, 0);
  endfunction

  // Beats past the 32nd carry random data; gap idles cycles after every beat.
  function automatic void push_window(int content, int beats = BEATS, int gap = 0);
    for (int b = 0; b < beats; b++) begin
      if (b < BEATS)
        push_beat(1'b1, b == 0, content, b);
      else
        push_beat(1'b1, 1'b0, -1, 0);
      if (b != beats - 1)
        push_idle(gap);
    end
  endfunction

  // Send windows at one per 64 cycles
  function automatic void push_paced(int count, int first_content, int stride);
    for (int i = 0; i < count; i++) begin
      push_window((first_content + i * stride) % WINDOWS);
      push_idle(64 - BEATS);
    end
  endfunction

  task automatic wait_input_sent();
    while (drive_valid.size() != 0)
      @(negedge clk);
    @(negedge clk);
  endtask

  // Input rules model
  int unsigned next_q = 0;
  bit window_open = 1'b0;
  int unsigned open_q;
  int open_beats;
  int open_content;
  bit open_mixed;
  bit open_must;
  int unsigned candidate_q [$];
  int candidate_content [$];
  bit candidate_must [$];
  bit released [int unsigned];
  bit short_discard [int unsigned];
  int unsigned start_cycle [int unsigned];
  bit core_quiet = 1'b1;
  bit overflow_allowed = 1'b0;
  int model_discard_count = 0;
  int short_discards = 0;
  int overflow_discards = 0;
  bit model_discarded = 1'b0;
  bit model_dropped = 1'b0;
  bit dropped_unknown = 1'b0;
  // STATUS.OVERFLOW: set by a window discarded because its ring slot was taken
  bit model_overflowed = 1'b0;

  function automatic void count_discard();
    if (model_discard_count < 16'hFFFF)
      model_discard_count++;
    model_discarded = 1'b1;
  endfunction

  // Count clk edges since rst_n rose; beats are taken from the 8th on
  int edges_since_rise = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      edges_since_rise = 0;
    else if (edges_since_rise < 1000)
      edges_since_rise++;
    core_quiet = edges_since_rise < 8;
    if (checking && core_quiet && rst_n === 1'b1 && in_valid === 1'b1)
      fail("bench fault: a beat in the cycles that the core reset pipeline takes");
    if (checking && !core_quiet && in_valid === 1'b1) begin
      if (in_start === 1'b1) begin
        if (window_open) begin
          short_discard[open_q] = 1'b1;
          // A restarted window may also have overflowed, and its beats then set DROPPED.
          if (overflow_allowed)
            dropped_unknown = 1'b1;
          released[open_q] = 1'b1;
          short_discards++;
          count_discard();
        end
        window_open = 1'b1;
        open_q = next_q;
        next_q++;
        open_beats = 1;
        open_content = beat_content;
        open_mixed = beat_content < 0 || beat_index != 0;
        open_must = open_q < 32 || released.exists(open_q - 32);
        start_cycle[open_q] = cycle;
      end else if (window_open) begin
        open_beats++;
        if (beat_content != open_content || beat_index != open_beats - 1)
          open_mixed = 1'b1;
      end else begin
        model_dropped = 1'b1;
      end
      if (window_open && open_beats == BEATS) begin
        window_open = 1'b0;
        if (open_mixed)
          fail($sformatf("bench fault: window %0d mixes beats of several windows", open_q));
        candidate_q.push_back(open_q);
        candidate_content.push_back(open_content);
        candidate_must.push_back(open_must);
      end
    end
  end

  // Parameter sets in force
  int unsigned swap_at [$];
  int swap_to [$];
  int swap_waiting = 0;
  int swap_new_set = 0;
  int swap_old_set = 0;
  int unsigned swap_floor = 0;

  function automatic int set_for(int unsigned q);
    int set = SET_ZERO;
    foreach (swap_at[i])
      if (q >= swap_at[i])
        set = swap_to[i];
    return set;
  endfunction

  // Output checker
  int expect_word = 0;
  int unsigned current_q = 0;
  int current_content = -1;
  int decided_windows = 0;
  int words_seen = 0;
  int unsigned ignore_until = 0;
  bit any_output = 1'b0;
  int unsigned last_output_q = 0;
  int unsigned pending_q [$];
  int pending_content [$];
  int pending_word [$];
  logic [63:0] pending_data [$];
  int unsigned pending_cycle [$];

  function automatic void check_word(int unsigned q, int content, int word, logic [63:0] data, int unsigned at, bit either);
    int set = set_for(q);
    logic [63:0] expected = expect_words[(set * WINDOWS + content) * WORDS + word];
    logic [63:0] other = expect_words[(swap_new_set * WINDOWS + content) * WORDS + word];
    if (data === expected || either && data === other)
      return;
    fail($sformatf("window q %0d (content %0d, set %0d) word %0d: expected %016h, got %016h at cycle %0d",
                   q, content, set, word, expected, data, at));
  endfunction

  function automatic void check_pending(bit either = 1'b0);
    if (swap_waiting != 0 && !either)
      return;
    while (pending_q.size() != 0) begin
      check_word(pending_q[0], pending_content[0], pending_word[0], pending_data[0], pending_cycle[0], either);
      void'(pending_q.pop_front());
      void'(pending_content.pop_front());
      void'(pending_word.pop_front());
      void'(pending_data.pop_front());
      void'(pending_cycle.pop_front());
    end
  endfunction

  // Take the candidates ahead of a received window as discarded by ring overflow
  function automatic void skip_candidates(int count);
    repeat (count) begin
      if (candidate_must[0])
        fail($sformatf("window q %0d was not decided, although its ring slot was free", candidate_q[0]));
      else if (!overflow_allowed)
        fail($sformatf("window q %0d was not decided", candidate_q[0]));
      overflow_discards++;
      model_dropped = 1'b1;
      model_overflowed = 1'b1;
      count_discard();
      void'(candidate_q.pop_front());
      void'(candidate_content.pop_front());
      void'(candidate_must.pop_front());
    end
  endfunction

  int found;

  always @(negedge clk) begin
    if (checking && cycle >= ignore_until) begin
      if (out_valid === 1'b1) begin
        words_seen++;
        if (expect_word == 0) begin
          found = -1;
          for (int i = 0; i < candidate_q.size() && i < 64; i++)
            if (candidate_q[i][7:0] == out_window) begin
              found = i;
              break;
            end
          if (found < 0) begin
            fail($sformatf("word %0d of window %0d, which is not due (next due %s)", out_word, out_window,
                           candidate_q.size() != 0 ? $sformatf("%0d", candidate_q[0]) : "none"));
            current_q = out_window;
            current_content = -1;
          end else begin
            skip_candidates(found);
            current_q = candidate_q.pop_front();
            current_content = candidate_content.pop_front();
            void'(candidate_must.pop_front());
            any_output = 1'b1;
            last_output_q = current_q;
          end
        end
        if (out_word !== 4'(expect_word))
          fail($sformatf("window q %0d: word index %0d, expected %0d", current_q, out_word, expect_word));
        if (out_window !== current_q[7:0])
          fail($sformatf("word %0d: out_window %0d, expected %0d", expect_word, out_window, current_q[7:0]));
        if (current_content >= 0) begin
          pending_q.push_back(current_q);
          pending_content.push_back(current_content);
          pending_word.push_back(expect_word);
          pending_data.push_back(out_data);
          pending_cycle.push_back(cycle);
        end
        expect_word++;
        if (expect_word == WORDS) begin
          expect_word = 0;
          released[current_q] = 1'b1;
          decided_windows++;
        end
      end else if (out_valid !== 1'b0 || out_data !== '0 || out_window !== '0 || out_word !== '0) begin
        fail($sformatf("out_valid %b with out_data %h, out_window %h, out_word %h", out_valid, out_data, out_window, out_word));
      end
      check_pending();
    end
  end

  // Register model
  logic [31:0] shadow_model [18];
  logic [31:0] active_model [18];
  int shadow_set = SET_ZERO;
  bit pending_model = 1'b0;
  bit refused_model = 1'b0;
  bit swap_valid_model = 1'b0;
  int refusal_model = 0;
  int unsigned commit_cycle = 0;

  function automatic void reset_core_model();
    if (pending_q.size() != 0)
      check_pending(swap_waiting != 0);
    swap_waiting = 0;
    swap_at.delete();
    swap_to.delete();
    swap_floor = 0;
    candidate_q.delete();
    candidate_content.delete();
    candidate_must.delete();
    released.delete();
    short_discard.delete();
    start_cycle.delete();
    window_open = 1'b0;
    next_q = 0;
    expect_word = 0;
    any_output = 1'b0;
    model_discard_count = 0;
    short_discards = 0;
    overflow_discards = 0;
    model_discarded = 1'b0;
    model_dropped = 1'b0;
    dropped_unknown = 1'b0;
    model_overflowed = 1'b0;
    foreach (shadow_model[r]) begin
      shadow_model[r] = '0;
      active_model[r] = '0;
    end
    shadow_set = SET_ZERO;
    pending_model = 1'b0;
    refused_model = 1'b0;
    swap_valid_model = 1'b0;
    refusal_model = 0;
    // Words may still leave in the cycles that the reset pipeline takes.
    ignore_until = cycle + 8;
  endfunction

  always @(negedge rst_n)
    reset_core_model();

  // Register port monitor
  bit ack_before = 1'b0;
  int acks_this_request = 0;

  int reg_reset_edges = 0;
  int late_acks = 0;

  always @(posedge reg_clk) begin
    reg_reset_edges = reg_rst_n === 1'b1 ? 0 : reg_reset_edges + 1;
    #0.1;
    if (checking) begin
      // Allow an acknowledge in the reset's own latency of three reg_clk edges, two synchronizer stages and one
      // distribution stage, because the reset only takes effect after them.
      if (reg_ack === 1'b1 && reg_rst_n !== 1'b1 && reg_reset_edges <= 3) begin
        late_acks++;
        if (late_acks == 1)
          phase($sformatf("reg_ack at reg_clk edge %0d after reg_rst_n fell", reg_reset_edges));
      end else if (reg_ack === 1'b1) begin
        if (reg_rst_n !== 1'b1)
          fail($sformatf("reg_ack while reg_rst_n is asserted, at reg_clk edge %0d of the reset", reg_reset_edges));
        if (reg_req !== 1'b1)
          fail("reg_ack without a request");
        if (reg_write === 1'b1 && reg_rdata !== '0)
          fail($sformatf("reg_rdata %h with the acknowledge of a write", reg_rdata));
        if (ack_before)
          fail("reg_ack high for more than one cycle");
        acks_this_request++;
        if (acks_this_request > 1)
          fail("second reg_ack for one request");
      end else begin
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b", reg_ack));
        if (reg_rdata !== '0)
          fail($sformatf("reg_rdata %h outside the acknowledge", reg_rdata));
      end
      ack_before = reg_ack === 1'b1;
    end
  end

  // Register access; reset_kind 1 pulses reg_rst_n, 2 rst_n, 3 both, at negedge reset_at of the access
  int last_access_cycles = 0;
  realtime last_ack_time = 0;

  task automatic pulse_core_reset(int cycles = 16);
    rst_n = 1'b0;
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(int cycles = 4);
    reg_rst_n = 1'b0;
    repeat (cycles)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_resets(int kind);
    fork
      if (kind & 2)
        pulse_core_reset();
      if (kind & 1)
        pulse_reg_reset();
    join
  endtask

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked,
                            input int reset_kind = 0, input int reset_at = -1, input int limit = 200);
    int count = 0;
    bit reset_done = 1'b0;
    acked = 1'b0;
    rdata = '0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    acks_this_request = 0;
    forever begin
      if (count == reset_at && reset_kind != 0) begin
        fork
          pulse_resets(reset_kind);
        join_none
        reset_done = 1'b1;
        if (reset_kind & 1) begin
          #0;
          reg_req = 1'b0;
          break;
        end
      end
      @(negedge reg_clk);
      count++;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
        last_ack_time = $realtime;
        break;
      end
      if (count >= limit) begin
        fail($sformatf("no reg_ack for %s of address %03h in %0d reg_clk cycles", write ? "write" : "read", addr, limit));
        break;
      end
    end
    last_access_cycles = count;
    if (reg_req) begin
      @(negedge reg_clk);
      count++;
      if (count >= reset_at && reset_kind != 0 && !reset_done) begin
        fork
          pulse_resets(reset_kind);
        join_none
        reset_done = 1'b1;
      end
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    while (reset_kind != 0 && !reset_done) begin
      @(negedge reg_clk);
      count++;
      if (count >= reset_at) begin
        fork
          pulse_resets(reset_kind);
        join_none
        reset_done = 1'b1;
      end
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, addr, $urandom, data, acked);
  endtask

  task automatic reg_write_raw(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, addr, data, unused, acked);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (address %03h): read %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  function automatic logic [31:0] status_model();
    return {26'd0, model_overflowed, swap_valid_model, model_dropped, model_discarded, refused_model, pending_model};
  endfunction

  // Shadow writes and COMMIT while no swap is pending
  task automatic write_shadow(int index, logic [31:0] value);
    reg_write_raw(ADDR_SHADOW + 12'(index), value);
    shadow_model[index] = value & FIELD_MASK;
    shadow_set = -1;
  endtask

  task automatic load_set(int set);
    for (int r = 0; r < 18; r++)
      write_shadow(r, param_words[set * 18 + r] | (r % 3 == 0 ? 32'hFC00_FC00 & {$urandom} : 32'h0));
    shadow_set = set;
  endtask

  task automatic commit();
    if (shadow_set < 0)
      fail("bench fault: COMMIT of a shadow set that is not a case set");
    swap_floor = any_output ? last_output_q + 1 : 0;
    reg_write_raw(ADDR_COMMIT, $urandom);
    commit_cycle = cycle;
    pending_model = 1'b1;
    swap_valid_model = 1'b0;
    swap_old_set = swap_to.size() != 0 ? swap_to[$] : SET_ZERO;
    swap_new_set = shadow_set;
    swap_waiting++;
  endtask

  // Wait for PENDING to clear, within 1,000 cycles of the COMMIT
  task automatic wait_loaded();
    logic [31:0] status;
    int unsigned issued;
    do begin
      issued = cycle;
      reg_read(ADDR_STATUS, status);
      if (status[PENDING] && issued - commit_cycle > 1000) begin
        fail($sformatf("STATUS.PENDING still set %0d cycles after COMMIT", issued - commit_cycle));
        break;
      end
    end while (status[PENDING]);
    pending_model = 1'b0;
    active_model = shadow_model;
  endtask

  // Read SWAP_WINDOW once a window has taken the new set
  task automatic resolve_swap(input int unsigned expected_q = 32'hFFFF_FFFF);
    logic [31:0] status;
    logic [31:0] window;
    int unsigned began = cycle;
    do begin
      reg_read(ADDR_STATUS, status);
      if (cycle - began > 20000) begin
        fail("STATUS.SWAP_VALID never set after a swap");
        swap_waiting = 0;
        return;
      end
    end while (!status[SWAP_VALID]);
    reg_read(ADDR_SWAP_WINDOW, window);
    // Two commits with no dispatch between them resolve together.
    phase($sformatf("set %0d in force from window %0d", swap_new_set, window));
    if (expected_q != 32'hFFFF_FFFF && window != expected_q)
      fail($sformatf("SWAP_WINDOW %0d, expected %0d", window, expected_q));
    if (window < swap_floor)
      fail($sformatf("SWAP_WINDOW %0d, but window %0d was already sent before the COMMIT", window, swap_floor - 1));
    if (window >= next_q)
      fail($sformatf("SWAP_WINDOW %0d names a window that has not started (next %0d)", window, next_q));
    if (short_discard.exists(window))
      fail($sformatf("SWAP_WINDOW %0d names a discarded window", window));
    swap_at.push_back(window);
    swap_to.push_back(swap_new_set);
    swap_valid_model = 1'b1;
    swap_waiting = 0;
    check_pending();
  endtask

  task automatic swap_to_set(int set);
    load_set(set);
    commit();
    wait_loaded();
    resolve_swap();
  endtask

  task automatic check_active(int set);
    for (int r = 0; r < 18; r++)
      expect_read(ADDR_ACTIVE + 12'(r), param_words[set * 18 + r] & FIELD_MASK,
                  $sformatf("active register %0d of set %0d", r, set));
  endtask

  task automatic check_shadow();
    for (int r = 0; r < 18; r++)
      expect_read(ADDR_SHADOW + 12'(r), shadow_model[r], $sformatf("shadow register %0d", r));
  endtask

  // Wait until every complete window is decided or has left the ring
  task automatic drain(bit tail_may_drop = 1'b0, int quiet_limit = 3000);
    int last_words = words_seen;
    int unsigned last_change = cycle;
    wait_input_sent();
    while (candidate_q.size() != 0 || expect_word != 0) begin
      @(negedge clk);
      if (words_seen != last_words) begin
        last_words = words_seen;
        last_change = cycle;
      end
      if (cycle - last_change > quiet_limit) begin
        if (tail_may_drop && expect_word == 0)
          skip_candidates(candidate_q.size());
        else begin
          fail($sformatf("%0d windows never decided, from window %0d", candidate_q.size(),
                         candidate_q.size() != 0 ? candidate_q[0] : current_q));
          candidate_q.delete();
          candidate_content.delete();
          candidate_must.delete();
          expect_word = 0;
        end
      end
    end
    repeat (40)
      @(negedge clk);
  endtask

  // Compare status and counters with the model once traffic has drained
  task automatic check_counters(bit any_dropped = 1'b0);
    logic [31:0] mask = dropped_unknown || any_dropped ? ~(32'd1 << DROPPED) : 32'hFFFF_FFFF;
    // A restarted window that may have overflowed leaves OVERFLOW open, unless another overflow set it
    if (dropped_unknown && !model_overflowed)
      mask &= ~(32'd1 << OVERFLOW);
    expect_read(ADDR_STATUS, status_model(), "STATUS", mask);
    expect_read(ADDR_DISCARD_COUNT, model_discard_count, "DISCARD_COUNT");
    expect_read(ADDR_REFUSAL_COUNT, refusal_model, "REFUSAL_COUNT");
    expect_read(ADDR_WINDOW_COUNT, next_q, "WINDOW_COUNT");
  endtask

  task automatic clear_status();
    reg_write_raw(ADDR_STATUS, 32'h1F);
    reg_write_raw(ADDR_DISCARD_COUNT, $urandom);
    reg_write_raw(ADDR_REFUSAL_COUNT, $urandom);
    refused_model = 1'b0;
    model_discarded = 1'b0;
    model_dropped = 1'b0;
    dropped_unknown = 1'b0;
    model_discard_count = 0;
    refusal_model = 0;
  endtask

  // Throughput over whole 64-cycle periods, phased to the first window of the traffic
  task automatic measure_throughput(input int unsigned first_q, input int after, input int periods, output real figure);
    int words_at_start;
    while (decided_windows < after)
      @(negedge clk);
    while (!start_cycle.exists(first_q))
      @(negedge clk);
    while ((cycle - start_cycle[first_q]) % 64 != 0)
      @(negedge clk);
    words_at_start = words_seen;
    repeat (periods * 64)
      @(negedge clk);
    figure = (words_seen - words_at_start) * 32.0 / (periods * 64.0);
  endtask

  // Wait for the first cycle in which the core may take a beat, then queue from there
  task automatic wait_core_ready();
    @(negedge clk);
    while (!(rst_n === 1'b1 && edges_since_rise >= 6))
      @(negedge clk);
    @(posedge clk);
  endtask

  task automatic wait_reg_cycle_after(realtime when);
    while ($realtime <= when)
      @(posedge reg_clk);
  endtask

  task automatic reset_both();
    fork
      pulse_core_reset();
      pulse_reg_reset();
    join
  endtask

  // Engine enables and STATUS.OVERFLOW, from release 1.4
  localparam logic [7:0] ALL_ENGINES = 8'hFF;
  // A quarter lane brings one window every 75.9 cycles in the product and 84.4 in the 1.25 GHz grade
  localparam int QUARTER_LANE_PERIOD = 75;
  // Give each engine of the walk a window's length to finish before measuring
  localparam int WALK_WINDOWS = 26;
  localparam int WALK_SETTLE = 640;
  localparam int WALK_PERIODS = 16;
  localparam int PAUSE_WINDOWS = 52;
  localparam int PAUSE_QUIET = 800;
  // Start the ENGINE_ENABLE write late enough that the boundary falls inside the offset range
  localparam int DISPATCH_WRITE_LEAD = 12;
  localparam int DISPATCH_WAIT = 200;
  localparam int DISPATCH_OFFSET_LIMIT = 64;
  // Seven engines fall behind by one window in 512 cycles, so the ring first overflows at about window 200.
  localparam int SEVEN_WINDOWS = 216;
  localparam int CLEAR_WRITE_LEAD = 12;
  localparam int CLEAR_OFFSET_LIMIT = 64;

  // ENGINE_ENABLE is set by reg_rst_n and kept by rst_n
  logic [7:0] enable_model = ALL_ENGINES;

  always @(negedge reg_rst_n)
    enable_model = ALL_ENGINES;

  // Log the first word of every window with its cycle, unwrapping out_window against next_q
  int unsigned first_word_q [$];
  int unsigned first_word_cycle [$];

  always @(negedge clk) begin
    if (checking && cycle >= ignore_until && out_valid === 1'b1 && out_word === 4'd0) begin
      first_word_q.push_back(next_q - 32'(8'(next_q[7:0] - out_window)));
      first_word_cycle.push_back(cycle);
    end
  end

  always @(negedge rst_n) begin
    first_word_q.delete();
    first_word_cycle.delete();
  end

  // Cycle of a window's first word, or -1 when it has not been sent
  function automatic longint first_word_at(int unsigned q);
    foreach (first_word_q[i])
      if (first_word_q[i] == q)
        return first_word_cycle[i];
    return -1;
  endfunction

  task automatic set_enables(logic [7:0] enables);
    reg_write_raw(ADDR_ENGINE_ENABLE, {24'($urandom), enables});
    enable_model = enables;
  endtask

  task automatic check_status_and_enables(bit any_dropped = 1'b0);
    check_counters(any_dropped);
    expect_read(ADDR_ENGINE_ENABLE, {24'd0, enable_model}, "ENGINE_ENABLE");
  endtask

  task automatic clear_overflow();
    reg_write_raw(ADDR_STATUS, 32'd1 << OVERFLOW);
    model_overflowed = 1'b0;
  endtask

  // Send windows at one per period cycles
  function automatic void push_spaced(int count, int first_content, int stride, int period);
    for (int i = 0; i < count; i++) begin
      push_window((first_content + i * stride) % WINDOWS);
      push_idle(period - BEATS);
    end
  endfunction

  // Throughput over whole input periods, phased to the start of window first_q
  task automatic measure_spaced(input int unsigned first_q, input int period, input int periods, output real figure);
    int words_at_start;
    while (!start_cycle.exists(first_q))
      @(negedge clk);
    while ((cycle - start_cycle[first_q]) % period != 0)
      @(negedge clk);
    words_at_start = words_seen;
    repeat (periods * period)
      @(negedge clk);
    figure = (words_seen - words_at_start) * 32.0 / (periods * period);
  endtask

  // End one run and start the next from both resets
  task automatic restart_run(string name);
    drain();
    check_pending(1'b0);
    if (swap_waiting != 0)
      fail("a swap was never resolved");
    phase($sformatf("%0d windows decided, %0d words, %0d short and %0d overflow discards",
                    decided_windows, words_seen, short_discards, overflow_discards));
    idle_noise = 1'b0;
    overflow_allowed = 1'b0;
    @(negedge clk);
    reset_both();
    wait_core_ready();
    run_name = {"test=", name};
    phase("both resets, then the next run");
  endtask

`include "mlse_top_tb_runs.svh"

  // Run selection
  initial begin
    string test;
    int seed;
    int unsigned watchdog_us;
    bit files_ok;
    int handle;
    string then_test;
    test = "workload";
    seed = 1;
    watchdog_us = 40;
    files_ok = 1'b1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (test == "one_disabled" || test == "full_rate_seven" || $test$plusargs("then="))
      watchdog_us = 120;
    run_name = {"test=", test};

    foreach (window_beats[i])
      window_beats[i] = 'x;
    foreach (expect_words[i])
      expect_words[i] = 'x;
    foreach (param_words[i])
      param_words[i] = 'x;
    foreach (shadow_model[r]) begin
      shadow_model[r] = '0;
      active_model[r] = '0;
    end
    handle = $fopen("tests/cases/windows.hex", "r");
    if (handle == 0) files_ok = 1'b0; else $fclose(handle);
    handle = $fopen("tests/cases/params.hex", "r");
    if (handle == 0) files_ok = 1'b0; else $fclose(handle);
    handle = $fopen("tests/cases/expect.hex", "r");
    if (handle == 0) files_ok = 1'b0; else $fclose(handle);
    if (files_ok) begin
      $readmemh("tests/cases/windows.hex", window_beats);
      $readmemh("tests/cases/params.hex", param_words);
      $readmemh("tests/cases/expect.hex", expect_words);
    end
    if (!files_ok || $isunknown(window_beats[WINDOWS * BEATS - 1]) || $isunknown(param_words[SETS * 18 - 1])
        || $isunknown(expect_words[SETS * WINDOWS * WORDS - 1])) begin
      $display("MISMATCH %s: the case files in tests/cases are missing or short", run_name);
      $display("BENCH FAIL");
      $finish;
    end

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: the run did not end within %0d us", watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // Start with both resets
    phase($sformatf("clk period %0.3f ns, seed %0d", period_ns, seed));
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reset_core_model();
    #20.0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    checking = 1'b1;
    ignore_until = cycle;
    wait_core_ready();

    case (test)
      "workload": run_workload();
      "bursts": run_bursts();
      "swaps": run_swaps();
      "ties": run_ties();
      "malformed": run_malformed();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "reg_reset": run_reg_reset();
      "resets": run_resets();
      "restarts": run_restarts();
      "random": run_random();
      "swap_timing": run_swap_timing();
      "one_disabled", "enable_changes", "full_rate_seven", "engine_registers": run_engine_tests(test);
      "swap_after_idle_load", "read_at_reg_reset": run_engine_tests(test);
      default: fail($sformatf("unknown run %s", test));
    endcase

    // A run of release 1.4 chained behind a released one, so that the sign-off
    // list of runs stays within its limit
    if ($value$plusargs("then=%s", then_test)) begin
      restart_run(then_test);
      run_engine_tests(then_test);
    end

    drain();
    check_pending(1'b0);
    if (swap_waiting != 0)
      fail("a swap was never resolved");
    phase($sformatf("%0d windows decided, %0d words, %0d short and %0d overflow discards",
                    decided_windows, words_seen, short_discards, overflow_discards));
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%s: %0d mismatches", run_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
