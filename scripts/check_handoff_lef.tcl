# PIGNUT-TDE hand-off LEF check

# usage: openroad -exit scripts/check_handoff_lef.tcl, with HANDOFF (the hand-off folder) and MACRO_VIEWS.
# The netlist is linked with the kit's LEF views and held against the abstract: every port has a pin of
# the same direction with a shape on a metal layer at the outline, every input that reaches a gate has
# ANTENNAGATEAREA, every port whose net has a driver or an antenna diode has ANTENNADIFFAREA, and the
# obstructions cover met1 to met5. The exit status is 1 on any miss and when the check cannot run.
set failures {}
proc stop {message} {
    puts "ERROR check_handoff_lef: $message"
    exit 1
}
proc fail {message} {
    global failures
    lappend failures $message
}

foreach name {HANDOFF MACRO_VIEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set abstract $::env(HANDOFF)/pignut_tde.lef
set netlist $::env(HANDOFF)/pignut_tde.v
set lefs [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef]
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend lefs $::env(MACRO_VIEWS)/$master.lef
}
foreach file [concat $lefs [list $abstract $netlist]] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# link the netlist
# The LEF views carry no timing, so OpenROAD's note that a master has no Liberty is held back.
suppress_message ORD 2011
foreach lef $lefs {
    read_lef $lef
}
read_verilog $netlist
link_design pignut_tde
set block [ord::get_db_block]
puts "check_handoff_lef: [llength [$block getBTerms]] ports in $netlist"

# read the abstract
# Each pin keeps its direction, use, antenna figures and shapes on metal layers.
set channel [open $abstract]
set pins {}
set obstructions {}
set size {}
set pin ""
set layer ""
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set section pin
        dict set pins $pin {direction "" use "" gate 0 diffusion 0 shapes {}}
    } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
        set section ""
    } elseif {$section eq "pin" && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
        dict set pins $pin direction $direction
    } elseif {$section eq "pin" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
        dict set pins $pin use $use
    } elseif {$section eq "pin" && [regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)\s*;} $line -> area]} {
        dict set pins $pin gate $area
    } elseif {$section eq "pin" && [regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)\s*;} $line -> area]} {
        dict set pins $pin diffusion $area
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$section eq "obstruction"} {
            dict set obstructions $layer 1
        }
    } elseif {$section eq "pin" && [regexp {^\s*RECT\s+([-0-9. ]+);} $line -> box]} {
        set shapes [dict get $pins $pin shapes]
        lappend shapes [list $layer {*}$box]
        dict set pins $pin shapes $shapes
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set section obstruction
    } elseif {$section eq "obstruction" && [regexp {^\s*END\s*$} $line]} {
        set section ""
    }
}
close $channel
if {[llength $size] != 2} {
    stop "no SIZE in $abstract"
}
lassign $size width height
puts "check_handoff_lef: [dict size $pins] pins in $abstract, outline $width x $height um"

# check the supplies and obstructions
foreach use {POWER GROUND} {
    if {![llength [dict filter $pins script {name record} {expr {[dict get $record use] eq $use}}]]} {
        fail "no pin with USE $use"
    }
}
foreach layer {met1 met2 met3 met4 met5} {
    if {![dict exists $obstructions $layer]} {
        fail "no obstruction on $layer"
    }
}

# find the side of a shape at the outline
proc side {box} {
    global width height
    lassign $box layer left bottom right top
    set sides {}
    if {$left <= 0} { lappend sides west }
    if {$right >= $width} { lappend sides east }
    if {$bottom <= 0} { lappend sides south }
    if {$top >= $height} { lappend sides north }
    return $sides
}

# check each port
set sides {}
set gated 0
set diffused 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        fail "$name has no pin"
        continue
    }
    set record [dict get $pins $name]
    set expected [dict get {INPUT INPUT OUTPUT OUTPUT INOUT INOUT} [$bterm getIoType]]
    if {[dict get $record direction] ne $expected} {
        fail "$name is [dict get $record direction] in the LEF and $expected in the netlist"
    }
    set edge ""
    foreach shape [dict get $record shapes] {
        if {[regexp {^met[1-5]$} [lindex $shape 0]] && [llength [side $shape]]} {
            set edge [lindex [side $shape] 0]
        }
    }
    if {$edge eq ""} {
        fail "$name has no shape on met1 to met5 at the outline"
    } else {
        dict incr sides $edge
    }

    # find what the port's net reaches
    set gates 0
    set drivers 0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set direction [[$iterm getMTerm] getIoType]
            if {[$master getType] eq "CORE_ANTENNACELL" || $direction eq "OUTPUT"} {
                incr drivers
            } elseif {$direction eq "INPUT"} {
                incr gates
            }
        }
    }
    if {$gates && $expected eq "INPUT" && !([dict get $record gate] > 0)} {
        fail "$name reaches $gates gates but has no ANTENNAGATEAREA"
    }
    if {$drivers && !([dict get $record diffusion] > 0)} {
        fail "$name has $drivers drivers or diodes on its net but no ANTENNADIFFAREA"
    }
    incr gated [expr {[dict get $record gate] > 0}]
    incr diffused [expr {[dict get $record diffusion] > 0}]
}

# check for pins that the netlist lacks
foreach name [dict keys $pins] {
    if {[dict get $pins $name use] ni {POWER GROUND} && [$block findBTerm $name] eq "NULL"} {
        fail "pin $name is no port of the netlist"
    }
}

# report
puts "check_handoff_lef: pins by side: $sides"
puts "check_handoff_lef: $gated pins with ANTENNAGATEAREA, $diffused with ANTENNADIFFAREA"
puts "check_handoff_lef: obstructions on [dict keys $obstructions]"
if {[llength $failures]} {
    foreach message [lrange $failures 0 19] {
        puts "check_handoff_lef: $message"
    }
    puts "CHECK_HANDOFF_LEF FAIL: [llength $failures] misses"
    exit 1
}
puts "CHECK_HANDOFF_LEF PASS"
