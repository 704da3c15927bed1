# ECO settings: the start level's, with the change's constraints

source flow/icd_top.tcl

set modes [dict create func constraints/eco1/icd_top_func.sdc shift constraints/eco1/icd_top_shift.sdc]
set sdc_func [dict get $modes func]

# Room for the new cells
# Fill within this distance (um) of a new cell's first place, in its row and the rows
# beside it, is taken out before the new cells are legalised.
set eco_fill_room 2.0
