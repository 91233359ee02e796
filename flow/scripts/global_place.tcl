# PIGNUT-TDE global placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_3_pdn
read_constraints

# give every constant pin its own tie cell
# Synthesis leaves one tie cell for each module, whose net then spans a macro's edges, and repair
# buffers such a net with cells that have no row to go to.
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# keep tie cells apart
# A conb_1 that abuts some cells breaks the npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# place the cells
# A density of 0.6 keeps logic beside the macros that it talks to rather than spread over the die.
global_placement -density 0.6 -timing_driven

# move the clk_adc domain into the west strip
# The placer pulls the capture's timebase and coarse count toward the ring controller, which reads the
# coarse count across the FIFO crossing, and left 458 of the capture's 631 cells and the release
# synchronizers up to 2.3 mm east of the strip (run 021), so that clk_adc's tree spanned the die. Those
# paths are bounded by the crossing's 12.121 ns, so the capture and the clk_adc release synchronizers go
# to the strip, keeping their order east to west and their height, and the legalizer spreads them.
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set strip_x0 [expr {[$core_box xMin] + 2000}]
set strip_x1 [expr {[[[$block findInst u_ring/u_slot0/u_macro] getBBox] xMin] - 40000 - 8000}]
set adc_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_capture/* $name] || [string match {u_clocks/adc_*release_stage*} $name]} {
        lappend adc_cells $inst
    }
}
if {[llength $adc_cells] < 600} {
    error "found only [llength $adc_cells] clk_adc domain cells to place in the west strip"
}
set east_most 0
foreach inst $adc_cells {
    set east_most [expr {max($east_most, [lindex [$inst getLocation] 0])}]
}
set scale [expr {min(1.0, double($strip_x1 - $strip_x0) / ($east_most - $strip_x0))}]
set moved 0
foreach inst $adc_cells {
    lassign [$inst getLocation] x y
    if {$x <= $strip_x1} {
        continue
    }
    $inst setLocation [expr {$strip_x0 + round(($x - $strip_x0) * $scale)}] $y
    incr moved
}
puts "clk_adc domain cells moved into the west strip: $moved of [llength $adc_cells]"

# move clk_cfg's reset synchronizer to its domain
# It sat beside the rst_cfg_n pin on the south edge, 900 um from the nearest clk_cfg register, and the
# tree stage then gives it a far leaf. The port net is an asynchronous reset, so its length costs nothing.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
    if {[string match u_regs/* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
}
if {$count == 0} {
    error "found no register of the AXI register block"
}
set synchronizer 0
foreach inst [$block getInsts] {
    if {[string match u_clocks/u_cfg_reset_sync/* [$inst getName]]} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr synchronizer
    }
}
puts "clk_cfg reset synchronizer cells moved to the centroid of $count clk_cfg registers: $synchronizer"

write_stage 3_1_global_place
