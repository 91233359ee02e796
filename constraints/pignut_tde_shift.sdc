# PIGNUT-TDE scan shift mode

set scan_period 40.0
set core_period 12.121

# scan_clk
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# select the scan clock
# In scan mode every clock mux passes scan_clk, the resets are held released and the SRAMs are deselected.
set_case_analysis 1 [get_ports scan_mode]
# Scan enable is high throughout shift, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# limit slews
# The SRAM views are characterized up to 0.04 ns of input slew, which no cell meets at the slow corner,
# and OpenSTA takes a limit on the design but not on pins. Every net is held to 0.75 ns, half the cells'
# own limit, so that the SRAM pins stay near their tables.
set_max_transition 0.75 [current_design]

# derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scale the SRAM views to the corner
# The factors and their derivation are those of the functional mode constraints.
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} else {
    set corner_role slow
}
set sram_delay_ratio [dict get {slow 2.13 typical 1.0 fast 0.66} $corner_role]
set sram_check_ratio [dict get {slow 2.97 typical 1.0 fast 0.82} $corner_role]
set srams [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early [expr {0.90 * min(1.0, $sram_delay_ratio)}] -cell_delay $srams
set_timing_derate -late [expr {1.10 * max(1.0, $sram_delay_ratio)}] -cell_delay $srams
set sram_hold_derate 1.0
set_timing_derate -early $sram_hold_derate -cell_check $srams
set_timing_derate -late [expr {1.10 * max(1.0, $sram_check_ratio)}] -cell_check $srams

# SRAM clock pins
# Shift moves the address and data registers in front of the SRAMs, so their inputs are held to the
# functional mode's rule: zero plus the 50 ps uncertainty at ss and ff. The pins also get scan_clk's
# setup uncertainty, since a pin's uncertainty replaces its clock's.
set sram_hold_time -0.056
set sram_hold_credit [expr {$corner_role eq "typical" ? 0.0 : -$sram_hold_time * $sram_hold_derate}]
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "is_clock == 1"]
set_clock_uncertainty -setup 1.2 $sram_clock_pins
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_credit}] $sram_clock_pins

# scan port budgets
source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]
# Scan enable has a budget too, although case analysis holds it while the chains shift.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_clock -max 16.0 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max 16.0 $scan_outputs
set_output_delay {*}$scan_clock -min 0.0 $scan_outputs

# functional ports
# While the chains shift, the tester holds the functional inputs still and ignores the functional outputs,
# so their paths are not timed in this mode. Each still gets a delay at scan_clk, so that none is left without one.
set held_inputs [get_ports -filter "direction == input" {adc_* desc_* res_ready s_axi_*}]
set held_outputs [get_ports -filter "direction == output" {desc_ready res_valid res_data[*] s_axi_* irq}]
set_input_delay -clock scan_clk 0.0 $held_inputs
set_output_delay -clock scan_clk 0.0 $held_outputs
# The tester holds every functional input still while the chains shift, so no path starts there.
set_false_path -from $held_inputs
# The tester ignores every functional output while the chains shift, so no path ends there.
set_false_path -to $held_outputs

# resets
# The resets stay asynchronous in shift. Each is given an arrival at scan_clk so that its paths into the
# synchronizers are timed, bounded by one clk_core period, and not checked for hold.
set resets [get_ports {rst_core_n rst_cfg_n rst_adc_n}]
set_input_delay -clock scan_clk 0.0 $resets
set_max_delay $core_period -ignore_clock_latency -from $resets
# Reset inputs are asynchronous to every clock, so they have no hold requirement.
set_false_path -hold -from $resets
