# PIGNUT-TDE placement timing repair

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_2_detail_place
read_constraints
estimate_parasitics -placement

# leave the tie nets alone
# A constant net needs no buffers, and those on a net to a macro's far edge would land over the macro.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# repair slew, capacitance and fanout
repair_design

# repair setup at the slow corner
# Hold waits for the clock tree.
repair_timing -setup -repair_tns 100

# legalize the repairs
# Repair buffers long wires along their route, and a route to a pin on a macro's far edge crosses the
# macro, where no row is. Such a buffer may move up to 600 um, the height of a macro and its halo.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement {600 600}

# repair what legalization moved
# Moved cells lengthen some wires, such as those from the SRAM outputs to their capture flops across
# the halo, past a slew or capacitance limit.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {600 600}
check_placement -verbose

write_stage 3_3_place
