# PIGNUT-TDE placed DEF for the layout picture

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_3_place
write_def $results_dir/3_3_place.def
