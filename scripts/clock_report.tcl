# PIGNUT-TDE clock tree targets

# usage: openroad -exit scripts/clock_report.tcl, with DESIGN_ODB, MACRO_VIEWS and REPORT (the summary file),
# and SPEF if the design is extracted. TARGETS may tighten a target for a trial ("clock_skew_clk_adc=0.3"), never relax it.

# The exit status is 1 when a figure misses its target and 2 when the check cannot run.
proc stop {message} {
    puts "ERROR $message"
    exit 2
}

foreach name {DESIGN_ODB MACRO_VIEWS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
file delete $::env(REPORT)
file mkdir [file dirname $::env(REPORT)]

# read the slow corner
# The SRAMs have a typical view only, which the SDC scales to the corner.
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend libraries $::env(MACRO_VIEWS)/$master.lib
}
set sdc [file normalize [file join [file dirname [info script]] .. constraints pignut_tde_func.sdc]]
foreach file [concat $libraries [list $::env(DESIGN_ODB) $sdc]] {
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
# The flow routes the clock trees on met3 to met5 and estimates their wires at the mean RC of met3 and met4.
set_routing_layers -signal met1-met5 -clock met3-met5
set_wire_rc -clock -resistance 1.567e-04 -capacitance 1.8155e-04
puts "measuring the clock trees of $::env(DESIGN_ODB)"

# read the functional constraints with the trees built
# STA-1062 comes once the clocks are propagated: clk_cfg's divider is outside the block, so no path joins
# the clk_core and clk_cfg ports. STA-0469 is the SRAM derate above 2. Any other warning stops the check.
set ::SIGNOFF_ROLE slow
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
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
        stop "cannot read $::env(SPEF)"
    }
    read_spef $::env(SPEF)
    puts "parasitics from $::env(SPEF)"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    puts "parasitics estimated from the global routes"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from the placement"
}

# set the targets
set targets {
    clock_insertion_clk_core <=3.5
    clock_insertion_clk_cfg  <=3.5
    clock_insertion_clk_adc  <=3.0
    clock_skew_clk_core      <=0.6
    clock_skew_clk_cfg       <=0.6
    clock_skew_clk_adc       <=0.6
    clock_skew_core_cfg      <=0.6
}
if {[info exists ::env(TARGETS)]} {
    foreach setting $::env(TARGETS) {
        if {![regexp {^(\w+)=([\d.]+)$} $setting -> key bound] || ![dict exists $targets $key]} {
            stop "TARGETS entry $setting names no target of this check"
        }
        if {$bound > [string range [dict get $targets $key] 2 end]} {
            stop "TARGETS entry $setting would relax the specification's target"
        }
        dict set targets $key <=$bound
    }
}

# find the clock sinks
# Every register and SRAM clock pin that a clock reaches is a sink, at the edge that its setup check uses
# (an SRAM launches its read data on the falling edge but samples on the rising one). Clock gates are
# no registers, and the port-1 clock pins of the single-port SRAMs are tied off, so a clock reaches neither.
# The timing update has to come first, or the vertices hold no arrivals.
set domains {clk_core clk_cfg clk_adc}
foreach clock $domains {
    if {[sta::find_clock $clock] eq "NULL"} {
        stop "the constraints define no clock $clock"
    }
    if {![[sta::find_clock $clock] is_propagated]} {
        stop "clock $clock is not propagated"
    }
}
sta::worst_slack_cmd max
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "setup"} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
            break
        }
        if {[$edge role] eq "Reg Clk to Q" && $active eq ""} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    if {$active eq ""} {
        continue
    }
    set name [get_full_name $pin]

    # measure the latency
    # A sink's latency is midway between its early and late arrival, as the sign-off takes register
    # arrivals for the port budgets, so the 5% derates cancel. Each arrival counts from the source edge
    # that launched it, so an inverted sink (a falling-edge capture register of clk_adc) counts from the
    # falling edge of its clock.
    # clk_cfg is generated from the clk_core port by division by 2. Its edges fall on clk_core's port edges,
    # and the divider's window of 0.2 ns early to 0.8 ns late is held in the uncertainty between the two
    # clocks, not as a source latency. Since no path joins the two ports, STA starts clk_cfg's tree at its
    # own port with zero source latency, so its latency counts from the clk_core port edge as the constraints define it.
    set early {}
    set late {}
    foreach side {min max} {
        set paths [$vertex path_iterator $active $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
                stop "cannot read the clock of arrival \"[$path tag]\" at $name"
            }
            if {$kind ne "prop"} {
                stop "$name sees an ideal $clock"
            }
            if {$clock ni $domains} {
                continue
            }
            set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
            set latency [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
            set key [list $clock $source_edge]
            if {$side eq "min" && (![dict exists $early $key] || $latency < [dict get $early $key])} {
                dict set early $key $latency
            }
            if {$side eq "max" && (![dict exists $late $key] || $latency > [lindex [dict get $late $key] 0])} {
                set buffers 0
                foreach stage [$path pins] {
                    set cell [[$stage instance] liberty_cell]
                    if {[$stage is_driver] && $cell ne "NULL" && [$cell is_buffer]} {
                        incr buffers
                    }
                }
                dict set late $key [list $latency $buffers]
            }
        }
        $paths finish
    }
    if {![dict size $late]} {
        incr unclocked
        continue
    }
    set macro [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
    dict for {key figures} $late {
        lassign $key clock
        lassign $figures latency buffers
        if {![dict exists $early $key]} {
            stop "$name has a late arrival of $clock but no early one"
        }
        set latency [expr {([dict get $early $key] + $latency) / 2}]
        if {![dict exists $sinks $clock $name] || $latency > [lindex [dict get $sinks $clock $name] 0]} {
            dict set sinks $clock $name [list $latency $buffers $macro]
        }
    }
}
puts "register and SRAM clock pins that no clock reaches: $unclocked"

