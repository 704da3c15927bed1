# Spare top settings: the start level's, with the spare groups

source flow/eco/settings.tcl

# Group contents
# Each group holds one cell of every kind below, all RVT, and its own tie-low and tie-high
# cells. The inputs of the AND-type gates go to the group's tie-high net and every other
# input to its tie-low net.
set spare_kinds {
  inv0  INVx1_ASAP7_75t_R
  inv1  INVx1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  and2  AND2x2_ASAP7_75t_R
  or2   OR2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
}
set spare_tie_high_kinds {nand2 and2 oai21 oai22}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_flop SDFHx1_ASAP7_75t_R

# Groups
# A group lies in the fill nearest its anchor: the mean place of the instances that match
# the anchor's patterns, or a point in um. A group with a clock gets one spare flop, whose
# clock pin joins the nearest ungated leaf net of that clock, or the leaf net of the named
# registers where they are given. The first two groups serve the register handshake's done
# flag, so their flops share the leaf net of the register domain's up-flag synchroniser.
# The control logic of the south strip gets seven groups and each side strip three along
# its length. Nine groups get a flop, since about ten spare flops fit the energy budget of
# speed grade 1000. They go where both grades have ungated leaves nearby whose registers
# have slack to spare: the south strip and the input strip. Along the output strip and
# around the core reset logic of grade 1000 the leaves feed clock gates only, which they
# reach too early, and at the foot of the output strip they clock the LLR port's paths,
# which have the least slack of the level.
set spare_groups {
  g01 {anchor {u_regfile.u_cfg_up_sync.* u_regfile.done*} clock clk_core leaf_of u_regfile.u_cfg_up_sync.*}
  g02 {anchor {u_regfile.u_cfg_up_sync.* u_regfile.done*} clock clk_core leaf_of u_regfile.u_cfg_up_sync.*}
  g03 {anchor {u_reset.core_hold* u_reset.clockgate*} clock {}}
  g04 {anchor {u_cfg_port.*} clock clk_cfg}
  g05 {anchor {u_advance.*} clock clk_core}
  g06 {anchor {12.0 8.0} clock clk_core}
  g07 {anchor {75.0 8.0} clock clk_core}
  g08 {anchor {412.8 30.0} clock {}}
  g09 {anchor {412.8 150.0} clock {}}
  g10 {anchor {412.8 270.0} clock {}}
  g11 {anchor {12.0 112.0} clock clk_core}
  g12 {anchor {12.0 215.0} clock clk_core}
  g13 {anchor {12.0 310.0} clock clk_core}
}

# The delay chains that grade 1000 puts in front of the LLR port's clock gates are no
# leaves of the tree, so no spare flop joins them.
set spare_leaf_exclude {clock_delay_net*}

# A spare flop's leaf net must have a sink within this distance (um), whose clock arrival
# lies within the spread of the registers' arrivals at SS, less this guard (ps), and the
# registers behind it must have this much setup slack at SS (ps).
set spare_leaf_reach 25.0
set spare_arrival_guard 0.0
set spare_leaf_slack 45.0

# Room searched around an anchor (um), across and up and down
set spare_search_x 15.0
set spare_search_y 4.0
