source [file dirname [info script]]/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# AREAS
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE AND DIE
# The core side follows from (cells + macros) / (core rectangle - notch), with the notch a fixed share of the
# rectangle. Rows are 3.78 um and sites 0.48 um, so the corners are snapped to both.
set notch_share [expr {$::env(NOTCH_WIDTH) * $::env(NOTCH_HEIGHT)}]
set needed [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set side_for_cells [expr {sqrt($needed / (1.0 - $notch_share))}]

# Each pad group needs its slots within its span of the pad row, which grows with the core side.
set slot [expr {80.0 + $::env(SUPPLY_PAD_GAP)}]
set margin $::env(CORE_MARGIN)
set width $::env(NOTCH_WIDTH)
set height $::env(NOTCH_HEIGHT)
set side_for_pads 0.0
foreach {group share extra} [list \
    PADS_WEST 1.0 [expr {2 * $margin}] \
    PADS_NORTH 1.0 [expr {2 * $margin}] \
    PADS_SOUTH_CORE [expr {1.0 - $width}] $margin \
    PADS_SOUTH_NOTCH $width $margin \
    PADS_EAST_NOTCH $height $margin \
    PADS_EAST_CORE [expr {1.0 - $height}] $margin] {
  set side_for_group [expr {([llength $::env($group)] * $slot - $extra) / $share}]
  set side_for_pads [expr {max($side_for_pads, $side_for_group)}]
}
set side [expr {10.0 * ceil(max($side_for_cells, $side_for_pads) / 10.0)}]
set pad_length 180.0
set edge [expr {$::env(IO_OFFSET) + $pad_length + $::env(CORE_MARGIN)}]
set die [expr {$side + 2.0 * $edge}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step) * $step}]
}

set core_left [snap $edge 0.48]
set core_bottom [snap $edge 3.78]
set core_right [snap [expr {$core_left + $side}] 0.48]
set core_top [snap [expr {$core_bottom + $side}] 3.78]
set notch_left [snap_up [expr {$core_right - $::env(NOTCH_WIDTH) * $side}] 0.48]
set notch_top [snap_down [expr {$core_bottom + $::env(NOTCH_HEIGHT) * $side}] 3.78]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die 0 $die $die 0 $die] \
  -core_area [list $core_left $core_bottom $notch_left $core_bottom $notch_left $notch_top \
    $core_right $notch_top $core_right $core_top $core_left $core_top]

# The notch is kept as a block property, so that later stages and the floorplan check read one box.
odb::dbStringProperty_create $block notch [lmap value [list $notch_left $core_bottom $core_right $notch_top] {
  format %.3f $value
}]

# TRACKS
# Metal1 to Metal5 follow the cell grid (0.48 um across, 0.42 um up), not the stock tracks.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SUPPLY NETS
# The pad ring's own rails join the core and I/O supplies here, before connect_by_abutment would give them nets
# of their own.
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -power -pin_pattern {^iovdd$}
add_global_connection -net IOVSS -ground -pin_pattern {^iovss$}

source $flow_dir/pads.tcl
source $flow_dir/macros.tcl

# ROWS
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# REPORT
set usable [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
  - ($core_right - $notch_left) * ($notch_top - $core_bottom)}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "side_for_cells_um   %.1f" $side_for_cells]
puts $report [format "side_for_pads_um    %.1f" $side_for_pads]
puts $report [format "die_um              %.2f x %.2f" $die $die]
puts $report [format "core_um             %.2f %.2f %.2f %.2f" $core_left $core_bottom $core_right $core_top]
puts $report [format "notch_um            %.2f %.2f %.2f %.2f" $notch_left $core_bottom $core_right $notch_top]
puts $report [format "notch_share         %.3f" [expr {($core_right - $notch_left) * ($notch_top - $core_bottom) \
  / (($core_right - $core_left) * ($core_top - $core_bottom))}]]
puts $report [format "cell_area_um2       %.0f" $cell_area]
puts $report [format "macro_area_um2      %.0f" $macro_area]
puts $report [format "usable_core_um2     %.0f" $usable]
puts $report [format "utilization_pct     %.1f (synthesized cells)" [expr {100.0 * ($cell_area + $macro_area) / $usable}]]
puts $report [format "utilization_pct     %.1f (cells grown by %s)" \
  [expr {100.0 * ($cell_area * $::env(CELL_GROWTH) + $macro_area) / $usable}] $::env(CELL_GROWTH)]
close $report
puts [exec cat $report_dir/floorplan.txt]

save_stage floorplan
