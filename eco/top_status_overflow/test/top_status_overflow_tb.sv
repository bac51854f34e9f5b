// STATUS overflow flag, directed test
`timescale 1ns/1ps

module top_status_overflow_tb;

  localparam real PERIOD_NS = 0.889;
  localparam int BEATS = 32;
  localparam logic [11:0] ADDR_SHADOW = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h041;
  localparam logic [11:0] ADDR_DISCARD_COUNT = 12'h043;
  localparam logic [31:0] DISCARDED = 32'h04;
  localparam logic [31:0] DROPPED = 32'h08;
  localparam logic [31:0] OVERFLOW = 32'h20;

  // PENDING, REFUSED and SWAP_VALID are left out of every STATUS check
  localparam logic [31:0] STATUS_MASK = 32'hFFFF_FFEC;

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
    .scan_en(1'b0),
    .scan_in(21'd0),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // The register clock starts at an odd offset so that its edges drift against clk
  initial begin
    #1.371;
    forever #2.0 reg_clk = ~reg_clk;
  end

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

  // Register port: hold the request until the acknowledge, drop it a cycle later
  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int count = 0;
    rdata = 'x;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    do begin
      @(negedge reg_clk);
      count++;
    end while (reg_ack !== 1'b1 && count < 200);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of %03h in 200 reg_clk cycles", write ? "write" : "read", addr));
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
  endtask

  task automatic write_status(logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, ADDR_STATUS, value, unused);
  endtask

  task automatic expect_status(logic [31:0] expected, string what);
    logic [31:0] status;
    reg_access(1'b0, ADDR_STATUS, '0, status);
    if ((status & STATUS_MASK) !== expected)
      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h", what, status, expected, STATUS_MASK));
    else
      phase($sformatf("%s: STATUS %08h", what, status));
  endtask

  // Bit 5 of other registers is read as before, flag set or clear
  task automatic expect_shadow_bit5(string what);
    logic [31:0] data;
    reg_access(1'b0, ADDR_SHADOW, '0, data);
    if (data !== 32'h0000_0020)
      fail($sformatf("%s: SHADOW_FIELD[0] %08h, expected 00000020", what, data));
    reg_access(1'b0, ADDR_SHADOW + 12'd1, '0, data);
    if (data !== 32'h0000_0000)
      fail($sformatf("%s: SHADOW_FIELD[1] %08h, expected 00000000", what, data));
  endtask

  // Input beats, random data, taken at the rising edge
  task automatic beat(bit start);
    @(negedge clk);
    in_valid = 1'b1;
    in_start = start;
    in_data = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic idle(int cycles);
    @(negedge clk);
    in_valid = 1'b0;
    in_start = 1'b0;
    in_data = '0;
    repeat (cycles - 1)
      @(negedge clk);
  endtask

  task automatic window(int beats = BEATS);
    for (int b = 0; b < beats; b++)
      beat(b == 0);
  endtask

  task automatic single_window(int beats = BEATS);
    window(beats);
    idle(1);
  endtask

  // Windows back to back at the full beat rate, more than the ring holds
  task automatic burst(int windows);
    logic [31:0] count_before;
    logic [31:0] count_after;
    reg_access(1'b0, ADDR_DISCARD_COUNT, '0, count_before);
    for (int w = 0; w < windows; w++)
      window();
    idle(64);
    reg_access(1'b0, ADDR_DISCARD_COUNT, '0, count_after);
    phase($sformatf("%0d windows back to back: DISCARD_COUNT %0d, then %0d", windows, count_before, count_after));
    if (count_after === count_before || $isunknown(count_after))
      fail("test fault: the burst discarded no window");
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
    idle(32);
  endtask

  task automatic reg_reset(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (cycles)
      @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (8)
      @(negedge reg_clk);
  endtask

  initial begin
    phase("both resets");
    fork
      core_reset(32);
      reg_reset(8);
    join
    expect_status('0, "after reset");
    begin
      logic [31:0] unused;
      reg_access(1'b1, ADDR_SHADOW, 32'h0000_0020, unused);
      reg_access(1'b1, ADDR_SHADOW + 12'd1, 32'h0000_0000, unused);
    end
    expect_shadow_bit5("flag clear");

    phase("a restart and a dropped beat, neither an overflow");
    window(4);
    single_window();
    expect_status(DISCARDED, "after a restart");
    beat(1'b0);
    idle(16);
    expect_status(DISCARDED | DROPPED, "after a dropped beat");
    write_status(DISCARDED | DROPPED);
    expect_status('0, "after clearing DISCARDED and DROPPED");

    phase("ring overflow");
    burst(80);
    expect_status(OVERFLOW | DISCARDED | DROPPED, "after the burst");
    idle(3000);
    expect_status(OVERFLOW | DISCARDED | DROPPED, "3000 cycles later");
    expect_shadow_bit5("flag set");

    phase("write 1 to clear");
    write_status(DISCARDED | DROPPED);
    expect_status(OVERFLOW, "after writing 1 to DISCARDED and DROPPED");
    write_status(~OVERFLOW);
    expect_status(OVERFLOW, "after writing 0 to OVERFLOW and 1 to every other bit");
    write_status(OVERFLOW);
    expect_status('0, "after writing 1 to OVERFLOW");
    expect_shadow_bit5("flag cleared");

    phase("set again, then the register-port reset and the core reset");
    burst(80);
    write_status(DISCARDED | DROPPED);
    expect_status(OVERFLOW, "after the second burst");
    reg_reset(4);
    expect_status(OVERFLOW, "after reg_rst_n alone");
    core_reset(16);
    expect_status('0, "after rst_n alone");

    if (errors != 0)
      $fatal(1, "eco test: FAIL, %0d errors", errors);
    $display("eco test: PASS");
    $finish;
  end

  initial begin
    #(40000 * PERIOD_NS);
    $fatal(1, "eco test: FAIL, time-out at cycle %0d", cycle);
  end

endmodule
