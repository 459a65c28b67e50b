source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl

# The functional rounds each left one endpoint of the column pass's ready loop short after rerouting (r33: -0.36,
# -0.68, -0.39 and -0.65 ns at ready_held), because a weak gate there drives a wire that the reroute made long
# (sg13g2_nand3_1 into 0.13 pF over 290 um, 1.46 ns), and the library has no stronger nand3. This last round works
# on the extracted database and only puts in buffers, so the wires of every net that it leaves alone stay. A trial
# that also sized cells rerouted the nets of the 20 cells that it sized, and another gate of the loop came out as
# slow as the one mended (r33).
load_stage eco
set block [ord::get_db_block]
unset_dont_use $::env(REPAIR_SCAN_FLOPS)
set_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_corner_scenes func
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_layer_rc [expr {$::env(RCX_C_SLOW) * $::env(ECO_ESTIMATE_C)}]
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
set_false_path -to [get_ports {lo_valid lo_data[*]}]
set_false_path -from [get_ports lo_ready]

proc read_extraction {stage} {
  foreach corner {slow fast} {
    read_spef -corner func_$corner $::build_dir/${stage}_$corner.spef
  }
}
read_extraction eco
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end

source $flow_dir/eco_record.tcl

# REPAIR
remove_fillers
estimate_parasitics -placement
read_extraction eco
# SLOW DRIVERS
# A gate whose output edge at the slow corner is slower than ECO_FIX_SLEW, on a path with less slack than the round's
# margin, drives its net through a buffer put beside it. Drivers are taken by their own slack rather than from
# the worst paths, since those are all variants of one path and hid the second slow gate of the loop in a trial.
set slow_drivers {}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  set slews [lsearch -all -inline -not -exact [lmap edge {rise fall} {get_property $pin slew_max_$edge}] ""]
  set slew [expr {[llength $slews] > 0 ? [tcl::mathfunc::max {*}$slews] : 0.0}]
  if {$slew > 1e6 || $slew <= $::env(ECO_FIX_SLEW)} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack ne "" && $slack < $::env(ECO_FIX_SETUP_MARGIN)} {
    dict set slow_drivers [get_full_name $pin] [list $slew $slack]
  }
}
set buffered {}
dict for {name figures} $slow_drivers {
  lassign [[find_inst [file dirname $name]] getLocation] x y
  set index [llength $buffered]
  insert_buffer -buffer_cell $::env(ECO_FIX_BUFFER) -net [get_nets -of_objects [get_pins $name]] \
    -buffer_name eco_fix_buffer_$index -net_name eco_fix_net_$index -location [list [microns $x] [microns $y]]
  lappend buffered $name
  puts [format "eco_fix: %s, edge %.2f ns, slack %.3f ns, takes a buffer" $name {*}$figures]
}
puts "eco_fix: [llength $buffered] drivers buffered"
report_worst_slack -max
report_worst_slack -min

# The global router's settings come after the edits, since with them loaded an edit crashed in its callback.
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $flow_dir/eco_commit.tcl
