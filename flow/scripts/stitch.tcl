# PIGNUT-TDE scan chain stitching

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_1_global_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_count 8
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set clock_ports {clk_adc clk_core clk_cfg}
set start_time [clock seconds]

# find a net's driver
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# trace a clock net to its port
# Buffers and inverters pass the clock, a clock gate passes its CLK pin, and a clock mux its
# functional input A0, since every mux passes scan_clk on A1. An odd count of inverters makes
# a falling-edge flop, which is kept apart as the port's _fall domain.
proc clock_domain {net} {
    global clock_ports domain_of_net
    if {[info exists domain_of_net($net)]} {
        return $domain_of_net($net)
    }
    set start $net
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            if {$port ni $clock_ports} {
                error "clock net [$start getName] comes from port $port"
            }
            set domain [expr {$inverted ? "${port}_fall" : $port}]
            set domain_of_net($start) $domain
            return $domain
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set master [[[$driver getInst] getMaster] getName]
        switch -regexp -- $master {
            {__(clk)?inv} {
                set pin A
                set inverted [expr {!$inverted}]
            }
            {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} {
                set pin A
            }
            {__s?dlclkp} {
                set pin CLK
            }
            {__mux2_} {
                set pin A0
            }
            default {
                error "clock net [$start getName] passes $master [[$driver getInst] getName]"
            }
        }
        set net [[[$driver getInst] findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "clock net [$start getName] ends on an open pin of [[$driver getInst] getName]"
        }
    }
    error "clock net [$start getName] is deeper than 64 cells"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [center $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc port_center {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# find the scan flops and their domains
# Clock gates also have an SCE pin, which the RTL ties to scan_en already, so they are not chain elements.
set flops_in {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {__s(e)?df} [$master getName]]} {
        continue
    }
    foreach pin {SCD SCE Q CLK} {
        if {[$master findMTerm $pin] eq "NULL"} {
            error "scan flop [$inst getName] ([$master getName]) has no $pin pin"
        }
    }
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            error "scan flop [$inst getName] has $pin connected already"
        }
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan flop [$inst getName] has no clock"
    }
    set domain [clock_domain $clock_net]
    set domain_of($inst) $domain
    dict lappend flops_in $domain $inst
    incr flop_count
}
puts "scan flops: $flop_count"

# order the domains
# Falling-edge flops start their chains, then each chain crosses clk_adc, clk_core and clk_cfg in the
# order of the floorplan, from the west strip across the die to the register block in the east.
set domains {}
foreach domain [lsort [dict keys $flops_in]] {
    if {[string match *_fall $domain]} {
        lappend domains $domain
    }
}
foreach domain $clock_ports {
    if {[dict exists $flops_in $domain]} {
        lappend domains $domain
    }
}
foreach domain $domains {
    puts "  $domain: [llength [dict get $flops_in $domain]]"
}
if {[dict exists $flops_in clk_adc_fall] && [llength [dict get $flops_in clk_adc]] < $chain_count} {
    error "too few rising-edge clk_adc flops to follow the falling-edge ones in every chain"
}

# share each domain out between the chains
# Each domain's remainder goes to the chains that are shortest so far, so that lengths differ by one at most.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set total($chain) 0
}
foreach domain $domains {
    set count [llength [dict get $flops_in $domain]]
    set base [expr {$count / $chain_count}]
    set extra [expr {$count % $chain_count}]
    set shortest [lsort -command {apply {{a b} {
        global total
        expr {$total($a) != $total($b) ? $total($a) - $total($b) : $a - $b}
    }}} [lsort -integer [array names total]]]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set share($chain,$domain) $base
    }
    foreach chain [lrange $shortest 0 [expr {$extra - 1}]] {
        incr share($chain,$domain)
    }
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        incr total($chain) $share($chain,$domain)
    }
}

# sweep points in strips
# Strips run across the group's shorter side and alternate direction. The strip pitch,
# sqrt(3 * long * short / count), about balances the wire inside strips against the wire between them.
proc sweep {points along across forward upward} {
    global dbu
    set low [lindex [lsort -real -index $along $points] 0 $along]
    set high [lindex [lsort -real -index $along $points] end $along]
    set bottom [lindex [lsort -real -index $across $points] 0 $across]
    set top [lindex [lsort -real -index $across $points] end $across]
    set long [expr {$high - $low + 1}]
    set pitch [expr {max(10.0 * $dbu, sqrt(3.0 * $long * ($top - $bottom + 1) / [llength $points]))}]
    set strip_count [expr {int($long / $pitch) + 1}]
    set strips [lrepeat $strip_count {}]
    foreach point $points {
        set strip [expr {int(([lindex $point $along] - $low) / $pitch)}]
        if {!$forward} {
            set strip [expr {$strip_count - 1 - $strip}]
        }
        lset strips $strip [concat [lindex $strips $strip] [list $point]]
    }
    set order {}
    foreach strip $strips {
        if {![llength $strip]} {
            continue
        }
        foreach point [lsort -real -index $across [expr {$upward ? "-increasing" : "-decreasing"}] $strip] {
            lappend order [lindex $point 0]
        }
        set upward [expr {!$upward}]
    }
    return $order
}

