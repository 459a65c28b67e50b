# TREE ROOTS
# A sink belongs to the first cell above it that is not a buffer or delay cell, or to one of the named roots of
# the east link tree and the RAM clock.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return "[$net getName] (port)"
    }
    set name [$driver getName]
    set master [[$driver getMaster] getName]
    if {$name in {link_east_root sram_clock_root} || ![regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      return $name
    }
    set net [[$driver findITerm A] getNet]
  }
}

set sinks [dict create]
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {CLK GATE_N A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} {
      continue
    }
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master] || [string match sg13g2_mux* $master]} {
      continue
    }
    dict lappend sinks [tree_root [$term getNet]] "[$inst getName]/[$mterm getName]"
  }
}

proc arrival {pin_name late} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set value [get_property $pin [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

set file [open $report_dir/clock_trees.txt w]
puts $file [format "%-48s %6s %8s %8s %8s %8s %8s" root sinks root_ns min_ns mean_ns max_ns spread_ns]
set trees [dict create]
dict for {root pins} $sinks {
  set values {}
  foreach pin $pins {
    set value [arrival $pin 1]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    puts $file [format "%-48s %6d  untimed" $root [llength $pins]]
    continue
  }
  set root_arrival ""
  set root_inst [find_inst $root]
  if {$root_inst ne "NULL"} {
    foreach term [$root_inst getITerms] {
      if {[$term isOutputSignal]} {
        set root_arrival [arrival "$root/[[$term getMTerm] getName]" 1]
      }
    }
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set trees $root [list $mean $minimum $maximum]
  puts $file [format "%-48s %6d %8s %8.3f %8.3f %8.3f %8.3f" $root [llength $pins] \
    [expr {$root_arrival eq "" ? "-" : [format %.3f $root_arrival]}] $minimum $mean $maximum [expr {$maximum - $minimum}]]
}
puts $file ""
puts $file "Late arrivals at the slow corner with placement parasitics, from the clock's source pin."
close $file

# SUMMARY
set hold_area 0.0
set hold_cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master isFiller]} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}

set file [open $report_dir/${stage_name}_summary.txt w]
puts $file [format "setup_wns_ns        %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $file [format "setup_tns_ns        %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $file [format "hold_wns_ns         %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
puts $file [format "hold_tns_ns         %.3f" [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
puts $file [format "cell_area_um2       %.0f" $cell_area]
puts $file [format "hold_cells          %d" $hold_cells]
puts $file [format "hold_area_pct       %.2f" [expr {100.0 * $hold_area / $cell_area}]]
if {[dict exists $trees sram_clock_root] && [dict exists $trees u_core.u_dft.u_core_gate0.u_cell]} {
  set core_mean 0.0
  foreach group {0 1 2 3} {
    set core_mean [expr {$core_mean + [lindex [dict get $trees u_core.u_dft.u_core_gate$group.u_cell] 0] / 4.0}]
  }
  puts $file [format "sram_clock_lead_ns  %.3f (mean of the core flops less mean of the RAM pins)" \
    [expr {$core_mean - [lindex [dict get $trees sram_clock_root] 0]}]]
}
close $file
report_checks -path_delay max -group_path_count 5 -format full -fields {slew cap fanout} \
  > $report_dir/${stage_name}_setup.txt
report_checks -path_delay min -group_path_count 5 -format full \
  > $report_dir/${stage_name}_hold.txt
