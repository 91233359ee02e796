# PIGNUT-TDE floorplan and scan targets

# usage: openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_ODB (before taps count, the floorplan
# stage's database) and DESIGN_ODB (the placed or globally placed database)
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# measure utilization at the floorplan
# The specification takes 45% on the synthesized cells and the macros, before taps and scan flops.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu [[$floorplan_db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set floorplan_utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization at the floorplan: %.2f%%" $floorplan_utilization]
if {abs($floorplan_utilization - 45.0) > 1.0} {
    fail [format "utilization at the floorplan is %.2f%%, not 45%% within 1 point" $floorplan_utilization]
}
odb::dbDatabase_destroy $floorplan_db

# read the placed design
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts "checking $::env(DESIGN_ODB)"

# check the outline's shape
# The specification's core is 1.5 times as wide as it is high, long east to west. The row grid and the
# macro rows' routing rule fit that by the row count and the width, so the ratio is held within 1%.
set aspect [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, %.4f:1" $core_width $core_height $aspect]
if {abs($aspect - 1.5) > 0.015} {
    fail [format "core is %.2f x %.2f um, %.4f:1, not 1.5:1 within 1%%" $core_width $core_height $aspect]
}

# check the macros by name
# Orientation, row and column follow the plan: the first column scaled with the core width, 60 um gaps
# in the rows and a 200 um channel between the twiddle macros, the south row flush with the south core edge, the north row within one 6.9 um routing cell of the north
# edge, the twiddle pair centered, and every top edge 0.8 to 1.6 um above a routing cell boundary. The bin
# store may rise off the south edge by one such cell.
set plan {
    u_ring/u_slot0/u_macro      MX south 0
    u_ring/u_slot1/u_macro      MX south 1
    u_fit/u_bin_store/u_macro   MX south 2
    u_ring/u_slot2/u_macro      R0 north 0
    u_ring/u_slot3/u_macro      R0 north 1
    u_seq/u_code_table/u_macro  R0 north 2
    u_dft/u_twiddle0/u_macro    R0 middle 0
    u_dft/u_twiddle1/u_macro    R0 middle 1
}
set macro_gap 60.0
set twiddle_gap 200.0
set halo 40.0
set column0 [expr {$core_x0 + 180.0 * $core_width / 2940.0}]
set boxes {}
foreach {name orientation row column} $plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "macro $name is missing"
        continue
    }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    dict set boxes $name [list $x0 $y0 $x1 $y1]
    if {[$inst getOrient] ne $orientation} {
        fail "macro $name is [$inst getOrient], the plan has $orientation"
    }
    set offset [expr {fmod($y1 + 1e-6, 6.9)}]
    if {$offset < 0.8 || $offset > 1.6} {
        fail [format "macro %s has its top edge %.2f um above a routing cell boundary, not 0.8 to 1.6" $name $offset]
    }
    switch $row {
        south {
            if {$y0 - $core_y0 > ($name eq "u_fit/u_bin_store/u_macro" ? 6.9 : 0.001)} {
                fail [format "macro %s is %.2f um off the south core edge" $name [expr {$y0 - $core_y0}]]
            }
        }
        north {
            if {$core_y1 - $y1 < -0.001 || $core_y1 - $y1 > 6.9} {
                fail [format "macro %s is %.2f um off the north core edge" $name [expr {$core_y1 - $y1}]]
            }
        }
        middle {
            set middle [expr {($y0 + $y1) / 2 - ($core_y0 + $core_y1) / 2}]
            if {abs($middle) > 6.9} {
                fail [format "macro %s is %.2f um off the core's middle" $name $middle]
            }
        }
    }
    if {$row ne "middle" && $column == 0 && abs($x0 - $column0) > 1.0} {
        fail [format "macro %s starts at x %.2f um, the plan has %.2f" $name $x0 $column0]
    }
}
foreach {left right} {
    u_ring/u_slot0/u_macro u_ring/u_slot1/u_macro
    u_ring/u_slot1/u_macro u_fit/u_bin_store/u_macro
    u_ring/u_slot2/u_macro u_ring/u_slot3/u_macro
    u_ring/u_slot3/u_macro u_seq/u_code_table/u_macro
    u_dft/u_twiddle0/u_macro u_dft/u_twiddle1/u_macro
} {
    if {![dict exists $boxes $left] || ![dict exists $boxes $right]} {
        continue
    }
    set gap [expr {[lindex [dict get $boxes $right] 0] - [lindex [dict get $boxes $left] 2]}]
    set planned [expr {$left eq "u_dft/u_twiddle0/u_macro" ? $twiddle_gap : $macro_gap}]
    if {abs($gap - $planned) > 0.5} {
        fail [format "macros %s and %s are %.2f um apart, the plan has %.0f" $left $right $gap $planned]
    }
}
if {[dict exists $boxes u_dft/u_twiddle0/u_macro] && [dict exists $boxes u_dft/u_twiddle1/u_macro]} {
    set pair [expr {([lindex [dict get $boxes u_dft/u_twiddle0/u_macro] 0] + [lindex [dict get $boxes u_dft/u_twiddle1/u_macro] 2]) / 2}]
    if {abs($pair - ($core_x0 + $core_x1) / 2) > 1.0} {
        fail [format "the twiddle pair is %.2f um off the core's center" [expr {$pair - ($core_x0 + $core_x1) / 2}]]
    }
}
puts "macros checked: [dict size $boxes]"

