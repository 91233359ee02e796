# PIGNUT-TDE change on the routed database

source [file join [file dirname [info script]] setup.tcl]
if {$flow_corner ne "all"} {
    error "this stage runs with FLOW_CORNER=all"
}
# the stage read and the stage written
# The flow makes three passes: the second mends what the first pass's antenna diodes and routes left,
# and the third only splits the nets whose routes are too long for their slew.
set eco_from $::env(ECO_FROM)
set eco_to $::env(ECO_TO)
set eco_pass $::env(ECO_PASS)
read_stage $eco_from
set ::clock_tree_built 1
read_constraints

# route clock nets on met3 to met5, as the global route stage does, resistance-aware
set_routing_layers -signal met1-met5 -clock met3-met5
set block [ord::get_db_block]

# make the SRAMs' early delays the fast corner's
# One SDC serves the three corners here, so the SRAM views get the slow corner's late scaling and the
# fast corner's early one, which is as pessimistic as sign-off at every corner.
set srams [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early [expr {0.90 * 0.66}] -cell_delay $srams

# remember the cells and hold them in place
# Only cells that the repair adds or resizes may move, and the tie cells. The legalizer keeps the
# tie cells' padding only for cells that it may move, so a locked tie cell could be abutted by a new
# cell (DPL-0033 in run 017).
# Each cell's status is restored at the end of the stage, after the antenna rounds, whose diodes are
# legalized among the routed cells: the taps are LOCKED from the floorplan on, and a stage that set
# every locked cell PLACED after its legalization left them free to move in later steps (21 cells
# lay up to 20.47 um from a tap in run 020's sign-off, against 15 um).
set masters [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        $inst setPlacementStatus LOCKED
    }
}

# follow the changes in the global route
global_route -start_incremental -resistance_aware

# hold the clock nets
# The tree stage finishes the clock trees, and this stage leaves them alone: in run 021 its wire buffers on
# the clk_adc trunk and a far register's clock buffer took clk_adc from 3.200 to 3.846 ns and clk_cfg from
# 3.774 to 4.363 ns after the trees had been measured.
# The clock ports' nets are left free, since the first pass buffers the scan_clk pin (RSZ-3003 on a
# held scan_clk net in run 026).
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [$net getBTerms]] == 0} {
        set_dont_touch [get_nets -quiet [$net getName]]
        incr clock_nets
    }
}
if {$clock_nets < 500} {
    error "only $clock_nets clock nets found, the tree stage marks every net of its trees"
}
puts "clock nets held: $clock_nets"

# buffer the ports
# A buffer at each switching port keeps the outside load off internal nets; the first pass places
# them, since a second buffer_ports puts another buffer behind each (146 in run 009).
if {$eco_pass == 1} {
    buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
}

# buffer the scan clock at its pin
# buffer_ports skips clock inputs, and the scan_clk pin drove the wire to its tree's root alone, which
# sign-off read at 1.32 ns of slew at ss (run 013). A clock buffer in the first row above the pin takes it.
if {$eco_pass == 1} {
    set scan_clk_port [$block findBTerm scan_clk]
    set pin_box [[lindex [$scan_clk_port getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
    set row_y [expr {[[$block getCoreArea] yMin] / 1000.0}]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [[$scan_clk_port getNet] getName] \
        -location [list $pin_x $row_y] -buffer_name scan_clk_pin_buffer -net_name scan_clk_pin_out
}

# split the nets whose routes are too long
# A net that the routes take around a macro can be three times as long as its pins' span, which the
# repair's Steiner estimate never sees: in run 019 a wire buffer drove 3,020 um of route over an 883 um
# span, round the twiddle macro, at 1.82 ns of slew at ss. The third pass reads the slow corner's
# extraction of the second and gives each signal net whose slew misses the limit less 10% a buffer
# halfway along its routed wire, where the route has shown a way past the macros.
proc route_point {net fraction} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set previous ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set previous ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne ""} {
                lappend segments [concat $previous $point]
            }
            set previous $point
        }
    }
    set total 0
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set walked 0
    foreach segment $segments {
        lassign $segment x0 y0 x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$length > 0 && $walked + $length >= $total * $fraction} {
            set share [expr {double($total * $fraction - $walked) / $length}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $total]
        }
        set walked [expr {$walked + $length}]
    }
    return ""
}

