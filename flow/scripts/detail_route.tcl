# PIGNUT-TDE detailed routing

source [file join [file dirname [info script]] setup.tcl]
read_stage 5_1_grt
set_routing_layers -signal met1-met5 -clock met3-met5
if {![grt::have_routes]} {
    error "the global route stage left no routes"
}

# route
set route_args [list -output_drc $reports_dir/5_2_route_drc.rpt -output_maze $results_dir/5_2_maze.log \
    -droute_end_iter 64 -verbose 1 -drc_report_iter_step 10]
detailed_route {*}$route_args

# repair antennas left by the route
# A diode goes beside each gate that still breaks the rule, and the router runs again, three rounds at most.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    incr rounds
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
    detailed_route {*}$route_args
}
check_antennas -report_file $reports_dir/5_2_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}

write_stage 5_2_route
