diff --git a/rtl/lms_unit.sv b/rtl/lms_unit.sv
index cd56185..48a4e30 100644
--- a/rtl/lms_unit.sv
+++ b/rtl/lms_unit.sv
@@ -5,7 +5,9 @@ module lms_unit
   input  logic                      rst_n,
   input  logic                      scan_en,
   input  logic                      lms_enable,
+  input  logic [3:0]                min_speed,
   input  logic [7:0]                mu,
+  input  logic signed [31:0]        observer_velocity,
   input  logic                      valid_6,
   input  logic signed [15:0]        slice_y_6,
   input  logic signed [15:0]        slice_x_6,
@@ -46,6 +48,27 @@ module lms_unit
     end
   end
 
+  // speed gate
+  // below the minimum speed the observer follows the harmonic's angle error and the sign error is biased,
+  // so the accumulators are held clear and the coefficients keep what was learned at speed
+  logic [8:0] speed_magnitude;
+  logic below_min_speed;
+  logic adapt;
+
+  assign speed_magnitude = observer_velocity[30:22] ^ {9{observer_velocity[31]}};
+
+  // the gate closes below the setting and opens again only above it, because the harmonic's own error moves the
+  // velocity by a fraction of a step and a gate that followed it would adapt in part of each period
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      below_min_speed <= 1'b0;
+    end else begin
+      below_min_speed <= speed_magnitude < 9'(min_speed) || (below_min_speed && speed_magnitude == 9'(min_speed));
+    end
+  end
+
+  assign adapt = lms_enable && !below_min_speed;
+
   // clock gate
   logic sweep_active;
   logic gate_enable;
@@ -85,14 +108,14 @@ module lms_unit
   logic signed [17:0] accumulator [0:N-1];
   logic signed [17:0] hold [0:N];
 
-  assign accumulate = lms_enable && valid_6;
+  assign accumulate = adapt && valid_6;
   assign frame_end = accumulate && frame_count == 4'd15;
   assign hold[N] = '0;
 
   always_ff @(posedge lms_clk or negedge rst_n) begin
     if (!rst_n) begin
       frame_count <= '0;
-    end else if (!lms_enable || frame_end) begin
+    end else if (!adapt || frame_end) begin
       frame_count <= '0;
     end else if (accumulate) begin
       frame_count <= frame_count + 4'd1;
@@ -106,7 +129,7 @@ module lms_unit
         accumulator[j] <= '0;
         hold[j] <= '0;
       end else begin
-        if (!lms_enable || frame_end) begin
+        if (!adapt || frame_end) begin
           accumulator[j] <= '0;
         end else if (accumulate) begin
           accumulator[j] <= accumulator[j] + gradient[j];
diff --git a/rtl/tile_config.sv b/rtl/tile_config.sv
index 4e52802..c7e117a 100644
--- a/rtl/tile_config.sv
+++ b/rtl/tile_config.sv
@@ -24,6 +24,7 @@ module tile_config
   output logic [3:0]          ka,
   output logic [4:0]          kv,
   output logic                lms_enable,
+  output logic [3:0]          lms_min_speed,
   output logic [7:0]          mu,
   output logic [15:0]         settle_tol,
   output logic [15:0]         mag_min,
@@ -94,14 +95,17 @@ module tile_config
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
         lms_enable <= 1'b0;
+        lms_min_speed <= '0;
         mu <= RESET_MU;
       end else if (write_request && address == ADDR_LMS_CTRL) begin
         lms_enable <= write_data[0];
+        lms_min_speed <= write_data[7:4];
         mu <= write_data[15:8];
       end
     end
   end else begin : no_lms_control
     assign lms_enable = 1'b0;
+    assign lms_min_speed = '0;
     assign mu = '0;
   end
 
@@ -120,7 +124,7 @@ module tile_config
       ADDR_GAIN_COS: read_value = {16'd0, gain_cos};
       ADDR_QUAD: read_value = {16'd0, quad};
       ADDR_OBS_GAIN: read_value = {19'd0, kv, 4'd0, ka};
-      ADDR_LMS_CTRL: read_value = {16'd0, mu, 7'd0, lms_enable};
+      ADDR_LMS_CTRL: read_value = {16'd0, mu, lms_min_speed, 3'd0, lms_enable};
       ADDR_SETTLE_TOL: read_value = {16'd0, settle_tol};
       ADDR_MAG_MIN: read_value = {16'd0, mag_min};
       ADDR_ANGLE: read_value = {8'd0, angle_readout};
diff --git a/rtl/track_tile.sv b/rtl/track_tile.sv
index c048fb8..ea1a3c0 100644
--- a/rtl/track_tile.sv
+++ b/rtl/track_tile.sv
@@ -43,6 +43,7 @@ module track_tile
   // LMS controls are left open at H = 1
   /* verilator lint_off UNUSEDSIGNAL */
   logic lms_enable;
+  logic [3:0] lms_min_speed;
   logic [7:0] mu;
   logic coefficient_write;
   logic [3:0] coefficient_index;
@@ -78,6 +79,7 @@ module track_tile
     .ka                 (ka),
     .kv                 (kv),
     .lms_enable         (lms_enable),
+    .lms_min_speed      (lms_min_speed),
     .mu                 (mu),
     .settle_tol         (settle_tol),
     .mag_min            (mag_min),
@@ -251,7 +253,9 @@ module track_tile
       .rst_n             (rst_core_n),
       .scan_en           (scan_en),
       .lms_enable        (lms_enable),
+      .min_speed         (lms_min_speed),
       .mu                (mu),
+      .observer_velocity (observer_velocity),
       .valid_6           (valid_6),
       .slice_y_6         (slice_y_6),
       .slice_x_6         (slice_x_6),
