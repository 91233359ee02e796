# PIGNUT-TDE hand-off constraints, one timing session

# usage: sta -exit scripts/check_handoff_sdc.tcl (or openroad), with HANDOFF (the hand-off folder), MACRO_VIEWS,
# MODE, CORNER, SDC (the constraints to read) and REPORT (the figures to write).
# In sta the session reads the folder's netlist and SPEF with the kit's cell Liberty and the SRAM views
# alone. In openroad it also reads the LEF views that OpenROAD needs to link the netlist, so that the
# project's original constraints, whose helper asks the database for the SRAM macros, can be read too.
# Figures go to REPORT as "worst setup|hold NS", "sram setup|hold NS" and "port NAME max|min NS" lines. scripts/check_handoff_sdc.sh
# runs both sessions and compares them.
proc stop {message} {
    puts "ERROR check_handoff_sdc: $message"
    exit 1
}

foreach name {HANDOFF MACRO_VIEWS MODE CORNER SDC REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set corner $::env(CORNER)
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
if {![dict exists $roles $corner]} {
    stop "no corner $corner"
}
set srams {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set libraries [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach master $srams {
    lappend libraries $::env(MACRO_VIEWS)/$master.lib
}
set netlist $::env(HANDOFF)/pignut_tde.v
set spef $::env(HANDOFF)/pignut_tde_$corner.spef
set openroad [expr {[info commands ord::get_db] ne ""}]
set lefs {}
if {$openroad} {
    set lefs [list $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
        $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef]
    foreach master $srams {
        lappend lefs $::env(MACRO_VIEWS)/$master.lef
    }
}
foreach file [concat $libraries $lefs [list $netlist $spef $::env(SDC)]] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}

# read the netlist and parasitics
foreach lef $lefs {
    read_lef $lef
}
foreach library $libraries {
    read_liberty $library
}
read_verilog $netlist
link_design pignut_tde
read_spef $spef
puts "check_handoff_sdc: $::env(MODE) at $corner, [file tail $::env(SDC)] on [file tail $netlist] and [file tail $spef]"

# read the constraints
set ::SIGNOFF_ROLE [dict get $roles $corner]
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
    stop "constraints failed: $message"
}

# time as sign-off does
# Sign-off reads the extraction once more after the constraints, and checks recovery, removal and clock gates.
read_spef $spef
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set report [open $::env(REPORT) w]
foreach {side word} {max setup min hold} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    puts $report [format "worst %s %.6f" $word $slack]
    puts [format "check_handoff_sdc: worst %s %.6f ns" $word $slack]
}

# time the SRAM inputs
# Their hold margin is the SRAM clock pins' uncertainty, which the worst slack elsewhere could hide.
set sram_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "direction == input"]
if {[llength $sram_inputs] == 0} {
    stop "no SRAM input pins found"
}
foreach {side word} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -to $sram_inputs]
    if {[llength $ends] == 0} {
        stop "no $word path reaches an SRAM input pin"
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    foreach end $ends {
        set slack [expr {min($slack, [sta::time_sta_ui [$end slack]])}]
    }
    puts $report [format "sram %s %.6f" $word $slack]
    puts [format "check_handoff_sdc: SRAM inputs, worst %s %.6f ns" $word $slack]
}

# time each port
# The worst slack alone could hide a port budget, so each port's worst path is compared too.
# Clock ports start no data path, so they are left out.
set clock_pins {}
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        lappend clock_pins [get_full_name $pin]
    }
}
set names {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $clock_pins} {
        lappend names [get_full_name $port]
    }
}
set ports 0
foreach port [lsort $names] {
    set direction [get_property [get_ports $port] direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side $through [get_ports $port]]
        if {[llength $ends] == 0} {
            lappend figures $side none
        } else {
            lappend figures $side [format %.6f [sta::time_sta_ui [[lindex $ends 0] slack]]]
        }
    }
    puts $report "port $port $figures"
    incr ports
}
close $report
puts "check_handoff_sdc: $ports ports timed, figures in $::env(REPORT)"
