# PIGNUT-TDE clock trees

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_3_place
read_constraints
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

# take the SRAM clocks off the tree
# The tree builder puts macro clock pins on a tree of their own, balanced against the registers by
# delay buffers. Each SRAM clock pin joins the nearest leaf of its register tree after the tree instead.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$pin ni {clk0 clk1} || $net eq "NULL" || [$net getSigType] eq "GROUND" || [$net getSigType] eq "POWER"} {
            continue
        }
        if {[llength [$net getITerms]] < 3} {
            continue
        }
        lappend sram_clocks [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off: [llength $sram_clocks]"
if {[llength $sram_clocks] != 10} {
    error "expected 10 SRAM clock pins on clock nets, found [llength $sram_clocks]"
}

# build the trees
# Clock buffers only, with sinks clustered; the roots take the strongest clock buffer.
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable

# buffer each mux output at the mux
# The tree builder puts its first buffers at the middle of the sinks, so the mux drove that wire alone,
# with a slow edge into the first buffer. A strong buffer beside the mux now drives it.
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
        -buffer_name ${port}_mux_buffer -net_name ${port}_mux_out
}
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

# hang the SRAM clocks on the register tree
foreach entry $sram_clocks {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [leaf_buffers $net_name] {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf buffer below $net_name for $inst_name/$pin"
    }
    foreach out [$best getITerms] {
        if {[$out isOutputSignal]} {
            $iterm connect [$out getNet]
        }
    }
    puts [format "%s/%s on %s, %.0f um away" $inst_name $pin [$best getName] [expr {$best_distance / 1000.0}]]
}

# hang the falling-edge branch on the clk_adc tree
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
    if {$best eq "" || $best eq $leaf} {
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm X] getNet]
    incr moved
    puts [format "%s moved from %s to %s, now %.0f um away" [$inst getName] [$leaf getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
puts "registers moved to a nearer leaf: $moved"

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

# balance clk_cfg to clk_core
# Skew is held across the two clocks together, so clk_cfg's tree is delayed at its root, behind the
# mux, toward clk_core's mean arrival. Each step adds one clock buffer. No step is taken that would
# bring clk_cfg's latest register within 0.1 ns of clk_core's latest, which would widen the combined
# skew and clk_cfg's insertion beyond clk_core's own. The last step's delay predicts the next one's.
lassign [arrivals clk_core] core_earliest core_mean core_latest
lassign [arrivals clk_cfg] cfg_earliest cfg_mean cfg_latest
puts [format "clk_core arrivals %.3f to %.3f ns, mean %.3f; clk_cfg before balancing %.3f to %.3f ns, mean %.3f" \
    $core_earliest $core_latest $core_mean $cfg_earliest $cfg_latest $cfg_mean]
set cfg_mux [$block findInst u_clocks/u_cfg_mux/u_cell]
lassign [$cfg_mux getLocation] mux_x mux_y
set steps 0
set step_delay 0.2
while {$cfg_mean < $core_mean - 0.1 && $cfg_latest + $step_delay <= $core_latest - 0.1 && $steps < 30} {
    incr steps
    set cfg_root [[$cfg_mux findITerm X] getNet]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [$cfg_root getName] \
        -location [list [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0 + 2.72 * ($steps % 4)}]] \
        -buffer_name cfg_balance_$steps -net_name cfg_balance_net_$steps
    estimate_parasitics -placement
    set previous_mean $cfg_mean
    lassign [arrivals clk_cfg] cfg_earliest cfg_mean cfg_latest
    set step_delay [expr {$cfg_mean - $previous_mean}]
}
puts [format "clk_cfg after %d balance buffers: %.3f to %.3f ns, mean %.3f" $steps $cfg_earliest $cfg_latest $cfg_mean]
detailed_placement -max_displacement {600 600}
estimate_parasitics -placement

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
