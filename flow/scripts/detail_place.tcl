# PIGNUT-TDE detailed placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_1_stitched

# legalize
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 3_2_detail_place
