foreach name {HOLD_DB HOLD_SPEF FLOW_VARS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_spef_corners.tcl: $name is not set"
  }
}

# FLOW SETTINGS
# Read line by line, as in check_clock.tcl, because one value is a shell command.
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
    error "hold_spef_corners.tcl: the flow settings lack $name"
  }
  return $found
}
foreach name {SLOW_LIB_FILES FAST_LIB_FILES FLOW_SDC FUNC_SDC} {
  set ::env($name) [flow_setting $::env(FLOW_VARS) $name]
}

# DESIGN
# Both corners in one session, as the flow's final report loads them.
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [get_clocks {clk host_clk}]

proc report_misses {label} {
  set paths [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  puts [format "%s: %d hold endpoints below 0 at the fast corner, worst %.2f ps" $label [llength $paths] \
    [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]]
  foreach path $paths {
    puts [format "  %8.2f ps  %s (clock %s)" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path endpoint_clock]]]
  }
}

# ONE SPEF FOR BOTH CORNERS
# The flow's final report reads the SPEF once, without a corner.
read_spef $::env(HOLD_SPEF)
report_misses "SPEF read once"

# ONE SPEF FOR EACH CORNER
# Sign-off annotates each corner on its own.
read_spef -corner slow $::env(HOLD_SPEF)
read_spef -corner fast $::env(HOLD_SPEF)
report_misses "SPEF read for each corner"
