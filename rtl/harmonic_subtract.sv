module harmonic_subtract (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                valid_5,
  input  logic signed [15:0]  slice_y_5,
  input  logic signed [15:0]  slice_x_5,
  input  logic signed [15:0]  harmonic_sine,
  input  logic signed [15:0]  harmonic_cosine,
  output logic                valid_6,
  output logic signed [15:0]  slice_y_6,
  output logic signed [15:0]  slice_x_6
);

  logic signed [16:0] difference_y;
  logic signed [16:0] difference_x;
  logic signed [15:0] saturated_y;
  logic signed [15:0] saturated_x;

  assign difference_y = slice_y_5 - harmonic_sine;
  assign difference_x = slice_x_5 - harmonic_cosine;
  assign saturated_y = (difference_y[16] == difference_y[15])
                     ? difference_y[15:0] : {difference_y[16], {15{~difference_y[16]}}};
  assign saturated_x = (difference_x[16] == difference_x[15])
                     ? difference_x[15:0] : {difference_x[16], {15{~difference_x[16]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
      slice_y_6 <= '0;
      slice_x_6 <= '0;
    end else begin
      valid_6 <= valid_5;
      slice_y_6 <= saturated_y;
      slice_x_6 <= saturated_x;
    end
  end

endmodule
