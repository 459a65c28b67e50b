source [file dirname [info script]]/setup.tcl

load_stage floorplan
set block [ord::get_db_block]
lassign [[odb::dbStringProperty_find $block notch] getValue] notch_left notch_bottom notch_right notch_top
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# NOTCH KEEP-OUT
# The straps must stop at the notch. pdngen cuts its shapes at obstructions, so the notch is blocked on the top
# metals while the grid is built, and the blockage is removed again afterwards.
set keep_out {}
foreach layer {TopMetal1 TopMetal2} {
  lappend keep_out [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $notch_left] [dbu $notch_bottom] [dbu $notch_right] [dbu $notch_top]]
}

# CORE RING AND RAILS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(RING_WIDTH) -spacings $::env(RING_SPACING) \
  -core_offsets $::env(RING_OFFSET)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins -extend_to_core_ring

# NOTCH EDGES
# A pair of ring-wide straps runs along each inner edge of the notch and meets the core ring at both ends. The
# pads beside the notch feed the grid through them, and every strap that the notch cuts ends on them. They are
# added before the straps, which give way where the two would overlap. Offsets are to a strap's centre line.
set pair [expr {2 * $::env(RING_WIDTH) + $::env(RING_SPACING)}]
set half [expr {$::env(RING_WIDTH) / 2.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(RING_WIDTH) -spacing $::env(RING_SPACING) \
  -offset [expr {$notch_top + $::env(RING_OFFSET) + $half - $core_bottom}] -pitch [expr {2 * $pair}] \
  -number_of_straps 1 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(RING_WIDTH) -spacing $::env(RING_SPACING) \
  -offset [expr {$notch_left - $::env(RING_OFFSET) - $pair + $half - $core_left}] -pitch [expr {2 * $pair}] \
  -number_of_straps 1 -extend_to_core_ring

# CORE STRAPS
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP1_STRAP_WIDTH) -pitch $::env(TOP1_STRAP_PITCH) \
  -offset [expr {$::env(TOP1_STRAP_PITCH) / 4.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TOP2_STRAP_WIDTH) -pitch $::env(TOP2_STRAP_PITCH) \
  -offset [expr {$::env(TOP2_STRAP_PITCH) / 4.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# RAM GRID
# The RAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 across their whole height. Metal5 straps cross them and
# reach the TopMetal1 straps above.
define_pdn_grid -name rams -macro -cells $::env(MACROS) -halo $::env(MACRO_HALO) -grid_over_boundary
add_pdn_stripe -grid rams -layer Metal5 -width $::env(MACRO_STRAP_WIDTH) -pitch $::env(MACRO_STRAP_PITCH) \
  -offset [expr {$::env(MACRO_STRAP_PITCH) / 4.0}]
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}

pdngen

# PAD CONNECTIONS
# pdngen's own pad connections cut short every strap that meets one of their bars, so the ring is joined to the
# core supply pads by bars of our own instead, and a second pass puts in their vias. Bars are at most
# PAD_BAR_WIDTH wide with PAD_BAR_GAP between them, since the kit wants slits in top metal wider than 30 um. A bar starts on
# the pad's rail of its net and ends on the far edge of its ring (VDD outer, VSS inner). A VSS bar on the north or
# south edge runs on TopMetal1 to cross the VDD ring's TopMetal2 side, so it must stay clear of the VDD ring's
# TopMetal1 sides.
set tech [ord::get_db_tech]
set ring_inner [dbu $::env(RING_OFFSET)]
set ring_outer [dbu [expr {$::env(RING_OFFSET) + $::env(RING_WIDTH) + $::env(RING_SPACING)}]]
set bar_width [dbu $::env(PAD_BAR_WIDTH)]
set bar_gap [dbu $::env(PAD_BAR_GAP)]
set vdd_side_left [expr {[$core xMin] - $ring_outer}]
set vdd_side_right [expr {[$core xMax] + $ring_outer}]

# A bar must keep PAD_BAR_CLEARANCE from every shape of the other supply net on its layer, such as a core strap
# that ends in the ring.
proc crosses_other_net {net layer bar} {
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set clearance [dbu $::env(PAD_BAR_CLEARANCE)]
  lassign $bar left bottom right top
  foreach wire [[[ord::get_db_block] findNet $other] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box xMin] < $right + $clearance && [$box xMax] > $left - $clearance
          && [$box yMin] < $top + $clearance && [$box yMax] > $bottom - $clearance} {
        return 1
      }
    }
  }
  return 0
}

