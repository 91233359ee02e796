# PIGNUT-TDE final database

source [file join [file dirname [info script]] setup.tcl]
read_stage 5_6_falling

# fill the rows
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# write the hand-off database
# The database, DEF and netlist are written before any parasitics are extracted, since extraction
# drops the router's patches.
write_db $results_dir/6_final.odb
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_pg.v
puts "wrote $results_dir/6_final.odb"
