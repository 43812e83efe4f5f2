--- a/rtl/cva.sv
+++ b/rtl/cva.sv
@@ -84,6 +84,9 @@
 
   // registers
   logic         enable;
+  logic         enable_next;
+  logic         cfg_tick;
+  logic         stop_request;
   logic [133:0] config_live;
   logic         engine_idle;
   logic         frame_error_toggle;
@@ -115,6 +118,9 @@
     .axil_rdata          (axil_rdata),
     .axil_rresp          (axil_rresp),
     .enable              (enable),
+    .enable_next         (enable_next),
+    .cfg_tick            (cfg_tick),
+    .stop_request        (stop_request),
     .config_live         (config_live),
     .engine_idle         (engine_idle),
     .frame_error_toggle  (frame_error_toggle),
@@ -154,6 +160,9 @@
     .qry_tuser           (qry_tuser),
     .qry_tdata           (qry_tdata),
     .enable              (enable),
+    .enable_next         (enable_next),
+    .cfg_tick            (cfg_tick),
+    .stop_request        (stop_request),
     .config_live         (config_live),
     .anchor_block_done   (anchor_block_done),
     .anchor_block_half   (anchor_block_half),
@@ -665,12 +674,22 @@
   // schedule writes 8 cycles later at 32 lanes and 9 at 16, within the bound of 10.
   localparam int SCORE_WRITE_DELAY = (LANES == 16) ? 9 : 8;
 
-  logic word_read;
+  logic       word_read;
+  logic [3:0] reset_age;
 
   assign word_read = kbank_read[2] && key_address[1:0] == 2'd3;
 
+  // Count the cycles since the core reset, so that a read from before it is not checked
   always_ff @(posedge core_clk) begin
-    if (core_reset_n && $past(word_read, SCORE_WRITE_DELAY)) begin
+    if (!core_reset_n) begin
+      reset_age <= 4'd0;
+    end else if (reset_age != 4'(SCORE_WRITE_DELAY)) begin
+      reset_age <= reset_age + 4'd1;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset_n && reset_age == 4'(SCORE_WRITE_DELAY) && $past(word_read, SCORE_WRITE_DELAY)) begin
       assert (sbank_write != 4'b0000 && sbank_write_address[5:0] == $past(key_address[7:2], SCORE_WRITE_DELAY))
         else $error("score word not written %0d cycles after its key read", SCORE_WRITE_DELAY);
     end
--- a/rtl/cva_cfg.sv
+++ b/rtl/cva_cfg.sv
@@ -31,6 +31,9 @@
   output logic [1:0]   axil_rresp,
 
   output logic         enable,
+  output logic         enable_next,
+  output logic         cfg_tick,
+  output logic         stop_request,
   output logic [133:0] config_live,
 
   input  logic         engine_idle,
@@ -86,7 +89,7 @@
   logic [31:0] head_stride;
   logic [10:0] level_width [4];
   logic [10:0] level_height [4];
-  logic [63:0] calib_staging;
+  logic [31:0] calib_staging;
 
   logic        calib_write_reg;
   logic [5:0]  calib_address_reg;
@@ -115,13 +118,13 @@
   assign axil_rresp = rresp_reg;
   assign axil_rdata = rdata_reg;
 
-  assign aw_accept = axil_awvalid & axil_awready;
-  assign w_accept = axil_wvalid & axil_wready;
-  assign ar_accept = axil_arvalid & axil_arready;
+  assign aw_accept = axil_awvalid & awready_reg;
+  assign w_accept = axil_wvalid & wready_reg;
+  assign ar_accept = axil_arvalid & arready_reg;
   assign write_go = aw_full & w_full & ~bvalid_reg;
   assign read_go = ar_full & ~rvalid_reg;
-  assign b_done = axil_bvalid & axil_bready;
-  assign r_done = axil_rvalid & axil_rready;
+  assign b_done = bvalid_reg & axil_bready;
+  assign r_done = rvalid_reg & axil_rready;
 
   assign aw_full_next = (aw_full | aw_accept) & ~write_go;
   assign w_full_next = (w_full | w_accept) & ~write_go;
@@ -172,7 +175,7 @@
   logic        write_calib_high;
   logic        write_listed;
   logic        calib_allowed;
-  logic        write_enable;
+  logic        calib_whole;
   logic        write_refused;
   logic        write_level;
   logic        level_refused;
@@ -182,6 +185,7 @@
   assign write_calib = write_address[11:9] == 3'b100;
   assign write_calib_high = write_address[2];
   assign calib_allowed = ~ctrl_enable & engine_idle;
+  assign calib_whole = write_strobe == 4'b1111;
 
   always_comb begin
     case (write_index)
@@ -200,10 +204,9 @@
     endcase
   end
 
-  // A write that is still waiting for its response when the reset port falls must
-  // not land, so the raw port gates the enable ahead of the synchronized reset.
-  assign write_enable = write_go & port_reset_n;
-  assign write_refused = write_calib & ~calib_allowed;
+  // Refuse a calibration write with any strobe low, because the row's other bytes
+  // are in the table, which this side cannot read.
+  assign write_refused = write_calib & ~(calib_allowed & calib_whole);
 
   function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] mask);
     merge = (old_value & ~mask) | (new_value & mask);
