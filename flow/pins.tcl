package require json
set plan_file [open $::env(FLOORPLAN_PLAN)]
set plan [json::json2dict [read $plan_file]]
close $plan_file

# Pins are 0.5 um long and as wide as their layer's minimum.
dict for {name pin} [dict get $plan pins] {
  set layer [[ord::get_db_tech] findLayer [dict get $pin layer]]
  set width [ord::dbu_to_microns [$layer getWidth]]
  if {[dict get $pin edge] in {west east}} {
    set size [list 0.5 $width]
  } else {
    set size [list $width 0.5]
  }
  place_pin -pin_name $name -layer [dict get $pin layer] -location [list [dict get $pin x] [dict get $pin y]] \
    -pin_size $size -force_to_die_boundary
}
