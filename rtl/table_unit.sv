module table_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_sync_n,
  input  logic             scan_en,
  input  logic             cor_enable,
  input  logic             learn_enable,
  input  logic             position_valid,
  input  logic [31:8]      position,
  input  logic [3:0][15:0] residual,
  input  logic             table_start,
  input  logic             table_cancel,
  input  logic             table_write,
  input  logic [11:0]      table_addr,
  input  logic [31:0]      table_wdata,
  output logic             table_done,
  output logic             table_timeout,
  output logic [31:0]      table_rdata,
  output logic [3:0]       cor_valid,
  output logic [3:0][15:0] cor_angle
);

  // waiting access
  logic       waiting;
  logic [7:0] wait_count;
  logic       correction_table;
  logic [3:0] lane_select;
  logic [3:0] cor_request;
  logic [3:0] learn_request;
  logic [3:0] cor_grant;
  logic [3:0] learn_grant;
  logic [3:0] lane_done;
  logic [3:0][31:0] lane_rdata;
  logic       granted;
  logic       expired;

  assign correction_table = table_addr[11:10] == 2'b01;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_select[k] = table_addr[9:8] == k[1:0];
      cor_request[k] = waiting && correction_table && lane_select[k];
      learn_request[k] = waiting && !correction_table && lane_select[k];
    end
  end

  assign granted = |cor_grant || |learn_grant;
  assign expired = waiting && correction_table && !granted && wait_count == 8'd255;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= '0;
    end else if (table_start) begin
      waiting <= 1'b1;
      wait_count <= '0;
    end else if (waiting) begin
      if (granted || expired || table_cancel) begin
        waiting <= 1'b0;
      end
      wait_count <= wait_count + 8'd1;
    end
  end

  // completion, an expired access reads 0
  logic [31:0] done_rdata;

  always_comb begin
    done_rdata = '0;
    for (int k = 0; k < 4; k++) begin
      if (lane_done[k]) begin
        done_rdata = done_rdata | lane_rdata[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_done <= 1'b0;
      table_timeout <= 1'b0;
      table_rdata <= '0;
    end else begin
      table_done <= |lane_done || expired;
      table_timeout <= expired;
      table_rdata <= done_rdata;
    end
  end

  // lanes
  table_lane u_lane0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .cor_enable     (cor_enable),
    .learn_enable   (learn_enable),
    .position_valid (position_valid),
    .sector         (position[31:24]),
    .fraction       (position[23:8]),
    .residual       (residual[0]),
    .cor_request    (cor_request[0]),
    .learn_request  (learn_request[0]),
    .access_write   (table_write),
    .access_sector  (table_addr[7:0]),
    .access_wdata   (table_wdata),
    .cor_grant      (cor_grant[0]),
    .learn_grant    (learn_grant[0]),
    .access_done    (lane_done[0]),
    .access_rdata   (lane_rdata[0]),
    .cor_valid      (cor_valid[0]),
    .cor_angle      (cor_angle[0])
  );

  table_lane u_lane1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .cor_enable     (cor_enable),
    .learn_enable   (learn_enable),
    .position_valid (position_valid),
    .sector         (position[31:24]),
    .fraction       (position[23:8]),
    .residual       (residual[1]),
    .cor_request    (cor_request[1]),
    .learn_request  (learn_request[1]),
    .access_write   (table_write),
    .access_sector  (table_addr[7:0]),
    .access_wdata   (table_wdata),
    .cor_grant      (cor_grant[1]),
    .learn_grant    (learn_grant[1]),
    .access_done    (lane_done[1]),
    .access_rdata   (lane_rdata[1]),
    .cor_valid      (cor_valid[1]),
    .cor_angle      (cor_angle[1])
  );

  table_lane u_lane2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .cor_enable     (cor_enable),
    .learn_enable   (learn_enable),
    .position_valid (position_valid),
    .sector         (position[31:24]),
    .fraction       (position[23:8]),
    .residual       (residual[2]),
    .cor_request    (cor_request[2]),
    .learn_request  (learn_request[2]),
    .access_write   (table_write),
    .access_sector  (table_addr[7:0]),
    .access_wdata   (table_wdata),
    .cor_grant      (cor_grant[2]),
    .learn_grant    (learn_grant[2]),
    .access_done    (lane_done[2]),
    .access_rdata   (lane_rdata[2]),
    .cor_valid      (cor_valid[2]),
    .cor_angle      (cor_angle[2])
  );

  table_lane u_lane3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .cor_enable     (cor_enable),
    .learn_enable   (learn_enable),
    .position_valid (position_valid),
    .sector         (position[31:24]),
    .fraction       (position[23:8]),
    .residual       (residual[3]),
    .cor_request    (cor_request[3]),
    .learn_request  (learn_request[3]),
    .access_write   (table_write),
    .access_sector  (table_addr[7:0]),
    .access_wdata   (table_wdata),
    .cor_grant      (cor_grant[3]),
    .learn_grant    (learn_grant[3]),
    .access_done    (lane_done[3]),
    .access_rdata   (lane_rdata[3]),
    .cor_valid      (cor_valid[3]),
    .cor_angle      (cor_angle[3])
  );

endmodule
