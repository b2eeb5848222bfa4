// Latch models of the kit's LVT, RVT and SLVT clock-gating cells for the project's
// own simulations. Each follows the Liberty statetable: the enable latch is
// open while CLK is low. The clock trim takes a gate to its RVT flavour where
// it must be slower, or to its SLVT flavour where it must be faster, and has
// no room to resize it, so all three flavours are here.
// The sizes differ only in drive; the tree stage resizes and clones the
// gates, so every size is here.

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx2_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx2p67DC_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx3_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx4_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx4DC_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx5_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx5p33DC_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx6p67DC_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx8DC_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

// RVT flavours, the same function

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx2p67DC_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx3_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx4_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx4DC_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx5_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx5p33DC_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx6p67DC_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx8DC_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx1_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx2_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx2p67DC_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx3_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx4_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx4DC_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx5_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx5p33DC_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx6p67DC_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule

module ICGx8DC_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
