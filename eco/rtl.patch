diff --git a/rtl/cva_cfg.sv b/rtl/cva_cfg.sv
index 216665b..08a7583 100644
--- a/rtl/cva_cfg.sv
+++ b/rtl/cva_cfg.sv
@@ -78,6 +78,7 @@ module cva_cfg #(
   logic        ctrl_enable;
   logic        frame_error;
   logic        calib_error;
+  logic        level_error;
   logic [2:0]  heads_m1;
   logic [2:0]  cameras_m1;
   logic [7:0]  scale;
@@ -172,6 +173,8 @@ module cva_cfg #(
   logic        calib_allowed;
   logic        write_enable;
   logic        write_refused;
+  logic        write_level;
+  logic        level_refused;
 
   assign write_index = write_address;
   assign write_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
@@ -231,12 +234,17 @@ module cva_cfg #(
 
   assign written = merge(current_word, write_data, write_mask);
 
+  // Refuse a level size of 0
+  assign write_level = write_index[9:2] == INDEX_LEVEL0[9:2];
+  assign level_refused = write_level & ((written[10:0] == 11'd0) | (written[26:16] == 11'd0));
+
   // Write the registers
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       ctrl_enable <= 1'b0;
       frame_error <= 1'b0;
       calib_error <= 1'b0;
+      level_error <= 1'b0;
       heads_m1 <= 3'd0;
       cameras_m1 <= 3'd0;
       scale <= 8'h40;
@@ -256,6 +264,9 @@ module cva_cfg #(
             if (write_mask[2] & write_data[2]) begin
               calib_error <= 1'b0;
             end
+            if (write_mask[3] & write_data[3]) begin
+              level_error <= 1'b0;
+            end
           end
           INDEX_HEADS: heads_m1 <= written[2:0];
           INDEX_CAMERAS: cameras_m1 <= written[2:0];
@@ -265,8 +276,10 @@ module cva_cfg #(
           INDEX_LEVEL1,
           INDEX_LEVEL2,
           INDEX_LEVEL3: begin
-            level_width[write_index[1:0]] <= written[10:0];
-            level_height[write_index[1:0]] <= written[26:16];
+            if (!level_refused) begin
+              level_width[write_index[1:0]] <= written[10:0];
+              level_height[write_index[1:0]] <= written[26:16];
+            end
           end
           default: begin
           end
@@ -274,6 +287,9 @@ module cva_cfg #(
         if (write_refused) begin
           calib_error <= 1'b1;
         end
+        if (level_refused) begin
+          level_error <= 1'b1;
+        end
       end
       // a new dropped block wins over a clear in the same cycle
       if (frame_error_toggle) begin
@@ -317,7 +333,7 @@ module cva_cfg #(
     if (!reset_n) begin
       bresp_reg <= RESP_OKAY;
     end else if (write_go) begin
-      bresp_reg <= (write_listed & ~write_refused) ? RESP_OKAY : RESP_SLVERR;
+      bresp_reg <= (write_listed & ~write_refused & ~level_refused) ? RESP_OKAY : RESP_SLVERR;
     end
   end
 
@@ -333,7 +349,7 @@ module cva_cfg #(
     read_listed = 1'b1;
     case (read_index)
       INDEX_CTRL: read_value = {31'b0, ctrl_enable};
-      INDEX_STATUS: read_value = {29'b0, calib_error, frame_error, engine_idle};
+      INDEX_STATUS: read_value = {28'b0, level_error, calib_error, frame_error, engine_idle};
       INDEX_LANES: read_value = 32'(LANES[7:0]);
       INDEX_HEADS: read_value = {29'b0, heads_m1};
       INDEX_CAMERAS: read_value = {29'b0, cameras_m1};
