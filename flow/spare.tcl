source [file dirname [info script]]/setup.tcl

# Revision C: spare-cell islands in the filler space of revision B's final database. No cell of B moves, changes
# or goes, the fillers make way and are placed again, and only the islands' tie nets are routed.
read_db $::env(SPARE_START)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source $flow_dir/eco_record.tcl
set location_before [dict create]
foreach inst [$block getInsts] {
  dict set location_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

set record [open $report_dir/spare_edits.txt w]
puts $record "# Spare islands on [file normalize $::env(SPARE_START)], written by flow/spare.tcl."
puts $record "# kind, object, cell or pins, reason"

# GRID
# Grid points stand SPARE_PITCH apart from SPARE_OFFSET inside the core's lower left corner. An island takes each
# point whose box of SPARE_RADIUS lies on standard-cell rows and clear of every macro's halo.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set pitch $::env(SPARE_PITCH)
lassign $::env(SPARE_OFFSET) offset_x offset_y
set columns [expr {int(floor(([microns [$core dx]] - $offset_x) / $pitch)) + 1}]
set grid_rows [expr {int(floor(([microns [$core dy]] - $offset_y) / $pitch)) + 1}]
set radius [string trim $::env(SPARE_RADIUS)]

set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend halos [list [expr {[microns [$box xMin]] - $::env(MACRO_HALO)}] [expr {[microns [$box yMin]] - $::env(MACRO_HALO)}] \
      [expr {[microns [$box xMax]] + $::env(MACRO_HALO)}] [expr {[microns [$box yMax]] + $::env(MACRO_HALO)}]]
  }
}

# Every row that the box crosses must have a segment that spans it, and the rows must leave no gap in it.
proc on_rows {left bottom right top} {
  set covered_to $bottom
  foreach y [lsort -integer [dict keys $::row_spans]] {
    set row_bottom [microns $y]
    set spanned 0
    set crossed 0
    foreach span [dict get $::row_spans $y] {
      lassign $span row_left row_right row_top
      if {$row_top <= $bottom || $row_bottom >= $top || $row_right <= $left || $row_left >= $right} {
        continue
      }
      set crossed 1
      if {$row_left <= $left && $row_right >= $right} {
        set spanned 1
      }
    }
    if {!$crossed} {
      continue
    }
    if {!$spanned || $row_bottom > $covered_to + 0.001} {
      return 0
    }
    set covered_to [expr {max($covered_to, $row_top)}]
  }
  return [expr {$covered_to >= $top - 0.001}]
}

proc clear_of_macros {left bottom right top} {
  foreach halo $::halos {
    lassign $halo halo_left halo_bottom halo_right halo_top
    if {$left < $halo_right && $right > $halo_left && $bottom < $halo_top && $top > $halo_bottom} {
      return 0
    }
  }
  return 1
}

set islands {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_left + $offset_x + $column * $pitch}]
    set y [expr {$core_bottom + $offset_y + $row * $pitch}]
    set box [list [expr {$x - $radius}] [expr {$y - $radius}] [expr {$x + $radius}] [expr {$y + $radius}]]
    if {[on_rows {*}$box] && [clear_of_macros {*}$box]} {
      lappend islands [list $row $column $x $y]
    }
  }
}
puts [format "spare: %d islands on a grid of %d by %d points" [llength $islands] $columns $grid_rows]

# FREE SITES
# The fillers make way, and every row keeps the spans that B's cells hold.
remove_fillers
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [expr {([$box yMin] - [$core yMin]) / $row_height}] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} {
    continue
  }
  set first [expr {max(0, ([$box yMin] - [$core yMin]) / $row_height)}]
  set last [expr {([$box yMax] - 1 - [$core yMin]) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend occupied $index [list [$box xMin] [$box xMax]]
  }
}

