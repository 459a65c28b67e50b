source [file dirname [info script]]/setup.tcl

load_stage eco_shift
set block [ord::get_db_block]
file mkdir $build_dir/final

# HAND-OFF VIEWS
write_db $build_dir/final/$::env(DESIGN_TOP).odb
write_def $build_dir/final/$::env(DESIGN_TOP).def
write_verilog -remove_cells $::env(FILL_CELLS) $build_dir/final/$::env(DESIGN_TOP).v
