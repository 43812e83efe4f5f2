// qry_tready around a stop on a dropped block

`timescale 1ns / 1ps

module stop_tready_tb;

  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam int MAX_ERRORS = 10;
  localparam longint MAX_CYCLES = 300000;
  localparam int WAIT_LIMIT = 3000;

  // HEADS stays at its reset value
  localparam int TILE_HEADS = 1;

  // ports
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         qry_tvalid = 1'b0;
  logic         qry_tready;
  logic         qry_tlast = 1'b0;
  logic         qry_tuser = 1'b0;
  logic [255:0] qry_tdata = '0;
  logic         tap_valid;
  logic [127:0] tap_addr;
  logic         feat_credit;
  logic         res_tvalid;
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
  logic [15:0]  scan_out;

  // Tap requests are never taken, so a started tile waits at its first request
  // until the next core reset clears it.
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
    .tap_ready    (1'b0),
    .tap_addr     (tap_addr),
    .feat_valid   (1'b0),
    .feat_data    (256'd0),
    .feat_credit  (feat_credit),
    .res_tvalid   (res_tvalid),
    .res_tready   (1'b1),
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  real period_ns = 1.25;
  real cfg_delay_ns = 0.0;
  int unsigned seed = 1;
  longint cycle = 0;
  int errors = 0;
  longint first_error_cycle = -1;
  string first_error = "";

  // Toggle cfg_clk on every core_clk rising edge, late by +cfg_delay_ps if given.
  // The edges are counted ahead of each rising edge, so cycle N starts at edge N.
  // The RTL has no clock-to-output delay, so with a delay the cfg_clk registers take
  // what core_clk registers launch on the same edge, as a hold violation would, and
  // a dropped block's flag reaches them one cfg_clk edge early. The rules then fail.
  initial begin
    int delay_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    if ($value$plusargs("cfg_delay_ps=%d", delay_ps)) begin
      cfg_delay_ns = delay_ps / 1000.0;
    end
    forever begin
      #(period_ns / 2.0);
      cycle++;
      core_clk = 1'b1;
      if (cfg_delay_ns > 0.0) begin
        cfg_clk <= #(cfg_delay_ns) ~cfg_clk;
      end else begin
        cfg_clk = ~cfg_clk;
      end
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    $display("stop_tready: ERROR cycle %0d: %s", cycle, message);
    if (first_error_cycle < 0) begin
      first_error_cycle = cycle;
      first_error = message;
    end
    if (errors >= MAX_ERRORS) begin
      $display("stop_tready: stopping after %0d errors", errors);
      $display("STOP_TREADY FAIL cycle %0d: %s", first_error_cycle, first_error);
      $fatal(1);
    end
  endfunction

  // ----------------------------------------------------------------------------------------------
  // AXI4-Lite state

  typedef struct packed {
    bit        read;
    bit [11:0] address;
    bit [31:0] data;
  } axil_op_t;

  axil_op_t axil_queue [$];
  axil_op_t axil_op = '0;
  bit axil_busy = 1'b0;
  bit aw_taken = 1'b0;
  bit w_taken = 1'b0;
  bit ar_taken = 1'b0;
  bit b_taken = 1'b0;
  bit r_taken = 1'b0;
  bit [1:0] response_taken;
  logic [31:0] rdata_taken;
  logic [31:0] read_value;
  int axil_done = 0;
  int axil_issued = 0;

  // ----------------------------------------------------------------------------------------------
  // Reference of qry_tready, from the port rules alone

  typedef enum int {
    HELD_RESET,
    HELD_BEAT,
    OPEN_IN_BLOCK,
    OPEN_QUERY,
    HELD_ENABLE,
    HELD_STOP_FLAG,
    OPEN_ANCHOR
  } reason_t;

  // register copy, as it stands in the current cycle
  bit ctrl_enable = 1'b0;
  bit ctrl_stop = 1'b0;
  bit stop_before_edge = 1'b0;

  // Under release 2.0.1's rule the ready takes ENABLE from the cycle before. From
  // release 2.0.3 (+rule=2.0.3) it follows ENABLE as it stands before the edge that
  // takes the beat. The stop flag keeps its timing in both.
  string rule = "2.0.1";
  bit enable_without_lag = 1'b0;

  // block checker at the port
  bit expect_query = 1'b0;
  bit in_block = 1'b0;
  bit block_anchor = 1'b0;
  int block_beats = 0;
  bit dropping = 1'b0;
  int queries_left = 0;
  longint busy_until = 0;
  int tiles_since_reset = 0;

  // cfg_clk rising edges are the core_clk edges of this parity
  int cfg_parity = -1;

  // dropped blocks: the edge that took each breaking beat, and the cfg_clk edge that
  // takes its flag into the registers
  longint break_edges [$];
  longint flag_edges [$];
  longint last_break = -100;
  longint last_flag_edge = -100;

  longint release_edge = -100;
  longint write_edge = -100;
  longint anchor_taken_edge = -1;
  bit bvalid_before = 1'b0;
  reason_t reason = HELD_RESET;
  bit expected_ready = 1'b0;
  int stops = 0;
  int flag_refusals = 0;

  function automatic bit is_cfg_edge(longint edge_number);
    return cfg_parity >= 0 && int'(edge_number % 2) == cfg_parity;
  endfunction

  // A breaking beat checked in the cycle after its edge raises the flag for the next
  // two cycles, and the first cfg_clk edge at least two edges after the beat takes it.
  function automatic longint flag_edge_of(longint beat_edge);
    longint edge_number;
    edge_number = beat_edge + 2;
    if (!is_cfg_edge(edge_number)) begin
      edge_number++;
    end
    return edge_number;
  endfunction

  function automatic bit flag_up(longint in_cycle);
    foreach (break_edges[i]) begin
      if (in_cycle - break_edges[i] == 1 || in_cycle - break_edges[i] == 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // qry_tready of the current cycle. It is registered, so the flag term is that of
  // the cycle before, and so is ENABLE under the rule of release 2.0.1; a beat holds
  // it low for the cycles of its write. Under the later rule the flag is named first,
  // because on the edge where the stop clears ENABLE both terms refuse.
  function automatic void expect_ready();
    bit stop_flag;
    stop_flag = stop_before_edge && flag_up(cycle - 1);
    if (!core_rst_n || cycle < release_edge + 3) begin
      reason = HELD_RESET;
    end else if (cycle < busy_until) begin
      reason = HELD_BEAT;
    end else if (dropping || in_block) begin
      reason = OPEN_IN_BLOCK;
    end else if (expect_query) begin
      reason = OPEN_QUERY;
    end else if (enable_without_lag && stop_flag) begin
      reason = HELD_STOP_FLAG;
    end else if (!ctrl_enable) begin
      reason = HELD_ENABLE;
    end else if (stop_flag) begin
      reason = HELD_STOP_FLAG;
    end else begin
      reason = OPEN_ANCHOR;
    end
    expected_ready = reason inside {OPEN_IN_BLOCK, OPEN_QUERY, OPEN_ANCHOR};
  endfunction

  function automatic string reason_name(reason_t value);
    case (value)
      HELD_RESET: return "core reset";
      HELD_BEAT: return "previous beat still in the writer";
      OPEN_IN_BLOCK: return "inside a block";
      OPEN_QUERY: return "first beat of a query block, bank free";
      HELD_ENABLE: return "first beat of an anchor block, ENABLE 0";
      HELD_STOP_FLAG: return "first beat of an anchor block, STOP_ON_ERR 1 and a dropped block's flag up";
      default: return "first beat of an anchor block, ENABLE 1";
    endcase
  endfunction

  // Take the register changes of the edge that started this cycle: a write whose
  // response rose there, then a dropped block's flag
  function automatic void take_cfg_edge();
    bit stop_before;
    stop_before = ctrl_stop;
    if (axil_bvalid === 1'b1 && !bvalid_before) begin
      if (axil_op.address == ADDR_CTRL) begin
        ctrl_enable = axil_op.data[0];
        ctrl_stop = axil_op.data[1];
        write_edge = cycle;
      end
    end
    bvalid_before = axil_bvalid === 1'b1;
    while (flag_edges.size() > 0 && flag_edges[0] <= cycle) begin
      if (flag_edges[0] == cycle && stop_before && ctrl_enable) begin
        ctrl_enable = 1'b0;
        stops++;
        $display("stop_tready: cycle %0d: the dropped block clears ENABLE", cycle);
      end
      void'(flag_edges.pop_front());
    end
    while (break_edges.size() > 0 && break_edges[0] < cycle - 4) begin
      void'(break_edges.pop_front());
    end
  endfunction

  function automatic void checker_reset();
    expect_query = 1'b0;
    in_block = 1'b0;
    dropping = 1'b0;
    busy_until = 0;
    tiles_since_reset = 0;
  endfunction

  // One beat taken at an edge. A good anchor beat takes 4 cycles to write and a query
  // beat 8. A beat that is dropped is not written, and holds the ready for the one
  // cycle in which it is checked.
  function automatic void take_beat(longint edge_number, bit user, bit last);
    bit broke;
    int hold;
    hold = 1;
    if (dropping) begin
      dropping = !last;
    end else begin
      if (!in_block) begin
        broke = user == expect_query || last;
      end else begin
        broke = user != block_anchor || last != (block_beats == (block_anchor ? 15 : 31));
      end
      if (broke) begin
        if (in_block && block_anchor) begin
          anchor_taken_edge = -1;
        end
        dropping = !last;
        in_block = 1'b0;
        expect_query = 1'b0;
        break_edges.push_back(edge_number);
        last_break = edge_number;
        last_flag_edge = flag_edge_of(edge_number);
        flag_edges.push_back(last_flag_edge);
      end else begin
        hold = user ? 4 : 8;
        if (!in_block) begin
          in_block = 1'b1;
          block_anchor = user;
          block_beats = 1;
          if (user) begin
            anchor_taken_edge = edge_number;
          end
        end else if (last) begin
          in_block = 1'b0;
          if (block_anchor) begin
            expect_query = 1'b1;
            queries_left = TILE_HEADS;
            tiles_since_reset++;
            if (tiles_since_reset > 1) begin
              fail("bench: a second anchor block before a core reset, and the reference holds no anchor halves");
            end
          end else begin
            queries_left--;
            expect_query = queries_left != 0;
          end
        end else begin
          block_beats++;
        end
      end
    end
    busy_until = edge_number + hold;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // query stream source

  typedef struct packed {
    bit [255:0] data;
    bit         user;
    bit         last;
    bit [3:0]   delay;
  } beat_t;

  beat_t beats [$];
  bit query_taken = 1'b0;
  longint last_take = -100;

  // A beat is offered once delay cycles have passed since the edge of the beat before
  function automatic void query_source();
    if (!core_rst_n) begin
      beats.delete();
      query_taken = 1'b0;
      qry_tvalid = 1'b0;
      return;
    end
    if (query_taken) begin
      void'(beats.pop_front());
      qry_tvalid = 1'b0;
    end
    if (!qry_tvalid && beats.size() > 0 && cycle >= last_take + longint'(beats[0].delay)) begin
      qry_tvalid = 1'b1;
      qry_tdata = beats[0].data;
      qry_tuser = beats[0].user;
      qry_tlast = beats[0].last;
    end
    query_taken = qry_tvalid && qry_tready === 1'b1;
    if (query_taken) begin
      last_take = cycle + 1;
      take_beat(cycle + 1, qry_tuser, qry_tlast);
    end
  endfunction

  function automatic void push_beat(bit user, bit last, int delay);
    beat_t beat;
    beat.data = {8{$urandom}};
    beat.user = user;
    beat.last = last;
    beat.delay = 4'(delay);
    beats.push_back(beat);
  endfunction

  // ----------------------------------------------------------------------------------------------
  // AXI4-Lite master, run in the core_clk cycle before each cfg_clk rising edge

  function automatic void axil_master();
    if (!cfg_rst_n) begin
      return;
    end
    if (aw_taken) begin
      axil_awvalid = 1'b0;
    end
    if (w_taken) begin
      axil_wvalid = 1'b0;
    end
    if (ar_taken) begin
      axil_arvalid = 1'b0;
    end
    if (b_taken || r_taken) begin
      if (response_taken != 2'b00) begin
        fail($sformatf("access to 0x%03h answered %0d", axil_op.address, response_taken));
      end
      if (r_taken) begin
        read_value = rdata_taken;
      end
      axil_busy = 1'b0;
      axil_done++;
    end
    if (!axil_busy && axil_queue.size() > 0) begin
      axil_op = axil_queue.pop_front();
      axil_busy = 1'b1;
      if (axil_op.read) begin
        axil_arvalid = 1'b1;
        axil_araddr = axil_op.address;
      end else begin
        axil_awvalid = 1'b1;
        axil_awaddr = axil_op.address;
        axil_wvalid = 1'b1;
        axil_wdata = axil_op.data;
        axil_wstrb = 4'hf;
      end
    end
    axil_bready = 1'b1;
    axil_rready = 1'b1;
    aw_taken = axil_awvalid && axil_awready === 1'b1;
    w_taken = axil_wvalid && axil_wready === 1'b1;
    ar_taken = axil_arvalid && axil_arready === 1'b1;
    b_taken = axil_bvalid === 1'b1;
    r_taken = axil_rvalid === 1'b1;
    response_taken = b_taken ? axil_bresp : axil_rresp;
    rdata_taken = axil_rdata;
  endfunction

  // ----------------------------------------------------------------------------------------------
  // port process on the falling core_clk edge

  always @(negedge core_clk) begin
    if (cfg_parity < 0 && cfg_clk === 1'b1) begin
      cfg_parity = int'(cycle % 2);
    end

    // compare, taking the registers of this cycle before or after by the rule
    stop_before_edge = ctrl_stop;
    if (enable_without_lag) begin
      take_cfg_edge();
    end
    expect_ready();
    if (qry_tready !== expected_ready) begin
      fail($sformatf("qry_tready %b, the rules give %b (%s)", qry_tready, expected_ready, reason_name(reason)));
    end
    if (!enable_without_lag) begin
      take_cfg_edge();
    end

    query_source();
    if (qry_tvalid && reason == HELD_STOP_FLAG) begin
      flag_refusals++;
    end
    if (cfg_clk === 1'b0) begin
      axil_master();
    end
    if (cycle > MAX_CYCLES) begin
      fail($sformatf("watchdog: run longer than %0d cycles", MAX_CYCLES));
      $display("STOP_TREADY FAIL cycle %0d: %s", first_error_cycle, first_error);
      $fatal(1);
    end
  end

  // ----------------------------------------------------------------------------------------------
  // steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_axil();
    longint start;
    start = cycle;
    while (axil_done < axil_issued) begin
      @(posedge core_clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail("register access not answered");
        return;
      end
    end
  endtask

  function automatic void post_write(bit [11:0] address, bit [31:0] data);
    axil_op_t op;
    op.read = 1'b0;
    op.address = address;
    op.data = data;
    axil_queue.push_back(op);
    axil_issued++;
  endfunction

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    post_write(address, data);
    wait_axil();
  endtask

  task automatic read_register(bit [11:0] address, output logic [31:0] data);
    axil_op_t op;
    op.read = 1'b1;
    op.address = address;
    op.data = '0;
    axil_queue.push_back(op);
    axil_issued++;
    wait_axil();
    data = read_value;
  endtask

  // Assert the reset a quarter cycle after a rising edge, for its minimum length
  task automatic core_reset();
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b0;
    checker_reset();
    repeat (4) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    release_edge = cycle;
    wait_cycles(6);
  endtask

  // Stand on a rising edge of cfg_clk
  task automatic wait_cfg_edge();
    @(posedge core_clk);
    while (!is_cfg_edge(cycle)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_stream(string what);
    longint start;
    start = cycle;
    while (beats.size() > 0 || qry_tvalid) begin
      @(posedge core_clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail($sformatf("%s: %0d query beats not taken", what, beats.size()));
        return;
      end
    end
  endtask

  // A block dropped at its last beat: one query beat with qry_tlast where an anchor
  // block is expected, or an anchor block that ends at beat 10
  function automatic void push_drop(int shape);
    if (shape == 0) begin
      push_beat(1'b0, 1'b1, 0);
    end else begin
      for (int beat = 0; beat < 10; beat++) begin
        push_beat(1'b1, beat == 9, 0);
      end
    end
  endfunction

  // A tile of one head, its anchor block offered delay cycles after the beat before
  function automatic void push_tile(int delay, bit with_query);
    for (int beat = 0; beat < 16; beat++) begin
      push_beat(1'b1, beat == 15, beat == 0 ? delay : 0);
    end
    if (with_query) begin
      for (int beat = 0; beat < 32; beat++) begin
        push_beat(1'b0, beat == 31, 0);
      end
    end
  endfunction

  // coverage of the cases, by the cfg_clk phase of the flag (0: the flag rises on a
  // cfg_clk edge, 1: between two) and the write's edge against the flag's
  int stop_refused [2];
  int stop_taken_before [2];
  int write_cases [2][3];
  int write_refused_once [2];
  int trials = 0;

  // One trial from a core reset: CTRL set to ctrl_before, a dropped block and a tile
  // behind it, and with write_ctrl a write of CTRL = 3 offset cycles after the drop
  // (before it where negative). skew puts the drop one cycle later.
  task automatic trial(bit [31:0] ctrl_before, bit write_ctrl, int offset, int skew, int shape, int delay);
    int refusals;
    int stops_before;
    int phase;
    int place;
    longint drop_seen;
    longint start;
    logic [31:0] value;
    string write_text;
    string anchor_text;

    core_reset();
    write_register(ADDR_CTRL, ctrl_before);
    write_register(ADDR_STATUS, 32'h2);
    trials++;
    refusals = flag_refusals;
    stops_before = stops;
    drop_seen = last_break;
    anchor_taken_edge = -1;
    write_edge = -100;

    wait_cfg_edge();
    fork
      begin
        if (write_ctrl) begin
          wait_cycles(offset > 0 ? offset : 0);
          post_write(ADDR_CTRL, 32'h3);
        end
      end
      begin
        wait_cycles((offset < 0 ? -offset : 0) + skew);
        push_drop(shape);
        push_tile(delay, shape == 1);
      end
    join
    start = cycle;
    while (last_break == drop_seen) begin
      @(posedge core_clk);
      if (cycle - start > WAIT_LIMIT) begin
        fail("no dropped block");
        return;
      end
    end
    wait_axil();
    while (cycle < last_flag_edge + 60) begin
      @(posedge core_clk);
    end

    // CTRL against the register copy
    read_register(ADDR_CTRL, value);
    if (value !== {30'd0, ctrl_stop, ctrl_enable}) begin
      fail($sformatf("CTRL reads %08h, the rules give %08h", value, {30'd0, ctrl_stop, ctrl_enable}));
    end

    phase = is_cfg_edge(last_break + 1) ? 0 : 1;
    refusals = flag_refusals - refusals;
    anchor_text = anchor_taken_edge < 0 ? "held" : $sformatf("taken at edge %0d", anchor_taken_edge);
    write_text = "";
    if (write_ctrl) begin
      place = write_edge < last_flag_edge ? 0 : write_edge == last_flag_edge ? 1 : 2;
      write_cases[phase][place]++;
      if (place == 1 && ctrl_before[1] == 1'b0 && refusals > 0) begin
        write_refused_once[phase]++;
      end
      write_text = $sformatf(", CTRL = 3 written at edge %0d", write_edge);
    end else begin
      if (refusals > 0) begin
        stop_refused[phase]++;
      end
      if (anchor_taken_edge >= 0 && anchor_taken_edge <= last_flag_edge) begin
        stop_taken_before[phase]++;
      end
    end
    $display("stop_tready: trial %0d: CTRL %0d, drop at edge %0d with its flag rising %0s, taken at edge %0d%0s; anchor block offered at +%0d, %0s, refused %0d times by the flag, %0d stops",
             trials, ctrl_before, last_break, phase == 0 ? "on a cfg_clk edge" : "between cfg_clk edges", last_flag_edge,
             write_text, delay, anchor_text, refusals, stops - stops_before);

    // let a held tile in
    if (!ctrl_enable) begin
      write_register(ADDR_CTRL, 32'h3);
    end
    wait_stream("tile after the drop");
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("rule=%s", rule));
    $display("stop_tready: core_clk %0.3f ns, cfg_clk %0.0f ps behind it, seed %0d, ready rule of release %0s",
             period_ns, cfg_delay_ns * 1000.0, seed, rule);

    // select the ready rule
    if (rule == "2.0.3") begin
      enable_without_lag = 1'b1;
    end else if (rule != "2.0.1") begin
      $display("STOP_TREADY FAIL cycle 0: no ready rule for release %0s (2.0.1 or 2.0.3)", rule);
      $fatal(1);
    end

    // both resets from the start
    wait_cycles(12);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    release_edge = cycle;
    wait_cycles(8);

    // STOP_ON_ERR set: the tile behind the drop is taken before the flag or held
    $display("stop_tready: a dropped block with STOP_ON_ERR and ENABLE set");
    for (int shape = 0; shape < 2; shape++) begin
      for (int skew = 0; skew < 2; skew++) begin
        for (int delay = 1; delay < 5; delay++) begin
          trial(32'h3, 1'b0, 0, skew, shape, delay);
        end
      end
    end

    // a write of CTRL = 3 before, on and after the edge that takes the flag
    for (int ctrl_before = 1; ctrl_before < 4; ctrl_before += 2) begin
      $display("stop_tready: CTRL %0d written to 3 at each offset from a dropped block", ctrl_before);
      for (int offset = -6; offset < 6; offset++) begin
        for (int skew = 0; skew < 2; skew++) begin
          for (int delay = 1; delay < 4; delay++) begin
            trial(32'(ctrl_before), 1'b1, offset, skew, 0, delay);
          end
        end
      end
    end

    // every case must have been met
    for (int phase = 0; phase < 2; phase++) begin
      $display("stop_tready: flag %0s: %0d stops with a refusal by the flag, %0d tiles taken before the clearing edge, writes %0d before, %0d on and %0d after the flag's edge, %0d refusals with STOP_ON_ERR set on it",
               phase == 0 ? "on a cfg_clk edge" : "between cfg_clk edges", stop_refused[phase], stop_taken_before[phase],
               write_cases[phase][0], write_cases[phase][1], write_cases[phase][2], write_refused_once[phase]);
      if (stop_refused[phase] == 0 || stop_taken_before[phase] == 0 || write_cases[phase][0] == 0 ||
          write_cases[phase][1] == 0 || write_cases[phase][2] == 0) begin
        fail("bench: the trials did not meet every case");
      end
    end
    if (write_refused_once[1] == 0) begin
      fail("bench: no anchor block was refused with STOP_ON_ERR written on the edge that takes the flag");
    end

    if (errors == 0) begin
      $display("stop_tready: %0d trials, %0d cycles checked", trials, cycle);
      $display("STOP_TREADY PASS");
      $finish;
    end
    $display("STOP_TREADY FAIL cycle %0d: %s", first_error_cycle, first_error);
    $fatal(1);
  end

endmodule
