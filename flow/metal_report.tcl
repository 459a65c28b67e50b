source [file dirname [info script]]/setup.tcl

# Run with METAL_MODE and LIB_CORNER. One mode and one corner a session, so that the group clocks generated at
# the gates take their own latency. Nothing is repaired: a violation stops the stage.
set mode $::env(METAL_MODE)
set corner [string tolower $lib_corner]
load_stage eco
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
read_spef $build_dir/eco_$corner.spef
set_max_fanout $::env(CTS_CLUSTER_SIZE) [current_design]

# FIGURES
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set fanout [sta::max_fanout_violation_count]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

set verdict [expr {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0 && $fanout == 0 ? "pass" : "FAIL"}]
set line [format "%-5s %-8s %-5s setup %7.3f hold %7.3f slew %d capacitance %d fanout %d" $verdict $mode $corner \
  $setup $hold $slew $capacitance $fanout]
puts "metal report: $line"
set file [open $report_dir/metal_report_${mode}_$corner.txt w]
puts $file $line
close $file
if {$verdict ne "pass"} {
  exit 1
}
