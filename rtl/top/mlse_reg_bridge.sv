// Register port bridge between reg_clk and clk

module mlse_reg_bridge (
  input  logic        reg_clk,
  input  logic        reg_side_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        core_side_rst_n,
  input  logic        core_rst_n,
  output logic        access,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } reg_state_t;

  reg_state_t  reg_state;
  logic        request_level;
  logic        ack_seen;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  logic        request_seen;
  logic        ack_level;
  logic [31:0] held_rdata;

  // Request side on reg_clk
  mlse_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_side_rst_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  // The held request is not reset, so that it stays stable for the access side
  // until that side's own reset arrives
  always_ff @(posedge reg_clk) begin
    if (reg_state == IDLE && reg_req) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_side_rst_n) begin
      reg_state <= IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      case (reg_state)
        IDLE: begin
          if (reg_req) begin
            reg_state <= REQUEST;
            request_level <= 1'b1;
          end
        end
        REQUEST: begin
          if (ack_seen) begin
            reg_state <= RELEASE;
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= held_write ? 32'd0 : held_rdata;
          end
        end
        RELEASE: begin
          if (!ack_seen) begin
            reg_state <= IDLE;
          end
        end
        default: begin
          reg_state <= IDLE;
        end
      endcase
    end
  end

  // Access side on clk
  mlse_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_side_rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  assign access = request_seen & ~ack_level & core_side_rst_n & core_rst_n;
  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;

  always_ff @(posedge clk) begin
    if (!core_side_rst_n) begin
      ack_level <= 1'b0;
    end else begin
      if (access) begin
        ack_level <= 1'b1;
      end else if (!request_seen) begin
        ack_level <= 1'b0;
      end
    end
  end

  // The read data is not reset, so that it stays stable for the request side,
  // which copies it with an acknowledge still in its synchronizer, until that
  // side's own reset arrives
  always_ff @(posedge clk) begin
    if (access) begin
      held_rdata <= access_rdata;
    end
  end

endmodule
