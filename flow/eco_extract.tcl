foreach name {ECO_WORK RCX_RULES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_extract.tcl: $name is not set"
  }
}
read_db $::env(ECO_WORK)/extract.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_WORK)/extracted.spef
