package require json
set plan_file [open $::env(FLOORPLAN_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file

set block [ord::get_db_block]
dict for {name macro} [dict get $plan macros] {
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    error "macros.tcl: no instance $name"
  }
  $instance setOrient [dict get $macro orientation]
  $instance setLocation [ord::microns_to_dbu [dict get $macro x]] [ord::microns_to_dbu [dict get $macro y]]
  $instance setPlacementStatus FIRM
}
