// ============================================================================
// scan_cells.v
// Written models of kit cells that Liberty leaves out
// ============================================================================
// Written by hand, not generated. Yosys read_liberty drops the clock gates,
// whose state is a statetable, and the tap, filler and decap cells, which
// have no Liberty view. Every other cell comes from the kit's Liberty.

// ---- clock gate
// The enable latch is open while CLK is low, as in the kit's statetable
// (latch_posedge_precontrol), and GCLK is CLK and the latched ENA or SE.
`define SCAN_ICG(name) \
module name (CLK, ENA, SE, GCLK); \
  input CLK; \
  input ENA; \
  input SE; \
  output GCLK; \
  reg enable; \
  always @* if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// ---- physical cells
`define SCAN_EMPTY(name) \
module name (); \
endmodule


`SCAN_ICG(ICGx1_ASAP7_75t_L)
`SCAN_ICG(ICGx2_ASAP7_75t_L)
`SCAN_ICG(ICGx2p67DC_ASAP7_75t_L)
`SCAN_ICG(ICGx3_ASAP7_75t_L)
`SCAN_ICG(ICGx4_ASAP7_75t_L)
`SCAN_ICG(ICGx4DC_ASAP7_75t_L)
`SCAN_ICG(ICGx5_ASAP7_75t_L)
`SCAN_ICG(ICGx5p33DC_ASAP7_75t_L)
`SCAN_ICG(ICGx6p67DC_ASAP7_75t_L)
`SCAN_ICG(ICGx8DC_ASAP7_75t_L)

`SCAN_ICG(ICGx1_ASAP7_75t_R)
`SCAN_ICG(ICGx2_ASAP7_75t_R)
`SCAN_ICG(ICGx2p67DC_ASAP7_75t_R)
`SCAN_ICG(ICGx3_ASAP7_75t_R)
`SCAN_ICG(ICGx4_ASAP7_75t_R)
`SCAN_ICG(ICGx4DC_ASAP7_75t_R)
`SCAN_ICG(ICGx5_ASAP7_75t_R)
`SCAN_ICG(ICGx5p33DC_ASAP7_75t_R)
`SCAN_ICG(ICGx6p67DC_ASAP7_75t_R)
`SCAN_ICG(ICGx8DC_ASAP7_75t_R)

`SCAN_ICG(ICGx1_ASAP7_75t_SL)
`SCAN_ICG(ICGx2_ASAP7_75t_SL)
`SCAN_ICG(ICGx2p67DC_ASAP7_75t_SL)
`SCAN_ICG(ICGx3_ASAP7_75t_SL)
`SCAN_ICG(ICGx4_ASAP7_75t_SL)
`SCAN_ICG(ICGx4DC_ASAP7_75t_SL)
`SCAN_ICG(ICGx5_ASAP7_75t_SL)
`SCAN_ICG(ICGx5p33DC_ASAP7_75t_SL)
`SCAN_ICG(ICGx6p67DC_ASAP7_75t_SL)
`SCAN_ICG(ICGx8DC_ASAP7_75t_SL)

`SCAN_EMPTY(TAPCELL_ASAP7_75t_L)
`SCAN_EMPTY(TAPCELL_WITH_FILLER_ASAP7_75t_L)
`SCAN_EMPTY(FILLER_ASAP7_75t_L)
`SCAN_EMPTY(FILLERxp5_ASAP7_75t_L)
`SCAN_EMPTY(DECAPx1_ASAP7_75t_L)
`SCAN_EMPTY(DECAPx2_ASAP7_75t_L)
`SCAN_EMPTY(DECAPx2b_ASAP7_75t_L)
`SCAN_EMPTY(DECAPx4_ASAP7_75t_L)
`SCAN_EMPTY(DECAPx6_ASAP7_75t_L)
`SCAN_EMPTY(DECAPx10_ASAP7_75t_L)

`SCAN_EMPTY(TAPCELL_ASAP7_75t_R)
`SCAN_EMPTY(TAPCELL_WITH_FILLER_ASAP7_75t_R)
`SCAN_EMPTY(FILLER_ASAP7_75t_R)
`SCAN_EMPTY(FILLERxp5_ASAP7_75t_R)
`SCAN_EMPTY(DECAPx1_ASAP7_75t_R)
`SCAN_EMPTY(DECAPx2_ASAP7_75t_R)
`SCAN_EMPTY(DECAPx2b_ASAP7_75t_R)
`SCAN_EMPTY(DECAPx4_ASAP7_75t_R)
`SCAN_EMPTY(DECAPx6_ASAP7_75t_R)
`SCAN_EMPTY(DECAPx10_ASAP7_75t_R)

`SCAN_EMPTY(TAPCELL_ASAP7_75t_SL)
`SCAN_EMPTY(TAPCELL_WITH_FILLER_ASAP7_75t_SL)
`SCAN_EMPTY(FILLER_ASAP7_75t_SL)
`SCAN_EMPTY(FILLERxp5_ASAP7_75t_SL)
`SCAN_EMPTY(DECAPx1_ASAP7_75t_SL)
`SCAN_EMPTY(DECAPx2_ASAP7_75t_SL)
`SCAN_EMPTY(DECAPx2b_ASAP7_75t_SL)
`SCAN_EMPTY(DECAPx4_ASAP7_75t_SL)
`SCAN_EMPTY(DECAPx6_ASAP7_75t_SL)
`SCAN_EMPTY(DECAPx10_ASAP7_75t_SL)
