source [file dirname [info script]]/setup.tcl

# The output link is repaired here with the slow views alone. With both corners in one session the forwarded
# lo_clk mixes their latencies, so the other stages leave these ports out of repair.
load_stage cts
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
estimate_parasitics -placement

set outputs [get_ports {lo_valid lo_data[*]}]
report_checks -from [get_ports lo_ready] -format end
report_checks -to $outputs -path_delay min -format end

# SETUP
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
detailed_placement
estimate_parasitics -placement

# DATA HOLD
# Data leaves its pad a little ahead of lo_clk when the clock pad's rising edge is slower than a data pad's falling
# edge. Each output whose hold slack is under OUTPUT_HOLD_MARGIN gets delay cells ahead of its pad.
set cells 0
foreach port [get_ports {lo_valid lo_data[*]}] {
  set name [get_full_name $port]
  set pad [find_inst u_pad_[string map {[ _ ] {}} $name]]
  set input [get_pins "[$pad getName]/c2p"]
  set box [$pad getBBox]
  for {set count 0} {$count < 4} {incr count} {
    set slack [get_property [lindex [find_timing_paths -to $port -path_delay min] 0] slack]
    if {$slack >= $::env(OUTPUT_HOLD_MARGIN)} {
      break
    }
    insert_buffer -buffer_cell $::env(OUTPUT_HOLD_CELL) -net [get_nets -of_objects $input] -load_pins $input \
      -buffer_name hold_output$cells -location [list [microns [expr {[$box xMin] - [dbu 20]}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr cells
    estimate_parasitics -placement
  }
}
puts "output_link: $cells delay cells ahead of the output pads"
detailed_placement
check_placement -verbose
global_connect

save_stage output_link

estimate_parasitics -placement
report_checks -from [get_ports lo_ready] -format end
report_checks -to $outputs -path_delay min -format end
report_checks -to $outputs -format end
report_worst_slack -max
