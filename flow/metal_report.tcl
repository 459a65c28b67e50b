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

# FIGURES
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Slew and capacitance are counted from the violators' report (the violation counters of this OpenROAD stop with a
# segmentation fault here), less the output pads' pad pins, whose board loads lie above their Liberty limits and
# which the sign-off configuration lists under timing.macro_pin.
set violators $report_dir/metal_violators_${mode}_$corner.txt
foreach {kind option} {slew -max_slew capacitance -max_capacitance} {
  report_check_types $option -violators > $violators
  set file [open $violators]
  set $kind 0
  foreach line [split [read $file] "\n"] {
    if {[string match *VIOLATED* $line] && ![string match {u_pad_*/pad} [lindex $line 0]]} {
      incr $kind
    }
  }
  close $file
}

# Fanout is counted as sign-off counts it, without antenna diodes.
set fanout 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} {
      incr loads
    }
  }
  if {$loads > $::env(CTS_CLUSTER_SIZE)} {
    puts "metal report: [$net getName] has $loads loads"
    incr fanout
  }
}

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
