module track_tile
  import primula_pkg::*;
(
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                adc_valid,
  input  logic signed [13:0]  adc_sin,
  input  logic signed [13:0]  adc_cos,
  output logic                trk_valid,
  output logic [23:0]         trk_angle,
  output logic signed [23:0]  trk_velocity,
  output logic signed [15:0]  trk_residual,
  output logic [1:0]          trk_status,
  input  logic                cor_valid,
  input  logic signed [15:0]  cor_angle,
  input  logic                cfg_write,
  input  logic [5:0]          cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic [31:0]         cfg_rdata,
  input  logic [5:0]          proj_cycles,
  // scan_mode and scan_in are used once the chains are stitched in the layout,
  // and scan_en has no load at H = 1
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [1:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]          scan_out
);

  assign scan_out = '0;

  // configuration
  logic signed [15:0] off_sin;
  logic signed [15:0] off_cos;
  logic [15:0] gain_sin_next;
  logic [15:0] gain_cos_next;
  logic signed [15:0] quad_next;
  logic [3:0] ka;
  logic [4:0] kv;
  logic [15:0] settle_tol;
  logic [15:0] mag_min;
  // LMS controls are left open at H = 1
  /* verilator lint_off UNUSEDSIGNAL */
  logic lms_enable;
  logic [7:0] mu;
  logic coefficient_write;
  logic [3:0] coefficient_index;
  logic signed [15:0] coefficient_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [255:0] coefficient_bank;

  // observer state
  logic [31:0] observer_angle;
  logic signed [31:0] observer_velocity;
  logic [15:0] magnitude_reference;
  logic settled;
  logic fault;

  tile_config u_config (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .angle_readout      (observer_angle[31:8]),
    .observer_velocity  (observer_velocity),
    .magnitude_reference(magnitude_reference),
    .settled            (settled),
    .fault              (fault),
    .coefficient_bank   (coefficient_bank),
    .off_sin            (off_sin),
    .off_cos            (off_cos),
    .gain_sin_next      (gain_sin_next),
    .gain_cos_next      (gain_cos_next),
    .quad_next          (quad_next),
    .ka                 (ka),
    .kv                 (kv),
    .lms_enable         (lms_enable),
    .mu                 (mu),
    .settle_tol         (settle_tol),
    .mag_min            (mag_min),
    .coefficient_write  (coefficient_write),
    .coefficient_index  (coefficient_index),
    .coefficient_data   (coefficient_data)
  );

  // input registers
  logic valid_1;
  logic signed [13:0] slice_y_1;
  logic signed [13:0] slice_x_1;
  logic signed [15:0] correction;
  logic [5:0] projection_count;

  tile_input u_input (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .adc_valid       (adc_valid),
    .adc_sin         (adc_sin),
    .adc_cos         (adc_cos),
    .cor_valid       (cor_valid),
    .cor_angle       (cor_angle),
    .proj_cycles     (proj_cycles),
    .valid_1         (valid_1),
    .slice_y_1       (slice_y_1),
    .slice_x_1       (slice_x_1),
    .correction      (correction),
    .projection_count(projection_count)
  );

  // conditioning
  logic valid_5;
  logic signed [15:0] slice_y_5;
  logic signed [15:0] slice_x_5;

  tile_conditioning u_conditioning (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .valid_1  (valid_1),
    .slice_y_1(slice_y_1),
    .slice_x_1(slice_x_1),
    .off_sin  (off_sin),
    .off_cos  (off_cos),
    .gain_sin (gain_sin_next),
    .gain_cos (gain_cos_next),
    .quad     (quad_next),
    .valid_5  (valid_5),
    .slice_y_5(slice_y_5),
    .slice_x_5(slice_x_5)
  );

  // harmonic subtraction
  logic signed [15:0] harmonic_sine;
  logic signed [15:0] harmonic_cosine;
  logic valid_6;
  logic signed [15:0] slice_y_6;
  logic signed [15:0] slice_x_6;

  harmonic_subtract u_harmonic_subtract (
    .clk            (clk_core),
    .rst_n          (rst_core_n),
    .valid_5        (valid_5),
    .slice_y_5      (slice_y_5),
    .slice_x_5      (slice_x_5),
    .harmonic_sine  (harmonic_sine),
    .harmonic_cosine(harmonic_cosine),
    .valid_6        (valid_6),
    .slice_y_6      (slice_y_6),
    .slice_x_6      (slice_x_6)
  );

  // cordic
  logic valid_19;
  logic [24:0] slice_x_19;
  logic [23:0] slice_z_19;

  cordic u_cordic (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .valid_6   (valid_6),
    .slice_y_6 (slice_y_6),
    .slice_x_6 (slice_x_6),
    .valid_19  (valid_19),
    .slice_x_19(slice_x_19),
    .slice_z_19(slice_z_19)
  );

  // sector correction and magnitude
  logic valid_20;
  logic [23:0] angle_20;
  logic [15:0] magnitude_20;

  sector_correction u_sector_correction (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .valid_19    (valid_19),
    .slice_x_19  (slice_x_19),
    .slice_z_19  (slice_z_19),
    .correction  (correction),
    .valid_20    (valid_20),
    .angle_20    (angle_20),
    .magnitude_20(magnitude_20)
  );

  // observer
  logic valid_21;
  logic signed [23:0] residual_21;

  observer u_observer (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .valid_20           (valid_20),
    .angle_20           (angle_20),
    .magnitude_20       (magnitude_20),
    .ka                 (ka),
    .kv                 (kv),
    .settle_tol         (settle_tol),
    .mag_min            (mag_min),
    .valid_21           (valid_21),
    .observer_angle     (observer_angle),
    .observer_velocity  (observer_velocity),
    .residual_21        (residual_21),
    .magnitude_reference(magnitude_reference),
    .settled            (settled),
    .fault              (fault)
  );

  // projection and outputs
  projection u_projection (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .valid_21         (valid_21),
    .observer_angle   (observer_angle),
    .observer_velocity(observer_velocity),
    .residual_21      (residual_21),
    .settled          (settled),
    .fault            (fault),
    .projection_count (projection_count),
    .trk_valid        (trk_valid),
    .trk_angle        (trk_angle),
    .trk_velocity     (trk_velocity),
    .trk_residual     (trk_residual),
    .trk_status       (trk_status)
  );

  // harmonic path
  if (H > 1) begin : harmonics
    logic signed [17:0] fundamental_sine;
    logic signed [17:0] fundamental_cosine;
    logic [24*(H-1)-1:0] regressors;
    logic [16*N-1:0] coefficients;

    harmonic_estimate u_harmonic_estimate (
      .clk                (clk_core),
      .rst_n              (rst_core_n),
      .observer_angle     (observer_angle),
      .observer_velocity  (observer_velocity),
      .correction         (correction),
      .magnitude_reference(magnitude_reference),
      .coefficients       (coefficients),
      .harmonic_sine      (harmonic_sine),
      .harmonic_cosine    (harmonic_cosine),
      .fundamental_sine   (fundamental_sine),
      .fundamental_cosine (fundamental_cosine),
      .regressors         (regressors)
    );

    lms_unit u_lms (
      .clk               (clk_core),
      .rst_n             (rst_core_n),
      .scan_en           (scan_en),
      .lms_enable        (lms_enable),
      .mu                (mu),
      .valid_6           (valid_6),
      .slice_y_6         (slice_y_6),
      .slice_x_6         (slice_x_6),
      .fundamental_sine  (fundamental_sine),
      .fundamental_cosine(fundamental_cosine),
      .regressors        (regressors),
      .coefficient_write (coefficient_write),
      .coefficient_index (coefficient_index),
      .coefficient_data  (coefficient_data),
      .coefficients      (coefficients)
    );

    assign coefficient_bank = 256'(coefficients);
  end else begin : no_harmonics
    assign harmonic_sine = '0;
    assign harmonic_cosine = '0;
    assign coefficient_bank = '0;
  end

endmodule
