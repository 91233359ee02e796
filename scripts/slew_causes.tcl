# PIGNUT-TDE slew violators by cause

# usage: openroad -exit scripts/slew_causes.tcl, with DESIGN_ODB, MACRO_VIEWS, SPEF (one corner's sign-off
# extraction), CORNER (slow, typical or fast) and REPORT. SDC may name another mode's constraints.

# The exit status is 1 when a pin is over its limit, 2 when the report cannot be made and 0 when none is over.
proc stop {message} {
    puts "ERROR $message"
    exit 2
}

foreach name {DESIGN_ODB MACRO_VIEWS SPEF CORNER REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set corner_libraries {
    slow    sky130_fd_sc_hd__ss_100C_1v60.lib
    typical sky130_fd_sc_hd__tt_025C_1v80.lib
    fast    sky130_fd_sc_hd__ff_n40C_1v95.lib
}
set corner $::env(CORNER)
if {![dict exists $corner_libraries $corner]} {
    stop "CORNER is $corner, not slow, typical or fast"
}
file delete $::env(REPORT)
file mkdir [file dirname $::env(REPORT)]

# Sign-off holds the register clock pins to 150 ps of slew at the typical corner.
set clock_slew_limit 0.150
set diode_master sky130_fd_sc_hd__diode_2

# read the corner
# The SRAMs have a typical view only, which the SDC scales to the corner.
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libraries $corner]]
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend libraries $::env(MACRO_VIEWS)/$master.lib
}
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
} else {
    set sdc [file normalize [file join [file dirname [info script]] .. constraints pignut_tde_func.sdc]]
}
foreach file [concat $libraries [list $::env(DESIGN_ODB) $::env(SPEF) $sdc]] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
foreach library $libraries {
    read_liberty $library
}
set diode_port [get_lib_pins -quiet */$diode_master/DIODE]
if {[llength $diode_port] != 1} {
    stop "the $corner library has no $diode_master"
}

# read the design
puts "reading $::env(DESIGN_ODB) at the $corner corner"
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# unescape the tree builder's names
# Under a kept module the tree builder writes clkbuf_leaf_0_u_fit\/gated_clk, where sign-off's layout and
# extraction have clkbuf_leaf_0_u_fit/gated_clk. The names change in this session only, so that the
# extraction reaches those nets. The database file is not written.
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
        incr renamed
    }
}
puts "names unescaped: $renamed"

# read the functional constraints with the trees built
# STA-1062 comes once the clocks are propagated, since clk_cfg's divider is outside the block, and
# STA-0469 is the SRAM derate above 2. Any other warning stops the report.
set ::SIGNOFF_ROLE $corner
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
set_cmd_units -time ns -capacitance fF -resistance kohm -distance um

# read the extraction
# OpenROAD writes | as the SPEF divider, and the timer takes names by the file's own divider.
set channel [open $::env(SPEF)]
set divider ""
for {set count 0} {$count < 40 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
    }
}
close $channel
if {$divider eq ""} {
    stop "$::env(SPEF) has no *DIVIDER line in its header"
}
sta::set_path_divider $divider
sta::redirect_string_begin
set failed [catch {read_spef $::env(SPEF)} message]
set log [sta::redirect_string_end]
sta::set_path_divider /
puts -nonewline $log
if {$failed} {
    stop "cannot read $::env(SPEF): $message"
}
if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $log line]} {
    stop "the extraction does not fit the database: $line"
}
puts "parasitics from $::env(SPEF)"

# find a pin or port by its full name
# A port is taken as its pin on the top instance, which carries the net and the slew.
proc find_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
        return $pin
    }
    if {[llength [get_ports -quiet $name]] == 1} {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL"} {
            return $pin
        }
    }
    return ""
}

# find the database net of a pin or port
proc db_net_of {pin} {
    global block
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm [get_full_name $pin]]
        if {$bterm eq "NULL"} {
            stop "the database has no port [get_full_name $pin]"
        }
        return [$bterm getNet]
    }
    return [[sta::sta_to_db_pin $pin] getNet]
}

