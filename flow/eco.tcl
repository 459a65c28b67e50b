source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl

# A round reads ECO_SOURCE and its extraction and writes ECO_TARGET.
set source_stage $::env(ECO_SOURCE)
load_stage $source_stage
set block [ord::get_db_block]
unset_dont_use $::env(REPAIR_SCAN_FLOPS)
set_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_corner_scenes func
set_propagated_clock [all_clocks]

# The nets that repair changes are timed on global-route estimates until they are routed again. Against the
# extraction of r17, those estimates gave 0.74 of the capacitance of nets between 150 and 300 fF and 0.63 above,
# so in this stage the layers' capacitance is raised by ECO_ESTIMATE_C and their resistance by the slow corner's
# scale.
rename set_layer_rc platform_set_layer_rc
proc set_layer_rc {args} {
  if {[lsearch -exact $args -layer] >= 0} {
    foreach {option scale} [list -resistance $::env(ECO_RC_SLOW) -capacitance $::env(ECO_ESTIMATE_C)] {
      set index [lsearch -exact $args $option]
      if {$index >= 0} {
        lset args [expr {$index + 1}] [expr {[lindex $args [expr {$index + 1}]] * $scale}]
      }
    }
  }
  platform_set_layer_rc {*}$args
}
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc ""
rename platform_set_layer_rc set_layer_rc
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]

# The output link was repaired with one corner loaded (flow/output_link.tcl).
set_false_path -to [get_ports {lo_valid lo_data[*]}]
set_false_path -from [get_ports lo_ready]

# EXTRACTION
# Repair sees the routed nets as flow/extract.tcl extracted them for each corner, not as the global routes
# estimated them.
proc read_extraction {stage} {
  foreach corner {slow fast} {
    read_spef -corner func_$corner $::build_dir/${stage}_$corner.spef
  }
}
read_extraction $source_stage
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators > $report_dir/${source_stage}_electrical.txt

# Every instance and net is recorded before the repair, so that only the cells that it adds or sizes can move
# and only the nets whose pins change lose their wires.
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  return [lsort $pins]
}
set master_before [dict create]
foreach inst [$block getInsts] {
  dict set master_before [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
# Repair reads the extracted parasitics for the nets that it leaves alone, and the global routes' estimate for the
# nets that it changes. Those routes are made again here, since the stored guides cannot give estimates.
remove_fillers
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
read_extraction $source_stage
report_worst_slack -max
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# PLACEMENT OF THE CHANGES
set changed 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_before $name] && [dict get $master_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: $changed instances added or sized"

# REROUTE
# A net loses its wires when its pins changed, or when a cell on it was added, sized or moved by legalisation.
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $master_before $name] || [dict get $master_before $name] ne [[$inst getMaster] getName]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach term [$net getITerms] {
      if {[dict exists $moved [[$term getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: wires of $rerouted nets removed for rerouting"
global_route -end_incremental -congestion_report_file $report_dir/congestion_$::env(ECO_TARGET).rpt

detailed_route -output_drc $report_dir/$::env(ECO_TARGET)_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ANTENNAS AND FILL
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if {[check_antennas -report_file $report_dir/$::env(ECO_TARGET)_antennas_$round.txt] == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 20
  check_placement -verbose
  detailed_route -output_drc $report_dir/$::env(ECO_TARGET)_drc_$round.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $report_dir/$::env(ECO_TARGET)_antennas.txt
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_stage $::env(ECO_TARGET)
