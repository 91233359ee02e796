# PIGNUT-TDE SRAM hold requirement

# usage: openroad -exit scripts/sram_hold.tcl, with DESIGN_ODB, MACRO_VIEWS, ROLE (slow, typical or fast),
# REPORT (the figure file), and optionally MODE (func or shift, default func) and SDC (default that mode's).
# At ss and ff the constraints take no credit for the SRAM view's negative hold time, so the hold
# requirement at every SRAM input pin, the library hold time plus the clock uncertainty of its worst
# hold path, must be at least the 50 ps hold uncertainty. Exit 1 on a lower requirement at ss or ff,
# 2 when the check cannot run.
proc stop {message} {
    puts "ERROR $message"
    exit 2
}

foreach name {DESIGN_ODB MACRO_VIEWS ROLE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set libraries {slow sky130_fd_sc_hd__ss_100C_1v60.lib typical sky130_fd_sc_hd__tt_025C_1v80.lib fast sky130_fd_sc_hd__ff_n40C_1v95.lib}
if {![dict exists $libraries $::env(ROLE)]} {
    stop "ROLE must be slow, typical or fast, not '$::env(ROLE)'"
}
set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
    set mode $::env(MODE)
}
if {$mode ni {func shift}} {
    stop "MODE must be func or shift, not '$mode'"
}
set sdc [file normalize [file join [file dirname [info script]] .. constraints pignut_tde_$mode.sdc]]
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc [file normalize $::env(SDC)]
}
set files [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $libraries $::env(ROLE)] $::env(DESIGN_ODB) $sdc]
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    lappend files $::env(MACRO_VIEWS)/$master.lib
}
foreach file $files {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
file delete $::env(REPORT)

# read the corner and the design
foreach file $files {
    if {[string match *.lib $file]} {
        read_liberty $file
    }
}
read_db $::env(DESIGN_ODB)
set ::SIGNOFF_ROLE $::env(ROLE)
if {[catch {read_sdc $sdc} message]} {
    stop "constraints failed: $message"
}
puts "checking the SRAM hold requirement in $mode mode at the $::env(ROLE) corner of $::env(DESIGN_ODB), with $sdc"

# read the requirement at each SRAM input pin
# A clock uncertainty of zero is left out of the report, so a missing line reads as zero.
set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "direction == input"]
if {[llength $pins] == 0} {
    stop "no SRAM input pins found"
}
set lowest ""
set lowest_pin ""
set read 0
foreach pin $pins {
    if {[regexp {/(clk[01]|vccd1|vssd1)$} [get_full_name $pin]]} {
        continue
    }
    sta::redirect_string_begin
    report_checks -path_delay min -to $pin -format full -digits 4
    set text [sta::redirect_string_end]
    if {[string match "*No paths found*" $text] || $text eq ""} {
        continue
    }
    if {![regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> hold]} {
        stop "no library hold time in the hold path to [get_full_name $pin]"
    }
    set uncertainty 0.0
    regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> uncertainty
    set requirement [format %.4f [expr {$hold + $uncertainty}]]
    puts [format "%-40s requirement %7.4f ns, hold time %7.4f, uncertainty %7.4f" [get_full_name $pin] $requirement $hold $uncertainty]
    incr read
    if {$lowest eq "" || $requirement < $lowest} {
        set lowest $requirement
        set lowest_pin [get_full_name $pin]
    }
}
if {$read == 0} {
    stop "no hold path reaches an SRAM input pin"
}
puts [format "SRAM input pins with a hold path: %d, lowest hold requirement %.4f ns at %s" $read $lowest $lowest_pin]

# judge the figure
# tt keeps the view's own hold time; ss and ff must hold every pin to the 50 ps uncertainty. Both sides
# are compared in tenths of a picosecond, the report's resolution.
set key sram_hold_requirement_${mode}_$::env(ROLE)
if {$::env(ROLE) eq "typical"} {
    set line [format "%s %.4f reported PASS" $key $lowest]
} else {
    set met [expr {round($lowest * 10000) >= 500}]
    set line [format "%s %.4f >=0.050 %s" $key $lowest [expr {$met ? "PASS" : "MISS"}]]
}
set report [open $::env(REPORT) w]
puts $report $line
close $report
puts $line
exit [expr {[string match *MISS $line] ? 1 : 0}]
