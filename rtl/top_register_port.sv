module top_register_port (
  input  logic        reg_domain_clk,
  input  logic        reg_reset,
  input  logic        memory_ready,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        held_write,
  output logic [9:0]  held_addr,
  output logic [15:0] held_wdata,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    ACK
  } state_t;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_REQUEST,
    LINK_RELEASE
  } link_t;

  state_t      state;
  link_t       link;
  logic [2:0]  holdoff;
  logic        ready_sync;
  logic        link_reset;
  logic        ack_sync;
  logic        busy_sync;
  logic        link_ack;
  logic        start;
  logic [1:0]  unused_addr;
  logic [15:0] unused_wdata;

  // The handshake with the core is reset only while the core clears its
  // memories, a level long enough for this domain to see at any clock ratio.
  // A register reset alone lets an access in flight run to its end.
  txc_sync u_ready_sync (
    .clk      (reg_domain_clk),
    .rst      (1'b0),
    .async_in (memory_ready),
    .sync_out (ready_sync)
  );

  assign link_reset = ~ready_sync;

  // acknowledge and busy from the core, busy while in reset
  txc_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b10)
  ) u_core_sync (
    .clk      (reg_domain_clk),
    .rst      (link_reset),
    .async_in ({core_busy, core_ack}),
    .sync_out ({busy_sync, ack_sync})
  );

  // handshake with the core
  assign link_ack = (link == LINK_REQUEST) & ack_sync;

  always_ff @(posedge reg_domain_clk) begin
    if (link_reset) begin
      link <= LINK_IDLE;
      request_level <= 1'b0;
    end else begin
      case (link)
        LINK_IDLE: begin
          if (state == WAIT_ACK) begin
            request_level <= 1'b1;
            link <= LINK_REQUEST;
          end
        end
        LINK_REQUEST: begin
          if (ack_sync) begin
            request_level <= 1'b0;
            link <= LINK_RELEASE;
          end
        end
        LINK_RELEASE: begin
          if (!ack_sync) begin
            link <= LINK_IDLE;
          end
        end
        default: begin
          link <= LINK_IDLE;
        end
      endcase
    end
  end

  // A new command waits for the end of any handshake, so that the core's
  // acknowledge of an access cut by a register reset never completes it.
  assign start = (state == IDLE) & reg_req & ~reg_reset & (holdoff == 3'd0) & (link == LINK_IDLE) &
                 ~link_reset & ~busy_sync;

  always_ff @(posedge reg_domain_clk) begin
    if (reg_reset) begin
      state <= IDLE;
      holdoff <= 3'd4;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (link_ack) begin
            reg_ack <= 1'b1;
            reg_rdata <= core_rdata;
            state <= ACK;
          end
        end
        ACK: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held command, outside the reset so that a reset never changes what the
  // core may still read. Writable registers are 16 bits wide.
  assign unused_addr = reg_addr[1:0];
  assign unused_wdata = reg_wdata[31:16];

  always_ff @(posedge reg_domain_clk) begin
    if (start) begin
      held_write <= reg_write;
      held_addr <= reg_addr[11:2];
      held_wdata <= reg_wdata[15:0];
    end
  end

endmodule
