source [file dirname [info script]]/setup.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
read_db $database
set block [ord::get_db_block]
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

# Edges are compared in database units, so that a shape that only touches the box does not count.
proc overlaps {box left bottom right top} {
  return [expr {[$box xMin] < [dbu $right] && [$box xMax] > [dbu $left]
    && [$box yMin] < [dbu $top] && [$box yMax] > [dbu $bottom]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# NOTCH
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set property [odb::dbStringProperty_find $block notch]
check {$property ne "NULL"} "the database records the notch"
lassign [$property getValue] notch_left notch_bottom notch_right notch_top
set rectangle [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set notch_area [expr {($notch_right - $notch_left) * ($notch_top - $notch_bottom)}]
set share [expr {$notch_area / $rectangle}]
check {abs($notch_right - $core_right) < 1 && abs($notch_bottom - $core_bottom) < 1} \
  "the notch is the south-east corner of the core"
check {abs($share - 0.2) <= 0.01} [format "the notch is a fifth of the core rectangle (%.3f)" $share]
check {$notch_right - $notch_left > $notch_top - $notch_bottom} \
  [format "the notch's long side lies on the south edge (%.0f x %.0f um)" \
    [expr {$notch_right - $notch_left}] [expr {$notch_top - $notch_bottom}]]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($rectangle - $notch_area)}]
check {abs($utilization - $::env(CORE_UTILIZATION)) <= $::env(UTILIZATION_TOLERANCE)} \
  [format "utilization over the notched core is %.1f%%, target %s +- %s" $utilization \
    [string trim $::env(CORE_UTILIZATION)] [string trim $::env(UTILIZATION_TOLERANCE)]]

# KEEP-OUT
set inside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] && [overlaps [$inst getBBox] $notch_left $notch_bottom $notch_right $notch_top]} {
    lappend inside [$inst getName]
  }
}
check {[llength $inside] == 0} "no cell or macro in the notch [lrange $inside 0 4]"

set rows 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_left $notch_bottom $notch_right $notch_top]} {
    incr rows
  }
}
check {$rows == 0} "no row in the notch ($rows found)"

# The rail of the first row above the notch lies on the row's edge, half a rail width inside the notch.
set margin $::env(RAIL_WIDTH)
set straps 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps $box $notch_left $notch_bottom [expr {$notch_right - $margin}] [expr {$notch_top - $margin}]]} {
        incr straps
      }
    }
  }
}
check {$straps == 0} "no supply strap in the notch ($straps shapes found)"

# PADS
set die [microns [[$block getDieArea] xMax]]
proc edge_of {inst} {
  lassign [centre $inst] x y
  set distances [list west $x east [expr {$::die - $x}] south $y north [expr {$::die - $y}]]
  set nearest west
  foreach {edge distance} $distances {
    if {$distance < [dict get $distances $nearest]} {
      set nearest $edge
    }
  }
  return $nearest
}

set planned [dict create]
foreach {list edge} {PADS_WEST west PADS_NORTH north PADS_SOUTH_CORE south PADS_SOUTH_NOTCH south \
    PADS_EAST_NOTCH east PADS_EAST_CORE east} {
  foreach name $::env($list) {
    dict set planned u_pad_$name $edge
  }
}
set misplaced {}
set unplanned {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_pad_* $name]} {
    continue
  }
  if {![dict exists $planned $name]} {
    lappend unplanned $name
  } elseif {[edge_of $inst] ne [dict get $planned $name]} {
    lappend misplaced "$name [edge_of $inst]"
  }
}
check {[llength $unplanned] == 0} "every pad is in the pad lists $unplanned"
check {[llength $misplaced] == 0} "every pad is on its planned edge $misplaced"

set beside_notch {}
foreach name $::env(PADS_EAST_CORE) {
  lassign [centre [find_inst u_pad_$name]] x y
  if {$y < $notch_top} {
    lappend beside_notch $name
  }
}
check {[llength $beside_notch] == 0} \
  "the [llength $::env(PADS_EAST_CORE)] east link pads stand beside usable core $beside_notch"
