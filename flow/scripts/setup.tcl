# PIGNUT-TDE flow setup

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set macro_view_dir $::env(MACRO_VIEWS)
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set results_dir $::env(RESULTS)
set reports_dir $::env(REPORTS)
file mkdir $reports_dir
set_thread_count $::env(NUM_CORES)

# read one corner
# The flow repairs at ss_100C_1v60, and hold once more at ff_n40C_1v95 when FLOW_CORNER is fast.
# One corner a session, since the SDC scales the SRAMs' typical view by the corner's role, and a
# derate can't differ between corners of one session.
if {[info exists ::env(FLOW_CORNER)]} {
    set flow_corner $::env(FLOW_CORNER)
} else {
    set flow_corner slow
}
set corner_libraries {
    slow    sky130_fd_sc_hd__ss_100C_1v60.lib
    typical sky130_fd_sc_hd__tt_025C_1v80.lib
    fast    sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {$flow_corner eq "all"} {
    # The change on the routed database times all three corners in one session, with the slow
    # corner's SRAM scaling; the change stage makes the SRAMs' early delays the fast corner's.
    define_corners slow typical fast
    foreach {corner library} $corner_libraries {
        read_liberty -corner $corner $cell_liberty_dir/$library
        foreach master $sram_masters {
            read_liberty -corner $corner $macro_view_dir/$master.lib
        }
    }
    set ::SIGNOFF_ROLE slow
} else {
    read_liberty $cell_liberty_dir/[dict get $corner_libraries $flow_corner]
    set ::SIGNOFF_ROLE $flow_corner
}
if {$flow_corner ne "all"} {
    foreach master $sram_masters {
        read_liberty $macro_view_dir/$master.lib
    }
}

# route the clock trees on met3 to met5
# Held to met4 and met5, clock nets did not converge in global routing (run 020). On met3 to met5 the
# router lays them almost only on met3 and met4 (52,193 and 31,901 um against 896 um of met5 in a
# trial on run 021's placement), so clock wires are estimated at the mean of met3's and met4's RC.
# With the met4 and met5 mean used before, the tree stage put clk_core at 3.457 to 3.877 ns and the
# global routes at 3.606 to 4.595 ns; with this estimate, 3.606 to 4.170 ns against 3.647 to 4.169 ns.
proc clock_layers {} {
    set_routing_layers -signal met1-met5 -clock met3-met5
    set_wire_rc -clock -resistance 1.567e-04 -capacitance 1.8155e-04
}

# read a saved stage
proc read_stage {name} {
    global results_dir platform_dir
    read_db $results_dir/$name.odb
    source $platform_dir/setRC.tcl
    clock_layers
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
# Once the trees are built, STA-1062 is expected: clk_cfg's divider is outside the block, so no path
# joins the clk_core and clk_cfg ports, and clk_cfg's tree starts at its own port.
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC_FLOW)
    }
    set expected {0469}
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        lappend expected 1062
    }
    sta::redirect_string_begin
    set failed [catch {read_sdc $::env(PROJECT_DIR)/$sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "constraints failed: $message"
    }
    foreach line [split $log \n] {
        if {[regexp {^\[WARNING STA-(\d+)\]} $line -> code] && $code ni $expected} {
            error "constraints warn: $line"
        }
    }
}
