// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 200;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Hold every functional input low. The resets stay released, because the
  // synchronizers are bypassed in test mode and sit on no chain.
  cva dut (
    .core_clk(core_clk), .cfg_clk(cfg_clk), .core_rst_n(1'b1), .cfg_rst_n(1'b1),
    .qry_tvalid(1'b0), .qry_tready(), .qry_tlast(1'b0), .qry_tuser(1'b0), .qry_tdata('0),
    .tap_valid(), .tap_ready(1'b0), .tap_addr(),
    .feat_valid(1'b0), .feat_data('0), .feat_credit(),
    .res_tvalid(), .res_tready(1'b0), .res_tlast(), .res_tdata(),
    .axil_awvalid(1'b0), .axil_awready(), .axil_awaddr('0), .axil_wvalid(1'b0), .axil_wready(),
    .axil_wdata('0), .axil_wstrb('0), .axil_bvalid(), .axil_bready(1'b0), .axil_bresp(),
    .axil_arvalid(1'b0), .axil_arready(), .axil_araddr('0), .axil_rvalid(), .axil_rready(1'b0),
    .axil_rdata(), .axil_rresp(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Shift both clocks in phase
  always #(SHIFT_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(SHIFT_PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  int length [CHAINS];
  int longest;
  int cycles;
  bit driven [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int ones [CHAINS];
  int failures;

  initial begin
    // Read the stitched length of each chain
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", n), length[n]) || length[n] < 1) begin
        $display("SCAN FAIL: no length given for chain %0d", n);
        $fatal(1);
      end
      longest = (length[n] > longest) ? length[n] : longest;
    end
    cycles = longest + PATTERN_BITS;
    $display("scan: %0d chains, longest %0d stages, %0d shift cycles at %0.1f ns",
             CHAINS, longest, cycles, SHIFT_PERIOD_NS);

    // Shift a random pattern in and compare each output with the bit that entered
    // its chain one chain length earlier. Every stage inverts, so an odd chain
    // returns the complement.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int n = 0; n < CHAINS; n++) begin
        if (cycle >= length[n] && cycle < length[n] + PATTERN_BITS) begin
          bit expected;
          expected = driven[n][cycle - length[n]] ^ length[n][0];
          compared[n]++;
          if (scan_out[n] === expected) begin
            ones[n] += int'(expected);
          end else begin
            mismatches[n]++;
            if (mismatches[n] <= 3) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", n, cycle, scan_out[n], expected);
            end
          end
        end
        driven[n].push_back(1'($urandom));
        scan_in[n] = driven[n][cycle];
      end
      if (cycle % 200 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Report each chain
    failures = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (mismatches[n] != 0 || compared[n] != PATTERN_BITS || ones[n] == 0 || ones[n] == compared[n]) begin
        failures++;
        $display("scan: chain %2d  %4d stages  %3d bits compared  %3d wrong  FAIL", n, length[n], compared[n], mismatches[n]);
      end else begin
        $display("scan: chain %2d  %4d stages  %3d bits compared  %3d wrong  pass", n, length[n], compared[n], mismatches[n]);
      end
    end
    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
