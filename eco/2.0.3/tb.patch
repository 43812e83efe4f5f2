--- a/tb/cva_model_pkg.sv
+++ b/tb/cva_model_pkg.sv
@@ -505,6 +505,43 @@
     return edge_number;
   endfunction
 
+  // The edge that takes the first beat of an anchor block offered from edge offered on,
+  // where ENABLE goes from enable_before to enable_after on edge change_edge (the edge
+  // where a CTRL write's axil_bvalid rises, or where cfg_rst_n resets the registers).
+  // An edge takes the beat when ENABLE was 1 just before it. Returns -1 for a beat that
+  // waits for a later change.
+  function automatic longint anchor_take_edge(longint offered, longint change_edge, bit enable_before,
+                                              bit enable_after);
+    if (offered <= change_edge && enable_before) begin
+      return offered;
+    end
+    if (!enable_after) begin
+      return -1;
+    end
+    return (offered > change_edge) ? offered : change_edge + 1;
+  endfunction
+
+  // The cfg_clk edge on which cfg_rst_n resets the registers: the third rising edge of
+  // cfg_clk after an assertion that falls between core_clk edges assert_edge and
+  // assert_edge + 1
+  function automatic longint registers_reset_edge(longint assert_edge, bit cfg_parity);
+    longint edge_number;
+    edge_number = assert_edge + 1;
+    if (edge_number[0] != cfg_parity) begin
+      edge_number++;
+    end
+    return edge_number + 4;
+  endfunction
+
+  // A calibration write is refused while the engine is enabled or busy, and for any
+  // strobe low, because the table cannot be read back to merge the other bytes
+  function automatic bit calib_refused(bit [3:0] strobe, bit allowed);
+    return strobe != 4'hf || !allowed;
+  endfunction
+
+  // IDLE may read 0 for this many core_clk cycles after the beat that breaks a block
+  localparam int IDLE_AFTER_BREAK = 32;
+
   // The block checker as the query stream rules give it. broke is 1 after the beat
   // that breaks a block's rules, which starts a drop.
   typedef struct packed {
@@ -621,6 +658,16 @@
 
     // a beat taken at edge 10 reaches a cfg_clk edge of either parity
     if (drop_edge(10, 1'b0) != 12 || drop_edge(10, 1'b1) != 13 || drop_edge(11, 1'b1) != 13) errors++;
+
+    // an anchor block against ENABLE set and cleared on edge 12, and a cfg reset after edge 10
+    if (anchor_take_edge(10, 12, 1'b0, 1'b1) != 13 || anchor_take_edge(13, 12, 1'b0, 1'b1) != 13) errors++;
+    if (anchor_take_edge(15, 12, 1'b0, 1'b1) != 15 || anchor_take_edge(12, 12, 1'b1, 1'b0) != 12) errors++;
+    if (anchor_take_edge(13, 12, 1'b1, 1'b0) != -1 || anchor_take_edge(9, 12, 1'b0, 1'b0) != -1) errors++;
+    if (registers_reset_edge(10, 1'b0) != 16 || registers_reset_edge(10, 1'b1) != 15) errors++;
+
+    // calibration strobes
+    if (!calib_refused(4'b0001, 1'b1) || !calib_refused(4'b0000, 1'b1) || !calib_refused(4'b1110, 1'b1)) errors++;
+    if (calib_refused(4'b1111, 1'b1) || !calib_refused(4'b1111, 1'b0)) errors++;
     errors += frame_check();
     return errors;
   endfunction
--- a/tb/cva_tb.sv
+++ b/tb/cva_tb.sv
@@ -110,6 +110,7 @@
 
   // run settings
   string test_name = "workload";
+  string next_test;
   int unsigned seed = 1;
   real period_ns = 1.25;
   longint cycle = 0;
@@ -178,18 +179,18 @@
     stop_edge = -1;
   endfunction
 
-  // apply a calibration write that completed with OKAY
+  // Apply a calibration write that completed with OKAY. A write with a strobe low is
+  // refused, so only whole words reach the table.
   function automatic void shadow_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
     int row;
-    if (address < ADDR_CALIB) begin
+    if (address < ADDR_CALIB || calib_refused(strobe, 1'b1)) begin
       return;
     end
     row = int'(address[8:3]);
     if (address[2] == 1'b0) begin
-      shadow_staging = (shadow_staging & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
+      shadow_staging = data;
     end else if (row < 64) begin
-      shadow_calib[row] = {(shadow_calib[row][63:32] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe)),
-                           shadow_staging};
+      shadow_calib[row] = {data, shadow_staging};
     end
   endfunction
 
@@ -220,6 +221,7 @@
   bit tile_started [MAX_TILES];
   bit tile_start_reported [MAX_TILES];
   longint tile_start_edge [MAX_TILES];
+  longint tile_offer_edge [MAX_TILES];
   tile_config_t tile_config [MAX_TILES];
   head_stats_t run_stats;
   int tiles_planned = 0;
@@ -377,6 +379,9 @@
     end else if (!qry_tvalid && query_queue.size() > 0 && !chance(query_gap_percent)) begin
       beat = query_queue[0];
       qry_tvalid = 1'b1;
+      if (beat.start) begin
+        tile_offer_edge[beat.tile] = cycle + 1;
+      end
       qry_tdata = beat.data;
       qry_tuser = beat.user;
       qry_tlast = beat.last;
@@ -656,6 +661,18 @@
     end
   endfunction
 
+  // A calibration write with a strobe low must be refused whenever it comes
+  function automatic void model_calib_write(write_op_t op, bit [1:0] response);
+    if (response == RESPONSE_OKAY && calib_refused(op.strobe, 1'b1)) begin
+      fail($sformatf("calibration write 0x%03h = %08h under strobes %04b: response OKAY, expected SLVERR because a strobe is low",
+                     op.address, op.data, op.strobe));
+      return;
+    end
+    if (response == RESPONSE_OKAY) begin
+      shadow_write(op.address, op.data, op.strobe);
+    end
+  endfunction
+
   // Fail every tile that started after the stop and up to the given edge
   function automatic void check_stopped_starts(longint until_edge);
     if (stop_edge < 0) begin
@@ -743,6 +760,7 @@
   longint b_edge = 0;
   longint ar_edge = 0;
   longint cfg_release_cycle = -100;
+  longint cfg_reset_edge = -1;
   longint core_release_cycle = -100;
 
   function automatic bit engine_busy();
@@ -828,8 +846,8 @@
       write_response[writes_done] = int'(axil_bresp_taken);
       if (write_op.address < ADDR_CALIB) begin
         model_write(write_op, axil_bresp_taken);
-      end else if (axil_bresp_taken == 2'b00) begin
-        shadow_write(write_op.address, write_op.data, write_op.strobe);
+      end else begin
+        model_calib_write(write_op, axil_bresp_taken);
       end
       writes_done++;
       write_busy = 1'b0;
@@ -1261,6 +1279,7 @@
       tile_abort_head[tile] = -1;
       tile_started[tile] = 1'b0;
       tile_start_reported[tile] = 1'b0;
+      tile_offer_edge[tile] = -1;
       stimulus::make_anchors(tile_anchors[tile], anchors);
       for (int head = 0; head < 8; head++) begin
         stimulus::make_queries(tile_queries[tile][head], queries);
@@ -1403,7 +1422,9 @@
       end
       #(period_ns / 4.0);
       cfg_rst_n = 1'b0;
-      $display("cycle %0d: cfg_rst_n asserted for %0d cfg_clk cycles", cycle, length);
+      cfg_reset_edge = registers_reset_edge(cycle, cfg_parity);
+      $display("cycle %0d: cfg_rst_n asserted for %0d cfg_clk cycles, registers reset at edge %0d", cycle, length,
+               cfg_reset_edge);
       repeat (2 * length) @(posedge core_clk);
       #(period_ns / 4.0);
       cfg_rst_n = 1'b1;
@@ -2190,6 +2211,7 @@
       int tile;
       int probe;
       bit given;
+      bit handshakes;
       bit [31:0] status;
       stimulus::make_calibration(calibration);
       configuration = make_configuration(1, 3, 4, 60, 45);
@@ -2210,7 +2232,7 @@
       set_enable(1'b1);
       wait_done("both resets", 200000);
 
-      // cfg reset at each phase of an ENABLE write: the tile starts exactly when the response was given
+      // cfg reset at each phase of an ENABLE write: the tile starts when the response was given, and never before both handshakes
       step("cfg reset at each phase of an ENABLE write");
       check_enable_at_start = 1'b0;
       for (int phase = 0; phase < 8; phase++) begin
@@ -2231,11 +2253,16 @@
           #(period_ns / 8.0);
         end
         given = bvalid_seen || axil_bvalid;
+        handshakes = write_busy && (aw_done || aw_taken) && (w_done || w_taken);
         cfg_reset(4, 1'b1);
         wait_cycles(60);
-        $display("cycle %0d: phase %0d: response %0s, tile %0s", cycle, phase, given ? "given" : "not given",
+        $display("cycle %0d: phase %0d: response %0s, tile %0s", cycle, phase,
+                 given ? "given" : handshakes ? "not given after both handshakes" : "not given",
                  tile_started[probe] ? "started" : "not started");
-        if (given != tile_started[probe]) begin
+
+        // A write whose handshakes are done may still land after the assertion, and
+        // ENABLE then holds until the registers reset, so the tile may start.
+        if (given && !tile_started[probe] || !given && !handshakes && tile_started[probe]) begin
           fail($sformatf("cfg reset %0d cycles after the ENABLE write: response %0s but the tile %0s", phase,
                          given ? "given" : "not given", tile_started[probe] ? "started" : "did not start"));
         end
@@ -2634,15 +2661,18 @@
 
       // Calibration writes are taken only while the engine is stopped, and the table is
       // written again afterwards because these writes change rows 4 and 5.
+      // A strobe low refuses a calibration write, which sets CALIB_ERR and not LEVEL_ERR
       step("zero sizes at 0x820 to 0x82c in the calibration window");
       set_enable(1'b0);
       for (int level = 0; level < 4; level++) begin
         address = 12'(ADDR_LEVEL + 4 * level) ^ 12'h800;
         for (int v = 0; v < 8; v++) begin
-          write_register(address, values[v], OKAY, strobes[v]);
+          write_register(address, values[v], strobes[v] == 4'hf ? OKAY : SLVERR, strobes[v]);
           check_no_level_error(address, values[v], strobes[v]);
         end
       end
+      check_status(32'h5, 32'hf);
+      write_register(ADDR_STATUS, 32'h4);
       check_status(32'h1, 32'hf);
       write_calibration(calibration);
       set_enable(1'b1);
@@ -3713,6 +3743,377 @@
       run_stop_reset();
     endtask
 
+    // ----------------------------------------------------------------------------------------------
+    // release 2.0.3
+
+    // No tile is in flight during the drop, so IDLE must read 1 once the breaking beat is past
+    static task automatic expect_idle_in_drop(string what);
+      logic [31:0] status;
+      while (cycle < drop_beat_edge + IDLE_AFTER_BREAK + 8) begin
+        @(posedge core_clk);
+      end
+      read_register(ADDR_STATUS, status);
+      $display("cycle %0d: %s: STATUS %08h, block broken at edge %0d", cycle, what, status, drop_beat_edge);
+      if (status[0] !== 1'b1) begin
+        fail($sformatf("%s: STATUS.IDLE reads %0b during the drop of a block broken at edge %0d, expected 1 from %0d cycles after that edge with no tile in flight",
+                       what, status[0], drop_beat_edge, IDLE_AFTER_BREAK));
+      end
+      if (status[1] !== 1'b1) begin
+        fail($sformatf("%s: STATUS.FRAME_ERR reads %0b after the block broken at edge %0d, expected 1", what, status[1],
+                       drop_beat_edge));
+      end
+    endtask
+
+    // With ENABLE = 0 and no tile in flight a calibration row is taken, drop or no drop
+    static task automatic write_row_in_drop(string what, int row, bit [63:0] value);
+      logic [31:0] status;
+      int response;
+      for (int half = 0; half < 2; half++) begin
+        axil_write(12'(ADDR_CALIB + 8 * row + 4 * half), value[32 * half +: 32], 4'hf, response);
+        if (response != OKAY) begin
+          fail($sformatf("%s: %0s of row %0d with ENABLE = 0 and no tile in flight: response %0s, expected OKAY", what,
+                         half ? "CALIB_HI" : "CALIB_LO", row, response_name(2'(response))));
+        end
+      end
+      read_register(ADDR_STATUS, status);
+      if (status[2] !== 1'b0) begin
+        fail($sformatf("%s: STATUS.CALIB_ERR reads 1 after calibration writes with ENABLE = 0 and no tile in flight, expected 0",
+                       what));
+        write_register(ADDR_STATUS, 32'h4);
+      end
+    endtask
+
+    static task automatic run_idle_drop();
+      tile_config_t configuration;
+      int tile;
+      int drops;
+      stimulus::make_calibration(calibration);
+      configuration = make_configuration(1, 1, 3, 64, 48);
+      start_engine(configuration);
+
+      // five beats of a query block where an anchor block is expected, then a pause
+      step("the first 5 beats of a query block where an anchor block is expected, ENABLE = 1");
+      tile = plan_tile(1);
+      drops = drops_taken;
+      for (int beat = 0; beat < 5; beat++) begin
+        push_beat(query_beat(tile, 0, beat), 1'b0, 1'b0, 1'b0, tile);
+      end
+      wait_drop(drops + 1, "query block first");
+      wait_accepted("five beats of a query block");
+      expect_idle_in_drop("query block, ENABLE = 1");
+      set_enable(1'b0);
+      expect_idle_in_drop("query block, ENABLE = 0");
+      write_row_in_drop("query block, ENABLE = 0", 24, 64'h0031_0000_0030_0000);
+
+      // end the drop, then run a tile on the row written in it
+      step("the rest of the dropped query block, then a tile on the row written in the drop");
+      for (int beat = 5; beat < 32; beat++) begin
+        push_beat(query_beat(tile, 0, beat), 1'b0, beat == 31, 1'b0, tile);
+      end
+      wait_accepted("rest of the dropped query block");
+      clear_status();
+      set_enable(1'b1);
+      tile = plan_tile(1, ANCHOR_CENTRAL);
+      push_tile(tile);
+      wait_done("tile after the dropped query block", 200000);
+
+      // An anchor block broken in beat 5 clears ENABLE by STOP_ON_ERR, and its tile is not in flight
+      step("an anchor block broken by qry_tuser = 0 in beat 5, STOP_ON_ERR = 1");
+      write_register(ADDR_CTRL, 32'h3);
+      tile = plan_tile(1);
+      drops = drops_taken;
+      for (int beat = 0; beat < 6; beat++) begin
+        push_beat(anchor_beat(tile, beat), beat != 5, 1'b0, 1'b0, tile);
+      end
+      wait_drop(drops + 1, "anchor block broken in beat 5");
+      wait_accepted("six beats of an anchor block");
+      expect_idle_in_drop("anchor block broken in beat 5");
+      check_ctrl(CTRL_STOP_ON_ERR, "anchor block broken in beat 5");
+      write_row_in_drop("anchor block broken in beat 5", 25, 64'h0033_0000_0032_0000);
+
+      step("the rest of the dropped anchor block, then a tile on the row written in the drop");
+      for (int beat = 6; beat < 16; beat++) begin
+        push_beat(anchor_beat(tile, beat), 1'b1, beat == 15, 1'b0, tile);
+      end
+      wait_accepted("rest of the dropped anchor block");
+      clear_status();
+      write_register(ADDR_CTRL, 32'h3);
+      tile = plan_tile(1, ANCHOR_CENTRAL);
+      push_tile(tile);
+      wait_done("idle_drop", 200000);
+    endtask
+
+    // CTRL written at each offset from an anchor block offered to an idle engine. The block
+    // must be taken on the first edge before which ENABLE was 1, and the offsets must place
+    // its offer before, on and after the edge that follows the write's edge.
+    static task automatic enable_write_sweep(bit written);
+      int probe;
+      int earlier;
+      int adjacent;
+      int later;
+      longint write_edge;
+      longint offered;
+      longint expected;
+      longint taken;
+      earlier = 0;
+      adjacent = 0;
+      later = 0;
+      for (int offset = -8; offset < 4; offset++) begin
+        set_enable(!written);
+        probe = plan_tile(1, ANCHOR_NONE);
+        wait_cfg_edge();
+        fork
+          begin
+            wait_cycles(offset > 0 ? offset : 0);
+            post_write(ADDR_CTRL, 32'(written));
+            wait_writes();
+          end
+          begin
+            wait_cycles(offset < 0 ? -offset : 0);
+            push_tile(probe);
+          end
+        join
+        wait_cycles(40);
+        write_edge = bvalid_rise_edge;
+        offered = tile_offer_edge[probe];
+        expected = anchor_take_edge(offered, write_edge, !written, written);
+        taken = tile_started[probe] ? tile_start_edge[probe] : -1;
+        $display("cycle %0d: offset %0d: ENABLE = %0b at edge %0d, anchor block offered at edge %0d, %0s", cycle, offset,
+                 written, write_edge, offered, taken < 0 ? "refused" : $sformatf("taken at edge %0d", taken));
+        if (offered <= write_edge) begin
+          earlier++;
+        end else if (offered == write_edge + 1) begin
+          adjacent++;
+        end else begin
+          later++;
+        end
+        if (taken != expected) begin
+          fail($sformatf("ENABLE written %0b at edge %0d: the anchor block offered at edge %0d was %0s, expected %0s (ENABLE %0b up to edge %0d, %0b after it)",
+                         written, write_edge, offered, taken < 0 ? "refused" : $sformatf("taken at edge %0d", taken),
+                         expected < 0 ? "refused" : $sformatf("taken at edge %0d", expected), !written, write_edge,
+                         written));
+        end
+        core_reset();
+        wait_cycles(4);
+      end
+      $display("cycle %0d: anchor block offered %0d times up to the write's edge, %0d times on the next edge, %0d times later",
+               cycle, earlier, adjacent, later);
+      if (earlier == 0 || adjacent == 0 || later == 0) begin
+        fail("the offsets did not offer the anchor block before, on and after the edge that follows the CTRL write");
+      end
+    endtask
+
+    static task automatic run_enable_clear();
+      stimulus::make_calibration(calibration);
+      write_calibration(calibration);
+      write_configuration(make_configuration(1, 4, 3, 32, 24));
+      step("ENABLE cleared at each offset from an anchor block");
+      enable_write_sweep(1'b0);
+    endtask
+
+    static task automatic run_enable_set();
+      stimulus::make_calibration(calibration);
+      write_calibration(calibration);
+      write_configuration(make_configuration(1, 4, 3, 32, 24));
+      step("ENABLE set at each offset from an anchor block");
+      enable_write_sweep(1'b1);
+    endtask
+
+    // cfg_rst_n alone in a gather, at each offset from an anchor block. The block is taken
+    // when it is offered on or before the edge that resets the registers, and after that it
+    // waits for ENABLE to be written again.
+    static task automatic run_enable_reset();
+      tile_config_t configuration;
+      int busy;
+      int probe;
+      int earlier;
+      int adjacent;
+      int later;
+      longint reset_edge;
+      longint offered;
+      longint expected;
+      longint taken;
+      stimulus::make_calibration(calibration);
+      configuration = make_configuration(1, 4, 3, 48, 40);
+      write_calibration(calibration);
+      earlier = 0;
+      adjacent = 0;
+      later = 0;
+      step("cfg reset at each offset from an anchor block, with a tile in its gather");
+      for (int offset = -2; offset < 10; offset++) begin
+        write_configuration(configuration);
+        set_enable(1'b1);
+        busy = plan_tile(1);
+        push_tile(busy);
+        wait_accepted("tile in flight");
+
+        // let the last query beat be written, so that only ENABLE can hold off the next block
+        while (requests_accepted < 4) begin
+          @(posedge core_clk);
+        end
+        wait_cycles(50);
+        probe = plan_tile(1, ANCHOR_NONE);
+        wait_cfg_edge();
+        fork
+          begin
+            wait_cycles(offset < 0 ? -offset : 0);
+            cfg_reset(4, 1'b1);
+          end
+          begin
+            wait_cycles(offset > 0 ? offset : 0);
+            push_tile(probe);
+          end
+        join
+        wait_cycles(100);
+        reset_edge = cfg_reset_edge;
+        offered = tile_offer_edge[probe];
+        expected = anchor_take_edge(offered, reset_edge, 1'b1, 1'b0);
+        taken = tile_started[probe] ? tile_start_edge[probe] : -1;
+        $display("cycle %0d: offset %0d: registers reset at edge %0d, anchor block offered at edge %0d, %0s", cycle, offset,
+                 reset_edge, offered, taken < 0 ? "refused" : $sformatf("taken at edge %0d", taken));
+        if (offered <= reset_edge) begin
+          earlier++;
+        end else if (offered == reset_edge + 1) begin
+          adjacent++;
+        end else begin
+          later++;
+        end
+        if (taken != expected) begin
+          fail($sformatf("cfg_rst_n reset the registers at edge %0d: the anchor block offered at edge %0d was %0s, expected %0s until ENABLE is written",
+                         reset_edge, offered, taken < 0 ? "refused" : $sformatf("taken at edge %0d", taken),
+                         expected < 0 ? "refused" : $sformatf("taken at edge %0d", expected)));
+        end
+
+        // a held block starts on the edge after the write of ENABLE
+        if (taken < 0) begin
+          write_configuration(configuration);
+          set_enable(1'b1);
+          wait_started(probe, 200);
+          expected = anchor_take_edge(offered, bvalid_rise_edge, 1'b0, 1'b1);
+          if (tile_started[probe] && tile_start_edge[probe] != expected) begin
+            fail($sformatf("ENABLE written 1 at edge %0d after the cfg reset: the anchor block was taken at edge %0d, expected %0d",
+                           bvalid_rise_edge, tile_start_edge[probe], expected));
+          end
+        end
+        core_reset();
+        wait_cycles(4);
+      end
+      $display("cycle %0d: anchor block offered %0d times up to the reset's edge, %0d times on the next edge, %0d times later",
+               cycle, earlier, adjacent, later);
+      if (earlier == 0 || adjacent == 0 || later == 0) begin
+        fail("the offsets did not offer the anchor block before, on and after the edge that follows the cfg reset");
+      end
+    endtask
+
+    // A refused calibration write must set CALIB_ERR, which is then cleared
+    static task automatic expect_calib_refused(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
+      logic [31:0] status;
+      int response;
+      axil_write(address, data, strobe, response);
+      read_register(ADDR_STATUS, status);
+      if (response != SLVERR || status[2] !== 1'b1) begin
+        fail($sformatf("calibration write 0x%03h = %08h under strobes %04b: response %0s and CALIB_ERR %0b, expected SLVERR and 1",
+                       address, data, strobe, response_name(2'(response)), status[2]));
+      end
+      write_register(ADDR_STATUS, 32'h4);
+    endtask
+
+    static task automatic run_calib_strobe();
+      tile_config_t configuration;
+      int tile;
+      stimulus::make_calibration(calibration);
+      configuration = make_configuration(1, 1, 3, 64, 48);
+      write_calibration(calibration);
+      write_configuration(configuration);
+
+      // the sequence of the field report, whose last write takes bytes of row 30
+      step("row 24 written whole, row 30 through its high word");
+      write_register(12'(ADDR_CALIB + 8 * 24), 32'h0010_0000);
+      write_register(12'(ADDR_CALIB + 8 * 24 + 4), 32'h0020_0000);
+      write_register(12'(ADDR_CALIB + 8 * 30 + 4), 32'ha5a5_a5a5);
+      check_status(32'h1, 32'h7);
+      step("CALIB_HI of row 24 under strobes 0001");
+      write_register(12'(ADDR_CALIB + 8 * 24), 32'h0010_0000);
+      expect_calib_refused(12'(ADDR_CALIB + 8 * 24 + 4), 32'h0000_0080, 4'b0001);
+
+      // Refused low words must leave the staged word, which the high word below commits
+      step("every strobe pattern but 1111 on CALIB_LO and CALIB_HI of row 25");
+      for (int strobe = 0; strobe < 15; strobe++) begin
+        expect_calib_refused(12'(ADDR_CALIB + 8 * 25), 32'h5a00_0000 | 32'(strobe), 4'(strobe));
+        expect_calib_refused(12'(ADDR_CALIB + 8 * 25 + 4), 32'h6b00_0000 | 32'(strobe), 4'(strobe));
+      end
+      write_register(12'(ADDR_CALIB + 8 * 25 + 4), 32'h0040_0000);
+      check_status(32'h1, 32'h7);
+
+      // Camera 0 sees every central anchor, so the requests carry all four level bases
+      step("a tile on camera 0 with the rows as written");
+      set_enable(1'b1);
+      run_stats = '0;
+      tile = plan_tile(1, ANCHOR_CENTRAL);
+      push_tile(tile);
+      wait_done("calib_strobe", 200000);
+      if (run_stats.valid_samples != 256) begin
+        fail($sformatf("bench: %0d samples of the tile landed in camera 0, expected 256", run_stats.valid_samples));
+      end
+      check_status(32'h1, 32'h7);
+    endtask
+
+    // A core reset in the score pass of a head whose samples are all valid. The score pass
+    // starts just after the last key write, a few cycles after the last feature beat.
+    static task automatic run_score_reset();
+      tile_config_t configuration;
+      int offsets [2];
+      int tile;
+      longint start;
+      offsets = '{100, 3000};
+      stimulus::make_calibration(calibration);
+      configuration = make_configuration(1, 4, 2, 96, 64);
+      start_engine(configuration);
+      foreach (offsets[i]) begin
+        step($sformatf("core reset %0d cycles into the score pass", offsets[i]));
+        run_stats = '0;
+        tile = plan_tile(1, ANCHOR_CENTRAL);
+        push_tile(tile);
+        wait_started(tile);
+        if (run_stats.valid_samples != 256) begin
+          fail($sformatf("bench: %0d valid samples in the head, expected all 256", run_stats.valid_samples));
+        end
+        start = cycle;
+        while (beats_sent < 16 * 256) begin
+          @(posedge core_clk);
+          if (cycle - start > 100000) begin
+            fail($sformatf("score_reset: %0d feature beats sent after %0d cycles, expected 4096", beats_sent,
+                           cycle - start));
+            break;
+          end
+        end
+        wait_cycles(offsets[i]);
+        core_reset();
+        wait_cycles(20);
+        check_status(32'h1, 32'h7);
+      end
+
+      step("a tile after the resets");
+      tile = plan_tile(1, ANCHOR_CENTRAL);
+      push_tile(tile);
+      wait_done("score_reset", 200000);
+    endtask
+
+    // The cases of release 2.0.3 in one run, because sign-off's bench takes twelve runs at most
+    static task automatic run_repairs();
+      run_idle_drop();
+      stop_pause("idle_drop");
+      run_enable_clear();
+      stop_pause("enable_clear");
+      run_enable_set();
+      stop_pause("enable_set");
+      run_enable_reset();
+      stop_pause("enable_reset");
+      run_calib_strobe();
+      stop_pause("calib_strobe");
+      run_score_reset();
+    endtask
+
     static task automatic run_test();
       case (test_name)
         "workload": run_workload();
@@ -3741,6 +4142,13 @@
         "stop_readback": run_stop_readback();
         "stop_reset": run_stop_reset();
         "stop": run_stop();
+        "idle_drop": run_idle_drop();
+        "enable_clear": run_enable_clear();
+        "enable_set": run_enable_set();
+        "enable_reset": run_enable_reset();
+        "calib_strobe": run_calib_strobe();
+        "score_reset": run_score_reset();
+        "repairs": run_repairs();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
@@ -3790,6 +4198,14 @@
 
     steps::run_test();
 
+    // a second run after the first, as a slot of sign-off's twelve
+    if ($value$plusargs("then=%s", next_test)) begin
+      steps::stop_pause(test_name);
+      $display("cva_tb: test %s", next_test);
+      test_name = next_test;
+      steps::run_test();
+    end
+
     steps::wait_cycles(20);
     if (query_queue.size() != 0 || result_heads.size() != 0) begin
       fail("stimulus or expected results left at the end of the run");
--- a/design.json
+++ b/design.json
@@ -34,7 +34,7 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=stalls +seed=1", "+test=stop", "+test=level", "+test=toggle", "+test=edges", "+test=heads", "+test=malformed", "+test=calib", "+test=core_reset", "+test=cfg_reset", "+test=resets"]
+    "plusargs": ["+test=workload", "+test=stalls +seed=1", "+test=stop +then=repairs", "+test=level", "+test=toggle", "+test=edges", "+test=heads", "+test=malformed", "+test=calib", "+test=core_reset", "+test=cfg_reset", "+test=resets"]
   },
   "spec": "doc/plan.rst",
   "model": "tb/cva_model_pkg.sv",
