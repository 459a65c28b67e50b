source [file dirname [info script]]/setup.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/final/$::env(DESIGN_TOP).odb"}]
set description [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$build_dir/scan_chains.txt"}]
foreach file [list $database $description] {
  if {![file readable $file]} {
    puts "LAYOUT CHECK FAIL: cannot read $file"
    exit 2
  }
}
read_db $database
set block [ord::get_db_block]
set failures 0
set scan_masters [concat $::env(SCAN_FLOP) $::env(REPAIR_SCAN_FLOPS)]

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

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# HOLD BUFFERS
# Cell area counts every standard cell but fill and taps. HOLD_AREA_LIMIT can only tighten the specification's 8%.
set hold_limit 8.0
if {[info exists ::env(HOLD_AREA_LIMIT)]} {
  set hold_limit [expr {min($hold_limit, $::env(HOLD_AREA_LIMIT))}]
}
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    continue
  }
  if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + [area_of $master]}]
    incr hold_cells
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
check {$cell_area > 0 && $hold_share < $hold_limit} [format \
  "hold buffers take %.2f%% of cell area, under %.1f%% (%d cells, %.0f of %.0f um2)" \
  $hold_share $hold_limit $hold_cells $hold_area $cell_area]

# UTILIZATION
set core [$block getCoreArea]
set rectangle [expr {[microns [$core dx]] * [microns [$core dy]]}]
set property [odb::dbStringProperty_find $block notch]
if {$property eq "NULL"} {
  puts "FAIL  the database records no notch"
  puts "LAYOUT CHECK FAIL: no notch property in $database"
  exit 2
}
lassign [$property getValue] notch_left notch_bottom notch_right notch_top
set notch_area [expr {($notch_right - $notch_left) * ($notch_top - $notch_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($rectangle - $notch_area)}]
check {abs($utilization - $::env(CORE_UTILIZATION)) <= $::env(UTILIZATION_TOLERANCE)} [format \
  "utilization over the notched core is %.1f%%, target %s +- %s (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization [string trim $::env(CORE_UTILIZATION)] [string trim $::env(UTILIZATION_TOLERANCE)] \
  $cell_area $macro_area [expr {$rectangle - $notch_area}]]

# NOTCH KEEP-OUT
set inside {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad] && [overlaps [$inst getBBox] $notch_left $notch_bottom $notch_right $notch_top]} {
    lappend inside [$inst getName]
  }
}
check {[llength $inside] == 0} "no cell, fill or macro in the notch ([llength $inside] found) [lrange $inside 0 4]"

# The rail of the first row above the notch lies on the row's edge, half a rail width inside the notch.
set margin $::env(RAIL_WIDTH)
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[overlaps $box $notch_left $notch_bottom [expr {$notch_right - $margin}] [expr {$notch_top - $margin}]]} {
        lappend straps "[$net getName] [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]"
      }
    }
  }
}
check {[llength $straps] == 0} "no supply shape in the notch ([llength $straps] found) [lrange $straps 0 4]"

# SIGNAL ROUTING
# Every signal net is routed on Metal1 to Metal5, and nothing of a signal net lies above Metal5 but a chip
# terminal on its bond pad. The notch, less NOTCH_ROUTE_MARGIN at its inner edges, holds no signal wire.
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_margin $::env(NOTCH_ROUTE_MARGIN)
set keep_left [expr {$notch_left + $route_margin}]
set keep_top [expr {$notch_top - $route_margin}]

proc in_keep_out {x1 y1 x2 y2} {
  set box [odb::Rect]
  $box init [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]
  return [expr {[$box xMin] <= [dbu $::notch_right] && [$box xMax] >= [dbu $::keep_left]
    && [$box yMin] <= [dbu $::keep_top] && [$box yMax] >= [dbu $::notch_bottom]}]
}

