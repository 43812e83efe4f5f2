--- a/tb/cva_model_pkg.sv
+++ b/tb/cva_model_pkg.sv
@@ -413,6 +413,112 @@
     end
   endfunction
 
+  // Register file below the calibration window. STATUS holds only LEVEL_ERR here,
+  // because the bench follows the engine's own status bits itself.
+  localparam bit [31:0] LEVEL_ERR = 32'h8;
+  localparam bit [1:0] RESPONSE_OKAY = 2'd0;
+  localparam bit [1:0] RESPONSE_SLVERR = 2'd2;
+
+  typedef struct packed {
+    bit [1:0]  response;
+    bit [31:0] value;
+    bit        level_error;
+  } write_outcome_t;
+
+  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
+    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
+  endfunction
+
+  function automatic bit [31:0] register_reset_value(bit [11:0] address);
+    case ({address[11:2], 2'b00})
+      12'h014: return 32'h40;
+      12'h020, 12'h024, 12'h028, 12'h02c: return 32'h0001_0001;
+      default: return 32'h0;
+    endcase
+  endfunction
+
+  // One write: the response, the register after it, and whether it sets LEVEL_ERR.
+  // A LEVEL write is judged on its value after the strobe merge.
+  function automatic write_outcome_t register_write(bit [11:0] address, bit [31:0] old_value, bit [31:0] data,
+                                                    bit [3:0] strobe);
+    write_outcome_t outcome;
+    bit [31:0] merged;
+    merged = (old_value & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
+    outcome.response = RESPONSE_OKAY;
+    outcome.value = old_value;
+    outcome.level_error = 1'b0;
+    case ({address[11:2], 2'b00})
+      12'h000: outcome.value = merged & 32'h1;
+      12'h004: outcome.value = old_value & ~(data & strobe_mask(strobe) & LEVEL_ERR);
+      12'h008: outcome.value = old_value;
+      12'h00c, 12'h010: outcome.value = merged & 32'h7;
+      12'h014: outcome.value = merged & 32'hff;
+      12'h018: outcome.value = merged;
+      12'h020, 12'h024, 12'h028, 12'h02c: begin
+        if (merged[10:0] == 11'd0 || merged[26:16] == 11'd0) begin
+          outcome.response = RESPONSE_SLVERR;
+          outcome.level_error = 1'b1;
+        end else begin
+          outcome.value = merged & 32'h07ff_07ff;
+        end
+      end
+      default: outcome.response = RESPONSE_SLVERR;
+    endcase
+    return outcome;
+  endfunction
+
+  // whether a write is refused for a zero size
+  function automatic bit level_refused(bit [11:0] address, bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
+    write_outcome_t outcome;
+    outcome = register_write(address, old_value, data, strobe);
+    return outcome.level_error;
+  endfunction
+
+  // Check the register model against hand-worked writes
+  function automatic int register_check();
+    write_outcome_t outcome;
+    int errors;
+    errors = 0;
+
+    // zero width, zero height, both, and zero fields under set unused bits
+    if (!level_refused(12'h020, 32'h0001_0001, 32'h0009_0000, 4'hf)) errors++;
+    if (!level_refused(12'h024, 32'h0001_0001, 32'h0000_0007, 4'hf)) errors++;
+    if (!level_refused(12'h028, 32'h0001_0001, 32'h0000_0000, 4'hf)) errors++;
+    if (!level_refused(12'h02c, 32'h0001_0001, 32'h0004_f800, 4'hf)) errors++;
+    if (!level_refused(12'h02c, 32'h0001_0001, 32'hf800_0004, 4'hf)) errors++;
+    outcome = register_write(12'h020, 32'h0005_0006, 32'h0000_0000, 4'hf);
+    if (outcome.response != RESPONSE_SLVERR || outcome.value != 32'h0005_0006) errors++;
+
+    // the strobe merge decides: width 0x140 loses byte 0 and keeps 0x100, width 0x100 loses it all
+    outcome = register_write(12'h020, 32'h0009_0140, 32'h0000_0000, 4'b0001);
+    if (outcome.response != RESPONSE_OKAY || outcome.value != 32'h0009_0100 || outcome.level_error) errors++;
+    if (!level_refused(12'h020, 32'h0009_0100, 32'h0000_0000, 4'b0010)) errors++;
+    if (!level_refused(12'h020, 32'h0100_0009, 32'h0000_0000, 4'b1000)) errors++;
+    if (level_refused(12'h020, 32'h0001_0001, 32'h0000_0000, 4'b0000)) errors++;
+    outcome = register_write(12'h024, 32'h0001_0001, 32'hffff_ffff, 4'b0011);
+    if (outcome.response != RESPONSE_OKAY || outcome.value != 32'h0001_07ff) errors++;
+    outcome = register_write(12'h024, 32'h0001_0001, 32'hffff_ffff, 4'hf);
+    if (outcome.response != RESPONSE_OKAY || outcome.value != 32'h07ff_07ff) errors++;
+
+    // LEVEL_ERR is cleared by a 1 in bit 3 alone
+    outcome = register_write(12'h004, LEVEL_ERR, 32'h0000_0006, 4'hf);
+    if (outcome.value != LEVEL_ERR) errors++;
+    outcome = register_write(12'h004, LEVEL_ERR, 32'h0000_0008, 4'b1110);
+    if (outcome.value != LEVEL_ERR) errors++;
+    outcome = register_write(12'h004, LEVEL_ERR, 32'h0000_0008, 4'b0001);
+    if (outcome.value != 32'h0 || outcome.response != RESPONSE_OKAY) errors++;
+
+    // other addresses
+    outcome = register_write(12'h018, 32'h1234_5678, 32'hffff_ffff, 4'b0101);
+    if (outcome.value != 32'h12ff_56ff) errors++;
+    outcome = register_write(12'h01c, 32'h0, 32'h0, 4'hf);
+    if (outcome.response != RESPONSE_SLVERR || outcome.level_error) errors++;
+    outcome = register_write(12'h030, 32'h0, 32'h0, 4'hf);
+    if (outcome.response != RESPONSE_SLVERR || outcome.level_error) errors++;
+    if (register_reset_value(12'h028) != 32'h0001_0001 || register_reset_value(12'h004) != 32'h0) errors++;
+    return errors;
+  endfunction
+
   // Check the tables and number formats against hand-worked values
   function automatic int self_check();
     int errors;
--- a/tb/cva_tb.sv
+++ b/tb/cva_tb.sv
@@ -164,55 +164,35 @@
   bit [31:0] shadow_register [16];
   bit write_busy = 1'b0;
   bit [11:0] write_op_address = '0;
+  bit write_op_refused = 1'b0;
   calib_table_t shadow_calib;
   bit [31:0] shadow_staging;
 
   function automatic void shadow_defaults();
     for (int i = 0; i < 16; i++) begin
-      shadow_register[i] = '0;
+      shadow_register[i] = register_reset_value(12'(4 * i));
     end
-    shadow_register[ADDR_SCALE / 4] = 32'h40;
-    for (int level = 0; level < 4; level++) begin
-      shadow_register[ADDR_LEVEL / 4 + level] = 32'h0001_0001;
-    end
-  endfunction
-
-  function automatic bit [31:0] register_mask(bit [11:0] address);
-    case (address)
-      ADDR_CTRL: return 32'h1;
-      ADDR_HEADS: return 32'h7;
-      ADDR_CAMERAS: return 32'h7;
-      ADDR_SCALE: return 32'hff;
-      ADDR_STRIDE: return 32'hffff_ffff;
-      12'h020, 12'h024, 12'h028, 12'h02c: return 32'h07ff_07ff;
-      default: return 32'h0;
-    endcase
-  endfunction
-
-  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
-    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
   endfunction
 
-  // apply a write that completed with OKAY
+  // apply a calibration write that completed with OKAY
   function automatic void shadow_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
-    bit [31:0] mask;
     int row;
-    if (address >= ADDR_CALIB) begin
-      row = int'(address[8:3]);
-      if (address[2] == 1'b0) begin
-        shadow_staging = (shadow_staging & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
-      end else if (row < 64) begin
-        shadow_calib[row] = {(shadow_calib[row][63:32] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe)),
-                             shadow_staging};
-      end
+    if (address < ADDR_CALIB) begin
       return;
     end
-    mask = strobe_mask(strobe) & register_mask(address);
-    if (address < 12'h040) begin
-      shadow_register[address / 4] = (shadow_register[address / 4] & ~mask) | (data & mask);
+    row = int'(address[8:3]);
+    if (address[2] == 1'b0) begin
+      shadow_staging = (shadow_staging & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
+    end else if (row < 64) begin
+      shadow_calib[row] = {(shadow_calib[row][63:32] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe)),
+                           shadow_staging};
     end
   endfunction
 
+  function automatic bit [31:0] shadow_value(bit [11:0] address);
+    return (address < 12'h040) ? shadow_register[address[5:2]] : 32'h0;
+  endfunction
+
   function automatic tile_config_t shadow_config();
     tile_config_t configuration;
     configuration.heads_m1 = shadow_register[ADDR_HEADS / 4][2:0];
@@ -234,6 +214,7 @@
   int tile_heads [MAX_TILES];
   int tile_abort_head [MAX_TILES];
   bit tile_started [MAX_TILES];
+  longint tile_start_edge [MAX_TILES];
   tile_config_t tile_config [MAX_TILES];
   head_stats_t run_stats;
   int tiles_planned = 0;
@@ -271,13 +252,14 @@
     configuration = shadow_config();
     tile_config[tile] = configuration;
     tile_started[tile] = 1'b1;
+    tile_start_edge[tile] = cycle;
     heads = int'(configuration.heads_m1) + 1;
     $display("cycle %0d: tile %0d starts, %0d heads, %0d cameras, scale %0d", cycle, tile, heads,
              int'(configuration.cameras_m1) + 1, configuration.scale);
     if (check_enable_at_start && shadow_register[ADDR_CTRL / 4][0] == 1'b0 && !(write_busy && write_op_address == ADDR_CTRL)) begin
       fail($sformatf("tile %0d started while ENABLE = 0", tile));
     end
-    if (write_busy && write_op_address != ADDR_CTRL && write_op_address < ADDR_CALIB) begin
+    if (write_busy && write_op_address != ADDR_CTRL && write_op_address < ADDR_CALIB && !write_op_refused) begin
       fail($sformatf("bench race: tile %0d started during a write to 0x%03h", tile, write_op_address));
     end
     if (heads != tile_heads[tile]) begin
@@ -597,6 +579,31 @@
     bit [3:0]  strobe;
   } write_op_t;
 
+  // Judge a register write by the model, and let the shadow follow the model
+  function automatic void model_write(write_op_t op, bit [1:0] response);
+    write_outcome_t outcome;
+    outcome = register_write(op.address, shadow_value(op.address), op.data, op.strobe);
+    if (response != outcome.response) begin
+      fail($sformatf("write 0x%03h = %08h, strobe %04b: response %0s, the model gives %0s", op.address, op.data,
+                     op.strobe, response_name(response), response_name(outcome.response)));
+    end
+    if (op.address < 12'h040) begin
+      shadow_register[op.address[5:2]] = outcome.value;
+    end
+    if (outcome.level_error) begin
+      shadow_register[ADDR_STATUS / 4] |= LEVEL_ERR;
+    end
+  endfunction
+
+  function automatic string response_name(bit [1:0] response);
+    case (response)
+      2'd0: return "OKAY";
+      2'd1: return "EXOKAY";
+      2'd2: return "SLVERR";
+      default: return "DECERR";
+    endcase
+  endfunction
+
   write_op_t write_queue [$];
   bit [11:0] read_queue [$];
   int write_response [int];
@@ -621,6 +628,8 @@
   bit ar_taken = 1'b0;
   bit r_taken = 1'b0;
   bit [11:0] read_op_address;
+  int writes_at_read = 0;
+  bit quiet_at_read = 1'b0;
 
   bit [1:0] axil_bresp_taken;
   bit [1:0] axil_rresp_taken;
@@ -630,6 +639,10 @@
   int axil_delay_max = 0;
   bit hold_bready = 1'b0;
   bit bvalid_seen = 1'b0;
+  bit bvalid_before = 1'b0;
+  bit rvalid_before = 1'b0;
+  longint bvalid_rise_edge = 0;
+  longint rvalid_rise_edge = 0;
   longint aw_edge = 0;
   longint w_edge = 0;
   longint b_edge = 0;
@@ -681,6 +694,8 @@
       axil_arvalid = 1'b0;
       axil_bready = 1'b0;
       axil_rready = 1'b0;
+      bvalid_before = 1'b0;
+      rvalid_before = 1'b0;
       return;
     end
 
@@ -692,6 +707,16 @@
       fail("AXI4-Lite handshake output unknown");
     end
 
+    // The master runs once a cfg_clk cycle, so a valid that it sees rose at the edge before
+    if (axil_bvalid && !bvalid_before) begin
+      bvalid_rise_edge = cycle - 1;
+    end
+    if (axil_rvalid && !rvalid_before) begin
+      rvalid_rise_edge = cycle - 1;
+    end
+    bvalid_before = axil_bvalid;
+    rvalid_before = axil_rvalid;
+
     // transfers made at the coming edge were decided last time
     if (aw_taken || w_taken || b_taken || ar_taken || r_taken) begin
       note_progress();
@@ -706,7 +731,9 @@
     end
     if (b_taken) begin
       write_response[writes_done] = int'(axil_bresp_taken);
-      if (axil_bresp_taken == 2'b00) begin
+      if (write_op.address < ADDR_CALIB) begin
+        model_write(write_op, axil_bresp_taken);
+      end else if (axil_bresp_taken == 2'b00) begin
         shadow_write(write_op.address, write_op.data, write_op.strobe);
       end
       writes_done++;
@@ -716,12 +743,20 @@
       ar_done = 1'b1;
       axil_arvalid = 1'b0;
       busy_at_read = engine_busy();
+      writes_at_read = writes_done;
+      quiet_at_read = !write_busy;
     end
     if (r_taken) begin
       // IDLE must read 0 while a started tile still owes results or a request is outstanding
       if (read_op_address == ADDR_STATUS && axil_rdata_taken[0] === 1'b1 && busy_at_read && engine_busy()) begin
         fail("STATUS.IDLE reads 1 while a tile is in flight");
       end
+      // LEVEL_ERR must match the model unless a write ran beside the read
+      if (read_op_address == ADDR_STATUS && quiet_at_read && !write_busy && writes_done == writes_at_read &&
+          axil_rdata_taken[3] !== shadow_register[ADDR_STATUS / 4][3]) begin
+        fail($sformatf("STATUS.LEVEL_ERR reads %0b, the model gives %0b", axil_rdata_taken[3],
+                       shadow_register[ADDR_STATUS / 4][3]));
+      end
       read_response[reads_done] = int'(axil_rresp_taken);
       read_data[reads_done] = axil_rdata_taken;
       reads_done++;
@@ -732,6 +767,8 @@
     if (!write_busy && write_queue.size() > 0) begin
       write_op = write_queue.pop_front();
       write_op_address = write_op.address;
+      write_op_refused = write_op.address < ADDR_CALIB &&
+                         level_refused(write_op.address, shadow_value(write_op.address), write_op.data, write_op.strobe);
       write_busy = 1'b1;
       aw_done = 1'b0;
       w_done = 1'b0;
@@ -2221,6 +2258,657 @@
       wait_done("resets", 200000);
     endtask
 
+    // ----------------------------------------------------------------------------------------------
+    // level sizes of release 1.1
+
+    static function automatic bit [31:0] level_value(int width, int height);
+      return {5'd0, 11'(height), 5'd0, 11'(width)};
+    endfunction
+
+    // Write a LEVEL register and read it back. The master judges the response by the model.
+    static task automatic write_level(int level, bit [31:0] data, bit [3:0] strobe = 4'hf);
+      bit [11:0] address;
+      int response;
+      address = 12'(ADDR_LEVEL + 4 * level);
+      $display("cycle %0d: LEVEL%0d = %08h, strobe %04b, %0s", cycle, level, data, strobe,
+               level_refused(address, shadow_register[address / 4], data, strobe) ? "to be refused" : "to be taken");
+      axil_write(address, data, strobe, response);
+      check_register(address, shadow_register[address / 4]);
+    endtask
+
+    static task automatic wait_writes();
+      while (write_busy || write_queue.size() > 0) begin
+        @(posedge core_clk);
+      end
+    endtask
+
+    // LEVEL_ERR is set, then cleared by a 1 in bit 3
+    static task automatic expect_level_error(string what);
+      check_status(LEVEL_ERR, LEVEL_ERR);
+      write_register(ADDR_STATUS, LEVEL_ERR);
+      check_status(32'h0, LEVEL_ERR);
+      $display("cycle %0d: %s: LEVEL_ERR set and cleared", cycle, what);
+    endtask
+
+    // Stand on a rising edge of cfg_clk, an eighth of a cycle after it
+    static task automatic wait_cfg_edge();
+      do begin
+        @(posedge core_clk);
+        #(period_ns / 8.0);
+      end while (!cfg_clk);
+    endtask
+
+    static task automatic run_level_zero();
+      tile_config_t configuration;
+      int tile;
+      stimulus::make_calibration(calibration);
+      configuration = make_configuration(1, 4, 3, 48, 40);
+      start_engine(configuration);
+      check_status(32'h1, 32'hf);
+
+      step("a zero width on every level");
+      for (int level = 0; level < 4; level++) begin
+        write_level(level, level_value(0, 9 + level));
+        expect_level_error("zero width");
+      end
+
+      step("a zero height on every level");
+      for (int level = 0; level < 4; level++) begin
+        write_level(level, level_value(5 + level, 0));
+        expect_level_error("zero height");
+      end
+
+      step("a zero width and height on every level");
+      for (int level = 0; level < 4; level++) begin
+        write_level(level, 32'h0000_0000);
+        expect_level_error("zero size");
+      end
+
+      // Bits 15:11 and 31:27 lie outside the fields, so setting them leaves a field at 0
+      step("zero fields under set unused bits");
+      for (int level = 0; level < 4; level++) begin
+        write_level(level, 32'hf800_0000 | level_value(7, 0));
+        write_level(level, 32'h0000_f800 | level_value(0, 7));
+        write_level(level, 32'hf800_f800);
+        write_level(level, 32'h0007_0800);
+        write_level(level, 32'h0800_0007);
+        expect_level_error("zero fields under unused bits");
+      end
+      check_configuration_registers();
+
+      step("the largest size is taken");
+      write_level(3, 32'hffff_ffff);
+      check_status(32'h1, 32'hf);
+
+      step("a tile on the sizes that the refused writes left");
+      tile = plan_tile(1);
+      push_tile(tile);
+      wait_done("level_zero", 200000);
+      check_status(32'h1, 32'hf);
+    endtask
+
+    static task automatic run_level_strobe();
+      tile_config_t configuration;
+      bit [31:0] data;
+      bit [3:0] strobe;
+      int level;
+      int refused;
+      int tile;
+      stimulus::make_calibration(calibration);
+      configuration = make_configuration(1, 4, 3, 64, 48);
+      start_engine(configuration);
+
+      step("sizes whose fields a single byte can clear");
+      write_level(0, level_value(64, 9));
+      write_level(1, level_value(256, 9));
+      write_level(2, level_value(48, 256));
+      write_level(3, level_value(300, 48));
+      check_status(32'h1, 32'hf);
+
+      step("single-byte writes that leave a field at 0");
+      write_level(0, 32'h0000_0000, 4'b0001);
+      expect_level_error("width cleared by byte 0");
+      write_level(1, 32'h0000_0000, 4'b0001);
+      check_status(32'h1, 32'hf);
+      write_level(1, 32'h0000_0000, 4'b0010);
+      expect_level_error("width cleared by byte 1");
+      write_level(3, 32'h0000_0000, 4'b0100);
+      expect_level_error("height cleared by byte 2");
+      write_level(2, 32'h0000_0000, 4'b1000);
+      expect_level_error("height cleared by byte 3");
+
+      step("two-byte writes that leave a field at 0");
+      write_level(3, 32'hffff_0000, 4'b0011);
+      expect_level_error("width cleared by bytes 0 and 1");
+      write_level(3, 32'h0000_ffff, 4'b1100);
+      expect_level_error("height cleared by bytes 2 and 3");
+
+      // these clear a byte but leave both fields nonzero
+      step("partial writes that leave both fields nonzero");
+      write_level(3, 32'h0000_0000, 4'b0001);
+      write_level(1, 32'h0000_0005, 4'b0001);
+      write_level(2, 32'h0006_ff00, 4'b0110);
+      write_level(0, 32'h0000_0000, 4'b0000);
+      check_status(32'h1, 32'hf);
+
+      // Fields are drawn from 0, multiples of 256 and small values, so that strobes often clear them
+      step("random sizes and strobes");
+      refused = 0;
+      for (int trial = 0; trial < 48; trial++) begin
+        level = int'(random_range(0, 3));
+        strobe = 4'($urandom);
+        for (int field = 0; field < 2; field++) begin
+          case (random_range(0, 3))
+            0: data[16 * field +: 16] = 16'h0;
+            1: data[16 * field +: 16] = 16'(random_range(1, 7) * 256);
+            2: data[16 * field +: 16] = 16'(random_range(1, 255));
+            default: data[16 * field +: 16] = 16'($urandom);
+          endcase
+        end
+        if (level_refused(12'(ADDR_LEVEL + 4 * level), shadow_register[ADDR_LEVEL / 4 + level], data, strobe)) begin
+          refused++;
+        end
+        write_level(level, data, strobe);
+      end
+      $display("cycle %0d: %0d of 48 random writes refused", cycle, refused);
+      if (refused == 0 || refused == 48) begin
+        fail($sformatf("level_strobe: %0d of 48 random writes refused, the draw reached one outcome only", refused));
+      end
+      check_status(LEVEL_ERR, LEVEL_ERR);
+      write_register(ADDR_STATUS, LEVEL_ERR);
+      check_configuration_registers();
+
+      step("a tile on the sizes that the strobes left");
+      tile = plan_tile(1);
+      push_tile(tile);
+      wait_done("level_strobe", 200000);
+      check_status(32'h1, 32'hf);
+    endtask
+
+    static task automatic run_level_retry();
+      tile_config_t configuration;
+      int first;
+      int second;
+      stimulus::make_calibration(calibration);
+      configuration = make_configuration(1, 4, 3, 80, 60);
+      start_engine(configuration);
+
+      step("a valid size after a refused one");
+      write_level(1, level_value(0, 20));
+      write_level(1, level_value(33, 20));
+      check_status(LEVEL_ERR, LEVEL_ERR);
+      write_register(ADDR_STATUS, LEVEL_ERR);
+
+      // back to back in both orders: only the valid write counts
+      step("a refused and a valid write back to back");
+      post_write(12'(ADDR_LEVEL + 8), level_value(17, 0));
+      post_write(12'(ADDR_LEVEL + 8), level_value(17, 13));
+      wait_writes();
+      check_register(12'(ADDR_LEVEL + 8), level_value(17, 13));
+      check_status(LEVEL_ERR, LEVEL_ERR);
+      write_register(ADDR_STATUS, LEVEL_ERR);
+      step("a valid and a refused write back to back");
+      post_write(12'(ADDR_LEVEL + 12), level_value(21, 11));
+      post_write(12'(ADDR_LEVEL + 12), level_value(0, 11));
+      wait_writes();
+      check_register(12'(ADDR_LEVEL + 12), level_value(21, 11));
+      check_status(LEVEL_ERR, LEVEL_ERR);
+      write_register(ADDR_STATUS, LEVEL_ERR);
+      check_configuration_registers();
+
+      step("a tile on the sizes written after the refusals");
+      first = plan_tile(1);
+      push_tile(first);
+      wait_done("sizes after refusals", 200000);
+
+      step("refused writes after valid ones keep the valid sizes");
+      write_level(1, 32'h0000_0000);
+      write_level(2, level_value(0, 99));
+      write_level(3, 32'h0000_0000, 4'b0011);
+      check_status(LEVEL_ERR | 32'h1, 32'hf);
+      write_register(ADDR_STATUS, LEVEL_ERR);
+      second = plan_tile(1);
+      push_tile(second);
+      wait_done("level_retry", 200000);
+      if (tile_config[second] != tile_config[first]) begin
+        fail("bench: the refused writes changed the configuration of the second tile");
+      end
+    endtask
+
+    // Name the write that set LEVEL_ERR, and clear it so that each such write is reported once
+    static task automatic check_no_level_error(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
+      logic [31:0] status;
+      read_register(ADDR_STATUS, status);
+      if (status[3] !== 1'b0) begin
+        fail($sformatf("write 0x%03h = %08h, strobe %04b set LEVEL_ERR, which only a LEVEL write may set", address,
+                       data, strobe));
+        write_register(ADDR_STATUS, LEVEL_ERR);
+      end
+    endtask
+
+    // The LEVEL decode compares address bits 11:4, so a stuck bit there would take a
+    // write to a word one bit away for a LEVEL write. Bit 5 leads to listed registers
+    // and is left out, and bit 11 leads into the calibration window.
+    static task automatic run_level_decode();
+      tile_config_t configuration;
+      bit [31:0] values [8];
+      bit [3:0] strobes [8];
+      int neighbour_bits [6];
+      bit [11:0] address;
+      logic [31:0] data;
+      int response;
+      int tile;
+      stimulus::make_calibration(calibration);
+      configuration = make_configuration(1, 4, 3, 64, 48);
+      start_engine(configuration);
+      values = '{32'h0000_0000, 32'h0000_0000, level_value(0, 9), level_value(9, 0), 32'hffff_ffff, 32'hffff_ffff,
+                 32'h0000_0001, level_value(5, 6)};
+      strobes = '{4'b1111, 4'b0000, 4'b1111, 4'b1111, 4'b0011, 4'b1100, 4'b0001, 4'b1111};
+      neighbour_bits = '{4, 6, 7, 8, 9, 10};
+
+      // The master judges each response by the model and each quiet STATUS read by its LEVEL_ERR
+      foreach (neighbour_bits[n]) begin
+        step($sformatf("zero sizes at 0x%03h to 0x%03h", ADDR_LEVEL ^ (12'd1 << neighbour_bits[n]),
+                       (ADDR_LEVEL + 12'hc) ^ (12'd1 << neighbour_bits[n])));
+        for (int level = 0; level < 4; level++) begin
+          address = 12'(ADDR_LEVEL + 4 * level) ^ (12'd1 << neighbour_bits[n]);
+          for (int v = 0; v < 8; v++) begin
+            axil_write(address, values[v], strobes[v], response);
+            check_no_level_error(address, values[v], strobes[v]);
+          end
+          read_register(address, data, SLVERR);
+          if (data !== 32'h0) begin
+            fail($sformatf("unlisted register 0x%03h reads %08h, expected 0", address, data));
+          end
+        end
+        check_configuration_registers();
+
+        // a refused write to the LEVEL word itself must still be seen
+        write_level(n % 4, 32'h0000_0000);
+        expect_level_error($sformatf("LEVEL%0d after its neighbours at bit %0d", n % 4, neighbour_bits[n]));
+      end
+
+      // Calibration writes are taken only while the engine is stopped, and the table is
+      // written again afterwards because these writes change rows 4 and 5.
+      step("zero sizes at 0x820 to 0x82c in the calibration window");
+      set_enable(1'b0);
+      for (int level = 0; level < 4; level++) begin
+        address = 12'(ADDR_LEVEL + 4 * level) ^ 12'h800;
+        for (int v = 0; v < 8; v++) begin
+          write_register(address, values[v], OKAY, strobes[v]);
+          check_no_level_error(address, values[v], strobes[v]);
+        end
+      end
+      check_status(32'h1, 32'hf);
+      write_calibration(calibration);
+      set_enable(1'b1);
+      check_configuration_registers();
+
+      step("a tile on the sizes as written");
+      tile = plan_tile(1);
+      push_tile(tile);
+      wait_done("level_decode", 200000);
+      check_status(32'h1, 32'hf);
+    endtask
+
+    static task automatic run_level_clear();
+      tile_config_t configuration;
+      logic [31:0] data;
+      bit expected;
+      int response;
+      int tile;
+      int earlier;
+      int same;
+      int later;
+      stimulus::make_calibration(calibration);
+      configuration = make_configuration(1, 4, 3, 64, 48);
+      start_engine(configuration);
+
+      step("LEVEL_ERR after a refused write");
+      write_level(0, 32'h0000_0000);
+      check_status(32'h9, 32'hffff_ffff);
+
+      step("writes to STATUS that must leave LEVEL_ERR set");
+      write_register(ADDR_STATUS, 32'h0000_0000);
+      check_status(32'h9, 32'hffff_ffff);
+      write_register(ADDR_STATUS, 32'h0000_0007);
+      check_status(32'h9, 32'hffff_ffff);
+      write_register(ADDR_STATUS, 32'hffff_fff7);
+      check_status(32'h9, 32'hffff_ffff);
+      write_register(ADDR_STATUS, LEVEL_ERR, OKAY, 4'b1110);
+      check_status(32'h9, 32'hffff_ffff);
+
+      step("a 1 in bit 3 clears LEVEL_ERR");
+      write_register(ADDR_STATUS, LEVEL_ERR, OKAY, 4'b0001);
+      check_status(32'h1, 32'hffff_ffff);
+      write_register(ADDR_STATUS, LEVEL_ERR);
+      check_status(32'h1, 32'hffff_ffff);
+
+      // only a refused LEVEL write sets it
+      step("other refused writes leave LEVEL_ERR at 0");
+      write_register(12'h01c, 32'h0000_0000, SLVERR);
+      write_register(12'h030, 32'h0000_0000, SLVERR);
+      write_register(ADDR_CALIB, 32'h0000_0000, SLVERR);
+      check_status(32'h5, 32'hffff_ffff);
+      clear_status();
+
+      step("LEVEL_ERR beside FRAME_ERR and CALIB_ERR");
+      tile = plan_tile(1);
+      push_query_block(tile, 0);
+      wait_accepted("query block first");
+      wait_cycles(20);
+      write_register(ADDR_CALIB, 32'h0000_0000, SLVERR);
+      write_level(2, level_value(12, 0));
+      check_status(32'hf, 32'hffff_ffff);
+      write_register(ADDR_STATUS, LEVEL_ERR);
+      check_status(32'h7, 32'hffff_ffff);
+      write_level(2, level_value(0, 12));
+      check_status(32'hf, 32'hffff_ffff);
+      write_register(ADDR_STATUS, 32'h6);
+      check_status(32'h9, 32'hffff_ffff);
+      write_register(ADDR_STATUS, 32'hffff_ffff);
+      check_status(32'h1, 32'hffff_ffff);
+
+      // The port completes one write at a time, so these take effect in the order of their responses
+      step("a clear right after a refused write");
+      post_write(12'(ADDR_LEVEL + 4), 32'h0000_0000);
+      post_write(ADDR_STATUS, LEVEL_ERR);
+      wait_writes();
+      check_status(32'h1, 32'hf);
+      step("a refused write right after a clear");
+      write_level(3, 32'h0000_0000);
+      post_write(ADDR_STATUS, LEVEL_ERR);
+      post_write(12'(ADDR_LEVEL + 4), 32'h0000_0000);
+      wait_writes();
+      check_status(32'h9, 32'hf);
+      write_register(ADDR_STATUS, LEVEL_ERR);
+      check_status(32'h1, 32'hf);
+
+      // A read whose rvalid rises with the write's bvalid returns LEVEL_ERR from before the write
+      step("a STATUS read at each offset from a refused write");
+      earlier = 0;
+      same = 0;
+      later = 0;
+      for (int offset = -6; offset < 6; offset++) begin
+        wait_cfg_edge();
+        fork
+          begin
+            wait_cycles(offset > 0 ? offset : 0);
+            post_write(12'(ADDR_LEVEL + 4 * ((offset + 6) % 4)), 32'h0000_0000);
+            wait_writes();
+          end
+          begin
+            wait_cycles(offset < 0 ? -offset : 0);
+            axil_read(ADDR_STATUS, data, response);
+          end
+        join
+        expected = rvalid_rise_edge > bvalid_rise_edge;
+        $display("cycle %0d: offset %0d: rvalid rose at edge %0d, bvalid at %0d, LEVEL_ERR %0b", cycle, offset,
+                 rvalid_rise_edge, bvalid_rise_edge, data[3]);
+        if (rvalid_rise_edge < bvalid_rise_edge) begin
+          earlier++;
+        end else if (rvalid_rise_edge == bvalid_rise_edge) begin
+          same++;
+        end else begin
+          later++;
+        end
+        if (data[3] !== expected) begin
+          fail($sformatf("STATUS read with rvalid rising at edge %0d and the refused write's bvalid at %0d: LEVEL_ERR %0b, expected %0b",
+                         rvalid_rise_edge, bvalid_rise_edge, data[3], expected));
+        end
+        check_status(LEVEL_ERR, LEVEL_ERR);
+        write_register(ADDR_STATUS, LEVEL_ERR);
+      end
+      $display("cycle %0d: STATUS read %0d times before the write's response, %0d times with it, %0d times after", cycle,
+               earlier, same, later);
+      if (earlier == 0 || same == 0 || later == 0) begin
+        fail("level_clear: the offsets did not place a STATUS read in every phase of the write response");
+      end
+
+      step("a LEVEL read at each offset from a refused write to it");
+      for (int offset = -6; offset < 6; offset++) begin
+        wait_cfg_edge();
+        fork
+          begin
+            wait_cycles(offset > 0 ? offset : 0);
+            post_write(ADDR_LEVEL, level_value(0, 5));
+            wait_writes();
+          end
+          begin
+            wait_cycles(offset < 0 ? -offset : 0);
+            axil_read(ADDR_LEVEL, data, response);
+          end
+        join
+        if (data !== shadow_register[ADDR_LEVEL / 4]) begin
+          fail($sformatf("LEVEL0 read %0d cycles from a refused write to it: %08h, expected the old value %08h", offset,
+                         data, shadow_register[ADDR_LEVEL / 4]));
+        end
+      end
+      write_register(ADDR_STATUS, LEVEL_ERR);
+
+      // FRAME_ERR and LEVEL_ERR are independent, and are both set if they fall in one cycle
+      step("a refused write at each offset from a dropped block");
+      for (int offset = -4; offset < 5; offset++) begin
+        tile = plan_tile(1);
+        wait_cfg_edge();
+        fork
+          begin
+            wait_cycles(offset > 0 ? offset : 0);
+            post_write(12'(ADDR_LEVEL + 8), 32'h0000_0000);
+            wait_writes();
+          end
+          begin
+            wait_cycles(offset < 0 ? -offset : 0);
+            push_beat(query_beat(tile, 0, 0), 1'b0, 1'b1, 1'b0, tile);
+            wait_accepted("dropped block");
+          end
+        join
+        wait_cycles(20);
+        check_status(32'ha, 32'ha);
+        write_register(ADDR_STATUS, 32'ha);
+        check_status(32'h0, 32'ha);
+      end
+      check_configuration_registers();
+    endtask
+
+    static task automatic run_level_tile();
+      tile_config_t configuration;
+      int first;
+      int second;
+      int tile;
+      int early;
+      int middle;
+      int same;
+      int late;
+      stimulus::make_calibration(calibration);
+      configuration = make_configuration(1, 4, 3, 64, 48);
+      start_engine(configuration);
+
+      step("refused writes while a tile gathers");
+      first = plan_tile(1, ANCHOR_CENTRAL);
+      push_tile(first);
+      wait_started(first);
+      while (requests_accepted < 20) begin
+        @(posedge core_clk);
+      end
+      write_level(0, level_value(0, 48));
+      write_level(2, 32'h0000_0000, 4'b0001);
+      check_status(LEVEL_ERR, LEVEL_ERR | 32'h1);
+
+      step("refused writes while its results come out");
+      while (result_beat < 10) begin
+        @(posedge core_clk);
+      end
+      write_level(1, 32'h0000_0000);
+      write_level(3, level_value(5, 0));
+
+      // a valid size is taken during the tile, and only the next tile uses it
+      step("a valid write while the tile is in flight");
+      write_level(3, level_value(7, 5));
+      wait_done("tile in flight", 200000);
+      if (result_heads_received != 1) begin
+        fail($sformatf("level_tile: %0d result heads from the tile in flight, expected 1", result_heads_received));
+      end
+      check_status(LEVEL_ERR | 32'h1, 32'hf);
+      write_register(ADDR_STATUS, LEVEL_ERR);
+
+      step("the next tile runs on the sizes from before the refusals");
+      second = plan_tile(1);
+      push_tile(second);
+      wait_done("tile after the refusals", 200000);
+
+      // Each tile checks its first requests, which carry every level's size, and is then reset away.
+      // A negative offset posts the write first.
+      step("a refused write at each offset from a tile start");
+      early = 0;
+      middle = 0;
+      same = 0;
+      late = 0;
+      for (int offset = -8; offset < 4; offset++) begin
+        tile = plan_tile(1, ANCHOR_CENTRAL);
+        wait_cfg_edge();
+        if (offset < 0) begin
+          post_write(12'(ADDR_LEVEL + 4 * ((offset + 8) % 4)), 32'h0000_0000);
+          repeat (-offset) @(posedge core_clk);
+          push_tile(tile);
+        end else begin
+          push_tile(tile);
+          repeat (offset) @(posedge core_clk);
+          post_write(12'(ADDR_LEVEL + 4 * (offset % 4)), level_value(0, 3));
+        end
+        wait_started(tile);
+        wait_writes();
+        $display("cycle %0d: offset %0d: tile start at edge %0d, write at %0d and %0d, bvalid rose at %0d", cycle, offset,
+                 tile_start_edge[tile], aw_edge, w_edge, bvalid_rise_edge);
+        if (tile_start_edge[tile] <= aw_edge && tile_start_edge[tile] <= w_edge) begin
+          early++;
+        end else if (tile_start_edge[tile] < bvalid_rise_edge) begin
+          middle++;
+        end else if (tile_start_edge[tile] == bvalid_rise_edge) begin
+          same++;
+        end else begin
+          late++;
+        end
+        while (requests_accepted < 16) begin
+          @(posedge core_clk);
+        end
+        check_status(LEVEL_ERR, LEVEL_ERR);
+        write_register(ADDR_STATUS, LEVEL_ERR);
+        if (offset < 3) begin
+          core_reset();
+          wait_cycles(4);
+        end
+      end
+      $display("cycle %0d: tile starts %0d times up to the write handshakes, %0d times before the response, %0d times with it, %0d times after",
+               cycle, early, middle, same, late);
+      if (early == 0 || middle == 0 || same == 0 || late == 0) begin
+        fail("level_tile: the offsets did not place a tile start in every phase of the write");
+      end
+      wait_done("level_tile", 200000);
+    endtask
+
+    static task automatic run_level_reset();
+      tile_config_t configuration;
+      int tile;
+      stimulus::make_calibration(calibration);
+      configuration = make_configuration(1, 4, 3, 64, 48);
+      start_engine(configuration);
+
+      step("LEVEL_ERR through a core reset");
+      write_level(0, 32'h0000_0000);
+      core_reset();
+      check_status(LEVEL_ERR, LEVEL_ERR);
+      write_register(ADDR_STATUS, LEVEL_ERR);
+
+      // the register port works while the engine is held in reset
+      step("a refused write during a core reset");
+      fork
+        core_reset(60);
+        begin
+          wait_cycles(8);
+          write_level(1, level_value(0, 1));
+          check_status(LEVEL_ERR, LEVEL_ERR);
+        end
+      join
+      write_register(ADDR_STATUS, LEVEL_ERR);
+
+      step("a refused write and a tile in the first cycle after a core reset");
+      tile = plan_tile(1);
+      core_reset();
+      post_write(12'(ADDR_LEVEL + 8), 32'h0000_0000);
+      push_tile(tile);
+      wait_writes();
+      check_register(12'(ADDR_LEVEL + 8), shadow_register[ADDR_LEVEL / 4 + 2]);
+      check_status(LEVEL_ERR, LEVEL_ERR);
+      wait_done("tile after the core reset", 200000);
+      write_register(ADDR_STATUS, LEVEL_ERR);
+
+      step("LEVEL_ERR and a size through a cfg reset");
+      write_level(0, level_value(100, 3));
+      write_level(1, level_value(0, 3));
+      check_status(32'h9, 32'hffff_ffff);
+      cfg_reset();
+      check_status(32'h1, 32'hffff_ffff);
+      check_defaults();
+
+      // Byte 0 alone clears the width of the reset value 0x0001_0001
+      step("a refused write in the first cycle after a cfg reset");
+      cfg_reset();
+      write_level(0, 32'h0000_0000, 4'b0001);
+      check_status(32'h9, 32'hffff_ffff);
+      write_level(0, 32'h0000_0300, 4'b0010);
+      check_register(ADDR_LEVEL, 32'h0001_0301);
+
+      step("a cfg reset at each phase of a refused write");
+      for (int phase = 0; phase < 8; phase++) begin
+        wait_cfg_edge();
+        hold_bready = (phase % 2 == 0);
+        post_write(12'(ADDR_LEVEL + 12), 32'h0000_0000);
+        repeat (phase) begin
+          @(posedge core_clk);
+          #(period_ns / 8.0);
+        end
+        $display("cycle %0d: phase %0d: response %0s", cycle, phase, (bvalid_seen || axil_bvalid) ? "given" : "not given");
+        cfg_reset(4, 1'b1);
+        hold_bready = 1'b0;
+        check_status(32'h1, 32'hffff_ffff);
+        check_register(12'(ADDR_LEVEL + 12), 32'h0001_0001);
+      end
+
+      step("a last tile");
+      write_configuration(configuration);
+      set_enable(1'b1);
+      tile = plan_tile(1);
+      push_tile(tile);
+      wait_done("level_reset", 200000);
+    endtask
+
+    // Run every level size case in one run, with the engine stopped and the error
+    // bits cleared between cases, because sign-off's bench takes twelve runs at most.
+    // The tile case counts result heads from the start, so it goes first, and the
+    // resets go last.
+    static task automatic level_pause(string what);
+      set_enable(1'b0);
+      write_register(ADDR_STATUS, 32'he);
+      $display("cycle %0d: %s finished, engine stopped", cycle, what);
+    endtask
+
+    static task automatic run_level();
+      run_level_tile();
+      level_pause("level_tile");
+      run_level_zero();
+      level_pause("level_zero");
+      run_level_strobe();
+      level_pause("level_strobe");
+      run_level_retry();
+      level_pause("level_retry");
+      run_level_decode();
+      level_pause("level_decode");
+      run_level_clear();
+      level_pause("level_clear");
+      run_level_reset();
+    endtask
+
     static task automatic run_test();
       case (test_name)
         "workload": run_workload();
@@ -2233,6 +2921,14 @@
         "cfg_reset": run_cfg_reset();
         "resets": run_resets();
       "heads": run_heads();
+        "level_zero": run_level_zero();
+        "level_strobe": run_level_strobe();
+        "level_retry": run_level_retry();
+        "level_clear": run_level_clear();
+        "level_tile": run_level_tile();
+        "level_reset": run_level_reset();
+        "level_decode": run_level_decode();
+        "level": run_level();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
@@ -2265,7 +2961,7 @@
     run_stats = '0;
 
     // the model first
-    if (self_check() != 0 || clamp_check() != 0) begin
+    if (self_check() != 0 || clamp_check() != 0 || register_check() != 0) begin
       fail("reference model self check");
     end
 
--- a/design.json
+++ b/design.json
@@ -34,7 +34,7 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=stalls +seed=3", "+test=toggle", "+test=edges", "+test=heads", "+test=malformed", "+test=calib", "+test=core_reset", "+test=cfg_reset", "+test=resets"]
+    "plusargs": ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=level", "+test=toggle", "+test=edges", "+test=heads", "+test=malformed", "+test=calib", "+test=core_reset", "+test=cfg_reset", "+test=resets"]
   },
   "spec": "doc/plan.rst",
   "model": "tb/cva_model_pkg.sv",
