module sector_correction (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                valid_19,
  input  logic [24:0]         slice_x_19,
  input  logic [23:0]         slice_z_19,
  input  logic signed [15:0]  correction,
  output logic                valid_20,
  output logic [23:0]         angle_20,
  output logic [15:0]         magnitude_20
);

  logic [15:0] rounded_magnitude;
  logic [23:0] corrected_angle;

  // the conditioned samples are saturated to 16 bits, so the magnitude stays below 46,400 and the
  // limit of 65535 is never reached
  assign rounded_magnitude = 16'((41'(slice_x_19) * 41'd39797 + 41'd8388608) >> 24);
  assign corrected_angle = slice_z_19 + {{6{correction[15]}}, correction, 2'b00};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_20 <= 1'b0;
      angle_20 <= '0;
      magnitude_20 <= '0;
    end else begin
      valid_20 <= valid_19;
      angle_20 <= corrected_angle;
      magnitude_20 <= rounded_magnitude;
    end
  end

endmodule
