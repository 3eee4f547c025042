// Sequential cell models for simulation of the placed and routed netlist
//
// The library's own models are built on UDP tables, which Verilator does not
// take. These keep each cell's function only. The scan shift script writes one
// instance of a macro below for every such cell that the netlist uses.

// Scan flop: QN is the inverse of the input that SE selects
`define RP_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input wire D; \
  input wire SE; \
  input wire SI; \
  input wire CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

// Clock gate: the enable is latched while CLK is low
`define RP_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output wire GCLK; \
  input wire ENA; \
  input wire SE; \
  input wire CLK; \
  reg enable_latched; \
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule
