source [file dirname [info script]]/setup.tcl

# Run with LIB_CORNER=fast. Hold in shift and capture at the fast corner, one corner in the session, so that the
# group clocks generated at the gates take their own latency.
load_stage test_clock
set block [ord::get_db_block]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
estimate_parasitics -placement

report_worst_slack -min
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_FAST) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage shift_hold

estimate_parasitics -placement
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
