source [file dirname [info script]]/setup.tcl

load_stage grt
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# DETAILED ROUTE
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -drc_report_iter_step 10 -verbose 1

# ANTENNAS
# Detailed routes differ from the global ones, so some nets break the ratio again. Diodes go in where the fill
# cells are taken out, and the router runs again on the changed nets.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if {[check_antennas -report_file $report_dir/route_antennas_$round.txt] == 0} {
    break
  }
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 20
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  detailed_route -output_drc $report_dir/route_drc_$round.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $report_dir/route_antennas.txt

save_stage route
