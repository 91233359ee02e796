# PIGNUT-TDE power grid

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_2_scan

# connect the supplies
# The SRAMs' supply pins are vccd1 and vssd1.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the cell grid
# Rails on met1, vertical straps on met4 and horizontal straps on met5, which the chip grid joins at their ends.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# join the SRAMs
# Each SRAM brings its supply up on met4 at its east and west edges, and the met5 straps cross it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# list the feed points
# The chip grid feeds the block at both ends of every met5 strap. These points are the sign-off's power sources.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sources [open $reports_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
    set points {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$wire xMin] / double($dbu) + 1.0}] $y]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$wire xMax] / double($dbu) - 1.0}] $y]
        }
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
    puts "$net_name: [llength $points] feed points"
}
close $sources

write_stage 2_3_pdn
