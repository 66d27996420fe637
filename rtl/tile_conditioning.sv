module tile_conditioning (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                valid_1,
  input  logic signed [13:0]  slice_y_1,
  input  logic signed [13:0]  slice_x_1,
  input  logic signed [15:0]  off_sin,
  input  logic signed [15:0]  off_cos,
  input  logic [15:0]         gain_sin,
  input  logic [15:0]         gain_cos,
  input  logic signed [15:0]  quad,
  output logic                valid_5,
  output logic signed [15:0]  slice_y_5,
  output logic signed [15:0]  slice_x_5
);

  logic valid_2;
  logic valid_3;
  logic valid_4;
  logic signed [15:0] slice_y_2;
  logic signed [15:0] slice_x_2;
  logic signed [23:0] sine_gain_high;
  logic signed [23:8] sine_gain_low;
  logic signed [23:0] cosine_gain_high;
  logic signed [23:0] cosine_gain_low;
  logic signed [23:0] quad_high;
  logic signed [23:0] quad_low;
  logic signed [31:13] slice_y_4;
  logic signed [32:13] slice_x_4;

  // offset, in steps of a quarter ADC LSB
  logic signed [17:0] offset_y;
  logic signed [17:0] offset_x;
  logic signed [15:0] saturated_y_2;
  logic signed [15:0] saturated_x_2;

  assign offset_y = 18'($signed({slice_y_1, 2'b00})) - 18'(off_sin);
  assign offset_x = 18'($signed({slice_x_1, 2'b00})) - 18'(off_cos);
  assign saturated_y_2 = (offset_y[17:15] == 3'b000 || offset_y[17:15] == 3'b111)
                       ? offset_y[15:0] : {offset_y[17], {15{~offset_y[17]}}};
  assign saturated_x_2 = (offset_x[17:15] == 3'b000 || offset_x[17:15] == 3'b111)
                       ? offset_x[15:0] : {offset_x[17], {15{~offset_x[17]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      slice_y_2 <= '0;
      slice_x_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      slice_y_2 <= saturated_y_2;
      slice_x_2 <= saturated_x_2;
    end
  end

  // gain and quadrature products, split by coefficient byte
  // the low byte of this product cannot carry into the rest of the sine product
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] sine_low_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sine_low_product = slice_y_2 * $signed({1'b0, gain_sin[7:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      sine_gain_high <= '0;
      sine_gain_low <= '0;
      cosine_gain_high <= '0;
      cosine_gain_low <= '0;
      quad_high <= '0;
      quad_low <= '0;
    end else begin
      valid_3 <= valid_2;
      sine_gain_high <= slice_y_2 * $signed({1'b0, gain_sin[15:8]});
      sine_gain_low <= sine_low_product[23:8];
      cosine_gain_high <= slice_x_2 * $signed({1'b0, gain_cos[15:8]});
      cosine_gain_low <= slice_x_2 * $signed({1'b0, gain_cos[7:0]});
      quad_high <= slice_y_2 * $signed(quad[15:8]);
      quad_low <= slice_y_2 * $signed({1'b0, quad[7:0]});
    end
  end

  // exact products, without the bits below the rounding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      slice_y_4 <= '0;
      slice_x_4 <= '0;
    end else begin
      valid_4 <= valid_3;
      slice_y_4 <= 19'((sine_gain_high + 24'(sine_gain_low)) >>> 5);
      slice_x_4 <= 20'(((33'(cosine_gain_high) <<< 8) + 33'(cosine_gain_low) + (33'(quad_high) <<< 8) + 33'(quad_low)) >>> 13);
    end
  end

  // rounding and saturation
  logic signed [18:0] scaled_y;
  logic signed [19:0] scaled_x;
  logic signed [15:0] saturated_y_5;
  logic signed [15:0] saturated_x_5;

  assign scaled_y = 19'((20'(slice_y_4) + 20'sd1) >>> 1);
  assign scaled_x = 20'((21'(slice_x_4) + 21'sd1) >>> 1);
  assign saturated_y_5 = (scaled_y[18:15] == 4'b0000 || scaled_y[18:15] == 4'b1111)
                       ? scaled_y[15:0] : {scaled_y[18], {15{~scaled_y[18]}}};
  assign saturated_x_5 = (scaled_x[19:15] == 5'b00000 || scaled_x[19:15] == 5'b11111)
                       ? scaled_x[15:0] : {scaled_x[19], {15{~scaled_x[19]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
      slice_y_5 <= '0;
      slice_x_5 <= '0;
    end else begin
      valid_5 <= valid_4;
      slice_y_5 <= saturated_y_5;
      slice_x_5 <= saturated_x_5;
    end
  end

endmodule