@@ -240,8 +243,6 @@
   assign level_refused = write_level & ((written[10:0] == 11'd0) | (written[26:16] == 11'd0));
 
   // Stop on a dropped block
-  logic stop_request;
-
   assign stop_request = ctrl_stop_on_err & frame_error_toggle;
 
   // Write the registers
@@ -261,7 +262,7 @@
         level_height[l] <= 11'd1;
       end
     end else begin
-      if (write_enable) begin
+      if (write_go) begin
         case (write_index)
           INDEX_CTRL: begin
             ctrl_enable <= written[0];
@@ -314,12 +315,8 @@
 
   // Stage and commit calibration rows
   always_ff @(posedge clk) begin
-    if (write_enable & write_calib & calib_allowed) begin
-      if (write_calib_high) begin
-        calib_staging[63:32] <= merge(calib_staging[63:32], write_data, write_mask);
-      end else begin
-        calib_staging[31:0] <= merge(calib_staging[31:0], write_data, write_mask);
-      end
+    if (write_go & write_calib & ~write_calib_high & ~write_refused) begin
+      calib_staging <= write_data;
     end
   end
 
@@ -327,14 +324,14 @@
     if (!reset_n) begin
       calib_write_reg <= 1'b0;
     end else begin
-      calib_write_reg <= write_enable & write_calib & write_calib_high & calib_allowed;
+      calib_write_reg <= write_go & write_calib & write_calib_high & ~write_refused;
     end
   end
 
   always_ff @(posedge clk) begin
     if (write_go & write_calib & write_calib_high) begin
       calib_address_reg <= write_address[8:3];
-      calib_data_reg <= {merge(calib_staging[63:32], write_data, write_mask), calib_staging[31:0]};
+      calib_data_reg <= {write_data, calib_staging};
     end
   end
 
@@ -392,10 +389,20 @@
     end
   end
 
-  // Drive the live configuration. The stream input sees the stop while the dropped
-  // block's flag is up, a core_clk cycle ahead of the cfg_clk edge that clears
-  // ENABLE, because its ready is registered and would otherwise take one more block.
-  assign enable = ctrl_enable & ~stop_request;
+  // Drive the live configuration
+  assign enable = ctrl_enable;
+
+  // Give the block checker ENABLE as it will stand after the next edge, and mark
+  // the edges, because its ready is registered on core_clk.
+  assign enable_next = reset_n & ~stop_request & ((write_go & write_index == INDEX_CTRL) ? written[0] : ctrl_enable);
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      cfg_tick <= 1'b0;
+    end else begin
+      cfg_tick <= ~cfg_tick;
+    end
+  end
   assign config_live = {heads_m1, cameras_m1, scale, head_stride,
                         level_height[3], level_height[2], level_height[1], level_height[0],
                         level_width[3], level_width[2], level_width[1], level_width[0]};
--- a/rtl/cva_project.sv
+++ b/rtl/cva_project.sv
@@ -743,7 +743,7 @@
 
   assign tap_valid = tap_valid_reg & port_reset_n;
   assign tap_addr = address;
-  assign descriptor_push = tap_valid & tap_ready;
+  assign descriptor_push = tap_valid_reg & tap_ready;
   assign descriptor = address_descriptor;
 
   // Signal done once every request is out
