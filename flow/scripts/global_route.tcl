# PIGNUT-TDE global routing

source [file join [file dirname [info script]] setup.tcl]
read_stage 4_2_hold
set ::clock_tree_built 1
read_constraints

# route the clock trees on met3 to met5
# With clock nets held to met4 and met5 global routing did not converge: over 100 congestion
# iterations in an hour, with the trees' non-default rules dropped one net after another (run 020).
# The leaf nets' pins sit among the met4 straps, and met5 has a fifth of met4's tracks.
# The clock layers alone did not hold: in run 032 the router's congestion iterations laid 707 um of
# clk_core's trunk on met1 and 471 um on met2, whose resistance is 5.7 times met3's, and the trunk
# and spine then took 0.30 ns more than on met3. Every global route of the flow is resistance-aware,
# which in a trial on run 032's tree left the trunk and spines only their pins' vias on met1 and met2,
# at the same total use of each layer.
set_routing_layers -signal met1-met5 -clock met3-met5

# reserve routing resources
# The lower layers carry the cells' pins and the met1 rails, so the router is kept off part of them.
# These are set here, not before placement, since the placer reads them too and would inflate cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1

# route
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose -resistance_aware
estimate_parasitics -global_routing

# report timing before repair
puts "global route before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -fields {slew cap fanout}

# repair at the slow corner
# Wires now follow their routes. Repaired cells are legalized and their nets routed again. No wire
# runs over 1,000 um without a buffer: at ss with maximum RC, the routed nets of strong buffers reach
# the 0.75 ns limit at about 1,580 um, and the nets that the routes take round the SRAMs run up to
# four times their pins' span (run 019).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_design -max_wire_length 1000
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental -resistance_aware
detailed_placement -max_displacement {600 600}
global_route -end_incremental -congestion_report_file $reports_dir/5_1_congestion_repair.rpt -resistance_aware
estimate_parasitics -global_routing

# release the tie nets
# The placement repair holds the tie cells' nets against buffering, and a diode may be needed on one.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# repair antennas
# Each net whose wires would charge a gate past the rule gets a diode. The SRAM pins carry the
# antenna gate area of their run-time LEF, so nets into them are judged too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports_dir/5_1_antennas.rpt
estimate_parasitics -global_routing

# report the clock guides on met1 and met2 by tree level
# The trees' nets above the leaves should reach met1 and met2 only at their pins. Each level's guides on
# those layers are summed in um (a guide spans one or more gcells) and set against its pins: the pins'
# own gcells account for about 7 um a layer each.
set levels {trunk spine unit branch leaf other}
set guide_length [dict create]
set guide_pins [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set driver [[[$net getFirstOutput] getInst] getName]
    set level other
    if {[regexp {_(leaf|sram|far)_} $driver]} {
        set level leaf
    } else {
        foreach candidate {trunk spine unit branch} {
            if {[string match *_${candidate}_* $driver]} {
                set level $candidate
            }
        }
    }
    dict incr guide_pins $level [llength [$net getITerms]]
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {$layer in {met1 met2}} {
            set box [$guide getBox]
            dict incr guide_length "$level $layer" [expr {max([$box dx], [$box dy])}]
        }
    }
}
foreach level $levels {
    if {![dict exists $guide_pins $level]} {
        continue
    }
    set figures {}
    foreach layer {met1 met2} {
        set length [expr {[dict exists $guide_length "$level $layer"] ? [dict get $guide_length "$level $layer"] / 1000.0 : 0}]
        lappend figures [format "%s %.0f um" $layer $length]
    }
    puts [format "clock guides, %-6s level: %s, %d pins" $level [join $figures ", "] [dict get $guide_pins $level]]
}

# report timing after repair
puts "global route after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_stage 5_1_grt
