# PIGNUT-TDE constraints of one mode and corner for the hand-off

# usage: openroad -exit flow/scripts/handoff_sdc.tcl, with RESULTS, MACRO_VIEWS, MODE (func or shift),
# CORNER (ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95), SPEF (sign-off's extraction at that corner),
# SDC (the mode's constraints) and OUTPUT (the SDC to write). OUTPUT.transitions gets each input's
# rise and fall transition in ns, a line each.
# The constraints are read as sign-off reads them and written out with write_sdc. Each port delay that
# at_mean_arrival tied to a reference pin is written as a number instead, with the clock arrival at that
# pin added (inputs) or taken off (outputs), so that the file needs neither the helper nor the clock tree.
proc stop {message} {
    puts "ERROR handoff_sdc: $message"
    exit 1
}

foreach name {RESULTS MACRO_VIEWS MODE CORNER SPEF SDC OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set corner $::env(CORNER)
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
if {![dict exists $roles $corner]} {
    stop "no corner $corner"
}
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend libraries $::env(MACRO_VIEWS)/$master.lib
}
set database $::env(RESULTS)/6_final.odb
foreach file [concat $libraries [list $database $::env(SPEF) $::env(SDC)]] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# read one corner
foreach library $libraries {
    read_liberty $library
}
read_db $database
read_spef $::env(SPEF)
puts "handoff_sdc: $::env(MODE) at $corner from $database"

# read the constraints as sign-off does
# STA-0469 is the SRAM derate above 2 at the slow corner. STA-1062 comes once the clocks are propagated,
# since clk_cfg's divider lies outside the block. Any other warning stops the script.
set ::SIGNOFF_ROLE [dict get $roles $corner]
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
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

# read the parasitics again
# A net's reduced model stays as it was when the constraints first asked for an arrival, so sign-off
# reads the extraction once more before it times the block. The same is done here.
read_spef $::env(SPEF)
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "handoff_sdc: original constraints on the database: setup %.6f ns, hold %.6f ns" $setup $hold]

# record each input's transition
# The models' constraints give each input this transition in place of its driving cell, whose delay
# write_timing_model would count into every arc. With ideal edges instead, run 020's models missed the
# block's timing by up to 77 ps beyond the derates at ss.
set transitions [open $::env(OUTPUT).transitions w]
set slowest 0.0
foreach port [all_inputs] {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    puts $transitions [join [list [get_full_name $port] [format %.6f $rise] [format %.6f $fall]] \t]
    set slowest [expr {max($slowest, $rise, $fall)}]
}
close $transitions
puts [format "handoff_sdc: %d input transitions recorded, the slowest %.3f ns" [llength [all_inputs]] $slowest]

# find a clock's arrival at a reference pin
# The early arrival serves -min delays and the late one -max delays, as OpenSTA takes them.
proc reference_arrival {pin_name clock edge side} {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        stop "reference pin $pin_name not found"
    }
    set mark [expr {$edge eq "rise" ? "^" : "v"}]
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name source kind]} {
            continue
        }
        if {$name ne $clock || $source ne $mark} {
            continue
        }
        if {$kind ne "prop"} {
            stop "$clock is ideal at $pin_name"
        }
        set time [sta::time_sta_ui [$path arrival]]
        if {$found eq "" || ($side eq "min" && $time < $found) || ($side eq "max" && $time > $found)} {
            set found $time
        }
    }
    $paths finish
    if {$found eq ""} {
        stop "$clock does not reach $pin_name"
    }
    return $found
}

# write the constraints
set written $::env(OUTPUT).written
file mkdir [file dirname $::env(OUTPUT)]
write_sdc -no_timestamp -digits 6 $written

# replace the reference pins by numbers
set input [open $written]
set output [open $::env(OUTPUT) w]
set replaced 0
while {[gets $input line] >= 0} {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
            $line -> command delay before pin after]} {
        if {[string first -reference_pin $line] >= 0} {
            stop "cannot read the reference pin of: $line"
        }
        puts $output $line
        continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock]} {
        stop "no clock in: $line"
    }
    set edge [expr {[string first -clock_fall $before] >= 0 ? "fall" : "rise"}]
    set rest "$before$after"
    if {[regexp { -(min|max)( |$)} $before -> side]} {
        set sides [list $side]
    } else {
        set sides {min max}
    }
    foreach side $sides {
        set arrival [reference_arrival $pin $clock $edge $side]
        set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
        set words $rest
        if {[llength $sides] == 2} {
            set words "-$side $rest"
        }
        puts $output [format "%s %.6f %s" $command $value $words]
        incr replaced
    }
}
close $input
close $output
file delete $written
puts "handoff_sdc: $replaced port delays written with the clock arrival at their reference pin"

# record the figures
set figures [open $::env(OUTPUT).slack w]
puts $figures [format "%s %s setup %.6f hold %.6f" $::env(MODE) $corner $setup $hold]
close $figures
puts "handoff_sdc: wrote $::env(OUTPUT)"
