# PIGNUT-TDE global placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_3_pdn
read_constraints

# give every constant pin its own tie cell
# Synthesis leaves one tie cell for each module, whose net then spans a macro's edges, and repair
# buffers such a net with cells that have no row to go to.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# keep tie cells apart
# A conb_1 that abuts some cells breaks the npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# place the cells
# A density of 0.6 keeps logic beside the macros that it talks to rather than spread over the die.
global_placement -density 0.6 -timing_driven

# move the clk_adc domain into the west strip
# The placer pulls the capture's timebase and the FIFO's write side toward the ring controller, which
# reads them across the FIFO crossing, so that clk_adc's tree would span the die (run 021). Those paths
# are bounded by the crossing's 12.121 ns, so the domain goes to the strip.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set strip_x0 [expr {[$core_box xMin] + 2000}]
set strip_x1 [expr {[[[$block findInst u_ring/u_slot0/u_macro] getBBox] xMin] - 40000 - 8000}]

# find the clk_adc registers
# The timer finds them by clock, in any module: the capture, the FIFO's storage, write pointer and
# read-pointer synchronizers, and the release synchronizers.
set adc_registers {}
foreach cell [all_registers -clock clk_adc -cells] {
    dict set adc_registers [sta::sta_to_db_inst $cell] 1
}
if {[dict size $adc_registers] < 600} {
    error "found only [dict size $adc_registers] clk_adc registers"
}

# collect logic cells reached from nets
# Forward goes from a net to the cells that it drives and on from their outputs, backward to its
# drivers and on from their inputs. Only cells in allowed are entered.
proc reach_logic {nets forward allowed} {
    set reached {}
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lreplace $nets end end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[expr {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]}] &&
                [dict exists $allowed $inst] && ![dict exists $reached $inst]} {
                dict set reached $inst 1
                foreach next [$inst getITerms] {
                    if {[expr {$forward ? [$next isOutputSignal] : [$next isInputSignal]}] && [$next getNet] ne "NULL"} {
                        lappend nets [$next getNet]
                    }
                }
            }
        }
    }
    return $reached
}

# find the logic between them
# A combinational cell goes with the registers when everything in its fan-in and fan-out, up to
# registers and ports, is a clk_adc register, such as the capture's counters and the FIFO's write
# decode. Logic that also meets a port, a macro or another clock's register stays where the placer put
# it, since moving it would only lengthen its other side: the FIFO's read multiplexer, the coarse
# count's readers and the resets that scan_mode gates.
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isSequential] && ![dict exists $adc_registers $inst]} {
        dict set logic $inst 1
    }
}
set from_outside {}
set to_outside {}
set adc_inputs {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set outside_driver [llength [$net getBTerms]]
    set outside_load $outside_driver
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $adc_registers $inst]} {
            if {[$iterm isInputSignal]} {
                lappend adc_inputs $net
            }
        } elseif {![dict exists $logic $inst]} {
            set outside_driver [expr {$outside_driver || [$iterm isOutputSignal]}]
            set outside_load [expr {$outside_load || [$iterm isInputSignal]}]
        }
    }
    if {$outside_driver} {
        lappend from_outside $net
    }
    if {$outside_load} {
        lappend to_outside $net
    }
}
set shared [dict merge [reach_logic $from_outside 1 $logic] [reach_logic $to_outside 0 $logic]]
set adc_logic [reach_logic $adc_inputs 0 [dict filter $logic script {inst -} {expr {![dict exists $shared $inst]}}]]
if {[dict size $adc_logic] < 400} {
    error "found only [dict size $adc_logic] logic cells between clk_adc registers"
}
puts "clk_adc domain: [dict size $adc_registers] registers and [dict size $adc_logic] logic cells"

# pick the cells east of the strip
set moving {}
set moving_area 0.0
set weighted_y 0.0
foreach inst [concat [dict keys $adc_registers] [dict keys $adc_logic]] {
    lassign [$inst getLocation] x y
    if {$x > $strip_x1} {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lappend moving $inst
        set moving_area [expr {$moving_area + $area}]
        set weighted_y [expr {$weighted_y + $area * $y}]
    }
}

# spread them over the strip
# They keep their order south to north in bands, and east to west within a band, over the strip's width
# and a height at which they fill half the rows, centred where they stood. Scaling only their distance
# from the strip's west edge put cells of one height into the same few rows, at up to 1.3 times a bin's
# area (run 027).
set moved [llength $moving]
if {$moved > 0} {
    set strip_width [expr {$strip_x1 - $strip_x0}]
    set height [expr {min([$core_box dy], $moving_area / 0.5 / $strip_width)}]
    set band_y0 [expr {$weighted_y / $moving_area - $height / 2}]
    set band_y0 [expr {max([$core_box yMin], min([$core_box yMax] - $height, $band_y0))}]
    set bands [expr {max(1, round(sqrt($moved * $height / $strip_width)))}]
    set per_band [expr {int(ceil(double($moved) / $bands))}]
    set by_y [lsort -integer -index 1 [lmap inst $moving {list $inst [lindex [$inst getLocation] 1]}]]
    for {set band 0} {$band * $per_band < $moved} {incr band} {
        set members [lrange $by_y [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
        set by_x [lsort -integer -index 1 [lmap item $members {list [lindex $item 0] [lindex [[lindex $item 0] getLocation] 0]}]]
        set y [expr {round($band_y0 + ($band + 0.5) * $height / $bands)}]
        set index 0
        foreach item $by_x {
            set x [expr {round($strip_x0 + ($index + 0.5) * $strip_width / [llength $by_x])}]
            [lindex $item 0] setLocation $x $y
            incr index
        }
    }
    puts [format "clk_adc domain cells moved into the west strip: %d, %.0f um2 over y %.0f to %.0f um in %d bands" \
        $moved [expr {$moving_area / 1e6}] [expr {$band_y0 / 1e3}] [expr {($band_y0 + $height) / 1e3}] $bands]
}

# move clk_cfg's reset synchronizer to its domain
# It sat beside the rst_cfg_n pin on the south edge, 900 um from the nearest clk_cfg register, and the
# tree stage then gives it a far leaf. The port net is an asynchronous reset, so its length costs nothing.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {[string match u_regs/* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
if {$count == 0} {
    error "found no register of the AXI register block"
}
set synchronizer 0
foreach inst [$block getInsts] {
    if {[string match u_clocks/u_cfg_reset_sync/* [$inst getName]]} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr synchronizer
    }
}
puts "clk_cfg reset synchronizer cells moved to the centroid of $count clk_cfg registers: $synchronizer"

write_stage 3_1_global_place
