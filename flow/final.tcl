source [file dirname [info script]]/setup.tcl

load_stage eco_fix
set block [ord::get_db_block]
file mkdir $build_dir/final

# NAMES
# Verilog cannot hold a net and an instance of one name, so such a net is renamed before the views are written.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "final: net [$net getName] renamed [$net getName]_net"
    $net rename "[$net getName]_net"
  }
}

# HAND-OFF VIEWS
write_db $build_dir/final/$::env(DESIGN_TOP).odb
write_def $build_dir/final/$::env(DESIGN_TOP).def
write_verilog -remove_cells $::env(FILL_CELLS) $build_dir/final/$::env(DESIGN_TOP).v
