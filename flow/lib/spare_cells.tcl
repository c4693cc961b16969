# SPARE GROUP
# The cells of one spare group, the same in both levels, in
# LVT (the flavour that synthesis maps to). Beside the kinds that any
# change may need (inverters and buffers of two strengths, NAND2, NOR2,
# AND2, OR2, XOR2, XNOR2, AOI22, OAI22), the group holds the three complex
# kinds used most in the grade's routed netlists of release 1.2 (AO32, AO21
# and OA332; the count is in the specification, section Spare cells), a
# two-input mux built as AO22 with its own select inverter (the second
# INVx1), since the library has no mux cell, four scan flops of the
# design's type, and a tie-low and a tie-high cell of its own.
set spare_group_cells {
  INVx1_ASAP7_75t_L   2
  INVx2_ASAP7_75t_L   1
  BUFx2_ASAP7_75t_L   1
  BUFx4_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L  1
  AND2x2_ASAP7_75t_L  1
  OR2x2_ASAP7_75t_L   1
  XOR2x1_ASAP7_75t_L  1
  XNOR2x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  OAI22x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L  1
  AO32x1_ASAP7_75t_L  1
  AO21x1_ASAP7_75t_L  1
  OA332x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L  4
  TIELOx1_ASAP7_75t_L 1
  TIEHIx1_ASAP7_75t_L 1
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_group_rows 4
