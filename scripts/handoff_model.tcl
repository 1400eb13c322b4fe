proc fail {message} {
  puts "FAIL timing model: $message"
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

foreach name {FLOW_VARS MODEL_CORNER MODEL_DB MODEL_SPEF MODEL_SDC MODEL_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(FLOW_VARS)]} {
  fail "$::env(FLOW_VARS) does not exist"
}

# CORNER
# The kit ships no other view of the SRAMs, so their typical Liberty serves at every corner.
set corner $::env(MODEL_CORNER)
switch $corner {
  ss {set libraries [flow_setting $::env(FLOW_VARS) SLOW_LIB_FILES]}
  ff {set libraries [flow_setting $::env(FLOW_VARS) FAST_LIB_FILES]}
  tt {
    set libraries [concat [flow_setting $::env(FLOW_VARS) TC_NLDM_LIB_FILES] \
      [flow_setting $::env(FLOW_VARS) ADDITIONAL_LIBS]]
  }
  default {fail "unknown corner $corner"}
}
foreach path [concat $libraries $::env(MODEL_DB) $::env(MODEL_SPEF) $::env(MODEL_SDC)] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
read_db $::env(MODEL_DB)
read_spef $::env(MODEL_SPEF)

# The functional constraints as read after the tree, with no driving cell on the clock pins, because
# the model would add that cell's delay to every arc.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [get_clocks {clk host_clk}]

# MODEL
write_timing_model -library_name langkawi_pdcch_$corner $::env(MODEL_LIB)
if {![file exists $::env(MODEL_LIB)]} {
  fail "write_timing_model wrote no $::env(MODEL_LIB)"
}
puts "handoff_model.tcl: [file tail $::env(MODEL_LIB)] at $corner from [file normalize $::env(MODEL_DB)],\
  [llength $libraries] libraries, parasitics [file tail $::env(MODEL_SPEF)], constraints [file tail $::env(MODEL_SDC)]"
