# PIGNUT-TDE constraint, macro and supply check

# usage: openroad -exit scripts/check_design.tcl, with DESIGN_ODB (the database) and SDC (constraints)
# With ONE_MODE set, the SDC is one mode's, and endpoints that only the other mode times are listed, not failed;
# the flow's own SDC holds both modes and must leave no endpoint unconstrained.
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_liberty_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# read the design
read_liberty $cell_liberty_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(MACRO_VIEWS)/*.lib] {
    read_liberty $lib
}
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "checking $::env(DESIGN_ODB) with $::env(SDC)"

# read the constraints
# A warning, such as a name that matches nothing, fails the check. OpenSTA only warns of derates above 2 (STA-0469).
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set log [sta::redirect_string_end]
if {$failed} {
    fail "constraints: $message"
}
foreach line [split $log \n] {
    if {[regexp {^\[WARNING STA-(\d+)\]} $line -> code] && $code ne "0469"} {
        fail "constraints: $line"
    }
}

# find unconstrained endpoints
# Scan inputs and enables that nothing drives yet are left out only when SCAN_UNSTITCHED is set, for a
# database from before the chains are stitched after global placement.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -loops -generated_clocks -verbose
set log [sta::redirect_string_end]
set unstitched 0
set findings {}
foreach line [split $log \n] {
    if {[regexp {^\s+(\S+)/(SCD|SCE)$} $line -> instance pin]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $instance]]
        if {[info exists ::env(SCAN_UNSTITCHED)] && $inst ne "NULL" && [[$inst findITerm $pin] getNet] eq "NULL"} {
            incr unstitched
            continue
        }
    }
    if {[regexp {^\s+\S} $line]} {
        lappend findings [string trim $line]
    } elseif {[string trim $line] ne ""} {
        puts $line
    }
}
if {[llength $findings] && [info exists ::env(ONE_MODE)]} {
    puts "check_setup: [llength $findings] endpoints are unconstrained in this mode alone, such as [lindex $findings 0]"
} elseif {[llength $findings]} {
    puts [join [lrange $findings 0 19] \n]
    fail "check_setup reports [llength $findings] unconstrained endpoints, loops or generated clocks"
} else {
    puts "check_setup: clean, with $unstitched unstitched scan pins left out"
}

# check the macros
# Each lies inside the core, on the manufacturing grid, and overlaps no other. Each keeps the rows'
# direction, in an orientation that its LEF's symmetry allows, because its pins and grid connections
# assume unturned rows.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set master [$inst getMaster]
    set allowed {R0}
    if {[$master getSymmetryX]} {
        lappend allowed MX
    }
    if {[$master getSymmetryY]} {
        lappend allowed MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
        lappend allowed R180
    }
    if {[$inst getOrient] ni $allowed} {
        fail "macro $name has orientation [$inst getOrient], not one of $allowed"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
puts "macros checked: [llength $macros]"

# check the supplies
# Every supply pin of every instance is on a net, and each supply net joins every strap, tap and macro.
# Cells reach the rails by abutment once they are legalized, which the placement check holds.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {[incr loose] <= 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
if {$loose > 5} {
    fail "[expr {$loose - 5}] more supply pins are unconnected"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        fail "power grid $net_name: $message"
    } else {
        puts "power grid $net_name: connected"
    }
}

if {[llength $failures]} {
    puts "check_design: [llength $failures] failures"
    exit 1
}
puts "check_design: passed"
