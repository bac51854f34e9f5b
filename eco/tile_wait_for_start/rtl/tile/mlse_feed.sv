// Feed port and sample issue

module mlse_feed #(
  parameter int SURVIVOR_DEPTH = 32
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            feed_valid,
  input  logic            feed_start,
  input  logic            feed_bank,
  input  logic [3:0]      feed_slot,
  input  logic [31:0]     feed_data,
  output logic            sample_valid,
  output logic            sample_start,
  output logic            sample_decide,
  output logic            sample_last,
  output logic [7:0]      sample_bank,
  output logic [3:0][7:0] sample,
  output logic [3:0]      window_slot
);

  localparam int FIRST_DECIDE_STEP = SURVIVOR_DEPTH + 31;
  localparam int LAST_DECIDE_STEP = (SURVIVOR_DEPTH + 478 < 511) ? SURVIVOR_DEPTH + 478 : 511;

  logic        started;
  logic        port_valid;
  logic        port_start;
  logic        port_bank;
  logic [3:0]  port_slot;
  logic [31:0] port_data;
  logic [31:8] beat;
  logic [3:0]  lane_valid;
  logic        beat_start;
  logic [7:0]  window_bank;
  logic [8:0]  step;

  // Register the port. Beats before the first window start after reset are
  // dropped, so that a feed that begins mid-window is not decoded.
  always_ff @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      if (feed_valid && feed_start) begin
        started <= 1'b1;
      end
      port_valid <= feed_valid & (feed_start | started);
    end
  end

  always_ff @(posedge clk) begin
    port_start <= feed_start;
    port_bank <= feed_bank;
    port_slot <= feed_slot;
    port_data <= feed_data;
  end

  // Issue one sample per cycle, in one copy for each 16 patterns
  always_ff @(posedge clk) begin
    if (port_valid) begin
      beat <= port_data[31:8];
      sample <= {4{port_data[7:0]}};
    end else begin
      beat <= {8'd0, beat[31:16]};
      sample <= {4{beat[15:8]}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_valid <= 4'd0;
      beat_start <= 1'b0;
    end else if (port_valid) begin
      lane_valid <= 4'b1111;
      beat_start <= port_start;
    end else begin
      lane_valid <= {1'b0, lane_valid[3:1]};
      beat_start <= 1'b0;
    end
  end

  // Hold the window's bank, one copy for each eight table entries, and its reorder slot
  always_ff @(posedge clk) begin
    if (port_valid && port_start) begin
      window_bank <= {8{port_bank}};
      window_slot <= port_slot;
    end
  end

  // Count steps within the window
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= 9'd0;
    end else if (port_valid && port_start) begin
      step <= 9'd0;
    end else if (lane_valid[0]) begin
      step <= step + 9'd1;
    end
  end

  assign sample_valid = lane_valid[0];
  assign sample_start = beat_start;
  assign sample_bank = window_bank;
  assign sample_decide = lane_valid[0] && (step >= 9'(FIRST_DECIDE_STEP)) && (step <= 9'(LAST_DECIDE_STEP));
  assign sample_last = lane_valid[0] && (step == 9'd511);

endmodule
