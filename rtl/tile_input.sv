module tile_input (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                adc_valid,
  input  logic signed [13:0]  adc_sin,
  input  logic signed [13:0]  adc_cos,
  input  logic                cor_valid,
  input  logic signed [15:0]  cor_angle,
  input  logic [5:0]          proj_cycles,
  output logic                valid_1,
  output logic signed [13:0]  slice_y_1,
  output logic signed [13:0]  slice_x_1,
  output logic signed [15:0]  correction,
  output logic [5:0]          projection_count
);

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      slice_y_1 <= '0;
      slice_x_1 <= '0;
    end else begin
      valid_1 <= adc_valid;
      slice_y_1 <= adc_sin;
      slice_x_1 <= adc_cos;
    end
  end

  // correction angle, held between deliveries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
    end else if (cor_valid) begin
      correction <= cor_angle;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      projection_count <= '0;
    end else begin
      projection_count <= proj_cycles;
    end
  end

endmodule
