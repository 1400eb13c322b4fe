foreach name {CLOCK_DB FLOW_VARS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_levels.tcl: $name is not set"
  }
}

# FLOW SETTINGS
# Read line by line, as in check_clock.tcl, because one value is a shell command. The file is
# appended to by each flow run, so the last setting counts.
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
    error "clock_levels.tcl: the flow settings lack $name"
  }
  return $found
}
foreach name {PLATFORM_DIR SLOW_LIB_FILES FLOW_SDC FUNC_SDC LAYER_PARASITICS_FILE} {
  set ::env($name) [flow_setting $::env(FLOW_VARS) $name]
}

# SLOW CORNER
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [get_clocks clk]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ([file tail $::env(CLOCK_SPEF)])"
} else {
  source $::env(LAYER_PARASITICS_FILE)
  set_wire_rc -clock -layer [flow_setting $::env(FLOW_VARS) MIN_CLK_ROUTING_LAYER]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# STAGES
# Each cell of the clk tree is put in its level by name, and its delay is the arrival at its output
# less the arrival at its input, late rise at SS.
proc level {name master} {
  switch -glob -- $name {
    clk_root_delay_* { return "0 root delay" }
    clk_root_buffer { return "1 root buffer at the pin" }
    clk_delay_* { return "6 padding" }
    *_clock_buffer { return "5 leaf (SRAM buffer)" }
    clk_leaf_* { return "5 leaf (buffer)" }
  }
  if {[string match ICG* $master]} {
    return "5 leaf (gate copy)"
  }
  if {[regexp {^clk_tree((_\d+)*)$} $name -> suffix]} {
    set depth [expr {[llength [regexp -all -inline {_\d+} $suffix]]}]
    return "[expr {$depth == 0 ? 2 : 3}] distribution level $depth"
  }
  return ""
}

set stages [dict create]
foreach instance [[ord::get_db_block] getInsts] {
  set master [[$instance getMaster] getName]
  set label [level [$instance getName] $master]
  if {$label eq ""} continue
  set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
  set name [$instance getName]
  set arrival_in [get_property [get_pins "$name/$input"] arrival_max_rise]
  set arrival_out [get_property [get_pins "$name/$output"] arrival_max_rise]
  if {![string is double -strict $arrival_in] || ![string is double -strict $arrival_out]} {
    error "clock_levels.tcl: no clock arrival at $name"
  }
  dict lappend stages $label [list [expr {$arrival_out - $arrival_in}] $arrival_out]
}

set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival]} {
    lappend sinks [list 0.0 $arrival]
  }
}
dict set stages "7 register and SRAM clock pins" $sinks

puts "clock_levels.tcl: $::env(CLOCK_DB), clk at SS, late rise, parasitics $parasitics"
puts [format "%-34s %6s %22s %26s" level cells "stage delay min/mean/max" "arrival at output min/max"]
foreach label [lsort [dict keys $stages]] {
  set rows [dict get $stages $label]
  set delays [lmap row $rows {lindex $row 0}]
  set arrivals [lmap row $rows {lindex $row 1}]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  puts [format "%-34s %6d %6.1f %6.1f %6.1f ps %12.1f %6.1f ps" [string range $label 2 end] [llength $rows] \
    [tcl::mathfunc::min {*}$delays] $mean [tcl::mathfunc::max {*}$delays] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
