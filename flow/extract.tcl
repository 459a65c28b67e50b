source [file dirname [info script]]/setup.tcl

# Extraction rewrites the wires that it reads, so it runs in a session of its own and the database is not saved.
set stage_name $::env(EXTRACT_STAGE)
load_stage $stage_name
define_process_corner -ext_model_index 0 X
foreach {corner scale} [list slow $::env(ECO_RC_SLOW) fast $::env(ECO_RC_FAST)] {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
  write_spef $build_dir/${stage_name}_$corner.spef
}
