// Oropendola-CVA top-level testbench

`timescale 1ns / 1ps

module cva_tb;
  import cva_model_pkg::*;

  localparam int MAX_TILES = 96;
  localparam int QUIET_LIMIT = 60000;
  localparam int MAX_ERRORS = 20;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_LANES = 12'h008;
  localparam bit [11:0] ADDR_HEADS = 12'h00c;
  localparam bit [11:0] ADDR_CAMERAS = 12'h010;
  localparam bit [11:0] ADDR_SCALE = 12'h014;
  localparam bit [11:0] ADDR_STRIDE = 12'h018;
  localparam bit [11:0] ADDR_LEVEL = 12'h020;
  localparam bit [11:0] ADDR_CALIB = 12'h800;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int LOST = -1;

  // ports
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         qry_tvalid = 1'b0;
  logic         qry_tready;
  logic         qry_tlast = 1'b0;
  logic         qry_tuser = 1'b0;
  logic [255:0] qry_tdata = '0;
  logic         tap_valid;
  logic         tap_ready = 1'b0;
  logic [127:0] tap_addr;
  logic         feat_valid = 1'b0;
  logic [255:0] feat_data = '0;
  logic         feat_credit;
  logic         res_tvalid;
  logic         res_tready = 1'b0;
  logic         res_tlast;
  logic [255:0] res_tdata;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cva dut (
    .core_clk     (core_clk),
    .cfg_clk      (cfg_clk),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .qry_tvalid   (qry_tvalid),
    .qry_tready   (qry_tready),
    .qry_tlast    (qry_tlast),
    .qry_tuser    (qry_tuser),
    .qry_tdata    (qry_tdata),
    .tap_valid    (tap_valid),
    .tap_ready    (tap_ready),
    .tap_addr     (tap_addr),
    .feat_valid   (feat_valid),
    .feat_data    (feat_data),
    .feat_credit  (feat_credit),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .res_tlast    (res_tlast),
    .res_tdata    (res_tdata),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.25;
  longint cycle = 0;
  longint max_cycles = 1000000;
  int errors = 0;

  // ----------------------------------------------------------------------------------------------
  // clocks

  // Toggle cfg_clk on every core_clk rising edge, so that both rise together.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ----------------------------------------------------------------------------------------------
  // reporting

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // register shadow

  bit [31:0] shadow_register [16];
  bit write_busy = 1'b0;
  bit [11:0] write_op_address = '0;
  calib_table_t shadow_calib;
  bit [31:0] shadow_staging;

  function automatic void shadow_defaults();
    for (int i = 0; i < 16; i++) begin
      shadow_register[i] = '0;
    end
    shadow_register[ADDR_SCALE / 4] = 32'h40;
    for (int level = 0; level < 4; level++) begin
      shadow_register[ADDR_LEVEL / 4 + level] = 32'h0001_0001;
    end
  endfunction

  function automatic bit [31:0] register_mask(bit [11:0] address);
    case (address)
      ADDR_CTRL: return 32'h1;
      ADDR_HEADS: return 32'h7;
      ADDR_CAMERAS: return 32'h7;
      ADDR_SCALE: return 32'hff;
      ADDR_STRIDE: return 32'hffff_ffff;
      12'h020, 12'h024, 12'h028, 12'h02c: return 32'h07ff_07ff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] strobe_mask(bit [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // apply a write that completed with OKAY
  function automatic void shadow_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] mask;
    int row;
    if (address >= ADDR_CALIB) begin
      row = int'(address[8:3]);
      if (address[2] == 1'b0) begin
        shadow_staging = (shadow_staging & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
      end else if (row < 64) begin
        shadow_calib[row] = {(shadow_calib[row][63:32] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe)),
                             shadow_staging};
      end
      return;
    end
    mask = strobe_mask(strobe) & register_mask(address);
    if (address < 12'h040) begin
      shadow_register[address / 4] = (shadow_register[address / 4] & ~mask) | (data & mask);
    end
  endfunction

  function automatic tile_config_t shadow_config();
    tile_config_t configuration;
    configuration.heads_m1 = shadow_register[ADDR_HEADS / 4][2:0];
    configuration.cameras_m1 = shadow_register[ADDR_CAMERAS / 4][2:0];
    configuration.scale = shadow_register[ADDR_SCALE / 4][7:0];
    configuration.head_stride = shadow_register[ADDR_STRIDE / 4];
    for (int level = 0; level < 4; level++) begin
      configuration.level_width[level] = shadow_register[ADDR_LEVEL / 4 + level][10:0];
      configuration.level_height[level] = shadow_register[ADDR_LEVEL / 4 + level][26:16];
    end
    return configuration;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // tiles and expected traffic

  anchor_set_t tile_anchors [MAX_TILES];
  query_set_t tile_queries [MAX_TILES][8];
  int tile_heads [MAX_TILES];
  int tile_abort_head [MAX_TILES];
  bit tile_started [MAX_TILES];
  tile_config_t tile_config [MAX_TILES];
  head_stats_t run_stats;
  int tiles_planned = 0;
  int tile_request_total = 0;
  bit check_enable_at_start = 1'b1;

  typedef struct packed {
    bit [7:0]  tile;
    bit [3:0]  head;
    bit [15:0] count;
    bit        truncatable;
  } request_head_t;

  typedef struct packed {
    bit [7:0] tile;
    bit [3:0] head;
  } result_head_tag_t;

  request_head_t request_heads [$];
  bit [127:0] request_expected [$];
  longint request_end [int];
  bit [255:0] result_expected [$];
  result_head_tag_t result_heads [$];
  longint result_last_cycle [$];

  // Compute a tile's requests and results from the registers it starts with
  function automatic void tile_start(int tile);
    tile_config_t configuration;
    request_list_t requests;
    result_head_t results;
    int count;
    int heads;
    request_head_t entry;
    result_head_tag_t tag;
    configuration = shadow_config();
    tile_config[tile] = configuration;
    tile_started[tile] = 1'b1;
    heads = int'(configuration.heads_m1) + 1;
    $display("cycle %0d: tile %0d starts, %0d heads, %0d cameras, scale %0d", cycle, tile, heads,
             int'(configuration.cameras_m1) + 1, configuration.scale);
    if (check_enable_at_start && shadow_register[ADDR_CTRL / 4][0] == 1'b0 && !(write_busy && write_op_address == ADDR_CTRL)) begin
      fail($sformatf("tile %0d started while ENABLE = 0", tile));
    end
    if (write_busy && write_op_address != ADDR_CTRL && write_op_address < ADDR_CALIB) begin
      fail($sformatf("bench race: tile %0d started during a write to 0x%03h", tile, write_op_address));
    end
    if (heads != tile_heads[tile]) begin
      fail($sformatf("bench: tile %0d planned with %0d heads but the registers give %0d", tile, tile_heads[tile], heads));
    end
    for (int head = 0; head < heads; head++) begin
      if (tile_abort_head[tile] >= 0 && head > tile_abort_head[tile]) begin
        break;
      end
      model_head(tile_anchors[tile], tile_queries[tile][head], shadow_calib, configuration, head,
                 requests, count, results, run_stats);
      entry.tile = 8'(tile);
      entry.head = 4'(head);
      entry.count = 16'(count);
      entry.truncatable = (head == tile_abort_head[tile]);
      tile_request_total += count;
      request_heads.push_back(entry);
      for (int i = 0; i < count; i++) begin
        request_expected.push_back(requests[i]);
      end
      if (tile_abort_head[tile] < 0 || head < tile_abort_head[tile]) begin
        tag.tile = 8'(tile);
        tag.head = 4'(head);
        result_heads.push_back(tag);
        for (int beat = 0; beat < 64; beat++) begin
          result_expected.push_back(results[beat]);
        end
      end
    end
    retire_request_heads();
  endfunction

  // ----------------------------------------------------------------------------------------------
  // query stream source

  typedef struct packed {
    bit [255:0] data;
    bit         user;
    bit         last;
    bit         start;
    bit [7:0]   tile;
  } query_beat_t;

  query_beat_t query_queue [$];
  bit query_taken = 1'b0;
  int query_gap_percent = 0;
  longint query_beats_accepted = 0;
  longint query_edge = 0;

  function automatic void query_source();
    query_beat_t beat;
    if (!core_rst_n) begin
      query_queue.delete();
      query_taken = 1'b0;
      qry_tvalid = 1'b0;
      return;
    end
    if (query_taken) begin
      beat = query_queue.pop_front();
      query_beats_accepted++;
      note_progress();
      if (beat.start) begin
        tile_start(int'(beat.tile));
      end
      qry_tvalid = 1'b0;
    end
    if (!qry_tvalid && query_queue.size() > 0 && !chance(query_gap_percent)) begin
      beat = query_queue[0];
      qry_tvalid = 1'b1;
      qry_tdata = beat.data;
      qry_tuser = beat.user;
      qry_tlast = beat.last;
    end
    query_taken = qry_tvalid && qry_tready;
    if (query_taken) begin
      query_edge = cycle + 1;
    end
  endfunction

  // block shapes for the checker
  typedef enum int {
    BLOCK_GOOD,
    BLOCK_EARLY_LAST,
    BLOCK_LATE_LAST,
    BLOCK_MISSING_LAST,
    BLOCK_USER_FLIP,
    BLOCK_NOT_STARTING
  } block_shape_t;

  // ----------------------------------------------------------------------------------------------
  // NoC bridge

  bit [127:0] bridge_request [$];
  longint bridge_held [$];
  longint credit_cycle [$];
  int bridge_beat = 0;
  bit tap_taken = 1'b0;
  longint requests_accepted = 0;
  longint credits_received = 0;
  longint beats_sent = 0;
  int tap_ready_mode = 0;
  int tap_ready_percent = 100;
  int bridge_latency_min = 224;
  int bridge_latency_max = 224;
  bit beat_delay_random = 1'b0;
  bit beat_at_bound = 1'b0;
  bit tap_valid_before = 1'b0;
  logic [127:0] tap_addr_before = '0;
  bit tap_taken_before = 1'b0;

  // Drop finished heads from the front of the request list
  function automatic void retire_request_heads();
    while (request_heads.size() > 0 && request_heads[0].count == 0) begin
      request_end[int'(request_heads[0].tile) * 8 + int'(request_heads[0].head)] = requests_accepted;
      void'(request_heads.pop_front());
    end
  endfunction

  function automatic void accept_request(logic [127:0] address);
    request_head_t entry;
    longint latency;
    requests_accepted++;
    note_progress();

    // cut an aborted head short where the next head's requests begin
    while (request_heads.size() > 0 && request_heads[0].truncatable && request_expected[0] !== address) begin
      entry = request_heads.pop_front();
      $display("cycle %0d: tile %0d head %0d aborted after its requests so far", cycle, entry.tile, entry.head);
      for (int i = 0; i < int'(entry.count); i++) begin
        void'(request_expected.pop_front());
      end
      retire_request_heads();
    end
    if (request_heads.size() == 0) begin
      fail($sformatf("unexpected tap request %032h", address));
    end else if (request_expected[0] !== address) begin
      fail($sformatf("tile %0d head %0d request %0d: expected %032h, got %032h", request_heads[0].tile,
                     request_heads[0].head, requests_accepted, request_expected[0], address));
      void'(request_expected.pop_front());
      request_heads[0].count--;
    end else begin
      void'(request_expected.pop_front());
      request_heads[0].count--;
    end
    retire_request_heads();

    latency = longint'(random_range(bridge_latency_min, bridge_latency_max));
    bridge_request.push_back(address);
    bridge_held.push_back(cycle + 1 + latency);
    if (bridge_request.size() > 16) begin
      fail($sformatf("%0d accepted requests without their last beat", bridge_request.size()));
    end
  endfunction

  function automatic void bridge();
    longint deadline;
    bit send;
    if (!core_rst_n) begin
      if ({tap_valid, feat_credit, qry_tready, res_tvalid} !== 4'b0000) begin
        fail("core handshake output not low while core_rst_n is asserted");
      end
      bridge_request.delete();
      bridge_held.delete();
      credit_cycle.delete();
      bridge_beat = 0;
      tap_taken = 1'b0;
      tap_ready = 1'b0;
      feat_valid = 1'b0;
      tap_valid_before = 1'b0;
      return;
    end

    // requests: a source must hold its request until it is taken
    if (tap_valid_before && !tap_taken_before && (tap_valid !== 1'b1 || tap_addr !== tap_addr_before)) begin
      fail("tap request withdrawn or changed before it was accepted");
    end
    case (tap_ready_mode)
      1: tap_ready = chance(tap_ready_percent);
      2: tap_ready = ~tap_ready;
      default: tap_ready = 1'b1;
    endcase
    tap_taken = tap_valid && tap_ready;
    if (tap_taken) begin
      accept_request(tap_addr);
    end
    tap_valid_before = tap_valid;
    tap_addr_before = tap_addr;
    tap_taken_before = tap_taken;

    // credits
    if (feat_credit) begin
      credits_received++;
      credit_cycle.push_back(cycle);
      if (credits_received > 16 * requests_accepted) begin
        fail($sformatf("%0d credits for %0d accepted requests", credits_received, requests_accepted));
      end
    end

    // one beat a credit, once the data is held
    feat_valid = 1'b0;
    if (credit_cycle.size() > 0 && bridge_request.size() > 0 && bridge_held[0] <= cycle + 1) begin
      deadline = (credit_cycle[0] + 4 > bridge_held[0]) ? credit_cycle[0] + 4 : bridge_held[0];
      if (beat_at_bound) begin
        send = cycle + 1 >= deadline;
      end else begin
        send = !beat_delay_random || chance(40) || cycle + 1 >= deadline;
      end
      if (send) begin
        feat_valid = 1'b1;
        feat_data = request_beat(bridge_request[0], bridge_beat);
        void'(credit_cycle.pop_front());
        beats_sent++;
        bridge_beat++;
        if (bridge_beat == 16) begin
          bridge_beat = 0;
          void'(bridge_request.pop_front());
          void'(bridge_held.pop_front());
        end
      end
    end
  endfunction

  // ----------------------------------------------------------------------------------------------
  // result stream

  int result_beat = 0;
  int result_ready_mode = 0;
  int result_ready_percent = 100;
  int result_window = 0;
  bit result_window_open = 1'b0;
  longint result_heads_received = 0;
  bit res_tvalid_before = 1'b0;
  logic [256:0] res_before = '0;
  bit res_taken_before = 1'b0;

  function automatic void result_sink();
    bit taken;
    bit [255:0] expected;
    result_head_tag_t tag;
    int key;
    if (!core_rst_n) begin
      result_beat = 0;
      res_tready = 1'b0;
      res_tvalid_before = 1'b0;
      return;
    end
    if (res_tvalid_before && !res_taken_before && (res_tvalid !== 1'b1 || {res_tlast, res_tdata} !== res_before)) begin
      fail("result beat withdrawn or changed before it was taken");
    end
    case (result_ready_mode)
      1: res_tready = chance(result_ready_percent);
      2: res_tready = ~res_tready;

      // long windows of backpressure, so that the engine stalls at the start of a sweep
      3: begin
        if (result_window == 0) begin
          result_window_open = !result_window_open;
          result_window = result_window_open ? int'(random_range(1, 300)) : int'(random_range(200, 1200));
        end
        result_window--;
        res_tready = result_window_open;
      end
      default: res_tready = 1'b1;
    endcase
    taken = res_tvalid && res_tready;
    res_tvalid_before = res_tvalid;
    res_before = {res_tlast, res_tdata};
    res_taken_before = taken;
    if (!taken) begin
      return;
    end
    note_progress();
    if (result_heads.size() == 0) begin
      fail($sformatf("unexpected result beat %064h", res_tdata));
      return;
    end
    tag = result_heads[0];
    expected = result_expected.pop_front();
    if (res_tdata !== expected) begin
      for (int i = 0; i < 16; i++) begin
        if (res_tdata[16 * i +: 16] !== expected[16 * i +: 16]) begin
          fail($sformatf("tile %0d head %0d beat %0d (query %0d channel %0d): expected %04h, got %04h",
                         tag.tile, tag.head, result_beat, result_beat / 4, 16 * (result_beat % 4) + i,
                         expected[16 * i +: 16], res_tdata[16 * i +: 16]));
          break;
        end
      end
    end
    if (res_tlast !== (result_beat == 63)) begin
      fail($sformatf("tile %0d head %0d beat %0d: res_tlast = %0b", tag.tile, tag.head, result_beat, res_tlast));
    end
    result_beat++;
    if (result_beat == 64) begin
      result_beat = 0;
      void'(result_heads.pop_front());
      result_heads_received++;
      result_last_cycle.push_back(cycle + 1);
      $display("cycle %0d: tile %0d head %0d complete", cycle + 1, tag.tile, tag.head);

      // every beat of the head's requests must have come in before its last result
      key = int'(tag.tile) * 8 + int'(tag.head);
      if (!request_end.exists(key)) begin
        fail($sformatf("tile %0d head %0d finished before all its requests", tag.tile, tag.head));
      end else if (beats_sent < 16 * request_end[key] || credits_received < 16 * request_end[key]) begin
        fail($sformatf("tile %0d head %0d finished with %0d beats and %0d credits for %0d requests", tag.tile,
                       tag.head, beats_sent, credits_received, request_end[key]));
      end
    end
  endfunction

  // ----------------------------------------------------------------------------------------------
  // AXI4-Lite master

  typedef struct packed {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
  } write_op_t;

  write_op_t write_queue [$];
  bit [11:0] read_queue [$];
  int write_response [int];
  int read_response [int];
  logic [31:0] read_data [int];
  int writes_issued = 0;
  int writes_done = 0;
  int reads_issued = 0;
  int reads_done = 0;

  write_op_t write_op;
  bit aw_done;
  bit w_done;
  int aw_delay;
  int w_delay;
  bit aw_taken = 1'b0;
  bit w_taken = 1'b0;
  bit b_taken = 1'b0;
  bit read_busy = 1'b0;
  int ar_delay;
  bit ar_done;
  bit ar_taken = 1'b0;
  bit r_taken = 1'b0;
  bit [11:0] read_op_address;

  bit [1:0] axil_bresp_taken;
  bit [1:0] axil_rresp_taken;
  logic [31:0] axil_rdata_taken;
  bit busy_at_read = 1'b0;
  int axil_ready_mode = 0;
  int axil_delay_max = 0;
  bit hold_bready = 1'b0;
  bit bvalid_seen = 1'b0;
  longint aw_edge = 0;
  longint w_edge = 0;
  longint b_edge = 0;
  longint ar_edge = 0;
  longint cfg_release_cycle = -100;
  longint core_release_cycle = -100;

  function automatic bit engine_busy();
    return result_heads.size() > 0 || bridge_request.size() > 0;
  endfunction

  function automatic void axil_master();
    bit ready;
    if (!cfg_rst_n) begin
      if ({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid} !== 5'b00000) begin
        fail("AXI4-Lite handshake output not low while cfg_rst_n is asserted");
      end

      // the master shares the reset: give up every operation
      if (write_busy) begin
        write_response[writes_done] = LOST;
        writes_done++;
      end
      while (write_queue.size() > 0) begin
        void'(write_queue.pop_front());
        write_response[writes_done] = LOST;
        writes_done++;
      end
      if (read_busy) begin
        read_response[reads_done] = LOST;
        read_data[reads_done] = '0;
        reads_done++;
      end
      while (read_queue.size() > 0) begin
        void'(read_queue.pop_front());
        read_response[reads_done] = LOST;
        read_data[reads_done] = '0;
        reads_done++;
      end
      write_busy = 1'b0;
      read_busy = 1'b0;
      aw_taken = 1'b0;
      w_taken = 1'b0;
      b_taken = 1'b0;
      ar_taken = 1'b0;
      r_taken = 1'b0;
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_arvalid = 1'b0;
      axil_bready = 1'b0;
      axil_rready = 1'b0;
      return;
    end

    // no transfer in the first two cfg_clk cycles after the reset ends
    if (cycle - cfg_release_cycle < 4 && {axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b00000) begin
      fail("AXI4-Lite handshake output not low within two cfg_clk cycles of the reset release");
    end
    if ($isunknown({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid})) begin
      fail("AXI4-Lite handshake output unknown");
    end

    // transfers made at the coming edge were decided last time
    if (aw_taken || w_taken || b_taken || ar_taken || r_taken) begin
      note_progress();
    end
    if (aw_taken) begin
      aw_done = 1'b1;
      axil_awvalid = 1'b0;
    end
    if (w_taken) begin
      w_done = 1'b1;
      axil_wvalid = 1'b0;
    end
    if (b_taken) begin
      write_response[writes_done] = int'(axil_bresp_taken);
      if (axil_bresp_taken == 2'b00) begin
        shadow_write(write_op.address, write_op.data, write_op.strobe);
      end
      writes_done++;
      write_busy = 1'b0;
    end
    if (ar_taken) begin
      ar_done = 1'b1;
      axil_arvalid = 1'b0;
      busy_at_read = engine_busy();
    end
    if (r_taken) begin
      // IDLE must read 0 while a started tile still owes results or a request is outstanding
      if (read_op_address == ADDR_STATUS && axil_rdata_taken[0] === 1'b1 && busy_at_read && engine_busy()) begin
        fail("STATUS.IDLE reads 1 while a tile is in flight");
      end
      read_response[reads_done] = int'(axil_rresp_taken);
      read_data[reads_done] = axil_rdata_taken;
      reads_done++;
      read_busy = 1'b0;
    end

    // start the next operations
    if (!write_busy && write_queue.size() > 0) begin
      write_op = write_queue.pop_front();
      write_op_address = write_op.address;
      write_busy = 1'b1;
      aw_done = 1'b0;
      w_done = 1'b0;
      bvalid_seen = 1'b0;
      aw_delay = int'(random_range(0, axil_delay_max));
      w_delay = int'(random_range(0, axil_delay_max));
    end
    if (!read_busy && read_queue.size() > 0) begin
      read_op_address = read_queue.pop_front();
      read_busy = 1'b1;
      ar_done = 1'b0;
      ar_delay = int'(random_range(0, axil_delay_max));
    end

    // address and data channels
    if (write_busy && !aw_done && !axil_awvalid) begin
      if (aw_delay == 0) begin
        axil_awvalid = 1'b1;
        axil_awaddr = write_op.address;
      end else begin
        aw_delay--;
      end
    end
    if (write_busy && !w_done && !axil_wvalid) begin
      if (w_delay == 0) begin
        axil_wvalid = 1'b1;
        axil_wdata = write_op.data;
        axil_wstrb = write_op.strobe;
      end else begin
        w_delay--;
      end
    end
    if (read_busy && !ar_done && !axil_arvalid) begin
      if (ar_delay == 0) begin
        axil_arvalid = 1'b1;
        axil_araddr = read_op_address;
      end else begin
        ar_delay--;
      end
    end

    // response channels
    case (axil_ready_mode)
      1: ready = chance(50);
      2: ready = ~axil_bready;
      default: ready = 1'b1;
    endcase
    axil_bready = ready && !hold_bready;
    case (axil_ready_mode)
      1: axil_rready = chance(50);
      2: axil_rready = ~axil_rready;
      default: axil_rready = 1'b1;
    endcase
    if (axil_bvalid) begin
      bvalid_seen = 1'b1;
      if (!write_busy || !(aw_done || aw_taken) || !(w_done || w_taken)) begin
        fail("write response before both write handshakes");
      end
    end
    if (axil_rvalid && (!read_busy || !(ar_done || ar_taken))) begin
      fail("read response before the read address handshake");
    end

    aw_taken = axil_awvalid && axil_awready;
    w_taken = axil_wvalid && axil_wready;
    b_taken = axil_bvalid && axil_bready;
    ar_taken = axil_arvalid && axil_arready;

    // the rising edge of each transfer
    if (aw_taken) aw_edge = cycle + 1;
    if (w_taken) w_edge = cycle + 1;
    if (b_taken) b_edge = cycle + 1;
    if (ar_taken) ar_edge = cycle + 1;
    r_taken = axil_rvalid && axil_rready;
    axil_bresp_taken = axil_bresp;
    axil_rresp_taken = axil_rresp;
    axil_rdata_taken = axil_rdata;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // port process: every port is driven and sampled on the falling core_clk edge

  longint last_progress = 0;

  function automatic void step(string what);
    $display("cycle %0d: %s", cycle, what);
  endfunction

  function automatic void note_progress();
    last_progress = cycle;
  endfunction

  // Handshake outputs stay low for two cycles after the release and are never unknown
  function automatic void core_release_check();
    if (core_rst_n && cycle - core_release_cycle < 2 && {qry_tready, tap_valid, feat_credit, res_tvalid} !== 4'b0000) begin
      fail("core handshake output not low within two cycles of the reset release");
    end
    if (core_rst_n && $isunknown({qry_tready, tap_valid, feat_credit, res_tvalid, res_tlast})) begin
      fail("core handshake output unknown");
    end
  endfunction

  always @(negedge core_clk) begin
    core_release_check();
    query_source();
    bridge();
    result_sink();
    if (!cfg_clk) begin
      axil_master();
    end
  end

  // ----------------------------------------------------------------------------------------------
  // resets

  // A core reset clears all traffic: forget what was expected of it
  function automatic void drop_core_expectations();
    if (result_heads.size() > 0 || request_heads.size() > 0) begin
      $display("cycle %0d: dropping %0d result heads and %0d request heads in flight", cycle,
               result_heads.size(), request_heads.size());
    end
    request_heads.delete();
    request_expected.delete();
    result_heads.delete();
    result_expected.delete();
    requests_accepted = 0;
    credits_received = 0;
    beats_sent = 0;
    request_end.delete();
  endfunction

  // ----------------------------------------------------------------------------------------------
  // stimulus

  typedef enum int {BASE_HASH, BASE_HIGH, BASE_LOW} base_kind_t;
  typedef enum int {ANCHOR_ANY, ANCHOR_CENTRAL, ANCHOR_NONE} anchor_kind_t;
  typedef enum int {QUERY_ANY, QUERY_SMALL, QUERY_EXTREME} query_kind_t;

  // Stimulus builders are class methods, so that each is compiled once and not at every call
  class stimulus;

    static function automatic int unsigned pick(int unsigned low, int unsigned high);
      return low + ($urandom % (high - low + 1));
    endfunction

    // A pinhole camera on axis 0 to 5 (+z, -z, +x, -x, +y, -y), image (0, 1) over -45 to 45 degrees
    static function automatic void make_camera(ref calib_table_t table_rows, input int camera, input int axis,
                                               input int gain, input int shift);
      longint forward [4];
      longint right [4];
      longint up [4];
      longint row;
      int sign;
      int f;
      int r;
      int u;
      sign = (axis % 2 == 0) ? 1 : -1;
      f = (axis < 2) ? 2 : (axis < 4) ? 0 : 1;
      r = (f == 2) ? 0 : (f == 0) ? 2 : 0;
      u = (f == 1) ? 2 : 1;
      for (int j = 0; j < 4; j++) begin
        forward[j] = 0;
        right[j] = 0;
        up[j] = 0;
      end
      forward[f] = sign;
      right[r] = 1;
      up[u] = 1;
      for (int entry = 0; entry < 12; entry++) begin
        int i;
        int j;
        i = entry / 4;
        j = entry % 4;
        case (i)
          0: row = gain * (right[j] + forward[j]);
          1: row = gain * (up[j] + forward[j]);
          default: row = 2 * gain * forward[j];
        endcase
        if (j == 3) begin
          row = (i == 2) ? 0 : shift;
        end
        table_rows[3 * camera + i][16 * j +: 16] = 16'(row);
      end
    endfunction

    // A camera with entries near full scale, whose depth reaches 2^31 for anchors far along
    // (1, 1, 1). Its rows keep u and v negative for anchors on the y axis.
    static function automatic void make_wide_camera(ref calib_table_t table_rows, input int camera);
      table_rows[3 * camera] = {16'd0, 16'd12000, -16'sd8192, 16'd16383};
      table_rows[3 * camera + 1] = {-16'sd50, 16'd9000, 16'd16383, -16'sd8000};
      table_rows[3 * camera + 2] = {16'd127, 16'd32767, 16'd32767, 16'd32767};
    endfunction

    // A camera whose depth and u sums are both minus x, so that an anchor at x = -1 on the
    // axis lands at a depth sum of 1, where the reciprocal index comes from below the point
    static function automatic void make_unit_camera(ref calib_table_t table_rows, input int camera);
      table_rows[3 * camera] = {16'd0, 16'd0, 16'd0, -16'sd1};
      table_rows[3 * camera + 1] = 64'd0;
      table_rows[3 * camera + 2] = {16'd0, 16'd0, 16'd0, -16'sd1};
    endfunction

    static function automatic void make_bases(ref calib_table_t table_rows, input int camera, input base_kind_t kind);
      bit [31:0] base;
      for (int level = 0; level < 4; level++) begin
        case (kind)
          BASE_HIGH: base = 32'h8000_0000 + 32'(level) * 32'h0100_0000;
          BASE_LOW: base = 32'hc000_0000 + 32'(level) * 32'h0100_0000;
          default: base = {2'b00, 30'($urandom)};
        endcase
        table_rows[24 + 2 * camera + level / 2][32 * (level % 2) +: 32] = base;
      end
    endfunction

    // A calibration table whose cameras look along the six axes in turn
    static function automatic void make_calibration(ref calib_table_t table_rows);
      for (int row = 0; row < 64; row++) begin
        table_rows[row] = {$urandom, $urandom};
      end
      for (int camera = 0; camera < 8; camera++) begin
        make_camera(table_rows, camera, camera % 6, int'(pick(64, 1024)), int'(pick(0, 64)) - 32);
        make_bases(table_rows, camera, BASE_HASH);
      end
    endfunction

    // Choose the kinds with plain ifs over a random default. As a case with a constant arm,
    // the build of Verilator 5.046 dropped x from the anchor word.
    static function automatic bit [63:0] make_anchor(anchor_kind_t kind);
      int x;
      int y;
      int z;
      x = int'(pick(0, 65535)) - 32768;
      y = int'(pick(0, 65535)) - 32768;
      z = int'(pick(0, 65535)) - 32768;
      if (kind == ANCHOR_CENTRAL) begin
        z = int'(pick(4096, 32767));
        x = int'(pick(0, z / 2)) - z / 4;
        y = int'(pick(0, z / 2)) - z / 4;
      end
      if (kind == ANCHOR_NONE) begin
        x = 0;
        z = 0;
      end
      return {16'($urandom), 16'(z), 16'(y), 16'(x)};
    endfunction

    static function automatic void make_anchors(output anchor_set_t anchors, input anchor_kind_t kind);
      for (int a = 0; a < 64; a++) begin
        anchors[a] = make_anchor(kind);
      end
    endfunction

    // Queries 0 to 2 of an extreme head are all 127, all -128 and alternating
    static function automatic void make_queries(output query_set_t queries, input query_kind_t kind);
      for (int i = 0; i < 16 * 64; i++) begin
        int q;
        int c;
        q = i / 64;
        c = i % 64;
        queries[q][c] = 8'($urandom);
        if (kind == QUERY_SMALL) begin
          queries[q][c] = 8'(int'(pick(0, 31)) - 16);
        end
        if (kind == QUERY_EXTREME && q == 0) begin
          queries[q][c] = 8'h7f;
        end
        if (kind == QUERY_EXTREME && q == 1) begin
          queries[q][c] = 8'h80;
        end
        if (kind == QUERY_EXTREME && q == 2) begin
          queries[q][c] = (c % 2 == 0) ? 8'h7f : 8'h80;
        end
      end
    endfunction

  endclass

  // ----------------------------------------------------------------------------------------------
  // waiting

  function automatic bit traffic_done();
    bit pending;
    pending = result_heads.size() > 0 || bridge_request.size() > 0 || query_queue.size() > 0;
    for (int i = 0; i < request_heads.size(); i++) begin
      if (!request_heads[i].truncatable) begin
        pending = 1'b1;
      end
    end
    return !pending;
  endfunction

  // reset and program the engine for a run
  calib_table_t calibration;

  // ----------------------------------------------------------------------------------------------
  // runs

  // ----------------------------------------------------------------------------------------------
  // helpers of the error and reset runs

  // ----------------------------------------------------------------------------------------------
  // malformed blocks

  // ----------------------------------------------------------------------------------------------
  // calibration and configuration

  // ----------------------------------------------------------------------------------------------
  // core reset

  // ----------------------------------------------------------------------------------------------
  // cfg reset

  // ----------------------------------------------------------------------------------------------
  // resets together and reset phases

  // Procedures are static class tasks, so that each is compiled once and not inlined at every call
  class steps;

    static function automatic bit [255:0] anchor_beat(int tile, int beat);
      bit [255:0] data;
      for (int j = 0; j < 4; j++) begin
        data[64 * j +: 64] = tile_anchors[tile][4 * beat + j];
      end
      return data;
    endfunction

    static function automatic bit [255:0] query_beat(int tile, int head, int beat);
      bit [255:0] data;
      for (int i = 0; i < 32; i++) begin
        data[8 * i +: 8] = tile_queries[tile][head][beat / 2][32 * (beat % 2) + i];
      end
      return data;
    endfunction

    static function automatic void push_beat(bit [255:0] data, bit user, bit last, bit start, int tile);
      query_beat_t beat;
      beat.data = data;
      beat.user = user;
      beat.last = last;
      beat.start = start;
      beat.tile = 8'(tile);
      query_queue.push_back(beat);
    endfunction

    // An anchor block; a good one carries the tile start
    static function automatic void push_anchor_block(int tile, block_shape_t shape = BLOCK_GOOD);
      int length;
      length = (shape == BLOCK_EARLY_LAST) ? 10 : (shape == BLOCK_LATE_LAST) ? 18 : 16;
      for (int beat = 0; beat < length; beat++) begin
        bit last;
        bit user;
        last = (beat == length - 1) && shape != BLOCK_MISSING_LAST;
        user = !(shape == BLOCK_USER_FLIP && beat == 5);
        push_beat(anchor_beat(tile, beat % 16), user, last, beat == 0 && shape == BLOCK_GOOD, tile);
      end
    endfunction

    static function automatic void push_query_block(int tile, int head, block_shape_t shape = BLOCK_GOOD);
      int length;
      length = (shape == BLOCK_EARLY_LAST) ? 20 : (shape == BLOCK_LATE_LAST) ? 34 : 32;
      for (int beat = 0; beat < length; beat++) begin
        bit last;
        bit user;
        last = (beat == length - 1) && shape != BLOCK_MISSING_LAST;
        user = (shape == BLOCK_USER_FLIP && beat == 11);
        push_beat(query_beat(tile, head, beat % 32), user, last, 1'b0, tile);
      end
    endfunction

    // a whole tile: anchor block and one query block a head
    static function automatic void push_tile(int tile);
      push_anchor_block(tile);
      for (int head = 0; head < tile_heads[tile]; head++) begin
        push_query_block(tile, head);
      end
    endfunction

    // Fill a tile's anchors and queries
    static function automatic int plan_tile(int heads, anchor_kind_t anchors = ANCHOR_ANY, query_kind_t queries = QUERY_ANY);
      int tile;
      tile = tiles_planned;
      tiles_planned++;
      if (tile >= MAX_TILES) begin
        fail("bench: too many tiles");
        return 0;
      end
      tile_heads[tile] = heads;
      tile_abort_head[tile] = -1;
      tile_started[tile] = 1'b0;
      stimulus::make_anchors(tile_anchors[tile], anchors);
      for (int head = 0; head < 8; head++) begin
        stimulus::make_queries(tile_queries[tile][head], queries);
      end
      return tile;
    endfunction

    static function automatic tile_config_t make_configuration(int heads, int cameras, int scale, int width, int height);
      tile_config_t configuration;
      configuration.heads_m1 = 3'(heads - 1);
      configuration.cameras_m1 = 3'(cameras - 1);
      configuration.scale = 8'(scale);
      configuration.head_stride = {$urandom} & 32'h0fff_ff80;
      for (int level = 0; level < 4; level++) begin
        configuration.level_width[level] = 11'((width >> level) > 0 ? (width >> level) : 1);
        configuration.level_height[level] = 11'((height >> level) > 0 ? (height >> level) : 1);
      end
      return configuration;
    endfunction

    // Issue a write without waiting for it
    static function automatic void post_write(bit [11:0] address, bit [31:0] data);
      write_op_t op;
      op.address = address;
      op.data = data;
      op.strobe = 4'hf;
      bvalid_seen = 1'b0;
      writes_issued++;
      write_queue.push_back(op);
    endfunction


    static task automatic axil_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                              output int response);
      write_op_t op;
      int id;
      op.address = address;
      op.data = data;
      op.strobe = strobe;
      id = writes_issued;
      writes_issued++;
      write_queue.push_back(op);
      while (writes_done <= id) begin
        @(posedge core_clk);
      end
      response = write_response[id];
    endtask

    static task automatic axil_read(input bit [11:0] address, output logic [31:0] data, output int response);
      int id;
      id = reads_issued;
      reads_issued++;
      read_queue.push_back(address);
      while (reads_done <= id) begin
        @(posedge core_clk);
      end
      data = read_data[id];
      response = read_response[id];
    endtask

    static task automatic write_register(bit [11:0] address, bit [31:0] data, int expected = OKAY, bit [3:0] strobe = 4'hf);
      int response;
      axil_write(address, data, strobe, response);
      if (response != expected) begin
        fail($sformatf("write 0x%03h = %08h: response %0d, expected %0d", address, data, response, expected));
      end
    endtask

    static task automatic read_register(bit [11:0] address, output logic [31:0] data, input int expected = OKAY);
      int response;
      axil_read(address, data, response);
      if (response != expected) begin
        fail($sformatf("read 0x%03h: response %0d, expected %0d", address, response, expected));
      end
    endtask

    static task automatic check_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
      logic [31:0] data;
      read_register(address, data);
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("register 0x%03h reads %08h, expected %08h (mask %08h)", address, data, expected, mask));
      end
    endtask

    // every RW register against the shadow
    static task automatic check_configuration_registers();
      check_register(ADDR_CTRL, shadow_register[ADDR_CTRL / 4]);
      check_register(ADDR_HEADS, shadow_register[ADDR_HEADS / 4]);
      check_register(ADDR_CAMERAS, shadow_register[ADDR_CAMERAS / 4]);
      check_register(ADDR_SCALE, shadow_register[ADDR_SCALE / 4]);
      check_register(ADDR_STRIDE, shadow_register[ADDR_STRIDE / 4]);
      for (int level = 0; level < 4; level++) begin
        check_register(12'(ADDR_LEVEL + 4 * level), shadow_register[ADDR_LEVEL / 4 + level]);
      end
    endtask

    static task automatic write_configuration(tile_config_t configuration);
      write_register(ADDR_HEADS, 32'(configuration.heads_m1));
      write_register(ADDR_CAMERAS, 32'(configuration.cameras_m1));
      write_register(ADDR_SCALE, 32'(configuration.scale));
      write_register(ADDR_STRIDE, configuration.head_stride);
      write_levels(configuration);
    endtask

    static task automatic write_levels(tile_config_t configuration);
      for (int level = 0; level < 4; level++) begin
        write_register(12'(ADDR_LEVEL + 4 * level), {5'd0, configuration.level_height[level], 5'd0,
                                                       configuration.level_width[level]});
      end
    endtask

    static task automatic write_calibration(calib_table_t table_rows, int expected = OKAY);
      for (int word = 0; word < 80; word++) begin
        write_register(12'(ADDR_CALIB + 4 * word), table_rows[word / 2][32 * (word % 2) +: 32], expected);
      end
    endtask

    static task automatic set_enable(bit enable);
      write_register(ADDR_CTRL, 32'(enable));
    endtask

    // Assert a reset a quarter cycle after a rising edge; "now" means the caller already stands on one
    static task automatic core_reset(int length = 4, bit now = 1'b0);
      if (!now) begin
        @(posedge core_clk);
      end
      #(period_ns / 4.0);
      core_rst_n = 1'b0;
      $display("cycle %0d: core_rst_n asserted for %0d cycles", cycle, length);
      drop_core_expectations();
      repeat (length) @(posedge core_clk);
      #(period_ns / 4.0);
      core_rst_n = 1'b1;
      core_release_cycle = cycle;
    endtask

    static task automatic cfg_reset(int length = 4, bit now = 1'b0);
      if (!now) begin
        @(posedge core_clk);
      end
      #(period_ns / 4.0);
      cfg_rst_n = 1'b0;
      $display("cycle %0d: cfg_rst_n asserted for %0d cfg_clk cycles", cycle, length);
      repeat (2 * length) @(posedge core_clk);
      #(period_ns / 4.0);
      cfg_rst_n = 1'b1;
      cfg_release_cycle = cycle;
      shadow_defaults();
    endtask

    // Both at once, each at its own minimum, with a tile offered in the first cycle after the core release
    static task automatic both_resets(int tile);
      @(posedge core_clk);
      #(period_ns / 4.0);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      $display("cycle %0d: both resets asserted", cycle);
      drop_core_expectations();
      repeat (4) @(posedge core_clk);
      #(period_ns / 4.0);
      core_rst_n = 1'b1;
      core_release_cycle = cycle;
      push_tile(tile);
      repeat (4) @(posedge core_clk);
      #(period_ns / 4.0);
      cfg_rst_n = 1'b1;
      cfg_release_cycle = cycle;
      shadow_defaults();
    endtask

    static task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    // Read STATUS now and then until the traffic is done; the master checks IDLE on every read
    static task automatic poll_status();
      logic [31:0] status;
      while (!traffic_done()) begin
        read_register(ADDR_STATUS, status);
        wait_cycles(int'(random_range(50, 400)));
      end
    endtask

    // Wait for every expected result and request, then for IDLE
    static task automatic wait_done(string what, longint limit = 200000);
      longint start;
      bit [31:0] status;
      start = cycle;
      while (!traffic_done()) begin
        @(posedge core_clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: traffic not done after %0d cycles (%0d result heads, %0d requests, %0d query beats left)",
                         what, limit, result_heads.size(), request_expected.size(), query_queue.size()));
          return;
        end
      end
      wait_cycles(40);
      if (credits_received != beats_sent || beats_sent != 16 * requests_accepted) begin
        fail($sformatf("%s: %0d credits and %0d beats for %0d requests", what, credits_received, beats_sent,
                       requests_accepted));
      end
      status = 0;
      for (int poll = 0; poll < 20 && status[0] == 1'b0; poll++) begin
        read_register(ADDR_STATUS, status);
      end
      if (status[0] != 1'b1) begin
        fail($sformatf("%s: STATUS.IDLE = 0 when all traffic is done", what));
      end
      $display("cycle %0d: %s done", cycle, what);
    endtask

    static task automatic wait_started(int tile, longint limit = 100000);
      longint start;
      start = cycle;
      while (!tile_started[tile]) begin
        @(posedge core_clk);
        if (cycle - start > limit) begin
          fail($sformatf("tile %0d not started after %0d cycles", tile, limit));
          return;
        end
      end
    endtask

    static task automatic check_status(bit [31:0] expected, bit [31:0] mask);
      check_register(ADDR_STATUS, expected, mask);
    endtask

    static task automatic clear_status();
      write_register(ADDR_STATUS, 32'h6);
    endtask

    static task automatic start_engine(tile_config_t configuration);
      write_calibration(calibration);
      write_configuration(configuration);
      set_enable(1'b1);
    endtask

    static task automatic run_workload();
      tile_config_t configuration;
      bit [31:0] lanes;
      int first;
      int second;
      longint start_cycle;
      longint total;
      beat_at_bound = 1'b1;
      stimulus::make_calibration(calibration);
      configuration = make_configuration(2, 4, 2, 96, 64);
      start_engine(configuration);
      read_register(ADDR_LANES, lanes);

      // Every anchor lands in a camera, so that every head gathers all 256 samples
      step("two tiles of two heads at full rate");
      first = plan_tile(2, ANCHOR_CENTRAL);
      second = plan_tile(2, ANCHOR_CENTRAL);
      start_cycle = cycle;
      push_tile(first);
      push_tile(second);
      wait_done("workload", 400000);
      check_status(32'h1, 32'h7);
      if (result_last_cycle.size() != 4) begin
        fail($sformatf("workload: %0d result heads, expected 4", result_last_cycle.size()));
        return;
      end
      total = 0;
      for (int i = 1; i < result_last_cycle.size(); i++) begin
        total += result_last_cycle[i] - result_last_cycle[i - 1];
      end
      if (run_stats.valid_samples != 4 * 256) begin
      fail($sformatf("workload: %0d valid samples, expected every one of 1024", run_stats.valid_samples));
    end
    $display("FIGURE head_cycles %0d", total / (result_last_cycle.size() - 1));
      $display("FIGURE lanes %0d", lanes[7:0]);
      $display("FIGURE cycles %0d", result_last_cycle[result_last_cycle.size() - 1] - start_cycle);
      if (lanes[7:0] != 16 && lanes[7:0] != 32) begin
        fail($sformatf("LANES reads %0d", lanes[7:0]));
      end
    endtask

    static task automatic run_stalls();
      tile_config_t configuration;
      int first;
      int second;
      query_gap_percent = 30;
      tap_ready_mode = 1;
      tap_ready_percent = 60;
      bridge_latency_min = 1;
      bridge_latency_max = 224;
      beat_delay_random = 1'b1;
      result_ready_mode = (seed % 3 == 0) ? 3 : 1;
      result_ready_percent = 40;
      axil_ready_mode = 1;
      axil_delay_max = 3;
      stimulus::make_calibration(calibration);
      configuration = make_configuration(2, int'(random_range(2, 8)), int'(random_range(1, 6)),
                                         int'(random_range(8, 300)), int'(random_range(8, 200)));
      start_engine(configuration);

      // the second anchor block arrives while the first tile is projected
      step("the second anchor block arrives while the first tile is projected");
      first = plan_tile(2);
      push_tile(first);
      wait_started(first);
      configuration = make_configuration(1, int'(random_range(1, 8)), int'(random_range(1, 40)),
                                         int'(random_range(1, 2047)), int'(random_range(1, 2047)));
      write_configuration(configuration);
      second = plan_tile(1, ANCHOR_ANY, QUERY_SMALL);
      push_tile(second);
      fork
        poll_status();
        wait_done("stalls", 400000);
      join
      check_status(32'h1, 32'h7);
    endtask

    static task automatic run_toggle();
      tile_config_t configuration;
      int tile;
      bit [31:0] data;
      tap_ready_mode = 2;
      result_ready_mode = 2;
      axil_ready_mode = 2;
      stimulus::make_calibration(calibration);
      configuration = make_configuration(2, 6, 3, 40, 30);
      start_engine(configuration);
      tile = plan_tile(2);
      push_tile(tile);
      wait_started(tile);

      // register traffic while the tile runs
      step("register traffic while the tile runs");
      for (int i = 0; i < 8; i++) begin
        write_register(ADDR_STRIDE, $urandom);
        check_register(ADDR_STRIDE, shadow_register[ADDR_STRIDE / 4]);
        read_register(ADDR_LANES, data);
        check_status(32'h0, 32'h1);
        wait_cycles(500);
      end
      fork
        poll_status();
        wait_done("toggle", 300000);
      join
      check_status(32'h1, 32'h7);
      if (requests_accepted != longint'(tile_request_total)) begin
        fail($sformatf("toggle: %0d requests accepted, the model gives %0d", requests_accepted, tile_request_total));
      end
      if (result_heads_received != 2) begin
        fail($sformatf("toggle: %0d result heads, expected 2", result_heads_received));
      end
    endtask

    static task automatic run_edges();
      tile_config_t configuration;
      int equal;
      int mixed;
      int empty;
      int unit;
      stimulus::make_calibration(calibration);

      // camera 0 reads 127 everywhere, camera 1 reads -128, camera 2 hashes
      stimulus::make_bases(calibration, 0, BASE_HIGH);
      stimulus::make_bases(calibration, 1, BASE_LOW);
      stimulus::make_camera(calibration, 0, 0, 512, 0);
      stimulus::make_camera(calibration, 1, 1, 300, 7);
      stimulus::make_camera(calibration, 2, 2, 200, -5);
      stimulus::make_wide_camera(calibration, 3);
      stimulus::make_unit_camera(calibration, 4);

      // every key 127: saturated and equal scores
      step("every key 127: saturated and equal scores");
      configuration = make_configuration(1, 1, 4, 1024, 1024);
      start_engine(configuration);
      equal = plan_tile(1, ANCHOR_CENTRAL, QUERY_EXTREME);
      push_tile(equal);
      wait_started(equal);

      // small maps: taps off every edge, anchors in no camera, keys of both extremes
      step("small maps: taps off every edge, anchors in no camera, keys of both extremes");
      configuration = make_configuration(1, 4, 2, 3, 2);
      configuration.level_width[3] = 11'd1;
      configuration.level_height[3] = 11'd1;
      write_configuration(configuration);
      mixed = plan_tile(1, ANCHOR_ANY, QUERY_EXTREME);
      empty = plan_tile(1, ANCHOR_NONE, QUERY_ANY);

      // Put four anchors where only the wide camera sees them, at depths above 2^30
      for (int a = 60; a < 64; a++) begin
        tile_anchors[mixed][a] = {16'($urandom), 16'(random_range(28000, 30000)), 16'(random_range(30500, 32767)),
                                  16'(-int'(random_range(1000, 3000)))};
      end
      push_tile(mixed);
      push_tile(empty);
      fork
        poll_status();
        wait_done("edges", 300000);
      join
      check_status(32'h1, 32'h7);

      // Only the unit camera sees the anchors at (-1, 0, 0), at a depth sum of exactly 1
      step("anchors at a depth sum of 1");
      configuration = make_configuration(1, 5, 2, 1024, 512);
      write_configuration(configuration);
      unit = plan_tile(1, ANCHOR_NONE, QUERY_ANY);
      for (int a = 0; a < 64; a += 21) begin
        tile_anchors[unit][a] = {16'($urandom), 16'd0, 16'd0, -16'sd1};
      end
      push_tile(unit);
      wait_done("unit depth", 100000);
      check_status(32'h1, 32'h7);

      // the stimulus must have reached every edge
      step("checking that every edge case was reached");
      $display("edges: %0d invalid anchors, taps off the map %0d left, %0d right, %0d above, %0d below",
               run_stats.invalid_anchors, run_stats.taps_left, run_stats.taps_right, run_stats.taps_above,
               run_stats.taps_below);
      $display("edges: %0d saturated scores (%0d low), %0d equal-score queries, %0d empty queries, %0d deep anchors",
               run_stats.saturated_scores, run_stats.saturated_low, run_stats.equal_score_queries,
               run_stats.empty_queries, run_stats.deep_anchors);
      $display("edges: %0d anchors at a depth sum of 1", run_stats.unit_depth_anchors);
      if (run_stats.invalid_anchors < 64 + 1) fail("edges: no anchor outside every camera in a mixed tile");
      if (run_stats.taps_left == 0) fail("edges: no tap left of a map");
      if (run_stats.taps_right == 0) fail("edges: no tap right of a map");
      if (run_stats.taps_above == 0) fail("edges: no tap above a map");
      if (run_stats.taps_below == 0) fail("edges: no tap below a map");
      if (run_stats.saturated_low == 0) fail("edges: no score saturated low");
      if (run_stats.saturated_scores <= run_stats.saturated_low) fail("edges: no score saturated high");
      if (run_stats.equal_score_queries < 16) fail("edges: no tile with all scores equal");
      if (run_stats.empty_queries < 16) fail("edges: no query without a valid key");
      if (run_stats.deep_anchors < 4) fail("edges: fewer than 4 anchors with a depth of 2^30 or more");
      if (run_stats.unit_depth_anchors < 4) fail("edges: fewer than 4 anchors at a depth sum of 1");
    endtask

    static task automatic run_heads();
      tile_config_t configuration;
      int first;
      int second;
      stimulus::make_calibration(calibration);

      // eight heads on eight cameras, with a large head stride
      step("a tile of eight heads");
      configuration = make_configuration(8, 8, 3, 64, 64);
      configuration.head_stride = 32'h0765_4380;
      start_engine(configuration);
      first = plan_tile(8);
      push_tile(first);
      wait_started(first);

      // three heads on seven cameras
      step("a tile of three heads");
      configuration = make_configuration(3, 7, 1, 300, 150);
      write_configuration(configuration);
      second = plan_tile(3, ANCHOR_ANY, QUERY_SMALL);
      push_tile(second);
      fork
        poll_status();
        wait_done("heads", 900000);
      join
      check_status(32'h1, 32'h7);
      if (result_heads_received != 11) begin
        fail($sformatf("heads: %0d result heads, expected 11", result_heads_received));
      end
    endtask

    static task automatic wait_accepted(string what, longint limit = 100000);
      longint start;
      start = cycle;
      while (query_queue.size() > 0 || qry_tvalid) begin
        @(posedge core_clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: query beats not taken after %0d cycles", what, limit));
          return;
        end
      end
    endtask

    // Wait for the results expected so far, while later tiles may still wait in the stream
    static task automatic wait_results(string what, longint limit = 200000);
      longint start;
      start = cycle;
      while (result_heads.size() > 0 || bridge_request.size() > 0) begin
        @(posedge core_clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: %0d result heads still missing after %0d cycles", what, result_heads.size(), limit));
          return;
        end
      end
    endtask

    static task automatic wait_idle(string what);
      bit [31:0] status;
      status = 0;
      for (int poll = 0; poll < 50 && status[0] == 1'b0; poll++) begin
        read_register(ADDR_STATUS, status);
      end
      if (status[0] != 1'b1) begin
        fail($sformatf("%s: STATUS.IDLE stays 0", what));
      end
    endtask

    // FRAME_ERR is set, a write of 0 keeps it and a write of 1 clears it
    static task automatic expect_frame_error(string what);
      wait_accepted(what);
      wait_cycles(20);
      check_status(32'h2, 32'h2);
      write_register(ADDR_STATUS, 32'h1);
      check_status(32'h2, 32'h2);
      write_register(ADDR_STATUS, 32'h2);
      check_status(32'h0, 32'h2);
      $display("cycle %0d: %s: FRAME_ERR set and cleared", cycle, what);
    endtask

    // the next query beat is taken at this rising edge
    static task automatic wait_query_edge(bit start_only);
      longint start;
      start = cycle;
      do begin
        @(posedge core_clk);
        if (cycle - start > 100000) begin
          fail("no query beat taken");
          return;
        end
      end while (!(query_taken && (!start_only || query_queue[0].start)));
    endtask

    static task automatic check_defaults();
      check_register(ADDR_CTRL, 32'h0);
      check_register(ADDR_HEADS, 32'h0);
      check_register(ADDR_CAMERAS, 32'h0);
      check_register(ADDR_SCALE, 32'h40);
      check_register(ADDR_STRIDE, 32'h0);
      for (int level = 0; level < 4; level++) begin
        check_register(12'(ADDR_LEVEL + 4 * level), 32'h0001_0001);
      end
      check_status(32'h0, 32'h6);
    endtask

    static task automatic run_malformed();
      tile_config_t configuration;
      longint beats;
      int tile;
      int eaten;
      int aborted;
      int next;
      stimulus::make_calibration(calibration);
      configuration = make_configuration(1, 4, 3, 64, 48);
      start_engine(configuration);

      // a query block before any anchor block
      step("a query block before any anchor block");
      tile = plan_tile(1);
      push_query_block(tile, 0);
      expect_frame_error("query block first");

      // anchor blocks with an early qry_tlast, a late one, and a flipped qry_tuser
      // A tile whose anchor block is dropped never runs, so any request from it fails the run
      step("anchor blocks with an early qry_tlast, a late one, and a flipped qry_tuser");
      tile = plan_tile(1);
      push_anchor_block(tile, BLOCK_EARLY_LAST);
      expect_frame_error("anchor block of 10 beats");
      tile = plan_tile(1);
      push_anchor_block(tile, BLOCK_LATE_LAST);
      expect_frame_error("anchor block of 18 beats");
      tile = plan_tile(1);
      push_anchor_block(tile, BLOCK_USER_FLIP);
      expect_frame_error("anchor block with qry_tuser = 0 in beat 5");

      // A query block without qry_tlast: the drop runs through the next anchor block
      step("a query block without qry_tlast");
      tile = plan_tile(1);
      tile_abort_head[tile] = 0;
      eaten = plan_tile(1);
      push_anchor_block(tile);
      push_query_block(tile, 0, BLOCK_MISSING_LAST);
      push_anchor_block(eaten, BLOCK_NOT_STARTING);
      expect_frame_error("query block without qry_tlast");

      // query blocks with an early and a late qry_tlast
      step("query blocks with an early and a late qry_tlast");
      tile = plan_tile(1);
      tile_abort_head[tile] = 0;
      push_anchor_block(tile);
      push_query_block(tile, 0, BLOCK_EARLY_LAST);
      expect_frame_error("query block of 20 beats");
      tile = plan_tile(1);
      tile_abort_head[tile] = 0;
      push_anchor_block(tile);
      push_query_block(tile, 0, BLOCK_LATE_LAST);
      expect_frame_error("query block of 34 beats");

      // an anchor block where a query block is expected
      step("an anchor block where a query block is expected");
      tile = plan_tile(1);
      tile_abort_head[tile] = 0;
      eaten = plan_tile(1);
      push_anchor_block(tile);
      push_anchor_block(eaten, BLOCK_NOT_STARTING);
      expect_frame_error("anchor block in place of a query block");
      if (tile_started[eaten]) begin
        fail("a dropped anchor block started a tile");
      end

      // Abort head 3 of a four-head tile: heads 0 to 2 give results, and the next tile runs
      step("abort of head 3 of a four-head tile");
      configuration.heads_m1 = 3'd3;
      write_configuration(configuration);
      aborted = plan_tile(4);
      tile_abort_head[aborted] = 3;
      push_anchor_block(aborted);
      for (int head = 0; head < 3; head++) begin
        push_query_block(aborted, head);
      end
      push_query_block(aborted, 3, BLOCK_USER_FLIP);
      wait_started(aborted);
      configuration.heads_m1 = 3'd0;
      configuration.scale = 8'd5;
      write_configuration(configuration);
      next = plan_tile(1);
      push_tile(next);
      wait_done("abort of head 3", 300000);
      check_status(32'h3, 32'h3);
      clear_status();
      if (result_heads_received != 4) begin
        fail($sformatf("malformed: %0d result heads, expected 4", result_heads_received));
      end

      // With ENABLE = 0 the first beat of any block is held off while an anchor block is
      // expected; once enabled, the query block is taken and dropped
      step("a query block where an anchor block is expected, with ENABLE = 0");
      set_enable(1'b0);
      tile = plan_tile(1);
      beats = query_beats_accepted;
      push_query_block(tile, 0);
      wait_cycles(500);
      if (query_beats_accepted != beats) begin
        fail("a block was taken while ENABLE = 0 and an anchor block was expected");
      end
      set_enable(1'b1);
      wait_accepted("query block after ENABLE = 1", 2000);
      wait_cycles(20);
      check_status(32'h3, 32'h3);
    endtask

    static task automatic run_calib();
      tile_config_t configuration;
      tile_config_t second;
      bit [31:0] data;
      bit [31:0] lanes;
      int first_tile;
      int second_tile;
      int third_tile;
      longint beats;

      // register map after reset
      step("register map after reset");
      read_register(ADDR_LANES, lanes);
      if (lanes != 32'd16 && lanes != 32'd32) begin
        fail($sformatf("LANES reads %08h", lanes));
      end
      check_defaults();
      check_status(32'h1, 32'hffff_ffff);
      read_register(12'h01c, data, SLVERR);
      if (data != 0) fail("an unlisted address reads nonzero");
      read_register(12'h030, data, SLVERR);
      read_register(12'h7fc, data, SLVERR);
      write_register(12'h01c, 32'hffff_ffff, SLVERR);
      write_register(12'h400, 32'hffff_ffff, SLVERR);
      write_register(ADDR_LANES, 32'h0, OKAY);
      check_register(ADDR_LANES, lanes);
      write_register(ADDR_STATUS, 32'hffff_fff9, OKAY);
      check_status(32'h1, 32'hffff_ffff);
      read_register(ADDR_CALIB, data, SLVERR);
      if (data != 0) fail("the calibration window reads nonzero");
      read_register(12'h9fc, data, SLVERR);

      // byte strobes
      step("byte strobes");
      write_register(ADDR_STRIDE, 32'hffff_ffff, OKAY, 4'b0101);
      check_register(ADDR_STRIDE, 32'h00ff_00ff);
      write_register(ADDR_STRIDE, 32'h1234_5678, OKAY, 4'b1010);
      check_register(ADDR_STRIDE, 32'h12ff_56ff);
      write_register(12'(ADDR_LEVEL + 4), 32'hffff_ffff, OKAY, 4'b0011);
      check_register(12'(ADDR_LEVEL + 4), 32'h0001_07ff);
      write_register(ADDR_SCALE, 32'hffff_ff12, OKAY, 4'b1110);
      check_register(ADDR_SCALE, 32'h40);

      // unused bits read 0
      write_register(ADDR_HEADS, 32'hffff_ffff);
      check_register(ADDR_HEADS, 32'h7);
      write_register(ADDR_CAMERAS, 32'hffff_fff9);
      check_register(ADDR_CAMERAS, 32'h1);
      write_register(ADDR_SCALE, 32'hffff_ffff);
      check_register(ADDR_SCALE, 32'hff);
      write_register(12'(ADDR_LEVEL + 12), 32'hffff_ffff);
      check_register(12'(ADDR_LEVEL + 12), 32'h07ff_07ff);

      // A read in the cycle of a write to the same register returns the old value
      step("read and write of one register together");
      write_register(ADDR_STRIDE, 32'h0000_1000);
      for (int trial = 0; trial < 4; trial++) begin
        bit [31:0] old_value;
        bit [31:0] new_value;
        old_value = shadow_register[ADDR_STRIDE / 4];
        new_value = old_value + 32'h80;
        post_write(ADDR_STRIDE, new_value);
        read_register(ADDR_STRIDE, data);
        while (write_busy || write_queue.size() > 0) begin
          @(posedge core_clk);
        end
        $display("cycle %0d: read at edge %0d, write at %0d and %0d, response at %0d", cycle, ar_edge, aw_edge,
                 w_edge, b_edge);
        if (ar_edge <= w_edge && ar_edge <= aw_edge) begin
          if (data != old_value) fail($sformatf("read with the write: %08h, expected the old value %08h", data, old_value));
        end else if (ar_edge > b_edge) begin
          if (data != new_value) fail($sformatf("read after the write: %08h, expected %08h", data, new_value));
        end else begin
          $display("cycle %0d: read between the write handshakes and the response, not checked", cycle);
        end
        wait_cycles(trial);
      end

      // the table takes writes while disabled and idle
      step("the table takes writes while disabled and idle");
      stimulus::make_calibration(calibration);
      configuration = make_configuration(1, 5, 3, 80, 60);
      start_engine(configuration);
      check_configuration_registers();

      // refused while enabled, even when idle: table, staging and CALIB_ERR
      step("refused while enabled, even when idle: table, staging and CALIB_ERR");
      write_register(ADDR_CALIB, 32'h1111_1111, SLVERR);
      write_register(ADDR_CALIB + 12'h4, 32'h2222_2222, SLVERR);
      check_status(32'h5, 32'h7);
      clear_status();
      check_status(32'h1, 32'h7);

      // refused while a tile runs
      step("refused while a tile runs");
      first_tile = plan_tile(1);
      push_tile(first_tile);
      wait_started(first_tile);
      wait_cycles(200);
      set_enable(1'b0);
      write_register(ADDR_CALIB + 12'd8 * 12'd24, 32'h3333_3333, SLVERR);
      write_register(ADDR_CALIB + 12'd8 * 12'd24 + 12'd4, 32'h0444_4444, SLVERR);
      write_register(ADDR_CALIB, 32'h5555_5555, SLVERR);
      write_register(ADDR_CALIB + 12'h4, 32'h6666_6666, SLVERR);
      check_status(32'h4, 32'h7);
      clear_status();

      // a new configuration during the gather is for the next tile only
      step("a new configuration during the gather is for the next tile only");
      second = make_configuration(1, 3, 7, 33, 17);
      write_configuration(second);
      second_tile = plan_tile(1);
      push_tile(second_tile);

      // ENABLE = 0: the first tile finishes, the second waits
      step("ENABLE = 0 while the first tile finishes and the second waits");
      wait_results("tile under ENABLE = 0");
      wait_idle("ENABLE = 0");
      beats = query_beats_accepted;
      wait_cycles(400);
      if (tile_started[second_tile] || query_beats_accepted != beats) begin
        fail("an anchor block was taken while ENABLE = 0");
      end

      // Write one base row through its high word alone, so that it takes the staged low word.
      // A refused write must have left the staging register alone.
      step("a base row written through its high word alone");
      write_register(ADDR_CALIB + 12'd8 * 12'd24 + 12'd4, 32'h0123_4580, OKAY);
      calibration[5] = 64'h0000_0000_0100_0000;
      write_register(ADDR_CALIB + 12'd8 * 12'd5, calibration[5][31:0], OKAY);
      write_register(ADDR_CALIB + 12'd8 * 12'd5 + 12'd4, calibration[5][63:32], OKAY);
      check_status(32'h1, 32'h7);

      // enable: the second tile starts with its own configuration and the new rows
      step("ENABLE = 1: the second tile starts");
      set_enable(1'b1);
      wait_started(second_tile);

      // a scale change between tiles
      step("a scale change between tiles");
      write_register(ADDR_SCALE, 32'd1);
      third_tile = plan_tile(1, ANCHOR_ANY, QUERY_SMALL);
      push_tile(third_tile);
      wait_done("calib", 300000);
      if (tile_config[second_tile].scale != 8'd7 || tile_config[third_tile].scale != 8'd1) begin
        fail("bench: the scale of the second and third tiles is not as planned");
      end
    endtask

    static task automatic run_core_reset();
      tile_config_t configuration;
      int tile;
      longint beats;
      stimulus::make_calibration(calibration);
      configuration = make_configuration(1, 4, 3, 50, 40);
      start_engine(configuration);

      // in beat 9 of an anchor block
      step("core reset in beat 9 of an anchor block");
      tile = plan_tile(1);
      beats = query_beats_accepted;
      push_tile(tile);
      while (query_beats_accepted < beats + 9) begin
        @(posedge core_clk);
      end
      core_reset(4, 1'b1);

      // the first block after the reset comes at once, and is an anchor block
      step("an anchor block in the first cycle after the reset");
      tile = plan_tile(1);
      push_tile(tile);
      check_configuration_registers();
      wait_started(tile);

      // in the gather
      step("core reset in the gather");
      while (requests_accepted < 40 || beats_sent < 200) begin
        @(posedge core_clk);
      end
      core_reset();
      tile = plan_tile(1);
      push_tile(tile);
      wait_started(tile);

      // in the result head
      step("core reset in a result head");
      while (result_beat < 20) begin
        @(posedge core_clk);
      end
      core_reset();
      tile = plan_tile(1);
      push_tile(tile);
      wait_done("core reset", 200000);
      check_configuration_registers();
      if (result_heads_received != 1) begin
        fail($sformatf("core_reset: %0d complete result heads, expected 1", result_heads_received));
      end
    endtask

    static task automatic run_cfg_reset();
      tile_config_t configuration;
      bit given;
      int tile;
      int second;
      longint beats;
      stimulus::make_calibration(calibration);
      configuration = make_configuration(1, 5, 5, 70, 50);
      write_calibration(calibration);
      write_configuration(configuration);

      // a frame error, which the reset must clear
      step("a frame error for the reset to clear");
      set_enable(1'b1);
      tile = plan_tile(1);
      push_query_block(tile, 0);
      wait_accepted("frame error");
      wait_cycles(20);
      check_status(32'h2, 32'h2);
      set_enable(1'b0);

      // A reset at the edge of the write handshakes: the row changes only if the response was given
      step("cfg reset at the calibration write handshakes");
      write_register(ADDR_CALIB, 32'h7fff_7fff);
      hold_bready = 1'b1;
      post_write(ADDR_CALIB + 12'h4, 32'h7fff_7fff);
      while (!(write_busy && (aw_done || aw_taken) && (w_done || w_taken))) begin
        @(posedge core_clk);
      end
      #(period_ns / 8.0);
      given = bvalid_seen || axil_bvalid;
      cfg_reset(4, 1'b1);
      hold_bready = 1'b0;
      step($sformatf("reset in the calibration write, response %0s", given ? "given" : "not given"));
      if (given) begin
        shadow_write(ADDR_CALIB + 12'h4, 32'h7fff_7fff, 4'hf);
      end

      // the first access after the reset, then the defaults
      step("the first access after the reset, then the defaults");
      check_register(ADDR_SCALE, 32'h40);
      check_defaults();

      // The staging register keeps its word through the reset, so a high word alone commits it
      step("a row committed through the word staged before the reset");
      write_register(ADDR_CALIB + 12'h4, calibration[0][63:32]);
      write_configuration(configuration);
      set_enable(1'b1);

      // in traffic and in a write: the tile keeps its configuration
      step("cfg reset during a tile and a write");
      tile = plan_tile(1);
      push_tile(tile);
      wait_started(tile);
      while (requests_accepted < 30) begin
        @(posedge core_clk);
      end
      hold_bready = 1'b1;
      post_write(ADDR_SCALE, 32'h11);
      while (!(write_busy && aw_done && w_done)) begin
        @(posedge core_clk);
      end
      cfg_reset(4, 1'b1);
      hold_bready = 1'b0;
      check_status(32'h0, 32'h7);
      check_defaults();

      // the next tile waits for ENABLE
      step("the next tile waits for ENABLE");
      second = plan_tile(1);
      push_tile(second);
      wait_results("tile across the cfg reset");
      wait_idle("after the cfg reset");
      beats = query_beats_accepted;
      wait_cycles(400);
      if (tile_started[second] || query_beats_accepted != beats) begin
        fail("an anchor block was taken after the cfg reset with ENABLE = 0");
      end
      configuration = make_configuration(1, 2, 9, 120, 90);
      write_configuration(configuration);
      set_enable(1'b1);
      wait_done("cfg reset", 200000);
    endtask

    static task automatic run_resets();
      tile_config_t configuration;
      int tile;
      int probe;
      bit given;
      bit [31:0] status;
      stimulus::make_calibration(calibration);
      configuration = make_configuration(1, 3, 4, 60, 45);
      start_engine(configuration);

      // both resets in traffic, with a tile and a write in the first cycles after them
      step("both resets in traffic");
      tile = plan_tile(1);
      push_tile(tile);
      wait_started(tile);
      while (requests_accepted < 20) begin
        @(posedge core_clk);
      end
      tile = plan_tile(1);
      both_resets(tile);
      check_defaults();
      write_configuration(configuration);
      set_enable(1'b1);
      wait_done("both resets", 200000);

      // cfg reset at each phase of an ENABLE write: the tile starts exactly when the response was given
      step("cfg reset at each phase of an ENABLE write");
      check_enable_at_start = 1'b0;
      for (int phase = 0; phase < 8; phase++) begin
        set_enable(1'b0);
        write_configuration(configuration);
        probe = plan_tile(1);
        push_tile(probe);
        wait_cycles(10);

        // stand on a rising edge of cfg_clk, offer the write, and reset 0 to 7 cycles later
        do begin
          @(posedge core_clk);
          #(period_ns / 8.0);
        end while (!cfg_clk);
        post_write(ADDR_CTRL, 32'h1);
        repeat (phase) begin
          @(posedge core_clk);
          #(period_ns / 8.0);
        end
        given = bvalid_seen || axil_bvalid;
        cfg_reset(4, 1'b1);
        wait_cycles(60);
        $display("cycle %0d: phase %0d: response %0s, tile %0s", cycle, phase, given ? "given" : "not given",
                 tile_started[probe] ? "started" : "not started");
        if (given != tile_started[probe]) begin
          fail($sformatf("cfg reset %0d cycles after the ENABLE write: response %0s but the tile %0s", phase,
                         given ? "given" : "not given", tile_started[probe] ? "started" : "did not start"));
        end
        check_register(ADDR_CTRL, 32'h0);
        core_reset();
        wait_cycles(4);
      end
      check_enable_at_start = 1'b1;

      // core reset at each phase after a frame error: the error stays recorded
      step("core reset at each phase after a frame error");
      write_configuration(configuration);
      set_enable(1'b1);
      for (int phase = 0; phase < 8; phase++) begin
        tile = plan_tile(1);
        push_beat(query_beat(tile, 0, 0), 1'b0, 1'b1, 1'b0, tile);
        wait_query_edge(1'b0);
        repeat (phase) @(posedge core_clk);
        core_reset(4, 1'b1);
        wait_cycles(10);
        check_status(32'h3, 32'h3);
        clear_status();
      end

      // core reset at each phase after a tile start: IDLE, and nothing more of the tile
      step("core reset at each phase after a tile start");
      set_enable(1'b1);
      for (int phase = 0; phase < 8; phase++) begin
        tile = plan_tile(1);
        push_tile(tile);
        wait_query_edge(1'b1);
        repeat (phase) @(posedge core_clk);
        core_reset(4, 1'b1);
        wait_cycles(30);
        check_status(32'h1, 32'h7);
      end

      // IDLE while the engine is held in reset
      step("IDLE while the engine is held in reset");
      tile = plan_tile(1);
      push_tile(tile);
      wait_started(tile);
      fork
        core_reset(80);
        begin
          wait_cycles(30);
          check_status(32'h1, 32'h1);
        end
      join

      // core reset at each phase of an ENABLE write: the register takes it, and the next tile starts
      step("core reset at each phase of an ENABLE write");
      for (int phase = 0; phase < 8; phase++) begin
        set_enable(1'b0);
        tile = plan_tile(1);
        push_tile(tile);
        post_write(ADDR_CTRL, 32'h1);
        while (!(write_busy && w_done)) begin
          @(posedge core_clk);
        end
        repeat (phase) @(posedge core_clk);
        core_reset(4, 1'b1);
        wait_cycles(20);
        check_register(ADDR_CTRL, 32'h1);
        tile = plan_tile(1);
        push_tile(tile);
        wait_started(tile, 2000);
        core_reset();
      end

      // cfg reset at each phase after a frame error: the reset clears it
      step("cfg reset at each phase after a frame error");
      for (int phase = 0; phase < 8; phase++) begin
        set_enable(1'b1);
        tile = plan_tile(1);
        push_beat(query_beat(tile, 0, 0), 1'b0, 1'b1, 1'b0, tile);
        wait_query_edge(1'b0);
        repeat (phase) @(posedge core_clk);
        cfg_reset(4, 1'b1);
        wait_cycles(20);
        check_status(32'h0, 32'h2);
      end

      // A frame error whose block ends while cfg_rst_n is asserted is not recorded
      step("frame errors during a cfg reset");
      for (int phase = 0; phase < 8; phase++) begin
        longint asserted;
        longint released;
        set_enable(1'b1);
        tile = plan_tile(1);
        @(posedge core_clk);
        #(period_ns / 4.0);
        cfg_rst_n = 1'b0;
        asserted = cycle;
        repeat (phase) @(posedge core_clk);
        push_beat(query_beat(tile, 0, 0), 1'b0, 1'b1, 1'b0, tile);
        repeat (8 - phase) @(posedge core_clk);
        #(period_ns / 4.0);
        cfg_rst_n = 1'b1;
        released = cycle;
        cfg_release_cycle = cycle;
        shadow_defaults();
        if (query_queue.size() > 0) begin
          set_enable(1'b1);
        end
        wait_accepted("frame error after a cfg reset", 2000);
        wait_cycles(20);
        $display("cycle %0d: phase %0d: block ended at edge %0d, reset from %0d to %0d", cycle, phase, query_edge,
                 asserted, released);
        if (query_edge > asserted && query_edge <= released) begin
          check_status(32'h0, 32'h2);
        end else begin
          check_status(32'h2, 32'h2);
        end
        clear_status();
      end

      // a tile after all of it
      step("a last tile");
      write_configuration(configuration);
      set_enable(1'b1);
      tile = plan_tile(1);
      push_tile(tile);
      wait_done("resets", 200000);
    endtask

    static task automatic run_test();
      case (test_name)
        "workload": run_workload();
        "stalls": run_stalls();
        "toggle": run_toggle();
        "edges": run_edges();
        "malformed": run_malformed();
        "calib": run_calib();
        "core_reset": run_core_reset();
        "cfg_reset": run_cfg_reset();
        "resets": run_resets();
      "heads": run_heads();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  // ----------------------------------------------------------------------------------------------
  // main

  always @(posedge core_clk) begin
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle - last_progress > QUIET_LIMIT) begin
      fail($sformatf("watchdog: no transfer on any stream for %0d cycles", QUIET_LIMIT));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("cva_tb: test %s, seed %0d", test_name, seed);
    shadow_defaults();
    shadow_staging = '0;
    run_stats = '0;

    // the model first
    if (self_check() != 0 || clamp_check() != 0) begin
      fail("reference model self check");
    end

    // both resets from the start, held well past their minimum
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    steps::wait_cycles(12);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    core_release_cycle = cycle;
    cfg_release_cycle = cycle;
    steps::wait_cycles(4);

    steps::run_test();

    steps::wait_cycles(20);
    if (query_queue.size() != 0 || result_heads.size() != 0) begin
      fail("stimulus or expected results left at the end of the run");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
