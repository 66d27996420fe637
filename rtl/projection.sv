module projection (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                valid_21,
  input  logic [31:0]         observer_angle,
  input  logic signed [31:0]  observer_velocity,
  input  logic signed [23:0]  residual_21,
  input  logic                settled,
  input  logic                fault,
  input  logic [5:0]          projection_count,
  output logic                trk_valid,
  output logic [23:0]         trk_angle,
  output logic signed [23:0]  trk_velocity,
  output logic signed [15:0]  trk_residual,
  output logic [1:0]          trk_status
);

  logic valid_22;
  logic [31:0] angle_22;
  logic signed [27:0] velocity_22;
  logic [31:0] advance_22;
  logic signed [15:0] residual_22;
  logic [1:0] status_22;

  // stage 22
  logic signed [15:0] residual_saturated;

  assign residual_saturated = (residual_21[23:15] == 9'h000 || residual_21[23:15] == 9'h1ff)
                            ? residual_21[15:0] : {residual_21[23], {15{~residual_21[23]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_22 <= 1'b0;
      angle_22 <= '0;
      velocity_22 <= '0;
      advance_22 <= '0;
      residual_22 <= '0;
      status_22 <= '0;
    end else begin
      valid_22 <= valid_21;
      angle_22 <= observer_angle;
      velocity_22 <= observer_velocity[31:4];
      // only the low 32 bits of P V are kept, because the angle wraps
      advance_22 <= observer_velocity * $signed({1'b0, projection_count});
      residual_22 <= residual_saturated;
      status_22 <= {fault, settled};
    end
  end

  // output registers
  logic [23:0] projected_angle;
  logic signed [23:0] velocity_saturated;

  assign projected_angle = 24'((angle_22 + advance_22 + 32'd128) >> 8);
  assign velocity_saturated = (velocity_22[27:23] == 5'b00000 || velocity_22[27:23] == 5'b11111)
                            ? velocity_22[23:0] : {velocity_22[27], {23{~velocity_22[27]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_valid <= 1'b0;
      trk_angle <= '0;
      trk_velocity <= '0;
      trk_residual <= '0;
      trk_status <= '0;
    end else begin
      trk_valid <= valid_22;
      if (valid_22) begin
        trk_angle <= projected_angle;
        trk_velocity <= velocity_saturated;
        trk_residual <= residual_22;
        trk_status <= status_22;
      end
    end
  end

endmodule
