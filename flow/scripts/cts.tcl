# PIGNUT-TDE clock trees

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_3_place
read_constraints

# estimate clock wires with the routes' detour
# Routes of clock nets ran up to 1.35 times their pins' span in run 032. The placement estimate of
# clock wires (met3's and met4's mean RC, from the setup's clock_layers) is scaled by that detour, so
# that the trees are cut, sized and balanced on the wire that routing lays.
set route_detour 1.35
set_wire_rc -clock -resistance [expr {1.567e-04 * $route_detour}] -capacitance [expr {1.8155e-04 * $route_detour}]
estimate_parasitics -placement
set block [ord::get_db_block]

# find a port's pin center
proc port_center {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# place each clock mux at its pin
# The three muxes share scan_clk, so the placer puts them together in the east, and clk_adc then
# crosses the die twice. Each goes to the first row above its own pin, so that the port net stays
# short, and takes the strongest mux, since it drives the wire to its tree's root buffer. Each is
# held in place, since the tree builder otherwise moves a clock's driver to the middle of its sinks.
set core_box [$block getCoreArea]
set row_y [$core_box yMin]
set strong_mux [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {port mux} {
    clk_core u_clocks/u_core_mux/u_cell
    clk_cfg  u_clocks/u_cfg_mux/u_cell
    clk_adc  u_clocks/u_adc_mux/u_cell
} {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
        error "no clock mux $mux"
    }
    $inst swapMaster $strong_mux
    lassign [port_center $port] pin_x pin_y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$pin_x - $width / 2}] $row_y
    $inst setPlacementStatus PLACED
    puts "clock mux $mux at [expr {$pin_x / 1000.0}] um"
}
detailed_placement -max_displacement {600 600}
foreach mux {u_clocks/u_core_mux/u_cell u_clocks/u_cfg_mux/u_cell u_clocks/u_adc_mux/u_cell} {
    [$block findInst $mux] setPlacementStatus FIRM
}

# place each clock gate at its registers
# The placer leaves the three gates beside the clk_core pin in the east, so each gated tree crossed the
# die again behind its gate, and the builder padded the free-running tree with delay buffers to match.
# Each gate goes to the centroid of the registers that it clocks, takes the strongest gate cell, and is
# held there, so that its tree is local and the main tree reaches it as one more sink.
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0} {
        error "clock gate [$inst getName] clocks nothing"
    }
    $inst swapMaster $strong_gate
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    lappend gates $inst
    puts [format "clock gate %s at (%.0f, %.0f) um, the centroid of %d sinks" [$inst getName] \
        [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}] $count]
}
if {[llength $gates] != 3} {
    error "expected 3 clock gates, found [llength $gates]"
}
detailed_placement -max_displacement {600 600}
foreach inst $gates {
    $inst setPlacementStatus FIRM
}