# order a group of flops by location
# The sweep runs along the group's longer side from the end nearest the previous element. Where the
# next group lies back at that end, the group is swept out along one half and back along the other.
proc serpentine {insts from to} {
    set points {}
    foreach inst $insts {
        lappend points [concat [list $inst] [center $inst]]
    }
    set xs [lsort -real -index 1 $points]
    set ys [lsort -real -index 2 $points]
    set width [expr {[lindex $xs end 1] - [lindex $xs 0 1]}]
    set height [expr {[lindex $ys end 2] - [lindex $ys 0 2]}]
    if {$width >= $height} {
        set along 1
        set across 2
        set sorted_along $xs
        set sorted_across $ys
    } else {
        set along 2
        set across 1
        set sorted_along $ys
        set sorted_across $xs
    }
    set low [lindex $sorted_along 0 $along]
    set high [lindex $sorted_along end $along]
    set bottom [lindex $sorted_across 0 $across]
    set top [lindex $sorted_across end $across]
    set from_along [lindex $from [expr {$along - 1}]]
    set from_across [lindex $from [expr {$across - 1}]]
    set to_along [lindex $to [expr {$along - 1}]]
    set forward [expr {abs($from_along - $low) <= abs($from_along - $high)}]
    set upward [expr {abs($from_across - $bottom) <= abs($from_across - $top)}]
    set start [expr {$forward ? $low : $high}]
    set finish [expr {$forward ? $high : $low}]
    if {[llength $points] < 16 || abs($to_along - $finish) <= abs($to_along - $start)} {
        return [sweep $points $along $across $forward $upward]
    }
    set middle [expr {[llength $points] / 2}]
    set near [lrange $sorted_across 0 [expr {$middle - 1}]]
    set far [lrange $sorted_across $middle end]
    if {!$upward} {
        set near [lrange $sorted_across end-[expr {$middle - 1}] end]
        set far [lrange $sorted_across 0 end-$middle]
    }
    return [concat [sweep $near $along $across $forward $upward] [sweep $far $along $across [expr {!$forward}] $upward]]
}

# cut each domain into chain groups
# A domain's flops are cut by y into one band a chain, chain 0 the southmost, so that each chain keeps to
# one band of the die through all its domains.
foreach domain $domains {
    set sorted [lsort -command {apply {{a b} {
        set ya [lindex [center $a] 1]
        set yb [lindex [center $b] 1]
        expr {$ya < $yb ? -1 : $ya > $yb ? 1 : [string compare [$a getName] [$b getName]]}
    }}} [dict get $flops_in $domain]]
    set first 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set last [expr {$first + $share($chain,$domain) - 1}]
        set group($chain,$domain) [lrange $sorted $first $last]
        set first [expr {$last + 1}]
    }
}

# order each chain
set synchronizer_pattern {sync/stage1\$|release_stage1\$}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set from [port_center "scan_in\[$chain\]"]
    set order {}
    set segments {}
    foreach domain $domains {
        if {[llength $group($chain,$domain)]} {
            lappend segments $group($chain,$domain)
        }
    }
    foreach insts $segments next [lrange $segments 1 end] {
        if {[llength $next]} {
            set to [centroid $next]
        } else {
            set to [port_center "scan_out\[$chain\]"]
        }
        set segment [serpentine $insts $from $to]
        set order [concat $order $segment]
        set from [center [lindex $segment end]]
    }

    # keep synchronizer first stages off the chain's end
    # The crossing check fails a synchronizer whose first stage reaches an output port, so such a flop
    # trades places with the nearest other flop of the last segment.
    if {[regexp $synchronizer_pattern [[lindex $order end] getName]]} {
        set last_domain $domain_of([lindex $order end])
        for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
            set inst [lindex $order $index]
            if {$domain_of($inst) ne $last_domain} {
                break
            }
            if {![regexp $synchronizer_pattern [$inst getName]]} {
                set order [concat [lreplace $order $index $index] [list $inst]]
                break
            }
        }
    }
    set chain_order($chain) $order
}

# connect the scan enables
set scan_enable [[$block findBTerm scan_en] getNet]
foreach domain $domains {
    foreach inst [dict get $flops_in $domain] {
        [$inst findITerm SCE] connect $scan_enable
    }
}

