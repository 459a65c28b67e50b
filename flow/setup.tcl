# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $::env(IO_LEF)
read_lef $::env(BONDPAD_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# One corner a session, slow unless LIB_CORNER says fast.
set lib_corner [expr {[info exists ::env(LIB_CORNER)] ? [string toupper $::env(LIB_CORNER)] : "SLOW"}]
read_liberty $::env(${lib_corner}_STDCELL_LIB)
read_liberty $::env(${lib_corner}_IO_LIB)
foreach lib $::env(${lib_corner}_MACRO_LIBS) {
  read_liberty $lib
}

set flow_dir [file dirname [info script]]
set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# The database keeps bus brackets of flat names escaped.
proc find_inst {name} {
  return [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
}

# Each stage reads its predecessor and writes its own database.
proc load_stage {stage} {
  read_db $::build_dir/$stage.odb
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
}
