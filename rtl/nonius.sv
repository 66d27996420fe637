module nonius (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       trk_valid,
  input  logic [3:0][23:0] trk_angle,
  input  logic [23:0]      trk_velocity,
  input  logic [3:0][15:0] trk_residual,
  input  logic [3:0][1:0]  trk_status,
  input  logic [22:0]      nonius_tol,
  input  logic             cor_enable,
  output logic             result_valid,
  output logic [31:8]      result_position,
  output logic [3:0][15:0] result_residual,
  output logic             round_error,
  output logic             pos_valid,
  output logic [31:0]      pos_position,
  output logic [23:0]      pos_velocity,
  output logic [3:0]       pos_status
);

  // edge 24: capture
  logic [3:0]       valid_24;
  logic [3:0][23:0] angle_24;
  logic [23:0]      velocity_24;
  logic [3:0][15:0] residual_24;
  logic [3:0]       settled_24;
  logic [3:0]       fault_24;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_24 <= '0;
      angle_24 <= '0;
      velocity_24 <= '0;
      residual_24 <= '0;
      settled_24 <= '0;
      fault_24 <= '0;
    end else begin
      valid_24 <= trk_valid;
      angle_24 <= trk_angle;
      velocity_24 <= trk_velocity;
      residual_24 <= trk_residual;
      for (int k = 0; k < 4; k++) begin
        settled_24[k] <= trk_status[k][0];
        fault_24[k] <= trk_status[k][1];
      end
    end
  end

  // edge 25: beats
  logic             valid_25;
  logic [23:0]      angle0_25;
  logic [23:0]      beat1_25;
  logic [23:0]      beat2_25;
  logic [23:0]      beat3_25;
  logic [23:0]      velocity_25;
  logic             unsettled_25;
  logic             fault_25;
  logic [3:0][15:0] residual_25;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_25 <= 1'b0;
      angle0_25 <= '0;
      beat1_25 <= '0;
      beat2_25 <= '0;
      beat3_25 <= '0;
      velocity_25 <= '0;
      unsettled_25 <= 1'b0;
      fault_25 <= 1'b0;
      residual_25 <= '0;
    end else begin
      valid_25 <= &valid_24;
      angle0_25 <= angle_24[0];
      beat1_25 <= angle_24[0] - angle_24[1];
      beat2_25 <= angle_24[0] - angle_24[2];
      beat3_25 <= angle_24[0] - angle_24[3];
      velocity_25 <= velocity_24;
      unsettled_25 <= ~&settled_24;
      fault_25 <= |fault_24;
      residual_25 <= residual_24;
    end
  end

  // rounding bounds
  // |r| > tol is checked as w below 2^23 - tol or above 2^23 + tol, so each level
  // needs no negation after its subtraction.
  localparam logic [27:0] HALF_TURN = 28'h0800000;

  logic [23:0] tol_upper;
  logic [23:0] tol_lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tol_upper <= 24'hA00000;
      tol_lower <= 24'h600000;
    end else begin
      tol_upper <= 24'h800000 + {1'b0, nonius_tol};
      tol_lower <= 24'h800000 - {1'b0, nonius_tol};
    end
  end

  function automatic logic out_of_tolerance(input logic [23:0] level, input logic [23:0] upper,
                                            input logic [23:0] lower);
    return (level > upper) | (level < lower);
  endfunction

  // edge 26: level 3, track 0 against beat 3
  logic             valid_26;
  logic [23:0]      beat1_26;
  logic [23:0]      beat2_26;
  logic [23:4]      angle0_26;
  logic [27:0]      level3_26;
  logic [23:0]      velocity_26;
  logic             unsettled_26;
  logic             fault_26;
  logic [3:0][15:0] residual_26;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_26 <= 1'b0;
      beat1_26 <= '0;
      beat2_26 <= '0;
      angle0_26 <= '0;
      level3_26 <= '0;
      velocity_26 <= '0;
      unsettled_26 <= 1'b0;
      fault_26 <= 1'b0;
      residual_26 <= '0;
    end else begin
      valid_26 <= valid_25;
      beat1_26 <= beat1_25;
      beat2_26 <= beat2_25;
      angle0_26 <= angle0_25[23:4];
      level3_26 <= {beat3_25, 4'b0} - {4'b0, angle0_25} + HALF_TURN;
      velocity_26 <= velocity_25;
      unsettled_26 <= unsettled_25;
      fault_26 <= fault_25;
      residual_26 <= residual_25;
    end
  end

  // edge 27: level 2, beat 2 against beat 3 as track 0 refines it
  logic [23:0] refined3_26;

  assign refined3_26 = {level3_26[27:24], angle0_26[23:4]};

  logic             valid_27;
  logic [23:0]      beat1_27;
  logic [3:0]       digit3_27;
  logic [23:4]      angle0_27;
  logic [27:0]      level2_27;
  logic             error3_27;
  logic [23:0]      velocity_27;
  logic             unsettled_27;
  logic             fault_27;
  logic [3:0][15:0] residual_27;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_27 <= 1'b0;
      beat1_27 <= '0;
      digit3_27 <= '0;
      angle0_27 <= '0;
      level2_27 <= '0;
      error3_27 <= 1'b0;
      velocity_27 <= '0;
      unsettled_27 <= 1'b0;
      fault_27 <= 1'b0;
      residual_27 <= '0;
    end else begin
      valid_27 <= valid_26;
      beat1_27 <= beat1_26;
      digit3_27 <= level3_26[27:24];
      angle0_27 <= angle0_26;
      level2_27 <= {beat2_26, 4'b0} - {4'b0, refined3_26} + HALF_TURN;
      error3_27 <= out_of_tolerance(level3_26[23:0], tol_upper, tol_lower);
      velocity_27 <= velocity_26;
      unsettled_27 <= unsettled_26;
      fault_27 <= fault_26;
      residual_27 <= residual_26;
    end
  end

  // level 1, beat 1 against beat 2 as level 2 refines it
  logic [23:0] refined2_27;
  logic [27:0] level1_27;

  assign refined2_27 = {level2_27[27:24], digit3_27, angle0_27[23:8]};
  assign level1_27 = {beat1_27, 4'b0} - {4'b0, refined2_27} + HALF_TURN;

  // edge 28: nonius result
  logic [31:0] position_28;
  logic [23:0] velocity_28;
  logic [3:0]  status_28;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      position_28 <= '0;
      result_residual <= '0;
      velocity_28 <= '0;
      status_28 <= '0;
    end else begin
      result_valid <= valid_27;
      position_28 <= {level1_27[27:24], level2_27[27:24], digit3_27, angle0_27[23:4]};
      result_residual <= residual_27;
      velocity_28 <= velocity_27;
      status_28[0] <= error3_27
                    | out_of_tolerance(level2_27[23:0], tol_upper, tol_lower)
                    | out_of_tolerance(level1_27[23:0], tol_upper, tol_lower);
      status_28[3:1] <= {cor_enable, fault_27, unsettled_27};
    end
  end

  assign result_position = position_28[31:8];
  assign round_error = result_valid & status_28[0];

  // edge 29: position outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_valid <= 1'b0;
      pos_position <= '0;
      pos_velocity <= '0;
      pos_status <= '0;
    end else begin
      pos_valid <= result_valid;
      if (result_valid) begin
        pos_position <= position_28;
        pos_velocity <= velocity_28;
        pos_status <= status_28;
      end
    end
  end

endmodule
