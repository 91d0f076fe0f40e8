--- a/model/fps_ref.sv
+++ b/model/fps_ref.sv
@@ -46,6 +46,7 @@
   localparam int CMD_FS = 2;
   localparam int CMD_MS_P = 3;
   localparam int CMD_MS_W = 4;
+  localparam int CMD_FREEZE = 5;
 
   localparam int REQ_NONE = 0;
   localparam int REQ_LO = 1;
@@ -146,6 +147,10 @@
       if (revertive)
         d.selects = WORKING;
     end
+    // Freeze is no request: the request stands as with no command, and the
+    // selection stays where it is
+    if (command == CMD_FREEZE)
+      d.selects = current;
     return d;
   endfunction
 