# mend each net of the given signal types whose slew at ss misses the limit less 10%
# The timer must hold the extracted parasitics. In the second pass each such net gets a buffer halfway
# along its route. In the third, a net under 300 um of route gets a stronger driver, and a longer one
# buffers at least every 900 um along its route.
set short_route 300000
set piece_length 900000
proc split_slow_nets {sig_types buffer_cell prefix} {
    set_max_transition [expr {0.75 * 0.9}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set violations [sta::redirect_string_end]
    set_max_transition 0.75 [current_design]
    set slow_nets [dict create]
    foreach line [split $violations \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
            continue
        }
        set pins [get_pins -quiet $pin_name]
        if {[llength $pins] == 0} {
            continue
        }
        set net [get_nets -quiet -of_objects $pins]
        if {[llength $net] == 0} {
            continue
        }
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ni $sig_types} {
            continue
        }
        dict set slow_nets [$db_net getName] $db_net
    }
    set splits 0
    set resized 0
    foreach {name net} $slow_nets {
        set middle [route_point $net 0.5]
        if {$middle eq ""} {
            puts "net $name has no routed wire to split"
            continue
        }
        set routed [lindex $middle 2]

        # upsize the driver of a short net
        # On a short route the driver, not the wire, is too weak: in run 021 an o21ai_0 drove the split
        # buffer of its 78 um net at 1.05 ns. The driver takes the smallest size of its function with
        # at least four times its drive.
        if {$routed < $::short_route && $::eco_pass >= 3} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} $master -> base size]} {
                continue
            }
            set wanted [expr {max(4 * $size, 2)}]
            set choice ""
            foreach candidate {1 2 4 6 8 12 16} {
                if {$candidate >= $wanted && [[ord::get_db] findMaster ${base}_$candidate] ne "NULL"} {
                    set choice ${base}_$candidate
                    break
                }
            }
            if {$choice eq ""} {
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster $choice]
            incr resized
            puts [format "net %s: driver %s resized from %s to %s, %.0f um of route" $name [$inst getName] $master $choice \
                [expr {$routed / 1000.0}]]
            continue
        }

        # split a long net into pieces of at most 900 um of route
        # One buffer halfway left half routes of 1,450 um round the twiddle pair over the limit in run 021.
        set pieces [expr {$::eco_pass >= 3 ? max(2, int(ceil($routed / $::piece_length))) : 2}]
        set points {}
        for {set piece 1} {$piece < $pieces} {incr piece} {
            lappend points [route_point $net [expr {double($piece) / $pieces}]]
        }
        foreach point $points {
            lassign $point x y
            incr splits
            insert_buffer -buffer_cell $buffer_cell -net $name \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name ${prefix}_$splits -net_name ${prefix}_net_$splits
        }
        puts [format "net %s (%s) split into %d pieces along %.0f um of route" $name \
            [$net getSigType] $pieces [expr {$routed / 1000.0}]]
    }
    puts "drivers resized: $resized"
    puts "nets split with $buffer_cell: $splits"
}

if {$eco_pass == 3} {
    foreach corner {slow typical fast} {
        read_spef -corner $corner $results_dir/$eco_from.$corner.spef
    }
    split_slow_nets {SIGNAL} sky130_fd_sc_hd__buf_8 slew_split

} else {

    # read the routed wires' parasitics
    # Each corner reads its own extraction: maximum RC at the slow corner, nominal at the typical and
    # minimum at the fast, as sign-off times them. The placement estimate comes first so that the repair
    # can estimate the nets it makes or changes; the extraction then overrides it on every routed net.
    # Without it the repair sized new wire buffers with no wire load, and a clkbuf_1 drove 248 fF at
    # 4.5 ns of slew in sign-off (run 013). The edits above come first, since with the estimate in
    # place they stop the repair with EST-0104 (inconsistent parasitics state).
    estimate_parasitics -placement
    foreach corner {slow typical fast} {
        read_spef -corner $corner $results_dir/$eco_from.$corner.spef
    }
    puts "routed, before the repair"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators

    # repair slew, capacitance, setup and hold
    # The antenna diodes of the route stage add load that the placement repair never saw, so slew and
    # capacitance are repaired on the extracted wires. The margins leave room for the diodes that this
    # pass's antenna rounds add after the repair. A 50% slew margin kept the repair in the timer's
    # levelization for over 20 minutes without end (run 019), so the margin stays at 30%. Wires are
    # held to 1,000 um, as in the global route stage. Hold is repaired at all three corners at once.
    repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 1000
    repair_timing -setup -repair_tns 100 -skip_pin_swap
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}
# release the clock nets
# Antenna repair may still put a diode on a clock net, which leaves its timing alone.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        unset_dont_touch [get_nets -quiet [$net getName]]
    }
}

# Resized cells keep the lock of their old size, so they are freed to be legalized with the new ones.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# route the changed nets again
# Each net on a new, resized or moved cell loses its wires, so that the router lays them afresh.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
foreach {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "changed cells: $changed_cells, nets routed again: [dict size $changed_nets]"
global_route -end_incremental -resistance_aware
set route_args [list -output_drc $reports_dir/${eco_to}_drc.rpt -droute_end_iter 24 -drc_report_iter_step 4 -verbose 1]
detailed_route {*}$route_args

# repair antennas
# A diode or a jumper for each net that still breaks the rule, and the router runs again, until no net
# breaks it. Run 022's third pass stopped after two rounds with one net left over, which only the
# sign-off found, so the stage now stops naming any net that six rounds leave.
set violations [check_antennas]
for {set round 1} {$violations > 0 && $round <= 6} {incr round} {
    puts "antenna round $round: $violations nets"
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 20
    detailed_route {*}$route_args
    set violations [check_antennas]
}
check_antennas -report_file $reports_dir/${eco_to}_antennas.rpt
if {$violations > 0} {
    set report [open $reports_dir/${eco_to}_antennas.rpt]
    set nets [lsort -unique [regexp -all -inline {Net: \S+} [read $report]]]
    close $report
    error "$violations nets break the antenna rule after six rounds: [join $nets {, }]"
}
if {![design_is_routed]} {
    error "nets are left unrouted"
}

# restore the cells' statuses
# Cells that this stage locked are PLACED again, and the taps stay LOCKED, so that the next stage
# starts as this one did.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        if {[$inst getPlacementStatus] ne [dict get $statuses $name]} {
            $inst setPlacementStatus [dict get $statuses $name]
        }
    }
}

write_stage $eco_to
