// Cells that the Liberty files give no function for

// Integrated clock gates (x1, and x2 that the layout puts in their place): the enable is
// latched while CLK is low
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

// Well taps
module TAPCELL_ASAP7_75t_R;
endmodule

module TAPCELL_ASAP7_75t_L;
endmodule

module TAPCELL_ASAP7_75t_SL;
endmodule

// Fill and decap cells of the routed netlists, with no logic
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

module FILLER_ASAP7_75t_R;
endmodule

module FILLERxp5_ASAP7_75t_R;
endmodule

module DECAPx1_ASAP7_75t_L;
endmodule

module DECAPx2_ASAP7_75t_L;
endmodule

module DECAPx4_ASAP7_75t_L;
endmodule

module DECAPx6_ASAP7_75t_L;
endmodule

module DECAPx10_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule
