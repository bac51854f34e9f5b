// Reorder bank, 128 words of 64 bits

module mlse_reorder_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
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

  fakeram7_128x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (ram_clk),
    .ce_in   (ce)
  );

endmodule
