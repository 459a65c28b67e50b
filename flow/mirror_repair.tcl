source [file dirname [info script]]/setup.tcl
source $flow_dir/corners.tcl

# Repair after the mirror edit, timed on the edit's own extraction at sign-off's RC. Only the cells that the
# edit added and the nets that they drive or load may change, so every other cell and net is marked dont_touch.
load_stage mirror_edit
set block [ord::get_db_block]
set_mode func
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_corner_scenes func
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_layer_rc [expr {$::env(RCX_C_SLOW) * $::env(ECO_ESTIMATE_C)}]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
# The output link was repaired with one corner loaded (flow/output_link.tcl).
set_false_path -to [get_ports {lo_valid lo_data[*]}]
set_false_path -from [get_ports lo_ready]

# CELLS OF THE EDIT
set added {}
set file [open $report_dir/mirror_edits.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^added (\S+) } $line -> name]} {
    lappend added [string map {\\ {}} $name]
  }
}
close $file
set added_cells [get_cells $added]

# EXTRACTION
foreach corner {slow fast} {
  read_spef -corner func_$corner $build_dir/mirror_edit_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through $added_cells -group_path_count 5 -format end
report_checks -path_delay min -through $added_cells -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators > $report_dir/mirror_edit_electrical.txt

source $flow_dir/eco_record.tcl
set location_before [dict create]
foreach inst [$block getInsts] {
  dict set location_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set record [open $report_dir/mirror_repair.txt w]
puts $record "# Repair of the mirror ECO, written by flow/mirror_repair.tcl."

# REPAIR
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner func_$corner $build_dir/mirror_edit_$corner.spef
}
# The nets that the new cells drive, and the nets that they load, which may now exceed the fanout limit.
set free_nets [get_nets -of_objects [get_pins -of_objects $added_cells]]
set_dont_touch [get_cells * -filter "is_hierarchical == false"]
unset_dont_touch $added_cells
set_dont_touch [get_nets *]
unset_dont_touch $free_nets
puts "mirror repair: [llength $added] cells and [llength $free_nets] nets free"
# As in A's ECO, test_mode and test_se are freed, so that the scan enable trees that the new flops load are repaired
# too (r22 left fanout17814/X at 11 loads in shift).
set test_ports [get_ports {test_mode test_se}]
unset_case_analysis $test_ports
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_worst_slack -max
report_worst_slack -min
unset_dont_touch [get_cells * -filter "is_hierarchical == false"]
unset_dont_touch [get_nets *]

source $flow_dir/mirror_commit.tcl
close $record
save_stage eco
