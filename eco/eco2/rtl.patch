diff --git a/rtl/tile_config.sv b/rtl/tile_config.sv
index c7e117a..969bdd4 100644
--- a/rtl/tile_config.sv
+++ b/rtl/tile_config.sv
@@ -113,6 +113,46 @@ module tile_config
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
+  // settled since FAULT_LATCH went from 0 to 1, and a fault wins over a clear in the same cycle
+  assign fault_latch_next = status_write ? status_wdata[1] : fault_latch;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fault_latch <= 1'b0;
+      fault_armed <= 1'b0;
+      fault_seen <= 1'b0;
+    end else begin
+      fault_latch <= fault_latch_next;
+      fault_armed <= fault_latch_next && (fault_armed || settled);
+      fault_seen <= fault_latch_next && ((fault_armed && fault) || (fault_seen && !(status_write && status_wdata[0])));
+    end
+  end
+
   // read back
   logic [31:0] read_value;
 
@@ -146,7 +186,7 @@ module tile_config
     if (!rst_n) begin
       cfg_rdata <= '0;
     end else begin
-      cfg_rdata <= read_value;
+      cfg_rdata <= read_value | {28'd0, status_select & fault_latch, status_select & fault_seen, 2'd0};
     end
   end
 