# return a flop's Q net
# A flop whose Q is unused gets a net of its own for the chain.
proc output_net {inst name} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# stitch the chains
# A lockup latch sits wherever the clock port changes. Its GATE_N follows the launching flop's clock,
# so it holds the launched bit through the high phase while the next domain's skewed edge captures it.
# A falling-edge flop needs none before a rising-edge one, because the capture comes half a period
# after the launch, and a latch on the inverted clock would hold a bit of its own.
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set net $scan_input
    set previous ""
    set elements {}
    set lockups 0
    set position 0
    foreach inst $chain_order($chain) {
        if {$previous ne ""} {
            set net [output_net $previous "scan_chain${chain}_q$position"]
            set launch_port [regsub {_fall$} $domain_of($previous) ""]
            set capture_port [regsub {_fall$} $domain_of($inst) ""]
            if {$launch_port ne $capture_port} {
                if {$domain_of($previous) ne $launch_port} {
                    error "chain $chain leaves falling-edge flop [$previous getName] for $capture_port"
                }
                incr lockups
                set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
                set box [$previous getBBox]
                $latch setOrient [$previous getOrient]
                $latch setLocation [$box xMax] [$box yMin]
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                set net [odb::dbNet_create $block "scan_chain${chain}_lockup$lockups"]
                [$latch findITerm Q] connect $net
                lappend elements [list $latch lockup]
                incr position
            }
        }
        [$inst findITerm SCD] connect $net
        lappend elements [list $inst $domain_of($inst)]
        set previous $inst
        incr position
    }
    set chain_elements($chain) $elements
    set chain_lockups($chain) $lockups
    incr lockup_total $lockups

    # drive scan_out from the last flop
    # The port keeps its output buffer, whose input leaves the tie cell. A tie cell without loads goes.
    set last_net [output_net $previous "scan_chain${chain}_q$position"]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $port_net]
    if {$driver eq ""} {
        error "scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[[$driver_inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        set tie_inst $driver_inst
        $driver disconnect
        set port [$block findBTerm "scan_out\[$chain\]"]
        $port disconnect
        $port connect $last_net
        odb::dbNet_destroy $port_net
    } elseif {[regexp {__(clk)?buf_} [[$driver_inst getMaster] getName]]} {
        set input [$driver_inst findITerm A]
        set tie_net [$input getNet]
        set tie_driver [net_driver $tie_net]
        if {$tie_driver eq "" || [[[$tie_driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
            error "scan_out\[$chain\] is not tied off through [$driver_inst getName]"
        }
        set tie_inst [$tie_driver getInst]
        $input disconnect
        $input connect $last_net
        if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
            $tie_driver disconnect
            odb::dbNet_destroy $tie_net
        }
    } else {
        error "scan_out\[$chain\] is driven by [$driver_inst getName], not a tie cell"
    }
    set loaded 0
    foreach iterm [$tie_inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loaded 1
        }
    }
    if {!$loaded} {
        odb::dbInst_destroy $tie_inst
    }
}

# follow a chain through the database
# From a net, buffers and inverters on the way are passed, and the next element is the one scan input,
# lockup latch input or scan_out port reached. Returns the element's instance or the port's name.
proc next_element {net} {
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
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
                lappend reached $inst
            } elseif {$pin eq "A" && [regexp {__(clk)?(buf|inv)_|__dlygate|__dlymetal|__clkdlybuf} $master]} {
                set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $reached
}

# check the chains
set failures {}
set chained {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set last_port ""
    set last_inst ""
    set last_domain ""
    set walked 0
    while 1 {
        set reached [next_element $net]
        if {[llength $reached] != 1} {
            lappend failures "chain $chain reaches [llength $reached] elements after $walked"
            break
        }
        set element [lindex $reached 0]
        if {[string match scan_out* $element]} {
            if {$element ne "scan_out\[$chain\]"} {
                lappend failures "chain $chain ends on $element"
            }
            if {[regexp $synchronizer_pattern [$last_inst getName]]} {
                lappend failures "chain $chain ends on synchronizer stage [$last_inst getName]"
            }
            break
        }
        if {[string match scan_lockup_* [$element getName]]} {
            set last_port lockup
            set net [[$element findITerm Q] getNet]
            continue
        }
        if {[dict exists $chained $element]} {
            lappend failures "chain $chain meets [$element getName] twice"
            break
        }
        dict set chained $element $chain
        set port [regsub {_fall$} $domain_of($element) ""]
        if {$last_domain ne "" && $port ne $last_domain && $last_port ne "lockup"} {
            lappend failures "chain $chain changes from $last_domain to $port at [$element getName] without a lockup"
        }
        set last_domain $port
        set last_port $port
        set last_inst $element
        incr walked
        set net [[$element findITerm Q] getNet]
    }
    set walked_length($chain) $walked
}
set missing [expr {$flop_count - [dict size $chained]}]
if {$missing} {
    lappend failures "$missing scan flops are in no chain"
}

# write the chain report
set report [open $reports_dir/scan_chains.txt w]
puts $report "# chain length lockups domains"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set counts {}
    foreach element $chain_elements($chain) {
        set domain [lindex $element 1]
        if {$domain ne "lockup"} {
            dict incr counts $domain
        }
    }
    set summary "summary $chain $walked_length($chain) $chain_lockups($chain)"
    dict for {domain count} $counts {
        append summary " $domain:$count"
    }
    puts $report $summary
    puts $summary
}
puts $report "# chain position instance domain"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    foreach element $chain_elements($chain) {
        lassign $element inst domain
        puts $report "$chain $position [$inst getName] $domain"
        incr position
    }
}
close $report
puts "scan chains: $chain_count, $lockup_total lockup latches, in [expr {[clock seconds] - $start_time}] s"

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "scan stitching failed: [llength $failures] faults"
}

write_stage 3_1_stitched