# check the halos
# No cell, tap or buffer lies within 40 um of a macro.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    dict for {name macro} $boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x1 > $mx0 - $halo && $x0 < $mx1 + $halo && $y1 > $my0 - $halo && $y0 < $my1 + $halo} {
            if {[incr intruders] <= 5} {
                fail [format "cell %s at (%.2f, %.2f) is inside the halo of %s" [$inst getName] $x0 $y0 $name]
            }
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells are inside macro halos"
}
puts "halos checked: $intruders cells inside"

# check the clk_adc domain's place
# Every register that clk_adc clocks lies in the west strip, west of the first macro column, where
# clk_adc's tree is. The registers are found from the clk_adc pin through the clock mux's functional
# input and the clock buffers, inverters and gates, so that a register of any module is held.
set strip_end [lindex [dict get $boxes u_ring/u_slot0/u_macro] 0]
set nets {}
set port [$block findBTerm clk_adc]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "port clk_adc is missing or open"
} else {
    lappend nets [$port getNet]
}

# trace clk_adc to its registers
set adc_registers {}
set seen {}
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set output ""
        if {[regexp {__s?dlclkp} $master] && $pin eq "CLK"} {
            dict set adc_registers $inst 1
            set output GCLK
        } elseif {$pin in {CLK GATE GATE_N}} {
            dict set adc_registers $inst 1
        } elseif {[regexp {__(clk)?(buf|inv)_|__clkdlybuf|__dlygate|__dlymetal} $master] && $pin eq "A"} {
            set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
        } elseif {[regexp {__mux2_} $master] && $pin eq "A0"} {
            set output X
        } else {
            fail "clk_adc reaches pin $pin of $master [$inst getName]"
        }
        if {$output ne "" && [[$inst findITerm $output] getNet] ne "NULL"} {
            lappend nets [[$inst findITerm $output] getNet]
        }
    }
}

# hold the registers west of the strip's end
# The five farthest east are named.
set east_ends {}
foreach inst [dict keys $adc_registers] {
    lappend east_ends [list [um [[$inst getBBox] xMax]] [$inst getName]]
}
set outside 0
foreach item [lsort -real -decreasing -index 0 $east_ends] {
    lassign $item x1 name
    if {$x1 > $strip_end} {
        incr outside
        if {$outside <= 5} {
            fail [format "clk_adc register %s ends at x %.2f um, east of the west strip (%.2f um)" $name $x1 $strip_end]
        }
    }
}
if {[dict size $adc_registers] < 600} {
    fail "found only [dict size $adc_registers] registers on clk_adc"
}
if {$outside > 5} {
    fail "[expr {$outside - 5}] more clk_adc registers lie east of the west strip"
}
puts "clk_adc registers checked: [dict size $adc_registers], $outside outside the west strip"

# check the pin sides
# The sample port faces west, the framer port east, the registers north over the east region, clk_adc,
# its reset and scan_in south in the west strip, and the other clocks, resets and scan pins south in
# the east region.
set west_strip_end [expr {[lindex [dict get $boxes u_ring/u_slot0/u_macro] 0] - $halo}]
set east_region [lindex [dict get $boxes u_fit/u_bin_store/u_macro] 2]
set sides {
    {adc_data* adc_window}                                     west  {}
    {desc_* res_*}                                             east  {}
    {s_axi_* irq}                                              north east
    {clk_adc rst_adc_n scan_in*}                               south west
    {clk_core clk_cfg scan_clk rst_core_n rst_cfg_n scan_mode scan_en scan_out*} south east
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {patterns side region} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted [list $side $region]
            }
        }
    }
    if {$wanted eq ""} {
        fail "port $name belongs to no interface"
        continue
    }
    lassign $wanted side region
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                     [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    set fits [expr {$found eq $side}]
    if {$region eq "east" && $x < $east_region} {
        set fits 0
    }
    if {$region eq "west" && $x > $west_strip_end} {
        set fits 0
    }
    if {!$fits} {
        incr misplaced
        fail [format "port %s is on the %s edge at (%.2f, %.2f), the plan has the %s edge%s" $name $found $x $y $side \
            [expr {$region eq "" ? "" : " of the $region region"}]]
    }
}
puts "pins checked: [llength [$block getBTerms]], $misplaced misplaced"

