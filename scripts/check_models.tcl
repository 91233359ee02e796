# PIGNUT-TDE timing model check

# usage: run by scripts/check_models.sh once a corner for each step.
# CHECK_STEP flat, in openroad, times the routed block with RESULTS, MACRO_VIEWS and SPEF into WORK/flat.tsv.
# CHECK_STEP model, in sta, times the block's Liberty model MODEL in a wrapper and compares it with WORK/flat.tsv.
# TOLERANCE may tighten the tolerance in ns for a trial, never widen it.

# The exit status is 1 when the model and the routed block differ and 2 when the check cannot run.
proc stop {message} {
    puts "ERROR $message"
    exit 2
}

foreach name {CHECK_STEP CORNER WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set step $::env(CHECK_STEP)
set corner $::env(CORNER)
set work $::env(WORK)
set roles {ss_100C_1v60 slow tt_025C_1v80 typical ff_n40C_1v95 fast}
if {![dict exists $roles $corner]} {
    stop "corner $corner is none of [dict keys $roles]"
}
if {$step ni {flat model}} {
    stop "CHECK_STEP $step is neither flat nor model"
}
file mkdir $work
set flat_table $work/flat.tsv
set cell_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# read a file of facts
# Each line is a kind and its fields, separated by tabs.
proc read_table {file} {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

# list the worst path of each clock pair
# Returns {key {slack far_end delay margin}} for one side of a port, where the key names the launching and
# capturing clock, so that each entry stands for one arc of the model. The far end is the endpoint of an
# input's path and the startpoint of an output's. An input's delay runs from the first pin behind the port
# to the register, which leaves out the driving cell, and its margin is the register's setup or hold time.
# An input's arcs to several clocks all end at the same model pin, so each endpoint gives several paths.
proc clock_name {clock} {
    return [expr {$clock in {NULL {}} ? "none" : [get_full_name $clock]}]
}

proc port_paths {port direction side} {
    set found {}
    set anchor [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach path_end [find_timing_paths $anchor $port -path_delay $side -group_path_count 1000 -endpoint_path_count 10] {
        set launch [clock_name [get_property $path_end startpoint_clock]]
        set capture [clock_name [get_property $path_end endpoint_clock]]
        set key $launch>$capture
        set slack [get_property $path_end slack]
        set delay 0.0
        set margin 0.0
        if {$direction eq "input"} {
            set far [get_full_name [get_property $path_end endpoint]]
            set points [get_property $path_end points]
            set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 1] arrival]}]
            if {[$path_end is_check]} {
                set margin [sta::time_sta_ui [$path_end margin]]
            }
        } else {
            set far [get_full_name [get_property $path_end startpoint]]
        }
        if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
            dict set found $key [list $slack $far $delay $margin]
        }
    }
    return $found
}

# list the top ports
# Supply ports are left out.
proc signal_ports {} {
    set ports {}
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction in {input output}} {
            lappend ports [list [get_full_name $port] $direction]
        }
    }
    return [lsort -dictionary -index 0 $ports]
}

# time the ports
# Writes one line a port and side, with its worst path to or from each clock.
proc write_port_paths {channel ports} {
    foreach entry $ports {
        lassign $entry name direction
        foreach side {max min} {
            set paths [port_paths [get_ports $name] $direction $side]
            puts $channel [join [list paths $name $side $paths] \t]
        }
    }
}

