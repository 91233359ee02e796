# PIGNUT-TDE falling-edge branch trim on the routed database

source [file join [file dirname [info script]] setup.tcl]
if {$flow_corner ne "slow"} {
    error "this stage runs with FLOW_CORNER=slow"
}
read_stage 5_5_slew
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal met1-met5 -clock met3-met5
set block [ord::get_db_block]

# read the routed wires at ss
estimate_parasitics -placement
read_spef $results_dir/5_5_slew.slow.spef

# find the branch
# The tree stage delays the falling-edge capture registers for the shift paths from scan_in, in
# steps of one clkbuf_2 ahead of their clkinv_8. Sign-off also holds port registers within 0.5 ns
# of their clock's mean arrival at every corner, and on run 021's routed block the 25 registers sat
# 0.646 ns after clk_adc's mean at ss with three steps, while the shift paths had 0.65 ns to spare.
set falling_flops {}
foreach inst [$block getInsts] {
    if {[string match {u_capture/*$_DFF_N_} [$inst getName]]} {
        lappend falling_flops $inst
    }
}
if {[llength $falling_flops] != 25} {
    error "expected 25 falling-edge capture registers, found [llength $falling_flops]"
}
set inverter [[[[lindex $falling_flops 0] findITerm CLK] getNet] getFirstOutput]
if {$inverter eq "NULL" || ![regexp {__clkinv_} [[[$inverter getInst] getMaster] getName]]} {
    error "the falling-edge registers are not driven by a clock inverter"
}
set inverter [$inverter getInst]
set steps {}
set net [[$inverter findITerm A] getNet]
while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *falling_delay_* [[$driver getInst] getName]]} {
        break
    }
    set steps [linsert $steps 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
}
puts "falling-edge branch: [llength $steps] delay steps ahead of [$inverter getName]"

# measure the registers' lead over the mean
# Latency is the arrival of each clk_adc register's active clock edge at its pin, less half a period
# for the falling-edge registers. Scan mode is held low, so that scan_clk does not reach them.
set_case_analysis 0 [get_ports scan_mode]
set half_period [expr {[get_property [get_clocks clk_adc] period] / 2.0}]
set total 0.0
set count 0
set falling_latest -1e9
foreach pin [get_pins -of_objects [all_registers -clock clk_adc -edge_triggered -cells] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        continue
    }
    if {[string match {u_capture/*$_DFF_N_/*} [get_full_name $pin]]} {
        set arrival [expr {$arrival - $half_period}]
        set falling_latest [expr {max($falling_latest, $arrival)}]
    }
    set total [expr {$total + $arrival}]
    incr count
}
if {$count == 0 || $falling_latest < -1e8} {
    error "no clk_adc arrivals found"
}
set mean [expr {$total / $count}]
set lead [expr {$falling_latest - $mean}]
puts [format "falling-edge registers up to %.3f ns, clk_adc mean %.3f ns, lead %.3f ns" $falling_latest $mean $lead]

# choose the steps to take out
# Steps nearest the inverter go first, until the lead is 0.4 ns or less. Each step's delay is its
# own arrival difference on the falling clock edge.
set removed {}
foreach step [lreverse $steps] {
    if {$lead <= 0.4} {
        break
    }
    set delay [expr {[get_property [get_pins "[$step getName]/X"] arrival_max_fall] - \
        [get_property [get_pins "[$step getName]/A"] arrival_max_fall]}]
    set lead [expr {$lead - $delay}]
    lappend removed $step
    puts [format "taking out %s, %.3f ns, lead now %.3f ns" [$step getName] $delay $lead]
}
unset_case_analysis [get_ports scan_mode]

# take the steps out and route the branch again
global_route -start_incremental -resistance_aware
set rerouted {}
foreach step $removed {
    set input_net [[$step findITerm A] getNet]
    set output_net [[$step findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $step} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $step
    odb::dbNet_destroy $output_net
    lappend rerouted $input_net
}
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -resistance_aware
detailed_route -output_drc $reports_dir/5_6_falling_drc.rpt -droute_end_iter 24 -verbose 1
check_antennas -report_file $reports_dir/5_6_falling_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}
puts "falling-edge branch: [llength $removed] steps taken out, [expr {[llength $steps] - [llength $removed]}] left"

write_stage 5_6_falling
