module reg_file
  import primula_pkg::H;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             request_level,
  input  logic             held_write,
  input  logic [11:0]      held_addr,
  input  logic [31:0]      held_wdata,
  output logic             ack_level,
  output logic             core_ready,
  output logic [31:0]      rdata,
  output logic             cor_enable,
  output logic             learn_enable,
  output logic [22:0]      nonius_tol,
  output logic [5:0]       proj_cycles,
  input  logic             round_error,
  output logic [3:0]       cfg_write,
  output logic [5:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata,
  output logic             table_start,
  output logic             table_cancel,
  output logic             table_write,
  output logic [11:0]      table_addr,
  output logic [31:0]      table_wdata,
  input  logic             table_done,
  input  logic             table_timeout,
  input  logic [31:0]      table_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h50454E43;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_PROJ = 8'h02;
  localparam logic [7:0] ADDR_NONIUS_TOL = 8'h03;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_PARAM = 8'h05;
  localparam logic [5:0] TILE_TRACK_STATUS = 6'h23;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TILE,
    TABLE,
    FINISH,
    ACKED
  } state_t;

  // request synchronizer
  logic request_sync;

  sync_2ff u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // Core-ready rises 32 cycles after rst_core_n is released at the port. The synchronized reset is released
  // two edges later, so the count ends at 29.
  logic [4:0] ready_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_count <= '0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      ready_count <= ready_count + 5'd1;
      if (ready_count == 5'd29) begin
        core_ready <= 1'b1;
      end
    end
  end

  // access sequence
  state_t      state;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [1:0]  tile_count;
  logic [1:0]  tile_index;
  logic        status_read;

  logic        proj_write;
  logic        status_clear_round;
  logic        status_clear_timeout;
  logic [5:0]  proj;
  logic        round_seen;
  logic        timeout_seen;
  logic [31:0] top_rdata;

  logic top_region;
  logic tile_region;
  logic table_region;

  assign top_region = access_addr[11:8] == 4'h0;
  assign tile_region = access_addr[11:8] == 4'h1;
  assign table_region = access_addr[11:10] == 2'b01 || access_addr[11:10] == 2'b10;

  assign table_write = access_write;
  assign table_addr = access_addr;
  assign table_wdata = access_wdata;
  assign table_cancel = state == TABLE && !request_sync;

  // the live track bits of STATUS come from every tile's TRACK_STATUS, read at once over the shared bus
  logic [31:0] status_word;

  always_comb begin
    status_word = '0;
    status_word[0] = round_seen;
    status_word[1] = timeout_seen;
    status_word[8] = cfg_rdata[0][0] & cfg_rdata[1][0] & cfg_rdata[2][0] & cfg_rdata[3][0];
    status_word[9] = cfg_rdata[0][1] | cfg_rdata[1][1] | cfg_rdata[2][1] | cfg_rdata[3][1];
  end

  always_comb begin
    case (access_addr[7:0])
      ADDR_ID:         top_rdata = ID_VALUE;
      ADDR_CTRL:       top_rdata = {30'b0, learn_enable, cor_enable};
      ADDR_PROJ:       top_rdata = {26'b0, proj};
      ADDR_NONIUS_TOL: top_rdata = {9'b0, nonius_tol};
      ADDR_PARAM:      top_rdata = {24'b0, 4'd4, 4'(H)};
      default:         top_rdata = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      ack_level <= 1'b0;
      rdata <= '0;
      tile_count <= '0;
      tile_index <= '0;
      status_read <= 1'b0;
      cfg_write <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
      table_start <= 1'b0;
    end else begin
      cfg_write <= '0;
      table_start <= 1'b0;

      case (state)
        IDLE: begin
          if (request_sync && !ack_level && core_ready) begin
            access_write <= held_write;
            access_addr <= held_addr;
            access_wdata <= held_wdata;
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          status_read <= 1'b0;
          if (top_region && access_addr[7:0] == ADDR_STATUS && !access_write) begin
            status_read <= 1'b1;
            cfg_addr <= TILE_TRACK_STATUS;
            tile_count <= '0;
            state <= TILE;
          end else if (top_region) begin
            rdata <= top_rdata;
            state <= FINISH;
          end else if (tile_region) begin
            tile_index <= access_addr[7:6];
            cfg_addr <= access_addr[5:0];
            cfg_wdata <= access_wdata;
            cfg_write[access_addr[7:6]] <= access_write;
            tile_count <= '0;
            state <= TILE;
          end else if (table_region) begin
            table_start <= 1'b1;
            state <= TABLE;
          end else begin
            rdata <= '0;
            state <= FINISH;
          end
        end

        // cfg_rdata is sampled three edges after the address is driven
        TILE: begin
          if (tile_count == 2'd2) begin
            rdata <= status_read ? status_word : cfg_rdata[tile_index];
            state <= FINISH;
          end else begin
            tile_count <= tile_count + 2'd1;
          end
        end

        TABLE: begin
          if (table_done) begin
            rdata <= table_rdata;
            state <= FINISH;
          end else if (!request_sync) begin
            state <= IDLE;
          end
        end

        FINISH: begin
          if (request_sync) begin
            ack_level <= 1'b1;
            state <= ACKED;
          end else begin
            state <= IDLE;
          end
        end

        ACKED: begin
          if (!request_sync) begin
            ack_level <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // top registers
  logic top_write;

  assign top_write = state == EXECUTE && top_region && access_write;
  assign proj_write = top_write && access_addr[7:0] == ADDR_PROJ;
  assign status_clear_round = top_write && access_addr[7:0] == ADDR_STATUS && access_wdata[0];
  assign status_clear_timeout = top_write && access_addr[7:0] == ADDR_STATUS && access_wdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cor_enable <= 1'b0;
      learn_enable <= 1'b0;
      proj <= '0;
      nonius_tol <= 23'h200000;
      proj_cycles <= '0;
    end else begin
      if (top_write && access_addr[7:0] == ADDR_CTRL) begin
        cor_enable <= access_wdata[0];
        learn_enable <= access_wdata[1];
      end
      if (proj_write) begin
        proj <= access_wdata[5:0];
      end
      if (top_write && access_addr[7:0] == ADDR_NONIUS_TOL) begin
        nonius_tol <= access_wdata[22:0];
      end
      proj_cycles <= proj;
    end
  end

  // sticky status, a new event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_seen <= 1'b0;
      timeout_seen <= 1'b0;
    end else begin
      if (round_error) begin
        round_seen <= 1'b1;
      end else if (status_clear_round) begin
        round_seen <= 1'b0;
      end
      if (table_done && table_timeout) begin
        timeout_seen <= 1'b1;
      end else if (status_clear_timeout) begin
        timeout_seen <= 1'b0;
      end
    end
  end

endmodule
