// Tile wait for a window start, directed test
`timescale 1ns/1ps

module tile_wait_for_start_tb;

  localparam int WINDOWS = 64;
  localparam int SETS = 6;
  localparam int BEATS = 32;
  localparam int FEED_BEATS = 128;
  localparam int WORDS = 14;
  localparam int PATTERNS = 64;
  localparam int SET_TYPICAL = 1;
  localparam int SET_CHIRP = 2;
  localparam real PERIOD_NS = 0.889;

  logic [127:0] window_beats [WINDOWS * BEATS];
  logic [7:0] table_entries [SETS * PATTERNS];
  logic [63:0] expect_words [SETS * WINDOWS * WORDS];

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic feed_valid = 1'b0;
  logic feed_start = 1'b0;
  logic feed_bank = 1'b0;
  logic [3:0] feed_slot = '0;
  logic [31:0] feed_data = '0;
  logic tbl_valid = 1'b0;
  logic tbl_bank = 1'b0;
  logic [5:0] tbl_addr = '0;
  logic [7:0] tbl_data = '0;
  logic dec_valid;
  logic [63:0] dec_data;
  logic [3:0] dec_slot;
  logic [3:0] dec_word;
  logic [1:0] scan_out;

  mlse_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .feed_valid(feed_valid),
    .feed_start(feed_start),
    .feed_bank(feed_bank),
    .feed_slot(feed_slot),
    .feed_data(feed_data),
    .tbl_valid(tbl_valid),
    .tbl_bank(tbl_bank),
    .tbl_addr(tbl_addr),
    .tbl_data(tbl_data),
    .dec_valid(dec_valid),
    .dec_data(dec_data),
    .dec_slot(dec_slot),
    .dec_word(dec_word),
    .scan_en(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int unsigned cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Reporting
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("eco test: MISMATCH cycle %0d: %s", cycle, text);
  endfunction

  function automatic void phase(string text);
    $display("eco test: cycle %0d: %s", cycle, text);
  endfunction

  // Words that the tile owes, in order
  logic [63:0] owed_data [$];
  logic [3:0] owed_slot [$];
  int owed_word [$];
  string owed_what [$];
  int words_seen = 0;

  function automatic void owe_window(int set, int content, logic [3:0] slot, string what);
    for (int w = 0; w < WORDS; w++) begin
      owed_data.push_back(expect_words[(set * WINDOWS + content) * WORDS + w]);
      owed_slot.push_back(slot);
      owed_word.push_back(w);
      owed_what.push_back(what);
    end
  endfunction

  // Check every word against the front of the owed list
  always @(negedge clk) begin
    if (rst_n === 1'b1 && dec_valid !== 1'b0 && dec_valid !== 1'b1)
      fail($sformatf("dec_valid is %b", dec_valid));
    if (dec_valid === 1'b1) begin
      words_seen++;
      if (owed_data.size() == 0) begin
        fail($sformatf("word %0d (slot %0d) while the tile owes no word", dec_word, dec_slot));
      end else begin
        if (dec_data !== owed_data[0] || dec_slot !== owed_slot[0] || dec_word !== 4'(owed_word[0]))
          fail($sformatf("%s: word %0d slot %0d data %016h, expected word %0d slot %0d data %016h",
                         owed_what[0], dec_word, dec_slot, dec_data, owed_word[0], owed_slot[0], owed_data[0]));
        void'(owed_data.pop_front());
        void'(owed_slot.pop_front());
        void'(owed_word.pop_front());
        void'(owed_what.pop_front());
      end
    end
  end

  // Stimulus
  task automatic reset_tile(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    feed_valid = 1'b0;
    feed_start = 1'b0;
    tbl_valid = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (8)
      @(negedge clk);
  endtask

  task automatic load_table(bit bank, int set);
    for (int p = 0; p < PATTERNS; p++) begin
      @(negedge clk);
      tbl_valid = 1'b1;
      tbl_bank = bank;
      tbl_addr = 6'(p);
      tbl_data = table_entries[set * PATTERNS + p];
    end
    @(negedge clk);
    tbl_valid = 1'b0;
    repeat (4)
      @(negedge clk);
  endtask

  // Feed beats first to last of a window, one every 4 cycles; content -1 sends random data
  task automatic feed(int content, bit bank, logic [3:0] slot, int first, int last, bit start);
    for (int j = first; j <= last; j++) begin
      @(negedge clk);
      feed_valid = 1'b1;
      feed_start = start && j == first;
      feed_bank = bank;
      feed_slot = slot;
      if (content >= 0)
        feed_data = window_beats[content * BEATS + j / 4][32 * (j % 4) +: 32];
      else
        feed_data = $urandom;
      @(negedge clk);
      feed_valid = 1'b0;
      feed_start = 1'b0;
      feed_data = $urandom;
      repeat (2)
        @(negedge clk);
    end
  endtask

  // Wait, then require every owed word to have come
  task automatic settle(int cycles, string what);
    repeat (cycles)
      @(negedge clk);
    if (owed_data.size() != 0)
      fail($sformatf("%s: %0d owed words did not come in %0d cycles", what, owed_data.size(), cycles));
    owed_data.delete();
    owed_slot.delete();
    owed_word.delete();
    owed_what.delete();
    phase($sformatf("%s: %0d words so far", what, words_seen));
  endtask

  string cases = "tests/cases";

  initial begin
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/windows.hex"}, window_beats);
    $readmemh({cases, "/tables.hex"}, table_entries);
    $readmemh({cases, "/expect.hex"}, expect_words);
    if ($isunknown(expect_words[SETS * WINDOWS * WORDS - 1]) || $isunknown(table_entries[SETS * PATTERNS - 1]))
      $fatal(1, "eco test: FAIL, case files not read from %s", cases);

    phase("beats without a start after the first reset");
    reset_tile(4);
    load_table(1'b0, SET_TYPICAL);
    feed(-1, 1'b0, 4'd11, 0, FEED_BEATS - 1, 1'b0);
    settle(1200, "no start since reset");

    phase("two windows back to back after a start");
    owe_window(SET_TYPICAL, 5, 4'd3, "first window after the start");
    feed(5, 1'b0, 4'd3, 0, FEED_BEATS - 1, 1'b1);
    owe_window(SET_TYPICAL, 9, 4'd12, "second window");
    feed(9, 1'b0, 4'd12, 0, FEED_BEATS - 1, 1'b1);
    settle(1200, "windows after the start");

    // The reset comes before the first word of the open window can leave
    phase("tile reset 16 beats into a window, then the rest of its beats");
    reset_tile(4);
    load_table(1'b0, SET_TYPICAL);
    feed(5, 1'b0, 4'd6, 0, 15, 1'b1);
    reset_tile(2);
    load_table(1'b1, SET_CHIRP);
    feed(5, 1'b1, 4'd6, 16, FEED_BEATS - 1, 1'b0);
    settle(1200, "rest of the window after the reset");

    phase("window after the reset, on bank 1");
    owe_window(SET_CHIRP, 9, 4'd7, "window after the reset");
    feed(9, 1'b1, 4'd7, 0, FEED_BEATS - 1, 1'b1);
    settle(1200, "window after the reset");

    if (words_seen != 3 * WORDS)
      fail($sformatf("%0d words in all, expected %0d", words_seen, 3 * WORDS));
    if (errors != 0)
      $fatal(1, "eco test: FAIL, %0d errors", errors);
    $display("eco test: PASS, %0d words checked", words_seen);
    $finish;
  end

  initial begin
    #(20000 * PERIOD_NS);
    $fatal(1, "eco test: FAIL, time-out at cycle %0d", cycle);
  end

endmodule
