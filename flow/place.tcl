source [file dirname [info script]]/setup.tcl

load_stage scan
set block [ord::get_db_block]
read_sdc $::env(SDC)

# PARASITICS AND LAYERS
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# The derate is the sign-off's 5%, whatever the SDC in use says.
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]

# GLOBAL PLACEMENT
tee -variable placement_log [list global_placement -density $::env(PLACE_DENSITY) -routability_driven -timing_driven \
  -pad_left 1 -pad_right 1]

# REPAIR
# The SDC holds EXTEST's select at 0 outside boundary scan, and repair_design leaves a constant net alone, so the
# select is freed here to get buffers for its 48 boundary-scan muxes round the die (6.5 ns slew in r13).
unset_case_analysis [get_pins u_core.u_tap.extest_reg/Q]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_pins u_core.u_tap.extest_reg/Q]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage place
write_def $build_dir/place.def

estimate_parasitics -placement
source $flow_dir/report.tcl
