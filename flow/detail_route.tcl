source [file dirname [info script]]/setup.tcl

load_stage grt
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $report_dir/route_antennas.txt

save_stage route