# take the falling-edge branch off the tree
# The tree builder pads every rising-edge register of clk_adc to the latency of the inverted branch
# (three delay buffers, 0.7 ns at ss, in a trial on run 020's placement), although the two edges
# are half a period apart. The branch's inverter joins the nearest leaf after the tree instead, and
# drives its 25 registers, which lie within a few tens of um of each other, as a strong clock inverter.
# It takes the input of the nearest leaf, since the inverter stands in for that leaf's stage.
set falling_flops {}
foreach inst [$block getInsts] {
    if {[string match {u_capture/*$_DFF_N_} [$inst getName]]} {
        lappend falling_flops $inst
    }
}
if {[llength $falling_flops] != 25} {
    error "expected 25 falling-edge capture registers, found [llength $falling_flops]"
}
set falling_inverter [[[[[lindex $falling_flops 0] findITerm CLK] getNet] getFirstOutput] getInst]
if {![regexp {__(clk)?inv_} [[$falling_inverter getMaster] getName]]} {
    error "the falling-edge registers are clocked by [$falling_inverter getName], not an inverter"
}
foreach inst $falling_flops {
    if {[[[$inst findITerm CLK] getNet] getFirstOutput] eq "NULL" || \
        [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] ne $falling_inverter} {
        error "falling-edge register [$inst getName] is not on the inverter's net"
    }
}
set falling_input [$falling_inverter findITerm A]
set falling_root [[$falling_input getNet] getName]
$falling_input disconnect
$falling_inverter swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]

# buffer each mux output at the mux
# A strong buffer beside the mux drives the trunk, so the mux never drives a long wire.
estimate_parasitics -placement
foreach {port mux} {
    clk_core u_clocks/u_core_mux/u_cell
    clk_cfg  u_clocks/u_cfg_mux/u_cell
    clk_adc  u_clocks/u_adc_mux/u_cell
} {
    set inst [$block findInst $mux]
    lassign [$inst getLocation] mux_x mux_y
    set root_net [[$inst findITerm X] getNet]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [$root_net getName] \
        -location [list [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0 + 2.72}]] \
        -buffer_name ${port}_mux_buffer -net_name ${port}_trunk
    set mux_buffer ""
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set mux_buffer [$iterm getInst]
        }
    }
    set trunk_net [[$mux_buffer findITerm X] getNet]
    $trunk_net setSigType CLOCK
    dict set trunks $port [$trunk_net getName]
}

# build the trees
# Each tree is built here, level by level from the sinks up, rather than by the tree builder, whose
# binary H-tree of clkbuf_16 put nine stages of about 0.45 ns each at ss between clk_core's mux and its
# registers (run 021: 4.619 ns). Every clock has the same stages: its mux, a trunk inverter beside the
# mux, spine inverters, a unit driver, two inverter levels across the unit and clkbuf_16 leaves. A
# clkinv_16 drives 0.4 pF in 0.44 ns at ss, where a clkbuf_16 takes 0.74 ns, so the long wires are
# driven by inverters, four to every path, and the leaves are buffers, which load the inverters least.
# The unit drivers are the clock gates of clk_core and, for the free-running registers of each clock,
# a clkbuf_4, which takes about as long as a gate at the same load. A level cuts its sinks by balanced
# bisection until each cluster's estimated load, wire and pins, is within its limit, and puts its
# driver at the cluster's centroid. A leaf drives at most 16 registers, and each SRAM clock pin has a
# leaf of its own.
# Every inverter level is cut with a margin for what routing adds. In run 032 the routes of clk_core's
# trunk and spine ran 1.31 and 1.35 times their span, and their wire carried 0.16 to 0.23 fF per um
# with coupling, so an inverter level counts its wire at 1.35 times the estimate. The unit inverters
# sit at their head and the trunk inverters at the mux, so those levels also count the wire to their
# driver. In run 032 the one trunk inverter drove 2,587 um of route to both spines, 0.489 pF with
# 0.815 ns of slew at its far end, and the unit inverter of u_dft drove 0.625 pF unbounded.
set leaf_cell sky130_fd_sc_hd__clkbuf_16
set inverter_cell sky130_fd_sc_hd__clkinv_16
set stand_in_cell sky130_fd_sc_hd__clkbuf_4
set wire_capacitance 0.00018
set leaf_load 0.12
set leaf_fanout 16
set inverter_load 0.45
set clock_cells 0

# the position of an instance pin in dbu and its capacitance in pF
proc pin_item {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {[llength $cell] == 0} {
        error "no Liberty cell for [$inst getName]"
    }
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    if {$port eq "NULL"} {
        error "no Liberty pin for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm \
        [sta::format_capacitance [$port capacitance NULL max] 6]]
}

# the estimated load of a cluster in pF
# The wire is the larger of the half perimeter and the usual estimate for n points in a box, over the
# items and a fixed driver's place where one is given, times the routes' detour.
proc cluster_load {items {detour 1.0} {driver ""}} {
    global wire_capacitance
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    if {$driver ne ""} {
        lappend xs [lindex $driver 0]
        lappend ys [lindex $driver 1]
    }
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set wire [expr {$detour * max($width + $height, 0.75 * sqrt([llength $xs] * $width * $height))}]
    set load [expr {$wire * $wire_capacitance}]
    foreach item $items {
        set load [expr {$load + [lindex $item 3]}]
    }
    return $load
}

# cut items into clusters within a load and a count
proc split_clusters {items max_load max_count {detour 1.0} {driver ""}} {
    if {[llength $items] <= 1 || ([llength $items] <= $max_count && [cluster_load $items $detour $driver] <= $max_load)} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set cut [expr {[llength $items] / 2}]
    return [concat [split_clusters [lrange $items 0 [expr {$cut - 1}]] $max_load $max_count $detour $driver] \
        [split_clusters [lrange $items $cut end] $max_load $max_count $detour $driver]]
}

# drive each cluster of a net's loads from a new clock cell
# The cell goes at the cluster's centroid, or at a given place, and its input joins the net. Returns
# the items of the new cells' inputs.
proc drive_clusters {net clusters cell prefix {place ""}} {
    global clock_cells
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inputs {}
    foreach cluster $clusters {
        if {$place eq ""} {
            set sum_x 0
            set sum_y 0
            foreach item $cluster {
                set sum_x [expr {$sum_x + [lindex $item 0]}]
                set sum_y [expr {$sum_y + [lindex $item 1]}]
            }
            set x [expr {$sum_x / [llength $cluster]}]
            set y [expr {$sum_y / [llength $cluster]}]
        } else {
            lassign $place x y
        }
        incr clock_cells
        set name ${prefix}_$clock_cells
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        foreach item $cluster {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $output
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $net
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $output
            }
        }
        lappend inputs [pin_item [$inst findITerm A]]
    }
    return $inputs
}

# the loads of a net
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [pin_item $iterm]
        }
    }
    return $loads
}

# the net that an input item's cell drives
proc output_net {item} {
    foreach iterm [[[lindex $item 2] getInst] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[[[lindex $item 2] getInst] getName] drives no net"
}

# build a unit's leaves and its two inverter levels under a net
# The unit inverters stand side by side at the head, each driving branches within the inverter load.
proc build_unit {net prefix} {
    global leaf_cell inverter_cell leaf_load leaf_fanout inverter_load route_detour
    set registers {}
    set items {}
    foreach item [net_loads $net] {
        if {[[[[lindex $item 2] getInst] getMaster] isBlock]} {
            lappend items {*}[drive_clusters $net [list [list $item]] $leaf_cell ${prefix}_sram]
        } else {
            lappend registers $item
        }
    }
    lappend items {*}[drive_clusters $net [split_clusters $registers $leaf_load $leaf_fanout] $leaf_cell ${prefix}_leaf]
    set leaves [llength $items]
    set items [drive_clusters $net [split_clusters $items $inverter_load 1000 $route_detour] $inverter_cell ${prefix}_branch]
    set branches [llength $items]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set clusters [split_clusters $items $inverter_load 1000 $route_detour [list $x $y]]
    set loads [lmap cluster $clusters {format %.3f [cluster_load $cluster $route_detour [list $x $y]]}]
    set items [drive_clusters $net $clusters $inverter_cell ${prefix}_unit [list $x $y]]
    puts [format "%s: %d sinks, %d leaves, %d branch inverters, %d unit inverters driving %s pF" [$net getName] \
        [llength $registers] $leaves $branches [llength $items] [join $loads " and "]]
}

# build the spine and trunk over the unit drivers
# Each spine inverter gets a trunk inverter of its own, beside the trunk buffer that the mux drove, so
# that no trunk net branches and each carries one wire to one spine. The trunk inverters take the
# buffer's place on the mux's net.
proc build_spine {trunk items prefix} {
    global inverter_cell inverter_load route_detour
    set items [drive_clusters $trunk [split_clusters $items $inverter_load 1000 $route_detour] $inverter_cell ${prefix}_spine]
    set spines [llength $items]
    set driver [[$trunk getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set row 0
    set trunk_items {}
    foreach item $items {
        incr row
        set place [list $x [expr {$y + 2720 * $row}]]
        set trunk_item [lindex [drive_clusters $trunk [list [list $item]] $inverter_cell ${prefix}_trunk $place] 0]
        lappend trunk_items $trunk_item
        set load [cluster_load [net_loads [output_net $trunk_item]] $route_detour $place]
        puts [format "%s: trunk inverter %s drives spine %s, %.3f pF with the detour" $prefix \
            [[[lindex $trunk_item 2] getInst] getName] [[[lindex $item 2] getInst] getName] $load]
    }
    set items $trunk_items
    set root [[$driver findITerm A] getNet]
    foreach iterm [$trunk getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $root
        }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $trunk
    puts [format "%s: %d spine inverters and %d trunk inverters" $prefix $spines [llength $items]]
}

# build clk_core
# The free-running registers and SRAM clock pins are cut into units by place, each about the size of a
# gated unit, with a stand-in where a gate would be.
set gate_inputs [lmap inst $gates {$inst findITerm CLK}]
set core_trunk [[ord::get_db_block] findNet [dict get $trunks clk_core]]
set free_items {}
foreach item [net_loads $core_trunk] {
    if {[lindex $item 2] ni $gate_inputs} {
        lappend free_items $item
    }
}
foreach inst $gates {
    build_unit [[$inst findITerm GCLK] getNet] [regsub -all {/} [file dirname [file dirname [$inst getName]]] _]_clock
}
set stand_ins [drive_clusters $core_trunk [split_clusters $free_items 1e9 [expr {[llength $free_items] / 4 + 1}]] $stand_in_cell clk_core_free]
foreach item $stand_ins {
    build_unit [output_net $item] [[[lindex $item 2] getInst] getName]
}
build_spine $core_trunk [net_loads $core_trunk] clk_core

# build clk_cfg and clk_adc
# Each has one unit behind a stand-in.
foreach clock {clk_cfg clk_adc} {
    set trunk [[ord::get_db_block] findNet [dict get $trunks $clock]]
    set stand_in [drive_clusters $trunk [list [net_loads $trunk]] $stand_in_cell ${clock}_free]
    build_unit [output_net [lindex $stand_in 0]] ${clock}_free
    build_spine $trunk [net_loads $trunk] $clock
}
puts "clock cells built: $clock_cells"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {600 600}

# find the leaf buffers below a net
# Walks down through clock buffers and inverters, and returns the buffers that drive a register.
proc leaf_buffers {net_name} {
    set leaves {}
    set queue [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set drives_register 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__clk(buf|inv)_} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[regexp {__s?df} $master]} {
                set drives_register 1
            }
        }
        set driver [$net getFirstOutput]
        if {$drives_register && $driver ne "NULL"} {
            set driver_inst [$driver getInst]
            if {[regexp {__clkbuf_} [[$driver_inst getMaster] getName]]} {
                lappend leaves $driver_inst
            }
        }
    }
    return $leaves
}

# hang the falling-edge branch on the clk_adc tree
set falling_root [[[[$block findInst u_clocks/u_adc_mux/u_cell] findITerm X] getNet] getName]
lassign [$falling_inverter getLocation] inverter_x inverter_y
set best ""
set best_distance 0
foreach leaf [leaf_buffers $falling_root] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $inverter_x) + abs($y - $inverter_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
    }
}
if {$best eq ""} {
    error "no leaf buffer below $falling_root for the falling-edge branch"
}
$falling_input connect [[$best findITerm A] getNet]
puts [format "falling-edge branch %s beside %s, %.0f um away" [$falling_inverter getName] [$best getName] [expr {$best_distance / 1000.0}]]

# move far registers to a nearer leaf
# The builder's clusters can leave a register far from its leaf (run 019: a clk_adc leaf drove
# registers at x 90 and 2,386 um, 612 ps of clock slew at tt). A register more than 150 um from its
# leaf joins the nearest leaf below the same tree root, the same gate or the same free-running tree.
# Where that leaf is more than 300 um away too, the register is stranded: in run 031 two registers
# joined a leaf 695 um away, whose 811 um of wire gave 178 ps of clock slew at tt. Stranded registers
# get leaves of their own instead, on the net that fed their first leaf.
proc tree_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $net
        }
        set inst [$driver getInst]
        if {![regexp {__clkbuf_|__clkdlybuf} [[$inst getMaster] getName]]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}
set moved 0
set stranded [dict create]
set leaves_of [dict create]
foreach inst [$block getInsts] {
    if {![regexp {__s?e?df} [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set leaf [[$net getFirstOutput] getInst]
    if {![regexp {__clkbuf_} [[$leaf getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lassign [$leaf getLocation] leaf_x leaf_y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= 150000} {
        continue
    }
    set root [tree_root $net]
    if {![dict exists $leaves_of [$root getName]]} {
        dict set leaves_of [$root getName] [leaf_buffers [$root getName]]
    }
    set best ""
    set best_distance 0
    foreach candidate [dict get $leaves_of [$root getName]] {
        lassign [$candidate getLocation] candidate_x candidate_y
        set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best_distance > 300000} {
        dict lappend stranded [[[$leaf findITerm A] getNet] getName] [pin_item $clock_pin]
        continue
    }
    if {$best eq "" || $best eq $leaf} {
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm X] getNet]
    incr moved
    puts [format "%s moved from %s to %s, now %.0f um away" [$inst getName] [$leaf getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
puts "registers moved to a nearer leaf: $moved"

# give stranded registers leaves of their own
# Half the leaf load keeps each new leaf's registers within about 300 um of it.
set new_leaves 0
dict for {net_name items} $stranded {
    set clusters [split_clusters $items [expr {$leaf_load / 2}] $leaf_fanout]
    drive_clusters [$block findNet $net_name] $clusters $leaf_cell [regsub {_net$} $net_name {}]_far
    incr new_leaves [llength $clusters]
    puts [format "%d stranded registers under %s get %d leaves" [llength $items] $net_name [llength $clusters]]
}
puts "leaves added for stranded registers: $new_leaves"

# time against the built trees
# The constraints are read again with the clocks propagated, so that the port budgets count from the
# trees' mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# clock arrivals of a clock's registers
# Returns the earliest, mean and latest arrival. Scan mode is held low for the measure, so that
# scan_clk does not reach the registers.
proc arrivals {clock} {
    set_case_analysis 0 [get_ports scan_mode]
    set total 0.0
    set count 0
    set earliest 1e9
    set latest -1e9
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        set total [expr {$total + $arrival}]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
        incr count
    }
    unset_case_analysis [get_ports scan_mode]
    if {$count == 0} {
        error "no registers found on $clock"
    }
    return [list $earliest [expr {$total / $count}] $latest]
}

# report the arrivals of the sinks below a driver
proc unit_arrivals {driver} {
    set total 0.0
    set count 0
    set earliest 1e9
    set latest -1e9
    set queue {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
        }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {__clk(buf|inv|dlybuf4s\d+)_} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                continue
            }
            set total [expr {$total + $arrival}]
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
            incr count
        }
    }
    return [list $count $earliest [expr {$count ? $total / $count : 0}] $latest]
}
set_case_analysis 0 [get_ports scan_mode]
set stand_ins {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_(core|cfg)_free_\d+$} [$inst getName]]} {
        lappend stand_ins $inst
    }
}
foreach inst [concat $gates $stand_ins] {
    lassign [unit_arrivals $inst] count earliest mean latest
    puts [format "unit %-28s %4d sinks, %.3f to %.3f ns, mean %.3f" [$inst getName] $count $earliest $latest $mean]
}

# balance the units
# Each unit's arrivals span its own leaves' spread, and the units differ by their size and place. The
# unit whose latest arrival is the latest sets the bound, and every other unit is slowed by sizing the
# cell that heads it, so that its earliest arrival rises as far as it can with its latest within the
# bound: the stand-ins of clk_core's free-running units and of clk_cfg take a clock buffer or clock delay
# buffer, and the gated units' unit inverters a smaller clock inverter. clk_cfg joins clk_core's
# bound, since the two are skewed together. A size is taken only while the slew at its cell's loads
# stays within 0.55 ns at ss on the estimate with the detour. In a trial on run 032's placement the
# routed slews of the tree came out at or below that estimate (0.554 ns routed where the estimate gave
# 0.584 ns), so the budget leaves routing 0.2 ns of the 0.75 ns limit. A size moves the cell's pins, so
# the wires are estimated again after each.
proc unit_heads {driver} {
    if {[[$driver getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4"} {
        return [list $driver]
    }
    set heads {}
    foreach iterm [[[$driver findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend heads [$iterm getInst]
        }
    }
    if {[llength $heads] == 0} {
        error "[$driver getName] drives no unit inverter"
    }
    return $heads
}
proc size_heads {heads master} {
    foreach head $heads {
        replace_cell [get_cells [$head getName]] [get_lib_cells */[$master getName]]
    }
    estimate_parasitics -placement
}
set buffer_ladder {}
foreach cell {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2} {
    lappend buffer_ladder [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
}
set inverter_ladder {}
foreach cell {clkinv_16 clkinv_8 clkinv_4 clkinv_2} {
    lappend inverter_ladder [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
}
set inverter_slew 0.55
proc load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return $worst
}
set bound -1e9
foreach inst [concat $gates $stand_ins] {
    set bound [expr {max($bound, [lindex [unit_arrivals $inst] 3])}]
}
foreach inst [concat $gates $stand_ins] {
    set heads [unit_heads $inst]
    set head [lindex $heads 0]
    set ladder [expr {$head eq $inst ? $buffer_ladder : $inverter_ladder}]
    set original [$head getMaster]
    set best $original
    set best_earliest [lindex [unit_arrivals $inst] 1]
    foreach master $ladder {
        size_heads $heads $master
        lassign [unit_arrivals $inst] count earliest mean latest
        if {$latest <= $bound && $earliest > $best_earliest && \
            [tcl::mathfunc::max {*}[lmap h $heads {load_slew $h}]] <= $inverter_slew} {
            set best $master
            set best_earliest $earliest
        }
    }
    size_heads $heads $best
    estimate_parasitics -placement

    # give clk_cfg a second delay buffer
    # Its 211 registers are reached well before clk_core's, by more than the last rung of the ladder,
    # so a second clock delay buffer behind the stand-in is sized the same way.
    if {[string match clk_cfg_* [$inst getName]] && $best eq [lindex $ladder end]} {
        set output [[$inst findITerm X] getNet]
        set second [[lindex [drive_clusters $output [list [net_loads $output]] [[lindex $ladder 0] getName] clk_cfg_delay \
            [$inst getLocation]] 0 2] getInst]
        estimate_parasitics -placement
        set second_best [lindex $ladder 0]
        set second_earliest [lindex [unit_arrivals $inst] 1]
        foreach master $ladder {
            replace_cell [get_cells [$second getName]] [get_lib_cells */[$master getName]]
            estimate_parasitics -placement
            lassign [unit_arrivals $inst] count earliest mean latest
            if {$latest <= $bound && $earliest > $second_earliest} {
                set second_best $master
                set second_earliest $earliest
            }
        }
        replace_cell [get_cells [$second getName]] [get_lib_cells */[$second_best getName]]
        estimate_parasitics -placement
        puts "clk_cfg's second delay buffer [$second getName] takes [$second_best getName]"
    }

    # pad a gated unit that is still early
    # A gated unit's inverters slow it only as far as their loads' slew allows: in a trial on run 032's
    # placement u_corr kept its clkinv_16, 0.65 ns before the bound. Where a gated unit's latest arrival
    # lies more than 0.15 ns before the bound, a clock buffer goes between the gate and its unit inverters
    # and is sized on the buffer ladder the same way. It is taken out again if no size keeps the unit
    # within the bound and the slew budget.
    lassign [unit_arrivals $inst] count earliest mean latest
    if {$head ne $inst && $bound - $latest > 0.15} {
        set output [[$inst findITerm GCLK] getNet]
        set pad [[lindex [drive_clusters $output [list [net_loads $output]] [[lindex $buffer_ladder 0] getName] \
            [regsub -all {/} [file dirname [file dirname [$inst getName]]] _]_clock_pad [$inst getLocation]] 0 2] getInst]
        estimate_parasitics -placement
        set pad_best ""
        set pad_earliest $earliest
        foreach master $buffer_ladder {
            replace_cell [get_cells [$pad getName]] [get_lib_cells */[$master getName]]
            estimate_parasitics -placement
            lassign [unit_arrivals $inst] count earliest mean latest
            if {$latest <= $bound && $earliest > $pad_earliest && [load_slew $pad] <= $inverter_slew} {
                set pad_best $master
                set pad_earliest $earliest
            }
        }
        if {$pad_best eq ""} {
            set pad_output [[$pad findITerm X] getNet]
            foreach iterm [$pad_output getITerms] {
                if {[$iterm getInst] ne $pad} {
                    $iterm disconnect
                    $iterm connect $output
                }
            }
            odb::dbInst_destroy $pad
            odb::dbNet_destroy $pad_output
            puts "unit [$inst getName] takes no pad"
        } else {
            replace_cell [get_cells [$pad getName]] [get_lib_cells */[$pad_best getName]]
            puts "unit [$inst getName] takes the pad [$pad getName], [$pad_best getName]"
        }
        estimate_parasitics -placement
    }
    lassign [unit_arrivals $inst] count earliest mean latest
    puts [format "unit %-28s %s takes %s: %.3f to %.3f ns against the bound %.3f" [$inst getName] \
        [join [lmap h $heads {$h getName}] ,] [$best getName] $earliest $latest $bound]
}

# balance the unit and branch inverters
# Below a unit's head, its inverters spread it by their loads and places: in a trial on run 032's
# placement u_dft ran from 3.468 to 3.969 ns and one free-running unit from 3.443 to 3.968 ns after its
# head was sized. Each unit inverter of clk_core and clk_cfg, then each branch inverter, is sized on its
# own against the same bound, so that the earliest arrival below it rises as far as it can with the
# latest within the bound and the slew budget. Each steps down the inverter ladder from its size until a
# step passes the bound or the budget, which a smaller inverter can only pass by more; an inverter whose
# latest arrival lies within 0.1 ns of the bound is left as it is.
proc balance_inverters {inverters} {
    global inverter_ladder bound inverter_slew
    foreach inverter $inverters {
        lassign [unit_arrivals $inverter] count earliest mean latest
        set best [$inverter getMaster]
        set rung [lsearch -exact [lmap master $inverter_ladder {$master getName}] [$best getName]]
        if {$bound - $latest >= 0.1 && $rung >= 0} {
            set best_earliest $earliest
            foreach master [lrange $inverter_ladder [expr {$rung + 1}] end] {
                size_heads [list $inverter] $master
                lassign [unit_arrivals $inverter] count earliest mean latest
                if {$latest > $bound || [load_slew $inverter] > $inverter_slew} {
                    break
                }
                if {$earliest > $best_earliest} {
                    set best $master
                    set best_earliest $earliest
                }
            }
            if {[[$inverter getMaster] getName] ne [$best getName]} {
                size_heads [list $inverter] $best
            }
        }
        lassign [unit_arrivals $inverter] count earliest mean latest
        puts [format "inverter %-34s takes %s: %d sinks, %.3f to %.3f ns, load slew %.3f ns" [$inverter getName] \
            [$best getName] $count $earliest $latest [load_slew $inverter]]
    }
}
proc driven_inverters {inst pattern} {
    set inverters {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && [string match $pattern [[$load getInst] getName]]} {
                    lappend inverters [$load getInst]
                }
            }
        }
    }
    return $inverters
}
# A padded gate drives its unit inverters through its pad.
proc unit_top {inst} {
    set pads [driven_inverters $inst *_clock_pad_*]
    return [expr {[llength $pads] ? [lindex $pads 0] : $inst}]
}
foreach inst [concat $gates $stand_ins] {
    set units [driven_inverters [unit_top $inst] *_unit_*]
    if {[llength $units] > 1} {
        balance_inverters $units
    }
}
foreach inst [concat $gates $stand_ins] {
    foreach unit [driven_inverters [unit_top $inst] *_unit_*] {
        balance_inverters [driven_inverters $unit *_branch_*]
    }
}
unset_case_analysis [get_ports scan_mode]
detailed_placement -max_displacement {600 600}
estimate_parasitics -placement

