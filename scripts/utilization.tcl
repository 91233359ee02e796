# PIGNUT-TDE utilization

# usage: openroad -exit scripts/utilization.tcl, with FLOORPLAN_ODB (the floorplan stage's database), DESIGN_ODB
# (a placed database) and REPORT (the summary file). TARGETS may tighten a target for a trial
# ("utilization_floorplan_pct=44.5..45.5", "utilization_placed_pct=48"), never relax it.

# The exit status is 1 when a figure misses its target and 2 when the check cannot run.
proc stop {message} {
    puts "ERROR $message"
    exit 2
}

foreach name {FLOORPLAN_ODB DESIGN_ODB REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
file delete $::env(REPORT)
file mkdir [file dirname $::env(REPORT)]
foreach file [list $::env(FLOORPLAN_ODB) $::env(DESIGN_ODB)] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# add up a database
# Returns the core box and the area of each kind of instance in um2. Fill and decap cells are left out,
# so that a routed database reads as a placed one.
proc measure {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set block [[$db getChip] getBlock]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set sums {cells 0.0 taps 0.0 macros 0.0 scan 0 unplaced 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[$master getType] eq "CORE_SPACER" || [regexp {__(decap|fill)} [$master getName]]} {
            continue
        } else {
            set kind cells
            if {![$inst isPlaced]} {
                dict incr sums unplaced
            }
            if {[regexp {__s(e)?df} [$master getName]]} {
                dict incr sums scan
            }
        }
        dict set sums $kind [expr {[dict get $sums $kind] + $area}]
    }
    dict set sums box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    dict set sums core [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    odb::dbDatabase_destroy $db
    return $sums
}

# measure the floorplan
# The specification takes 45% on the synthesized cells and the macros, before taps and scan flops.
set floorplan [measure $::env(FLOORPLAN_ODB)]
if {[dict get $floorplan scan] > 0} {
    stop "$::env(FLOORPLAN_ODB) holds [dict get $floorplan scan] scan flops, so it is not the floorplan stage's database"
}
if {[dict get $floorplan cells] == 0.0 || [dict get $floorplan macros] == 0.0} {
    stop "$::env(FLOORPLAN_ODB) has no standard cells or no macros"
}
set floorplan_pct [expr {100.0 * ([dict get $floorplan cells] + [dict get $floorplan macros]) / [dict get $floorplan core]}]

# measure the placed design
# Taps and scan flops and whatever the later stages added count here, over the same core.
set placed [measure $::env(DESIGN_ODB)]
if {[dict get $placed box] ne [dict get $floorplan box]} {
    stop "the two databases have different cores: [dict get $floorplan box] and [dict get $placed box]"
}
if {[dict get $placed unplaced] > 0} {
    stop "[dict get $placed unplaced] cells of $::env(DESIGN_ODB) are not placed"
}
if {[dict get $placed taps] == 0.0} {
    stop "$::env(DESIGN_ODB) has no tap cells"
}
set placed_pct [expr {100.0 * ([dict get $placed cells] + [dict get $placed taps] + [dict get $placed macros]) / [dict get $placed core]}]

# set the targets
# The floorplan holds 45% within one point, as the floorplan check does. The placed figure has no target
# of its own in the specification. It must read at least the floorplan's, since the later stages only add
# taps, scan flops and buffers to the synthesized cells, and it has an upper bound only when TARGETS sets one.
set floorplan_range {44.0 46.0}
set placed_range [list [format %.2f $floorplan_pct] ""]
if {[info exists ::env(TARGETS)]} {
    foreach setting $::env(TARGETS) {
        if {[regexp {^utilization_floorplan_pct=([\d.]+)\.\.([\d.]+)$} $setting -> low high]} {
            lassign $floorplan_range old_low old_high
            if {$low < $old_low || $high > $old_high || $low > $high} {
                stop "TARGETS entry $setting would relax the specification's target"
            }
            set floorplan_range [list $low $high]
        } elseif {[regexp {^utilization_placed_pct=([\d.]+)$} $setting -> high]} {
            lset placed_range 1 $high
        } else {
            stop "TARGETS entry $setting names no target of this check"
        }
    }
}

# judge the figures
proc judge {key value range} {
    lassign $range low high
    if {$high eq ""} {
        set target ">=$low"
        set pass [expr {$value >= $low}]
    } else {
        set target "$low..$high"
        set pass [expr {$value >= $low && $value <= $high}]
    }
    return [format "%s %.2f %s %s" $key $value $target [expr {$pass ? "PASS" : "MISS"}]]
}

set results [list [judge utilization_floorplan_pct $floorplan_pct $floorplan_range] [judge utilization_placed_pct $placed_pct $placed_range]]

# report the figures
puts [format "%-10s %12s %12s %12s %12s %8s" stage "cells (um2)" "taps (um2)" "macros (um2)" "core (um2)" utilization]
foreach {stage sums pct taps} [list floorplan $floorplan $floorplan_pct "not counted" placed $placed $placed_pct [format %.1f [dict get $placed taps]]] {
    puts [format "%-10s %12.1f %12s %12.1f %12.1f %7.2f%%" $stage [dict get $sums cells] $taps [dict get $sums macros] \
        [dict get $sums core] $pct]
}
puts "floorplan: $::env(FLOORPLAN_ODB)"
puts "placed: $::env(DESIGN_ODB), [dict get $placed scan] scan flops"

# write the summary
set channel [open $::env(REPORT) w]
puts $channel [join $results \n]
close $channel
puts [join $results \n]
puts "wrote $::env(REPORT)"
if {[lsearch -glob $results "* MISS"] >= 0} {
    puts "utilization: a figure misses its target"
    exit 1
}
puts "utilization: passed"
