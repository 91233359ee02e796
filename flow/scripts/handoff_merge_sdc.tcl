# PIGNUT-TDE hand-off constraints from three corners

# usage: tclsh flow/scripts/handoff_merge_sdc.tcl MODE OUTPUT SLOW TYPICAL FAST [model]
# SLOW, TYPICAL and FAST are one mode's constraints as flow/scripts/handoff_sdc.tcl writes them at
# ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The commands that all three share are written once, and
# the others go into a switch on the corner's role. With "model" the driving cells are left out, for
# the timing models, since write_timing_model would count a driving cell into every arc. Each port gets
# instead the transition that handoff_sdc.tcl recorded beside its corner's file (FILE.transitions).
proc stop {message} {
    puts "ERROR handoff_merge_sdc: $message"
    exit 1
}

if {[llength $argv] ni {5 6}} {
    stop "usage: handoff_merge_sdc.tcl MODE OUTPUT SLOW TYPICAL FAST \[model\]"
}
lassign $argv mode output slow typical fast variant
if {$mode ni {func shift}} {
    stop "no mode $mode"
}
if {$variant ni {"" model}} {
    stop "unknown option $variant"
}

# read the commands of one file
# A command may run over several lines, each but the last ending with a backslash.
proc commands {file} {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
    set channel [open $file]
    set found {}
    set command ""
    while {[gets $channel line] >= 0} {
        append command $line
        if {[string index $line end] eq "\\"} {
            append command \n
            continue
        }
        lappend found $command
        set command ""
    }
    close $channel
    if {$command ne ""} {
        stop "$file ends inside a command"
    }
    return $found
}

set roles {slow typical fast}
foreach role $roles file [list $slow $typical $fast] {
    set corner_commands($role) [commands $file]
    if {[lsearch -glob $corner_commands($role) *-reference_pin*] >= 0} {
        stop "$file still names a reference pin"
    }
}

# line the corners up command by command
# write_sdc leaves out a derate of 1, so every derate must differ from 1 at all corners or at none.
set count [llength $corner_commands(slow)]
foreach role {typical fast} {
    if {[llength $corner_commands($role)] != $count} {
        stop "the corners' constraints differ in their number of commands ($count at slow, [llength $corner_commands($role)] at $role)"
    }
}

# replace the driving cells by transitions
# A scalar check in the models holds the first stage's delay at the port's transition, so each port
# keeps the transition of its driving cell at that corner and loses only the cell's delay.
proc read_transitions {file} {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
    set channel [open $file]
    set found {}
    foreach line [split [string trimright [read $channel] \n] \n] {
        lassign [split $line \t] port rise fall
        dict set found $port [list $rise $fall]
    }
    close $channel
    return $found
}
set replaced 0
if {$variant eq "model"} {
    foreach role $roles file [list $slow $typical $fast] {
        set transitions($role) [read_transitions $file.transitions]
        set replaced_commands($role) {}
    }
    for {set index 0} {$index < $count} {incr index} {
        set ports {}
        foreach role $roles {
            set command [lindex $corner_commands($role) $index]
            if {[string match "set_driving_cell *" $command]} {
                if {![regexp {\[get_ports \{([^\}]+)\}\]$} $command -> port]} {
                    stop "cannot read the port of: $command"
                }
                lappend ports $port
            }
        }
        if {![llength $ports]} {
            foreach role $roles {
                lappend replaced_commands($role) [lindex $corner_commands($role) $index]
            }
            continue
        }
        if {[llength $ports] != 3 || [llength [lsort -unique $ports]] != 1} {
            stop "the corners' driving cells differ at command [expr {$index + 1}]"
        }
        foreach role $roles {
            if {![dict exists $transitions($role) $port]} {
                stop "no transition recorded for $port at $role"
            }
            lassign [dict get $transitions($role) $port] rise fall
            lappend replaced_commands($role) "set_input_transition -rise $rise \[get_ports {$port}\]"
            lappend replaced_commands($role) "set_input_transition -fall $fall \[get_ports {$port}\]"
        }
        incr replaced
    }
    foreach role $roles {
        set corner_commands($role) $replaced_commands($role)
    }
    set count [llength $corner_commands(slow)]
}

# write the header
set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set channel [open $output w]
puts $channel "# PIGNUT-TDE $title, hand-off constraints"
puts $channel ""
puts $channel "# Written by make handoff with OpenSTA's write_sdc from constraints/pignut_tde_$mode.sdc, read on the final"
puts $channel "# database with sign-off's extraction at each corner. The manifest names the commit and the run."
puts $channel "# The SRAM derates, the SRAM clock pins' hold uncertainty and some port delays differ by corner, so set"
puts $channel "# ::SIGNOFF_ROLE to slow (ss_100C_1v60), typical (tt_025C_1v80) or fast (ff_n40C_1v95) before you read"
puts $channel "# this file. A port delay that the original counts from the mean clock arrival of the block's registers"
puts $channel "# holds that arrival as a number: the arrival at the register nearest the mean, early for -min and late"
puts $channel "# for -max, added to an input delay and taken off an output delay."
if {$variant eq "model"} {
    puts $channel "# This copy has no driving cells, which write_timing_model would count into every arc of the models."
    puts $channel "# Each input port has instead the transition that its driving cell gives it at that corner."
}
puts $channel ""
puts $channel "# select the corner"
puts $channel {if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    error "set ::SIGNOFF_ROLE to slow, typical or fast before reading these constraints"
}
if {$corner_role ni {slow typical fast}} {
    error "::SIGNOFF_ROLE is $corner_role, not slow, typical or fast"
}}
puts $channel ""

# write the commands
set differing 0
set block {}
proc write_block {} {
    global channel block roles corner_commands
    if {![llength $block]} {
        return
    }
    puts $channel "# figures by corner"
    puts $channel "switch -- \$corner_role \{"
    foreach role $roles {
        puts $channel "    $role \{"
        foreach index $block {
            puts $channel "        [lindex $corner_commands($role) $index]"
        }
        puts $channel "    \}"
    }
    puts $channel "\}"
    set block {}
}
for {set index 0} {$index < $count} {incr index} {
    set command [lindex $corner_commands(slow) $index]
    if {$command eq [lindex $corner_commands(typical) $index] && $command eq [lindex $corner_commands(fast) $index]} {
        write_block
        puts $channel $command
        continue
    }
    set head [lindex [split $command] 0]
    foreach role {typical fast} {
        if {[lindex [split [lindex $corner_commands($role) $index]] 0] ne $head} {
            stop "the corners' constraints differ in order at command [expr {$index + 1}]"
        }
    }
    lappend block $index
    incr differing
}
write_block
close $channel
puts "handoff_merge_sdc: $count commands, $differing of them by corner, $replaced driving cells replaced by transitions, wrote $output"
