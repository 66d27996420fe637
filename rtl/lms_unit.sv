module lms_unit
  import primula_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      lms_enable,
  input  logic [7:0]                mu,
  input  logic                      valid_6,
  input  logic signed [15:0]        slice_y_6,
  input  logic signed [15:0]        slice_x_6,
  input  logic signed [17:0]        fundamental_sine,
  input  logic signed [17:0]        fundamental_cosine,
  input  logic [24*(H-1)-1:0]       regressors,
  input  logic                      coefficient_write,
  input  logic [3:0]                coefficient_index,
  input  logic signed [15:0]        coefficient_data,
  output logic [16*N-1:0]           coefficients
);

  localparam int INDEX_BITS = $clog2(N);

  // regressors and fundamental of the sample at stage 6
  logic [24*(H-1)-1:0] regressors_4;
  logic [24*(H-1)-1:0] regressors_5;
  logic [24*(H-1)-1:0] regressors_6;
  logic signed [17:0] fundamental_sine_6;
  logic signed [17:0] fundamental_cosine_6;
  logic lms_enable_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regressors_4 <= '0;
      regressors_5 <= '0;
      regressors_6 <= '0;
      fundamental_sine_6 <= '0;
      fundamental_cosine_6 <= '0;
      lms_enable_last <= 1'b0;
    end else begin
      regressors_4 <= regressors;
      regressors_5 <= regressors_4;
      regressors_6 <= regressors_5;
      fundamental_sine_6 <= fundamental_sine;
      fundamental_cosine_6 <= fundamental_cosine;
      lms_enable_last <= lms_enable;
    end
  end

  // clock gate
  logic sweep_active;
  logic gate_enable;
  logic lms_clk;

  // the extra cycle after LMS_ENABLE falls clears the accumulators
  assign gate_enable = lms_enable || lms_enable_last || sweep_active || coefficient_write;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (lms_clk)
  );

  // sign-error gradient
  logic sine_error_negative;
  logic cosine_error_negative;
  logic signed [17:0] gradient [0:N-1];

  assign sine_error_negative = 18'(slice_y_6) < fundamental_sine_6;
  assign cosine_error_negative = 18'(slice_x_6) < fundamental_cosine_6;

  for (genvar j = 0; j < N; j++) begin : term
    logic signed [11:0] regressor;
    logic negative;

    assign regressor = (j % 2 == 0) ? regressors_6[24*(j/4) +: 12] : regressors_6[24*(j/4)+12 +: 12];
    assign negative = (j % 4 < 2) ? sine_error_negative : cosine_error_negative;
    assign gradient[j] = negative ? -18'(regressor) : 18'(regressor);
  end

  // accumulators, frame counter and holding bank
  logic [3:0] frame_count;
  logic accumulate;
  logic frame_end;
  logic signed [17:0] accumulator [0:N-1];
  logic signed [17:0] hold [0:N];

  assign accumulate = lms_enable && valid_6;
  assign frame_end = accumulate && frame_count == 4'd15;
  assign hold[N] = '0;

  always_ff @(posedge lms_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (!lms_enable || frame_end) begin
      frame_count <= '0;
    end else if (accumulate) begin
      frame_count <= frame_count + 4'd1;
    end
  end

  // the bank shifts towards hold[0] between copies, so the sweep always reads hold[0]
  for (genvar j = 0; j < N; j++) begin : bank
    always_ff @(posedge lms_clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator[j] <= '0;
        hold[j] <= '0;
      end else begin
        if (!lms_enable || frame_end) begin
          accumulator[j] <= '0;
        end else if (accumulate) begin
          accumulator[j] <= accumulator[j] + gradient[j];
        end
        hold[j] <= frame_end ? accumulator[j] + gradient[j] : hold[j+1];
      end
    end
  end

  // coefficient sweep on one multiplier
  logic [INDEX_BITS-1:0] sweep_index;
  logic signed [15:0] coefficient [0:N-1];
  logic signed [15:0] sweep_coefficient;
  logic signed [17:0] update_rounded;
  logic signed [15:0] update_value;

  always_comb begin
    sweep_coefficient = '0;
    for (int j = 0; j < N; j++) begin
      if (sweep_index == INDEX_BITS'(j)) begin
        sweep_coefficient = coefficient[j];
      end
    end
  end

  assign update_rounded = 18'(((32'(sweep_coefficient) <<< 14) + hold[0] * $signed({1'b0, mu}) + 32'sd8192) >>> 14);
  assign update_value = (update_rounded[17:15] == 3'b000 || update_rounded[17:15] == 3'b111)
                      ? update_rounded[15:0] : {update_rounded[17], {15{~update_rounded[17]}}};

  always_ff @(posedge lms_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_index <= '0;
    end else if (frame_end) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_index != INDEX_BITS'(N - 1);
      sweep_index <= sweep_index + 1'b1;
    end
  end

  for (genvar j = 0; j < N; j++) begin : harmonic
    always_ff @(posedge lms_clk or negedge rst_n) begin
      if (!rst_n) begin
        coefficient[j] <= '0;
      end else if (coefficient_write && coefficient_index == 4'(j)) begin
        coefficient[j] <= coefficient_data;
      end else if (sweep_active && sweep_index == INDEX_BITS'(j)) begin
        coefficient[j] <= update_value;
      end
    end

    assign coefficients[16*j +: 16] = coefficient[j];
  end

endmodule
