source [file dirname [info script]]/setup.tcl

# Revision B's functional change, made on revision A's final database. Every object is found by A's names, no
# start cell moves, and only the nets whose pins change are routed again.
read_db $::env(MIRROR_START)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
source $flow_dir/eco_record.tcl
set location_before [dict create]
foreach inst [$block getInsts] {
  dict set location_before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

set record [open $report_dir/mirror_edits.txt w]
puts $record "# Edits of the mirror ECO on [file normalize $::env(MIRROR_START)], written by flow/mirror.tcl."
puts $record "# kind, object, cell or pins, reason"

proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc iterm {name pin} {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "mirror: no instance $name in the start database"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "mirror: $name has no pin $pin"
  }
  return $term
}

proc pin_net {name pin} {
  set net [[iterm $name $pin] getNet]
  if {$net eq "NULL"} {
    error "mirror: $name/$pin is not connected"
  }
  return $net
}

proc find_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "mirror: no net $name in the start database"
  }
  return $net
}

proc new_net {name} {
  return [odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name]]
}

# A new cell starts on the cell that it stands beside, and legalisation later moves it to free sites.
proc new_cell {master_name name beside reason} {
  puts "mirror: new $name $master_name beside $beside"
  set inst [odb::dbInst_create $::block [master $master_name] [string map {[ \\[ ] \\]} $name]]
  $inst setLocation {*}[[find_inst $beside] getLocation]
  $inst setPlacementStatus PLACED
  puts $::record "added $name $master_name, $reason"
  return $inst
}

proc reconnect {term net reason} {
  set old [$term getNet]
  $term disconnect
  $term connect $net
  puts $::record "moved [[$term getInst] getName]/[[$term getMTerm] getName] from [$old getName] to [$net getName], $reason"
}

# NEW FLOPS
# Each new bit is a copy of its sibling bit in the same register: the same scan flop with the same reset and scan
# enable, on the sibling's clock leaf where it has room. Synthesis of the patched RTL names the registers as below.
set flops {
  u_core.u_seq.mirror_reg               u_core.u_seq.turn[1]_reg               u_core.u_seq.mirror
  u_core.u_seq.tile[46]_reg             u_core.u_seq.tile[21]_reg              u_core.tile[46]
  u_core.u_xpose.queue_tile[0][46]_reg  u_core.u_xpose.queue_tile[0][21]_reg   u_core.u_xpose.queue_tile[0][46]
  u_core.u_xpose.queue_tile[1][46]_reg  u_core.u_xpose.queue_tile[1][21]_reg   u_core.u_xpose.queue_tile[1][46]
  u_core.u_xpose.queue_tile[2][46]_reg  u_core.u_xpose.queue_tile[2][21]_reg   u_core.u_xpose.queue_tile[2][46]
  u_core.u_xpose.queue_tile[3][46]_reg  u_core.u_xpose.queue_tile[3][21]_reg   u_core.u_xpose.queue_tile[3][46]
}
# A leaf that already drives as many sinks as the kit's fanout limit allows (CTS_CLUSTER_SIZE) passes the new flop
# to the leaf with the most room under the same parent buffer, which has the sibling's domain, group and depth.
proc sinks {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc clock_leaf {sibling} {
  set leaf [pin_net $sibling CLK]
  if {[sinks $leaf] < $::env(CTS_CLUSTER_SIZE)} {
    return $leaf
  }
  set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  set best ""
  foreach term [$parent getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$best eq "" || [sinks $net] < [sinks $best]} {
      set best $net
    }
  }
  if {$best eq "" || [sinks $best] >= $::env(CTS_CLUSTER_SIZE)} {
    error "mirror: no clock leaf with room beside [$leaf getName]"
  }
  return $best
}