set unrouted {}
set high_shapes {}
set in_notch {}
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set core_pins 0
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$master isCore] || [$master isBlock]} {
      incr core_pins
    }
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [expr {[$box isVia] ? [[[$box getTechVia] getTopLayer] getName] : [[$box getTechLayer] getName]}]
      if {$layer ni $signal_layers} {
        lappend high_shapes "$name special $layer"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$core_pins > 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  incr routed_nets
  $decoder begin $wire
  set previous {}
  while {1} {
    set operation [$decoder next]
    if {$operation == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$operation == $odb::dbWireDecoder_PATH || $operation == $odb::dbWireDecoder_JUNCTION
        || $operation == $odb::dbWireDecoder_SHORT || $operation == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] ni $signal_layers} {
      lappend high_shapes "$name [$layer getName]"
    }
    if {$operation == $odb::dbWireDecoder_TECH_VIA} {
      set top [[[$decoder getTechVia] getTopLayer] getName]
      if {$top ni $signal_layers} {
        lappend high_shapes "$name via to $top"
      }
    }
    if {$operation == $odb::dbWireDecoder_POINT || $operation == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$operation == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      if {$previous eq ""} {
        set previous $point
      }
      if {[in_keep_out {*}$previous {*}$point]} {
        lappend in_notch $name
      }
      set previous $point
    }
  }
}
check {[llength $unrouted] == 0} \
  "every signal net with core pins is routed, $routed_nets nets ([llength $unrouted] unrouted) [lrange $unrouted 0 4]"
check {[llength $high_shapes] == 0} \
  "signal wires lie on Metal1 to Metal5 ([llength $high_shapes] shapes above) [lrange $high_shapes 0 4]"
set in_notch [lsort -unique $in_notch]
check {[llength $in_notch] == 0} "no signal wire in the notch ([llength $in_notch] nets) [lrange $in_notch 0 4]"

# A terminal above Metal5 must lie on the bond pad of its pad cell.
set bond_pads {}
foreach inst [$block getInsts] {
  if {[string match bondpad* [[$inst getMaster] getName]]} {
    lappend bond_pads [$inst getBBox]
  }
}
set loose_pins {}
set terminals 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr terminals
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $signal_layers} {
        continue
      }
      set on_pad 0
      foreach pad $bond_pads {
        if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax] && [$box yMin] >= [$pad yMin]
            && [$box yMax] <= [$pad yMax]} {
          set on_pad 1
          break
        }
      }
      if {!$on_pad} {
        lappend loose_pins "[$term getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
check {$terminals > 0 && [llength $bond_pads] > 0 && [llength $loose_pins] == 0} \
  "$terminals signal terminals, each above Metal5 only on its bond pad ([llength $loose_pins] elsewhere) [lrange $loose_pins 0 4]"

# SCAN CHAINS
# Each chain is followed from its li_data pad along the SCD pins and lockup latches to its scan mux, and on to its
# lo_data pad. Buffers and delay cells on the way are passed through.
proc passes {master_name} {
  return [expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]}]
}

