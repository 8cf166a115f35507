--- rtl/common/dsr_pixel_distribution.sv
+++ rtl/common/dsr_pixel_distribution.sv
@@ -122,10 +122,11 @@
   assign hold_begin = new_first && !cam_ready;
   assign first_now = new_first && cam_ready;
 
-  // After a close, the held cam_first waits for every lane's credit. A lane
-  // still writing the closed plane has room for one more close only, and a
-  // plane cut short after lane 0 alone is ready could bring it a second.
-  assign release_held = hold_state == HOLD_CREDIT && (!first_forward || (close_held ? &credit : credit[0]));
+  // After a close, the held cam_first waits for every lane's credit, taken
+  // by a stack or not. A lane still writing the closed plane has room for one
+  // more close only, and a start in the wait could let a plane cut short after
+  // lane 0 alone is ready bring it a second.
+  assign release_held = hold_state == HOLD_CREDIT && (close_held ? &credit : !first_forward || credit[0]);
   assign forward_first = (first_now || release_held) && first_forward;
   assign forward_beat = new_beat && plane_open;
   assign forward_any = forward_first || forward_beat;
