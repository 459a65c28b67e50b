source [file dirname [info script]]/setup.tcl

set database $build_dir/final/$::env(DESIGN_TOP).odb
read_db $database
set block [ord::get_db_block]
set die [microns [[$block getDieArea] xMax]]

# CONSTRAINTS BY MODE
# Each mode's constraints are read by the timer and written out again, so that the list shows what sign-off reads,
# the group clocks that shift.sdc looks up included. shift.sdc is read first, in the session's default mode, since
# its lookup finds no clocks when it is read under set_mode.
proc written_constraints {sdc} {
  set path [file join $::env(TMPDIR) pin_list_[pid].sdc]
  read_sdc $sdc
  write_sdc -no_timestamp $path
  set reader [interp create]
  $reader eval {
    set records {}
    proc get_ports {names} { lmap name $names { string cat port: $name } }
    proc get_clocks {names} { lmap name $names { string cat clock: $name } }
    proc get_pins {names} { lmap name $names { string cat pin: $name } }
    proc unknown {args} { lappend ::records $args; return "" }
  }
  $reader eval [list source $path]
  set records [$reader eval {set records}]
  interp delete $reader
  file delete $path
  return $records
}

# Objects come as port:NAME, clock:NAME or pin:NAME, in lists nested as the written file nests them.
proc names {objects kind} {
  set found {}
  foreach object $objects {
    if {[string match $kind:* $object]} {
      lappend found [string range $object [string length $kind:] end]
    } elseif {$object ne [lindex $object 0]} {
      lappend found {*}[names $object $kind]
    }
  }
  return $found
}

proc option {record name} {
  set index [lsearch -exact $record $name]
  return [expr {$index < 0 ? "" : [lindex $record [expr {$index + 1}]]}]
}

# Each port's clock, delays against a clock, constant or asynchronous bound, and the board's load or edge
proc port_timing {records} {
  set timing [dict create]
  foreach record $records {
    set command [lindex $record 0]
    set value [lindex [lsearch -all -inline -regexp [lrange $record 1 end] {^-?[0-9.]+$}] 0]
    set ports [names [lindex $record end] port]
    switch -- $command {
      create_clock {
        foreach port $ports {
          dict set timing $port clock "clock [option $record -name] [format %g [option $record -period]] ns"
        }
      }
      create_generated_clock {
        set master [names [option $record -master_clock] clock]
        if {$master eq ""} {
          set master [names [option $record -source] port]
        }
        foreach port $ports {
          dict set timing $port clock "forwarded [option $record -name] of $master"
        }
      }
      set_input_delay - set_output_delay {
        set clock [names [option $record -clock] clock]
        set side [expr {[lsearch -exact $record -min] >= 0 ? "min" : "max"}]
        foreach port $ports {
          dict set timing $port $side [format %g $value]
          dict set timing $port against $clock
          dict set timing $port way [expr {$command eq "set_input_delay" ? "in" : "out"}]
        }
      }
      set_case_analysis {
        foreach port $ports {
          dict set timing $port clock "held at $value"
        }
      }
      set_max_delay {
        foreach port [names [option $record -from] port] {
          dict set timing $port clock "asynchronous, [format %g $value] ns max delay"
        }
      }
      set_load {
        foreach port $ports {
          dict set timing $port board "[format %g $value] pF"
        }
      }
      set_input_transition {
        foreach port $ports {
          dict set timing $port board "[format %g $value] ns edge"
        }
      }
      set_driving_cell {
        foreach port $ports {
          dict set timing $port board "driven by [option $record -lib_cell]"
        }
      }
    }
  }
  return $timing
}

proc budget {timing port} {
  if {![dict exists $timing $port]} {
    return "not timed"
  }
  set entry [dict get $timing $port]
  if {[dict exists $entry way]} {
    return "[dict get $entry way] [dict get $entry min]/[dict get $entry max] [dict get $entry against]"
  }
  if {[dict exists $entry clock]} {
    return [dict get $entry clock]
  }
  return "not timed"
}

proc board {timing port} {
  if {[dict exists $timing $port board]} {
    return [dict get $timing $port board]
  }
  return "-"
}

set shift_timing [port_timing [written_constraints $::env(SHIFT_SDC)]]
set_mode func
set func_timing [port_timing [written_constraints $::env(SDC)]]