--- a/rtl/cva_reset_sync.sv
+++ b/rtl/cva_reset_sync.sv
@@ -17,7 +17,12 @@
     stage2_n <= stage1_n;
   end
 
-  // bypass in test mode
-  assign reset_n_out = test_mode ? reset_n_in : stage2_n;
+  // Bypass in test mode. The raw reset passes test_mode alone in a kept net, so
+  // that synthesis builds no redundant term that reaches the domain while
+  // test_mode is 0.
+  (* keep *) logic test_reset_n;
+
+  assign test_reset_n = reset_n_in | ~test_mode;
+  assign reset_n_out = test_reset_n & (stage2_n | test_mode);
 
 endmodule
--- a/rtl/cva_stream_in.sv
+++ b/rtl/cva_stream_in.sv
@@ -12,6 +12,9 @@
   input  logic [255:0] qry_tdata,
 
   input  logic         enable,
+  input  logic         enable_next,
+  input  logic         cfg_tick,
+  input  logic         stop_request,
   input  logic [133:0] config_live,
 
   output logic         anchor_block_done,
@@ -39,6 +42,7 @@
 
   // Register the beat at the pins
   logic         tready_reg;
+  logic         anchor_start;
   logic         accept;
   logic         beat_valid;
   logic [255:0] beat_data;
@@ -46,7 +50,7 @@
   logic         beat_tlast;
 
   assign qry_tready = tready_reg & port_reset_n;
-  assign accept = qry_tvalid & qry_tready;
+  assign accept = qry_tvalid & tready_reg;
 
   always_ff @(posedge clk) begin
     if (accept) begin
@@ -95,6 +99,8 @@
   logic       tready_next;
   logic       start_ok;
 
+  assign anchor_start = ~expect_query & ~in_block & ~dropping;
+
   // Select the word to write
   logic       word_valid;
   logic       word_anchor;
@@ -169,14 +175,30 @@
   assign anchor_half_next = anchor_half ^ (word_done & word_final & word_block_last & word_anchor);
   assign query_bank_next = query_bank ^ (word_done & word_final & word_block_last & ~word_anchor);
 
-  // Refuse the first beat of a block until its memory is free
+  // Take ENABLE as it will stand before the edge after next, which is where a beat
+  // that this ready admits is taken and the configuration copied. cfg_clk edges
+  // fall on every other core_clk edge, and the tick seen one edge late tells them.
+  logic cfg_tick_seen;
+  logic cfg_edge_next;
+  logic enable_ahead;
+
+  always_ff @(posedge clk) begin
+    cfg_tick_seen <= cfg_tick;
+  end
+
+  assign cfg_edge_next = cfg_tick_seen == cfg_tick;
+  assign enable_ahead = cfg_edge_next ? enable_next : enable;
+
+  // Refuse the first beat of a block until its memory is free. A dropped block's
+  // flag refuses an anchor block one cycle ahead of the cfg_clk edge that clears
+  // ENABLE.
   always_comb begin
     if (in_block_next | dropping_next) begin
       start_ok = 1'b1;
     end else if (expect_query_next) begin
       start_ok = query_bank_free[query_bank_next];
     end else begin
-      start_ok = enable & anchor_half_free[anchor_half_next];
+      start_ok = enable_ahead & ~stop_request & anchor_half_free[anchor_half_next];
     end
   end
 
@@ -242,7 +264,7 @@
 
   // Copy the configuration as an anchor block is taken in
   always_ff @(posedge clk) begin
-    if (accept & ~expect_query & ~in_block & ~dropping) begin
+    if (accept & anchor_start) begin
       tile_config <= config_live;
     end
   end
@@ -253,7 +275,7 @@
   assign query_block_bank = query_done_bank;
   assign tile_abort = abort_pulse;
   assign frame_error_toggle = frame_flag;
-  assign waiting_for_anchor = ~expect_query & ~in_block & ~dropping & ~beat_valid & ~write_active;
+  assign waiting_for_anchor = ~expect_query & ~in_block & ~(beat_valid & ~dropping) & ~write_active;
 
   // Let a projection read win the anchor memory
   logic anchor_word_write;
