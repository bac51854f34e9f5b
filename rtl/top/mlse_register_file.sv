// Register file

module mlse_register_file (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sets_rst_n,
  input  logic              enable_rst_n,
  input  logic              scan_en,

  input  logic              access,
  input  logic              access_write,
  input  logic [11:0]       access_addr,
  input  logic [31:0]       access_wdata,
  output logic [31:0]       access_rdata,

  input  logic [1:0]        discard_events,
  input  logic              drop_event,
  input  logic [31:0]       window_count,
  input  logic              load_done,
  input  logic              swap_record,
  input  logic [31:0]       swap_window,

  output logic              commit,
  output logic [7:0]        engine_enable,
  output logic [15:0][19:0] shadow_field,
  output logic [19:0]       shadow_tap0,
  output logic [19:0]       shadow_tap1
);

  localparam logic [11:0] ADDR_COMMIT = 12'h040;
  localparam logic [11:0] ADDR_STATUS = 12'h041;
  localparam logic [11:0] ADDR_SWAP_WINDOW = 12'h042;
  localparam logic [11:0] ADDR_DISCARD_COUNT = 12'h043;
  localparam logic [11:0] ADDR_REFUSAL_COUNT = 12'h044;
  localparam logic [11:0] ADDR_WINDOW_COUNT = 12'h045;
  localparam logic [11:0] ADDR_ENGINE_ENABLE = 12'h047;

  logic [17:0][19:0] shadow;
  logic [17:0][19:0] active;

  logic        pending;
  logic        refused;
  logic        discarded;
  logic        dropped;
  logic        swap_valid;
  logic        overflowed;
  logic [31:0] swap_window_q;
  logic [15:0] discard_count;
  logic [15:0] refusal_count;

  logic        write;
  logic        shadow_hit;
  logic        active_hit;
  logic        commit_hit;
  logic        refuse;
  logic        overflow_event;
  logic [16:0] discard_sum;

  // Decode the access
  assign write = access & access_write;
  assign shadow_hit = (access_addr[11:5] == 7'd0) & (access_addr[4:0] < 5'd18);
  assign active_hit = (access_addr[11:5] == 7'd1) & (access_addr[4:0] < 5'd18);
  assign commit_hit = (access_addr == ADDR_COMMIT);
  assign refuse = write & pending & (shadow_hit | commit_hit);
  assign commit = write & ~pending & commit_hit;

  // A discard that drops beats in the same cycle is a ring overflow, because
  // a restart drops none
  assign overflow_event = drop_event & (discard_events != 2'd0);

  // Shadow set, one clock gate per register
  for (genvar i = 0; i < 18; i++) begin : g_shadow
    logic shadow_clk;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write && !pending && shadow_hit && access_addr[4:0] == i) || !sets_rst_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (!sets_rst_n) begin
        shadow[i] <= '0;
      end else begin
        shadow[i] <= {access_wdata[25:16], access_wdata[9:0]};
      end
    end
  end

  // Active set, copied when the new table is loaded
  logic active_clk;

  mlse_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_done || !sets_rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!sets_rst_n) begin
      active <= '0;
    end else begin
      active <= shadow;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_field
    assign shadow_field[i] = shadow[i];
  end

  assign shadow_tap0 = shadow[16];
  assign shadow_tap1 = shadow[17];

  // Status and swap record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      refused <= 1'b0;
      discarded <= 1'b0;
      dropped <= 1'b0;
      swap_valid <= 1'b0;
      overflowed <= 1'b0;
      swap_window_q <= '0;
    end else begin
      if (commit) begin
        pending <= 1'b1;
      end else if (load_done) begin
        pending <= 1'b0;
      end

      // Events win over a write of 1 to their bit
      if (refuse) begin
        refused <= 1'b1;
      end else if (write && access_addr == ADDR_STATUS && access_wdata[1]) begin
        refused <= 1'b0;
      end
      if (discard_events != 2'd0) begin
        discarded <= 1'b1;
      end else if (write && access_addr == ADDR_STATUS && access_wdata[2]) begin
        discarded <= 1'b0;
      end
      if (drop_event) begin
        dropped <= 1'b1;
      end else if (write && access_addr == ADDR_STATUS && access_wdata[3]) begin
        dropped <= 1'b0;
      end
      if (overflow_event) begin
        overflowed <= 1'b1;
      end else if (write && access_addr == ADDR_STATUS && access_wdata[5]) begin
        overflowed <= 1'b0;
      end

      // A commit in the same cycle as the record leaves SWAP_VALID clear
      if (commit) begin
        swap_valid <= 1'b0;
      end else if (swap_record) begin
        swap_valid <= 1'b1;
      end
      if (swap_record) begin
        swap_window_q <= swap_window;
      end
    end
  end

  // Engine enables, set by the register port's reset alone, so that a core
  // reset keeps an engine that the host has left out
  always_ff @(posedge clk) begin
    if (!enable_rst_n) begin
      engine_enable <= 8'hFF;
    end else if (write && access_addr == ADDR_ENGINE_ENABLE) begin
      engine_enable <= access_wdata[7:0];
    end
  end

  // Saturating counters, cleared by any write
  assign discard_sum = {1'b0, discard_count} + {15'd0, discard_events};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_count <= '0;
      refusal_count <= '0;
    end else begin
      if (write && access_addr == ADDR_DISCARD_COUNT) begin
        discard_count <= '0;
      end else if (discard_sum[16]) begin
        discard_count <= 16'hFFFF;
      end else begin
        discard_count <= discard_sum[15:0];
      end
      if (write && access_addr == ADDR_REFUSAL_COUNT) begin
        refusal_count <= '0;
      end else if (refuse && refusal_count != 16'hFFFF) begin
        refusal_count <= refusal_count + 16'd1;
      end
    end
  end

  // Read data
  logic [19:0] shadow_read;
  logic [19:0] active_read;

  always_comb begin
    shadow_read = '0;
    active_read = '0;
    for (int i = 0; i < 18; i++) begin
      if (access_addr[4:0] == 5'(i)) begin
        shadow_read = shadow[i];
        active_read = active[i];
      end
    end
  end

  always_comb begin
    access_rdata = '0;
    if (shadow_hit) begin
      access_rdata = {6'd0, shadow_read[19:10], 6'd0, shadow_read[9:0]};
    end else if (active_hit) begin
      access_rdata = {6'd0, active_read[19:10], 6'd0, active_read[9:0]};
    end else begin
      case (access_addr)
        ADDR_STATUS: access_rdata = {26'd0, overflowed, swap_valid, dropped, discarded, refused, pending};
        ADDR_SWAP_WINDOW: access_rdata = swap_window_q;
        ADDR_DISCARD_COUNT: access_rdata = {16'd0, discard_count};
        ADDR_REFUSAL_COUNT: access_rdata = {16'd0, refusal_count};
        ADDR_WINDOW_COUNT: access_rdata = window_count;
        ADDR_ENGINE_ENABLE: access_rdata = {24'd0, engine_enable};
        default: access_rdata = '0;
      endcase
    end
  end

endmodule
