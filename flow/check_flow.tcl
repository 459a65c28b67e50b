source [file dirname [info script]]/setup.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/place.odb"}]
read_db $database
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# CONSTRAINTS
# Every warning while the SDC is read means a name that matches nothing, or a command that did not apply.
tee -variable sdc_log [list read_sdc $::env(SDC)]
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|Warning} $line]} {
    fail "sdc: $line"
  }
}

# An endpoint whose register has its clock held constant by case analysis is idle in this mode, and an output that
# carries a generated clock is a forwarded clock. Both are reported, not failed.
proc clock_stopped {pin} {
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "direction == input"] {
    if {[get_property $clock_pin is_clock] && [sta::pin_sim_logic_value $clock_pin] in {0 1}} {
      return 1
    }
  }
  return 0
}

proc forwarded_clock {port} {
  foreach clock [all_clocks] {
    if {[get_full_name [get_property $clock sources]] eq [get_full_name $port]} {
      return 1
    }
  }
  return 0
}

tee -quiet -variable setup_log [list check_setup -verbose]
set category none
foreach line [split $setup_log \n] {
  if {[regexp {^Warning: There (?:is|are) [0-9]+ (.*)\.$} $line -> category]} {
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set port [get_ports -quiet $name]
  set pin [get_pins -quiet $name]
  switch -glob $category {
    "unconstrained endpoint*" -
    "unclocked register*" {
      if {$port ne "" && [forwarded_clock $port]} {
        puts "note: $name carries a forwarded clock"
      } elseif {$pin ne "" && [clock_stopped $pin]} {
        puts "note: $name is idle, its clock is held constant in this mode"
      } else {
        fail "$category: $name"
      }
    }
    "*loop*" -
    "*generated clock*" {
      fail "$category: $name"
    }
    default {
      puts "note: $category: $name"
    }
  }
}

# MACROS
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] lies outside the core"
    }
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[string compare [$first getName] [$second getName]] < 0
        && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
set open 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        fail "supply pin [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "FLOW CHECK FAIL: [llength $failures] problems in $database with $::env(SDC)"
  exit 1
}
puts "FLOW CHECK PASS: $database with $::env(SDC)"