# judge each domain
proc judge {key value} {
    global targets results
    set target [dict get $targets $key]
    set verdict [expr {$value <= [string range $target 2 end] ? "PASS" : "MISS"}]
    lappend results [format "%s %.3f %s %s" $key $value $target $verdict]
}

set results {}
set lowest {}
set highest {}
puts [format "%-9s %7s %5s %9s %9s %9s %9s  %s" clock sinks SRAMs "min (ns)" "mean (ns)" "max (ns)" "skew (ns)" "latest sink"]
foreach clock $domains {
    if {![dict exists $sinks $clock]} {
        stop "no sink of $clock was found"
    }
    set latencies {}
    set macros 0
    set buffered 0
    dict for {name figures} [dict get $sinks $clock] {
        lassign $figures latency buffers macro
        lappend latencies [list $latency $name]
        incr macros $macro
        if {$buffers > 0} {
            incr buffered
        }
    }
    # A sink with no buffer ahead of it is driven straight from the port, clock mux or gate, as before a tree.
    if {$buffered == 0} {
        stop "$clock reaches its [llength $latencies] sinks through no buffer: the database has no clock tree"
    }
    set latencies [lsort -real -index 0 $latencies]
    set total 0.0
    foreach entry $latencies {
        set total [expr {$total + [lindex $entry 0]}]
    }
    lassign [lindex $latencies 0] minimum first
    lassign [lindex $latencies end] maximum last
    set mean [expr {$total / [llength $latencies]}]
    puts [format "%-9s %7d %5d %9.3f %9.3f %9.3f %9.3f  %s" $clock [llength $latencies] $macros $minimum $mean $maximum \
        [expr {$maximum - $minimum}] $last]
    puts [format "%-9s earliest sink %s" "" $first]
    dict set lowest $clock $minimum
    dict set highest $clock $maximum
    judge clock_insertion_$clock $maximum
    judge clock_skew_$clock [expr {$maximum - $minimum}]
    dict set means $clock $mean
}

# judge clk_core and clk_cfg together
# Paths between the two are timed, so their sinks form one set for skew.
set shared_skew [expr {max([dict get $highest clk_core], [dict get $highest clk_cfg]) - min([dict get $lowest clk_core], [dict get $lowest clk_cfg])}]
puts [format "clk_core and clk_cfg together: skew %.3f ns, mean latency %.3f ns against %.3f ns" $shared_skew \
    [dict get $means clk_cfg] [dict get $means clk_core]]
judge clock_skew_core_cfg $shared_skew

# write the summary
set channel [open $::env(REPORT) w]
puts $channel [join $results \n]
close $channel
puts [join $results \n]
puts "wrote $::env(REPORT)"
if {[lsearch -glob $results "* MISS"] >= 0} {
    puts "clock_report: [llength [lsearch -all -glob $results {* MISS}]] of [llength $results] figures miss their targets"
    exit 1
}
puts "clock_report: passed"
