// Frame flag reset check

`timescale 1ns / 1ps

module cva_frame_flag_check (
  input logic clk,
  input logic reset_n,
  input logic frame_flag
);

  // Remember whether the last edge reset the domain
  logic reset_edge = 1'b0;

  // The flag is a register of the core domain and must read 0 after every edge that
  // resets it, even when a beat taken at the edge before raised it.
  always @(posedge clk) begin
    if (reset_edge && frame_flag !== 1'b0) begin
      $error("frame flag %m: still up after the core reset edge %0d", cva_tb.cycle);
    end
    if (!reset_edge && reset_n === 1'b0 && frame_flag === 1'b1) begin
      $display("frame flag %m: up at the core reset edge %0d", cva_tb.cycle + 1);
    end
    reset_edge <= reset_n === 1'b0;
  end

endmodule

// The block checker is the only instance of its module, in the RTL and its mutants.
bind cva_stream_in cva_frame_flag_check u_frame_flag_check (
  .clk        (clk),
  .reset_n    (reset_n),
  .frame_flag (frame_flag)
);
