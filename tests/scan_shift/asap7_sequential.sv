// -----------------------------------------------------------------------------
// asap7_sequential.sv  Scan shift models of the kit's sequential cells
// -----------------------------------------------------------------------------
// Written from the Liberty functions, because the kit's own models rest on
// sequential UDPs that the simulator does not run. Outputs change 10 ps after
// the edge, so a flop behind a zero-delay clock tree samples the old data.
`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Scan flops
// -----------------------------------------------------------------------------

module SDFHx1_ASAP7_75t_R (output logic QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (output logic QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output logic QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output logic QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output logic QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

// -----------------------------------------------------------------------------
// Plain flops
// -----------------------------------------------------------------------------

module DFFHQNx1_ASAP7_75t_R (output logic QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output logic Q, input D, input CLK);
  always @(posedge CLK) Q <= #0.01 D;
endmodule

module DFFLQNx1_ASAP7_75t_R (output logic QN, input D, input CLK);
  always @(negedge CLK) QN <= #0.01 ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output logic QN, input D, input CLK);
  always @(negedge CLK) QN <= #0.01 ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output logic QN, input D, input CLK);
  always @(negedge CLK) QN <= #0.01 ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output logic Q, input D, input CLK);
  always @(negedge CLK) Q <= #0.01 D;
endmodule

// -----------------------------------------------------------------------------
// Latches
// -----------------------------------------------------------------------------

module DLLx1_ASAP7_75t_R (output logic Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (output logic Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx3_ASAP7_75t_R (output logic Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DHLx1_ASAP7_75t_R (output logic Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule

module DHLx2_ASAP7_75t_R (output logic Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule

module DHLx3_ASAP7_75t_R (output logic Q, input D, input CLK);
  always_latch if (CLK) Q = D;
endmodule

// -----------------------------------------------------------------------------
// Clock gates
// -----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
