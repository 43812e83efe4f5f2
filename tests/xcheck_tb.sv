// Unknown control outputs after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 8;

  int cycles = 45000;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic qry_tvalid = 1'b0;
  logic qry_tlast = 1'b0;
  logic qry_tuser = 1'b0;
  logic [255:0] qry_tdata = '0;
  logic tap_ready = 1'b0;
  logic feat_valid = 1'b0;
  logic [255:0] feat_data = '0;
  logic res_tready = 1'b0;
  logic axil_awvalid = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bready = 1'b0;
  logic axil_arvalid = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_rready = 1'b0;
  logic [15:0] scan_in = '0;

  logic qry_tready;
  logic tap_valid;
  logic [127:0] tap_addr;
  logic feat_credit;
  logic res_tvalid;
  logic res_tlast;
  logic [255:0] res_tdata;
  logic axil_awready;
  logic axil_wready;
  logic axil_bvalid;
  logic [1:0] axil_bresp;
  logic axil_arready;
  logic axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic [15:0] scan_out;

  cva dut (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(core_rst_n), .cfg_rst_n(cfg_rst_n),
    .qry_tvalid(qry_tvalid), .qry_tready(qry_tready), .qry_tlast(qry_tlast), .qry_tuser(qry_tuser),
    .qry_tdata(qry_tdata),
    .tap_valid(tap_valid), .tap_ready(tap_ready), .tap_addr(tap_addr),
    .feat_valid(feat_valid), .feat_data(feat_data), .feat_credit(feat_credit),
    .res_tvalid(res_tvalid), .res_tready(res_tready), .res_tlast(res_tlast), .res_tdata(res_tdata),
    .axil_awvalid(axil_awvalid), .axil_awready(axil_awready), .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid), .axil_wready(axil_wready), .axil_wdata(axil_wdata), .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid), .axil_bready(axil_bready), .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid), .axil_arready(axil_arready), .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid), .axil_rready(axil_rready), .axil_rdata(axil_rdata), .axil_rresp(axil_rresp),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Divide cfg_clk from core_clk with rising edges aligned
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always @(posedge core_clk) cfg_clk <= ~cfg_clk;

  // Collect the control outputs, one bit each
  wire [29:0] control = {qry_tready, tap_valid, feat_credit, res_tvalid, res_tlast,
                         axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid,
                         axil_bresp, axil_rresp, scan_out};
  string control_names [30] = '{"qry_tready", "tap_valid", "feat_credit", "res_tvalid", "res_tlast",
                                "axil_awready", "axil_wready", "axil_bvalid", "axil_arready", "axil_rvalid",
                                "axil_bresp[1]", "axil_bresp[0]", "axil_rresp[1]", "axil_rresp[0]",
                                "scan_out[15]", "scan_out[14]", "scan_out[13]", "scan_out[12]",
                                "scan_out[11]", "scan_out[10]", "scan_out[9]", "scan_out[8]",
                                "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
                                "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  bit checking = 1'b0;
  int cycle = 0;
  int unknown_cycles = 0;
  int unknown_bits [30];
  int query_beats = 0;
  int tap_requests = 0;
  int credits = 0;
  int feature_beats = 0;
  int result_beats = 0;
  int register_writes = 0;
  int register_reads = 0;

  task automatic report_unknowns();
    $display("xcheck: %0d cycles checked, %0d with an unknown control output", cycle, unknown_cycles);
    for (int bit_index = 0; bit_index < 30; bit_index++) begin
      if (unknown_bits[bit_index] != 0) begin
        $display("xcheck: %s unknown in %0d cycles", control_names[bit_index], unknown_bits[bit_index]);
      end
    end
  endtask

  // Check every control output in every core cycle once both resets are released
  always @(negedge core_clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown(control)) begin
        unknown_cycles++;
        for (int bit_index = 0; bit_index < 30; bit_index++) begin
          if ($isunknown(control[29 - bit_index])) begin
            if (unknown_bits[bit_index] == 0) begin
              $display("xcheck: cycle %0d: %s is %b", cycle, control_names[bit_index], control[29 - bit_index]);
            end
            unknown_bits[bit_index]++;
          end
        end
      end
      if (cycle > cycles + 2000) begin
        report_unknowns();
        $display("XCHECK FAIL: the traffic hung, %0d register writes and %0d query beats done", register_writes, query_beats);
        $fatal(1);
      end
      if (cycle % 5000 == 0) begin
        $display("xcheck: cycle %0d: %0d query beats, %0d tap requests, %0d feature beats, %0d result beats, %0d register writes, %0d reads, %0d unknown cycles",
                 cycle, query_beats, tap_requests, feature_beats, result_beats, register_writes, register_reads, unknown_cycles);
      end
    end
  end

  // Wait for the rising edge at which a handshake completes. The handshake signals
  // are read at the falling edge before it, where they are stable.
  task automatic wait_cfg(ref logic ready);
    do @(negedge cfg_clk); while (ready !== 1'b1);
    @(posedge cfg_clk);
    #0.1;
  endtask

  task automatic wait_core(ref logic ready);
    do @(negedge core_clk); while (ready !== 1'b1);
    @(posedge core_clk);
    #0.1;
  endtask

  // AXI4-Lite master
  task automatic register_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    #0.1;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hf;
    fork
      begin
        wait_cfg(axil_awready);
        axil_awvalid = 1'b0;
      end
      begin
        wait_cfg(axil_wready);
        axil_wvalid = 1'b0;
      end
    join
    repeat ($urandom_range(2)) @(posedge cfg_clk);
    #0.1 axil_bready = 1'b1;
    wait_cfg(axil_bvalid);
    axil_bready = 1'b0;
    register_writes++;
  endtask

  task automatic register_read(input logic [11:0] address);
    @(posedge cfg_clk);
    #0.1;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    wait_cfg(axil_arready);
    axil_arvalid = 1'b0;
    repeat ($urandom_range(2)) @(posedge cfg_clk);
    #0.1 axil_rready = 1'b1;
    wait_cfg(axil_rvalid);
    axil_rready = 1'b0;
    register_reads++;
  endtask

  // Send one block on the query stream, with idle cycles between beats
  task automatic send_block(input bit anchor, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      repeat ($urandom_range(1)) @(posedge core_clk);
      #0.1;
      qry_tvalid = 1'b1;
      qry_tuser = anchor;
      qry_tlast = (beat == beats - 1);
      for (int word = 0; word < 8; word++) begin
        qry_tdata[word*32 +: 32] = anchor ? 32'h0100_0100 + 32'(beat * 8 + word) : $urandom;
      end
      wait_core(qry_tready);
      query_beats++;
      qry_tvalid = 1'b0;
    end
  endtask

  // Accept tap requests at random, and send one feature beat for each credit
  always @(posedge core_clk) begin
    if (checking) begin
      if (tap_valid === 1'b1 && tap_ready === 1'b1) begin
        tap_requests++;
      end
      if (feat_credit === 1'b1) begin
        credits++;
      end
      if (feat_valid === 1'b1) begin
        feature_beats++;
        credits--;
      end
      if (res_tvalid === 1'b1 && res_tready === 1'b1) begin
        result_beats++;
      end
    end
    #0.1;
    tap_ready <= $urandom_range(3) != 0;
    res_tready <= $urandom_range(1);
    feat_valid <= checking && credits > 0 && $urandom_range(3) != 0;
    for (int word = 0; word < 8; word++) begin
      feat_data[word*32 +: 32] <= $urandom;
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $display("xcheck: both resets for %0d core cycles, then %0d cycles of traffic", RESET_CYCLES, cycles);
    scan_in = 16'($urandom);

    // Release both resets
    repeat (RESET_CYCLES) @(posedge cfg_clk);
    #0.1;
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    checking = 1'b1;
    repeat (2) @(posedge cfg_clk);

    // Configure one camera looking at every anchor, four 16 x 16 levels and one head
    $display("xcheck: writing the calibration table and registers");
    register_write(12'h800, 32'h0000_0000);
    register_write(12'h804, 32'h0040_0000);
    register_write(12'h808, 32'h0000_0000);
    register_write(12'h80c, 32'h0040_0000);
    register_write(12'h810, 32'h0000_0000);
    register_write(12'h814, 32'h0100_0000);
    register_write(12'h800 + 8 * 24, 32'h0001_0000);
    register_write(12'h804 + 8 * 24, 32'h0002_0000);
    register_write(12'h800 + 8 * 25, 32'h0003_0000);
    register_write(12'h804 + 8 * 25, 32'h0004_0000);
    for (int level = 0; level < 4; level++) begin
      register_write(12'h020 + 12'(4 * level), 32'h0010_0010);
    end
    register_write(12'h00c, 32'h0);
    register_write(12'h010, 32'h0);
    register_write(12'h000, 32'h1);

    // Send one tile of one head, and keep the register port busy meanwhile
    $display("xcheck: sending an anchor block and a query block");
    fork
      begin
        send_block(1'b1, 16);
        send_block(1'b0, 32);
      end
      begin
        while (cycle < cycles) begin
          case ($urandom_range(3))
            0: register_read(12'h004);
            1: register_read(12'(4 * $urandom_range(9)));
            2: register_write(12'h014, 32'h40 + 32'($urandom_range(15)));
            3: register_read(12'hffc);
          endcase
        end
      end
    join_any
    wait (cycle >= cycles);

    // Report
    report_unknowns();
    if (query_beats != 48 || tap_requests == 0 || feature_beats != 16 * tap_requests || result_beats != 64 || register_reads == 0) begin
      $display("XCHECK FAIL: the traffic did not run (%0d query beats, %0d tap requests, %0d feature beats, %0d result beats)",
               query_beats, tap_requests, feature_beats, result_beats);
      $fatal(1);
    end
    if (unknown_cycles != 0) begin
      $display("XCHECK FAIL");
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
