module primula_enc (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        adc_valid,
  input  logic [13:0] adc_sin0,
  input  logic [13:0] adc_cos0,
  input  logic [13:0] adc_sin1,
  input  logic [13:0] adc_cos1,
  input  logic [13:0] adc_sin2,
  input  logic [13:0] adc_cos2,
  input  logic [13:0] adc_sin3,
  input  logic [13:0] adc_cos3,
  output logic        pos_valid,
  output logic [31:0] pos_position,
  output logic [23:0] pos_velocity,
  output logic [3:0]  pos_status,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        scan_mode,
  // scan_in[10:8] feed the top's own chains, which are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0] scan_out
);

  // resets
  logic core_reset_n;
  logic core_sync_reset_n;
  logic reg_reset_n;

  reset_sync u_reset_core (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (core_reset_n),
    .rst_sync_n (core_sync_reset_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_reset_reg (
    .clk        (clk_reg),
    .rst_in_n   (rst_reg_n),
    .scan_mode  (scan_mode),
    .rst_out_n  (reg_reset_n),
    .rst_sync_n ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // tiles
  logic [3:0]       trk_valid;
  logic [3:0][23:0] trk_angle;
  logic [23:0]      trk_velocity;
  logic [3:0][15:0] trk_residual;
  logic [3:0][1:0]  trk_status;
  logic [3:0]       cor_valid;
  logic [3:0][15:0] cor_angle;
  logic [3:0]       cfg_write;
  logic [5:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0][31:0] cfg_rdata;
  logic [5:0]       proj_cycles;

  // samples are dropped until the core is ready
  logic core_ready;
  logic sample_valid;

  assign sample_valid = adc_valid & core_ready;

  // the chains of the top's own registers are stitched in the layout
  assign scan_out[10:8] = 3'b000;

  track_tile u_tile0 (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .adc_valid    (sample_valid),
    .adc_sin      (adc_sin0),
    .adc_cos      (adc_cos0),
    .trk_valid    (trk_valid[0]),
    .trk_angle    (trk_angle[0]),
    .trk_velocity (trk_velocity),
    .trk_residual (trk_residual[0]),
    .trk_status   (trk_status[0]),
    .cor_valid    (cor_valid[0]),
    .cor_angle    (cor_angle[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[0]),
    .proj_cycles  (proj_cycles),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0])
  );

  // only track 0 gives the output velocity
  /* verilator lint_off PINCONNECTEMPTY */
  track_tile u_tile1 (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .adc_valid    (sample_valid),
    .adc_sin      (adc_sin1),
    .adc_cos      (adc_cos1),
    .trk_valid    (trk_valid[1]),
    .trk_angle    (trk_angle[1]),
    .trk_velocity (),
    .trk_residual (trk_residual[1]),
    .trk_status   (trk_status[1]),
    .cor_valid    (cor_valid[1]),
    .cor_angle    (cor_angle[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[1]),
    .proj_cycles  (proj_cycles),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2])
  );

  track_tile u_tile2 (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .adc_valid    (sample_valid),
    .adc_sin      (adc_sin2),
    .adc_cos      (adc_cos2),
    .trk_valid    (trk_valid[2]),
    .trk_angle    (trk_angle[2]),
    .trk_velocity (),
    .trk_residual (trk_residual[2]),
    .trk_status   (trk_status[2]),
    .cor_valid    (cor_valid[2]),
    .cor_angle    (cor_angle[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[2]),
    .proj_cycles  (proj_cycles),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4])
  );

  track_tile u_tile3 (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .adc_valid    (sample_valid),
    .adc_sin      (adc_sin3),
    .adc_cos      (adc_cos3),
    .trk_valid    (trk_valid[3]),
    .trk_angle    (trk_angle[3]),
    .trk_velocity (),
    .trk_residual (trk_residual[3]),
    .trk_status   (trk_status[3]),
    .cor_valid    (cor_valid[3]),
    .cor_angle    (cor_angle[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[3]),
    .proj_cycles  (proj_cycles),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // register port, clk_reg side
  logic        request_level;
  logic        held_write;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        core_ack_level;
  logic [31:0] core_rdata;

  reg_port u_reg_port (
    .clk            (clk_reg),
    .rst_n          (reg_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .request_level  (request_level),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_wdata     (held_wdata),
    .core_ack_level (core_ack_level),
    .core_ready     (core_ready),
    .core_rdata     (core_rdata)
  );

  // register file, core side
  logic             cor_enable;
  logic             learn_enable;
  logic [22:0]      nonius_tol;
  logic             round_error;
  logic             table_start;
  logic             table_cancel;
  logic             table_write;
  logic [11:0]      table_addr;
  logic [31:0]      table_wdata;
  logic             table_done;
  logic             table_timeout;
  logic [31:0]      table_rdata;

  reg_file u_reg_file (
    .clk           (clk_core),
    .rst_n         (core_reset_n),
    .request_level (request_level),
    .held_write    (held_write),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata),
    .ack_level     (core_ack_level),
    .core_ready    (core_ready),
    .rdata         (core_rdata),
    .cor_enable    (cor_enable),
    .learn_enable  (learn_enable),
    .nonius_tol    (nonius_tol),
    .proj_cycles   (proj_cycles),
    .round_error   (round_error),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .table_start   (table_start),
    .table_cancel  (table_cancel),
    .table_write   (table_write),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_done    (table_done),
    .table_timeout (table_timeout),
    .table_rdata   (table_rdata)
  );

  // nonius
  logic             result_valid;
  logic [31:8]      result_position;
  logic [3:0][15:0] result_residual;

  nonius u_nonius (
    .clk             (clk_core),
    .rst_n           (core_reset_n),
    .trk_valid       (trk_valid),
    .trk_angle       (trk_angle),
    .trk_velocity    (trk_velocity),
    .trk_residual    (trk_residual),
    .trk_status      (trk_status),
    .nonius_tol      (nonius_tol),
    .cor_enable      (cor_enable),
    .result_valid    (result_valid),
    .result_position (result_position),
    .result_residual (result_residual),
    .round_error     (round_error),
    .pos_valid       (pos_valid),
    .pos_position    (pos_position),
    .pos_velocity    (pos_velocity),
    .pos_status      (pos_status)
  );

  // correction and learning tables
  table_unit u_table (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .rst_sync_n     (core_sync_reset_n),
    .scan_en        (scan_en),
    .cor_enable     (cor_enable),
    .learn_enable   (learn_enable),
    .position_valid (result_valid),
    .position       (result_position),
    .residual       (result_residual),
    .table_start    (table_start),
    .table_cancel   (table_cancel),
    .table_write    (table_write),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_done     (table_done),
    .table_timeout  (table_timeout),
    .table_rdata    (table_rdata),
    .cor_valid      (cor_valid),
    .cor_angle      (cor_angle)
  );

endmodule
