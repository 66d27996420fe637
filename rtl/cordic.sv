module cordic
  import primula_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                valid_6,
  input  logic signed [15:0]  slice_y_6,
  input  logic signed [15:0]  slice_x_6,
  output logic                valid_19,
  output logic [24:0]         slice_x_19,
  output logic [23:0]         slice_z_19
);

  typedef struct packed {
    logic signed [25:0] x;
    logic signed [25:0] y;
    logic [23:0] z;
  } cordic_word_t;

  // micro-rotations i and i + 1
  function automatic cordic_word_t rotate_pair(
    input logic signed [25:0] x,
    input logic signed [25:0] y,
    input logic [23:0] z,
    input int i
  );
    logic first_negative;
    logic first_positive;
    logic second_negative;
    logic second_positive;
    logic signed [25:0] x_shifted;
    logic signed [25:0] y_shifted;
    logic signed [25:0] x_middle;
    logic signed [25:0] y_middle;
    logic signed [25:0] x_middle_shifted;
    logic signed [25:0] y_middle_shifted;
    logic [23:0] step;
    cordic_word_t result;
    first_negative = y[25];
    first_positive = !first_negative;
    x_shifted = x >>> i;
    y_shifted = y >>> i;
    x_middle = x + (y_shifted ^ {26{first_negative}}) + 26'(first_negative);
    y_middle = y + (x_shifted ^ {26{first_positive}}) + 26'(first_positive);
    // the sign of y_middle comes from a compare beside the adder, so that the second micro-rotation
    // does not wait for the carry into the top bit; both agree because the words never overflow
    second_negative = first_negative ? y <= ~x_shifted : y < x_shifted;
    second_positive = !second_negative;
    x_middle_shifted = x_middle >>> (i + 1);
    y_middle_shifted = y_middle >>> (i + 1);
    result.x = x_middle + (y_middle_shifted ^ {26{second_negative}}) + 26'(second_negative);
    result.y = y_middle + (x_middle_shifted ^ {26{second_positive}}) + 26'(second_positive);
    case ({first_negative, second_negative})
      2'b00: step = atan_step(i) + atan_step(i + 1);
      2'b01: step = atan_step(i) - atan_step(i + 1);
      2'b10: step = atan_step(i + 1) - atan_step(i);
      default: step = -(atan_step(i) + atan_step(i + 1));
    endcase
    result.z = z + step;
    return result;
  endfunction

  logic signed [25:0] slice_x_7;
  logic signed [25:0] slice_y_7;
  logic [23:0] slice_z_7;
  logic signed [25:0] slice_x_8;
  logic signed [25:0] slice_y_8;
  logic [23:0] slice_z_8;
  logic signed [25:0] slice_x_9;
  logic signed [25:0] slice_y_9;
  logic [23:0] slice_z_9;
  logic signed [25:0] slice_x_10;
  logic signed [25:0] slice_y_10;
  logic [23:0] slice_z_10;
  logic signed [25:0] slice_x_11;
  logic signed [25:0] slice_y_11;
  logic [23:0] slice_z_11;
  logic signed [25:0] slice_x_12;
  logic signed [25:0] slice_y_12;
  logic [23:0] slice_z_12;
  logic signed [25:0] slice_x_13;
  logic signed [25:0] slice_y_13;
  logic [23:0] slice_z_13;
  logic signed [25:0] slice_x_14;
  logic signed [25:0] slice_y_14;
  logic [23:0] slice_z_14;
  logic signed [25:0] slice_x_15;
  logic signed [25:0] slice_y_15;
  logic [23:0] slice_z_15;
  logic signed [25:0] slice_x_16;
  logic signed [25:0] slice_y_16;
  logic [23:0] slice_z_16;
  logic signed [25:0] slice_x_17;
  logic signed [25:0] slice_y_17;
  logic [23:0] slice_z_17;
  logic signed [25:0] slice_x_18;
  logic signed [25:0] slice_y_18;
  logic [23:0] slice_z_18;
  logic [18:7] valid_stage;

  // quadrant step
  logic left_half;
  logic signed [25:0] scaled_x;
  logic signed [25:0] scaled_y;

  assign left_half = slice_x_6[15];
  assign scaled_x = {{2{slice_x_6[15]}}, slice_x_6, 8'd0};
  assign scaled_y = {{2{slice_y_6[15]}}, slice_y_6, 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage[7] <= 1'b0;
      slice_x_7 <= '0;
      slice_y_7 <= '0;
      slice_z_7 <= '0;
    end else begin
      valid_stage[7] <= valid_6;
      slice_x_7 <= left_half ? -scaled_x : scaled_x;
      slice_y_7 <= left_half ? -scaled_y : scaled_y;
      slice_z_7 <= left_half ? 24'h800000 : 24'h000000;
    end
  end

  // two micro-rotations a stage
  cordic_word_t next_8;
  cordic_word_t next_9;
  cordic_word_t next_10;
  cordic_word_t next_11;
  cordic_word_t next_12;
  cordic_word_t next_13;
  cordic_word_t next_14;
  cordic_word_t next_15;
  cordic_word_t next_16;
  cordic_word_t next_17;
  cordic_word_t next_18;
  // X stays below 2^25, and the sine word of the last stage is not used
  /* verilator lint_off UNUSEDSIGNAL */
  cordic_word_t next_19;
  /* verilator lint_on UNUSEDSIGNAL */

  assign next_8 = rotate_pair(slice_x_7, slice_y_7, slice_z_7, 0);
  assign next_9 = rotate_pair(slice_x_8, slice_y_8, slice_z_8, 2);
  assign next_10 = rotate_pair(slice_x_9, slice_y_9, slice_z_9, 4);
  assign next_11 = rotate_pair(slice_x_10, slice_y_10, slice_z_10, 6);
  assign next_12 = rotate_pair(slice_x_11, slice_y_11, slice_z_11, 8);
  assign next_13 = rotate_pair(slice_x_12, slice_y_12, slice_z_12, 10);
  assign next_14 = rotate_pair(slice_x_13, slice_y_13, slice_z_13, 12);
  assign next_15 = rotate_pair(slice_x_14, slice_y_14, slice_z_14, 14);
  assign next_16 = rotate_pair(slice_x_15, slice_y_15, slice_z_15, 16);
  assign next_17 = rotate_pair(slice_x_16, slice_y_16, slice_z_16, 18);
  assign next_18 = rotate_pair(slice_x_17, slice_y_17, slice_z_17, 20);
  assign next_19 = rotate_pair(slice_x_18, slice_y_18, slice_z_18, 22);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage[18:8] <= '0;
      valid_19 <= 1'b0;
      slice_x_8 <= '0;
      slice_y_8 <= '0;
      slice_z_8 <= '0;
      slice_x_9 <= '0;
      slice_y_9 <= '0;
      slice_z_9 <= '0;
      slice_x_10 <= '0;
      slice_y_10 <= '0;
      slice_z_10 <= '0;
      slice_x_11 <= '0;
      slice_y_11 <= '0;
      slice_z_11 <= '0;
      slice_x_12 <= '0;
      slice_y_12 <= '0;
      slice_z_12 <= '0;
      slice_x_13 <= '0;
      slice_y_13 <= '0;
      slice_z_13 <= '0;
      slice_x_14 <= '0;
      slice_y_14 <= '0;
      slice_z_14 <= '0;
      slice_x_15 <= '0;
      slice_y_15 <= '0;
      slice_z_15 <= '0;
      slice_x_16 <= '0;
      slice_y_16 <= '0;
      slice_z_16 <= '0;
      slice_x_17 <= '0;
      slice_y_17 <= '0;
      slice_z_17 <= '0;
      slice_x_18 <= '0;
      slice_y_18 <= '0;
      slice_z_18 <= '0;
      slice_x_19 <= '0;
      slice_z_19 <= '0;
    end else begin
      valid_stage[18:8] <= valid_stage[17:7];
      valid_19 <= valid_stage[18];
      slice_x_8 <= next_8.x;
      slice_y_8 <= next_8.y;
      slice_z_8 <= next_8.z;
      slice_x_9 <= next_9.x;
      slice_y_9 <= next_9.y;
      slice_z_9 <= next_9.z;
      slice_x_10 <= next_10.x;
      slice_y_10 <= next_10.y;
      slice_z_10 <= next_10.z;
      slice_x_11 <= next_11.x;
      slice_y_11 <= next_11.y;
      slice_z_11 <= next_11.z;
      slice_x_12 <= next_12.x;
      slice_y_12 <= next_12.y;
      slice_z_12 <= next_12.z;
      slice_x_13 <= next_13.x;
      slice_y_13 <= next_13.y;
      slice_z_13 <= next_13.z;
      slice_x_14 <= next_14.x;
      slice_y_14 <= next_14.y;
      slice_z_14 <= next_14.z;
      slice_x_15 <= next_15.x;
      slice_y_15 <= next_15.y;
      slice_z_15 <= next_15.z;
      slice_x_16 <= next_16.x;
      slice_y_16 <= next_16.y;
      slice_z_16 <= next_16.z;
      slice_x_17 <= next_17.x;
      slice_y_17 <= next_17.y;
      slice_z_17 <= next_17.z;
      slice_x_18 <= next_18.x;
      slice_y_18 <= next_18.y;
      slice_z_18 <= next_18.z;
      slice_x_19 <= next_19.x[24:0];
      slice_z_19 <= next_19.z;
    end
  end

endmodule