set output_of [dict create]
foreach {flop sibling output} $flops {
  set master_name [[[find_inst $sibling] getMaster] getName]
  set inst [new_cell $master_name $flop $sibling "mirror bit beside $sibling"]
  set leaf [clock_leaf $sibling]
  [$inst findITerm CLK] connect $leaf
  puts $record "connected $flop/CLK to [$leaf getName], sibling's leaf [[pin_net $sibling CLK] getName]"
  foreach pin {RESET_B SCE} {
    [$inst findITerm $pin] connect [pin_net $sibling $pin]
  }
  set net [new_net $output]
  [$inst findITerm Q] connect $net
  dict set output_of $flop $net
}

# LOAD LOGIC
# A new flop's D logic is its sibling's with the sibling bit's sources replaced by the mirror's. A gate whose cone
# holds none of the replaced nets is shared, a copy is shared between flops that replace its sources alike, and
# buffers are left out.
proc stops_cone {inst} {
  return [regexp {^sg13g2_(s?df|dl|s?lgcp|IOPad)|^RM_|^bondpad} [[$inst getMaster] getName]]
}

proc sources {net} {
  set name [$net getName]
  if {[dict exists $::sources_memo $name]} {
    return [dict get $::sources_memo $name]
  }
  set result {}
  if {$name in $::replaced} {
    set result [list $name]
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![stops_cone [$driver getInst]]} {
      foreach term [[$driver getInst] getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
          set result [lsort -unique [concat $result [sources [$term getNet]]]]
        }
      }
    }
  }
  dict set ::sources_memo $name $result
  return $result
}

proc clone_net {net} {
  set name [$net getName]
  set key [list $name]
  set relevant 0
  foreach source [sources $net] {
    if {[dict exists $::substitute $source]} {
      lappend key [[dict get $::substitute $source] getName]
      set relevant 1
    } else {
      lappend key -
    }
  }
  if {!$relevant} {
    return $net
  }
  if {[dict exists $::substitute $name]} {
    return [dict get $::substitute $name]
  }
  if {[dict exists $::clone_of $key]} {
    return [dict get $::clone_of $key]
  }
  set inst [[$net getFirstOutput] getInst]
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master_name]} {
    return [clone_net [[$inst findITerm A] getNet]]
  }
  set index [incr ::clone_count]
  set copy [new_cell $master_name mirror_load$index [$inst getName] "copy of [$inst getName] for the mirror bit"]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      [$copy findITerm [[$term getMTerm] getName]] connect [clone_net [$term getNet]]
    } elseif {[$term isOutputSignal]} {
      set output [new_net mirror_load${index}_out]
      [$copy findITerm [[$term getMTerm] getName]] connect $output
    }
  }
  dict set ::clone_of $key $output
  return $output
}

set loads {
  u_core.u_seq.mirror_reg {
    u_core.u_seq.turn[1] u_core.u_seq.mirror
    u_core.receive_data[9] u_core.receive_data[12]
  }
  u_core.u_seq.tile[46]_reg {
    u_core.u_seq.turn[1] u_core.u_seq.mirror
    u_core.tile[21] u_core.tile[46]
  }
}
foreach entry {0 1 2 3} {
  dict set loads u_core.u_xpose.queue_tile[$entry][46]_reg [list \
    u_core.tile[21] u_core.tile[46] \
    u_core.u_xpose.queue_tile[$entry][21] u_core.u_xpose.queue_tile[$entry][46]]
}
set replaced {}
dict for {flop pairs} $loads {
  foreach {from to} $pairs {
    lappend replaced [[find_net $from] getName]
  }
}
set replaced [lsort -unique $replaced]
set sources_memo [dict create]
set clone_of [dict create]
set clone_count 0
foreach {flop sibling output} $flops {
  set substitute [dict create]
  foreach {from to} [dict get $loads $flop] {
    dict set substitute [[find_net $from] getName] [find_net $to]
  }
  puts "mirror: load logic of $flop"
  set data [clone_net [pin_net $sibling D]]
  [[find_inst $flop] findITerm D] connect $data
  puts $record "connected $flop/D to [$data getName], load logic of $sibling"
}

