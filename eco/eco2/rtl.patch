diff --git a/rtl/projection.sv b/rtl/projection.sv
index 3febf32..2dbd510 100644
--- a/rtl/projection.sv
+++ b/rtl/projection.sv
@@ -12,7 +12,8 @@ module projection (
   output logic [23:0]         trk_angle,
   output logic signed [23:0]  trk_velocity,
   output logic signed [15:0]  trk_residual,
-  output logic [1:0]          trk_status
+  output logic [1:0]          trk_status,
+  output logic [1:0]          status_22
 );
 
   logic valid_22;
@@ -20,7 +21,6 @@ module projection (
   logic signed [27:0] velocity_22;
   logic [31:0] advance_22;
   logic signed [15:0] residual_22;
-  logic [1:0] status_22;
 
   // stage 22
   logic signed [15:0] residual_saturated;
diff --git a/rtl/tile_config.sv b/rtl/tile_config.sv
index c7e117a..8840f3d 100644
--- a/rtl/tile_config.sv
+++ b/rtl/tile_config.sv
@@ -15,6 +15,7 @@ module tile_config
   input  logic [15:0]         magnitude_reference,
   input  logic                settled,
   input  logic                fault,
+  input  logic [1:0]          status_22,
   input  logic [255:0]        coefficient_bank,
   output logic signed [15:0]  off_sin,
   output logic signed [15:0]  off_cos,
@@ -113,6 +114,48 @@ module tile_config
   assign coefficient_index = address[3:0];
   assign coefficient_data = write_data;
 
+  // ECO 2: latched track faults in TRACK_STATUS[3:2] (doc/interface.rst). The decode of the register
+  // and the two write bits are registered from the bus inputs at the same edge as the bus input
+  // registers, so that the new logic loads only the input nets and not those registers' outputs
+  // (doc/plan.rst, ECO 2)
+  logic status_select;
+  logic status_write;
+  logic [1:0] status_wdata;
+  logic fault_latch;
+  logic fault_armed;
+  logic fault_seen;
+  logic fault_latch_next;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_select <= 1'b0;
+      status_write <= 1'b0;
+      status_wdata <= '0;
+    end else begin
+      status_select <= cfg_addr == ADDR_TRACK_STATUS;
+      status_write <= cfg_write && cfg_addr == ADDR_TRACK_STATUS;
+      status_wdata <= cfg_wdata[3:2];
+    end
+  end
+
+  // FAULT_LATCH is written by every write to TRACK_STATUS; the flag is armed once the track has been
+  // settled since FAULT_LATCH went from 0 to 1, and a fault wins over a clear in the same cycle. The
+  // settled and fault bits come one cycle late from the status pipeline register, because the magnitude
+  // compare that drives fault has under 0.2 ns of setup slack and takes no new load
+  assign fault_latch_next = status_write ? status_wdata[1] : fault_latch;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fault_latch <= 1'b0;
+      fault_armed <= 1'b0;
+      fault_seen <= 1'b0;
+    end else begin
+      fault_latch <= fault_latch_next;
+      fault_armed <= fault_latch_next && (fault_armed || status_22[0]);
+      fault_seen <= fault_latch_next && ((fault_armed && status_22[1]) || (fault_seen && !(status_write && status_wdata[0])));
+    end
+  end
+
   // read back
   logic [31:0] read_value;
 
@@ -146,7 +189,7 @@ module tile_config
     if (!rst_n) begin
       cfg_rdata <= '0;
     end else begin
-      cfg_rdata <= read_value;
+      cfg_rdata <= read_value | {28'd0, status_select & fault_latch, status_select & fault_seen, 2'd0};
     end
   end
 
diff --git a/rtl/track_tile.sv b/rtl/track_tile.sv
index ea1a3c0..d3577d3 100644
--- a/rtl/track_tile.sv
+++ b/rtl/track_tile.sv
@@ -57,6 +57,7 @@ module track_tile
   logic [15:0] magnitude_reference;
   logic settled;
   logic fault;
+  logic [1:0] status_22;
 
   tile_config u_config (
     .clk                (clk_core),
@@ -70,6 +71,7 @@ module track_tile
     .magnitude_reference(magnitude_reference),
     .settled            (settled),
     .fault              (fault),
+    .status_22          (status_22),
     .coefficient_bank   (coefficient_bank),
     .off_sin            (off_sin),
     .off_cos            (off_cos),
@@ -223,7 +225,8 @@ module track_tile
     .trk_angle        (trk_angle),
     .trk_velocity     (trk_velocity),
     .trk_residual     (trk_residual),
-    .trk_status       (trk_status)
+    .trk_status       (trk_status),
+    .status_22        (status_22)
   );
 
   // harmonic path