set slots [expr {int(($die - $::env(IO_OFFSET) - 180.0 - $notch_top) / 80.0)}]
puts "      east pad slots beside usable core: $slots"

foreach edge {west north south east} {
  set supplies {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss} && [edge_of $inst] eq $edge} {
      lappend supplies $master
    }
  }
  check {"sg13g2_IOPadVdd" in $supplies && "sg13g2_IOPadVss" in $supplies} "the $edge edge holds a core supply pair"
}
set notch_supplies {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  lassign [centre $inst] x y
  if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss}
      && (([edge_of $inst] eq "south" && $x > $notch_left) || ([edge_of $inst] eq "east" && $y < $notch_top))} {
    lappend notch_supplies $master
  }
}
check {"sg13g2_IOPadVdd" in $notch_supplies && "sg13g2_IOPadVss" in $notch_supplies} \
  "a core supply pair stands beside the notch"

# MACROS
# Which way a RAM faces is read from its signal pins, so the check holds whatever orientation name gives it.
proc facing {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach geometry [$term getGeometries] {
      set pin_box [lindex $geometry 1]
      set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$sum / $count < ([$box yMin] + [$box yMax]) / 2.0 ? "down" : "up"}]
}

proc macros_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set insts {}
  foreach name [lsort -dictionary $names] {
    lappend insts [$::block findInst $name]
  }
  return $insts
}

set banks [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
check {[llength $banks] == 8} "eight line-buffer banks"
set array_left 1e9
set array_bottom 1e9
set array_top 0
foreach pair {0 1 2 3} {
  set upper [lindex $banks $pair]
  set lower [lindex $banks [expr {$pair + 4}]]
  set upper_box [$upper getBBox]
  set lower_box [$lower getBBox]
  set channel [microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]
  check {[facing $upper] eq "down" && [facing $lower] eq "up" && [$upper_box xMin] == [$lower_box xMin]
      && abs($channel - $::env(BANK_CHANNEL)) < 4} \
    [format "banks %d and %d face each other across %.1f um" $pair [expr {$pair + 4}] $channel]
  foreach box [list $upper_box $lower_box] {
    set array_left [expr {min($array_left, [microns [$box xMin]])}]
    set array_bottom [expr {min($array_bottom, [microns [$box yMin]])}]
    set array_top [expr {max($array_top, [microns [$box yMax]])}]
  }
}
set gap [microns [expr {[[[lindex $banks 1] getBBox] xMin] - [[[lindex $banks 0] getBBox] xMax]}]]
check {abs($gap - $::env(BANK_COLUMN_GAP)) < 1} [format "the bank columns stand %.1f um apart" $gap]
check {$array_left - $core_left < 50 && $core_top - $array_top < 50 && $array_bottom > $notch_top} \
  "the line buffer sits in the north-west corner"

foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  foreach inst [macros_of $master] {
    set box [$inst getBBox]
    check {[facing $inst] eq "up" && [microns [$box xMax]] < $notch_left && [microns [$box yMin]] < $notch_top} \
      "[$inst getName] faces up in the south-west"
  }
}

# SCAN
set plain {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_dfr* [[$inst getMaster] getName]]} {
    set excluded 0
    foreach pattern $::env(SCAN_EXCLUDE) {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      lappend plain [$inst getName]
    }
  }
}
check {[llength $plain] == 0} "every flop but the excluded ones (TAP, phase counter, scan enables) is a scan flop [lrange $plain 0 4]"
puts "      chains: not stitched yet, not checked"

# LAYERS
set limits [read [open signoff/overfall.limits.toml]]
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
set signal_top [lindex [split $::env(SIGNAL_LAYERS) -] 1]
check {$signal_top eq $top_layer && $::env(TOP_SIGNAL_LAYER) eq $top_layer} \
  "signals route on $::env(SIGNAL_LAYERS), the limits' top layer is $top_layer"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    }
  }
}
check {$::env(TOP_SUPPLY_LAYER) eq $top_supply_layer && [dict exists $supply_layers $top_supply_layer]} \
  "the grid reaches $top_supply_layer, the limits' top supply layer"

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures problems in $database"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $database"
