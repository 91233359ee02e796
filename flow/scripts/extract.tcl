# PIGNUT-TDE parasitics of the routed database

source [file join [file dirname [info script]] setup.tcl]
read_stage $::env(ECO_FROM)

# extract the routed wires at one corner
# This session writes only the parasitics: extraction changes the router's patches, so the change
# stage reads the routed database afresh and these parasitics with it. RC_CORNER names the flow
# corner: the slow corner takes the kit's maximum RC rules, the typical one the nominal and the fast
# one the minimum, which are the rules that sign-off extracts each corner with. The platform's own
# rules are nominal only, and with them the change stage read +0.08 ns where sign-off read -0.40 ns
# (runs 009, 011).
set rc_corner $::env(RC_CORNER)
set rc_rules [dict create slow max typical nom fast min]
if {![dict exists $rc_rules $rc_corner]} {
    error "RC_CORNER must be slow, typical or fast, not '$rc_corner'"
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_rules $rc_corner].calibre
if {![file readable $rules]} {
    error "no extraction rules at $rules"
}

# resistance of each cut, in ohms
# The technology LEF gives the cut layers no resistance, so without these the extracted vias are
# ideal. The figures are the kit's contact and via resistances, as sign-off's extraction sets them.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set spef $results_dir/$::env(ECO_FROM).$rc_corner.spef
write_spef $spef
puts "wrote $spef"
