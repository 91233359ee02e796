# PIGNUT-TDE scan flop replacement

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_1_floorplan

# replace the flops
# Every flop takes its scan twin now, so that placement and repair see the scan cells. The chains are
# stitched after global placement, and the scan inputs and enables stay unconnected until then.
scan_replace

# count the scan flops
set scan_flops 0
set plain_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s(e)?df} $master]} {
        incr scan_flops
    } elseif {[regexp {__(e)?df} $master]} {
        incr plain_flops
    }
}
puts "scan flops $scan_flops, plain flops $plain_flops"
if {$plain_flops > 0} {
    error "$plain_flops flops have no scan twin"
}

write_stage 2_2_scan
