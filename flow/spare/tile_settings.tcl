# Spare tile settings: the tile's own, with the spare groups

source flow/icd_tile.tcl

# Spare groups
# Groups sit at the centres of a 4 x 4 grid over the core, numbered row by row from the
# south-west corner (g00 to g15), so that no point of a row lies more than about 15 um
# from a group. Each group holds the kinds below, with its own tie cells.
set spare_grid {4 4}
set spare_cells {
  inv0 INVx1 inv1 INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
  aoi21 AOI21x1 oai21 OAI21x1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1
}
set spare_ties {tielo TIELOx1 tiehi TIEHIx1}
set spare_vt R

# Spare flops
# Four groups hold a scan flop: those that lie nearest an ungated register leaf of
# clk_core, with one flop to a leaf. Almost every leaf of the tile feeds clock gates, and
# the few that clock registers directly run along the west and south edges, so the
# flops sit in the groups there and keep their clock wires short. A leaf that feeds only
# clock gates is no choice, since its pins see the clock a gate's delay ahead of the
# registers, and that would widen the skew across the hierarchy.
set spare_flop {flop SDFHx1}
set spare_flop_count 4

# Tie values
# Every input is tied so that a spare whose first input is rewired works as an inverter
# or buffer of that input: the inputs listed here go to the group's tie-high cell and all
# others to its tie-low cell. The flop's D, SI and SE are tied low, which keeps it out of
# the chains in both modes.
set spare_tie_high {
  NAND2x1 {A B}
  AND2x2 {A B}
  AOI21x1 {A1 A2}
  AOI22x1 {A1 A2}
  OAI21x1 {B}
  OAI22x1 {B1 B2}
}

# Rows searched above and below a group's centre for room in place of fill
set spare_row_reach 8
