# PIGNUT-TDE floorplan

source [file join [file dirname [info script]] setup.tcl]

# read the netlist
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
    read_lef $macro_view_dir/$master.lef
}
read_verilog $results_dir/1_2_yosys.v
link_design pignut_tde
source $platform_dir/setRC.tcl
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# size the core
# Utilization counts the synthesized cells and the macros, before taps and scan flops, as the
# specification takes it. The planned core is 1.5 times as wide as it is high.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization 0.45
set core_width [expr {sqrt(1.5 * ($cell_area + $macro_area) / $utilization)}]
set core_height [expr {$core_width / 1.5}]

# align the outline
# The global router's cells are 6.9 um square from the die origin, and SRAM edges that sit 0.8 to 1.6 um
# above a cell boundary route well. The core's edges fall on the 2.72 um row grid, so its south edge is
# the first row boundary past 10 um that puts the flush 2 kbyte macros' top edges in that band. The row
# count is the one nearest the planned height, so that the core keeps the specification's 1.5:1, and the
# width then restores 45%. The north row's top edges sit on the highest band under the north edge, at
# most one routing cell below it. Macros off the core edges sit 0.8 um above a cell boundary. The west
# edge is on the site grid.
set gcell 6.9
set edge_offset 0.8
set edge_band 1.6
set row_height 2.72
set site_width 0.46
set ring_master [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set table_master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set ring_width [expr {double([$ring_master getWidth]) / $dbu}]
set ring_height [expr {double([$ring_master getHeight]) / $dbu}]
set table_width [expr {double([$table_master getWidth]) / $dbu}]
set table_height [expr {double([$table_master getHeight]) / $dbu}]

proc on_rule {y} {
    global gcell edge_offset
    return [expr {ceil(($y - $edge_offset) / $gcell - 1e-6) * $gcell + $edge_offset}]
}

# the highest top edge at or below y that lies in the middle of the router's band
proc under_rule {y} {
    global gcell edge_offset edge_band
    set middle [expr {($edge_offset + $edge_band) / 2}]
    return [expr {floor(($y - $middle) / $gcell + 1e-6) * $gcell + $middle}]
}

proc in_band {y} {
    global gcell edge_offset edge_band
    set offset [expr {fmod($y + 1e-6, $gcell)}]
    return [expr {$offset >= $edge_offset && $offset <= $edge_band}]
}

set core_rows [expr {int(ceil(10.0 / $row_height))}]
while {![in_band [expr {$core_rows * $row_height + $ring_height}]]} {
    incr core_rows
}
set core_y0 [expr {$core_rows * $row_height}]
set rows [expr {int(round($core_height / $row_height))}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set core_width [expr {($cell_area + $macro_area) / $utilization / ($core_y1 - $core_y0)}]
set core_x0 [expr {22 * $site_width}]
set core_x1 [expr {$core_x0 + round($core_width / $site_width) * $site_width}]
set die_x1 [expr {$core_x1 + 22 * $site_width}]
set die_y1 [expr {$core_y1 + 4 * $row_height}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl
clock_layers
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um" $core_width $core_height $core_x0 $core_y0 $die_x1 $die_y1]
puts [format "floorplan utilization %.2f%% (cells %.0f um2, macros %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}] $cell_area $macro_area]

# place the SRAMs
# The plan places them in a core of 2,940 x 1,960 um. The first column scales with the core width,
# columns keep 60 um gaps, the twiddle pair is centered, the south row is flush with the south core edge
# and the north row lies within one routing cell of the north edge. Each top edge sits on the router's
# rule; the bin store rises a few um off the south edge for that, and the halos keep cells out of the
# strips beside the core edges.
proc place_sram {name x y orientation} {
    global block dbu
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no SRAM instance $name"
    }
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "placed %-26s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" $name $orientation \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set macro_gap 60.0
set column_pitch [expr {$ring_width + $macro_gap}]
set column0 [expr {$core_x0 + round(180.0 * $core_width / 2940.0 / $site_width) * $site_width}]
set column1 [expr {$column0 + $column_pitch}]
set column2 [expr {$column1 + $column_pitch}]
set south_row $core_y0
set north_row [expr {[under_rule $core_y1] - $ring_height}]
set bin_store_row [expr {[on_rule [expr {$core_y0 + $table_height}]] - $table_height}]
# The twiddle macros stand a channel apart, not a gap, since the transform reads both ports of both
# and its logic lies above and below the pair. About 300 nets join the two sides (run 021's placement),
# and half of met2's and met4's vertical tracks carry 1.63 nets an um, so the channel is 200 um wide,
# 120 um of rows between the halos for the transform's clock gate and the logic that joins its halves.
set twiddle_gap 200.0
set twiddle_x0 [expr {$core_x0 + round(($core_width - 2 * $ring_width - $twiddle_gap) / 2 / $site_width) * $site_width}]
set twiddle_x1 [expr {$twiddle_x0 + $ring_width + $twiddle_gap}]
set twiddle_row [expr {[on_rule [expr {$core_y0 + ($core_height + $ring_height) / 2 - $gcell / 2}]] - $ring_height}]

place_sram u_ring/u_slot0/u_macro        $column0    $south_row                          MX
place_sram u_ring/u_slot1/u_macro        $column1    $south_row                          MX
place_sram u_fit/u_bin_store/u_macro     $column2    $bin_store_row                      MX
place_sram u_ring/u_slot2/u_macro        $column0    $north_row                          R0
place_sram u_ring/u_slot3/u_macro        $column1    $north_row                          R0
place_sram u_seq/u_code_table/u_macro    $column2    [expr {[under_rule $core_y1] - $table_height}]   R0
place_sram u_dft/u_twiddle0/u_macro      $twiddle_x0 $twiddle_row                        R0
place_sram u_dft/u_twiddle1/u_macro      $twiddle_x1 $twiddle_row                        R0

# block the halos
# Each macro keeps a 40 um halo free of cells. The rows there are cut with the taps below, and a
# placement blockage over each halo keeps the global placer out of it too.
set halo 40.0
set core_box [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core_box xMin])}] [expr {max([$box yMin] - $margin, [$core_box yMin])}] \
        [expr {min([$box xMax] + $margin, [$core_box xMax])}] [expr {min([$box yMax] + $margin, [$core_box yMax])}]
}

