// Sequential cells for simulation in Verilator

// The kit's models of these cells feed their flops from the delayed copies of
// their pins that only a timing check drives. In Verilator every stage of a chain
// then takes its neighbour's new value, so these models replace them by name.

`define CVA_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define CVA_FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define CVA_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// scan flops
`CVA_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`CVA_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`CVA_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`CVA_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`CVA_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`CVA_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`CVA_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`CVA_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`CVA_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`CVA_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`CVA_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`CVA_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)

// synchronizer flops
`CVA_FLOP(DFFHQNx1_ASAP7_75t_R)
`CVA_FLOP(DFFHQNx2_ASAP7_75t_R)
`CVA_FLOP(DFFHQNx3_ASAP7_75t_R)
`CVA_FLOP(DFFHQNx1_ASAP7_75t_L)
`CVA_FLOP(DFFHQNx2_ASAP7_75t_L)
`CVA_FLOP(DFFHQNx3_ASAP7_75t_L)
`CVA_FLOP(DFFHQNx1_ASAP7_75t_SL)
`CVA_FLOP(DFFHQNx2_ASAP7_75t_SL)
`CVA_FLOP(DFFHQNx3_ASAP7_75t_SL)

// clock gates
`CVA_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CVA_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CVA_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CVA_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CVA_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`CVA_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`CVA_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`CVA_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`CVA_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