# check that the extraction covers the routed nets
# Every routed net with a driver and a load must carry extracted wires, or its slew would read low.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_count]} {
    stop "cannot read report_parasitic_annotation"
}
set missing {}
foreach line [lrange [split $text \n] 1 end] {
    set name [string map {\\ {}} [string trim $line]]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [find_pin $name]
    if {$pin eq ""} {
        stop "report_parasitic_annotation names $name, which is no pin or port"
    }
    set db_net [db_net_of $pin]
    if {$db_net eq "NULL"} {
        continue
    }
    if {[$db_net getWire] ne "NULL" && [llength [$db_net getITerms]] + [llength [$db_net getBTerms]] > 1} {
        lappend missing [$db_net getName]
    }
}
if {[llength $missing]} {
    stop "[llength $missing] routed nets have no extracted parasitics, such as [lindex $missing 0]"
}
puts "unannotated drivers: $unannotated_count, none on a routed net with a load"

# find the register clock pins
# SRAM clock pins are left out of the clock-pin list, as sign-off leaves them out.
sta::worst_slack_cmd max
set register_clock_pins [dict create]
set clocked_pins {}
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        continue
    }
    if {[llength [get_property $pin clocks]]} {
        lappend clocked_pins $pin
    }
}

# measure a pin's slew
# The worse of rise and fall, at the late side, in ns.
proc pin_slew {pin} {
    set vertex [lindex [$pin vertices] 0]
    return [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9}]
}

# find the sta pin of a database pin
proc sta_pin {db_pin} {
    if {[string match *dbBTerm* $db_pin]} {
        set pin [find_pin [$db_pin getName]]
    } else {
        set pin [find_pin [string map {\\ {}} [[$db_pin getInst] getName]]/[[$db_pin getMTerm] getName]]
    }
    if {$pin eq ""} {
        stop "cannot find the timing pin of [$db_pin getName]"
    }
    return $pin
}

# find the SRAM boxes
# A net whose pins lie on both sides of an SRAM must route around it, since the macros block met1 to met4.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# describe a net
# Each net is measured once: driver, loads, diodes, routed length, the span of its pins and its
# capacitance, and the class of its cause.
set nets [dict create]
proc describe_net {pin} {
    global nets block register_clock_pins diode_master diode_port macro_boxes
    set db_net [db_net_of $pin]
    if {$db_net eq "NULL"} {
        stop "pin [get_full_name $pin] has no net"
    }
    set name [$db_net getName]
    if {[dict exists $nets $name]} {
        return [dict get $nets $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
        stop "cannot find the timing net of [get_full_name $pin]"
    }
    set scene [sta::cmd_scene]

    # find the driver and the loads
    set driver ""
    set loads 0
    set diodes 0
    set clock_loads 0
    set ports 0
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$master getName] eq $diode_master} {
            incr diodes
        } else {
            incr loads
            # The database escapes the brackets in register names, which the timer's names do not.
            set full_name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {[dict exists $register_clock_pins $full_name]} {
                incr clock_loads
            }
        }
    }
    foreach bterm [$db_net getBTerms] {
        incr ports
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $bterm
        } else {
            incr loads
        }
    }
    if {$driver eq ""} {
        stop "net $name has no driver"
    }

    # describe the driver
    set driver_pin [sta_pin $driver]
    set port_buffer 0
    if {[string match *dbBTerm* $driver]} {
        set driver_name "port [$driver getName]"
        set cell port
        set strength -
    } else {
        set instance [$driver getInst]
        set driver_name [$instance getName]
        set cell [[$instance getMaster] getName]
        if {[[$instance getMaster] isBlock]} {
            set strength macro
        } elseif {![regexp {_(\d+)$} $cell -> strength]} {
            set strength ?
        }
        # A port buffer is a buffer whose input net meets a port.
        set liberty [sta::find_liberty_cell $cell]
        if {$liberty ne "NULL" && [$liberty is_buffer]} {
            foreach iterm [$instance getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
                    set port_buffer 1
                }
            }
        }
    }

    # measure the routed length
    # The router writes each length to a file of its own, since its log stops after 1,000 lengths.
    set length 0.0
    if {[$db_net getWire] ne "NULL"} {
        set length_file $::env(REPORT).lengths
        grt::create_wl_report_file $length_file 0
        grt::report_net_wire_length $db_net 0 1 0 $length_file
        set lengths [open $length_file]
        set text [read $lengths]
        close $lengths
        file delete $length_file
        if {![regexp -line {^drt: \S+ ([\d.]+) \d+} $text -> length]} {
            stop "cannot read the routed length of $name: $text"
        }
    }
    set units [$block getDbUnitsPerMicron]
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set span [expr {($x_high - $x_low + $y_high - $y_low) / double($units)}]

    # count the SRAMs between the pins
    set own {}
    foreach iterm [$db_net getITerms] {
        lappend own [[$iterm getInst] getName]
    }
    set macros 0
    foreach box $macro_boxes {
        lassign $box macro left bottom right top
        if {$macro ni $own && $left < $x_high && $right > $x_low && $bottom < $y_high && $top > $y_low} {
            incr macros
        }
    }

    # read the capacitance
    # The wire capacitance is the extraction's, the pin capacitance the Liberty's.
    set pin_cap [expr {[$net pin_capacitance $scene max] * 1e15}]
    set wire_cap [expr {[$net wire_capacitance $scene max] * 1e15}]
    if {$wire_cap <= 0 && $length > 0} {
        stop "net $name is routed but has no extracted capacitance"
    }
    set diode_cap [expr {$diodes * [$diode_port capacitance $scene max] * 1e15}]
    set diode_share [expr {$pin_cap > 0 ? 100.0 * $diode_cap / $pin_cap : 0.0}]
    set total_cap [expr {$pin_cap + $wire_cap}]
    set diode_total_share [expr {$total_cap > 0 ? 100.0 * $diode_cap / $total_cap : 0.0}]

    # read the driver's capacitance limit
    set max_cap -
    if {$cell ne "port"} {
        sta::redirect_string_begin
        report_check_types -max_capacitance -net $net -verbose -digits 4
        set text [sta::redirect_string_end]
        if {[regexp {max capacitance\s+([\d.]+)} $text -> limit]} {
            set max_cap $limit
        }
    }

    # sort by cause
    if {$diodes > 0} {
        set class diode
    } elseif {$clock_loads > 0} {
        set class clock_leaf
    } elseif {$ports > 0 || $port_buffer} {
        set class port
    } else {
        set class other
    }
    set clock_net [sta::is_clock $driver_pin]
    set facts [dict create net $name class $class driver $driver_name cell $cell strength $strength fanout $loads \
        diodes $diodes diode_share $diode_share diode_total_share $diode_total_share clock_loads $clock_loads \
        clock_net $clock_net length $length span $span macros $macros wire_cap $wire_cap total_cap $total_cap \
        max_cap $max_cap driver_slew [pin_slew $driver_pin]]
    dict set nets $name $facts
    return $facts
}

