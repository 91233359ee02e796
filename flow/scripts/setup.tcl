# PIGNUT-TDE flow setup

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_view_dir $::env(MACRO_VIEWS)
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set results_dir $::env(RESULTS)
set reports_dir $::env(REPORTS)
file mkdir $reports_dir
set_thread_count $::env(NUM_CORES)

# read the slow corner
# The flow repairs at ss_100C_1v60. The SRAMs have a typical view only, which the SDC scales to the corner.
read_liberty $cell_liberty_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master $sram_masters {
    read_liberty $macro_view_dir/$master.lib
}

# read a saved stage
proc read_stage {name} {
    global results_dir platform_dir
    read_db $results_dir/$name.odb
    source $platform_dir/setRC.tcl
    set_routing_layers -signal met1-met5 -clock met3-met5
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]
    puts "read $results_dir/$name.odb"
}

# write this stage
# Cells that a stage adds, such as buffers and tie cells, join the supplies first.
proc write_stage {name} {
    global results_dir
    global_connect
    write_db $results_dir/$name.odb
    puts "wrote $results_dir/$name.odb"
}

# read the constraints
# Missing objects and other constraint warnings stop the flow, so that no exception silently matches nothing.
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC_FLOW)
    }
    sta::redirect_string_begin
    set failed [catch {read_sdc $::env(PROJECT_DIR)/$sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "constraints failed: $message"
    }
    foreach line [split $log \n] {
        if {[regexp {^\[WARNING STA-(\d+)\]} $line -> code] && $code ne "0469"} {
            error "constraints warn: $line"
        }
    }
}