# ISSUED MIRROR BIT
# The transposer reads the descriptor at queue_issue without a register, so the mirror bit is selected there.
set issue_mux [new_cell sg13g2_mux4_1 u_core.u_xpose.mirror_issue_mux u_core.u_xpose.queue_issue[0]_reg \
  "mirror bit of the issued descriptor"]
set mirror_issue [new_net u_core.u_xpose.mirror_issue]
foreach entry {0 1 2 3} {
  [$issue_mux findITerm A$entry] connect [dict get $output_of u_core.u_xpose.queue_tile[$entry][46]_reg]
}
[$issue_mux findITerm S0] connect [pin_net u_core.u_xpose.queue_issue[0]_reg Q]
[$issue_mux findITerm S1] connect [pin_net u_core.u_xpose.queue_issue[1]_reg Q]
[$issue_mux findITerm X] connect $mirror_issue

# PAGE COLUMN
# These nets carry the page column after the swap mux and the turn's inversion (bits 0 of the even and odd
# pixel, and bits 1 to 4, which the two share). Each gets an XOR with the mirror bit in front of all its loads.
# turn[1] also reaches the page row through shared gates, so the edit is made here and not on turn[1]'s loads.
set column_nets {
  u_core.u_xpose.beat_issue[6]
  u_core.u_xpose.beat_issue[4]
  u_core.u_xpose.beat_issue[5]
  u_core.u_xpose.page_column_even[2]
  u_core.u_xpose.page_column_even[3]
  u_core.u_xpose.page_column_even[4]
}
foreach name $column_nets {
  set net [find_net $name]
  set driver [[$net getFirstOutput] getInst]
  set gate [new_cell sg13g2_xor2_1 mirror_column[lsearch -exact $column_nets $name] [$driver getName] "page column $name mirrored"]
  set mirrored [new_net ${name}_mirrored]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      reconnect $term $mirrored "load of the page column"
    }
  }
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $mirror_issue
  [$gate findITerm X] connect $mirrored
}

# IDCODE
# Bits 28 and 29 of the captured IDCODE change from 1 and 0 to 0 and 1. The TAP state is one-hot, with
# Capture-DR in state[12], and synthesis keeps the instruction inverted in bit 1 (it resets to IDCODE, 0010, on
# flops that reset to zero), so IDCODE reads 0000 at the flops' outputs.
set tap u_core.u_tap
set decode [new_cell sg13g2_nor4_1 $tap.idcode_decode_gate $tap.data_shift[28]_reg "IDCODE instruction decode"]
set decode_net [new_net $tap.idcode_decode]
foreach pin {A B C D} bit {0 1 2 3} {
  [$decode findITerm $pin] connect [pin_net $tap.instruction[$bit]_reg Q]
}
[$decode findITerm Y] connect $decode_net
set capture [new_cell sg13g2_and2_1 $tap.idcode_capture_gate $tap.data_shift[28]_reg "IDCODE capture in Capture-DR"]
set capture_net [new_net $tap.idcode_capture]
[$capture findITerm A] connect $decode_net
[$capture findITerm B] connect [pin_net $tap.state[12]_reg Q]
[$capture findITerm X] connect $capture_net

set clear [new_cell sg13g2_nor2b_1 $tap.idcode_bit28_gate $tap.data_shift[28]_reg "IDCODE bit 28 captured as 0"]
set bit28 [new_net $tap.idcode_bit28]
set old [pin_net $tap.data_shift[28]_reg D]
reconnect [iterm $tap.data_shift[28]_reg D] $bit28 "IDCODE version 2"
[$clear findITerm A] connect $capture_net
[$clear findITerm B_N] connect $old
[$clear findITerm Y] connect $bit28

set set_gate [new_cell sg13g2_or2_1 $tap.idcode_bit29_gate $tap.data_shift[29]_reg "IDCODE bit 29 captured as 1"]
set bit29 [new_net $tap.idcode_bit29]
set old [pin_net $tap.data_shift[29]_reg D]
reconnect [iterm $tap.data_shift[29]_reg D] $bit29 "IDCODE version 2"
[$set_gate findITerm A] connect $old
[$set_gate findITerm B] connect $capture_net
[$set_gate findITerm X] connect $bit29