# report the clocks' arrivals
lassign [arrivals clk_core] core_earliest core_mean core_latest
lassign [arrivals clk_cfg] cfg_earliest cfg_mean cfg_latest
puts [format "clk_core arrivals %.3f to %.3f ns, mean %.3f; clk_cfg %.3f to %.3f ns, mean %.3f" \
    $core_earliest $core_latest $core_mean $cfg_earliest $cfg_latest $cfg_mean]

# delay the falling-edge capture clock if shift needs it
# The falling-edge sample registers head the scan chains, so in shift each takes scan_in half a
# scan_clk period after the mean arrival that the scan_in budget counts from. Should those paths miss
# with 0.3 ns to spare, their branch is delayed until they meet, in steps of one small clock buffer
# (about 0.2 ns at ss), so that the branch takes no more delay than shift needs. The steps go ahead of
# the inverter, which still drives the 25 registers: a step behind it left a clkbuf_2 driving them,
# at 0.55 ns of clock slew at ss and 362 ps at tt in sign-off (run 020).
proc falling_scan_slack {} {
    global falling_flops
    set worst 1e9
    foreach inst $falling_flops {
        set slack [get_property [get_pins [$inst getName]/SCD] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set branch_net [[[lindex $falling_flops 0] findITerm CLK] getNet]
while {1} {
    set driver [[$branch_net getFirstOutput] getInst]
    if {![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
        break
    }
    set branch_net [[$driver findITerm A] getNet]
}
if {![regexp {__(clk)?inv_} [[$driver getMaster] getName]]} {
    error "the falling-edge branch starts at [$driver getName], not an inverter"
}
lassign [$driver getLocation] inverter_x inverter_y
set scan_slack [falling_scan_slack]
puts [format "falling-edge branch behind %s, scan_in setup slack %.3f ns" [$driver getName] $scan_slack]

# slow clk_adc's stand-in first
# A step ahead of the inverter delays the falling-edge registers alone and widens clk_adc's skew by its
# delay (0.630 ns in a trial with one step), so the whole clk_adc tree is slowed first by sizing its
# stand-in, as far as the buffer ladder goes.
foreach inst [$block getInsts] {
    if {[regexp {^clk_adc_free_\d+$} [$inst getName]]} {
        set adc_stand_in $inst
    }
}
set rung [lsearch -exact [lmap master $buffer_ladder {$master getName}] [[$adc_stand_in getMaster] getName]]
while {$scan_slack < 0.3 && $rung >= 0 && $rung < [llength $buffer_ladder] - 1} {
    incr rung
    replace_cell [get_cells [$adc_stand_in getName]] [get_lib_cells */[[lindex $buffer_ladder $rung] getName]]
    estimate_parasitics -placement
    set scan_slack [falling_scan_slack]
    puts [format "clk_adc stand-in takes %s: scan_in setup slack %.3f ns" [[lindex $buffer_ladder $rung] getName] $scan_slack]
}
set steps 0
while {$scan_slack < 0.3 && $steps < 12} {
    incr steps
    set branch_net [[$driver findITerm A] getNet]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [$branch_net getName] \
        -load_pins [get_pins [$driver getName]/A] \
        -location [list [expr {$inverter_x / 1000.0}] [expr {$inverter_y / 1000.0 + 2.72 * ($steps % 4)}]] \
        -buffer_name falling_delay_$steps -net_name falling_delay_net_$steps
    estimate_parasitics -placement
    set scan_slack [falling_scan_slack]
}
puts [format "falling-edge branch after %d delay buffers: scan_in setup slack %.3f ns" $steps $scan_slack]
detailed_placement -max_displacement {600 600}
estimate_parasitics -placement

# mark the clock nets
# Every net from a clock mux to the registers is a clock net, so that the change stage on the routed
# database can leave the trees alone.
set queue {}
foreach mux {u_clocks/u_core_mux/u_cell u_clocks/u_cfg_mux/u_cell u_clocks/u_adc_mux/u_cell} {
    lappend queue [[[$block findInst $mux] findITerm X] getNet]
}
set clock_nets 0
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    $net setSigType CLOCK
    incr clock_nets
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {__(clkbuf|clkinv|clkdlybuf|sdlclkp)} [[$inst getMaster] getName]] || \
            ([string match *sdlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK")} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend queue [$out getNet]
            }
        }
    }
}
puts "clock nets: $clock_nets"

# hold the trees' slew to its budget
# The loads of each clock cell that drives a clock net are to see at most 0.6 ns of slew at ss on the
# estimate with the detour, which leaves routing 0.15 ns of the 0.75 ns limit. The stage stops naming
# the worst cell otherwise.
set worst_slew 0.0
set worst_driver ""
foreach inst [$block getInsts] {
    if {![regexp {__(clkbuf|clkinv|clkdlybuf|sdlclkp)} [[$inst getMaster] getName]]} {
        continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set on_clock 1
        }
    }
    if {$on_clock} {
        set slew [load_slew $inst]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_driver [$inst getName]
        }
    }
}
puts [format "worst slew at the loads of a clock cell: %.3f ns, behind %s" $worst_slew $worst_driver]
if {$worst_slew > 0.6} {
    error [format "the loads of clock cell %s see %.3f ns of slew at ss, over the tree's 0.6 ns budget" $worst_driver $worst_slew]
}

# report the trees before repair
puts "clock trees before repair"
report_clock_latency -clock {clk_core clk_cfg clk_adc}
report_worst_slack -max
report_worst_slack -min

# repair setup, then hold at the slow corner
# The hold margin covers the difference between placement parasitics and extracted ones on short
# paths. The fast corner gets its own hold repair in the next stage.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement -max_displacement {600 600}
check_placement -verbose
estimate_parasitics -placement

# report the trees after repair
puts "clock trees after repair"
report_clock_latency -clock {clk_core clk_cfg clk_adc}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded

write_stage 4_1_cts