# place the pins by interface
# The sample port faces west, the framer port east, and the registers north over the east region. The
# clocks, resets and scan pins enter on the south edge, where the macro rows leave the west strip and
# the east region free. The sample pins take the south end of the west edge, so that their falling-edge
# capture registers, which head the scan chains, lie beside scan_in, clk_adc and its reset below the
# west strip. With the sample pins at the middle of that edge, the scan_in paths missed by 0.48 ns
# at ss before the heads' clock branch was delayed (run 020). clk_core and clk_cfg sit at the
# west end of the east region, past the bin store's halo, the point of that edge nearest their sinks,
# with scan_clk, the other resets, the scan controls and scan_out east of them, beside the register
# block whose clk_cfg flops end the chains.
set west_strip_end [expr {$column0 - $halo}]
set east_region [expr {$column2 + $table_width}]
set_io_pin_constraint -region [format "left:%.2f-%.2f" $core_y0 [expr {$core_y0 + 120}]] \
    -pin_names [get_ports {adc_data[*] adc_window}]
set_io_pin_constraint -region right:* \
    -pin_names [get_ports {desc_valid desc_ready desc_window_start[*] desc_code[*] desc_burst_id[*] res_valid res_ready res_data[*]}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $east_region $core_x1] -pin_names [get_ports {s_axi_* irq}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $core_x0 $west_strip_end] \
    -pin_names [get_ports {clk_adc rst_adc_n scan_in[*]}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$east_region + $halo}] [expr {$east_region + $halo + 40}]] \
    -pin_names [get_ports {clk_core clk_cfg}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$east_region + $halo + 40}] $core_x1] \
    -pin_names [get_ports {scan_clk rst_core_n rst_cfg_n scan_mode scan_en scan_out[*]}]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 2

# cut rows under the halos and add taps
# Rows stop 40 um short of every macro, which is its halo, so no cell sits in the gaps between SRAMs.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $halo -halo_width_y $halo

write_stage 2_1_floorplan