# SWATH END
# A position's marks are taken from its first page tile, so every page tile of the swath's last position must
# carry swath_last, and not only its last one. swath_last's load logic is D = load ? data : tile[38], an o21ai
# whose B1 comes from a nand2b of last_position and last_band (B) and of an o21ai that ORs the position state with
# last_tile under the load enable (A_N). That o21ai also forms position_last, so it stays, and the nand2b takes
# the inverted load enable instead.
proc driver_of {net expected} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $expected} {
    error "mirror: [$net getName] is not driven by a $expected"
  }
  return [$driver getInst]
}
set load_gate [driver_of [pin_net u_core.u_seq.tile[38]_reg D] sg13g2_o21ai_1]
set data_gate [driver_of [[$load_gate findITerm B1] getNet] sg13g2_nand2b_1]
set tile_gate [driver_of [[$data_gate findITerm A_N] getNet] sg13g2_o21ai_1]
set enable [[$tile_gate findITerm B1] getNet]
set inverter [new_cell sg13g2_inv_1 u_core.u_seq.swath_last_enable_gate [$data_gate getName] \
  "swath_last loaded on every page tile of the last position"]
set enable_low [new_net u_core.u_seq.swath_last_enable_n]
[$inverter findITerm A] connect $enable
[$inverter findITerm Y] connect $enable_low
reconnect [$data_gate findITerm A_N] $enable_low "swath_last without last_tile"

# SCAN CHAINS
# Each new flop goes into its sibling's chain right after the sibling, on the same clock leaf, so no lockup latch
# is needed. The new flop shifts straight from the sibling's output and drives what the sibling drove on the
# chain, hold buffers included.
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
      if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] || $pin ne "A"} {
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
  error "mirror: no scan path from $flop"
}
foreach {flop sibling output} $flops {
  set hop [chain_first_hop $sibling]
  set shift_net [pin_net $sibling Q]
  reconnect $hop [dict get $output_of $flop] "scan chain through $flop"
  [[find_inst $flop] findITerm SCD] connect $shift_net
  puts $record "connected $flop/SCD to [$shift_net getName], after $sibling in its chain"
}

# CHAIN DESCRIPTION
set chains_in [open $::env(MIRROR_START_CHAINS)]
set chains_out [open $build_dir/scan_chains.txt w]
set inserted 0
set lines {}
set chain_lines {}
while {[gets $chains_in line] >= 0} {
  if {[regexp {^(chain .* length )(\d+)( lockups .*)$} $line -> head length tail]} {
    lappend chain_lines [list $head $length $tail]
    set line "CHAIN [expr {[llength $chain_lines] - 1}]"
  }
  lappend lines $line
  if {[regexp {^  flop (\S+) (\S+)$} $line -> name tree]} {
    foreach {flop sibling output} $flops {
      if {[string map {\\ {}} $name] eq $sibling} {
        lappend lines "  flop [string map {[ \\[ ] \\]} $flop] $tree"
        set index [expr {[llength $chain_lines] - 1}]
        lset chain_lines $index 1 [expr {[lindex $chain_lines $index 1] + 1}]
        incr inserted
      }
    }
  }
}
close $chains_in
if {$inserted != [llength $flops] / 3} {
  error "mirror: $inserted of [expr {[llength $flops] / 3}] new flops found a sibling in the chain description"
}
foreach line $lines {
  if {[regexp {^CHAIN (\d+)$} $line -> index]} {
    set line [join [lindex $chain_lines $index] ""]
  }
  puts $chains_out [string map {"by flow/chains.tcl from the placed database" "by flow/chains.tcl from the placed database and by flow/mirror.tcl for revision B"} $line]
}
close $chains_out

source $flow_dir/mirror_commit.tcl
close $record

save_stage mirror_edit
write_verilog -remove_cells $::env(FILL_CELLS) $build_dir/mirror_edit.v
