# PIGNUT-TDE flow constraints

# functional mode
# The scan ports are timed against scan_clk below, not as the functional mode's static ports.
set ::scan_ports_timed_by_scan_clk 1
source [file join [file dirname [info script]] pignut_tde_func.sdc]

# leave scan free
# The flow repairs the functional and shift paths together, so scan mode and scan enable are
# released here and scan_clk joins the functional clocks on every clock mux.
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_en]

# scan_clk
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# SRAM clock pins
# scan_clk reaches the SRAM clock pins here as well, and a pin's uncertainty serves every clock at it,
# so the pins take scan_clk's larger setup uncertainty. Their hold uncertainty stays the functional one.
set_clock_uncertainty -setup 1.2 $sram_clock_pins

# propagate scan_clk once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

# separate scan and functional clocks
# A clock mux passes either scan_clk or a functional clock, never both, so their paths never meet.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_cfg clk_adc}]

# scan port budgets
set scan_clock [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan_clock -max 16.0 $scan_inputs
set_input_delay {*}$scan_clock -min 0.0 $scan_inputs
set_output_delay {*}$scan_clock -max 16.0 $scan_outputs
set_output_delay {*}$scan_clock -min 0.0 $scan_outputs

# scan mode
# Scan mode changes only while every clock is stopped, so it starts no timed path.
set_false_path -from [get_ports scan_mode]

# scan enable
# scan_en changes only while scan_clk is stopped, at least one scan_clk period before the next rising
# edge, as the interface specification's scan protocol states, and the sign-off modes hold it by case
# analysis, 0 in func and 1 in shift. Its paths get two scan_clk periods, so that the 16 ns budget and
# the fanout tree to the falling-edge flops in the west strip need not fit before the falling edge.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]
