// Output collector, reorder buffer and sender

module mlse_output_reorder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [7:0]       dec_valid,
  input  logic [7:0][63:0] dec_data,
  input  logic [7:0][3:0]  dec_slot,
  input  logic [7:0][3:0]  dec_word,

  input  logic             dispatch,
  input  logic [3:0]       dispatch_slot,
  input  logic [7:0]       dispatch_window,

  output logic             slot_sent,
  output logic [3:0]       slot_sent_index,

  output logic [1:0]       ram_ce,
  output logic [1:0]       ram_we,
  output logic [1:0][6:0]  ram_addr,
  output logic [1:0][63:0] ram_wdata,
  input  logic [1:0][63:0] ram_rdata,

  output logic             out_valid,
  output logic [63:0]      out_data,
  output logic [7:0]       out_window,
  output logic [3:0]       out_word
);

  logic [7:0]       word_seen;
  logic [7:0][3:0]  word_slot;
  logic [7:0][3:0]  word_index;
  logic [7:0]       pending;
  logic [1:0]       write_hit;
  logic [1:0][7:0]  write_grant;
  logic [7:0]       granted;
  logic [7:0][3:0]  release_timer;
  logic [7:0]       released;
  logic [15:0][3:0] words_written;
  logic [15:0][7:0] slot_window;

  logic [3:0]       send_slot;
  logic [3:0]       send_word;
  logic             send_ready;
  logic             send_read;

  typedef struct packed {
    logic       valid;
    logic       bank;
    logic       last;
    logic [3:0] slot;
    logic [7:0] window;
    logic [3:0] word;
  } send_tag_t;

  send_tag_t tag_issue;
  send_tag_t tag_ram;
  send_tag_t tag_out;

  logic [1:0][63:0] read_data;

  // Flag each new word until it is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_seen <= '0;
      pending <= '0;
    end else begin
      word_seen <= dec_valid;
      pending <= (pending & ~granted) | word_seen;
    end
  end

  // Register slot and index at the spine
  always_ff @(posedge clk) begin
    word_slot <= dec_slot;
    word_index <= dec_word;
  end

  // Arbitrate each reorder bank among the pending tiles
  for (genvar b = 0; b < 2; b++) begin : g_collect
    logic [7:0] candidate;
    logic [2:0] tile;

    for (genvar t = 0; t < 8; t++) begin : g_candidate
      assign candidate[t] = pending[t] & (word_slot[t][0] == b);
    end

    assign write_grant[b] = candidate & (~candidate + 8'd1);
    assign write_hit[b] = (candidate != 8'd0);

    always_comb begin
      tile = 3'd0;
      for (int t = 0; t < 8; t++) begin
        if (write_grant[b][t]) begin
          tile = t[2:0];
        end
      end
    end

    // Register the bank port, writes before the sender's reads
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_ce[b] <= 1'b0;
        ram_we[b] <= 1'b0;
        ram_addr[b] <= '0;
      end else begin
        ram_ce[b] <= write_hit[b] | (send_read & (send_slot[0] == b));
        ram_we[b] <= write_hit[b];
        ram_addr[b] <= write_hit[b] ? {word_slot[tile][3:1], word_index[tile]} : {send_slot[3:1], send_word};
      end
    end

    // Take write data only for a write, and the SRAM output only when a read
    // of this bank returns
    logic write_clk;
    logic read_take;
    logic read_clk;

    assign read_take = tag_ram.valid & (tag_ram.bank == b);

    // The bank's clock stops between accesses, so its output holds the last
    // word read, and a capture a cycle late would take that word rather than
    // an unknown value. Take the output only in the cycle after a read of
    // this bank. The check waits for the reset copy to have been high for
    // five cycles, because from a random start it can be high before the
    // reset has reached the bank's pipeline.
    assert property (@(posedge clk) !(rst_n === 1'b1 && $past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1
                                      && $past(rst_n, 3) === 1'b1 && $past(rst_n, 4) === 1'b1)
                                    || read_take !== 1'b1 || $past(ram_ce[b] && !ram_we[b]) === 1'b1)
      else $error("reorder bank %0d: read data taken in a cycle that no read made valid", b);

    mlse_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_hit[b]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    mlse_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_take),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    always_ff @(posedge write_clk) begin
      ram_wdata[b] <= dec_data[tile];
    end

    always_ff @(posedge read_clk) begin
      read_data[b] <= ram_rdata[b];
    end
  end

  assign granted = write_grant[0] | write_grant[1];

  // Release each word to the sender a fixed 9 cycles after it was seen, once
  // every word of the same cycle has been written. The constant delay keeps the
  // output timing independent of which tile decoded the window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_timer <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if (word_seen[t]) begin
          release_timer[t] <= 4'd9;
        end else if (release_timer[t] != 4'd0) begin
          release_timer[t] <= release_timer[t] - 4'd1;
        end
      end
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_release
    assign released[t] = (release_timer[t] == 4'd1);
  end

  // Count released words of each reorder slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_written <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (send_read && send_word == 4'd13 && send_slot == 4'(s)) begin
          words_written[s] <= '0;
        end else begin
          for (int t = 0; t < 8; t++) begin
            if (released[t] && word_slot[t] == 4'(s)) begin
              words_written[s] <= words_written[s] + 4'd1;
            end
          end
        end
      end
    end
  end

  // Window number of each reorder slot
  for (genvar s = 0; s < 16; s++) begin : g_slot
    logic slot_clk;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      (dispatch & (dispatch_slot == s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_window[s] <= dispatch_window;
    end
  end

  // Read the words in dispatch order
  assign send_ready = (words_written[send_slot] > send_word);
  assign send_read = send_ready & ~write_hit[send_slot[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_slot <= '0;
      send_word <= '0;
      tag_issue <= '0;
      tag_ram <= '0;
      tag_out <= '0;
    end else begin
      if (send_read) begin
        if (send_word == 4'd13) begin
          send_word <= '0;
          send_slot <= send_slot + 4'd1;
        end else begin
          send_word <= send_word + 4'd1;
        end
      end
      tag_issue.valid <= send_read;
      tag_issue.bank <= send_slot[0];
      tag_issue.last <= (send_word == 4'd13);
      tag_issue.slot <= send_slot;
      tag_issue.window <= slot_window[send_slot];
      tag_issue.word <= send_word;
      tag_ram <= tag_issue;
      tag_out <= tag_ram;
    end
  end

  // Output register at the east pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_window <= '0;
      out_word <= '0;
      slot_sent <= 1'b0;
      slot_sent_index <= '0;
    end else begin
      out_valid <= tag_out.valid;
      out_data <= tag_out.valid ? read_data[tag_out.bank] : 64'd0;
      out_window <= tag_out.valid ? tag_out.window : 8'd0;
      out_word <= tag_out.valid ? tag_out.word : 4'd0;
      slot_sent <= tag_out.valid & tag_out.last;
      slot_sent_index <= tag_out.slot;
    end
  end

endmodule
