source [file dirname [info script]]/setup.tcl

# One repair round on the routed database, with extracted parasitics. ECO_MODE func repairs the functional
# constraints at both corners, ECO_MODE shift repairs hold in shift and capture at the corner that LIB_CORNER names,
# one corner in the session because the group clocks are generated at the gates.
set mode $::env(ECO_MODE)
if {$mode eq "func"} {
  source $flow_dir/corners.tcl
}
load_stage $::env(ECO_FROM)
set block [ord::get_db_block]
set ::clock_tree_built 1
if {$mode eq "func"} {
  set_mode func
  read_sdc $::env(SDC)
  define_corner_scenes func
  # The output link is judged one corner at a time (flow/output_link.tcl).
  set_false_path -to [get_ports {lo_valid lo_data[*]}]
  set_false_path -from [get_ports lo_ready]
} else {
  read_sdc $::env(SHIFT_SDC)
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

# Every net's pins and their places, so that the nets that repair touches can be routed again.
proc net_shapes {} {
  set shapes [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      lappend pins "[$inst getName]/[[$term getMTerm] getName]/[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# REPAIR
remove_fillers
set before [net_shapes]
global_route -start_incremental
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
set changed 0
dict for {name pins} [net_shapes] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental

# ROUTE
# Without a changed net the database is saved as it was, apart from the fill cells taken out above.
if {$changed > 0} {
  detailed_route -output_drc $report_dir/eco_${mode}_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
  for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
    if {[check_antennas -report_file $report_dir/eco_${mode}_antennas_$round.txt] == 0} {
      break
    }
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 20
    detailed_route -output_drc $report_dir/eco_${mode}_drc_$round.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
      -verbose 1
  }
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_stage eco_$mode

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