# list the violators
# The timer's own report gives each pin over its limit once. The SRAM views here carry no pin limit,
# so their pins are held to the SDC's 0.75 ns like every other pin.
puts "finding the pins over their slew limit"
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits -digits 6
set text [sta::redirect_string_end]
set violators {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> name limit slew slack verdict]} {
        if {$verdict eq "VIOLATED"} {
            lappend violators [list $name $limit $slew]
        }
    } elseif {[regexp {\d|VIOLATED|MET} $line] && ![regexp {^-+$} $line]} {
        stop "cannot read the slew report line: $line"
    }
}
set expected [sta::max_slew_violation_count]
if {[llength $violators] != $expected} {
    stop "the slew report lists [llength $violators] pins, the timer counts $expected"
}
puts "pins over their slew limit: [llength $violators]"

# describe each violator
set rows {}
foreach violator $violators {
    lassign $violator name limit slew
    set pin [find_pin $name]
    if {$pin eq ""} {
        stop "the slew report names $name, which is no pin or port"
    }
    set facts [describe_net $pin]
    lappend rows [list $name $limit $slew [dict get $facts net] $facts]
}

# list the clock pins over the clock slew limit
# Sign-off judges the register clock pins at the typical corner only. At the other corners the
# report gives the count and the worst pin.
puts "measuring [llength $clocked_pins] register clock pins"
set clock_rows {}
foreach pin $clocked_pins {
    set slew [pin_slew $pin]
    if {$slew > $clock_slew_limit} {
        set facts [describe_net $pin]
        lappend clock_rows [list [get_full_name $pin] $slew [dict get $facts net] $facts]
    }
}
set clock_rows [lsort -real -decreasing -index 1 $clock_rows]

# relate the routed length to the span
proc detour {length span} {
    return [expr {$span > 0 ? $length / $span : 0.0}]
}

