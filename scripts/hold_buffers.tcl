# PIGNUT-TDE hold buffers by cause

# usage: openroad -exit scripts/hold_buffers.tcl, with DESIGN_ODB, MACRO_VIEWS, SPEF (the fast corner's extracted
# parasitics), REPORT (the hold buffer report) and FIGURES (the figure line for the own targets, optional).
# TARGETS may tighten the target for a trial ("hold_buffer_area_pct=5"), never relax it.

# The exit status is 1 when the figure misses its target and 2 when the check cannot run.
proc stop {message} {
    puts "ERROR $message"
    exit 2
}

foreach name {DESIGN_ODB MACRO_VIEWS SPEF REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set figures [expr {[info exists ::env(FIGURES)] ? $::env(FIGURES) : ""}]
foreach file [list $::env(REPORT) $figures] {
    if {$file ne ""} {
        file delete $file
        file mkdir [file dirname $file]
    }
}

# read the fast corner
# Hold is closest at the fast corner, where the flow repairs it last. The SRAMs have a typical view only,
# which the SDC scales to the corner.
set corner ff_n40C_1v95
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend libraries $::env(MACRO_VIEWS)/$master.lib
}
set sdc [file normalize [file join [file dirname [info script]] .. constraints pignut_tde_func.sdc]]
foreach file [concat $libraries [list $::env(DESIGN_ODB) $::env(SPEF) $sdc]] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
foreach library $libraries {
    read_liberty $library
}

# read the design
read_db $::env(DESIGN_ODB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
# The flow routes the clock trees on met4 and met5 and estimates their wires at those layers' mean RC.
set_routing_layers -signal met1-met5 -clock met4-met5
set_wire_rc -clock -resistance 8.73e-05 -capacitance 1.511e-04
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "classifying the hold buffers of $::env(DESIGN_ODB)"

# read the functional constraints with the trees built
# STA-1062 comes once the clocks are propagated: clk_cfg's divider is outside the block, so no path joins
# the clk_core and clk_cfg ports. STA-0469 is the SRAM derate above 2. Any other warning stops the check.
set ::SIGNOFF_ROLE fast
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    stop "constraints failed: $message"
}
foreach line [split $log \n] {
    if {[regexp {^\[WARNING STA-(\d+)\]} $line -> code] && $code ni {0469 1062}} {
        stop "constraints warn: $line"
    }
}

# add the parasitics
# A net or instance of the SPEF that the database lacks means that the SPEF was extracted from another database.
sta::redirect_string_begin
read_spef $::env(SPEF)
set log [sta::redirect_string_end]
set strangers [regexp -all -line {^\[WARNING STA-(1648|1650)\]} $log]
if {$strangers} {
    puts [lindex [split $log \n] 0]
    stop "$strangers nets or instances of $::env(SPEF) are not in $::env(DESIGN_ODB)"
}
puts -nonewline $log
puts "parasitics from $::env(SPEF)"

# set the target
set target 8.0
if {[info exists ::env(TARGETS)]} {
    foreach setting $::env(TARGETS) {
        if {![regexp {^hold_buffer_area_pct=([\d.]+)$} $setting -> bound]} {
            stop "TARGETS entry $setting names no target of this check"
        }
        if {$bound > $target} {
            stop "TARGETS entry $setting would relax the specification's target"
        }
        set target $bound
    }
}

# check for a clock tree
# Hold is repaired after the trees are built, so a database whose register clock pins are all driven
# straight from a clock mux, gate or port has had no hold repair, and a count of zero would mean nothing.
set buffered 0
foreach pin [all_registers -clock_pins] {
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    foreach driver [sta::net_driver_pins $net] {
        set cell [[$driver instance] liberty_cell]
        if {$cell ne "NULL" && [$cell is_buffer]} {
            incr buffered
        }
    }
}
if {$buffered == 0} {
    stop "no register clock pin is driven by a buffer: the database has no clock tree"
}

# measure the standard-cell area
# Fill, decap and tap cells and the macros are left out. The hold buffers are part of the area.
proc area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set holds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {__(decap|fill|tap)} [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [area $master]}]

    # find the hold buffers
    # repair_timing -hold names each buffer that it inserts hold<N>, in the module of the net that it splits,
    # and marks it as a timing cell. Later resizing keeps the name.
    if {[regexp {(^|/)hold\d+$} [$inst getName]] && [$inst getSourceType] eq "TIMING"} {
        lappend holds $inst
    }
}
if {$cell_area == 0.0} {
    stop "the database has no standard cells"
}
# Every routed block of this design needs hold buffers, so none found means that their names changed.
if {![llength $holds]} {
    stop "no hold buffer found: no TIMING instance is named hold<N>"
}
puts "found [llength $holds] hold buffers"

# classify each buffer
# A buffer takes the cause of the worst hold path through it, checked in this order: a scan-in pin (SCD)
# at its end, an SRAM pin at either end, a port at either end, then different clocks at its two ends or
# a path-delay exception on it. The structural causes come first because they hold in every mode, and a
# path that none of them explains stays inside one clock and is counted as skew.
# The flow's constraints leave scan enable free and put scan_clk on every register, so hold is also
# repaired on crossings that mode func times for setup only, such as the FIFO pointers into their
# synchronizers. Such a buffer takes the cause of its worst setup path, and one with no timed path at
# all is scan if its fanout reaches an SCD pin.
# The path search warns that clk_adc and clk_core have no common period even where an exception
# removes the path, so that warning is silenced.
suppress_message STA 1010

proc worst_path {pin side} {
    set worst ""
    foreach path_end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

proc is_macro_pin {pin} {
    return [expr {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]}]
}