if {$step eq "flat"} {
    foreach name {RESULTS MACRO_VIEWS SPEF} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            stop "$name is not set"
        }
    }

    # read the corner
    # The SRAMs have a typical view only, which the SDC scales to the corner.
    set libraries [list $cell_liberty]
    foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
        lappend libraries $::env(MACRO_VIEWS)/$master.lib
    }
    set odb $::env(RESULTS)/6_final.odb
    set spef $::env(SPEF)
    set sdc [file normalize [file join [file dirname [info script]] .. constraints pignut_tde_func.sdc]]
    foreach file [concat $libraries [list $odb $spef $sdc]] {
        if {![file readable $file]} {
            stop "cannot read $file"
        }
    }
    foreach library $libraries {
        read_liberty $library
    }

    # read the routed block
    # A net or instance of the SPEF that the database lacks means that the SPEF was extracted from another database.
    read_db $odb
    sta::redirect_string_begin
    read_spef $spef
    set log [sta::redirect_string_end]
    set strangers [regexp -all -line {^\[WARNING STA-(1648|1650)\]} $log]
    if {$strangers} {
        puts [lindex [split $log \n] 0]
        stop "$strangers nets or instances of $spef are not in $odb"
    }
    puts -nonewline $log
    puts "timing $odb at $corner with $spef"

    # read the functional constraints as sign-off does
    # STA-1062 comes once the clocks are propagated: clk_cfg's divider is outside the block, so no path joins
    # the clk_core and clk_cfg ports. STA-0469 is the SRAM derate above 2. Any other warning stops the check.
    set ::SIGNOFF_CORNER $corner
    set ::SIGNOFF_ROLE [dict get $roles $corner]
    set ::SIGNOFF_MODE func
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
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    # read the parasitics again
    # A port load that the SDC sets after the arrivals were first asked for reaches the timer only then.
    read_spef $spef

    # find the budgets' clock arrivals
    # The SDC counts the framer and register budgets from the register that at_mean_arrival names, the
    # one nearest the mean arrival of the clock's registers. STA takes its late arrival for maximum delays
    # and its early one for minimum delays, and the wrapper needs both.
    suppress_message STA 1010
    set channel [open $flat_table w]
    foreach clock {clk_core clk_cfg} {
        set words [at_mean_arrival $clock]
        set index [lsearch $words -reference_pin]
        if {$index < 0} {
            stop "at_mean_arrival gives no reference pin for $clock: $words"
        }
        set pin [lindex $words $index+1]
        set vertex [lindex [$pin vertices] 0]
        set arrivals {}
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                    dict lappend arrivals $side [sta::time_sta_ui [$path arrival]]
                }
            }
            $paths finish
        }
        if {![dict exists $arrivals min] || ![dict exists $arrivals max]} {
            stop "no propagated $clock arrival at [get_full_name $pin]"
        }
        set early [tcl::mathfunc::min {*}[dict get $arrivals min]]
        set late [tcl::mathfunc::max {*}[dict get $arrivals max]]
        puts [format "%s budgets count from %s, early %.4f ns, late %.4f ns" $clock [get_full_name $pin] $early $late]
        puts $channel [join [list latency $clock [get_full_name $pin] $early $late] \t]
    }

    # time every port
    set ports [signal_ports]
    foreach entry $ports {
        puts $channel [join [concat port $entry] \t]
    }
    puts "timing [llength $ports] ports"
    write_port_paths $channel $ports
    close $channel
    puts "wrote $flat_table"
    exit 0
}

# model step
foreach name {MODEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set model $::env(MODEL)

# read the routed block's figures
set ports {}
set flat {}
set latency {}
foreach line [read_table $flat_table] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
        latency {
            lassign $fields kind clock pin early late
            dict set latency $clock [list $pin $early $late]
        }
        port {
            lappend ports [lrange $fields 1 2]
        }
        paths {
            lassign $fields kind name side paths
            dict set flat $name $side $paths
        }
        default {
            stop "unparsed line in $flat_table: $line"
        }
    }
}
if {![llength $ports] || [dict size $latency] != 2} {
    stop "$flat_table holds no ports or no clock arrivals"
}

# read the model
foreach file [list $cell_liberty $model] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
read_liberty $cell_liberty
if {[catch {read_liberty $model} message]} {
    stop "cannot read the model $model: $message"
}
set model_cell [get_lib_cells -quiet */pignut_tde]
if {[llength $model_cell] != 1} {
    stop "$model holds no cell pignut_tde"
}
puts "timing the model $model at $corner"

# write the wrapper
# Every port of the routed block becomes a top port of the same name, with its bus range.
set buses {}
set declarations {}
set connections {}
foreach entry $ports {
    lassign $entry name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
        dict set bus_direction $bus $direction
    } else {
        lappend declarations "    $direction $name;"
        lappend connections ".$name\($name\)"
    }
}
dict for {bus bits} $buses {
    set bits [lsort -integer $bits]
    lappend declarations "    [dict get $bus_direction $bus] \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
    lappend connections ".$bus\($bus\)"
}
set names [lmap line $declarations { string trimright [lindex $line end] ";" }]
set wrapper $work/pignut_tde_wrapper.v
set channel [open $wrapper w]
puts $channel "module pignut_tde_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "    pignut_tde u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design pignut_tde_wrapper

