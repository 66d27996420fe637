module harmonic_estimate
  import primula_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [31:0]               observer_angle,
  input  logic signed [31:0]        observer_velocity,
  input  logic signed [15:0]        correction,
  input  logic [15:0]               magnitude_reference,
  input  logic [16*N-1:0]           coefficients,
  output logic signed [15:0]        harmonic_sine,
  output logic signed [15:0]        harmonic_cosine,
  output logic signed [17:0]        fundamental_sine,
  output logic signed [17:0]        fundamental_cosine,
  output logic [24*(H-1)-1:0]       regressors
);

  // angle 20 cycles ahead, without the correction
  logic [31:0] correction_scaled;
  logic [23:0] ahead_next;
  logic [23:0] angle_ahead;

  // 4 COR is taken off as 1024 COR before the division by 256, which leaves the same 24 bits
  // and saves an adder
  assign correction_scaled = {{6{correction[15]}}, correction, 10'd0};
  assign ahead_next = 24'((observer_angle + (observer_velocity <<< 4) + (observer_velocity <<< 2)
                          - correction_scaled + 32'd128) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angle_ahead <= '0;
    end else begin
      angle_ahead <= ahead_next;
    end
  end

  // harmonic phases and table values
  logic [7:0] phase [1:H];
  logic signed [11:0] sine [1:H];
  logic signed [11:0] cosine [1:H];

  for (genvar k = 1; k <= H; k++) begin : order
    logic [7:0] phase_next;

    assign phase_next = 8'(24'(angle_ahead * k) >> 16);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase[k] <= '0;
        sine[k] <= '0;
        cosine[k] <= '0;
      end else begin
        phase[k] <= phase_next;
        sine[k] <= sine_table(phase[k]);
        cosine[k] <= sine_table(phase[k] + 8'd64);
      end
    end
  end

  for (genvar k = 2; k <= H; k++) begin : regressor
    assign regressors[24*(k-2) +: 12] = sine[k];
    assign regressors[24*(k-2)+12 +: 12] = cosine[k];
  end

  // exact products, without the bits below the rounding
  logic signed [27:10] product [0:N-1];
  logic signed [28:10] fundamental_sine_product;
  logic signed [28:10] fundamental_cosine_product;

  for (genvar j = 0; j < N; j++) begin : coefficient
    logic signed [15:0] value;
    logic signed [11:0] table_value;

    assign value = coefficients[16*j +: 16];
    assign table_value = (j % 2 == 0) ? sine[j/4+2] : cosine[j/4+2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product[j] <= '0;
      end else begin
        product[j] <= 18'((28'(value) * 28'(table_value)) >>> 10);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fundamental_sine_product <= '0;
      fundamental_cosine_product <= '0;
    end else begin
      fundamental_sine_product <= 19'((29'($signed({1'b0, magnitude_reference})) * 29'(sine[1])) >>> 10);
      fundamental_cosine_product <= 19'((29'($signed({1'b0, magnitude_reference})) * 29'(cosine[1])) >>> 10);
    end
  end

  // rounded sums
  logic signed [19:0] sine_sum;
  logic signed [19:0] cosine_sum;

  always_comb begin
    sine_sum = '0;
    cosine_sum = '0;
    for (int j = 0; j < N; j++) begin
      if (j % 4 < 2) begin
        sine_sum = sine_sum + 20'($signed(product[j][27:11])) + 20'(product[j][10]);
      end else begin
        cosine_sum = cosine_sum + 20'($signed(product[j][27:11])) + 20'(product[j][10]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      harmonic_sine <= '0;
      harmonic_cosine <= '0;
      fundamental_sine <= '0;
      fundamental_cosine <= '0;
    end else begin
      harmonic_sine <= (sine_sum[19:15] == 5'b00000 || sine_sum[19:15] == 5'b11111)
                     ? sine_sum[15:0] : {sine_sum[19], {15{~sine_sum[19]}}};
      harmonic_cosine <= (cosine_sum[19:15] == 5'b00000 || cosine_sum[19:15] == 5'b11111)
                       ? cosine_sum[15:0] : {cosine_sum[19], {15{~cosine_sum[19]}}};
      fundamental_sine <= 18'($signed(fundamental_sine_product[28:11])) + 18'(fundamental_sine_product[10]);
      fundamental_cosine <= 18'($signed(fundamental_cosine_product[28:11])) + 18'(fundamental_cosine_product[10]);
    end
  end

endmodule
