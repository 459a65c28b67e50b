source [file dirname [info script]]/setup.tcl

# Run once a corner (LIB_CORNER slow or fast), so that each timing view holds its own corner's delays.
read_db $build_dir/final/$::env(DESIGN_TOP).odb
set corner [string tolower $lib_corner]
set views $build_dir/views
file mkdir $views
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/$::env(DESIGN_TOP)_$corner.spef

# TIMING VIEW
write_timing_model $views/$::env(DESIGN_TOP)_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef $views/$::env(DESIGN_TOP).lef
  foreach sdc [glob constraints/*.sdc] {
    file copy -force $sdc $views
  }
}
