diff -ruN a/rtl/nonius.sv b/rtl/nonius.sv
--- a/rtl/nonius.sv
+++ b/rtl/nonius.sv
@@ -1,6 +1,7 @@
 module nonius (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             rst_edge_n,
   input  logic [3:0]       trk_valid,
   input  logic [3:0][23:0] trk_angle,
   input  logic [23:0]      trk_velocity,
@@ -193,16 +194,23 @@
   logic [23:0] velocity_28;
   logic [3:0]  status_28;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // the table lanes address their SRAMs from valid and position, so these two take the edge-aligned reset
+  always_ff @(posedge clk or negedge rst_edge_n) begin
+    if (!rst_edge_n) begin
       result_valid <= 1'b0;
       position_28 <= '0;
+    end else begin
+      result_valid <= valid_27;
+      position_28 <= {level1_27[27:24], level2_27[27:24], digit3_27, angle0_27[23:4]};
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       result_residual <= '0;
       velocity_28 <= '0;
       status_28 <= '0;
     end else begin
-      result_valid <= valid_27;
-      position_28 <= {level1_27[27:24], level2_27[27:24], digit3_27, angle0_27[23:4]};
       result_residual <= residual_27;
       velocity_28 <= velocity_27;
       status_28[0] <= error3_27
diff -ruN a/rtl/primula_enc.sv b/rtl/primula_enc.sv
--- a/rtl/primula_enc.sv
+++ b/rtl/primula_enc.sv
@@ -34,6 +34,7 @@
   // resets
   logic core_reset_n;
   logic core_sync_reset_n;
+  logic core_edge_reset_n;
   logic reg_reset_n;
 
   reset_sync u_reset_core (
@@ -41,7 +42,8 @@
     .rst_in_n   (rst_core_n),
     .scan_mode  (scan_mode),
     .rst_out_n  (core_reset_n),
-    .rst_sync_n (core_sync_reset_n)
+    .rst_sync_n (core_sync_reset_n),
+    .rst_edge_n (core_edge_reset_n)
   );
 
   /* verilator lint_off PINCONNECTEMPTY */
@@ -50,7 +52,8 @@
     .rst_in_n   (rst_reg_n),
     .scan_mode  (scan_mode),
     .rst_out_n  (reg_reset_n),
-    .rst_sync_n ()
+    .rst_sync_n (),
+    .rst_edge_n ()
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
@@ -184,9 +187,16 @@
   logic        core_ack_level;
   logic [31:0] core_rdata;
 
+  // reg_port's core_live flag clears with the core reset. With scan_mode high it follows rst_reg_n as the other
+  // clk_reg registers do, because the tester drives rst_core_n against clk_core and no crossing bound holds it
+  logic live_reset_n;
+
+  assign live_reset_n = scan_mode ? reg_reset_n : core_reset_n;
+
   reg_port u_reg_port (
     .clk            (clk_reg),
     .rst_n          (reg_reset_n),
+    .core_rst_n     (live_reset_n),
     .reg_req        (reg_req),
     .reg_write      (reg_write),
     .reg_addr       (reg_addr),
@@ -219,6 +229,7 @@
   reg_file u_reg_file (
     .clk           (clk_core),
     .rst_n         (core_reset_n),
+    .rst_edge_n    (core_edge_reset_n),
     .request_level (request_level),
     .held_write    (held_write),
     .held_addr     (held_addr),
@@ -253,6 +264,7 @@
   nonius u_nonius (
     .clk             (clk_core),
     .rst_n           (core_reset_n),
+    .rst_edge_n      (core_edge_reset_n),
     .trk_valid       (trk_valid),
     .trk_angle       (trk_angle),
     .trk_velocity    (trk_velocity),
@@ -275,6 +287,7 @@
     .clk            (clk_core),
     .rst_n          (core_reset_n),
     .rst_sync_n     (core_sync_reset_n),
+    .rst_edge_n     (core_edge_reset_n),
     .scan_en        (scan_en),
     .cor_enable     (cor_enable),
     .learn_enable   (learn_enable),
diff -ruN a/rtl/reg_file.sv b/rtl/reg_file.sv
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -3,6 +3,7 @@
 (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             rst_edge_n,
   input  logic             request_level,
   input  logic             held_write,
   input  logic [11:0]      held_addr,
@@ -129,9 +130,6 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
-      access_write <= 1'b0;
-      access_addr <= '0;
-      access_wdata <= '0;
       ack_level <= 1'b0;
       rdata <= '0;
       tile_count <= '0;
@@ -148,9 +146,6 @@
       case (state)
         IDLE: begin
           if (request_sync && !ack_level && core_ready) begin
-            access_write <= held_write;
-            access_addr <= held_addr;
-            access_wdata <= held_wdata;
             state <= EXECUTE;
           end
         end
@@ -223,6 +218,18 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_edge_n) begin
+    if (!rst_edge_n) begin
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
 
@@ -234,14 +241,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cor_enable <= 1'b0;
-      learn_enable <= 1'b0;
       proj <= '0;
       nonius_tol <= 23'h200000;
       proj_cycles <= '0;
     end else begin
       if (top_write && access_addr[7:0] == ADDR_CTRL) begin
         cor_enable <= access_wdata[0];
-        learn_enable <= access_wdata[1];
       end
       if (proj_write) begin
         proj <= access_wdata[5:0];
@@ -253,6 +258,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_edge_n) begin
+    if (!rst_edge_n) begin
+      learn_enable <= 1'b0;
+    end else if (top_write && access_addr[7:0] == ADDR_CTRL) begin
+      learn_enable <= access_wdata[1];
+    end
+  end
+
   // sticky status, a new event wins over a clear in the same cycle
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/reg_port.sv b/rtl/reg_port.sv
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -1,6 +1,7 @@
 module reg_port (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        core_rst_n,
   input  logic        reg_req,
   input  logic        reg_write,
   input  logic [11:0] reg_addr,
@@ -29,6 +30,8 @@
   logic       ack_sync;
   logic       ready_sync;
   logic [1:0] count;
+  logic       capture;
+  logic       core_live;
 
   // Both synchronizers clear with the register-clock reset. Ready then reads low until both have refilled,
   // so a request is never started on a stale acknowledgement.
@@ -46,23 +49,39 @@
     .sync_out (ready_sync)
   );
 
+  assign capture = state == REQUEST && reg_req && ack_sync && ready_sync;
+
+  // ready_sync shows a core reset only two edges late, so a flag set at the capture and cleared by the core
+  // reset itself decides the acknowledgement. Only reg_ack samples it, and the state follows reg_ack an edge
+  // later, so a reset that lands at that edge cannot split the two.
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      core_live <= 1'b0;
+    end else if (capture) begin
+      core_live <= 1'b1;
+    end
+  end
+
+  // The held access takes no reset. The core may still copy it for two of its edges after rst_reg_n falls.
+  always_ff @(posedge clk) begin
+    if (state == IDLE && reg_req && !ack_sync && ready_sync) begin
+      held_write <= reg_write;
+      held_addr <= reg_addr;
+      held_wdata <= reg_wdata;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       state <= IDLE;
       count <= '0;
       request_level <= 1'b0;
-      held_write <= 1'b0;
-      held_addr <= '0;
-      held_wdata <= '0;
       reg_ack <= 1'b0;
       reg_rdata <= '0;
     end else begin
       case (state)
         IDLE: begin
           if (reg_req && !ack_sync && ready_sync) begin
-            held_write <= reg_write;
-            held_addr <= reg_addr;
-            held_wdata <= reg_wdata;
             request_level <= 1'b1;
             state <= REQUEST;
           end
@@ -89,18 +108,22 @@
           end else if (!ready_sync) begin
             state <= RETRY;
           end else if (count == 2'd2) begin
-            reg_ack <= 1'b1;
+            reg_ack <= core_live;
             state <= ACKNOWLEDGE;
           end else begin
             count <= count + 2'd1;
           end
         end
 
+        // reg_ack low here means the core was reset after the capture
         ACKNOWLEDGE: begin
           if (!reg_req) begin
             reg_ack <= 1'b0;
             request_level <= 1'b0;
-            state <= IDLE;
+            count <= '0;
+            state <= reg_ack ? IDLE : DRAIN;
+          end else if (!reg_ack) begin
+            state <= RETRY;
           end
         end
 
diff -ruN a/rtl/reset_sync.sv b/rtl/reset_sync.sv
--- a/rtl/reset_sync.sv
+++ b/rtl/reset_sync.sv
@@ -3,7 +3,8 @@
   input  logic rst_in_n,
   input  logic scan_mode,
   output logic rst_out_n,
-  output logic rst_sync_n
+  output logic rst_sync_n,
+  output logic rst_edge_n
 );
 
   logic first_stage;
@@ -27,4 +28,8 @@
     rst_sync_n <= second_stage;
   end
 
+  // Registers that feed the SRAM pin registers clear from this flop rather than from rst_in_n. They hold their
+  // values through the first edge of a reset, so an SRAM access issued at that edge is whole.
+  assign rst_edge_n = scan_mode ? rst_in_n : rst_sync_n;
+
 endmodule
diff -ruN a/rtl/table_lane.sv b/rtl/table_lane.sv
--- a/rtl/table_lane.sv
+++ b/rtl/table_lane.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        rst_sync_n,
+  input  logic        rst_edge_n,
   input  logic        scan_en,
   input  logic        cor_enable,
   input  logic        learn_enable,
@@ -150,8 +151,8 @@
   end
 
   // A lookup overtaken by a register write to its sector still takes its entry, but leaves it invalid.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge rst_edge_n) begin
+    if (!rst_edge_n) begin
       entry_valid <= '0;
       entry_tag[0] <= '0;
       entry_tag[1] <= '0;
@@ -357,8 +358,8 @@
 
   assign writer = update || (learn_grant && access_write && !direct_write);
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge rst_edge_n) begin
+    if (!rst_edge_n) begin
       for (int s = 1; s <= 3; s++) begin
         slot_update[s] <= 1'b0;
         slot_access[s] <= 1'b0;
@@ -401,8 +402,8 @@
     .gated_clk   (learn_clk)
   );
 
-  always_ff @(posedge learn_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge learn_clk or negedge rst_edge_n) begin
+    if (!rst_edge_n) begin
       for (int s = 1; s <= 3; s++) begin
         slot_residual[s] <= '0;
       end
@@ -478,8 +479,8 @@
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge rst_edge_n) begin
+    if (!rst_edge_n) begin
       learn_capture <= '0;
     end else begin
       learn_capture <= learn_dout;
