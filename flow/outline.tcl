exec $::env(OPENROAD_EXE) -python -exit -no_splash $::env(FLOW_DIR)/floorplan.py \
  $::env(RESULTS_DIR)/1_synth.odb $::env(FLOORPLAN_PLAN) >@ stdout 2>@ stderr

package require json
set plan_file [open $::env(FLOORPLAN_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file
set ::env(DIE_AREA) [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]
