# PIGNUT-TDE abstract LEF for the hand-off

# usage: openroad -exit flow/scripts/handoff_lef.tcl, with RESULTS, MACRO_VIEWS and OUTPUT (the LEF to write).
# write_abstract_lef writes the pins and obstructions but no antenna figures, so each signal pin gets them
# here: ANTENNAGATEAREA, the gate area of every cell pin on the pin's net, and ANTENNADIFFAREA, the
# diffusion area of the drivers and antenna diodes on it. The figures per cell pin come from the LEF that
# the database was built from: the platform's cell LEF and the run-time SRAM views.
proc stop {message} {
    puts "ERROR handoff_lef: $message"
    exit 1
}

foreach name {RESULTS MACRO_VIEWS OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set database $::env(RESULTS)/6_final.odb
set cell_lefs [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef]
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend cell_lefs $::env(MACRO_VIEWS)/$master.lef
}
foreach file [concat [list $database] $cell_lefs] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# read the antenna figures of each cell pin
# A figure with a LAYER applies to one layer only, which none of these views uses, so one is refused.
set antenna {}
set masters {}
foreach lef $cell_lefs {
    set channel [open $lef]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            dict set masters $macro 1
            set pin ""
        } elseif {$macro ne "" && [regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        } elseif {$pin ne "" && [regexp {^\s*(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([-0-9.eE+]+)\s*(.*);} $line -> kind area rest]} {
            if {[string trim $rest] ne ""} {
                stop "$lef: $macro $pin has a layer-bound $kind, which this script does not sum"
            }
            if {[dict exists $antenna $macro $pin $kind]} {
                stop "$lef: $macro $pin has two $kind figures"
            }
            dict set antenna $macro $pin $kind $area
        }
    }
    close $channel
}
puts "handoff_lef: antenna figures of [dict size $antenna] cells from [llength $cell_lefs] LEF files"

# read the database
read_db $database
set block [ord::get_db_block]
puts "handoff_lef: [$block getName] from $database"

# write the abstract
# -bloat_occupied_layers covers each layer that the block uses with one obstruction over the whole
# outline. The block routes signals on met1 to met5 and its grid straps cover the core on met4 and met5,
# so no layer has room for the chip to route across it.
set abstract $::env(OUTPUT).abstract
file mkdir [file dirname $::env(OUTPUT)]
write_abstract_lef -bloat_occupied_layers $abstract

# sum the figures on each signal pin's net
set figures {}
set gated 0
set diffused 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set gate 0.0
    set diffusion 0.0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {![dict exists $masters $name]} {
                stop "[$bterm getName] reaches $name, which none of the LEF files describes"
            }
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $antenna $name $pin ANTENNAGATEAREA]} {
                set gate [expr {$gate + [dict get $antenna $name $pin ANTENNAGATEAREA]}]
            }
            if {[dict exists $antenna $name $pin ANTENNADIFFAREA]} {
                set diffusion [expr {$diffusion + [dict get $antenna $name $pin ANTENNADIFFAREA]}]
            }
        }
    }
    dict set figures [$bterm getName] [list $gate $diffusion]
    incr gated [expr {$gate > 0}]
    incr diffused [expr {$diffusion > 0}]
}

# add the figures to the pins
# They go after the pin's USE line, ahead of its first PORT.
set input [open $abstract]
set output [open $::env(OUTPUT) w]
set pin ""
set written {}
while {[gets $input line] >= 0} {
    puts $output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
    }
    if {$pin ne "" && [regexp {^\s*USE\s+} $line] && [dict exists $figures $pin]} {
        lassign [dict get $figures $pin] gate diffusion
        if {$gate > 0} {
            puts $output [format "    ANTENNAGATEAREA %.6f ;" $gate]
        }
        if {$diffusion > 0} {
            puts $output [format "    ANTENNADIFFAREA %.6f ;" $diffusion]
        }
        dict set written $pin 1
        set pin ""
    }
}
close $input
close $output
file delete $abstract
foreach name [dict keys $figures] {
    if {![dict exists $written $name]} {
        stop "the abstract has no USE line for pin $name"
    }
}
puts "handoff_lef: [dict size $figures] signal pins, $gated with gate area, $diffused with diffusion area"
puts "handoff_lef: wrote $::env(OUTPUT)"