# PADS
# A pad cell's own chip terminal is the net on the pad pin of its bond pad, for supply pads too.
set supply_rail {sg13g2_IOPadVdd "core VDD" sg13g2_IOPadVss "core VSS" sg13g2_IOPadIOVdd "I/O IOVDD" \
  sg13g2_IOPadIOVss "I/O IOVSS"}
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    continue
  }
  set bond_pad [$block findInst IO_BOND_[$inst getName]]
  if {$bond_pad eq "NULL"} {
    error "pin list: no bond pad for [$inst getName]"
  }
  set terminal [[[$bond_pad findITerm pad] getNet] getName]
  set box [$inst getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
  set bond_box [$bond_pad getBBox]
  set bond_x [expr {([microns [$bond_box xMin]] + [microns [$bond_box xMax]]) / 2.0}]
  set bond_y [expr {([microns [$bond_box yMin]] + [microns [$bond_box yMax]]) / 2.0}]

  # Ring order runs counterclockwise seen from above, from the west end of the south edge.
  set edges [list south $y east [expr {$die - $x}] north [expr {$die - $y}] west $x]
  set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  switch $edge {
    south { set along $x }
    east { set along $y }
    north { set along [expr {$die - $x}] }
    west { set along [expr {$die - $y}] }
  }
  set order [expr {[lsearch {south east north west} $edge] * 10 * $die + $along}]

  switch [$master getName] {
    sg13g2_IOPadIn { set direction input }
    sg13g2_IOPadTriOut16mA { set direction tristate }
    default {
      set direction [expr {[$master getType] eq "PAD_POWER" ? "supply" : "output"}]
    }
  }
  if {[dict exists $supply_rail [$master getName]]} {
    set supply [dict get $supply_rail [$master getName]]
  } else {
    set rails {}
    foreach pin {iovdd iovss vdd vss} {
      lappend rails [[[$inst findITerm $pin] getNet] getName]
    }
    set supply "[lindex $rails 0]/[lindex $rails 1], [lindex $rails 2]/[lindex $rails 3]"
  }
  lappend pads [list $order $edge $along $x $y $bond_x $bond_y $terminal $direction [$master getName] \
    [$inst getName] $supply]
}
set pads [lsort -real -index 0 $pads]
if {[llength $pads] != 98} {
  error "pin list: [llength $pads] pads, 98 expected"
}

# LIST
set list [open [expr {[info exists ::env(PIN_LIST_FILE)] ? $::env(PIN_LIST_FILE) : "doc/pin_list.txt"}] w]
puts $list "# Pin list of $::env(DESIGN_TOP), written by flow/pin_list.tcl from $database"
puts $list "# with $::env(SDC) and $::env(SHIFT_SDC). Do not edit."
puts $list "# Pads are numbered counterclockwise seen from above, from the west end of the south edge:"
puts $list "# the south edge west to east, the east edge south to north, the north edge east to west"
puts $list "# and the west edge north to south. Along is the distance of the pad centre from the die corner"
puts $list "# where its edge begins in that order. Pad and bond pad centres are in um from the lower left"
puts $list "# corner of the [format %g $die] um square die. Signal pads meet the board on the I/O supply"
puts $list "# (IOVDD/IOVSS) and the core on VDD/VSS. A supply pad feeds the rail named."
puts $list ""
puts $list [format "%-4s %-5s %5s %8s %8s %8s %8s %8s  %-13s %-9s %-22s %-23s %s" \
  ring edge index along pad_x pad_y bond_x bond_y terminal direction cell instance supply]
set ring 0
set previous_edge ""
foreach pad $pads {
  lassign $pad order edge along x y bond_x bond_y terminal direction cell instance supply
  incr ring
  set index [expr {$edge eq $previous_edge ? $index + 1 : 1}]
  set previous_edge $edge
  puts $list [format "%-4d %-5s %5d %8.1f %8.1f %8.1f %8.1f %8.1f  %-13s %-9s %-22s %-23s %s" \
    $ring $edge $index $along $x $y $bond_x $bond_y $terminal $direction $cell $instance $supply]
}

puts $list ""
puts $list "# Timing as the constraints give it. func holds in func and mbist (mbist.sdc reads func.sdc),"
puts $list "# shift in shift and capture (capture.sdc reads shift.sdc). \"in MIN/MAX CLOCK\" means that"
puts $list "# the pin changes MIN to MAX ns after the clock's edge at its pin. \"out MIN/MAX CLOCK\" means"
puts $list "# that the output changes no earlier than MIN after the edge that launched it and settles MAX"
puts $list "# before the edge that takes it. Board is the load on an output and the edge at an input pad."
puts $list ""
puts $list [format "%-4s %-13s %-40s %-12s %-40s %s" ring terminal func func_board shift shift_board]
set ring 0
foreach pad $pads {
  lassign $pad order edge along x y bond_x bond_y terminal direction
  incr ring
  if {$direction eq "supply"} {
    continue
  }
  puts $list [format "%-4d %-13s %-40s %-12s %-40s %s" $ring $terminal \
    [budget $func_timing $terminal] [board $func_timing $terminal] \
    [budget $shift_timing $terminal] [board $shift_timing $terminal]]
}
close $list
