# PIGNUT-TDE timing model of one mode and corner

# usage: openroad -exit flow/scripts/handoff_model.tcl, with RESULTS, MACRO_VIEWS, MODE, CORNER, SPEF
# (sign-off's extraction at that corner), SDC (the mode's hand-off constraints with each driving cell
# replaced by the transition that it gives its port) and OUTPUT (the Liberty to write).
# One corner a session: with several corners loaded, write_timing_model gives the fast view the slow
# corner's clock-to-output delays.
proc stop {message} {
    puts "ERROR handoff_model: $message"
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
puts "handoff_model: $::env(MODE) at $corner from $database"

# read the constraints
# STA-0469 is the SRAM derate above 2 at the slow corner, STA-1062 clk_cfg's divider outside the block.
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
if {[llength [all_clocks]] == 0} {
    stop "the constraints define no clock"
}

# check the input transitions
# The scalar checks of the model hold the port's transition, so an input without one would give an
# ideal edge, which no driver gives.
set ideal {}
set slowest 0.0
foreach port [all_inputs] {
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    if {$rise == 0.0 || $fall == 0.0} {
        lappend ideal [get_full_name $port]
    }
    set slowest [expr {max($slowest, $rise, $fall)}]
}
if {[llength $ideal]} {
    stop "[llength $ideal] inputs have no transition, such as [lrange $ideal 0 4]"
}
puts [format "handoff_model: %d inputs with their driving cells' transitions, the slowest %.3f ns" \
    [llength [all_inputs]] $slowest]

# write the model
set library [file rootname [file tail $::env(OUTPUT)]]
file mkdir [file dirname $::env(OUTPUT)]
write_timing_model -library_name $library -cell_name pignut_tde $::env(OUTPUT)

# check its pins
# Every signal port of the database must be a pin of the model.
set channel [open $::env(OUTPUT)]
set text [read $channel]
close $channel
set pins {}
foreach {match name} [regexp -all -inline {\mpin\("([^"]+)"\)} $text] {
    dict set pins $name 1
}
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pins [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    stop "[llength $missing] ports are no pins of $::env(OUTPUT), such as [lrange $missing 0 4]"
}
set arcs [regexp -all {timing_type :} $text]
if {$arcs == 0} {
    stop "$::env(OUTPUT) has no timing arcs"
}
puts "handoff_model: wrote $::env(OUTPUT), library $library, [dict size $pins] pins, $arcs arcs"