# find the ports that the model lacks
set failures {}
foreach entry $ports {
    lassign $entry name direction
    set pin [get_pins -quiet u_block/$name]
    if {![llength $pin]} {
        lappend failures "$name: the model has no such port"
    } elseif {[get_property $pin direction] ne $direction} {
        lappend failures "$name: the model makes it [get_property $pin direction], the block $direction"
    }
}

# clocks
set core_period 12.121
set cfg_period [expr {2 * $core_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
create_clock -name clk_adc -period 16.0 [get_ports clk_adc]
set_clock_uncertainty -setup 0.364 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_clock_uncertainty -setup 0.728 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.48 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]
set_clock_uncertainty -setup [expr {0.728 + 0.2}] -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold [expr {0.05 + 0.8}] -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup [expr {0.364 + 0.8}] -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold [expr {0.05 + 0.2}] -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# propagate the clocks
# The model's arcs count from its clock pins and hold the block's own tree. With an ideal clock STA
# would take the model's clock tree arcs as part of the ideal network and subtract them from every arc.
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# hold the functional mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load the ports as the func SDC does
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# derate the wrapper and the model
# The model is written without the SDC's derates. Its output arcs are cell delays, which the wrapper
# derates as the block's sign-off does. Its check arcs are the path from the pin to the register, less
# the block's own clock tree, plus the register's setup or hold time, so they are mostly that tree with
# a negative sign. The sign-off derates the tree early for setup and late for hold, which the early
# factor on the setup arcs and the late one on the hold arcs repeat. The path from the pin to the
# register and the register's own time are then derated the wrong way, and the comparison below
# allows for exactly that.
set early 0.95
set late 1.05
set_timing_derate -early $early -cell_delay
set_timing_derate -late $late -cell_delay
set_timing_derate -early $early -net_delay
set_timing_derate -late $late -net_delay
set_timing_derate -late $early -cell_check [get_cells u_block]
set_timing_derate -early $late -cell_check [get_cells u_block]

# sample port
# The ADC forwards clk_adc with the data, so the window counts from the clk_adc pin edge.
set adc_inputs [get_ports {adc_data[*] adc_window}]
set_input_delay -clock clk_adc -max 7.2 $adc_inputs
set_input_delay -clock clk_adc -min 1.0 $adc_inputs

# count the other budgets from the mean clock arrival
# The block's SDC counts them from the clock arrival at the register nearest the mean of its clock's
# registers, at this corner. The model's arcs count from the clock pin, so each input budget grows by
# that arrival and each output budget shrinks by it. STA takes the register's late arrival for maximum
# delays and its early one for minimum delays, on outputs as on inputs.
proc shifted_delays {clock inputs outputs input_min input_max output_min output_max} {
    global latency
    lassign [dict get $latency $clock] pin early late
    set_input_delay -clock $clock -max [expr {$input_max + $late}] $inputs
    set_input_delay -clock $clock -min [expr {$input_min + $early}] $inputs
    set_output_delay -clock $clock -max [expr {$output_max - $late}] $outputs
    set_output_delay -clock $clock -min [expr {$output_min - $early}] $outputs
}

# framer port
set framer_inputs [get_ports {desc_valid desc_window_start[*] desc_code[*] desc_burst_id[*] res_ready}]
set framer_outputs [get_ports {desc_ready res_valid res_data[*]}]
shifted_delays clk_core $framer_inputs $framer_outputs 0.3 7.9 0.0 7.9

# register port
set axi_budget [expr {0.40 * $cfg_period}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
shifted_delays clk_cfg $axi_inputs $axi_outputs 0.0 $axi_budget 0.0 $axi_budget

# scan ports and resets
# These keep the func SDC's delays and exceptions, which the comparison reports apart.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -clock clk_core 0.0 $scan_inputs
set_output_delay -clock clk_core 0.0 $scan_outputs
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_false_path -from [get_clocks {clk_core clk_cfg clk_adc}] -to $scan_outputs
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]
set_input_delay -clock clk_adc 0.0 [get_ports rst_adc_n]
set resets [get_ports {rst_core_n rst_cfg_n rst_adc_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# time the wrapper's ports
suppress_msg 1010 1062
set model_paths {}
foreach entry $ports {
    lassign $entry name direction
    if {![llength [get_pins -quiet u_block/$name]]} {
        continue
    }
    foreach side {max min} {
        dict set model_paths $name $side [port_paths [get_ports $name] $direction $side]
    }
}

# allow for the derates on the check arcs
# With the derates above, an input arc's slack in the wrapper exceeds the block's by the spread of the
# derates on the path from the pin to the register, and by the wrong-way derate on the register's own
# time: (late - early) d + (1 - early) setup, or (late - early) d + (1 - late) hold, where d is the path's
# underated delay. The block's path gives d and the time.
proc expected_difference {check delay margin} {
    global early late
    if {$check eq "setup"} {
        return [expr {($late - $early) * $delay / $late + (1 - $early) * $margin}]
    }
    return [expr {($late - $early) * $delay / $early + (1 - $late) * $margin}]
}

# set the tolerance
# What remains of a correct model's difference from the flat block is at most 50 ps. Its output arcs
# interpolate between loads of 5.7 and 19.3 fF, where the delay is nearly linear (a few ps). It holds each
# port net as a pin capacitance where the block has the extracted RC (a few ps). It was written with no
# driving cell but with buf_2's transition at each port and clock pin, so only the port net's own delay
# differs, since the model's edge starts at the pin where the block's starts behind the driver (a few ps).
set tolerance 0.05
if {[info exists ::env(TOLERANCE)] && $::env(TOLERANCE) ne ""} {
    if {![string is double -strict $::env(TOLERANCE)] || $::env(TOLERANCE) > $tolerance} {
        stop "TOLERANCE $::env(TOLERANCE) would widen the check's $tolerance ns"
    }
    set tolerance $::env(TOLERANCE)
}

# group the ports
# The sample and framer ports are the hand-off's criterion, and every arc of theirs is compared.
proc port_group {name} {
    foreach {pattern group} {adc_* sample desc_* framer res_* framer s_axi_* register irq register
                             scan_in* scan scan_* scan rst_* reset clk_* clock} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return other
}
set criterion {sample framer}
set compared {sample framer register scan}

# set the structural reasons
# The reset and scan input budgets are set_max_delay -ignore_clock_latency bounds. A Liberty setup arc
# counts from the clock pin and holds the block's own tree, and no exception on the model reaches inside
# it. The model keeps one arc for each output and clock, with the longest path, so where an output's
# shortest path starts at another register (logic behind the port) its hold is the longest path's.
set reasons {
    "scan in"     "set_max_delay -ignore_clock_latency from the port, which no Liberty arc can hold"
    reset         "set_max_delay -ignore_clock_latency from the port, which no Liberty arc can hold"
    "output hold" "logic behind the output: the shortest path starts at another register than the longest, and the model keeps only the longest"
}
proc apart {name group check direction key} {
    global flat criterion
    if {$group eq "reset"} {
        return reset
    }
    if {[string match scan_in* $name]} {
        return "scan in"
    }
    if {$direction eq "output" && $check eq "hold" && $group ni $criterion && [dict exists $flat $name max $key]
            && [lindex [dict get $flat $name max $key] 1] ne [lindex [dict get $flat $name min $key] 1]} {
        return "output hold"
    }
    return ""
}

# compare each arc
# In the compared groups each port and side must have the same clock pairs in both, and each pair's
# worst slack must agree within the tolerance. Arcs with a structural reason are only reported.
set rows {}
set notes {}
foreach entry $ports {
    lassign $entry name direction
    set group [port_group $name]
    if {![dict exists $model_paths $name]} {
        continue
    }
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set flat_side [dict get $flat $name $side]
        set model_side [dict get $model_paths $name $side]
        # Every sample and framer port has a budget at both ends, so a side that neither times is a fault.
        if {$group in $criterion && ![dict size $flat_side] && ![dict size $model_side]} {
            lappend failures "$name $check: neither the model nor the block times it"
        }
        foreach key [lsort -unique [concat [dict keys $flat_side] [dict keys $model_side]]] {
            set reason [apart $name $group $check $direction $key]
            set judged [expr {$group in $compared && $reason eq ""}]
            if {![dict exists $model_side $key]} {
                lassign [dict get $flat_side $key] slack far
                lappend [expr {$judged ? "failures" : "notes"}] \
                    "$name $check $key: the model has no arc, the block has [format %.3f $slack] ns to $far"
                continue
            }
            if {![dict exists $flat_side $key]} {
                lappend [expr {$judged ? "failures" : "notes"}] \
                    "$name $check $key: the model has an arc ([format %.3f [lindex [dict get $model_side $key] 0]] ns) that the block does not time"
                continue
            }
            lassign [dict get $flat_side $key] flat_slack far delay margin
            set model_slack [lindex [dict get $model_side $key] 0]
            set expected [expected_difference $check $delay $margin]
            set difference [expr {$model_slack - $flat_slack - $expected}]
            set class [expr {$reason eq "" ? $group : $reason}]
            lappend rows [list $class $name $check $key $model_slack $flat_slack $difference $far $expected]
            if {$judged && abs($difference) > $tolerance} {
                lappend failures [format "%s %s %s: model %.3f ns, block %.3f ns, %+.3f ns beyond the derates' %+.3f (%s)" \
                    $name $check $key $model_slack $flat_slack $difference $expected $far]
            }
        }
    }
}

# print the table
# Each line shows the worst setup and hold slack of its ports in the model and the block, their
# difference, and the largest difference of any one arc once the derates are allowed for.
proc print_class {class rows} {
    set line [format "%-11s" $class]
    set ports {}
    foreach check {setup hold} {
        set chosen [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 0 $rows $class] $check]
        if {![llength $chosen]} {
            append line [format " %8s %8s %7s %7s" - - - -]
            continue
        }
        set model_worst [tcl::mathfunc::min {*}[lmap row $chosen { lindex $row 4 }]]
        set flat_worst [tcl::mathfunc::min {*}[lmap row $chosen { lindex $row 5 }]]
        set largest [lindex [lsort -real -decreasing -index end [lmap row $chosen { list {*}$row [expr {abs([lindex $row 6])}] }]] 0]
        append line [format " %8.3f %8.3f %+7.3f %+7.3f" $model_worst $flat_worst [expr {$model_worst - $flat_worst}] [lindex $largest 6]]
        foreach row $chosen {
            dict set ports [lindex $row 1] 1
        }
    }
    return [format "%s %5d" $line [dict size $ports]]
}
puts ""
puts "corner $corner, model $model"
puts "tolerance $tolerance ns on each arc, beyond the derates on an input's path to its register"
dict for {clock figures} $latency {
    lassign $figures pin early late
    puts [format "%s budgets count from %s: early %.3f ns, late %.3f ns" $clock $pin $early $late]
}
puts "worst slack in ns of the model and the block, their difference, and the largest difference of one arc beyond the derates"
puts [format "%-11s %8s %8s %7s %7s %8s %8s %7s %7s %5s" "" setup setup setup setup hold hold hold hold ""]
puts [format "%-11s %8s %8s %7s %7s %8s %8s %7s %7s %5s" group model block diff arc model block diff arc ports]
foreach group $compared {
    puts [print_class $group $rows]
}
puts "reported apart, with the reason:"
dict for {class reason} $reasons {
    puts [print_class $class $rows]
    puts "            $reason"
    foreach row [lsearch -all -inline -exact -index 0 $rows $class] {
        lassign $row class name check key model_slack flat_slack difference far
        if {$class eq "output hold"} {
            puts [format "            %s %s: model %.3f, block %.3f ns from %s" $name $check $model_slack $flat_slack $far]
        }
    }
}
foreach note $notes {
    puts "            $note"
}

# list the ports that neither times
set untimed {}
foreach entry $ports {
    lassign $entry name direction
    if {[dict exists $model_paths $name] && ![llength [lsearch -all -exact -index 1 $rows $name]]
            && ![llength [lsearch -all -glob $notes "$name *"]]} {
        lappend untimed $name
    }
}
puts "untimed in mode func by both the model and the block: [join $untimed { }]"

# give the verdict
if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "MODEL_CHECK $corner FAIL: [llength $failures] arcs differ or are missing"
    exit 1
}
puts "MODEL_CHECK $corner PASS: every compared arc within its tolerance"
exit 0
