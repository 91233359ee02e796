# PIGNUT-TDE global placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_3_pdn
read_constraints

# give every constant pin its own tie cell
# Synthesis leaves one tie cell for each module, whose net then spans a macro's edges, and repair
# buffers such a net with cells that have no row to go to.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# keep tie cells apart
# A conb_1 that abuts some cells breaks the npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# place the cells
# A density of 0.6 keeps logic beside the macros that it talks to rather than spread over the die.
global_placement -density 0.6 -timing_driven

write_stage 3_1_global_place
