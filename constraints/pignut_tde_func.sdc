# PIGNUT-TDE functional mode

set core_period 12.121
set cfg_period  [expr {2 * $core_period}]
set adc_period  16.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.364 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_cfg
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.728 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# clk_core and clk_cfg phase window
# The clock unit's divider puts the clk_cfg pin edge between 0.2 ns before and 0.8 ns after the clk_core
# pin edge. The window is added to the uncertainty of the paths between the two clocks, so that each
# closes at both ends of it. A source latency would also widen clk_cfg's own paths, and signoff refuses
# one on a generated clock.
set_clock_uncertainty -setup [expr {0.728 + 0.2}] -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold [expr {0.05 + 0.8}] -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup [expr {0.364 + 0.8}] -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold [expr {0.05 + 0.2}] -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# clk_adc
create_clock -name clk_adc -period $adc_period [get_ports clk_adc]
set_clock_uncertainty -setup 0.48 [get_clocks clk_adc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_adc]

# propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# select the functional clocks
# Scan mode and scan enable are held low in functional operation.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is low in functional operation, so the gates and flops take their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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
# The SRAM macros have a typical view only. Their delays and timing checks are scaled by the standard
# cells' corner ratios from the kit's Liberty against tt_025C_1v80, averaged over 17 common cells:
# delays over the central slew and load points (79 arcs), checks over the setup tables of dfxtp_1 and dfrtp_1.
# ss_100C_1v60 gives 2.13 on delays and 2.97 on checks, ff_n40C_1v95 gives 0.66 and 0.82.
# A ratio only ever widens the window, on the late side at the slow corner and on the early side at the
# fast one, with 10% on top. Hold checks keep the view's own value, and the SRAM clock pins below take
# out its credit.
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
# The view's hold time is -0.056 ns on every input pin. The macro's internal clock path slows at ss and
# speeds up at ff like any cell's, so that negative time is no margin there. At ss and ff the hold
# uncertainty at the SRAM clock pins is raised by the derated hold time, 0.056 ns, which holds every
# SRAM input pin to zero plus the 50 ps uncertainty. Only tt, where the view was characterized, keeps
# the -0.056 ns.
# A pin's uncertainty replaces its clock's, so the pins get a setup uncertainty too. Sign-off holds a
# pin's value to the limit of every clock in the mode, so they take clk_cfg's 0.728 ns, the largest,
# although only clk_core reaches them, which has 0.364 ns.
set sram_hold_time -0.056
set sram_hold_credit [expr {$corner_role eq "typical" ? 0.0 : -$sram_hold_time * $sram_hold_derate}]
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "is_clock == 1"]
set_clock_uncertainty -setup 0.728 $sram_clock_pins
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_credit}] $sram_clock_pins

# port budgets
source /opt/signoff/sdc.tcl

# sample port
# The ADC forwards clk_adc with the data, so the window counts from the clk_adc pin edge.
set adc_inputs [get_ports {adc_data[*] adc_window}]
set_input_delay -clock clk_adc -max 7.2 $adc_inputs
set_input_delay -clock clk_adc -min 1.0 $adc_inputs

# framer port
set framer_clock [at_mean_arrival clk_core]
set framer_inputs [get_ports {desc_valid desc_window_start[*] desc_code[*] desc_burst_id[*] res_ready}]
set framer_outputs [get_ports {desc_ready res_valid res_data[*]}]
set_input_delay {*}$framer_clock -max 7.9 $framer_inputs
set_input_delay {*}$framer_clock -min 0.3 $framer_inputs
set_output_delay {*}$framer_clock -max 7.9 $framer_outputs
set_output_delay {*}$framer_clock -min 0.0 $framer_outputs

