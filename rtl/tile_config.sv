module tile_config
  import primula_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_write,
  input  logic [5:0]          cfg_addr,
  // no tile register has a field above bit 15
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]         cfg_rdata,
  input  logic [23:0]         angle_readout,
  input  logic signed [31:0]  observer_velocity,
  input  logic [15:0]         magnitude_reference,
  input  logic                settled,
  input  logic                fault,
  input  logic [255:0]        coefficient_bank,
  output logic signed [15:0]  off_sin,
  output logic signed [15:0]  off_cos,
  output logic [15:0]         gain_sin_next,
  output logic [15:0]         gain_cos_next,
  output logic signed [15:0]  quad_next,
  output logic [3:0]          ka,
  output logic [4:0]          kv,
  output logic                lms_enable,
  output logic [7:0]          mu,
  output logic [15:0]         settle_tol,
  output logic [15:0]         mag_min,
  output logic                coefficient_write,
  output logic [3:0]          coefficient_index,
  output logic signed [15:0]  coefficient_data
);

  // bus input registers
  logic write_request;
  logic [5:0] address;
  logic [15:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request <= 1'b0;
      address <= '0;
      write_data <= '0;
    end else begin
      write_request <= cfg_write;
      address <= cfg_addr;
      write_data <= cfg_wdata[15:0];
    end
  end

  // configuration registers
  logic [15:0] gain_sin;
  logic [15:0] gain_cos;
  logic signed [15:0] quad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      off_sin <= '0;
      off_cos <= '0;
      gain_sin <= RESET_GAIN;
      gain_cos <= RESET_GAIN;
      quad <= '0;
      ka <= RESET_KA;
      kv <= RESET_KV;
      settle_tol <= RESET_SETTLE_TOL;
      mag_min <= RESET_MAG_MIN;
    end else if (write_request) begin
      case (address)
        ADDR_OFF_SIN: off_sin <= write_data;
        ADDR_OFF_COS: off_cos <= write_data;
        ADDR_GAIN_SIN: gain_sin <= write_data;
        ADDR_GAIN_COS: gain_cos <= write_data;
        ADDR_QUAD: quad <= write_data;
        ADDR_OBS_GAIN: begin
          ka <= write_data[3:0];
          kv <= write_data[12:8];
        end
        ADDR_SETTLE_TOL: settle_tol <= write_data;
        ADDR_MAG_MIN: mag_min <= write_data;
        default: ;
      endcase
    end
  end

  // the gain products start at stage 3, one edge before the gains count, so they take the value
  // that the register receives at this edge
  assign gain_sin_next = (write_request && address == ADDR_GAIN_SIN) ? write_data : gain_sin;
  assign gain_cos_next = (write_request && address == ADDR_GAIN_COS) ? write_data : gain_cos;
  assign quad_next = (write_request && address == ADDR_QUAD) ? write_data : quad;

  // LMS control exists only with a harmonic path
  if (H > 1) begin : lms_control
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lms_enable <= 1'b0;
        mu <= RESET_MU;
      end else if (write_request && address == ADDR_LMS_CTRL) begin
        lms_enable <= write_data[0];
        mu <= write_data[15:8];
      end
    end
  end else begin : no_lms_control
    assign lms_enable = 1'b0;
    assign mu = '0;
  end

  assign coefficient_write = write_request && address[5:4] == ADDR_HCOEF[5:4];
  assign coefficient_index = address[3:0];
  assign coefficient_data = write_data;

  // read back
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDR_OFF_SIN: read_value = {16'd0, off_sin};
      ADDR_OFF_COS: read_value = {16'd0, off_cos};
      ADDR_GAIN_SIN: read_value = {16'd0, gain_sin};
      ADDR_GAIN_COS: read_value = {16'd0, gain_cos};
      ADDR_QUAD: read_value = {16'd0, quad};
      ADDR_OBS_GAIN: read_value = {19'd0, kv, 4'd0, ka};
      ADDR_LMS_CTRL: read_value = {16'd0, mu, 7'd0, lms_enable};
      ADDR_SETTLE_TOL: read_value = {16'd0, settle_tol};
      ADDR_MAG_MIN: read_value = {16'd0, mag_min};
      ADDR_ANGLE: read_value = {8'd0, angle_readout};
      ADDR_VELOCITY: read_value = observer_velocity;
      ADDR_MAGNITUDE: read_value = {16'd0, magnitude_reference};
      ADDR_TRACK_STATUS: read_value = {30'd0, fault, settled};
      ADDR_TILE_PARAM: read_value = 32'(H);
      default: begin
        if (address[5:4] == ADDR_HCOEF[5:4]) begin
          read_value = {16'd0, coefficient_bank[16*address[3:0] +: 16]};
        end else begin
          read_value = '0;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_value;
    end
  end

endmodule
