// Feed scheduler and input bank ports

module mlse_feed_scheduler (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  head_valid,
  input  logic [31:0]           head_window,
  output logic                  pop,

  input  logic                  write_enable,
  input  logic [1:0]            write_bank,
  input  logic [7:0]            write_addr,
  input  logic [127:0]          write_data,
  output logic [31:0]           slot_free,

  input  logic                  dispatch_bank,
  output logic                  dispatch,
  output logic [7:0]            dispatch_tile,
  output logic [3:0]            dispatch_slot,
  output logic [31:0]           dispatch_window,

  input  logic                  slot_sent,
  input  logic [3:0]            slot_sent_index,

  input  logic [7:0]            channel_pop,
  input  logic [7:0]            channel_busy,
  input  logic [7:0]            engine_enable,

  output logic [3:0]            ram_ce,
  output logic [3:0]            ram_we,
  output logic [3:0][7:0]       ram_addr,
  output logic [127:0]          ram_wdata,
  input  logic [3:0][127:0]     ram_rdata,

  output logic [3:0][127:0]     return_data,
  output logic [7:0]            return_valid,
  output logic [7:0][1:0]       return_source,
  output logic [7:0]            return_first,
  output logic [7:0]            return_last,
  output logic [7:0]            return_table,
  output logic [7:0][3:0]       return_slot
);

  // Read state of each tile's window
  logic [7:0]       read_active;
  logic [7:0]       read_done;
  logic [7:0][4:0]  read_ring;
  logic [7:0][4:0]  read_word;
  logic [7:0]       read_table;
  logic [7:0][3:0]  read_slot;
  logic [7:0][2:0]  credit;

  logic [15:0]      reorder_busy;
  logic [3:0]       dispatch_count;

  logic [7:0]       want_read;
  logic [7:0]       refill;
  logic [7:0]       granted;
  logic [7:0]       granted_last;

  // Bank request and grant
  logic [3:0][7:0]  request;
  logic [3:0][7:0]  request_refill;
  logic [3:0]       write_hit;
  logic [3:0]       grant_valid;
  logic [3:0][7:0]  grant;

  // Read tag pipeline
  typedef struct packed {
    logic       valid;
    logic [2:0] tile;
    logic       first;
    logic       last;
    logic       table_bank;
    logic [3:0] slot;
  } read_tag_t;

  read_tag_t [3:0] tag_issue;
  read_tag_t [3:0] tag_ram;
  read_tag_t [3:0] tag_return;

  // Dispatch to the lowest enabled tile whose buffer holds the last word of
  // its window. A tile disabled while it reads a window still reads it out.
  logic [7:0] ready;
  logic [7:0] ready_lowest;

  assign ready = ~read_active & engine_enable;
  assign ready_lowest = ready & (~ready + 8'd1);
  assign dispatch = head_valid & ~reorder_busy[dispatch_count] & (ready != 8'd0);
  assign dispatch_tile = dispatch ? ready_lowest : 8'd0;
  assign dispatch_slot = dispatch_count;
  assign dispatch_window = head_window;
  assign pop = dispatch;

  // Register read requests. A tile granted in the last cycle is masked, because
  // its request was registered before that grant took its credit.
  for (genvar t = 0; t < 8; t++) begin : g_request
    assign want_read[t] = read_active[t] & ~read_done[t] & (credit[t] != 3'd0);
    assign refill[t] = (read_word[t] != 5'd0) | channel_busy[t];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      request_refill <= '0;
      granted_last <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int t = 0; t < 8; t++) begin
          request[b][t] <= want_read[t] & (read_ring[t][1:0] == 2'(b));
          request_refill[b][t] <= want_read[t] & (read_ring[t][1:0] == 2'(b)) & refill[t];
        end
      end
      granted_last <= granted;
    end
  end

  // Arbitrate each bank: writes, then refills, then first reads
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0] candidate;
    logic [7:0] urgent;
    logic [7:0] chosen;
    logic [2:0] grant_tile;
    logic [7:0] read_addr;
    logic       read_first;
    logic       read_last;
    logic       read_bank;
    logic [3:0] read_reorder;

    assign write_hit[b] = write_enable & (write_bank == b);
    assign candidate = request[b] & ~granted_last;
    assign urgent = request_refill[b] & ~granted_last;
    assign chosen = (urgent != 8'd0) ? urgent : candidate;
    assign grant[b] = chosen & (~chosen + 8'd1);
    assign grant_valid[b] = (candidate != 8'd0) & ~write_hit[b];

    // Select the granted tile's read state
    always_comb begin
      grant_tile = 3'd0;
      read_addr = '0;
      read_first = 1'b0;
      read_last = 1'b0;
      read_bank = 1'b0;
      read_reorder = '0;
      for (int t = 0; t < 8; t++) begin
        if (grant[b][t]) begin
          grant_tile = grant_tile | t[2:0];
          read_addr = read_addr | {read_ring[t][4:2], read_word[t]};
          read_first = read_first | (read_word[t] == 5'd0);
          read_last = read_last | (read_word[t] == 5'd31);
          read_bank = read_bank | read_table[t];
          read_reorder = read_reorder | read_slot[t];
        end
      end
    end

    // Register the bank port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_ce[b] <= 1'b0;
        ram_we[b] <= 1'b0;
        ram_addr[b] <= '0;
        tag_issue[b] <= '0;
      end else begin
        ram_ce[b] <= write_hit[b] | grant_valid[b];
        ram_we[b] <= write_hit[b];
        ram_addr[b] <= write_hit[b] ? write_addr : read_addr;
        tag_issue[b].valid <= grant_valid[b];
        tag_issue[b].tile <= grant_tile;
        tag_issue[b].first <= read_first;
        tag_issue[b].last <= read_last;
        tag_issue[b].table_bank <= read_bank;
        tag_issue[b].slot <= read_reorder;
      end
    end

    // Follow the read through the SRAM
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tag_ram[b] <= '0;
        tag_return[b] <= '0;
      end else begin
        tag_ram[b] <= tag_issue[b];
        tag_return[b] <= tag_ram[b];
      end
    end

    // Register the SRAM output before any logic, only when a read returns.
    // The prefetch buffers take the word in the cycle after.
    logic return_take;
    logic return_clk;

    assign return_take = tag_ram[b].valid;

    // The bank's clock stops between accesses, so its output holds the last
    // word read, and a capture a cycle late would take that word rather than
    // an unknown value. Take the output only in the cycle after a read of
    // this bank. The check waits for the reset copy to have been high for
    // five cycles, because from a random start it can be high before the
    // reset has reached the bank's pipeline.
    assert property (@(posedge clk) !(rst_n === 1'b1 && $past(rst_n) === 1'b1 && $past(rst_n, 2) === 1'b1
                                      && $past(rst_n, 3) === 1'b1 && $past(rst_n, 4) === 1'b1)
                                    || return_take !== 1'b1 || $past(ram_ce[b] && !ram_we[b]) === 1'b1)
      else $error("input bank %0d: read data taken in a cycle that no read made valid", b);

    mlse_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (return_take),
      .test_enable (scan_en),
      .gated_clk   (return_clk)
    );

    always_ff @(posedge return_clk) begin
      return_data[b] <= ram_rdata[b];
    end
  end

  // Write data, shared by the four banks, taken only for a write
  logic write_clk;

  mlse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_wdata <= write_data;
  end

  // Route returned words to their tiles
  always_comb begin
    return_valid = '0;
    return_source = '0;
    return_first = '0;
    return_last = '0;
    return_table = '0;
    return_slot = '0;
    for (int b = 0; b < 4; b++) begin
      if (tag_return[b].valid) begin
        return_valid[tag_return[b].tile] = 1'b1;
        return_source[tag_return[b].tile] = b[1:0];
        return_first[tag_return[b].tile] = tag_return[b].first;
        return_last[tag_return[b].tile] = tag_return[b].last;
        return_table[tag_return[b].tile] = tag_return[b].table_bank;
        return_slot[tag_return[b].tile] = tag_return[b].slot;
      end
    end
  end

  // Tile read state
  always_comb begin
    granted = '0;
    for (int b = 0; b < 4; b++) begin
      if (grant_valid[b]) begin
        granted = granted | grant[b];
      end
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_tile
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_active[t] <= 1'b0;
        read_done[t] <= 1'b0;
        read_ring[t] <= '0;
        read_word[t] <= '0;
        read_table[t] <= 1'b0;
        read_slot[t] <= '0;
        credit[t] <= 3'd4;
      end else begin
        if (dispatch_tile[t]) begin
          read_active[t] <= 1'b1;
          read_done[t] <= 1'b0;
          read_ring[t] <= head_window[4:0];
          read_word[t] <= '0;
          read_table[t] <= dispatch_bank;
          read_slot[t] <= dispatch_count;
        end else begin
          if (granted[t]) begin
            read_done[t] <= (read_word[t] == 5'd31);
            read_word[t] <= read_word[t] + 5'd1;
          end
          if (return_valid[t] && return_last[t]) begin
            read_active[t] <= 1'b0;
          end
        end
        credit[t] <= credit[t] - {2'd0, granted[t]} + {2'd0, channel_pop[t]};
      end
    end
  end

  // Free a ring slot once its last word is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        slot_free[i] <= 1'b0;
        for (int t = 0; t < 8; t++) begin
          if (granted[t] && read_word[t] == 5'd31 && read_ring[t] == 5'(i)) begin
            slot_free[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Reorder slots in use, in dispatch order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reorder_busy <= '0;
      dispatch_count <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (dispatch && dispatch_count == 4'(i)) begin
          reorder_busy[i] <= 1'b1;
        end else if (slot_sent && slot_sent_index == 4'(i)) begin
          reorder_busy[i] <= 1'b0;
        end
      end
      if (dispatch) begin
        dispatch_count <= dispatch_count + 4'd1;
      end
    end
  end

endmodule