proc is_scan_input {pin} {
    return [expr {![$pin is_top_level_port] && [get_property $pin lib_pin_name] eq "SCD"}]
}

# A buffer that no func path passes counts as scan when it reaches a scan data or scan enable pin.
proc reaches_scan_input {pin} {
    foreach load [get_fanout -from $pin -endpoints_only -flat -trace_arcs all] {
        if {[is_scan_input $load] || (![$load is_top_level_port] && [get_property $load lib_pin_name] eq "SCE")} {
            return 1
        }
    }
    return 0
}

# does a pin reach an output port
proc reaches_port {pin} {
    foreach load [get_fanout -from $pin -endpoints_only -flat -trace_arcs all] {
        if {[$load is_top_level_port]} {
            return 1
        }
    }
    return 0
}

set causes {crossing macro scan io skew}
set labels {crossing "crossing" macro "macro" scan "scan" io "I/O" skew "within one clock"}
set count {}
set used {}
foreach cause $causes {
    dict set count $cause 0
    dict set used $cause 0.0
}
set setup_only 0
set untimed {}
set worst_fixed {}
foreach inst $holds {
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
    set worst [worst_path $output min]
    set held [expr {$worst ne ""}]
    if {$worst eq ""} {
        set worst [worst_path $output max]
        if {$worst ne ""} {
            incr setup_only
        }
    }
    if {$worst eq ""} {
        # A buffer that the func mode no longer times, such as one on a scan output that the
        # func mode leaves untimed, takes the cause of what it drives.
        if {[reaches_scan_input $output]} {
            set cause scan
        } elseif {[reaches_port $output]} {
            set cause io
        } else {
            lappend untimed [$inst getName]
            continue
        }
    } else {
        set start [get_property $worst startpoint]
        set end [get_property $worst endpoint]
        if {[is_scan_input $end]} {
            set cause scan
        } elseif {[is_macro_pin $start] || [is_macro_pin $end]} {
            set cause macro
        } elseif {[$start is_top_level_port] || [$end is_top_level_port]} {
            set cause io
        } elseif {[get_property $worst startpoint_clock] ne [get_property $worst endpoint_clock] || [$worst is_path_delay]} {
            set cause crossing
        } else {
            set cause skew
        }

        # keep the cause's worst hold path
        if {$held} {
            set slack [get_property $worst slack]
            if {![dict exists $worst_fixed $cause] || $slack < [lindex [dict get $worst_fixed $cause] 0]} {
                dict set worst_fixed $cause [list $slack [get_full_name $start] [get_full_name $end] [$inst getName]]
            }
        }
    }
    dict incr count $cause
    dict set used $cause [expr {[dict get $used $cause] + [area [$inst getMaster]]}]
}
if {[llength $untimed]} {
    stop "[llength $untimed] hold buffers lie on no timed path and reach no scan input, such as [lindex $untimed 0]"
}

# write the report
# Each cause's worst hold path is the one of least slack among the hold paths through its buffers,
# with the buffers in place.
set total_area 0.0
foreach cause $causes {
    set total_area [expr {$total_area + [dict get $used $cause]}]
}
set share [expr {100.0 * $total_area / $cell_area}]
set verdict [expr {$share < $target ? "PASS" : "MISS"}]
set lines {}
lappend lines "PIGNUT-TDE hold buffers"
lappend lines ""
lappend lines "database    $::env(DESIGN_ODB)"
lappend lines "timing      mode func at $corner, parasitics $::env(SPEF)"
lappend lines [format "cell area   %.1f um2 of standard cells, without fill, decap, tap cells and macros" $cell_area]
lappend lines ""
lappend lines [format "%-17s %8s %11s %9s" cause buffers "area (um2)" "of cells"]
foreach cause $causes {
    lappend lines [format "%-17s %8d %11.1f %8.2f%%" [dict get $labels $cause] [dict get $count $cause] [dict get $used $cause] \
        [expr {100.0 * [dict get $used $cause] / $cell_area}]]
}
lappend lines [format "%-17s %8d %11.1f %8.2f%%   target under %s%%: %s" total [llength $holds] $total_area $share $target $verdict]
lappend lines ""
lappend lines "worst hold path that each cause's buffers fix, at $corner:"
lappend lines [format "%-17s %9s  %s" cause "slack (ns)" "startpoint, endpoint, buffer"]
foreach cause $causes {
    if {[dict exists $worst_fixed $cause]} {
        lassign [dict get $worst_fixed $cause] slack start end buffer
        lappend lines [format "%-17s %9.3f  %s" [dict get $labels $cause] $slack $start]
        lappend lines [format "%-17s %9s  %s" "" "" $end]
        lappend lines [format "%-17s %9s  %s" "" "" $buffer]
    } elseif {[dict get $count $cause]} {
        lappend lines [format "%-17s %9s  %s" [dict get $labels $cause] - "no hold path in mode func"]
    } else {
        lappend lines [format "%-17s %9s  %s" [dict get $labels $cause] - "no buffers"]
    }
}
lappend lines ""
lappend lines "Buffers that mode func times for setup only, classified by their setup path: $setup_only"
set channel [open $::env(REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "wrote $::env(REPORT)"

# write the figure
set result [format "hold_buffer_area_pct %.2f <%s %s" $share $target $verdict]
if {$figures ne ""} {
    set channel [open $figures w]
    puts $channel $result
    close $channel
    puts "wrote $figures"
}
puts $result
if {$verdict eq "MISS"} {
    puts "hold_buffers: the hold buffers take [format %.2f $share]% of the standard-cell area"
    exit 1
}
puts "hold_buffers: passed"
