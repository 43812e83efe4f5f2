--- a/tb/cva_model_pkg.sv
+++ b/tb/cva_model_pkg.sv
@@ -416,6 +416,8 @@
   // Register file below the calibration window. STATUS holds only LEVEL_ERR here,
   // because the bench follows the engine's own status bits itself.
   localparam bit [31:0] LEVEL_ERR = 32'h8;
+  localparam bit [31:0] CTRL_ENABLE = 32'h1;
+  localparam bit [31:0] CTRL_STOP_ON_ERR = 32'h2;
   localparam bit [1:0] RESPONSE_OKAY = 2'd0;
   localparam bit [1:0] RESPONSE_SLVERR = 2'd2;
 
@@ -448,7 +450,7 @@
     outcome.value = old_value;
     outcome.level_error = 1'b0;
     case ({address[11:2], 2'b00})
-      12'h000: outcome.value = merged & 32'h1;
+      12'h000: outcome.value = merged & (CTRL_ENABLE | CTRL_STOP_ON_ERR);
       12'h004: outcome.value = old_value & ~(data & strobe_mask(strobe) & LEVEL_ERR);
       12'h008: outcome.value = old_value;
       12'h00c, 12'h010: outcome.value = merged & 32'h7;
@@ -474,6 +476,88 @@
     return outcome.level_error;
   endfunction
 
+  // CTRL after the cfg_clk edge that takes a dropped block. A CTRL write that takes
+  // effect on the same edge gives written, else written is old_value. The drop clears
+  // ENABLE when STOP_ON_ERR stood at 1 before the edge, and the write keeps its
+  // STOP_ON_ERR.
+  function automatic bit [31:0] ctrl_after_drop(bit [31:0] old_value, bit [31:0] written);
+    if (old_value & CTRL_STOP_ON_ERR) begin
+      return written & ~CTRL_ENABLE;
+    end
+    return written;
+  endfunction
+
+  // FRAME_ERR after a cfg_clk edge, where a dropped block wins over a W1C
+  function automatic bit frame_error_after(bit old_flag, bit dropped, bit cleared);
+    return dropped | (old_flag & ~cleared);
+  endfunction
+
+  // The cfg_clk edge on which a dropped block reaches FRAME_ERR and, with STOP_ON_ERR,
+  // ENABLE: the first cfg_clk rising edge at least two core_clk edges after the edge
+  // that takes the beat breaking the block's rules. Edges are counted in core_clk
+  // cycles, and the cfg_clk rising edges are those of parity cfg_parity.
+  function automatic longint drop_edge(longint beat_edge, bit cfg_parity);
+    longint edge_number;
+    edge_number = beat_edge + 2;
+    if (edge_number[0] != cfg_parity) begin
+      edge_number++;
+    end
+    return edge_number;
+  endfunction
+
+  // The block checker as the query stream rules give it. broke is 1 after the beat
+  // that breaks a block's rules, which starts a drop.
+  typedef struct packed {
+    bit       expect_query;
+    bit       in_block;
+    bit       block_anchor;
+    bit [5:0] beats;
+    bit       dropping;
+    bit [3:0] queries_left;
+    bit       broke;
+  } frame_state_t;
+
+  // Take one accepted beat. heads is the HEADS of the tile that an anchor block would start.
+  function automatic frame_state_t frame_next(frame_state_t state, bit user, bit last, int heads);
+    frame_state_t next;
+    int length;
+    next = state;
+    next.broke = 1'b0;
+    if (state.dropping) begin
+      next.dropping = !last;
+      return next;
+    end
+    if (!state.in_block) begin
+      next.broke = (user != !state.expect_query) || last;
+    end else begin
+      length = state.block_anchor ? 16 : 32;
+      next.broke = (user != state.block_anchor) || (last != (int'(state.beats) == length - 1));
+    end
+    if (next.broke) begin
+      next.dropping = !last;
+      next.in_block = 1'b0;
+      next.expect_query = 1'b0;
+    end else if (!state.in_block) begin
+      next.in_block = 1'b1;
+      next.block_anchor = user;
+      next.beats = 6'd1;
+      if (user) begin
+        next.queries_left = 4'(heads);
+      end
+    end else if (last) begin
+      next.in_block = 1'b0;
+      if (state.block_anchor) begin
+        next.expect_query = 1'b1;
+      end else begin
+        next.queries_left = state.queries_left - 4'd1;
+        next.expect_query = next.queries_left != 0;
+      end
+    end else begin
+      next.beats = state.beats + 6'd1;
+    end
+    return next;
+  endfunction
+
   // Check the register model against hand-worked writes
   function automatic int register_check();
     write_outcome_t outcome;
@@ -516,6 +600,85 @@
     outcome = register_write(12'h030, 32'h0, 32'h0, 4'hf);
     if (outcome.response != RESPONSE_SLVERR || outcome.level_error) errors++;
     if (register_reset_value(12'h028) != 32'h0001_0001 || register_reset_value(12'h004) != 32'h0) errors++;
+
+    // CTRL keeps bits 1:0, by byte 0 alone
+    outcome = register_write(12'h000, 32'h0, 32'hffff_ffff, 4'hf);
+    if (outcome.value != 32'h3 || outcome.response != RESPONSE_OKAY) errors++;
+    outcome = register_write(12'h000, 32'h3, 32'hffff_fffe, 4'b1110);
+    if (outcome.value != 32'h3) errors++;
+    outcome = register_write(12'h000, 32'h1, 32'h0000_0002, 4'b0001);
+    if (outcome.value != 32'h2) errors++;
+    if (register_reset_value(12'h000) != 32'h0) errors++;
+
+    // a drop and a CTRL write on one edge: the clear wins for ENABLE
+    if (ctrl_after_drop(32'h3, 32'h3) != 32'h2) errors++;
+    if (ctrl_after_drop(32'h3, 32'h1) != 32'h0) errors++;
+    if (ctrl_after_drop(32'h1, 32'h3) != 32'h3) errors++;
+    if (ctrl_after_drop(32'h1, 32'h1) != 32'h1) errors++;
+    if (ctrl_after_drop(32'h2, 32'h2) != 32'h2) errors++;
+    if (!frame_error_after(1'b1, 1'b1, 1'b1) || frame_error_after(1'b1, 1'b0, 1'b1)) errors++;
+    if (!frame_error_after(1'b0, 1'b1, 1'b0) || !frame_error_after(1'b1, 1'b0, 1'b0)) errors++;
+
+    // a beat taken at edge 10 reaches a cfg_clk edge of either parity
+    if (drop_edge(10, 1'b0) != 12 || drop_edge(10, 1'b1) != 13 || drop_edge(11, 1'b1) != 13) errors++;
+    errors += frame_check();
+    return errors;
+  endfunction
+
+  // Check the block checker on hand-worked streams: the beats of each stream and the
+  // one that must break it (-1 for none)
+  function automatic int frame_stream(bit user [], bit last [], int heads, int breaking);
+    frame_state_t state;
+    int errors;
+    state = '0;
+    errors = 0;
+    for (int beat = 0; beat < user.size(); beat++) begin
+      state = frame_next(state, user[beat], last[beat], heads);
+      if (state.broke != (beat == breaking)) errors++;
+    end
+    return errors;
+  endfunction
+
+  function automatic int frame_check();
+    bit user [];
+    bit last [];
+    int errors;
+    errors = 0;
+
+    // a good tile of two heads, then an anchor block of 10 beats ending early
+    user = new[90];
+    last = new[90];
+    for (int beat = 0; beat < 90; beat++) begin
+      user[beat] = beat < 16 || beat >= 80;
+      last[beat] = beat == 15 || beat == 47 || beat == 79 || beat == 89;
+    end
+    errors += frame_stream(user, last, 2, 89);
+
+    // a query block first, broken at its first beat and dropped through its qry_tlast,
+    // then a good anchor block
+    user = new[48];
+    last = new[48];
+    for (int beat = 0; beat < 48; beat++) begin
+      user[beat] = beat >= 32;
+      last[beat] = beat == 31 || beat == 47;
+    end
+    errors += frame_stream(user, last, 1, 0);
+
+    // beat 15 of an anchor block of 18 beats
+    user = new[18];
+    last = new[18];
+    for (int beat = 0; beat < 18; beat++) begin
+      user[beat] = 1'b1;
+      last[beat] = beat == 17;
+    end
+    errors += frame_stream(user, last, 1, 15);
+
+    // beat 5 of an anchor block with a flipped qry_tuser
+    user = new[16](user);
+    last = new[16](last);
+    user[5] = 1'b0;
+    last[15] = 1'b1;
+    errors += frame_stream(user, last, 1, 5);
     return errors;
   endfunction
 
--- a/tb/cva_tb.sv
+++ b/tb/cva_tb.sv
@@ -172,6 +172,10 @@
     for (int i = 0; i < 16; i++) begin
       shadow_register[i] = register_reset_value(12'(4 * i));
     end
+    while (drop_edges.size() > 0 && drop_edges[0] <= cycle) begin
+      void'(drop_edges.pop_front());
+    end
+    stop_edge = -1;
   endfunction
 
   // apply a calibration write that completed with OKAY
@@ -214,6 +218,7 @@
   int tile_heads [MAX_TILES];
   int tile_abort_head [MAX_TILES];
   bit tile_started [MAX_TILES];
+  bit tile_start_reported [MAX_TILES];
   longint tile_start_edge [MAX_TILES];
   tile_config_t tile_config [MAX_TILES];
   head_stats_t run_stats;
@@ -258,6 +263,7 @@
              int'(configuration.cameras_m1) + 1, configuration.scale);
     if (check_enable_at_start && shadow_register[ADDR_CTRL / 4][0] == 1'b0 && !(write_busy && write_op_address == ADDR_CTRL)) begin
       fail($sformatf("tile %0d started while ENABLE = 0", tile));
+      tile_start_reported[tile] = 1'b1;
     end
     if (write_busy && write_op_address != ADDR_CTRL && write_op_address < ADDR_CALIB && !write_op_refused) begin
       fail($sformatf("bench race: tile %0d started during a write to 0x%03h", tile, write_op_address));
@@ -295,25 +301,61 @@
   // ----------------------------------------------------------------------------------------------
   // query stream source
 
+  // A beat's delay holds it back for that many cycles once the beat before it is taken
   typedef struct packed {
     bit [255:0] data;
     bit         user;
     bit         last;
     bit         start;
     bit [7:0]   tile;
+    bit [3:0]   delay;
   } query_beat_t;
 
   query_beat_t query_queue [$];
   bit query_taken = 1'b0;
   int query_gap_percent = 0;
+  int query_wait = 0;
   longint query_beats_accepted = 0;
   longint query_edge = 0;
 
+  // dropped blocks, by the edge that takes the breaking beat and the edge that reaches the registers
+  frame_state_t frame_state = '0;
+  bit cfg_parity = 1'b1;
+  longint drop_edges [$];
+  longint drop_beat_edge = -1;
+  longint drop_register_edge = -1;
+  int drops_taken = 0;
+  int drops_met = 0;
+
+  // the stop of STOP_ON_ERR: no anchor block is taken after the edge that clears ENABLE
+  longint stop_edge = -1;
+  int stops_taken = 0;
+
+  function automatic void frame_take(query_beat_t beat);
+    int heads;
+    heads = int'(shadow_register[ADDR_HEADS / 4][2:0]) + 1;
+    frame_state = frame_next(frame_state, beat.user, beat.last, heads);
+    if (frame_state.broke) begin
+      drop_beat_edge = cycle;
+      drop_register_edge = drop_edge(cycle, cfg_parity);
+      drop_edges.push_back(drop_register_edge);
+      drops_taken++;
+      $display("cycle %0d: block dropped at the beat of edge %0d, which reaches the registers at edge %0d", cycle,
+               drop_beat_edge, drop_register_edge);
+    end
+  endfunction
+
   function automatic void query_source();
     query_beat_t beat;
     if (!core_rst_n) begin
+      // a beat taken on the edge before the reset asserted still counts
+      if (query_taken) begin
+        frame_take(query_queue[0]);
+      end
+      frame_state = '0;
       query_queue.delete();
       query_taken = 1'b0;
+      query_wait = 0;
       qry_tvalid = 1'b0;
       return;
     end
@@ -321,12 +363,18 @@
       beat = query_queue.pop_front();
       query_beats_accepted++;
       note_progress();
+      frame_take(beat);
       if (beat.start) begin
         tile_start(int'(beat.tile));
       end
       qry_tvalid = 1'b0;
+      if (query_queue.size() > 0) begin
+        query_wait = int'(query_queue[0].delay);
+      end
     end
-    if (!qry_tvalid && query_queue.size() > 0 && !chance(query_gap_percent)) begin
+    if (!qry_tvalid && query_queue.size() > 0 && query_wait > 0) begin
+      query_wait--;
+    end else if (!qry_tvalid && query_queue.size() > 0 && !chance(query_gap_percent)) begin
       beat = query_queue[0];
       qry_tvalid = 1'b1;
       qry_tdata = beat.data;
@@ -579,9 +627,13 @@
     bit [3:0]  strobe;
   } write_op_t;
 
-  // Judge a register write by the model, and let the shadow follow the model
+  // Judge a register write by the model, and let the shadow follow the model. Dropped
+  // blocks of earlier edges go first, and one on the write's own edge meets it.
   function automatic void model_write(write_op_t op, bit [1:0] response);
     write_outcome_t outcome;
+    bit [31:0] ctrl_before;
+    apply_drops(bvalid_rise_edge - 1);
+    ctrl_before = shadow_register[ADDR_CTRL / 4];
     outcome = register_write(op.address, shadow_value(op.address), op.data, op.strobe);
     if (response != outcome.response) begin
       fail($sformatf("write 0x%03h = %08h, strobe %04b: response %0s, the model gives %0s", op.address, op.data,
@@ -593,6 +645,49 @@
     if (outcome.level_error) begin
       shadow_register[ADDR_STATUS / 4] |= LEVEL_ERR;
     end
+    if (drop_edges.size() > 0 && drop_edges[0] == bvalid_rise_edge) begin
+      void'(drop_edges.pop_front());
+      drops_met++;
+      take_drop(bvalid_rise_edge, ctrl_before);
+    end
+    if (!ctrl_before[0] && shadow_register[ADDR_CTRL / 4][0]) begin
+      check_stopped_starts(bvalid_rise_edge);
+      stop_edge = -1;
+    end
+  endfunction
+
+  // Fail every tile that started after the stop and up to the given edge
+  function automatic void check_stopped_starts(longint until_edge);
+    if (stop_edge < 0) begin
+      return;
+    end
+    for (int tile = 0; tile < tiles_planned; tile++) begin
+      if (tile_started[tile] && !tile_start_reported[tile] && tile_start_edge[tile] > stop_edge &&
+          tile_start_edge[tile] <= until_edge) begin
+        fail($sformatf("tile %0d started at edge %0d, after a dropped block cleared ENABLE at edge %0d", tile,
+                       tile_start_edge[tile], stop_edge));
+        tile_start_reported[tile] = 1'b1;
+      end
+    end
+  endfunction
+
+  // A dropped block reaches CTRL on its edge, after any write of that edge
+  function automatic void take_drop(longint edge_number, bit [31:0] ctrl_before);
+    bit [31:0] written;
+    written = shadow_register[ADDR_CTRL / 4];
+    shadow_register[ADDR_CTRL / 4] = ctrl_after_drop(ctrl_before, written);
+    if ((ctrl_before & CTRL_STOP_ON_ERR) != 0 && (written & CTRL_ENABLE) != 0) begin
+      stop_edge = edge_number;
+      stops_taken++;
+      $display("cycle %0d: the dropped block clears ENABLE at edge %0d", cycle, edge_number);
+      check_stopped_starts(cycle);
+    end
+  endfunction
+
+  function automatic void apply_drops(longint until_edge);
+    while (drop_edges.size() > 0 && drop_edges[0] <= until_edge) begin
+      take_drop(drop_edges.pop_front(), shadow_register[ADDR_CTRL / 4]);
+    end
   endfunction
 
   function automatic string response_name(bit [1:0] response);
@@ -739,6 +834,9 @@
       writes_done++;
       write_busy = 1'b0;
     end
+
+    // drops up to the last cfg_clk edge, but none at or after a write response not yet judged
+    apply_drops((write_busy && axil_bvalid) ? bvalid_rise_edge - 1 : cycle - 1);
     if (ar_taken) begin
       ar_done = 1'b1;
       axil_arvalid = 1'b0;
@@ -872,6 +970,9 @@
   endfunction
 
   always @(negedge core_clk) begin
+    if (cfg_clk) begin
+      cfg_parity = cycle[0];
+    end
     core_release_check();
     query_source();
     bridge();
@@ -1102,18 +1203,19 @@
       return data;
     endfunction
 
-    static function automatic void push_beat(bit [255:0] data, bit user, bit last, bit start, int tile);
+    static function automatic void push_beat(bit [255:0] data, bit user, bit last, bit start, int tile, int delay = 0);
       query_beat_t beat;
       beat.data = data;
       beat.user = user;
       beat.last = last;
       beat.start = start;
       beat.tile = 8'(tile);
+      beat.delay = 4'(delay);
       query_queue.push_back(beat);
     endfunction
 
     // An anchor block; a good one carries the tile start
-    static function automatic void push_anchor_block(int tile, block_shape_t shape = BLOCK_GOOD);
+    static function automatic void push_anchor_block(int tile, block_shape_t shape = BLOCK_GOOD, int delay = 0);
       int length;
       length = (shape == BLOCK_EARLY_LAST) ? 10 : (shape == BLOCK_LATE_LAST) ? 18 : 16;
       for (int beat = 0; beat < length; beat++) begin
@@ -1121,7 +1223,8 @@
         bit user;
         last = (beat == length - 1) && shape != BLOCK_MISSING_LAST;
         user = !(shape == BLOCK_USER_FLIP && beat == 5);
-        push_beat(anchor_beat(tile, beat % 16), user, last, beat == 0 && shape == BLOCK_GOOD, tile);
+        push_beat(anchor_beat(tile, beat % 16), user, last, beat == 0 && shape == BLOCK_GOOD, tile,
+                  beat == 0 ? delay : 0);
       end
     endfunction
 
@@ -1138,8 +1241,8 @@
     endfunction
 
     // a whole tile: anchor block and one query block a head
-    static function automatic void push_tile(int tile);
-      push_anchor_block(tile);
+    static function automatic void push_tile(int tile, int delay = 0);
+      push_anchor_block(tile, BLOCK_GOOD, delay);
       for (int head = 0; head < tile_heads[tile]; head++) begin
         push_query_block(tile, head);
       end
@@ -1157,6 +1260,7 @@
       tile_heads[tile] = heads;
       tile_abort_head[tile] = -1;
       tile_started[tile] = 1'b0;
+      tile_start_reported[tile] = 1'b0;
       stimulus::make_anchors(tile_anchors[tile], anchors);
       for (int head = 0; head < 8; head++) begin
         stimulus::make_queries(tile_queries[tile][head], queries);
@@ -2909,6 +3013,706 @@
       run_level_reset();
     endtask
 
+    // ----------------------------------------------------------------------------------------------
+    // stop on a dropped block, release 2.0.1
+
+    // CTRL as read and as the register copy holds it, both against what the run expects
+    static task automatic check_ctrl(bit [31:0] expected, string what);
+      if (shadow_register[ADDR_CTRL / 4] != expected) begin
+        fail($sformatf("bench: %s: the register copy holds CTRL = %08h, the run expects %08h", what,
+                       shadow_register[ADDR_CTRL / 4], expected));
+      end
+      check_register(ADDR_CTRL, expected);
+    endtask
+
+    static task automatic wait_beats(longint count, string what, longint limit = 20000);
+      longint start;
+      start = cycle;
+      while (query_beats_accepted < count) begin
+        @(posedge core_clk);
+        if (cycle - start > limit) begin
+          fail($sformatf("%s: %0d query beats taken after %0d cycles, expected %0d", what, query_beats_accepted,
+                         limit, count));
+          return;
+        end
+      end
+    endtask
+
+    static task automatic wait_drop(int count, string what, longint limit = 20000);
+      longint start;
+      start = cycle;
+      while (drops_taken < count) begin
+        @(posedge core_clk);
+        if (cycle - start > limit) begin
+          fail($sformatf("%s: no dropped block after %0d cycles", what, limit));
+          return;
+        end
+      end
+    endtask
+
+    // A tile offered after a stop must wait for ENABLE
+    static task automatic expect_held(int tile, string what, int cycles = 300);
+      wait_cycles(cycles);
+      if (tile_started[tile]) begin
+        fail($sformatf("%s: tile %0d started while ENABLE was cleared by a dropped block", what, tile));
+      end
+    endtask
+
+    static function automatic string drop_name(int kind);
+      case (kind)
+        0: return "a query block where an anchor block is expected";
+        1: return "an anchor block of 10 beats";
+        2: return "an anchor block of 18 beats";
+        3: return "an anchor block with qry_tuser = 0 in beat 5";
+        4: return "a query block without qry_tlast";
+        5: return "a query block of 20 beats";
+        6: return "a query block of 34 beats";
+        default: return "an anchor block in place of a query block";
+      endcase
+    endfunction
+
+    // Push a dropped block of one kind. Kinds 4 to 7 start a tile and abort it.
+    static function automatic void push_drop(int kind);
+      int tile;
+      int eaten;
+      tile = plan_tile(1);
+      case (kind)
+        0: push_query_block(tile, 0);
+        1: push_anchor_block(tile, BLOCK_EARLY_LAST);
+        2: push_anchor_block(tile, BLOCK_LATE_LAST);
+        3: push_anchor_block(tile, BLOCK_USER_FLIP);
+        4: begin
+          tile_abort_head[tile] = 0;
+          eaten = plan_tile(1);
+          push_anchor_block(tile);
+          push_query_block(tile, 0, BLOCK_MISSING_LAST);
+          push_anchor_block(eaten, BLOCK_NOT_STARTING);
+        end
+        5: begin
+          tile_abort_head[tile] = 0;
+          push_anchor_block(tile);
+          push_query_block(tile, 0, BLOCK_EARLY_LAST);
+        end
+        6: begin
+          tile_abort_head[tile] = 0;
+          push_anchor_block(tile);
+          push_query_block(tile, 0, BLOCK_LATE_LAST);
+        end
+        default: begin
+          tile_abort_head[tile] = 0;
+          eaten = plan_tile(1);
+          push_anchor_block(tile);
+          push_anchor_block(eaten, BLOCK_NOT_STARTING);
+        end
+      endcase
+    endfunction
+
+    // A block of one query beat with qry_tlast where an anchor block is expected
+    static function automatic void push_short_drop();
+      push_beat({8{$urandom}}, 1'b0, 1'b1, 1'b0, 0);
+    endfunction
+
+    static task automatic stop_setup(int width, int height);
+      tile_config_t configuration;
+      stimulus::make_calibration(calibration);
+      configuration = make_configuration(1, 4, 3, width, height);
+      start_engine(configuration);
+      write_register(ADDR_CTRL, CTRL_STOP_ON_ERR | CTRL_ENABLE);
+      check_ctrl(32'h3, "STOP_ON_ERR and ENABLE written");
+    endtask
+
+    static task automatic run_stop_drop();
+      int tile;
+      int next;
+      int drops;
+      longint beats;
+      stop_setup(64, 48);
+
+      // the tile in flight finishes, the next one waits
+      step("a dropped block behind a tile in flight");
+      tile = plan_tile(1, ANCHOR_CENTRAL);
+      push_tile(tile);
+      wait_started(tile);
+      drops = drops_taken;
+      push_drop(0);
+      next = plan_tile(1);
+      push_tile(next, 8);
+      wait_drop(drops + 1, "behind a tile in flight");
+      expect_held(next, "behind a tile in flight");
+      check_ctrl(CTRL_STOP_ON_ERR, "after the drop");
+      check_status(32'h2, 32'h3);
+      wait_results("tile in flight across the stop");
+      expect_held(next, "after the tile in flight", 20);
+      write_register(ADDR_CTRL, 32'h3);
+      wait_started(next);
+      clear_status();
+
+      wait_done("tile after the stop", 200000);
+
+      // Every kind of drop stops the engine, with FRAME_ERR clear before it or already set.
+      // Each held tile is reset away once it starts.
+      for (int kind = 1; kind < 8; kind++) begin
+        step($sformatf("stop on %0s, FRAME_ERR %0s before", drop_name(kind), (kind % 2 == 1) ? "clear" : "set"));
+        drops = drops_taken;
+        push_drop(kind);
+        next = plan_tile(1);
+        push_tile(next, 8);
+        wait_drop(drops + 1, drop_name(kind));
+        expect_held(next, drop_name(kind));
+        check_ctrl(CTRL_STOP_ON_ERR, drop_name(kind));
+        check_status(32'h2, 32'h2);
+        write_register(ADDR_CTRL, 32'h3);
+        wait_started(next);
+        core_reset();
+        if (kind % 2 == 0) begin
+          clear_status();
+        end
+      end
+
+      // A query block held off by ENABLE = 0 is taken and dropped once ENABLE is written, and
+      // the drop clears ENABLE again
+      step("a query block held off while only STOP_ON_ERR is 1");
+      clear_status();
+      write_register(ADDR_CTRL, CTRL_STOP_ON_ERR);
+      beats = query_beats_accepted;
+      drops = drops_taken;
+      push_drop(0);
+      next = plan_tile(1);
+      push_tile(next);
+      wait_cycles(300);
+      if (query_beats_accepted != beats) begin
+        fail("a block was taken while ENABLE = 0 and an anchor block was expected");
+      end
+      check_status(32'h0, 32'h2);
+      check_ctrl(CTRL_STOP_ON_ERR, "STOP_ON_ERR alone");
+      write_register(ADDR_CTRL, 32'h3);
+      wait_drop(drops + 1, "held query block");
+      expect_held(next, "held query block");
+      check_ctrl(CTRL_STOP_ON_ERR, "held query block taken and dropped");
+      check_status(32'h2, 32'h2);
+      write_register(ADDR_CTRL, 32'h3);
+      wait_done("stop_drop", 200000);
+      clear_status();
+      $display("cycle %0d: %0d dropped blocks, %0d stops", cycle, drops_taken, stops_taken);
+      if (stops_taken != drops_taken) begin
+        fail($sformatf("stop_drop: %0d stops for %0d dropped blocks", stops_taken, drops_taken));
+      end
+    endtask
+
+    // With STOP_ON_ERR = 0 the tile after an early qry_tlast is taken as in release 2.0,
+    // by the second edge after the dropped beat or the edge where it is offered
+    static task automatic run_stop_off();
+      int next;
+      int drops;
+      longint offered;
+      longint latest;
+      stop_setup(48, 40);
+      write_register(ADDR_CTRL, CTRL_ENABLE);
+      check_ctrl(CTRL_ENABLE, "STOP_ON_ERR cleared");
+
+      for (int kind = 0; kind < 8; kind++) begin
+        step($sformatf("no stop on %0s", drop_name(kind)));
+        drops = drops_taken;
+        push_drop(kind);
+        next = plan_tile(1);
+        push_tile(next, kind % 4);
+        wait_drop(drops + 1, drop_name(kind));
+        wait_started(next, 2000);
+        if (kind == 1 || kind == 5) begin
+          offered = drop_beat_edge + 1 + kind % 4;
+          latest = (offered > drop_beat_edge + 2) ? offered : drop_beat_edge + 2;
+          $display("cycle %0d: dropped beat at edge %0d, next anchor block offered at %0d and taken at %0d", cycle,
+                   drop_beat_edge, offered, tile_start_edge[next]);
+          if (tile_start_edge[next] > latest) begin
+            fail($sformatf("with STOP_ON_ERR = 0 the anchor block after an early qry_tlast at edge %0d was taken at edge %0d, expected by %0d",
+                           drop_beat_edge, tile_start_edge[next], latest));
+          end
+        end
+        check_ctrl(CTRL_ENABLE, drop_name(kind));
+        check_status(32'h2, 32'h2);
+        core_reset();
+        if (kind % 2 == 1) begin
+          clear_status();
+        end
+      end
+
+      // ENABLE written back with STOP_ON_ERR at 0 after a stop: the next drop does not stop
+      step("STOP_ON_ERR cleared after a stop");
+      write_register(ADDR_CTRL, 32'h3);
+      drops = drops_taken;
+      push_short_drop();
+      wait_drop(drops + 1, "stop");
+      wait_cycles(20);
+      check_ctrl(CTRL_STOP_ON_ERR, "stop");
+      write_register(ADDR_CTRL, CTRL_ENABLE);
+      push_short_drop();
+      next = plan_tile(1);
+      push_tile(next);
+      wait_drop(drops + 2, "no stop");
+      wait_started(next, 2000);
+      check_ctrl(CTRL_ENABLE, "no stop after STOP_ON_ERR cleared");
+      wait_done("stop_off", 200000);
+      clear_status();
+      if (stops_taken != 1) begin
+        fail($sformatf("stop_off: %0d stops, expected 1", stops_taken));
+      end
+    endtask
+
+    // The next anchor block straight after an early qry_tlast is taken if its first beat
+    // comes by the edge that clears ENABLE, and never after it. The early last beat is
+    // held back by 10 or 11 cycles, longer than a beat takes to write, so that it is
+    // taken on an edge of either parity.
+    static task automatic run_stop_early_last();
+      int tile;
+      int next;
+      int drops;
+      int taken_before;
+      int taken_with;
+      int held;
+      longint clear_edge;
+      longint start_edge;
+      stop_setup(40, 30);
+      taken_before = 0;
+      taken_with = 0;
+      held = 0;
+      for (int shape = 0; shape < 2; shape++) begin
+        for (int phase = 0; phase < 2; phase++) begin
+          for (int delay = 0; delay < 3; delay++) begin
+            drops = drops_taken;
+            tile = plan_tile(1);
+            if (shape == 0) begin
+              for (int beat = 0; beat < 10; beat++) begin
+                push_beat(anchor_beat(tile, beat), 1'b1, beat == 9, 1'b0, tile, beat == 9 ? 10 + phase : 0);
+              end
+            end else begin
+              tile_abort_head[tile] = 0;
+              push_anchor_block(tile);
+              for (int beat = 0; beat < 20; beat++) begin
+                push_beat(query_beat(tile, 0, beat), 1'b0, beat == 19, 1'b0, tile, beat == 19 ? 10 + phase : 0);
+              end
+            end
+            next = plan_tile(1);
+            push_tile(next, delay);
+            wait_drop(drops + 1, "early qry_tlast");
+            clear_edge = drop_register_edge;
+            while (cycle < clear_edge + 40) begin
+              @(posedge core_clk);
+            end
+            start_edge = tile_started[next] ? tile_start_edge[next] : -1;
+            $display("cycle %0d: %0s, delay %0d: dropped beat at edge %0d, ENABLE cleared at edge %0d, next anchor block %0s",
+                     cycle, shape == 0 ? "anchor block of 10 beats" : "query block of 20 beats", delay, drop_beat_edge,
+                     clear_edge, start_edge < 0 ? "held" : $sformatf("taken at edge %0d", start_edge));
+            if (start_edge > clear_edge) begin
+              fail($sformatf("anchor block taken at edge %0d, after the edge %0d that cleared ENABLE", start_edge,
+                             clear_edge));
+            end else if (start_edge == clear_edge) begin
+              taken_with++;
+            end else if (start_edge >= 0) begin
+              taken_before++;
+            end else begin
+              held++;
+            end
+            check_ctrl(CTRL_STOP_ON_ERR, "after the early qry_tlast");
+            check_status(32'h2, 32'h2);
+            clear_status();
+
+            // A block taken before the edge runs in full. A held one starts once ENABLE is
+            // written, and is then reset away.
+            write_register(ADDR_CTRL, 32'h3);
+            if (start_edge < 0) begin
+              wait_started(next, 2000);
+              core_reset();
+            end else begin
+              wait_done("tile taken before the clearing edge", 200000);
+            end
+          end
+        end
+      end
+      $display("cycle %0d: next anchor block taken %0d times before the clearing edge, %0d times on it, held %0d times",
+               cycle, taken_before, taken_with, held);
+      if (taken_before == 0 || taken_with == 0 || held == 0) begin
+        fail("stop_early_last: the delays did not place the next anchor block before, on and after the clearing edge");
+      end
+    endtask
+
+    // A CTRL write whose response rises on the edge where a drop clears ENABLE: the clear
+    // wins for ENABLE and STOP_ON_ERR takes the written value
+    static task automatic run_stop_write();
+      bit [31:0] olds [3];
+      bit [31:0] values [3];
+      bit [31:0] expected;
+      int earlier;
+      int same;
+      int later;
+      int drops;
+      longint write_edge;
+      longint clear_edge;
+      stop_setup(32, 24);
+      olds = '{32'h3, 32'h3, 32'h1};
+      values = '{32'h1, 32'h3, 32'h3};
+      for (int pair = 0; pair < 3; pair++) begin
+        step($sformatf("CTRL %08h written to %08h at each offset from a dropped block", olds[pair], values[pair]));
+        earlier = 0;
+        same = 0;
+        later = 0;
+        for (int offset = -6; offset < 6; offset++) begin
+          write_register(ADDR_CTRL, olds[pair]);
+          drops = drops_taken;
+          wait_cfg_edge();
+          fork
+            begin
+              wait_cycles(offset > 0 ? offset : 0);
+              post_write(ADDR_CTRL, values[pair]);
+              wait_writes();
+            end
+            begin
+              wait_cycles(offset < 0 ? -offset : 0);
+              push_short_drop();
+              wait_drop(drops + 1, "dropped block beside a CTRL write");
+            end
+          join
+          wait_cycles(20);
+          write_edge = bvalid_rise_edge;
+          clear_edge = drop_register_edge;
+          if (write_edge < clear_edge) begin
+            expected = ctrl_after_drop(values[pair], values[pair]);
+            earlier++;
+          end else if (write_edge == clear_edge) begin
+            expected = ctrl_after_drop(olds[pair], values[pair]);
+            same++;
+          end else begin
+            expected = values[pair];
+            later++;
+          end
+          $display("cycle %0d: offset %0d: write at edge %0d, drop at edge %0d, CTRL %08h expected", cycle, offset,
+                   write_edge, clear_edge, expected);
+          check_ctrl(expected, $sformatf("write at edge %0d, drop at edge %0d", write_edge, clear_edge));
+          check_status(32'h2, 32'h2);
+          clear_status();
+        end
+        $display("cycle %0d: write %0d times before the drop's edge, %0d times on it, %0d times after", cycle, earlier,
+                 same, later);
+        if (earlier == 0 || same == 0 || later == 0) begin
+          fail("stop_write: the offsets did not place the write before, on and after the drop's edge");
+        end
+      end
+
+      // The engine stays stopped after a write of ENABLE that lost to the drop
+      step("a tile after ENABLE lost to a drop");
+      write_register(ADDR_CTRL, 32'h3);
+      begin
+        int next;
+        next = plan_tile(1);
+        push_short_drop();
+        push_tile(next, 8);
+        wait_drop(drops_taken + 1, "drop before a tile");
+        expect_held(next, "after the drop");
+        write_register(ADDR_CTRL, 32'h1);
+        wait_done("stop_write", 200000);
+      end
+      clear_status();
+    endtask
+
+    // A W1C of FRAME_ERR on the edge of a drop: the drop sets it, and still clears ENABLE
+    static task automatic run_stop_clear();
+      bit flag;
+      bit [31:0] ctrl;
+      int drops;
+      int earlier;
+      int same;
+      int later;
+      longint write_edge;
+      longint clear_edge;
+      stop_setup(32, 24);
+      for (int stop = 1; stop >= 0; stop--) begin
+        ctrl = stop ? 32'h3 : 32'h1;
+        step($sformatf("a W1C of FRAME_ERR at each offset from a dropped block, STOP_ON_ERR = %0d", stop));
+        earlier = 0;
+        same = 0;
+        later = 0;
+        for (int offset = -6; offset < 6; offset++) begin
+          write_register(ADDR_CTRL, ctrl);
+          drops = drops_taken;
+          wait_cfg_edge();
+          fork
+            begin
+              wait_cycles(offset > 0 ? offset : 0);
+              post_write(ADDR_STATUS, 32'h2);
+              wait_writes();
+            end
+            begin
+              wait_cycles(offset < 0 ? -offset : 0);
+              push_short_drop();
+              wait_drop(drops + 1, "dropped block beside a W1C");
+            end
+          join
+          wait_cycles(20);
+          write_edge = bvalid_rise_edge;
+          clear_edge = drop_register_edge;
+          if (write_edge < clear_edge) begin
+            flag = frame_error_after(frame_error_after(1'b1, 1'b0, 1'b1), 1'b1, 1'b0);
+            earlier++;
+          end else if (write_edge == clear_edge) begin
+            flag = frame_error_after(1'b1, 1'b1, 1'b1);
+            same++;
+          end else begin
+            flag = frame_error_after(frame_error_after(1'b1, 1'b1, 1'b0), 1'b0, 1'b1);
+            later++;
+          end
+          $display("cycle %0d: offset %0d: W1C at edge %0d, drop at edge %0d, FRAME_ERR %0b expected", cycle, offset,
+                   write_edge, clear_edge, flag);
+          check_status({30'd0, flag, 1'b0}, 32'h2);
+          check_ctrl(ctrl_after_drop(ctrl, ctrl), $sformatf("W1C at edge %0d, drop at edge %0d", write_edge, clear_edge));
+          clear_status();
+        end
+        $display("cycle %0d: W1C %0d times before the drop's edge, %0d times on it, %0d times after", cycle, earlier, same,
+                 later);
+        if (earlier == 0 || same == 0 || later == 0) begin
+          fail("stop_clear: the offsets did not place the W1C before, on and after the drop's edge");
+        end
+      end
+    endtask
+
+    static task automatic run_stop_readback();
+      bit [31:0] values [10];
+      bit [3:0] strobes [10];
+      logic [31:0] data;
+      int tile;
+      int drops;
+      longint beats;
+      stimulus::make_calibration(calibration);
+      write_calibration(calibration);
+      write_configuration(make_configuration(1, 4, 3, 32, 24));
+
+      step("CTRL keeps bits 1:0, and bits 31:2 read 0");
+      check_ctrl(32'h0, "after reset");
+      values = '{32'h2, 32'h3, 32'h1, 32'hffff_ffff, 32'hffff_fffc, 32'hffff_fffe, 32'h5555_5555, 32'haaaa_aaaa,
+                 32'hffff_ffff, 32'h0000_0002};
+      strobes = '{4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'hf, 4'b1110, 4'b0001};
+      for (int i = 0; i < 10; i++) begin
+        write_register(ADDR_CTRL, values[i], OKAY, strobes[i]);
+        read_register(ADDR_CTRL, data);
+        if (data !== shadow_register[ADDR_CTRL / 4]) begin
+          fail($sformatf("CTRL written %08h under strobes %04b reads %08h, expected %08h", values[i], strobes[i], data,
+                         shadow_register[ADDR_CTRL / 4]));
+        end
+      end
+      write_register(ADDR_CTRL, 32'h3, OKAY, 4'b0000);
+      check_ctrl(32'h2, "write with no strobe");
+      write_register(ADDR_CTRL, 32'h0);
+      check_ctrl(32'h0, "cleared");
+
+      // A read in the cycle of a CTRL write returns the old value
+      step("a CTRL read beside a write of STOP_ON_ERR");
+      for (int trial = 0; trial < 4; trial++) begin
+        bit [31:0] old_value;
+        bit [31:0] new_value;
+        old_value = shadow_register[ADDR_CTRL / 4];
+        new_value = old_value ^ CTRL_STOP_ON_ERR;
+        post_write(ADDR_CTRL, new_value);
+        read_register(ADDR_CTRL, data);
+        wait_writes();
+        if (ar_edge <= w_edge && ar_edge <= aw_edge) begin
+          if (data !== old_value) fail($sformatf("CTRL read with the write: %08h, expected the old value %08h", data, old_value));
+        end else if (ar_edge > b_edge) begin
+          if (data !== new_value) fail($sformatf("CTRL read after the write: %08h, expected %08h", data, new_value));
+        end
+        wait_cycles(trial);
+      end
+      check_ctrl(32'h0, "after the read and write trials");
+
+      // STOP_ON_ERR alone enables nothing and drops nothing
+      step("STOP_ON_ERR alone");
+      write_register(ADDR_CTRL, CTRL_STOP_ON_ERR);
+      beats = query_beats_accepted;
+      tile = plan_tile(1);
+      push_tile(tile);
+      wait_cycles(300);
+      if (query_beats_accepted != beats || tile_started[tile]) begin
+        fail("an anchor block was taken with CTRL = 2");
+      end
+      check_status(32'h1, 32'h3);
+
+      step("ENABLE written beside STOP_ON_ERR");
+      write_register(ADDR_CTRL, 32'h3);
+      wait_started(tile);
+      drops = drops_taken;
+      push_short_drop();
+      wait_drop(drops + 1, "drop after the tile");
+      wait_cycles(20);
+      check_ctrl(CTRL_STOP_ON_ERR, "after the drop");
+      write_register(ADDR_CTRL, CTRL_ENABLE, OKAY, 4'b0001);
+      check_ctrl(CTRL_ENABLE, "ENABLE alone by byte 0");
+      wait_done("stop_readback", 200000);
+      clear_status();
+    endtask
+
+    static task automatic run_stop_reset();
+      tile_config_t configuration;
+      int tile;
+      int drops;
+      bit given;
+      stop_setup(32, 24);
+      configuration = make_configuration(1, 4, 3, 32, 24);
+
+      // core_rst_n leaves STOP_ON_ERR, and the first access after it reads it
+      step("STOP_ON_ERR through a core reset");
+      core_reset();
+      check_ctrl(32'h3, "first access after the core reset");
+      drops = drops_taken;
+      push_short_drop();
+      tile = plan_tile(1, ANCHOR_NONE);
+      push_tile(tile, 8);
+      wait_drop(drops + 1, "drop after the core reset");
+      expect_held(tile, "drop after the core reset");
+      check_ctrl(CTRL_STOP_ON_ERR, "drop after the core reset");
+
+      // a core reset in a stop: the tile offered at its release still waits for ENABLE
+      step("a core reset while stopped, and a tile in the first cycle after it");
+      core_reset();
+      tile = plan_tile(1, ANCHOR_NONE);
+      push_tile(tile);
+      expect_held(tile, "tile after a core reset in a stop");
+      check_ctrl(CTRL_STOP_ON_ERR, "core reset in a stop");
+      write_register(ADDR_CTRL, 32'h3);
+      wait_done("tile after the core reset", 200000);
+      clear_status();
+
+      // core reset at each phase after a drop: the drop still reaches FRAME_ERR and ENABLE
+      step("core reset at each phase after a dropped block");
+      for (int phase = 0; phase < 8; phase++) begin
+        drops = drops_taken;
+        push_short_drop();
+        wait_query_edge(1'b0);
+        repeat (phase) @(posedge core_clk);
+        core_reset(4, 1'b1);
+        wait_cycles(10);
+        check_status(32'h2, 32'h2);
+        check_ctrl(CTRL_STOP_ON_ERR, $sformatf("core reset %0d cycles after the dropped beat", phase));
+        clear_status();
+        write_register(ADDR_CTRL, 32'h3);
+      end
+
+      // cfg_rst_n clears STOP_ON_ERR: a drop after it leaves ENABLE alone
+      step("STOP_ON_ERR through a cfg reset");
+      cfg_reset();
+      check_ctrl(32'h0, "first access after the cfg reset");
+      check_defaults();
+      write_configuration(configuration);
+      write_register(ADDR_CTRL, CTRL_ENABLE);
+      drops = drops_taken;
+      push_short_drop();
+      tile = plan_tile(1, ANCHOR_NONE);
+      push_tile(tile, 8);
+      wait_drop(drops + 1, "drop after the cfg reset");
+      wait_started(tile, 2000);
+      check_ctrl(CTRL_ENABLE, "drop after the cfg reset");
+      wait_done("tile after the cfg reset", 200000);
+      clear_status();
+
+      // cfg reset at each phase after a drop: everything returns to its reset value
+      step("cfg reset at each phase after a dropped block");
+      for (int phase = 0; phase < 8; phase++) begin
+        write_register(ADDR_CTRL, 32'h3);
+        push_short_drop();
+        wait_query_edge(1'b0);
+        repeat (phase) @(posedge core_clk);
+        cfg_reset(4, 1'b1);
+        check_ctrl(32'h0, $sformatf("cfg reset %0d cycles after the dropped beat", phase));
+        check_status(32'h0, 32'h2);
+      end
+
+      // cfg reset at each phase of a write of STOP_ON_ERR: the reset clears it either way
+      step("cfg reset at each phase of a CTRL write");
+      for (int phase = 0; phase < 8; phase++) begin
+        wait_cfg_edge();
+        hold_bready = (phase % 2 == 1);
+        post_write(ADDR_CTRL, 32'h2);
+        repeat (phase) begin
+          @(posedge core_clk);
+          #(period_ns / 8.0);
+        end
+        given = bvalid_seen || axil_bvalid;
+        cfg_reset(4, 1'b1);
+        hold_bready = 1'b0;
+        $display("cycle %0d: phase %0d: response %0s", cycle, phase, given ? "given" : "not given");
+        check_ctrl(32'h0, $sformatf("cfg reset in phase %0d of a CTRL write", phase));
+      end
+
+      // A drop during a cfg reset is not recorded, and the engine does not stop after it
+      step("a dropped query block during a cfg reset");
+      write_configuration(configuration);
+      write_register(ADDR_CTRL, 32'h3);
+      tile = plan_tile(1);
+      tile_abort_head[tile] = 0;
+      push_anchor_block(tile);
+      wait_started(tile);
+      drops = drops_taken;
+      fork
+        cfg_reset(400);
+        begin
+          longint asserted;
+          wait_cycles(8);
+          asserted = cycle;
+          push_query_block(tile, 0, BLOCK_EARLY_LAST);
+          wait_drop(drops + 1, "drop during the cfg reset");
+          $display("cycle %0d: dropped beat at edge %0d, %0d cycles into the cfg reset", cycle, drop_beat_edge,
+                   drop_beat_edge - asserted);
+          if (cfg_rst_n !== 1'b0 || drop_beat_edge - asserted > 700) begin
+            fail("bench: the dropped beat did not fall within the cfg reset");
+          end
+        end
+      join
+      check_status(32'h0, 32'h2);
+      check_ctrl(32'h0, "drop during the cfg reset");
+      write_configuration(configuration);
+      write_register(ADDR_CTRL, CTRL_ENABLE);
+      wait_done("drop during the cfg reset", 200000);
+
+      // both resets together, each at its minimum
+      step("both resets with STOP_ON_ERR set");
+      write_register(ADDR_CTRL, 32'h3);
+      tile = plan_tile(1, ANCHOR_NONE);
+      both_resets(tile);
+      check_ctrl(32'h0, "first access after both resets");
+      check_defaults();
+      write_configuration(configuration);
+      expect_held(tile, "tile after both resets", 100);
+      write_register(ADDR_CTRL, CTRL_ENABLE);
+      wait_done("stop_reset", 200000);
+    endtask
+
+    // Every stop case in one run, because sign-off's bench takes twelve runs at most
+    // Tiles are numbered again from 0 in the next case, so nothing of the last may be left.
+    static task automatic stop_pause(string what);
+      write_register(ADDR_CTRL, 32'h0);
+      write_register(ADDR_STATUS, 32'he);
+      if (!traffic_done()) begin
+        fail($sformatf("%s: traffic left at the end of the case", what));
+      end
+      stops_taken = 0;
+      drops_taken = 0;
+      tiles_planned = 0;
+      request_end.delete();
+      $display("cycle %0d: %s finished, engine stopped", cycle, what);
+    endtask
+
+    static task automatic run_stop();
+      run_stop_readback();
+      stop_pause("stop_readback");
+      run_stop_drop();
+      stop_pause("stop_drop");
+      run_stop_off();
+      stop_pause("stop_off");
+      run_stop_early_last();
+      stop_pause("stop_early_last");
+      run_stop_write();
+      stop_pause("stop_write");
+      run_stop_clear();
+      stop_pause("stop_clear");
+      run_stop_reset();
+    endtask
+
     static task automatic run_test();
       case (test_name)
         "workload": run_workload();
@@ -2929,6 +3733,14 @@
         "level_reset": run_level_reset();
         "level_decode": run_level_decode();
         "level": run_level();
+        "stop_drop": run_stop_drop();
+        "stop_off": run_stop_off();
+        "stop_early_last": run_stop_early_last();
+        "stop_write": run_stop_write();
+        "stop_clear": run_stop_clear();
+        "stop_readback": run_stop_readback();
+        "stop_reset": run_stop_reset();
+        "stop": run_stop();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
--- a/design.json
+++ b/design.json
@@ -34,7 +34,7 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=stalls +seed=1", "+test=stalls +seed=2", "+test=level", "+test=toggle", "+test=edges", "+test=heads", "+test=malformed", "+test=calib", "+test=core_reset", "+test=cfg_reset", "+test=resets"]
+    "plusargs": ["+test=workload", "+test=stalls +seed=1", "+test=stop", "+test=level", "+test=toggle", "+test=edges", "+test=heads", "+test=malformed", "+test=calib", "+test=core_reset", "+test=cfg_reset", "+test=resets"]
   },
   "spec": "doc/plan.rst",
   "model": "tb/cva_model_pkg.sv",