# Each cell, the widest first, takes the free span whose site puts its centre nearest the grid point.
proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set radius [dbu $::env(SPARE_REACH)]
  set best {}
  set first [expr {max(0, ($y - $radius - [$::core yMin]) / $::row_height)}]
  set last [expr {($y + $radius - [$::core yMin]) / $::row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $::row_segments $index]} {
      continue
    }
    set distance_y [expr {abs([$::core yMin] + $index * $::row_height + $::row_height / 2 - $y)}]
    set taken [lsort -integer -index 0 [expr {[dict exists $::occupied $index] ? [dict get $::occupied $index] : {}}]]
    foreach segment [dict get $::row_segments $index] {
      lassign $segment segment_left segment_right orient
      set gap_left $segment_left
      foreach span [concat $taken [list [list $segment_right $segment_right]]] {
        lassign $span span_left span_right
        set gap_right [expr {min($span_left, $segment_right)}]
        if {$gap_right - $gap_left >= $width} {
          set left [expr {min(max($x - $width / 2, $gap_left), $gap_right - $width)}]
          set left [expr {$segment_left + (($left - $segment_left) / $::site_width) * $::site_width}]
          if {$left < $gap_left} {
            incr left $::site_width
          }
          if {$left + $width <= $gap_right} {
            set distance_x [expr {abs($left + $width / 2 - $x)}]
            set score [list [expr {max($distance_x, $distance_y)}] [expr {$distance_x + $distance_y}]]
            if {$best eq {} || [lindex $score 0] < [lindex $best 0 0]
                || ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
              set best [list $score $left $index $orient]
            }
          }
        }
        set gap_left [expr {max($gap_left, $span_right)}]
      }
    }
  }
  if {$best eq {}} {
    error "spare: no free site for [$inst getName] within $::env(SPARE_REACH) um of its grid point"
  }
  lassign $best score left index orient
  $inst setOrient $orient
  $inst setLocation $left [expr {[$::core yMin] + $index * $::row_height}]
  $inst setPlacementStatus PLACED
  dict lappend ::occupied $index [list $left [expr {$left + $width}]]
}

# ISLANDS
set recipe $::env(SPARE_RECIPE)
set spare_cells {}
foreach island $islands {
  lassign $island row column x y
  set cells {}
  foreach {kind master_name number} $recipe {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare: no cell $master_name in the libraries"
    }
    for {set n 0} {$n < $number} {incr n} {
      set name spare_${row}_${column}_$kind$n
      lappend cells [list [$master getWidth] [odb::dbInst_create $block $master $name]]
      puts $record "added $name $master_name, island $row $column"
    }
  }
  foreach cell [lsort -integer -decreasing -index 0 $cells] {
    place_near [lindex $cell 1] [dbu $x] [dbu $y]
    lappend spare_cells [lindex $cell 1]
  }
}

# TIES
# Data, scan and clock inputs go low and the flops' reset high, each tie net to at most SPARE_TIE_LOADS inputs of
# its own island, so that the kit's fanout limit holds. The antenna diodes stay open.
foreach island $islands {
  lassign $island row column
  set low_pins {}
  set high_pins {}
  set low_ties {}
  set high_ties {}
  foreach inst $spare_cells {
    if {![string match spare_${row}_${column}_* [$inst getName]]} {
      continue
    }
    set kind [regsub {^spare_\d+_\d+_([a-z]+)\d+$} [$inst getName] {\1}]
    switch $kind {
      tielo { lappend low_ties $inst }
      tiehi { lappend high_ties $inst }
      diode { }
      default {
        foreach term [$inst getITerms] {
          if {![$term isInputSignal]} {
            continue
          }
          if {[[$term getMTerm] getName] eq "RESET_B"} {
            lappend high_pins $term
          } else {
            lappend low_pins $term
          }
        }
      }
    }
  }
  foreach {pins ties level} [list $low_pins $low_ties low $high_pins $high_ties high] {
    set needed [expr {int(ceil(double([llength $pins]) / $::env(SPARE_TIE_LOADS)))}]
    if {$needed > [llength $ties]} {
      error "spare: island $row $column has [llength $pins] inputs to tie $level and [llength $ties] tie cells"
    }
    set tie_index 0
    foreach tie $ties {
      set net [odb::dbNet_create $block spare_${row}_${column}_$level$tie_index]
      [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $net
      foreach term [lrange $pins [expr {$tie_index * $::env(SPARE_TIE_LOADS)}] \
          [expr {($tie_index + 1) * $::env(SPARE_TIE_LOADS) - 1}]] {
        $term connect $net
      }
      puts $record "tied [$net getName] [llength [$net getITerms]] pins, $level"
      incr tie_index
    }
  }
}

# PLACEMENT
# Every cell of B is locked, so that legalisation can only confirm the islands' sites.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $master_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $location_before $name] && [dict get $location_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "spare: legalisation moved $moved cells of revision B"
}

