# PAD ROWS
set pad_width 80.0
make_fake_io_site -name pad_corner_site -width 180 -height 180
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite -corner_site pad_corner_site \
  -offset $::env(IO_OFFSET)

set row_start [expr {$::env(IO_OFFSET) + $pad_length}]
set row_end [expr {$die - $::env(IO_OFFSET) - $pad_length}]

# Pads of a group stand at equal pitch over their span, so every pad keeps a filler on each side.
proc spread_pads {row names start end} {
  set count [llength $names]
  set pitch [expr {($end - $start) / $count}]
  if {$pitch < $::pad_width + $::env(SUPPLY_PAD_GAP)} {
    error "pads: $count pads of $row do not fit between $start and $end um"
  }
  set index 0
  foreach name $names {
    set centre [expr {$start + ($index + 0.5) * $pitch}]
    place_pad -row $row -location [expr {round($centre - $::pad_width / 2.0)}] u_pad_$name
    incr index
  }
}

# SIGNAL AND SUPPLY PADS
spread_pads IO_WEST $::env(PADS_WEST) $row_start $row_end
spread_pads IO_NORTH $::env(PADS_NORTH) $row_start $row_end
spread_pads IO_SOUTH $::env(PADS_SOUTH_CORE) $row_start $notch_left
spread_pads IO_SOUTH $::env(PADS_SOUTH_NOTCH) $notch_left $row_end
spread_pads IO_EAST $::env(PADS_EAST_NOTCH) $row_start $notch_top
spread_pads IO_EAST $::env(PADS_EAST_CORE) $notch_top $row_end

set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pads: not in the pad lists: $unplaced"
}

# CORNERS, FILLERS AND BOND PADS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLERS)
}
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows
