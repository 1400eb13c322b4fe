set insertion_limit 350.0
set skew_limit 80.0

proc fail {message} {
  puts "FAIL clock: $message"
  exit 1
}

# FLOW SETTINGS
# The flow's settings file is read line by line, because one of its values is a shell command that Tcl
# would try to run.
proc flow_setting {path name} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set found ""
  foreach line $lines {
    if {[regexp "^set env\\($name\\) \"(.*)\"\$" $line -> value]} {
      set found [subst -nocommands -nobackslashes $value]
    }
  }
  if {$found eq ""} {
    fail "the flow settings lack $name"
  }
  return $found
}

foreach name {CLOCK_DB FLOW_VARS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(FLOW_VARS)]} {
  fail "$::env(FLOW_VARS) does not exist"
}
foreach name {PLATFORM_DIR SLOW_LIB_FILES FLOW_SDC FUNC_SDC LAYER_PARASITICS_FILE} {
  set ::env($name) [flow_setting $::env(FLOW_VARS) $name]
}
set database $::env(CLOCK_DB)
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach path [concat $database $spef $::env(SLOW_LIB_FILES) $::env(FLOW_SDC) $::env(FUNC_SDC)] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

# SLOW CORNER
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database

# A bad case edits the database in this session only.
if {[info exists ::env(CLOCK_DAMAGE)] && $::env(CLOCK_DAMAGE) ne ""} {
  source $::env(CLOCK_DAMAGE)
}

# The flow's constraints as read after the tree, so that no ideal latency is left on clk.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [get_clocks {clk host_clk}]

# With CLOCK_GLOBAL_ROUTE set, the database is routed globally again with the flow's layer settings,
# and the tree is judged with those parasitics before detailed routing.
if {[info exists ::env(CLOCK_GLOBAL_ROUTE)] && $::env(CLOCK_GLOBAL_ROUTE) ne ""} {
  foreach name {FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    set ::env($name) [flow_setting $::env(FLOW_VARS) $name]
  }
  source $::env(LAYER_PARASITICS_FILE)
  source $::env(FASTROUTE_TCL)
  global_route -congestion_iterations 30
  estimate_parasitics -global_routing
  set parasitics "from global routing on $::env(MIN_CLK_ROUTING_LAYER) and up for the clock"
} elseif {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  set clock_layer [flow_setting $::env(FLOW_VARS) MIN_CLK_ROUTING_LAYER]
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on $clock_layer"
}
report_worst_slack -max > /dev/null

# SINKS
# Every edge-triggered register and every SRAM clock pin. The clock gates hold a latch and are no sinks.
set sinks {}
set macros 0
set macro_masters {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getType] ne "BLOCK"} continue
  set pin [get_pins -quiet "[$instance getName]/clk"]
  if {$pin eq ""} {
    fail "[$instance getName] has no clk pin"
  }
  lappend sinks [list sram $pin]
  lappend macro_masters [[$instance getMaster] getName]
  incr macros
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || $master in $macro_masters} continue
  lappend sinks [list flop $pin]
}

# Late rise arrival at each sink, by the clock that reaches it.
set arrivals [dict create clk {} host_clk {}]
set unclocked {}
foreach sink $sinks {
  lassign $sink kind pin
  set clocks [get_property $pin clocks]
  set clock [expr {[llength $clocks] == 1 ? [get_name [lindex $clocks 0]] : ""}]
  if {![dict exists $arrivals $clock]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict lappend arrivals $clock [list [get_property $pin arrival_max_rise] $kind [get_full_name $pin]]
}

puts "check_clock.tcl: [file normalize $database], slow corner (SS libraries), propagated clocks,\
  parasitics $parasitics"
puts "check_clock.tcl: late rise arrivals with the SDC's derate, counted from the clock pin's edge through the\
  SDC's driving cell"

# REPORT
set failures {}
set figures {}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks are reached by no single clock, first [lindex $unclocked 0]"
}
foreach clock {clk host_clk} {
  set entries [lsort -real -index 0 [dict get $arrivals $clock]]
  if {![llength $entries]} {
    lappend failures "no sink of $clock"
    continue
  }
  set total 0.0
  set srams {}
  set flops {}
  foreach entry $entries {
    set total [expr {$total + [lindex $entry 0]}]
    if {[lindex $entry 1] eq "sram"} {
      lappend srams [lindex $entry 0]
    } else {
      lappend flops [lindex $entry 0]
    }
  }
  lassign [lindex $entries 0] earliest - earliest_pin
  lassign [lindex $entries end] latest - latest_pin
  set mean [expr {$total / [llength $entries]}]
  set skew [expr {$latest - $earliest}]
  set root_net [[[ord::get_db_block] findBTerm $clock] getNet]
  set root_loads [get_pins -quiet -of_objects [get_nets [$root_net getName]] -filter "direction == input"]
  set root 0.0
  foreach load $root_loads {
    set root [expr {max($root, [get_property $load arrival_max_rise])}]
  }

  puts [format "%-9s %5d flops %2d SRAM pins  insertion max %6.1f  min %6.1f  mean %6.1f ps  skew %5.1f ps" \
    $clock [llength $flops] [llength $srams] $latest $earliest $mean $skew]
  foreach kind {flops srams} label {"flop clock pins" "SRAM clock pins"} {
    if {[llength [set $kind]]} {
      set sorted [lsort -real [set $kind]]
      puts [format "          %s from %.1f to %.1f ps" $label [lindex $sorted 0] [lindex $sorted end]]
    }
  }
  puts [format "          %.1f ps to the first buffer, latest %s, earliest %s" $root $latest_pin $earliest_pin]

  lappend figures [format "%s insertion %.1f ps and skew %.1f ps" $clock $latest $skew]
  if {$latest > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps at %s, limit %.0f ps" $clock $latest $latest_pin $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps, limit %.0f ps" $clock $skew $skew_limit]
  }
}
set sram_pins [llength [lsearch -all -index 1 [dict get $arrivals clk] sram]]
if {$macros == 0 || $sram_pins != $macros} {
  lappend failures "the clk tree reaches $sram_pins of the $macros SRAM clock pins"
}

foreach failure $failures {
  puts "FAIL clock: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts [format "PASS clock: %s, limits %.0f ps and %.0f ps" [join $figures ", "] $insertion_limit $skew_limit]