# write the report
set channel [open $::env(REPORT) w]
proc say {line} {
    global channel
    puts $channel $line
}
say "slew violators by cause"
say "database    $::env(DESIGN_ODB)"
say "extraction  $::env(SPEF)"
say "corner      $corner ([dict get $corner_libraries $corner]), constraints $sdc"
say ""
say "Classes, first match: diode (the net carries $diode_master cells), clock_leaf (the net feeds register"
say "clock pins), port (the net meets a block port or its driver buffers one), other."
say "clock is leaf for a net into register clock pins, tree for another net of a clock tree."
say "fanout counts the loads without the diodes; diode% is the diodes' share of the net's pin capacitance,"
say "dtotal% their share of its total capacitance."
say "wire is the routed length in the database, span the half perimeter of the net's pins, detour the ratio"
say "of the two, srams the count of SRAMs inside the pins' box that the net does not connect to, capacitance in fF"
say "(wire from the extraction, total with the pins), max_cap the driver's limit, drv_slew the driver's own slew, slews in ns."
say ""
set header [format "%-46s %7s %5s %-10s %-5s %-36s %-30s %-26s %4s %6s %6s %6s %7s %8s %8s %6s %6s %8s %8s %9s %8s" \
    pin slew limit class clock net driver cell x fanout diodes diode% dtotal% wire span detour srams wire_cap total max_cap drv_slew]
say $header
set summary [dict create]
foreach row [lsort -real -decreasing -index 2 $rows] {
    lassign $row name limit slew net facts
    dict with facts {
        set clock [expr {$clock_loads ? "leaf" : $clock_net ? "tree" : "-"}]
        say [format "%-46s %7.3f %5.3f %-10s %-5s %-36s %-30s %-26s %4s %6d %6d %6.1f %7.1f %8.1f %8.1f %6.2f %6d %8.2f %8.2f %9s %8.3f" \
            $name $slew $limit $class $clock $net $driver $cell $strength $fanout $diodes $diode_share $diode_total_share \
            $length $span [detour $length $span] $macros $wire_cap $total_cap $max_cap $driver_slew]
    }
    if {[dict get $facts clock_net]} {
        dict incr summary clock_[dict get $facts class]
    }
    set class [dict get $facts class]
    dict incr summary $class
    if {![dict exists $summary worst_$class] || $slew > [dict get $summary worst_$class]} {
        dict set summary worst_$class $slew
        dict set summary pin_$class $name
    }
    dict set summary nets_$class $net 1
}

# summarize by class
say ""
say "summary at the $corner corner"
say [format "%-10s %6s %6s %11s %9s  %s" class pins nets "on clocks" "worst ns" "worst pin"]
set lines {}
foreach class {diode clock_leaf port other} {
    if {[dict exists $summary $class]} {
        set on_clocks [expr {[dict exists $summary clock_$class] ? [dict get $summary clock_$class] : 0}]
        set line [format "%-10s %6d %6d %11d %9.3f  %s" $class [dict get $summary $class] [dict size [dict get $summary nets_$class]] \
            $on_clocks [dict get $summary worst_$class] [dict get $summary pin_$class]]
    } else {
        set line [format "%-10s %6d %6d %11d %9s" $class 0 0 0 -]
    }
    lappend lines $line
    say $line
}
set total_line [format "%-10s %6d" total [llength $rows]]
say $total_line

# write the clock pins
say ""
say "register clock pins over [format %.0f [expr {$clock_slew_limit * 1000}]] ps: [llength $clock_rows] of [llength $clocked_pins]"
if {$corner eq "typical"} {
    say [format "%-52s %7s %-36s %-30s %-26s %6s %8s %8s %6s %6s %8s %8s" pin "slew ps" net buffer cell fanout wire span detour srams \
        total drv_slew]
    foreach row $clock_rows {
        lassign $row name slew net facts
        dict with facts {
            say [format "%-52s %7.1f %-36s %-30s %-26s %6d %8.1f %8.1f %6.2f %6d %8.2f %8.3f" $name [expr {$slew * 1000}] $net $driver \
                $cell $fanout $length $span [detour $length $span] $macros $total_cap $driver_slew]
        }
    }
} elseif {[llength $clock_rows]} {
    lassign [lindex $clock_rows 0] name slew
    say [format "worst %s at %.1f ps (sign-off judges the typical corner only)" $name [expr {$slew * 1000}]]
}
close $channel

puts "summary at the $corner corner"
puts [join $lines \n]
puts $total_line
puts "register clock pins over [format %.0f [expr {$clock_slew_limit * 1000}]] ps: [llength $clock_rows] of [llength $clocked_pins]"
puts "wrote $::env(REPORT)"
if {[llength $rows] || ($corner eq "typical" && [llength $clock_rows])} {
    set finding "[llength $rows] pins over their slew limit at the $corner corner"
    if {$corner eq "typical"} {
        append finding ", [llength $clock_rows] register clock pins over [format %.0f [expr {$clock_slew_limit * 1000}]] ps"
    }
    puts "slew_causes: $finding"
    exit 1
}
puts "slew_causes: no pin over its slew limit at the $corner corner"
