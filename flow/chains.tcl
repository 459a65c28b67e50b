source [file dirname [info script]]/setup.tcl

load_stage place
set block [ord::get_db_block]
set master_of [dict create]
foreach name {sg13g2_dllrq_1 sg13g2_tiehi sg13g2_buf_8} {
  dict set master_of $name [[ord::get_db] findMaster $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {name pin} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "chains: no instance $name"
  }
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_$pin"]
    $term connect $net
  }
  return $net
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [dict get $::master_of $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# CLOCK TREES
# Each scan flop keeps its domain and moves to its group's gate in that domain. Link transmit and the lo_clk
# forward hang on link gate 3 behind a root buffer of their own, the east tree, while link gate 3 itself serves
# the receive flops of group 3 on the west tree like the other link gates.
set dft u_core.u_dft
set east_gate $dft.u_link_gate3.u_cell
set east_gate_net [output_net $east_gate GCLK]
lassign [centre [find_inst $east_gate]] x y
set east_root [new_cell sg13g2_buf_8 link_east_root $x $y]
set east_net [odb::dbNet_create $block link_east_clock]
foreach term [$east_gate_net getITerms] {
  if {[$term isOutputSignal]} {
    continue
  }
  $term disconnect
  $term connect $east_net
}
[$east_root findITerm A] connect $east_gate_net
[$east_root findITerm X] connect $east_net

set tree_of_driver [dict create \
  $dft.u_core_gate0.u_cell core \
  $dft.u_link_gate0.u_cell link_west \
  link_east_root link_east \
  $dft.u_apb_gate0.u_cell apb]
foreach group {0 1 2 3} {
  foreach domain {core link apb} {
    dict set clock_net $domain $group [output_net $dft.u_${domain}_gate$group.u_cell GCLK]
  }
  dict set clock_net link_west $group [dict get $clock_net link $group]
  dict set clock_net link_east $group $east_net
}

# SCAN FLOPS
set flops {}
set unchained {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP)} {
    continue
  }
  set driver [[$inst findITerm CLK] getNet]
  set tree ""
  foreach term [$driver getITerms] {
    if {[$term isOutputSignal] && [dict exists $tree_of_driver [[$term getInst] getName]]} {
      set tree [dict get $tree_of_driver [[$term getInst] getName]]
    }
  }
  # Status synchronizers into the TAP run on jtag_tck, which scan test holds low, so they stay out of the chains.
  if {$tree eq ""} {
    lappend unchained [$inst getName]
    continue
  }
  dict set tree_of $inst $tree
  lappend flops $inst
}
set total [llength $flops]

