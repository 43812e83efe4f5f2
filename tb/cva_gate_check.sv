// Clock gate check

`timescale 1ns / 1ps

module cva_gate_check (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  // Follow the gate's latch, which is open while clk is low
  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable;
    end
  end

  // With scan_en and test_mode at 0, the enable alone may open the gate
  always @(posedge gated_clk) begin
    if (cva_tb.scan_en === 1'b0 && cva_tb.test_mode === 1'b0 && enable_latched === 1'b0) begin
      $error("clock gate %m: gated clock pulsed while its enable was low");
    end
  end

endmodule

// The check is bound to the kit's cell, which the RTL, the netlists and their mutants all keep.
bind ICGx2_ASAP7_75t_R cva_gate_check u_gate_check (
  .clk       (CLK),
  .enable    (ENA),
  .gated_clk (GCLK)
);
