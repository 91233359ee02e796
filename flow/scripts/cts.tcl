# PIGNUT-TDE clock trees

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_3_place
read_constraints
estimate_parasitics -placement

# build the trees
# Clock buffers only, with sinks clustered; the roots take the strongest clock buffer because each
# root crosses about half the die from its south pin.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable
detailed_placement -max_displacement {600 600}

# time against the built trees
# The constraints are read again with the clocks propagated, so that the port budgets count from the
# trees' mean arrival.
# STA-1062 comes once the clocks are propagated: clk_cfg's divider is outside the block, so no path
# joins the clk_core and clk_cfg ports, and clk_cfg's tree starts at its own port. Every other
# constraint warning still stops the stage.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(PROJECT_DIR)/$::env(SDC_FLOW)} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    error "constraints failed: $message"
}
foreach line [split $log \n] {
    if {[regexp {^\[WARNING STA-(\d+)\]} $line -> code] && $code ni {0469 1062}} {
        error "constraints warn: $line"
    }
}
estimate_parasitics -placement

# report the trees before repair
puts "clock trees before repair"
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# repair setup, then hold
# The hold margin is the limit's 50 ps uncertainty alone for this first tree; the next run sets it
# from the hold paths that this one reports.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.0
detailed_placement -max_displacement {600 600}
check_placement -verbose
estimate_parasitics -placement

# report the trees after repair
puts "clock trees after repair"
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_stage 4_1_cts