# GROUPS
# Groups are horizontal bands, group 0 in the south, each with a quarter of the scan flops. The west link pads run
# from li_data[0] in the south to li_data[15] in the north, so the receive flop behind each pad mostly lies in its
# chain's band already, and one that does not is put there. The east tree's flops all go to group 3, the group of
# the east tree's gate.
set forced [dict create]
foreach inst $flops {
  if {[dict get $tree_of $inst] eq "link_east"} {
    dict set forced $inst 3
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  set input_net [[[find_inst u_pad_li_data_$chain] findITerm p2c] getNet]
  dict set chain_input $chain $input_net
  foreach term [$input_net getITerms] {
    if {[$term isInputSignal] && [dict exists $tree_of [$term getInst]] && [[$term getMTerm] getName] eq "D"} {
      dict set forced [$term getInst] [expr {$chain / 4}]
    }
  }
}

proc assign_bands {flops forced} {
  set count {0 0 0 0}
  dict for {inst group} $forced {
    lset count $group [expr {[lindex $count $group] + 1}]
  }
  set free {}
  foreach inst $flops {
    if {![dict exists $forced $inst]} {
      lappend free [list $inst {*}[centre $inst]]
    }
  }
  set total [llength $flops]
  set group 0
  set group_of $forced
  foreach entry [lsort -integer -index 2 $free] {
    set inst [lindex $entry 0]
    while {$group < 3 && [lindex $count $group] >= ($group + 1) * $total / 4 - $group * $total / 4} {
      incr group
    }
    dict set group_of $inst $group
    lset count $group [expr {[lindex $count $group] + 1}]
  }
  return [list $group_of $count]
}
lassign [assign_bands $flops $forced] group_of count

# The shift constraints time an APB pin against the one group that its registers sit in, as the specification asks
# for APB pins in scan test. Every APB register therefore joins the group that holds most of them by location.
set apb_votes {0 0 0 0}
foreach inst $flops {
  if {[dict get $tree_of $inst] eq "apb"} {
    set group [dict get $group_of $inst]
    lset apb_votes $group [expr {[lindex $apb_votes $group] + 1}]
  }
}
set apb_group [lsearch -exact $apb_votes [tcl::mathfunc::max {*}$apb_votes]]
foreach inst $flops {
  if {[dict get $tree_of $inst] eq "apb" && ![dict exists $forced $inst]} {
    dict set forced $inst $apb_group
  }
}
lassign [assign_bands $flops $forced] group_of count
puts "chains: APB registers by group before forcing $apb_votes, all put in group $apb_group"

# CHAIN ORDER
# A chain is a quarter of its group's band by height. Inside it the flops go tree by tree, west tree first and east
# tree last, and each tree's flops run west to east in 40 um strips, up and down in turn.
proc by_location {insts} {
  set strip [dbu 40]
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set column [expr {$x / $strip}]
    lappend keyed [list $inst $column [expr {$column % 2 ? -$y : $y}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

set tree_order {link_west core apb link_east}
for {set group 0} {$group < 4} {incr group} {
  set members {}
  foreach inst $flops {
    if {[dict get $group_of $inst] == $group} {
      lappend members [list $inst {*}[centre $inst]]
    }
  }
  set members [lsort -integer -index 2 $members]
  set size [llength $members]
  for {set part 0} {$part < 4} {incr part} {
    set chain [expr {4 * $group + $part}]
    set slice [lrange $members [expr {$part * $size / 4}] [expr {($part + 1) * $size / 4 - 1}]]
    set order {}
    foreach tree $tree_order {
      set insts {}
      foreach entry $slice {
        if {[dict get $tree_of [lindex $entry 0]] eq $tree} {
          lappend insts [lindex $entry 0]
        }
      }
      lappend order {*}[by_location $insts]
    }
    dict set chains $chain $order
  }
}

# CLOCKS AND SCAN ENABLES
foreach inst $flops {
  set group [dict get $group_of $inst]
  set clock [[$inst findITerm CLK] getNet]
  set wanted [dict get $clock_net [dict get $tree_of $inst] $group]
  if {$clock ne $wanted} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $wanted
  }
  [$inst findITerm SCE] disconnect
  [$inst findITerm SCE] connect [output_net $dft.u_scan_enable_and$group X]
}

# STITCHING
# A lockup latch goes where a chain passes from one clock tree to the next. It is open while the tree that it
# follows is low, so the next flop takes the old bit even when its own tree is late.
set lockups 0
set lockups_of [dict create]
dict for {chain order} $chains {
  set group [expr {$chain / 4}]
  set previous ""
  set from [dict get $chain_input $chain]
  foreach inst $order {
    if {$previous ne "" && [dict get $tree_of $previous] ne [dict get $tree_of $inst]} {
      set x [[$previous getBBox] xMin]
      set y [[$previous getBBox] yMin]
      set latch [new_cell sg13g2_dllrq_1 scan_lockup$lockups $x $y]
      set tie [new_cell sg13g2_tiehi scan_lockup${lockups}_tie $x $y]
      set high [odb::dbNet_create $block scan_lockup${lockups}_high]
      set through [odb::dbNet_create $block scan_lockup${lockups}_q]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $from
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $through
      set from $through
      dict lappend lockups_of $chain [$latch getName]
      incr lockups
    }
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $from
    set from [[$inst findITerm Q] getNet]
    set previous $inst
  }

  set tie [find_inst $dft.u_scan_tie$chain]
  set old [[$tie findITerm L_LO] getNet]
  set mux_input [[find_inst $dft.u_scan_mux$chain] findITerm A1]
  $mux_input disconnect
  $mux_input connect $from
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $old
}

global_connect

# REPAIR
# The scan enables, scan inputs and chain ends switch only in test mode, so the func constraints hold them constant.
# They are repaired against the shift constraints, then the ties that synthesis shares widely are split.
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 -max_fanout 8 sg13g2_tiehi/L_HI
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage chains
write_def $build_dir/chains.def

# HAND-OFF
set file [open $build_dir/scan_chains.txt w]
puts $file "# Scan chains of overfall, written by flow/chains.tcl from the placed database. Do not edit."
puts $file "# Chain k shifts in on li_data\[k\] and out on lo_data\[k\] through u_core.u_dft.u_scan_mux<k> (A1)."
puts $file "# Flops are listed from scan input to scan output. A lockup latch (sg13g2_dllrq_1) is listed where it stands."
puts $file "# Length counts scan flops only."
dict for {chain order} $chains {
  set group [expr {$chain / 4}]
  puts $file ""
  puts $file [format "chain %d group %d in li_data\[%d\] out lo_data\[%d\] length %d lockups %d" $chain $group \
    $chain $chain [llength $order] [llength [dict get [dict merge [dict create $chain {}] $lockups_of] $chain]]]
  set previous ""
  set lockup_index 0
  foreach inst $order {
    if {$previous ne "" && [dict get $tree_of $previous] ne [dict get $tree_of $inst]} {
      puts $file "  lockup [lindex [dict get $lockups_of $chain] $lockup_index]"
      incr lockup_index
    }
    puts $file "  flop [$inst getName] [dict get $tree_of $inst]"
    set previous $inst
  }
}
close $file

set report [open $report_dir/chains.txt w]
set lengths {}
dict for {chain order} $chains {
  lappend lengths [llength $order]
}
puts $report "scan_flops        $total"
puts $report "group_flops       $count"
puts $report "apb_group         $apb_group"
puts $report "chain_lengths     $lengths"
puts $report [format "length_spread_pct %.2f" \
  [expr {100.0 * ([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]]
puts $report "lockup_latches    $lockups"
puts $report "unchained_flops   [llength $unchained]"
foreach name [lsort $unchained] {
  puts $report "  $name"
}
close $report
puts [exec cat $report_dir/chains.txt]
