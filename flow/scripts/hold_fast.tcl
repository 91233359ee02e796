# PIGNUT-TDE hold repair at the fast corner

source [file join [file dirname [info script]] setup.tcl]
if {$flow_corner ne "fast"} {
    error "this stage runs with FLOW_CORNER=fast"
}
read_stage 4_1_cts
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# report hold before repair
puts "fast corner before repair"
report_worst_slack -min
report_tns -min

# repair hold
# Only paths that miss hold at ff_n40C_1v95 get buffers here. Such paths are short, with several
# nanoseconds of setup slack at the slow corner, which the global route stage times again.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {600 600}
check_placement -verbose
estimate_parasitics -placement

# report hold after repair
puts "fast corner after repair"
report_worst_slack -min
report_tns -min
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_stage 4_2_hold
