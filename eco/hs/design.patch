diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -29,8 +29,8 @@
   "clocks": [
     {
       "port": "clk_core",
-      "period_ns": 6.45,
-      "target_ns": 6.45
+      "period_ns": 5.88,
+      "target_ns": 5.88
     },
     {
       "port": "clk_reg",
@@ -87,7 +87,7 @@
   "flow": {
     "config": "flow/primula_enc.tcl",
     "sdc": [
-      "constraints/primula_enc.sdc"
+      "constraints/170/primula_enc.sdc"
     ]
   },
   "goal": {
diff -ruN a/designs/track_tile.json b/designs/track_tile.json
--- a/designs/track_tile.json
+++ b/designs/track_tile.json
@@ -19,8 +19,8 @@
   "clocks": [
     {
       "port": "clk_core",
-      "period_ns": 6.45,
-      "target_ns": 6.45
+      "period_ns": 5.88,
+      "target_ns": 5.88
     }
   ],
   "reset": {
@@ -72,7 +72,7 @@
   "flow": {
     "config": "flow/track_tile.tcl",
     "sdc": [
-      "constraints/track_tile.sdc"
+      "constraints/170/track_tile.sdc"
     ]
   },
   "goal": {