# The bars of a pad are placed from one end of its width (less PAD_BAR_INSET) to the other, each as wide as PAD_BAR_WIDTH allows
# before it would come within PAD_BAR_CLEARANCE of the other net, so that a strap of the other net crossing the
# pad's span costs only the width that it takes.
set bar_min [dbu $::env(PAD_BAR_MIN_WIDTH)]
set bar_inset [dbu $::env(PAD_BAR_INSET)]
set bar_step [dbu 1]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net VDD; set reach $ring_outer; set rail [dbu 40] }
    sg13g2_IOPadVss { set net VSS; set reach $ring_inner; set rail [dbu 20] }
    default { continue }
  }
  set pad [$inst getBBox]
  set layer TopMetal2
  if {[$pad xMax] <= [$core xMin]} {
    set span [list [expr {[$pad yMin] + $bar_inset}] [expr {[$pad yMax] - $bar_inset}]]
    set across [list [expr {[$pad xMax] - $rail}] [expr {[$core xMin] - $reach}]]
    set upright 0
  } elseif {[$pad xMin] >= [$core xMax]} {
    set span [list [expr {[$pad yMin] + $bar_inset}] [expr {[$pad yMax] - $bar_inset}]]
    set across [list [expr {[$core xMax] + $reach}] [expr {[$pad xMin] + $rail}]]
    set upright 0
  } elseif {[$pad yMax] <= [$core yMin]} {
    set span [list [expr {[$pad xMin] + $bar_inset}] [expr {[$pad xMax] - $bar_inset}]]
    set across [list [expr {[$pad yMax] - $rail}] [expr {[$core yMin] - $reach}]]
    set upright 1
    if {$net eq "VSS"} { set layer TopMetal1 }
  } else {
    set span [list [expr {[$pad xMin] + $bar_inset}] [expr {[$pad xMax] - $bar_inset}]]
    set across [list [expr {[$core yMax] + $reach}] [expr {[$pad yMin] + $rail}]]
    set upright 1
    if {$net eq "VSS"} { set layer TopMetal1 }
  }

  set bars 0
  set position [lindex $span 0]
  while {$position + $bar_min <= [lindex $span 1]} {
    set width [expr {min($bar_width, [lindex $span 1] - $position)}]
    while {$width >= $bar_min} {
      if {$upright} {
        set bar [list $position [lindex $across 0] [expr {$position + $width}] [lindex $across 1]]
      } else {
        set bar [list [lindex $across 0] $position [lindex $across 1] [expr {$position + $width}]]
      }
      if {![crosses_other_net $net $layer $bar]} {
        break
      }
      set width [expr {$width - $bar_step}]
    }
    if {$width < $bar_min} {
      incr position $bar_step
      continue
    }
    if {$layer eq "TopMetal1" && ([lindex $bar 0] < $vdd_side_left + $bar_gap || [lindex $bar 2] > $vdd_side_right - $bar_gap)} {
      error "pdn: the VSS bar of [$inst getName] would cross a TopMetal1 side of the VDD ring"
    }
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $wire [$tech findLayer $layer] {*}$bar STRIPE
    incr bars
    set position [expr {$position + $width + $bar_gap}]
  }
  puts "pdn: [$inst getName] joined to the ring by $bars bars"
  if {$bars == 0} {
    error "pdn: no bar of [$inst getName] clears the straps of the other net"
  }
}

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pads -existing
add_pdn_connect -grid pads -layers {TopMetal1 TopMetal2}
pdngen

# VIAS INSIDE PADS
# The pads grid puts a TopVia2 array wherever a supply net has TopMetal1 and TopMetal2 on top of each other, and
# that includes the metal inside the kit's cells: the whole of a supply pad's bond pad and a VDD pad's core supply
# rail. Both cells join their own TopMetal1 and TopMetal2 there with TopVia2 of their own, and an array laid over
# those merges with them into cuts that break the kit's TopVia2 width and space rules (TV2.a, TV2.b). Wherever a
# cell has a TopMetal2 pin of the via's net, a bar or pin that touches it is joined on TopMetal2 already, so every
# TopVia2 array that overlaps such a pin is removed. A VSS bar on TopMetal2 still gets its vias onto a VSS pad's
# TopMetal1 rail, since that pad has no TopMetal2 on its rail.
# A box of a master, in the design's coordinates (the master turned by the instance's orientation and moved to the
# instance's place).
proc placed_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set place [$inst getBBox]
  set corners {}
  foreach {x y} [list [lindex $box 0] [lindex $box 1] [lindex $box 2] [lindex $box 3]] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      MX { lappend corners $x [expr {$height - $y}] }
      MY { lappend corners [expr {$width - $x}] $y }
      R180 { lappend corners [expr {$width - $x}] [expr {$height - $y}] }
      R90 { lappend corners [expr {$height - $y}] $x }
      R270 { lappend corners $y [expr {$width - $x}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {$height - $y}] [expr {$width - $x}] }
      default { error "pdn: orientation [$inst getOrient] of [$inst getName]" }
    }
  }
  lassign $corners x1 y1 x2 y2
  return [list [expr {[$place xMin] + min($x1, $x2)}] [expr {[$place yMin] + min($y1, $y2)}] \
    [expr {[$place xMin] + max($x1, $x2)}] [expr {[$place yMin] + max($y1, $y2)}]]
}

proc top_pin_boxes {net_name} {
  set boxes {}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad] && ![string match bondpad* [[$inst getMaster] getName]]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] eq "" || [[$geometry getTechLayer] getName] ne "TopMetal2"} {
          continue
        }
        lappend boxes [placed_box $inst [list [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]]
      }
    }
  }
  return $boxes
}

foreach net_name {VDD VSS} {
  set pins [top_pin_boxes $net_name]
  set removed 0
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$box getTechVia]
      }
      if {[[$via getTopLayer] getName] ne "TopMetal2"} {
        continue
      }
      foreach pin $pins {
        lassign $pin left bottom right top
        if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
  puts "pdn: $removed $net_name TopVia2 arrays over a TopMetal2 pin inside a pad or bond pad removed"
}

foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}

# NOTCH ROUTING BLOCKAGE
# The next revision's sensor and its wiring go into the notch, so no signal is routed there. The blockage stays
# NOTCH_ROUTE_MARGIN inside the notch's two inner edges, where the rows above and beside it keep their pin access.
set margin $::env(NOTCH_ROUTE_MARGIN)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [dbu [expr {$notch_left + $margin}]] \
    [dbu $notch_bottom] [dbu $notch_right] [dbu [expr {$notch_top - $margin}]]
}

save_stage pdn
