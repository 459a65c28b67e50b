# PLACEMENT OF THE NEW CELLS
# The fillers make way, every cell that was there before is locked, and legalisation finds sites for the new and
# resized cells alone.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $master_before $name] && [dict get $master_before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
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
  if {[dict exists $location_before $name] && [dict get $master_before $name] eq [[$inst getMaster] getName]
      && [dict get $location_before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "mirror: legalisation moved $moved cells that were placed before"
}

# REROUTE
# A net loses its wires when its pins changed or a new cell sits on it, and the router takes only the nets
# without wires.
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
puts "mirror: [llength $rerouted] nets to route"
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report_dir/congestion_$::env(MIRROR_TARGET).rpt
detailed_route -output_drc $report_dir/$::env(MIRROR_TARGET)_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# ANTENNAS AND FILL
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  if {[check_antennas -report_file $report_dir/$::env(MIRROR_TARGET)_antennas_$round.txt] == 0} {
    break
  }
  repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin 20
  check_placement -verbose
  detailed_route -output_drc $report_dir/$::env(MIRROR_TARGET)_drc_$round.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $report_dir/$::env(MIRROR_TARGET)_antennas.txt

# Every new or resized cell, with the antenna diodes that routing needed, is recorded where it was placed.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $master_before $name] || [dict get $master_before $name] ne [[$inst getMaster] getName]} {
    lassign [$inst getLocation] x y
    puts $record [format "placed %s %s at %.2f %.2f" $name [[$inst getMaster] getName] [microns $x] [microns $y]]
  }
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

