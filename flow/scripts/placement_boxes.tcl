# PIGNUT-TDE placement boxes for the layout picture

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_3_place

# list each instance by unit, and the outline and pins
# Each line holds a kind (die, core, macro, pin, tap or the unit instance's name) and a box in um.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes [open $reports_dir/3_place_boxes.txt w]
proc box_line {kind box} {
    global dbu
    return [format "%s %.2f %.2f %.2f %.2f" $kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts $boxes [box_line die [$block getDieArea]]
puts $boxes [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set kind tap
    } elseif {![regexp {^(u_[a-z]+)/} [$inst getName] -> kind]} {
        set kind top
    }
    puts $boxes [box_line $kind [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        puts $boxes [box_line pin [$bpin getBBox]]
    }
}
close $boxes
puts "wrote $reports_dir/3_place_boxes.txt"
