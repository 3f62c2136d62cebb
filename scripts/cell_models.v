// The kit models of these cells are UDP tables, which Verilator does not read, and behind a clock buffer
// of zero delay they race. These load with nonblocking assignments; the _L and _SL names are made at run time.
`timescale 1ns/10ps

// mux-scan flop with only an inverted output: QN takes the inverse of SI when SE is high, else of D
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// plain flops, in case a netlist still holds one (the flow replaces them all)
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @(posedge CLK) Q <= D;
endmodule

// clock gates: the enable (ENA or the test enable SE) passes a latch that is open while CLK is low
/* verilator lint_off LATCH */
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg latched;
  always @* if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg latched;
  always @* if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg latched;
  always @* if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg latched;
  always @* if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg latched;
  always @* if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg latched;
  always @* if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg latched;
  always @* if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg latched;
  always @* if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg latched;
  always @* if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg latched;
  always @* if (!CLK) latched = ENA | SE;
  assign GCLK = CLK & latched;
endmodule
/* verilator lint_on LATCH */

// physical cells without function
module TAPCELL_ASAP7_75t_R;
endmodule
module TAPCELL_WITH_FILLER_ASAP7_75t_R;
endmodule
module FILLERxp5_ASAP7_75t_R;
endmodule
module FILLER_ASAP7_75t_R;
endmodule
module DECAPx1_ASAP7_75t_R;
endmodule
module DECAPx2_ASAP7_75t_R;
endmodule
module DECAPx4_ASAP7_75t_R;
endmodule
module DECAPx6_ASAP7_75t_R;
endmodule
module DECAPx10_ASAP7_75t_R;
endmodule
