--- a/rtl/fps_pkg.sv
+++ b/rtl/fps_pkg.sv
@@ -46,5 +46,6 @@
   localparam logic [2:0] CMD_FS = 3'd2;
   localparam logic [2:0] CMD_MS_P = 3'd3;
   localparam logic [2:0] CMD_MS_W = 3'd4;
+  localparam logic [2:0] CMD_FREEZE = 3'd5;
 
 endpackage
--- a/rtl/fps_selector.sv
+++ b/rtl/fps_selector.sv
@@ -12,6 +12,8 @@
 //   keeps running and then takes the condition present at expiry.
 // - Wait-to-restore ends when revertive mode is turned off, and the
 //   decision then stays on protection.
+// - Freeze holds the decision and is no request, so the request in force
+//   and the wait to restore follow the decision actually held.
 module fps_selector
   import fps_pkg::*;
 (
@@ -188,11 +190,13 @@
     end
   end
 
-  // Decision, moved only to a joined group
+  // Decision, moved only to a joined group and never under Freeze
+  logic freeze;
   logic decision_d;
   logic request_holds_work;
 
-  assign decision_d = (!keep && (want != decision_q) && joined[want]) ? want : decision_q;
+  assign freeze = cfg_command == CMD_FREEZE;
+  assign decision_d = (!freeze && !keep && (want != decision_q) && joined[want]) ? want : decision_q;
   // A degrade of the working group is a cause for the wait to restore even
   // while protection is degraded too, so a return after both clear in one
   // cycle still waits.
