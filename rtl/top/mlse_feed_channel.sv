// Prefetch buffer and feed sender of one tile

module mlse_feed_channel (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0][127:0] return_data,
  input  logic              return_valid,
  input  logic [1:0]        return_source,
  input  logic              return_first,
  input  logic              return_last,
  input  logic              return_table,
  input  logic [3:0]        return_slot,

  input  logic              dispatch,
  input  logic              dispatch_bank,

  output logic              pop,
  output logic              busy,
  output logic [1:0]        bank_in_use,

  output logic              feed_valid,
  output logic              feed_start,
  output logic              feed_bank,
  output logic [3:0]        feed_slot,
  output logic [31:0]       feed_data
);

  // Prefetch buffer of four words
  logic [3:0][127:0] word_data;
  logic [3:0]        word_first;
  logic [3:0]        word_last;
  logic [3:0]        word_table;
  logic [3:0][3:0]   word_slot;
  logic [1:0]        write_ptr;
  logic [1:0]        read_ptr;
  logic [2:0]        count;

  // Sender state
  logic [1:0]        beat;
  logic [1:0]        gap;
  logic              window_open;
  logic              send;
  logic              word_done;
  logic              window_done;

  // Table bank records of dispatched windows
  logic [1:0]        record_valid;
  logic [1:0]        record_bank;
  logic [3:0]        retire_timer;
  logic              retire;

  for (genvar i = 0; i < 4; i++) begin : g_word
    logic word_clk;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      ((return_valid && write_ptr == i) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data[i] <= return_data[return_source];
      word_first[i] <= return_first;
      word_last[i] <= return_last;
      word_table[i] <= return_table;
      word_slot[i] <= return_slot;
    end
  end

  // Send one beat every four cycles while words are buffered
  assign send = (count != 3'd0) & (gap == 2'd0);
  assign word_done = send & (beat == 2'd3);
  assign window_done = word_done & word_last[read_ptr];
  assign pop = word_done;
  assign busy = (count != 3'd0) | window_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      beat <= '0;
      gap <= '0;
      window_open <= 1'b0;
    end else begin
      if (return_valid) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (word_done) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count + {2'd0, return_valid} - {2'd0, word_done};
      if (send) begin
        beat <= beat + 2'd1;
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      if (send && beat == 2'd0 && word_first[read_ptr]) begin
        window_open <= 1'b1;
      end else if (window_done) begin
        window_open <= 1'b0;
      end
    end
  end

  // Feed register at the spine. Bank, slot and data are not cleared, and are
  // loaded only for a beat, because the tile reads them only with valid and start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_start <= 1'b0;
    end else begin
      feed_valid <= send;
      feed_start <= send & (beat == 2'd0) & word_first[read_ptr];
    end
  end

  logic feed_clk;

  mlse_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_bank <= word_table[read_ptr];
    feed_slot <= word_slot[read_ptr];
    feed_data <= word_data[read_ptr][32 * beat +: 32];
  end

  // Keep each window's table bank until 8 cycles after its last beat
  assign retire = (retire_timer == 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_bank <= '0;
      retire_timer <= '0;
    end else begin
      if (window_done) begin
        retire_timer <= 4'd8;
      end else if (retire_timer != 4'd0) begin
        retire_timer <= retire_timer - 4'd1;
      end
      case ({dispatch, retire})
        2'b10: begin
          if (record_valid[0]) begin
            record_valid[1] <= 1'b1;
            record_bank[1] <= dispatch_bank;
          end else begin
            record_valid[0] <= 1'b1;
            record_bank[0] <= dispatch_bank;
          end
        end
        2'b01: begin
          record_valid <= {1'b0, record_valid[1]};
          record_bank <= {1'b0, record_bank[1]};
        end
        2'b11: begin
          if (record_valid[1]) begin
            record_valid <= 2'b11;
            record_bank <= {dispatch_bank, record_bank[1]};
          end else begin
            record_valid <= 2'b01;
            record_bank <= {1'b0, dispatch_bank};
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign bank_in_use[0] = (record_valid[0] & ~record_bank[0]) | (record_valid[1] & ~record_bank[1]);
  assign bank_in_use[1] = (record_valid[0] & record_bank[0]) | (record_valid[1] & record_bank[1]);

endmodule