# check the routing layers
# Signals and the grid stay on met1 to met5.
set top_layer [[ord::get_db_tech] findLayer met5]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
                fail "port [$bterm getName] has a pin above met5"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
                fail "net [$net getName] has a strap above met5"
            }
        }
    }
}
set bottom_layer [[ord::get_db_tech] findLayer met1]
if {[$block getMinRoutingLayer] != [$bottom_layer getRoutingLevel] || [$block getMaxRoutingLayer] != [$top_layer getRoutingLevel]} {
    fail "the flow routes on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not met1 to met5"
}
puts "routing layers checked"

# check the feed points
# The sign-off configuration feeds the grid at both ends of every met5 strap, where the chip grid joins it,
# so its points must follow the straps that the power grid stage drew.
set config [file join [file dirname [info script]] .. signoff pignut_tde.toml]
set channel [open $config]
set text [read $channel]
close $channel
foreach net_name {VDD VSS} {
    set listed {}
    if {[regexp "sources\\.$net_name = \\\[(\[^=\]*?)\n\\\]" $text -> body]} {
        foreach {- x y} [regexp -all -inline {\["met5", ([-\d.]+), ([-\d.]+)\]} $body] {
            lappend listed [format "%.2f %.2f" $x $y]
        }
    }
    set ends {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            lappend ends [format "%.2f %.2f" [expr {[um [$wire xMin]] + 1.0}] $y]
            lappend ends [format "%.2f %.2f" [expr {[um [$wire xMax]] - 1.0}] $y]
        }
    }
    if {[lsort $listed] ne [lsort $ends]} {
        fail "$net_name feed points in the sign-off configuration ([llength $listed]) are not the ends of its met5 straps ([llength $ends])"
    } else {
        puts "$net_name feed points: [llength $listed], at the strap ends"
    }
}

# check the scan flops
# Every flop is a scan flop. The chains are stitched after global placement, so a database from before
# then passes only with SCAN_UNSTITCHED set.
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s(e)?df} $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {__(e)?df} $master]} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops]} {
    fail "[llength $plain_flops] flops have no scan twin, such as [lindex $plain_flops 0]"
}
if {![llength $scan_flops]} {
    fail "the design has no scan flops"
}
puts "scan flops: [llength $scan_flops], plain flops: [llength $plain_flops]"

# find the next chain element
# Buffers and inverters that repair put on a chain are passed. The element is the one scan input,
# lockup latch input or scan_out port reached from the net.
proc next_scan_element {net} {
    set reached {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend reached [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
                lappend reached $inst
            } elseif {$pin eq "A" && [regexp {__(clk)?(buf|inv)_|__dlygate|__dlymetal|__clkdlybuf} [[$inst getMaster] getName]]} {
                set output [$inst findITerm X]
                if {$output eq "NULL"} {
                    set output [$inst findITerm Y]
                }
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $reached
}

# check the chains
# Eight chains run from scan_in[i] to scan_out[i], hold every scan flop once, and differ in length by a few flops.
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && [llength [[$port getNet] getITerms]]} {
        incr stitched
    }
}
if {$stitched == 0 && [info exists ::env(SCAN_UNSTITCHED)] && $::env(SCAN_UNSTITCHED)} {
    puts "scan chains: not stitched yet, as SCAN_UNSTITCHED allows"
} else {
    set chained {}
    set lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "port scan_in\[$chain\] is missing or open"
            continue
        }
        set net [$port getNet]
        set length 0
        set lockups 0
        while 1 {
            set reached [next_scan_element $net]
            if {[llength $reached] != 1} {
                fail "scan chain $chain reaches [llength $reached] elements after $length flops"
                break
            }
            set element [lindex $reached 0]
            if {[string match scan_out* $element]} {
                if {$element ne "scan_out\[$chain\]"} {
                    fail "scan chain $chain ends on $element"
                }
                break
            }
            if {[string match scan_lockup_* [$element getName]]} {
                incr lockups
            } elseif {[dict exists $chained $element]} {
                fail "scan chain $chain meets [$element getName] a second time"
                break
            } else {
                dict set chained $element $chain
                incr length
            }
            set net [[$element findITerm Q] getNet]
            if {$net eq "NULL"} {
                fail "scan chain $chain stops at [$element getName], whose Q is open"
                break
            }
        }
        lappend lengths $length
        puts "scan chain $chain: $length flops, $lockups lockup latches"
    }
    set missing [expr {[llength $scan_flops] - [dict size $chained]}]
    if {$missing} {
        fail "$missing scan flops are in no chain"
    }
    set lengths [lsort -integer $lengths]
    if {[llength $lengths] && [lindex $lengths end] - [lindex $lengths 0] > 4} {
        fail "scan chain lengths run from [lindex $lengths 0] to [lindex $lengths end], more than 4 apart"
    }
}

# report the placed utilization
set placed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "utilization with taps and scan flops: %.2f%%" [expr {100.0 * $placed / $core_width / $core_height}]]

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: passed"
