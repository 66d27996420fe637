module observer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                valid_20,
  input  logic [23:0]         angle_20,
  input  logic [15:0]         magnitude_20,
  input  logic [3:0]          ka,
  input  logic [4:0]          kv,
  input  logic [15:0]         settle_tol,
  input  logic [15:0]         mag_min,
  output logic                valid_21,
  output logic [31:0]         observer_angle,
  output logic signed [31:0]  observer_velocity,
  output logic signed [23:0]  residual_21,
  output logic [15:0]         magnitude_reference,
  output logic                settled,
  output logic                fault
);

  logic first_sample;
  logic [7:0] settle_count;

  // innovation
  logic signed [23:0] innovation_raw;
  logic signed [23:0] innovation;
  logic tracking;

  assign innovation_raw = angle_20 - observer_angle[31:8];
  assign innovation = first_sample ? '0 : innovation_raw;
  assign tracking = valid_20 && !first_sample;

  // angle and velocity update
  logic signed [31:0] innovation_scaled;
  logic signed [31:0] angle_gain;
  logic signed [31:0] velocity_gain;
  logic signed [31:0] angle_step;
  logic signed [31:0] velocity_step;
  logic [31:0] angle_next;
  logic signed [31:0] velocity_next;

  assign innovation_scaled = {innovation_raw, 8'd0};
  assign angle_gain = innovation_scaled >>> ka;
  assign velocity_gain = innovation_scaled >>> kv;
  assign angle_step = tracking ? angle_gain : '0;
  assign velocity_step = tracking ? velocity_gain : '0;
  assign angle_next = observer_angle + observer_velocity + angle_step;
  assign velocity_next = observer_velocity + velocity_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_sample <= 1'b1;
      observer_angle <= '0;
      observer_velocity <= '0;
    end else if (valid_20 && first_sample) begin
      first_sample <= 1'b0;
      observer_angle <= {angle_20, 8'd0};
      observer_velocity <= '0;
    end else begin
      observer_angle <= angle_next;
      observer_velocity <= velocity_next;
    end
  end

  // settle counter, residual and magnitude of each valid sample
  logic [23:0] innovation_magnitude;
  logic within_tolerance;

  assign innovation_magnitude = innovation[23] ? -innovation : innovation;
  assign within_tolerance = innovation_magnitude < {8'd0, settle_tol};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_21 <= 1'b0;
      residual_21 <= '0;
      magnitude_reference <= '0;
      settle_count <= '0;
    end else begin
      valid_21 <= valid_20;
      if (valid_20) begin
        residual_21 <= innovation;
        magnitude_reference <= magnitude_20;
        if (!within_tolerance) begin
          settle_count <= '0;
        end else if (settle_count != 8'd255) begin
          settle_count <= settle_count + 8'd1;
        end
      end
    end
  end

  assign settled = settle_count == 8'd255;
  assign fault = magnitude_reference < mag_min;

endmodule
