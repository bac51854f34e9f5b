// MLSE block top

module mlse_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  input  logic         in_start,
  input  logic [127:0] in_data,

  output logic         out_valid,
  output logic [63:0]  out_data,
  output logic [7:0]   out_window,
  output logic [3:0]   out_word,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // Resets
  logic       writer_rst_n;
  logic       scheduler_rst_n;
  logic [7:0] channel_rst_n;
  logic [7:0] tile_rst_n;
  logic       field_rst_n;
  logic       regs_rst_n;
  logic       sets_rst_n;
  logic       output_rst_n;
  logic       bridge_core_rst_n;
  logic       bridge_reg_rst_n;

  // Input writer and window queue
  logic         write_enable;
  logic [1:0]   write_bank;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         complete_valid;
  logic [31:0]  complete_window;
  logic [1:0]   discard_events;
  logic         drop_event;
  logic [31:0]  window_count;
  logic [31:0]  slot_free;
  logic         head_valid;
  logic [31:0]  head_window;
  logic         pop;

  // Scheduler and input SRAMs
  logic                 dispatch;
  logic [7:0]           dispatch_tile;
  logic [3:0]           dispatch_slot;
  logic [31:0]          dispatch_window;
  logic                 dispatch_bank;
  logic                 slot_sent;
  logic [3:0]           slot_sent_index;
  logic [7:0]           channel_pop;
  logic [7:0]           channel_busy;
  logic [7:0]           engine_enable;
  logic [7:0][1:0]      channel_bank_in_use;
  logic [3:0]           input_ce;
  logic [3:0]           input_we;
  logic [3:0][7:0]      input_addr;
  logic [127:0]         input_wdata;
  logic [3:0][127:0]    input_rdata;
  logic [3:0][127:0]    return_data;
  logic [7:0]           return_valid;
  logic [7:0][1:0]      return_source;
  logic [7:0]           return_first;
  logic [7:0]           return_last;
  logic [7:0]           return_table;
  logic [7:0][3:0]      return_slot;

  // Field model and registers
  logic              access;
  logic              access_write;
  logic [11:0]       access_addr;
  logic [31:0]       access_wdata;
  logic [31:0]       access_rdata;
  logic              commit;
  logic [15:0][19:0] shadow_field;
  logic [19:0]       shadow_tap0;
  logic [19:0]       shadow_tap1;
  logic              active_bank;
  logic              load_done;
  logic              swap_owed;
  logic [1:0]        bank_in_use;
  logic              tbl_valid;
  logic              tbl_bank;
  logic [5:0]        tbl_addr;
  logic [7:0]        tbl_data;

  // Tile ports
  logic [7:0]        feed_valid;
  logic [7:0]        feed_start;
  logic [7:0]        feed_bank;
  logic [7:0][3:0]   feed_slot;
  logic [7:0][31:0]  feed_data;
  logic [7:0]        tile_feed_valid;
  logic [7:0]        tile_feed_start;
  logic [7:0]        tile_feed_bank;
  logic [7:0][3:0]   tile_feed_slot;
  logic [7:0][31:0]  tile_feed_data;
  logic [7:0]        tile_tbl_valid;
  logic [7:0]        tile_tbl_bank;
  logic [7:0][5:0]   tile_tbl_addr;
  logic [7:0][7:0]   tile_tbl_data;
  logic [7:0]        dec_valid;
  logic [7:0][63:0]  dec_data;
  logic [7:0][3:0]   dec_slot;
  logic [7:0][3:0]   dec_word;

  // Output SRAMs
  logic [1:0]       reorder_ce;
  logic [1:0]       reorder_we;
  logic [1:0][6:0]  reorder_addr;
  logic [1:0][63:0] reorder_wdata;
  logic [1:0][63:0] reorder_rdata;

  mlse_reset_ctrl u_reset (
    .clk               (clk),
    .reg_clk           (reg_clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .writer_rst_n      (writer_rst_n),
    .scheduler_rst_n   (scheduler_rst_n),
    .channel_rst_n     (channel_rst_n),
    .tile_rst_n        (tile_rst_n),
    .field_rst_n       (field_rst_n),
    .regs_rst_n        (regs_rst_n),
    .sets_rst_n        (sets_rst_n),
    .output_rst_n      (output_rst_n),
    .bridge_core_rst_n (bridge_core_rst_n),
    .bridge_reg_rst_n  (bridge_reg_rst_n)
  );

  mlse_input_writer u_writer (
    .clk             (clk),
    .rst_n           (writer_rst_n),
    .in_valid        (in_valid),
    .in_start        (in_start),
    .in_data         (in_data),
    .slot_free       (slot_free),
    .write_enable    (write_enable),
    .write_bank      (write_bank),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .complete_valid  (complete_valid),
    .complete_window (complete_window),
    .discard_events  (discard_events),
    .drop_event      (drop_event),
    .window_count    (window_count)
  );

  mlse_window_queue u_queue (
    .clk         (clk),
    .rst_n       (scheduler_rst_n),
    .scan_en     (scan_en),
    .push        (complete_valid),
    .push_window (complete_window),
    .pop         (pop),
    .head_valid  (head_valid),
    .head_window (head_window)
  );

  mlse_feed_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (scheduler_rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_window     (head_window),
    .pop             (pop),
    .write_enable    (write_enable),
    .write_bank      (write_bank),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .slot_free       (slot_free),
    .dispatch_bank   (dispatch_bank),
    .dispatch        (dispatch),
    .dispatch_tile   (dispatch_tile),
    .dispatch_slot   (dispatch_slot),
    .dispatch_window (dispatch_window),
    .slot_sent       (slot_sent),
    .slot_sent_index (slot_sent_index),
    .channel_pop     (channel_pop),
    .channel_busy    (channel_busy),
    .engine_enable   (engine_enable),
    .ram_ce          (input_ce),
    .ram_we          (input_we),
    .ram_addr        (input_addr),
    .ram_wdata       (input_wdata),
    .ram_rdata       (input_rdata),
    .return_data     (return_data),
    .return_valid    (return_valid),
    .return_source   (return_source),
    .return_first    (return_first),
    .return_last     (return_last),
    .return_table    (return_table),
    .return_slot     (return_slot)
  );

  for (genvar b = 0; b < 4; b++) begin : g_input_ram
    mlse_input_ram u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (input_ce[b]),
      .we      (input_we[b]),
      .addr    (input_addr[b]),
      .wdata   (input_wdata),
      .rdata   (input_rdata[b])
    );
  end

  // A dispatch in the cycle that the load completes takes the new bank
  assign dispatch_bank = active_bank ^ load_done;

  // A load that completes with no dispatch owes its record to the next
  // dispatch, unless an accepted COMMIT comes first: that window would take
  // the older set, so the record is dropped and the new load owes its own.
  always_ff @(posedge clk) begin
    if (!field_rst_n) begin
      swap_owed <= 1'b0;
    end else if (commit) begin
      swap_owed <= 1'b0;
    end else if (load_done) begin
      swap_owed <= ~dispatch;
    end else if (dispatch) begin
      swap_owed <= 1'b0;
    end
  end

  always_comb begin
    bank_in_use = '0;
    for (int t = 0; t < 8; t++) begin
      bank_in_use = bank_in_use | channel_bank_in_use[t];
    end
  end

  mlse_field_model u_field (
    .clk         (clk),
    .rst_n       (field_rst_n),
    .commit      (commit),
    .field       (shadow_field),
    .tap0        (shadow_tap0),
    .tap1        (shadow_tap1),
    .bank_in_use (bank_in_use),
    .active_bank (active_bank),
    .load_done   (load_done),
    .tbl_valid   (tbl_valid),
    .tbl_bank    (tbl_bank),
    .tbl_addr    (tbl_addr),
    .tbl_data    (tbl_data)
  );

  mlse_register_file u_registers (
    .clk            (clk),
    .rst_n          (regs_rst_n),
    .sets_rst_n     (sets_rst_n),
    .enable_rst_n   (bridge_core_rst_n),
    .scan_en        (scan_en),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .discard_events (discard_events),
    .drop_event     (drop_event),
    .window_count   (window_count),
    .load_done      (load_done),
    .swap_record    (dispatch & (load_done | swap_owed)),
    .swap_window    (dispatch_window),
    .commit         (commit),
    .engine_enable  (engine_enable),
    .shadow_field   (shadow_field),
    .shadow_tap0    (shadow_tap0),
    .shadow_tap1    (shadow_tap1)
  );

  mlse_reg_bridge u_bridge (
    .reg_clk         (reg_clk),
    .reg_side_rst_n  (bridge_reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk             (clk),
    .core_side_rst_n (bridge_core_rst_n),
    .core_rst_n      (regs_rst_n),
    .access          (access),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata)
  );

  // Feed channels, port stages and tiles
  for (genvar t = 0; t < 8; t++) begin : g_lane
    mlse_feed_channel u_channel (
      .clk           (clk),
      .rst_n         (channel_rst_n[t]),
      .scan_en       (scan_en),
      .return_data   (return_data),
      .return_valid  (return_valid[t]),
      .return_source (return_source[t]),
      .return_first  (return_first[t]),
      .return_last   (return_last[t]),
      .return_table  (return_table[t]),
      .return_slot   (return_slot[t]),
      .dispatch      (dispatch_tile[t]),
      .dispatch_bank (dispatch_bank),
      .pop           (channel_pop[t]),
      .busy          (channel_busy[t]),
      .bank_in_use   (channel_bank_in_use[t]),
      .feed_valid    (feed_valid[t]),
      .feed_start    (feed_start[t]),
      .feed_bank     (feed_bank[t]),
      .feed_slot     (feed_slot[t]),
      .feed_data     (feed_data[t])
    );

    mlse_tile_port_stage u_stage (
      .clk           (clk),
      .rst_n         (channel_rst_n[t]),
      .scan_en       (scan_en),
      .feed_valid_in (feed_valid[t]),
      .feed_start_in (feed_start[t]),
      .feed_bank_in  (feed_bank[t]),
      .feed_slot_in  (feed_slot[t]),
      .feed_data_in  (feed_data[t]),
      .tbl_valid_in  (tbl_valid),
      .tbl_bank_in   (tbl_bank),
      .tbl_addr_in   (tbl_addr),
      .tbl_data_in   (tbl_data),
      .feed_valid    (tile_feed_valid[t]),
      .feed_start    (tile_feed_start[t]),
      .feed_bank     (tile_feed_bank[t]),
      .feed_slot     (tile_feed_slot[t]),
      .feed_data     (tile_feed_data[t]),
      .tbl_valid     (tile_tbl_valid[t]),
      .tbl_bank      (tile_tbl_bank[t]),
      .tbl_addr      (tile_tbl_addr[t]),
      .tbl_data      (tile_tbl_data[t])
    );
  end

  mlse_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (tile_rst_n[0]),
    .feed_valid (tile_feed_valid[0]),
    .feed_start (tile_feed_start[0]),
    .feed_bank  (tile_feed_bank[0]),
    .feed_slot  (tile_feed_slot[0]),
    .feed_data  (tile_feed_data[0]),
    .tbl_valid  (tile_tbl_valid[0]),
    .tbl_bank   (tile_tbl_bank[0]),
    .tbl_addr   (tile_tbl_addr[0]),
    .tbl_data   (tile_tbl_data[0]),
    .dec_valid  (dec_valid[0]),
    .dec_data   (dec_data[0]),
    .dec_slot   (dec_slot[0]),
    .dec_word   (dec_word[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0])
  );

  mlse_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (tile_rst_n[1]),
    .feed_valid (tile_feed_valid[1]),
    .feed_start (tile_feed_start[1]),
    .feed_bank  (tile_feed_bank[1]),
    .feed_slot  (tile_feed_slot[1]),
    .feed_data  (tile_feed_data[1]),
    .tbl_valid  (tile_tbl_valid[1]),
    .tbl_bank   (tile_tbl_bank[1]),
    .tbl_addr   (tile_tbl_addr[1]),
    .tbl_data   (tile_tbl_data[1]),
    .dec_valid  (dec_valid[1]),
    .dec_data   (dec_data[1]),
    .dec_slot   (dec_slot[1]),
    .dec_word   (dec_word[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2])
  );

  mlse_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (tile_rst_n[2]),
    .feed_valid (tile_feed_valid[2]),
    .feed_start (tile_feed_start[2]),
    .feed_bank  (tile_feed_bank[2]),
    .feed_slot  (tile_feed_slot[2]),
    .feed_data  (tile_feed_data[2]),
    .tbl_valid  (tile_tbl_valid[2]),
    .tbl_bank   (tile_tbl_bank[2]),
    .tbl_addr   (tile_tbl_addr[2]),
    .tbl_data   (tile_tbl_data[2]),
    .dec_valid  (dec_valid[2]),
    .dec_data   (dec_data[2]),
    .dec_slot   (dec_slot[2]),
    .dec_word   (dec_word[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4])
  );

  mlse_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (tile_rst_n[3]),
    .feed_valid (tile_feed_valid[3]),
    .feed_start (tile_feed_start[3]),
    .feed_bank  (tile_feed_bank[3]),
    .feed_slot  (tile_feed_slot[3]),
    .feed_data  (tile_feed_data[3]),
    .tbl_valid  (tile_tbl_valid[3]),
    .tbl_bank   (tile_tbl_bank[3]),
    .tbl_addr   (tile_tbl_addr[3]),
    .tbl_data   (tile_tbl_data[3]),
    .dec_valid  (dec_valid[3]),
    .dec_data   (dec_data[3]),
    .dec_slot   (dec_slot[3]),
    .dec_word   (dec_word[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6])
  );

  mlse_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (tile_rst_n[4]),
    .feed_valid (tile_feed_valid[4]),
    .feed_start (tile_feed_start[4]),
    .feed_bank  (tile_feed_bank[4]),
    .feed_slot  (tile_feed_slot[4]),
    .feed_data  (tile_feed_data[4]),
    .tbl_valid  (tile_tbl_valid[4]),
    .tbl_bank   (tile_tbl_bank[4]),
    .tbl_addr   (tile_tbl_addr[4]),
    .tbl_data   (tile_tbl_data[4]),
    .dec_valid  (dec_valid[4]),
    .dec_data   (dec_data[4]),
    .dec_slot   (dec_slot[4]),
    .dec_word   (dec_word[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:8]),
    .scan_out   (scan_out[9:8])
  );

  mlse_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (tile_rst_n[5]),
    .feed_valid (tile_feed_valid[5]),
    .feed_start (tile_feed_start[5]),
    .feed_bank  (tile_feed_bank[5]),
    .feed_slot  (tile_feed_slot[5]),
    .feed_data  (tile_feed_data[5]),
    .tbl_valid  (tile_tbl_valid[5]),
    .tbl_bank   (tile_tbl_bank[5]),
    .tbl_addr   (tile_tbl_addr[5]),
    .tbl_data   (tile_tbl_data[5]),
    .dec_valid  (dec_valid[5]),
    .dec_data   (dec_data[5]),
    .dec_slot   (dec_slot[5]),
    .dec_word   (dec_word[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:10]),
    .scan_out   (scan_out[11:10])
  );

  mlse_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (tile_rst_n[6]),
    .feed_valid (tile_feed_valid[6]),
    .feed_start (tile_feed_start[6]),
    .feed_bank  (tile_feed_bank[6]),
    .feed_slot  (tile_feed_slot[6]),
    .feed_data  (tile_feed_data[6]),
    .tbl_valid  (tile_tbl_valid[6]),
    .tbl_bank   (tile_tbl_bank[6]),
    .tbl_addr   (tile_tbl_addr[6]),
    .tbl_data   (tile_tbl_data[6]),
    .dec_valid  (dec_valid[6]),
    .dec_data   (dec_data[6]),
    .dec_slot   (dec_slot[6]),
    .dec_word   (dec_word[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[13:12]),
    .scan_out   (scan_out[13:12])
  );

  mlse_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (tile_rst_n[7]),
    .feed_valid (tile_feed_valid[7]),
    .feed_start (tile_feed_start[7]),
    .feed_bank  (tile_feed_bank[7]),
    .feed_slot  (tile_feed_slot[7]),
    .feed_data  (tile_feed_data[7]),
    .tbl_valid  (tile_tbl_valid[7]),
    .tbl_bank   (tile_tbl_bank[7]),
    .tbl_addr   (tile_tbl_addr[7]),
    .tbl_data   (tile_tbl_data[7]),
    .dec_valid  (dec_valid[7]),
    .dec_data   (dec_data[7]),
    .dec_slot   (dec_slot[7]),
    .dec_word   (dec_word[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:14]),
    .scan_out   (scan_out[15:14])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[20:16] = 5'd0;

  mlse_output_reorder u_output (
    .clk             (clk),
    .rst_n           (output_rst_n),
    .scan_en         (scan_en),
    .dec_valid       (dec_valid),
    .dec_data        (dec_data),
    .dec_slot        (dec_slot),
    .dec_word        (dec_word),
    .dispatch        (dispatch),
    .dispatch_slot   (dispatch_slot),
    .dispatch_window (dispatch_window[7:0]),
    .slot_sent       (slot_sent),
    .slot_sent_index (slot_sent_index),
    .ram_ce          (reorder_ce),
    .ram_we          (reorder_we),
    .ram_addr        (reorder_addr),
    .ram_wdata       (reorder_wdata),
    .ram_rdata       (reorder_rdata),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_window      (out_window),
    .out_word        (out_word)
  );

  for (genvar b = 0; b < 2; b++) begin : g_reorder_ram
    mlse_reorder_ram u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (reorder_ce[b]),
      .we      (reorder_we[b]),
      .addr    (reorder_addr[b]),
      .wdata   (reorder_wdata[b]),
      .rdata   (reorder_rdata[b])
    );
  end

endmodule
