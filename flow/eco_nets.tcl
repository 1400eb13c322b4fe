foreach name {ECO_START_DB ECO_START_SDC ECO_START_SPEF ECO_DB ECO_DRC ECO_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_nets.tcl: $name is not set"
  }
}
foreach path [list $::env(ECO_START_DB) $::env(ECO_START_SDC) $::env(ECO_START_SPEF)] {
  if {![file exists $path]} {
    error "eco_nets.tcl: $path does not exist"
  }
}

# LIBRARIES AND DATABASE
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
report_worst_slack -max
report_worst_slack -min

# START STATE
remove_fillers
set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set instance [$pin getInst]
    lappend pins [list [$instance getName] [[$pin getMTerm] getName] [[$instance getMaster] getName] \
      [$instance getLocation] [$instance getOrient]]
  }
  foreach port [$net getBTerms] {
    lappend pins [list [$port getName]]
  }
  return [lsort $pins]
}

set start_cells [dict create]
foreach instance [$block getInsts] {
  dict set start_cells [$instance getName] [[$instance getMaster] getName]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

global_route -start_incremental

# LONG NETS
# A net whose wire is too long for its driver keeps pins over the slew limit after the earlier rounds,
# which only size drivers up. On R14 the inverted test_mode ran 300 um from the south edge to gates at
# the north edge and in the core, 0.54 ns at SS after two sizings. Such a net gets repeaters from
# repair_design, with every other net dont_touch so that nothing else changes. The repair passes over a
# net that case analysis holds constant, so test_mode's case value is taken off for it.
proc slew_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set nets {}
  foreach {match pin} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {[$net getName] ni $nets} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

set long_nets [slew_nets]
puts "eco_nets.tcl: [llength $long_nets] nets with pins over the slew limit: $long_nets"
if {[llength $long_nets]} {
  set_dont_touch [get_nets *]
  foreach name $long_nets {
    unset_dont_touch [get_nets $name]
  }
  unset_case_analysis [get_ports test_mode]
  estimate_parasitics -placement
  repair_design -slew_margin 10
  unset_dont_touch [get_nets *]
}

# LEGALIZATION
# Every cell that kept its master is locked, so that only new and resized cells move.
set locked {}
set changed 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [[$instance getMaster] getName]} {
    if {[$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement -verbose
puts "eco_nets.tcl: $changed cells new or resized"

# WIRES TO REROUTE
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco_nets.tcl: $rerouted nets with changed or moved pins unrouted"

# ROUTING
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_DB)
