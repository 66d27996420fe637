module reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request_level,
  output logic        held_write,
  output logic [11:0] held_addr,
  output logic [31:0] held_wdata,
  input  logic        core_ack_level,
  input  logic        core_ready,
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    CHECK,
    ACKNOWLEDGE,
    RETRY,
    DRAIN
  } state_t;

  state_t     state;
  logic       ack_sync;
  logic       ready_sync;
  logic [1:0] count;

  // Both synchronizers clear with the register-clock reset. Ready then reads low until both have refilled,
  // so a request is never started on a stale acknowledgement.
  sync_2ff u_sync_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_ack_level),
    .sync_out (ack_sync)
  );

  sync_2ff u_sync_ready (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_ready),
    .sync_out (ready_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      request_level <= 1'b0;
      held_write <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (reg_req && !ack_sync && ready_sync) begin
            held_write <= reg_write;
            held_addr <= reg_addr;
            held_wdata <= reg_wdata;
            request_level <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!reg_req) begin
            request_level <= 1'b0;
            count <= '0;
            state <= DRAIN;
          end else if (ack_sync && ready_sync) begin
            reg_rdata <= core_rdata;
            count <= '0;
            state <= CHECK;
          end
        end

        // core-ready must stay high for three cycles after the capture
        CHECK: begin
          if (!reg_req) begin
            request_level <= 1'b0;
            count <= '0;
            state <= DRAIN;
          end else if (!ready_sync) begin
            state <= RETRY;
          end else if (count == 2'd2) begin
            reg_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end else begin
            count <= count + 2'd1;
          end
        end

        ACKNOWLEDGE: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            request_level <= 1'b0;
            state <= IDLE;
          end
        end

        // discarded data: keep requesting until the old acknowledgement has gone
        RETRY: begin
          if (!reg_req) begin
            request_level <= 1'b0;
            count <= '0;
            state <= DRAIN;
          end else if (!ack_sync) begin
            state <= REQUEST;
          end
        end

        // A withdrawn request can still be acknowledged by the core for a few core cycles,
        // so the next request waits for three register cycles with the acknowledgement low.
        DRAIN: begin
          if (ack_sync) begin
            count <= '0;
          end else if (count == 2'd2) begin
            state <= IDLE;
          end else begin
            count <= count + 2'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
