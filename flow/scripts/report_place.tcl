# PIGNUT-TDE placement report

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_3_place

# time the functional mode at the slow corner
# The report reads the functional mode's own constraints, with scan held off, and wire estimates from placement.
read_constraints constraints/pignut_tde_func.sdc
estimate_parasitics -placement
set report [open $reports_dir/3_place_timing.rpt w]

# sum slack by clock
foreach clock {clk_core clk_cfg clk_adc} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        incr failing
    }
    set paths [find_timing_paths -path_group $clock -group_path_count 1]
    if {[llength $paths]} {
        set worst [get_property [lindex $paths 0] slack]
    }
    set line [format "%-8s WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $clock $worst $total $failing]
    puts $line
    puts $report $line
}

# list the worst paths
sta::redirect_string_begin
foreach clock {clk_core clk_cfg clk_adc} {
    report_checks -path_group $clock -group_path_count 5 -endpoint_path_count 1 -format end
}
foreach clock {clk_core clk_cfg clk_adc} {
    report_checks -path_group $clock -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
set details [sta::redirect_string_end]
puts $report $details
close $report
puts $details

# count cells and area
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts [dict create taps 0 scan_flops 0 buffers 0 macros 0 cells 0]
set cell_area 0.0
set all_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set all_area [expr {$all_area + $area}]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {__s(e)?df} $name]} {
        dict incr counts scan_flops
    }
    if {[regexp {__(buf|clkbuf)_} $name]} {
        dict incr counts buffers
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports_dir/3_place_summary.txt w]
foreach line [list \
    [format "cells %d (scan flops %d, buffers %d), taps %d, macros %d" [dict get $counts cells] \
        [dict get $counts scan_flops] [dict get $counts buffers] [dict get $counts taps] [dict get $counts macros]] \
    [format "standard-cell area %.0f um2, core area %.0f um2" $cell_area $core_area] \
    [format "placed utilization with taps and macros %.2f%%" [expr {100.0 * $all_area / $core_area}]]] {
    puts $line
    puts $summary $line
}
close $summary
