# TIMING
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/place_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.txt

proc name_of {object} {
  if {$object eq "" || $object eq "NULL"} {
    return none
  }
  return [get_property $object full_name]
}

# PATH CLASSES
# A path belongs to the first class that its start or end point matches. Macro pins decide the two SRAM classes,
# and TIMING_CLASSES gives the others as class:pattern pairs on instance names or clocks.
proc path_class {path} {
  set start [name_of [get_property $path startpoint]]
  set end [name_of [get_property $path endpoint]]
  set start_cell [get_cells -quiet -of_objects [get_pins -quiet $start]]
  set end_cell [get_cells -quiet -of_objects [get_pins -quiet $end]]
  if {$start_cell ne "" && [string match RM_IHPSG13_* [get_property $start_cell ref_name]]} {
    return sram_read
  }
  if {$end_cell ne "" && [string match RM_IHPSG13_* [get_property $end_cell ref_name]]} {
    return sram_write
  }
  set clock [name_of [get_property $path endpoint_clock]]
  foreach entry $::env(TIMING_CLASSES) {
    lassign [split $entry :] class pattern
    if {[string match $pattern $start] || [string match $pattern $end] || [string match $pattern $clock]} {
      return $class
    }
  }
  return other
}

set classes [dict create]
set clocks [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  foreach {table key} [list classes [path_class $path] clocks [name_of [get_property $path endpoint_clock]]] {
    if {![dict exists [set $table] $key]} {
      dict set $table $key [dict create worst $slack tns 0.0 failing 0 paths 0 \
        start [name_of [get_property $path startpoint]] end [name_of [get_property $path endpoint]]]
    }
    dict with $table $key {
      incr paths
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
  }
}

set file [open $report_dir/place_classes.txt w]
foreach {title table} {class classes clock clocks} {
  puts $file [format "%-14s %9s %10s %8s %8s  %s" $title wns_ns tns_ns failing paths "worst path"]
  dict for {key figures} [set $table] {
    dict with figures {
      puts $file [format "%-14s %9.3f %10.3f %8d %8d  %s -> %s" $key $worst $tns $failing $paths $start $end]
    }
  }
  puts $file ""
}
close $file

# SUMMARY
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
  }
}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
lassign [[odb::dbStringProperty_find $block notch] getValue] notch_left notch_bottom notch_right notch_top
set core [$block getCoreArea]
set usable [expr {[microns [$core dx]] * [microns [$core dy]] - ($notch_right - $notch_left) * ($notch_top - $notch_bottom)}]

set file [open $report_dir/place_summary.txt w]
set setup_wns 0.0
set setup_tns 0.0
dict for {clock figures} $clocks {
  set setup_wns [expr {min($setup_wns, [dict get $figures worst])}]
  set setup_tns [expr {$setup_tns + [dict get $figures tns]}]
}
set hold_wns [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
set congestion n/a
regexp {final weighted congestion: ([0-9.]+)} $placement_log -> congestion

puts $file [format "setup_wns_ns        %.3f" $setup_wns]
puts $file [format "setup_tns_ns        %.3f" $setup_tns]
puts $file [format "clk_core_wns_ns     %.3f" [dict get $clocks clk_core worst]]
puts $file [format "clk_core_tns_ns     %.3f" [dict get $clocks clk_core tns]]
puts $file [format "hold_wns_ns         %.3f" $hold_wns]
puts $file [format "congestion          %s (placer's routability estimate)" $congestion]
puts $file [format "cells               %d" $cells]
puts $file [format "cell_area_um2       %.0f" $cell_area]
puts $file [format "utilization_pct     %.1f" [expr {100.0 * ($cell_area + $macro_area) / $usable}]]
close $file