proc plain {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

# The chain elements that a net reaches, directly or through buffers.
proc next_elements {net chain} {
  set found {}
  set nets [list $net]
  set seen [dict create $net 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SCD" && $master in $::scan_masters} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && $master eq "sg13g2_dllrq_1" && [string match scan_lockup* [$inst getName]]} {
        lappend found [list lockup $inst]
      } elseif {$pin eq "A1" && [$inst getName] eq "u_core.u_dft.u_scan_mux$chain"} {
        lappend found [list end $inst]
      } elseif {[passes $master]} {
        set next [output_net $inst]
        if {$next ne "NULL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# Whether a net reaches the pad within a few plain gates (boundary-scan mux and buffers).
proc reaches_pad {net pad depth} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[$inst getName] eq $pad} {
      return 1
    }
    set master [$inst getMaster]
    if {$depth > 0 && [$master isCore] && [$master findMTerm CLK] eq "NULL" && [output_net $inst] ne "NULL"} {
      if {[reaches_pad [output_net $inst] $pad [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

set lengths {}
set traced [dict create]
set on_chains 0
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[[find_inst u_pad_li_data_$chain] findITerm p2c] getNet]
  set order {}
  set length 0
  set problem ""
  while {$problem eq ""} {
    set found [next_elements $net $chain]
    if {[llength $found] != 1} {
      set problem "[llength $found] chain elements after net [$net getName]"
      break
    }
    lassign [lindex $found 0] kind inst
    if {$kind eq "end"} {
      if {![reaches_pad [output_net $inst] u_pad_lo_data_$chain 3]} {
        set problem "u_scan_mux$chain does not reach u_pad_lo_data_$chain"
      }
      break
    }
    if {[llength $order] > 10000} {
      set problem "no end after 10000 elements"
      break
    }
    lappend order [list $kind [plain [$inst getName]]]
    if {$kind eq "flop"} {
      incr length
    }
    set net [[$inst findITerm Q] getNet]
  }
  check {$problem eq ""} "chain $chain runs from li_data\[$chain\] to lo_data\[$chain\], $length flops $problem"
  lappend lengths $length
  dict set traced $chain $order
  incr on_chains $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
check {$shortest > 0 && $spread <= 2.0} [format "chain lengths %d to %d flops, spread %.2f%% of the shortest, 2%% allowed" \
  $shortest $longest $spread]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::scan_masters} {
    incr scan_flops
  }
}
puts "      $on_chains of $scan_flops scan flops on the chains, lengths $lengths"

# SPARE CELLS
# Spare cells of revision C and later are named spare_*. They count in the cell area and utilization above, and a
# spare flop stays off the chains until a metal-only ECO takes it.
set chained [dict create]
dict for {chain order} $traced {
  foreach element $order {
    dict set chained [lindex $element 1] 1
  }
}
set spare_cells 0
set spare_area 0.0
set spare_flops 0
set spare_flops_chained 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  incr spare_cells
  set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
  if {[[$inst getMaster] getName] in $::scan_masters} {
    incr spare_flops
    if {[dict exists $chained [plain [$inst getName]]]} {
      incr spare_flops_chained
    }
  }
}
check {$on_chains + $spare_flops - $spare_flops_chained == $scan_flops} [format \
  "every scan flop but the free spares is on a chain (spare cells spare_*: %d, %.0f um2 in the cell area, %d flops, %d of them on chains)" \
  $spare_cells $spare_area $spare_flops $spare_flops_chained]

# The description handed off with the design must give the traced lengths and lockup counts, and list the same
# elements in the same order.
set listed [dict create]
set declared_length [dict create]
set declared_lockups [dict create]
set chain -1
set unread {}
set file [open $description]
while {[gets $file line] >= 0} {
  if {[regexp {^chain (\d+) .* length (\d+) lockups (\d+)$} $line -> chain declared latches]} {
    dict set listed $chain {}
    dict set declared_length $chain $declared
    dict set declared_lockups $chain $latches
  } elseif {[regexp {^  (flop|lockup) (\S+)} $line -> kind name] && $chain >= 0} {
    dict lappend listed $chain [list $kind [plain $name]]
  } elseif {[string trim $line] ne "" && ![string match #* $line]} {
    lappend unread $line
  }
}
close $file
set differing {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $listed $chain] || [dict get $listed $chain] ne [dict get $traced $chain]
      || [dict get $declared_length $chain] != [lindex $lengths $chain]
      || [dict get $declared_lockups $chain] != [llength [lsearch -all -index 0 [dict get $traced $chain] lockup]]} {
    lappend differing $chain
  }
}
check {[llength $unread] == 0 && [llength $differing] == 0} \
  "the chain description gives the traced lengths, lockups and order (differing: $differing, unread lines: [llength $unread])"

if {$failures > 0} {
  puts "LAYOUT CHECK FAIL: $failures problems in $database"
  exit 2
}
puts "LAYOUT CHECK PASS: $database"