# An island's cells should lie within SPARE_RADIUS of its grid point in each direction. Where B's cells leave no
# gap that near, a cell takes the nearest one within SPARE_REACH, and the island is listed.
set farthest 0.0
set wide_islands {}
foreach inst $spare_cells {
  regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> row column
  set x [expr {$core_left + $offset_x + $column * $pitch}]
  set y [expr {$core_bottom + $offset_y + $row * $pitch}]
  set box [$inst getBBox]
  set center_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set center_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distance [expr {max(abs($center_x - $x), abs($center_y - $y))}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $radius} {
    puts [format "spare: %s at %.1f um from its grid point" [$inst getName] $distance]
    lappend wide_islands ${row}_$column
  }
  lassign [$inst getLocation] location_x location_y
  puts $record [format "placed %s %s at %.2f %.2f, %.1f um from its grid point" [$inst getName] \
    [[$inst getMaster] getName] [microns $location_x] [microns $location_y] $distance]
}
set wide_islands [lsort -unique $wide_islands]
puts [format "spare: farthest cell %.1f um from its grid point, islands beyond %s um: %s" $farthest $radius \
  [expr {[llength $wide_islands] ? $wide_islands : "none"}]]
if {$farthest > $::env(SPARE_REACH)} {
  error [format "spare: a cell lies %.1f um from its grid point, over %s um" $farthest $::env(SPARE_REACH)]
}

# UTILIZATION
# As the layout check counts it: cells but fill and taps, and macros, over the core less the notch.
proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + [area_of $master]}]
    }
  }
}
lassign [[odb::dbStringProperty_find $block notch] getValue] notch_left notch_bottom notch_right notch_top
set usable [expr {[microns [$core dx]] * [microns [$core dy]] - ($notch_right - $notch_left) * ($notch_top - $notch_bottom)}]
set before [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $usable}]
set after [expr {100.0 * ($cell_area + $macro_area) / $usable}]
set summary [open $report_dir/spare_summary.txt w]
puts $summary [format "islands             %d" [llength $islands]]
puts $summary [format "spare_cells         %d" [llength $spare_cells]]
puts $summary [format "spare_area_um2      %.0f (%.2f%% of cell area)" $spare_area [expr {100.0 * $spare_area / $cell_area}]]
puts $summary [format "utilization_pct     %.2f (before the islands %.2f)" $after $before]
puts $summary [format "farthest_cell_um    %.1f" $farthest]
puts $summary [format "islands_beyond_%s   %s" $radius [expr {[llength $wide_islands] ? $wide_islands : "none"}]]
close $summary
puts [format "spare: %d cells, %.0f um2, utilization %.2f%% (%.2f%% before)" [llength $spare_cells] $spare_area $after $before]
if {$after > $::env(SPARE_UTILIZATION_LIMIT)} {
  error [format "spare: utilization %.2f%% over %s%%" $after $::env(SPARE_UTILIZATION_LIMIT)]
}

# ISLAND MAP
set map [open $report_dir/spare_islands.txt w]
puts $map "# Spare islands of revision C, written by flow/spare.tcl: row, column, grid point (um), cells"
foreach island $islands {
  lassign $island row column x y
  puts $map [format "island %d %d at %.1f %.1f cells %d" $row $column $x $y [expr {[llength $spare_cells] / [llength $islands]}]]
}
close $map

# ROUTING
# Only the new tie nets have no wires, so the router takes them alone.
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
foreach name $rerouted {
  puts $record "rerouted $name"
}
puts "spare: [llength $rerouted] nets to route"
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report_dir/congestion_spare.rpt
detailed_route -output_drc $report_dir/spare_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# No diode may be added, since the goal counts exactly the islands' cells.
set antenna_nets [check_antennas -report_file $report_dir/spare_antennas.txt]
if {$antenna_nets > 0} {
  error "spare: $antenna_nets nets break the antenna rules after routing"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
close $record

save_stage eco
write_verilog -remove_cells $::env(FILL_CELLS) $build_dir/eco.v