# register port
set axi_clock [at_mean_arrival clk_cfg]
set axi_budget [expr {0.40 * $cfg_period}]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi_clock -max $axi_budget $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max $axi_budget $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# scan ports
# In functional operation scan_en is 0, so scan_in reaches only SCD pins that no scan flop selects,
# and scan_out carries chain ends that nothing outside reads. Each gets a delay at clk_core so that
# none is left without one, and no functional clock times a path from or to them.
# The flow SDC times these ports against scan_clk instead and sets scan_ports_timed_by_scan_clk.
if {![info exists ::scan_ports_timed_by_scan_clk]} {
    set scan_inputs [get_ports {scan_in[*]}]
    set scan_outputs [get_ports {scan_out[*]}]
    set_input_delay -clock clk_core 0.0 $scan_inputs
    set_output_delay -clock clk_core 0.0 $scan_outputs
    # scan_in feeds only unselected SCD pins while scan_en is 0. Its paths are bounded by one clk_core
    # period, as a crossing, since the chains start in clk_adc.
    set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
    # scan_in changes only with the functional clocks stopped, so it has no hold check against them.
    set_false_path -hold -from $scan_inputs
    # scan_out carries only shift data, which nothing reads in functional operation.
    set_false_path -from [get_clocks {clk_core clk_cfg clk_adc}] -to $scan_outputs
}

# shift data on the functional clocks
# In functional operation scan_en is 0, which this mode holds by case analysis, so no functional
# clock's data passes a scan flop's SCD pin. Where a chain changes clock domain, a lockup latch hands
# the shift data to the next domain; between two functional clocks that hand-over is kept only to a
# bound of one clk_core period, as the other crossings are. scan_clk times every shift path in the
# shift mode, hold included. The flow reads this file before the chains are stitched too, when there
# is no lockup latch.
# The latches start these paths, so the exceptions name the latches.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups] > 0} {
    set_max_delay $core_period -ignore_clock_latency -from $lockups
    # The hand-over carries no functional data, so it has no hold check between functional clocks.
    set_false_path -hold -from $lockups
}

# resets
# The three resets are asynchronous inputs that enter through synchronizers in each domain. Each is given
# an arrival at its own clock so that its paths are timed, bounded by one clk_core period, and not checked for hold.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock clk_cfg 0.0 [get_ports rst_cfg_n]
set_input_delay -clock clk_adc 0.0 [get_ports rst_adc_n]
set resets [get_ports {rst_core_n rst_cfg_n rst_adc_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
# Reset inputs are asynchronous to every clock, so they have no hold requirement.
set_false_path -hold -from $resets

# sample FIFO crossings
# The Gray write pointer crosses into clk_core through the first stage of each sync_cell. Its bits may
# skew by less than one clk_core period, so that the synchronized pointer moves by one step at most.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_adc] -to [get_pins {u_fifo/*u_write_pointer_sync/stage1*/D}]
# A metastable first stage resolves in the synchronizer, so the Gray write pointer has no hold check.
set_false_path -hold -from [get_clocks clk_adc] -to [get_pins {u_fifo/*u_write_pointer_sync/stage1*/D}]
# The Gray read pointer crosses into clk_adc the same way, bounded by the shorter clock period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_fifo/*u_read_pointer_sync/stage1*/D}]
# A metastable first stage resolves in the synchronizer, so the Gray read pointer has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_fifo/*u_read_pointer_sync/stage1*/D}]
# The FIFO word array is written on clk_adc and read on clk_core only after the synchronized write pointer
# shows the word, at least two clk_core cycles later. One clk_core period bounds the word path.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_fifo/storage*}] -to [get_clocks clk_core]
# A FIFO word is stable from before its pointer is synchronized until it is popped, so it has no hold check.
set_false_path -hold -from [get_cells {u_fifo/storage*}] -to [get_clocks clk_core]

# coarse count crossing
# The coarse count is held from the first window sample until the FIFO delivers that sample, so clk_core
# reads it under the same synchronized pointer as the FIFO words. One clk_core period bounds it.
set_max_delay $core_period -ignore_clock_latency -from [get_cells {u_capture/coarse_count*}] -to [get_clocks clk_core]
# The coarse count is stable while clk_core reads it, so it has no hold check.
set_false_path -hold -from [get_cells {u_capture/coarse_count*}] -to [get_clocks clk_core]
