source [file dirname [info script]]/setup.tcl

load_stage pdn
set block [ord::get_db_block]

# SCAN FLOPS
# scan_replace crashes on this kit once the grid exists, so every flop is rebuilt here on the scan twin with its
# own name and nets. SE takes the group's registered scan enable, and SCD takes the flop's own Q until the chains
# are stitched, which puts about a chain's load on Q already.
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
lassign [split $::env(SCAN_ENABLE_PIN) /] enable_cell enable_pin
set enable_driver [find_inst $enable_cell]
if {$enable_driver eq "NULL"} {
  error "scan: no scan enable driver $enable_cell"
}
set enable [[$enable_driver findITerm $enable_pin] getNet]

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_dfr* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  if {[$master getName] ne "sg13g2_dfrbpq_1"} {
    error "scan: $name is a [$master getName], which has no scan twin here"
  }

  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SCE] connect $enable
  [$scan findITerm SCD] connect [dict get $nets Q]
  incr replaced
}

global_connect

set report [open $report_dir/scan.txt w]
puts $report "scan_flops      $replaced"
puts $report "kept_flops      [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts "scan: $replaced flops replaced, [llength $kept] kept"

save_stage scan
