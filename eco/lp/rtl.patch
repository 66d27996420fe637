diff --git a/rtl/lms_unit.sv b/rtl/lms_unit.sv
index 48a4e30..041159f 100644
--- a/rtl/lms_unit.sv
+++ b/rtl/lms_unit.sv
@@ -172,8 +172,19 @@ module lms_unit
     end
   end
 
+  // The coefficients take a gate of their own from the free clock, because they load only on a sweep or a
+  // register write and would otherwise run on lms_clk in every cycle that LMS is enabled.
+  logic coefficient_clk;
+
+  clock_gate u_coefficient_gate (
+    .clk        (clk),
+    .enable     (sweep_active || coefficient_write),
+    .test_enable(scan_en),
+    .gated_clk  (coefficient_clk)
+  );
+
   for (genvar j = 0; j < N; j++) begin : harmonic
-    always_ff @(posedge lms_clk or negedge rst_n) begin
+    always_ff @(posedge coefficient_clk or negedge rst_n) begin
       if (!rst_n) begin
         coefficient[j] <= '0;
       end else if (coefficient_write && coefficient_index == 4'(j)) begin
diff --git a/rtl/primula_enc.sv b/rtl/primula_enc.sv
index fec0ff8..49507ee 100644
--- a/rtl/primula_enc.sv
+++ b/rtl/primula_enc.sv
@@ -219,6 +219,7 @@ module primula_enc (
   reg_file u_reg_file (
     .clk           (clk_core),
     .rst_n         (core_reset_n),
+    .scan_en       (scan_en),
     .request_level (request_level),
     .held_write    (held_write),
     .held_addr     (held_addr),
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 0e2dd8b..fc0ce34 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -3,6 +3,7 @@ module reg_file
 (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             scan_en,
   input  logic             request_level,
   input  logic             held_write,
   input  logic [11:0]      held_addr,
@@ -129,9 +130,6 @@ module reg_file
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
-      access_write <= 1'b0;
-      access_addr <= '0;
-      access_wdata <= '0;
       ack_level <= 1'b0;
       rdata <= '0;
       tile_count <= '0;
@@ -148,9 +146,6 @@ module reg_file
       case (state)
         IDLE: begin
           if (request_sync && !ack_level && core_ready) begin
-            access_write <= held_write;
-            access_addr <= held_addr;
-            access_wdata <= held_wdata;
             state <= EXECUTE;
           end
         end
@@ -223,6 +218,28 @@ module reg_file
     end
   end
 
+  // accepted access, loaded only from IDLE with a request
+  logic access_clk;
+
+  clock_gate u_access_gate (
+    .clk        (clk),
+    .enable     (state == IDLE && request_sync),
+    .test_enable(scan_en),
+    .gated_clk  (access_clk)
+  );
+
+  always_ff @(posedge access_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      access_write <= 1'b0;
+      access_addr <= '0;
+      access_wdata <= '0;
+    end else if (state == IDLE && request_sync && !ack_level && core_ready) begin
+      access_write <= held_write;
+      access_addr <= held_addr;
+      access_wdata <= held_wdata;
+    end
+  end
+
   // top registers
   logic top_write;
 
@@ -231,25 +248,42 @@ module reg_file
   assign status_clear_round = top_write && access_addr[7:0] == ADDR_STATUS && access_wdata[0];
   assign status_clear_timeout = top_write && access_addr[7:0] == ADDR_STATUS && access_wdata[1];
 
+  // PROJ and its copy stay on the free clock, because proj_cycles drives the tiles
   always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      proj <= '0;
+      proj_cycles <= '0;
+    end else begin
+      if (proj_write) begin
+        proj <= access_wdata[5:0];
+      end
+      proj_cycles <= proj;
+    end
+  end
+
+  // settings, loaded only by top register writes
+  logic setting_clk;
+
+  clock_gate u_setting_gate (
+    .clk        (clk),
+    .enable     (top_write),
+    .test_enable(scan_en),
+    .gated_clk  (setting_clk)
+  );
+
+  always_ff @(posedge setting_clk or negedge rst_n) begin
     if (!rst_n) begin
       cor_enable <= 1'b0;
       learn_enable <= 1'b0;
-      proj <= '0;
       nonius_tol <= 23'h200000;
-      proj_cycles <= '0;
     end else begin
       if (top_write && access_addr[7:0] == ADDR_CTRL) begin
         cor_enable <= access_wdata[0];
         learn_enable <= access_wdata[1];
       end
-      if (proj_write) begin
-        proj <= access_wdata[5:0];
-      end
       if (top_write && access_addr[7:0] == ADDR_NONIUS_TOL) begin
         nonius_tol <= access_wdata[22:0];
       end
-      proj_cycles <= proj;
     end
   end
 
diff --git a/rtl/table_lane.sv b/rtl/table_lane.sv
index bc6edc2..6792581 100644
--- a/rtl/table_lane.sv
+++ b/rtl/table_lane.sv
@@ -81,6 +81,19 @@ module table_lane (
     if (lookup || cor_grant) begin
       cor_addr <= lookup ? sector : access_sector;
     end
+  end
+
+  // write data of both SRAMs, loaded only by register writes to this lane
+  logic wdata_clk;
+
+  clock_gate u_wdata_gate (
+    .clk         (clk),
+    .enable      ((cor_request || learn_request) && access_write),
+    .test_enable (scan_en),
+    .gated_clk   (wdata_clk)
+  );
+
+  always_ff @(posedge wdata_clk) begin
     if (cor_write) begin
       cor_din <= access_wdata;
     end
@@ -453,6 +466,9 @@ module table_lane (
     end else if (learn_grant) begin
       port_a_addr <= access_sector;
     end
+  end
+
+  always_ff @(posedge wdata_clk) begin
     if (write_issue) begin
       port_a_din <= access_wdata;
     end
@@ -537,16 +553,28 @@ module table_lane (
   // learning read return
   logic        learn_done;
   logic [31:0] learn_rdata;
+  logic        rdata_clk;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       learn_done <= 1'b0;
-      learn_rdata <= '0;
     end else begin
       learn_done <= slot_access[3];
-      if (slot_access[3]) begin
-        learn_rdata <= slot_same[3] ? updated : access_base;
-      end
+    end
+  end
+
+  clock_gate u_rdata_gate (
+    .clk         (clk),
+    .enable      (slot_access[3]),
+    .test_enable (scan_en),
+    .gated_clk   (rdata_clk)
+  );
+
+  always_ff @(posedge rdata_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      learn_rdata <= '0;
+    end else if (slot_access[3]) begin
+      learn_rdata <= slot_same[3] ? updated : access_base;
     end
   end
 
diff --git a/rtl/tile_config.sv b/rtl/tile_config.sv
index 8840f3d..b4e97ed 100644
--- a/rtl/tile_config.sv
+++ b/rtl/tile_config.sv
@@ -3,6 +3,7 @@ module tile_config
 (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                scan_en,
   input  logic                cfg_write,
   input  logic [5:0]          cfg_addr,
   // no tile register has a field above bit 15
@@ -55,8 +56,17 @@ module tile_config
   logic [15:0] gain_sin;
   logic [15:0] gain_cos;
   logic signed [15:0] quad;
+  logic config_clk;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // configuration words, loaded by register writes
+  clock_gate u_config_gate (
+    .clk        (clk),
+    .enable     (write_request),
+    .test_enable(scan_en),
+    .gated_clk  (config_clk)
+  );
+
+  always_ff @(posedge config_clk or negedge rst_n) begin
     if (!rst_n) begin
       off_sin <= '0;
       off_cos <= '0;
@@ -93,7 +103,7 @@ module tile_config
 
   // LMS control exists only with a harmonic path
   if (H > 1) begin : lms_control
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge config_clk or negedge rst_n) begin
       if (!rst_n) begin
         lms_enable <= 1'b0;
         lms_min_speed <= '0;
diff --git a/rtl/track_tile.sv b/rtl/track_tile.sv
index d3577d3..27bbb87 100644
--- a/rtl/track_tile.sv
+++ b/rtl/track_tile.sv
@@ -18,10 +18,9 @@ module track_tile
   input  logic [31:0]         cfg_wdata,
   output logic [31:0]         cfg_rdata,
   input  logic [5:0]          proj_cycles,
-  // scan_mode and scan_in are used once the chains are stitched in the layout,
-  // and scan_en has no load at H = 1
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                scan_en,
+  // scan_mode and scan_in are used once the chains are stitched in the layout
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                scan_mode,
   input  logic [1:0]          scan_in,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -62,6 +61,7 @@ module track_tile
   tile_config u_config (
     .clk                (clk_core),
     .rst_n              (rst_core_n),
+    .scan_en            (scan_en),
     .cfg_write          (cfg_write),
     .cfg_addr           (cfg_addr),
     .cfg_wdata          (cfg_wdata),
