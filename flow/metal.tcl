source [file dirname [info script]]/setup.tcl

# Revision C1's functional change, made on revision C's final database in metal alone. Every gate and flop is a
# spare of C's islands, found by query, every net that it loads is chosen by room, and no cell is added, removed,
# moved or resized.
read_db $::env(METAL_START)
set block [ord::get_db_block]
source $flow_dir/eco_record.tcl
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set record [open $report_dir/metal_edits.txt w]
puts $record "# Edits of the metal-only ECO on [file normalize $::env(METAL_START)], written by flow/metal.tcl."
puts $record "# kind, object, nets or cell, reason"
set fanout_limit $::env(CTS_CLUSTER_SIZE)

proc iterm {name pin} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name in the start database"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "metal: $name has no pin $pin"
  }
  return $term
}

proc pin_net {name pin} {
  set net [[iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: $name/$pin is not connected"
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_cell {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "metal: [$net getName] has no driver"
  }
  return [$driver getInst]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# Loads as sign-off counts them, antenna diodes left out.
proc sinks {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [master_of [$term getInst]] ne $::env(ANTENNA_CELL)} {
      incr count
    }
  }
  return $count
}

proc with_room {net reason} {
  if {[sinks $net] >= $::fanout_limit} {
    error "metal: [$net getName] has [sinks $net] loads, no room for $reason"
  }
  return $net
}

# The input of a cell that is not the given net.
proc other_input {inst pins net} {
  foreach pin $pins {
    set other [[$inst findITerm $pin] getNet]
    if {$other ne $net} {
      return $other
    }
  }
  error "metal: [$inst getName] has no input besides [$net getName]"
}

# SPARES
# A spare is free while its output is open. It is taken from the island nearest the point, and its inputs leave
# their tie nets as they are connected.
set taken {}
proc take_spare {kind x y reason} {
  set best ""
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\\d+_\\d+_$kind\\d+\$" $name] || $name in $::taken} {
      continue
    }
    set open 1
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set open 0
      }
    }
    if {!$open} {
      continue
    }
    lassign [center $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no free spare $kind"
  }
  lappend ::taken [$best getName]
  puts $::record [format "used %s %s, %.0f um from its anchor, %s" [$best getName] [master_of $best] \
    [microns [expr {round($best_distance)}]] $reason]
  return $best
}

proc connect {inst pin net reason} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    $term disconnect
  }
  $term connect $net
  puts $::record "connected [$inst getName]/$pin to [$net getName][expr {$old ne "NULL" ? " from [$old getName]" : ""}], $reason"
}

proc new_net {name inst pin} {
  set net [odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "metal: net $name exists"
  }
  [$inst findITerm $pin] connect $net
  puts $::record "drove $name from [$inst getName]/$pin"
  return $net
}

# An island's high tie, which has room, for the inputs that must be held at one.
proc island_high {inst} {
  regexp {^(spare_\d+_\d+)_} [$inst getName] -> island
  set net [[find_inst ${island}_tiehi0] findITerm L_HI]
  return [with_room [$net getNet] "a tie high in $island"]
}

# TREES
# A clock, reset or scan enable tree is walked up through its buffers to its root and down again, and the net
# that drives the given pin with room and stands nearest the point is taken.
proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [master_of $inst]]
}

proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc tree_nets {root} {
  set nets [list $root]
  set index 0
  while {$index < [llength $nets]} {
    foreach term [[lindex $nets $index] getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
    incr index
  }
  return $nets
}

# With no pin given, every net of the tree serves.
proc nearest_branch {net pin x y reason} {
  set best ""
  foreach candidate [tree_nets [tree_root $net]] {
    set drives_pin [expr {$pin eq ""}]
    foreach term [$candidate getITerms] {
      if {[[$term getMTerm] getName] eq $pin && [$term isInputSignal]} {
        set drives_pin 1
      }
    }
    if {!$drives_pin || [sinks $candidate] >= $::fanout_limit} {
      continue
    }
    lassign [center [driver_cell $candidate]] driver_x driver_y
    set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no branch of [[tree_root $net] getName] with room for $reason"
  }
  puts $::record [format "chose %s (%d loads), %.0f um away, for %s" [$best getName] [sinks $best] \
    [microns [expr {round($best_distance)}]] $reason]
  return $best
}

# ANCHORS
# The APB registers' interrupt bits, whose logic the new bits follow.
set regs u_core.u_regs
set status_flop $regs.irq_status\[0\]_reg
set enable_flop $regs.irq_enable\[0\]_reg
lassign [center [find_inst $status_flop]] anchor_x anchor_y

# Address decodes, found where the read multiplexer takes bit 0 of IRQ_STATUS and IRQ_ENABLE.
set status_q [pin_net $status_flop Q]
set enable_q [pin_net $enable_flop Q]
set select_status ""
foreach term [$status_q getITerms] {
  if {[master_of [$term getInst]] eq "sg13g2_nand2_1"} {
    set select_status [other_input [$term getInst] {A B} $status_q]
  }
}
set select_enable ""
foreach term [$enable_q getITerms] {
  if {[master_of [$term getInst]] eq "sg13g2_a22oi_1" && [[$term getMTerm] getName] eq "B1"} {
    set select_enable [[[$term getInst] findITerm B2] getNet]
  }
}
if {$select_status eq "" || $select_enable eq ""} {
  error "metal: the read decodes of IRQ_STATUS and IRQ_ENABLE were not found"
}

# Write strobes, low active, on the status bit's clear (o21ai A2 under the next-state o21ai's B1) and on the
# enable bit's load (o21ai A2).
set status_next [driver_cell [pin_net $status_flop D]]
set status_hold [driver_cell [[$status_next findITerm B1] getNet]]
set write_status_n [[$status_hold findITerm A2] getNet]
set write_enable_n [[[driver_cell [pin_net $enable_flop D]] findITerm A2] getNet]

# apb_pwdata[2] after its hold delay, and its inverse from the inverter that it drives.
set pwdata_pad [[[find_inst u_pad_apb_pwdata_2] findITerm p2c] getNet]
set pwdata ""
foreach term [$pwdata_pad getITerms] {
  if {[regexp {^sg13g2_dlygate} [master_of [$term getInst]]]} {
    set pwdata [[[$term getInst] findITerm X] getNet]
  }
}
if {$pwdata eq ""} {
  error "metal: no hold delay on apb_pwdata\[2\]"
}
set pwdata_n ""
foreach term [$pwdata getITerms] {
  if {[master_of [$term getInst]] eq "sg13g2_inv_1"} {
    set pwdata_n [[[$term getInst] findITerm Y] getNet]
  }
}
set pwdata_n [nearest_branch $pwdata_n "" $anchor_x $anchor_y "inverted apb_pwdata\[2\]"]

# apb_paddr[0] after its hold delay, and the decode of apb_paddr[7:1] as zero that the ID and REVISION reads
# share. The STATUS read's a21o takes that decode beside busy_seen.
set paddr_pad [[[find_inst u_pad_apb_paddr_0] findITerm p2c] getNet]
set paddr ""
foreach term [$paddr_pad getITerms] {
  if {[regexp {^sg13g2_dlygate} [master_of [$term getInst]]]} {
    set paddr [[[$term getInst] findITerm X] getNet]
  }
}
if {$paddr eq ""} {
  error "metal: no hold delay on apb_paddr\[0\]"
}
set paddr [nearest_branch $paddr "" $anchor_x $anchor_y "apb_paddr\[0\]"]
set low_page ""
foreach term [[pin_net $regs.u_busy_sync.second_stage_reg Q] getITerms] {
  if {[master_of [$term getInst]] eq "sg13g2_a21o_1" && [[$term getMTerm] getName] eq "A1"} {
    set low_page [[[$term getInst] findITerm B1] getNet]
  }
}
if {$low_page eq ""} {
  error "metal: the decode of apb_paddr\[7:1\] was not found"
}
puts $record "found decodes [$select_status getName] (IRQ_STATUS), [$select_enable getName] (IRQ_ENABLE),\
 [$low_page getName] (ID and REVISION), write strobes [$write_status_n getName], [$write_enable_n getName],\
 apb_pwdata\[2\] [$pwdata getName] and [$pwdata_n getName], apb_paddr\[0\] [$paddr getName]"
foreach net [list $select_status $select_enable $low_page $write_status_n $write_enable_n $pwdata $pwdata_n $paddr] {
  with_room $net "the new logic"
}

# NEW FLOPS
# Three spare flops nearest the interrupt registers, each on the apb_pclk leaf, APB reset branch and APB group
# scan enable branch with room nearest to it.
set bist_seen [pin_net $regs.u_bist_sync.second_stage_reg Q]
set flop_previous [take_spare flop $anchor_x $anchor_y "bist_seen_previous_reg, STATUS.BIST one cycle late"]
set flop_status [take_spare flop $anchor_x $anchor_y "irq_status\[2\]_reg, BIST_END"]
set flop_enable [take_spare flop $anchor_x $anchor_y "irq_enable\[2\]_reg"]
set new_flops [list $flop_previous $flop_status $flop_enable]
foreach flop $new_flops {
  lassign [center $flop] x y
  connect $flop CLK [nearest_branch [pin_net $status_flop CLK] CLK $x $y "[$flop getName] clock"] "apb_pclk leaf"
  connect $flop RESET_B [nearest_branch [pin_net $status_flop RESET_B] RESET_B $x $y "[$flop getName] reset"] "APB reset"
  connect $flop SCE [nearest_branch [pin_net $status_flop SCE] SCE $x $y "[$flop getName] scan enable"] \
    "scan enable of the APB registers' group"
}
set previous [new_net u_core.u_regs.bist_seen_previous $flop_previous Q]
set status [new_net u_core.u_regs.irq_status\[2\] $flop_status Q]
set enable [new_net u_core.u_regs.irq_enable\[2\] $flop_enable Q]

# BIST_END
# bist_seen_previous takes the synchronized status through a spare delay, since both flops share a clock and the
# new one may sit on a later leaf.
lassign [center $flop_previous] x y
set delay [take_spare delay $x $y "hold delay on bist_seen_previous"]
connect $delay A [with_room $bist_seen "the hold delay"] "synchronized STATUS.BIST"
connect $flop_previous D [new_net u_core.u_regs.bist_seen_delayed $delay X] "bist_seen_previous <= bist_seen"

lassign [center $flop_status] x y
set inverter [take_spare inv $x $y "bist_seen inverted"]
connect $inverter A [with_room $bist_seen "the inverter"] "bist_end = bist_seen_previous & !bist_seen"
set bist_seen_n [new_net u_core.u_regs.bist_seen_n $inverter Y]

set clear_gate [take_spare nor $x $y "clear of IRQ_STATUS bit 2"]
connect $clear_gate A $write_status_n "irq_clear\[2\] = write of IRQ_STATUS & pwdata\[2\]"
connect $clear_gate B $pwdata_n "irq_clear\[2\]"
set clear [new_net u_core.u_regs.irq_clear\[2\] $clear_gate Y]
set keep_gate [take_spare nor $x $y "clear inverted"]
connect $keep_gate A $clear "nor2 as an inverter"
connect $keep_gate B $clear "nor2 as an inverter"
set keep [new_net u_core.u_regs.irq_clear_n\[2\] $keep_gate Y]

set next_gate [take_spare aoi $x $y "next state of IRQ_STATUS bit 2, inverted"]
connect $next_gate A1 $previous "bist_end"
connect $next_gate A2 $bist_seen_n "bist_end"
connect $next_gate B1 $status "held status"
connect $next_gate B2 $keep "held unless cleared"
set status_next_n [new_net u_core.u_regs.irq_status_next_n\[2\] $next_gate Y]
set next_inverter [take_spare nand $x $y "next state of IRQ_STATUS bit 2"]
connect $next_inverter A $status_next_n "nand2 as an inverter"
connect $next_inverter B $status_next_n "nand2 as an inverter"
set status_next [new_net u_core.u_regs.irq_status_next\[2\] $next_inverter Y]
connect $flop_status D $status_next "irq_status\[2\] <= irq_status_next\[2\]"

# IRQ_ENABLE BIT 2
lassign [center $flop_enable] x y
set enable_gate [take_spare mux $x $y "next state of IRQ_ENABLE bit 2"]
connect $enable_gate A0 $pwdata "written value"
connect $enable_gate A1 $enable "held value"
connect $enable_gate S $write_enable_n "write strobe of IRQ_ENABLE, low active"
set enable_next [new_net u_core.u_regs.irq_enable_next\[2\] $enable_gate X]
connect $flop_enable D $enable_next "irq_enable\[2\] <= irq_enable_next\[2\]"

# IRQ
# irq is registered from the next status and enable, so bit 2's pair is ORed into its D.
set irq_flop $regs.irq_reg
lassign [center [find_inst $irq_flop]] x y
set irq_old [pin_net $irq_flop D]
set irq_gate [take_spare aoi $x $y "irq with bit 2, inverted"]
connect $irq_gate A1 $status_next "bit 2 pending"
connect $irq_gate A2 $enable_next "bit 2 enabled"
connect $irq_gate B1 $irq_old "bits 1 and 0"
connect $irq_gate B2 [island_high $irq_gate] "tie high"
set irq_next_n [new_net u_core.u_regs.irq_next_n $irq_gate Y]
set irq_inverter [take_spare nand $x $y "irq with bit 2"]
connect $irq_inverter A $irq_next_n "nand2 as an inverter"
connect $irq_inverter B $irq_next_n "nand2 as an inverter"
connect [find_inst $irq_flop] D [new_net u_core.u_regs.irq_next $irq_inverter Y] "irq <= |(irq_status_next & irq_enable_next)"

# READS
# prdata[n] loads ~(~(read_value[n] & read) ...) through an o21ai whose B1 is a nand2 of the read value and the
# read strobe, which all bits share. The read value of bits 2 and 1 is ORed with the new terms by a spare mux
# that passes a tie high where the term is set.
proc read_value_net {bit} {
  set gate [driver_cell [pin_net u_core.u_regs.prdata\[$bit\]_reg D]]
  return [driver_cell [[$gate findITerm B1] getNet]]
}
set read_nand(2) [read_value_net 2]
set read_nand(1) [read_value_net 1]
set strobe ""
foreach pin {A B} {
  set net [[$read_nand(2) findITerm $pin] getNet]
  foreach other {A B} {
    if {[[$read_nand(1) findITerm $other] getNet] eq $net} {
      set strobe $net
    }
  }
}
if {$strobe eq ""} {
  error "metal: prdata\[2\] and prdata\[1\] share no read strobe"
}

lassign [center [find_inst u_core.u_regs.prdata\[2\]_reg]] x y
set term_gate [take_spare aoi $x $y "IRQ_STATUS and IRQ_ENABLE bit 2 reads, inverted"]
connect $term_gate A1 $select_status "IRQ_STATUS read"
connect $term_gate A2 $status "bit 2"
connect $term_gate B1 $select_enable "IRQ_ENABLE read"
connect $term_gate B2 $enable "bit 2"
set term_n [new_net u_core.u_regs.read_bit2_n $term_gate Y]
set value_pin [expr {[[$read_nand(2) findITerm A] getNet] eq $strobe ? "B" : "A"}]
set value_old [[$read_nand(2) findITerm $value_pin] getNet]
set value_mux [take_spare mux $x $y "read value bit 2"]
connect $value_mux A0 [island_high $value_mux] "term set"
connect $value_mux A1 $value_old "term clear"
connect $value_mux S $term_n "bit 2 read term, low active"
connect $read_nand(2) $value_pin [new_net u_core.u_regs.read_value\[2\] $value_mux X] "read value with bit 2 of IRQ_STATUS and IRQ_ENABLE"

lassign [center [find_inst u_core.u_regs.prdata\[1\]_reg]] x y
set decode_gate [take_spare nand $x $y "REVISION read, inverted"]
connect $decode_gate A $low_page "apb_paddr\[7:1\] zero"
connect $decode_gate B $paddr "apb_paddr\[0\]"
set revision_n [new_net u_core.u_regs.read_revision_n $decode_gate Y]
set value_pin [expr {[[$read_nand(1) findITerm A] getNet] eq $strobe ? "B" : "A"}]
set value_old [[$read_nand(1) findITerm $value_pin] getNet]
set value_mux [take_spare mux $x $y "read value bit 1"]
connect $value_mux A0 [island_high $value_mux] "REVISION read"
connect $value_mux A1 $value_old "other reads"
connect $value_mux S $revision_n "REVISION read, low active"
connect $read_nand(1) $value_pin [new_net u_core.u_regs.read_value\[1\] $value_mux X] "REVISION reads 0x03"

# IDCODE
# Revision B captures bit 28 as 0 through a nor2b on A's capture logic, which captured 1. The flop takes A's net
# again, and B's gate is left with an open output.
set tap u_core.u_tap
set version_gate [find_inst $tap.idcode_bit28_gate]
set capture_a [[$version_gate findITerm B_N] getNet]
connect [find_inst $tap.data_shift\[28\]_reg] D $capture_a "IDCODE bit 28 captured as 1, version 3"
set unused [[$version_gate findITerm Y] getNet]
[$version_gate findITerm Y] disconnect
if {[llength [$unused getITerms]] == 0} {
  odb::dbNet_destroy $unused
}
puts $record "opened [$version_gate getName]/Y, no longer loaded"

# SCAN CHAINS
# The new flops go into a chain of the APB registers' group, in one piece after the flop of that group, on the
# same clock tree as its successor, that stands nearest them. The last new flop drives what that flop drove on
# the chain, hold buffers included.
proc chain_first_hop {flop} {
  set start [pin_net $flop Q]
  foreach first [$start getITerms] {
    set term $first
    while {1} {
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      if {$pin eq "SCD" || ([string match scan_lockup* [$inst getName]] && $pin eq "D")
          || ([string match *u_scan_mux* [$inst getName]] && $pin eq "A1")} {
        return $first
      }
      if {![regexp {^sg13g2_(buf|dlygate)} [master_of $inst]] || $pin ne "A"} {
        break
      }
      set next [[[$inst findITerm X] getNet] getITerms]
      set term ""
      foreach candidate $next {
        if {[$candidate isInputSignal]} {
          set term $candidate
          break
        }
      }
      if {$term eq "" || [llength $next] != 2} {
        break
      }
    }
  }
  error "metal: no scan path from $flop"
}

set chains_in [open $::env(METAL_START_CHAINS)]
set chain_lines {}
while {[gets $chains_in line] >= 0} {
  lappend chain_lines $line
}
close $chains_in
set group ""
set chain ""
set previous_flop ""
set candidates {}
foreach line $chain_lines {
  if {[regexp {^chain (\d+) group (\d+) } $line -> chain chain_group]} {
    set previous_flop ""
    continue
  }
  if {[regexp {^  flop (\S+) (\S+)$} $line -> name tree]} {
    set name [string map {\\ {}} $name]
    if {$name eq $status_flop} {
      set group $chain_group
    }
    if {$previous_flop ne "" && [lindex $previous_flop 1] eq $tree} {
      lappend candidates [list [lindex $previous_flop 0] $tree $chain $chain_group]
    }
    set previous_flop [list $name $tree]
  } else {
    set previous_flop ""
  }
}
if {$group eq ""} {
  error "metal: $status_flop is in no chain"
}
set x 0
set y 0
foreach flop $new_flops {
  lassign [center $flop] flop_x flop_y
  set x [expr {$x + $flop_x / 3}]
  set y [expr {$y + $flop_y / 3}]
}
set best ""
foreach candidate $candidates {
  lassign $candidate name tree chain chain_group
  if {$chain_group ne $group || $tree ne "apb"} {
    continue
  }
  lassign [center [find_inst $name]] flop_x flop_y
  set distance [expr {hypot($flop_x - $x, $flop_y - $y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $candidate
    set best_distance $distance
  }
}
if {$best eq ""} {
  error "metal: no apb flop in group $group to stitch after"
}
lassign $best after_flop tree chain
puts $record [format "stitched after %s in chain %s of group %s, %.0f um from the new flops" $after_flop $chain \
  $group [microns [expr {round($best_distance)}]]]
set hop [chain_first_hop $after_flop]
set shift [pin_net $after_flop Q]
foreach flop $new_flops {
  connect $flop SCD $shift "scan chain $chain"
  set shift [[$flop findITerm Q] getNet]
}
set old [$hop getNet]
$hop disconnect
$hop connect $shift
puts $record "connected [[$hop getInst] getName]/[[$hop getMTerm] getName] to [$shift getName] from [$old getName], end of the new flops in chain $chain"

# CHAIN DESCRIPTION
set chains_out [open $build_dir/scan_chains.txt w]
set current ""
foreach line $chain_lines {
  if {[regexp {^(chain (\d+) .* length )(\d+)( lockups .*)$} $line -> head index length tail]} {
    set current $index
    if {$index == $chain} {
      set line "$head[expr {$length + 3}]$tail"
    }
  }
  puts $chains_out [string map {"by flow/mirror.tcl for revision B" "by flow/mirror.tcl for revision B and by flow/metal.tcl for revision C1"} $line]
  if {[regexp {^  flop (\S+) (\S+)$} $line -> name tree] && [string map {\\ {}} $name] eq $after_flop} {
    foreach flop $new_flops {
      puts $chains_out "  flop [$flop getName] $tree"
    }
  }
}
close $chains_out

# TIE NETS
# A tie net whose loads all moved would leave its tie cell with no connection, which the frozen check counts as a
# cell removed (two in r28), and a net of one pin, which the detailed router refuses (DRT-0222). It takes one input
# of a free spare of its island from a tie net of the same level that keeps another load.
foreach net [$block getNets] {
  if {![regexp {^(spare_\d+_\d+)_(low|high)\d+$} [$net getName] -> island level] || [llength [$net getITerms]] != 1} {
    continue
  }
  set moved ""
  foreach inst [$block getInsts] {
    if {![string match ${island}_* [$inst getName]] || [$inst getName] in $taken || $moved ne ""} {
      continue
    }
    foreach term [$inst getITerms] {
      set other [$term getNet]
      if {[$term isInputSignal] && $other ne "NULL" && [regexp "^${island}_${level}\\d+\$" [$other getName]]
          && [llength [$other getITerms]] > 2} {
        $term disconnect
        $term connect $net
        set moved "[$inst getName]/[[$term getMTerm] getName] from [$other getName]"
        break
      }
    }
  }
  if {$moved eq ""} {
    error "metal: no free spare input of $island to keep [$net getName] loaded"
  }
  puts $record "connected $moved to [$net getName], keeps the tie cell loaded"
}

# NO CELL CHANGES
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]
      || [dict get $cells_before $name] ne [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]} {
    error "metal: cell $name was added, moved or changed"
  }
}
if {[dict size $cells_before] != [llength [$block getInsts]]} {
  error "metal: the edit changed the number of cells"
}

