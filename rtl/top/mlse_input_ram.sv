// Input ring bank, 256 words of 128 bits

module mlse_input_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic ram_clk;

  // Clock the macro only in cycles that access it. Its clock pin draws the
  // same energy on every edge whether the enable is high or not.
  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (ram_clk),
    .ce_in   (ce)
  );

endmodule
