# MACROS BY MASTER
proc macros_of {master_name} {
  set names {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Positions go onto the site and row grid away from the edge that they are measured from, so no channel shrinks.
proc place_ram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$::block findInst $name] setPlacementStatus FIRM
}

set banks [macros_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set transposer [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set compositor [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
if {[llength $banks] != 8 || [llength $transposer] != 2 || [llength $compositor] != 2} {
  error "macros: expected 8 banks, 2 transposer and 2 compositor RAMs, found $banks $transposer $compositor"
}

# Every RAM has its pins on the bottom edge in R0, so R0 faces them down and MX faces them up.
set bank_width 685.49
set bank_height 219.77

# LINE BUFFER
# Banks k and k+4 hold the two row parities of one column group and are read together, so they form a pair.
# In each pair the even bank sits on top facing down and the odd bank below facing up, across one channel.
set column_left [expr {$core_left + $::env(EDGE_CHANNEL)}]
set column_right [expr {$column_left + $bank_width + $::env(BANK_COLUMN_GAP)}]
set row_top [expr {$core_top - $::env(EDGE_CHANNEL)}]

foreach row {{0 1} {2 3}} {
  foreach pair $row x [list $column_left $column_right] {
    set upper_y [snap_down [expr {$row_top - $bank_height}] 3.78]
    set lower_y [snap_down [expr {$upper_y - $::env(BANK_CHANNEL) - $bank_height}] 3.78]
    place_ram [lindex $banks $pair] [snap $x 0.48] $upper_y R0
    place_ram [lindex $banks [expr {$pair + 4}]] [snap $x 0.48] $lower_y MX
  }
  set row_top [expr {$lower_y - $::env(BANK_BACK_GAP)}]
}

# TRANSPOSER AND COMPOSITOR
# All four face up. The transposer RAMs sit on the south edge beside link receive, the compositor pair above them.
set ram_left [snap_up [expr {$core_left + $::env(EDGE_CHANNEL)}] 0.48]
set row_y [snap_up [expr {$core_bottom + $::env(EDGE_CHANNEL)}] 3.78]
foreach name [lreverse $transposer] {
  place_ram $name $ram_left $row_y MX
  set row_y [snap_up [expr {$row_y + 136.97 + $::env(RAM_CHANNEL)}] 3.78]
}
place_ram [lindex $compositor 0] $ram_left $row_y MX
place_ram [lindex $compositor 1] [snap_up [expr {$ram_left + 416.64 + $::env(RAM_GAP)}] 0.48] $row_y MX

set ram_right [expr {$ram_left + 2 * 416.64 + $::env(RAM_GAP) + $::env(MACRO_HALO)}]
if {$ram_right > $notch_left} {
  error "macros: the compositor RAMs reach [format %.1f $ram_right] um, past the notch at $notch_left um"
}
