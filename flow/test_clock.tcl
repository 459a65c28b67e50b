source [file dirname [info script]]/setup.tcl

# The group clocks are generated at the gates, and with both corners in one session the fast corner would take the
# slow latency up to the gates. This stage works at the slow corner alone, and flow/shift_hold.tcl repairs hold at
# the fast corner in a session of its own.
load_stage output_link
set block [ord::get_db_block]
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_timing_derate -early [expr {1.0 - $::env(TIMING_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(TIMING_DERATE)}]
estimate_parasitics -placement

set dft u_core.u_dft

proc output_net {name pin} {
  return [[[find_inst $name] findITerm $pin] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# TEST CLOCK NET
# The tree builder sees only the functional clocks, so test_clk runs unbuffered from its pad to the three root
# muxes and the phase counter. Each load gets a buffer beside it, and the wire from the pad to those buffers gets
# repeaters.
set test_clock [output_net u_pad_test_clk p2c]
set index 0
foreach term [$test_clock getITerms] {
  if {![$term isInputSignal]} {
    continue
  }
  set inst [$term getInst]
  lassign [centre $inst] x y
  insert_buffer -buffer_cell $::env(TEST_CLOCK_BUFFER) -net [get_nets [$test_clock getName]] \
    -load_pins [get_pins "[$inst getName]/[[$term getMTerm] getName]"] -buffer_name test_clock_load$index \
    -location [list [microns $x] [microns [expr {$y + [dbu 3.78]}]]]
  incr index
}
detailed_placement
repair_clock_nets -max_wire_length $::env(TEST_CLOCK_WIRE)
detailed_placement
estimate_parasitics -placement
puts "test_clock: $index load buffers"

# TREE ALIGNMENT
# In test mode the core, link and APB trees of a group are one clock, but in function the link and APB trees are
# far shallower than the core trees with their RAM lead. Delay cells between test_clk and the link and APB root
# muxes bring the mean of those flops to the mean of the core flops of the same group, so that only the test
# path is slowed.
proc flop_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match sg13g2_sdfrbpq* $master]} {
        lappend pins [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

# Mean lag of a domain's flops behind the core flops of their own group, over all four groups.
proc lag {domain} {
  set sum 0.0
  set count 0
  foreach group {0 1 2 3} {
    set core [mean_arrival [flop_pins [output_net $::dft.u_core_gate$group.u_cell GCLK]]]
    set pins [flop_pins [output_net $::dft.u_${domain}_gate$group.u_cell GCLK]]
    set own [mean_arrival $pins]
    if {$own eq ""} {
      continue
    }
    set sum [expr {$sum + ($core - $own) * [llength $pins]}]
    incr count [llength $pins]
  }
  return [expr {$sum / $count}]
}

# Cells go in one at a time, until the lag is under half the last cell's delay.
set delay_cells 0
foreach domain {link apb} {
  set input [get_pins $dft.u_${domain}_mux.u_cell/A1]
  lassign [centre [find_inst $dft.u_${domain}_mux.u_cell]] x y
  set before [lag $domain]
  set step 0.0
  puts [format "test_clock: %s flops %.3f ns ahead of the core flops" $domain $before]
  while {$before > $step / 2.0 && $delay_cells < 40} {
    insert_buffer -buffer_cell $::env(TEST_DELAY_CELL) -net [get_nets -of_objects $input] -load_pins $input \
      -buffer_name test_delay_$delay_cells -location [list [microns $x] [microns [expr {$y - [dbu 3.78]}]]]
    incr delay_cells
    estimate_parasitics -placement
    set after [lag $domain]
    set step [expr {$before - $after}]
    set before $after
  }
  puts [format "test_clock: %s flops %.3f ns ahead of the core flops after alignment" $domain $before]
}
puts "test_clock: $delay_cells delay cells"
detailed_placement
estimate_parasitics -placement

# TEST MODE NET
# test_mode is held by case analysis in every mode, so repair never sees its load of about sixty pins. It is
# buffered here with the case analysis lifted, and the case analysis is put back for hold repair.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 1 [get_ports test_mode]
detailed_placement
estimate_parasitics -placement

# HOLD IN SHIFT
# The scan enables are registered deep in the core trees and the link and APB gates now take their clock late,
# so test_se and the phase counter outputs need delay. Shift and capture share these constraints.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN_SLOW) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage test_clock

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 -format end
