// Feed and table register stage beside one tile

module mlse_tile_port_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        feed_valid_in,
  input  logic        feed_start_in,
  input  logic        feed_bank_in,
  input  logic [3:0]  feed_slot_in,
  input  logic [31:0] feed_data_in,
  input  logic        tbl_valid_in,
  input  logic        tbl_bank_in,
  input  logic [5:0]  tbl_addr_in,
  input  logic [7:0]  tbl_data_in,

  output logic        feed_valid,
  output logic        feed_start,
  output logic        feed_bank,
  output logic [3:0]  feed_slot,
  output logic [31:0] feed_data,
  output logic        tbl_valid,
  output logic        tbl_bank,
  output logic [5:0]  tbl_addr,
  output logic [7:0]  tbl_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_start <= 1'b0;
      tbl_valid <= 1'b0;
    end else begin
      feed_valid <= feed_valid_in;
      feed_start <= feed_start_in;
      tbl_valid <= tbl_valid_in;
    end
  end

  // Load bank, slot, data and table words only with their valid, since the
  // tile reads them only then
  logic feed_clk;
  logic tbl_clk;

  mlse_clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (feed_valid_in),
    .test_enable (scan_en),
    .gated_clk   (feed_clk)
  );

  mlse_clock_gate u_tbl_gate (
    .clk         (clk),
    .enable      (tbl_valid_in),
    .test_enable (scan_en),
    .gated_clk   (tbl_clk)
  );

  always_ff @(posedge feed_clk) begin
    feed_bank <= feed_bank_in;
    feed_slot <= feed_slot_in;
    feed_data <= feed_data_in;
  end

  always_ff @(posedge tbl_clk) begin
    tbl_bank <= tbl_bank_in;
    tbl_addr <= tbl_addr_in;
    tbl_data <= tbl_data_in;
  end

endmodule