@@ -524,8 +525,8 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge rst_edge_n) begin
+    if (!rst_edge_n) begin
       written_2 <= '0;
       written_3 <= '0;
     end else begin
diff -ruN a/rtl/table_unit.sv b/rtl/table_unit.sv
--- a/rtl/table_unit.sv
+++ b/rtl/table_unit.sv
@@ -2,6 +2,7 @@
   input  logic             clk,
   input  logic             rst_n,
   input  logic             rst_sync_n,
+  input  logic             rst_edge_n,
   input  logic             scan_en,
   input  logic             cor_enable,
   input  logic             learn_enable,
@@ -45,10 +46,10 @@
   end
 
   assign granted = |cor_grant || |learn_grant;
-  assign expired = waiting && correction_table && !granted && wait_count == 8'd255;
+  assign expired = waiting && !granted && wait_count == 8'd255;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge rst_edge_n) begin
+    if (!rst_edge_n) begin
       waiting <= 1'b0;
       wait_count <= '0;
     end else if (table_start) begin
@@ -91,6 +92,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .rst_sync_n     (rst_sync_n),
+    .rst_edge_n     (rst_edge_n),
     .scan_en        (scan_en),
     .cor_enable     (cor_enable),
     .learn_enable   (learn_enable),
@@ -115,6 +117,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .rst_sync_n     (rst_sync_n),
+    .rst_edge_n     (rst_edge_n),
     .scan_en        (scan_en),
     .cor_enable     (cor_enable),
     .learn_enable   (learn_enable),
@@ -139,6 +142,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .rst_sync_n     (rst_sync_n),
+    .rst_edge_n     (rst_edge_n),
     .scan_en        (scan_en),
     .cor_enable     (cor_enable),
     .learn_enable   (learn_enable),
@@ -163,6 +167,7 @@
     .clk            (clk),
     .rst_n          (rst_n),
     .rst_sync_n     (rst_sync_n),
+    .rst_edge_n     (rst_edge_n),
     .scan_en        (scan_en),
     .cor_enable     (cor_enable),
     .learn_enable   (learn_enable),
