--- a/rtl/cva_cfg.sv
+++ b/rtl/cva_cfg.sv
@@ -76,6 +76,7 @@
 
   // Registers
   logic        ctrl_enable;
+  logic        ctrl_stop_on_err;
   logic        frame_error;
   logic        calib_error;
   logic        level_error;
@@ -219,7 +220,7 @@
 
   always_comb begin
     case (write_index)
-      INDEX_CTRL: current_word = {31'b0, ctrl_enable};
+      INDEX_CTRL: current_word = {30'b0, ctrl_stop_on_err, ctrl_enable};
       INDEX_HEADS: current_word = {29'b0, heads_m1};
       INDEX_CAMERAS: current_word = {29'b0, cameras_m1};
       INDEX_SCALE: current_word = {24'b0, scale};
@@ -238,10 +239,16 @@
   assign write_level = write_index[9:2] == INDEX_LEVEL0[9:2];
   assign level_refused = write_level & ((written[10:0] == 11'd0) | (written[26:16] == 11'd0));
 
+  // Stop on a dropped block
+  logic stop_request;
+
+  assign stop_request = ctrl_stop_on_err & frame_error_toggle;
+
   // Write the registers
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       ctrl_enable <= 1'b0;
+      ctrl_stop_on_err <= 1'b0;
       frame_error <= 1'b0;
       calib_error <= 1'b0;
       level_error <= 1'b0;
@@ -256,7 +263,10 @@
     end else begin
       if (write_enable) begin
         case (write_index)
-          INDEX_CTRL: ctrl_enable <= written[0];
+          INDEX_CTRL: begin
+            ctrl_enable <= written[0];
+            ctrl_stop_on_err <= written[1];
+          end
           INDEX_STATUS: begin
             if (write_mask[1] & write_data[1]) begin
               frame_error <= 1'b0;
@@ -295,6 +305,10 @@
       if (frame_error_toggle) begin
         frame_error <= 1'b1;
       end
+      // a dropped block stops new tiles, winning over a CTRL write
+      if (stop_request) begin
+        ctrl_enable <= 1'b0;
+      end
     end
   end
 
@@ -348,7 +362,7 @@
     read_value = 32'd0;
     read_listed = 1'b1;
     case (read_index)
-      INDEX_CTRL: read_value = {31'b0, ctrl_enable};
+      INDEX_CTRL: read_value = {30'b0, ctrl_stop_on_err, ctrl_enable};
       INDEX_STATUS: read_value = {28'b0, level_error, calib_error, frame_error, engine_idle};
       INDEX_LANES: read_value = 32'(LANES[7:0]);
       INDEX_HEADS: read_value = {29'b0, heads_m1};
@@ -378,8 +392,10 @@
     end
   end
 
-  // Drive the live configuration
-  assign enable = ctrl_enable;
+  // Drive the live configuration. The stream input sees the stop while the dropped
+  // block's flag is up, a core_clk cycle ahead of the cfg_clk edge that clears
+  // ENABLE, because its ready is registered and would otherwise take one more block.
+  assign enable = ctrl_enable & ~stop_request;
   assign config_live = {heads_m1, cameras_m1, scale, head_stride,
                         level_height[3], level_height[2], level_height[1], level_height[0],
                         level_width[3], level_width[2], level_width[1], level_width[0]};
