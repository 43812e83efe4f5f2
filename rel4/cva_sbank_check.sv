// Score bank access check

`timescale 1ns / 1ps

module cva_sbank_check (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);

  // Remember the last access of the macro
  logic       accessed = 1'b0;
  logic       last_read;
  logic [7:0] last_address;

  // The macro holds its read data while disabled, so a read of the address that the
  // last access read returns the word already at its output and only costs power.
  always @(posedge clk) begin
    if (enable === 1'b1) begin
      if (accessed && last_read && write === 1'b0 && address === last_address) begin
        $error("score bank %m: address %0d read again with the last read's word still at the output",
               address);
      end
      accessed <= 1'b1;
      last_read <= write !== 1'b1;
      last_address <= address;
    end
  end

endmodule

// The score banks are the only macros of this model, in the RTL and in every netlist.
bind fakeram_256x64 cva_sbank_check u_sbank_check (
  .clk     (clk),
  .enable  (ce_in),
  .write   (we_in),
  .address (addr_in)
);