# ROUTING
# A net loses its wires when its pins changed, and the router takes only the nets without wires. Antennas are
# avoided by layer change, and a net still in violation takes the nearest spare diode by metal.
set_routing_layers -signal $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
proc unroute_changed {} {
  set changed {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::pins_before $name] || [dict get $::pins_before $name] ne [net_pins $net]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend changed $name
    }
  }
  return $changed
}
set rerouted [unroute_changed]
puts "metal: [llength $rerouted] nets to route"
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report_dir/congestion_metal.rpt
detailed_route -output_drc $report_dir/metal_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set report $report_dir/metal_antennas_$round.txt
  if {[check_antennas -report_file $report] == 0} {
    break
  }
  set violating {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} {
      lappend violating $name
    }
  }
  close $file
  if {[llength $violating] == 0} {
    error "metal: check_antennas found violations that $report does not name"
  }
  foreach name [lsort -unique $violating] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    lassign [center [$driver getInst]] x y
    set diode [take_spare diode $x $y "antenna of $name"]
    [$diode findITerm A] connect $net
    puts $record "connected [$diode getName]/A to $name, antenna"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -congestion_iterations 50 -allow_congestion
  detailed_route -output_drc $report_dir/metal_drc_$round.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
if {[check_antennas -report_file $report_dir/metal_antennas.txt] > 0} {
  error "metal: antenna violations remain after $::env(ANTENNA_ROUNDS) rounds"
}

# Every net that routing changed, the neighbours that the router moved included, against the start's wires.
foreach name $rerouted {
  puts $record "rerouted $name"
}
close $record

save_stage eco
write_verilog -remove_cells $::env(FILL_CELLS) $build_dir/eco.v
