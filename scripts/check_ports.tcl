proc fail {message} {
  puts "FAIL ports: $message"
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

foreach name {FLOW_VARS PORTS_CORNER PORTS_DB PORTS_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(FLOW_VARS)]} {
  fail "$::env(FLOW_VARS) does not exist"
}
foreach name {FLOW_SDC FUNC_SDC} {
  set ::env($name) [flow_setting $::env(FLOW_VARS) $name]
}
set corner $::env(PORTS_CORNER)
switch $corner {
  ss {set libraries [flow_setting $::env(FLOW_VARS) SLOW_LIB_FILES]}
  ff {set libraries [flow_setting $::env(FLOW_VARS) FAST_LIB_FILES]}
  default {fail "unknown corner $corner"}
}
set damage [expr {[info exists ::env(PORTS_DAMAGE)] ? $::env(PORTS_DAMAGE) : ""}]
foreach path [concat $libraries $::env(PORTS_DB) $::env(PORTS_SPEF) $::env(FLOW_SDC) $::env(FUNC_SDC) $damage] {
  if {![file exists $path]} {
    fail "$path does not exist"
  }
}

# DESIGN
foreach library $libraries {
  read_liberty $library
}
read_db $::env(PORTS_DB)
read_spef $::env(PORTS_SPEF)

# The flow's constraints hold the chip clock clk_chip, which the sign-off constraints leave out.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [get_clocks {clk host_clk}]

# A bad case changes the chip clock in this session only.
if {$damage ne ""} {
  source $damage
}

# Paths launched or captured by the chip clock get groups of their own, so that the port delays on clk
# do not hide them.
group_path -name chip_inputs -from [get_clocks clk_chip]
group_path -name chip_outputs -to [get_clocks clk_chip]
report_worst_slack -max > /dev/null

puts "check_ports.tcl: [file normalize $::env(PORTS_DB)] at $corner, propagated clocks, parasitics\
  [file tail $::env(PORTS_SPEF)], the flow's port delays against clk_chip[expr {$damage ne "" ? " as $damage sets it" : ""}]"

# PORTS
set failures {}
set worst [dict create]
# 76 re_ ports on the west edge and 36 llr_ ports on the east
set ports [concat [get_ports {re_*}] [get_ports {llr_*}]]
if {[llength $ports] != 112} {
  lappend failures "[llength $ports] re_ and llr_ ports, expected 112"
}
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set group [expr {$direction eq "input" ? "chip_inputs" : "chip_outputs"}]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set interface "[lindex [split $name _] 0]_ $direction"
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -path_group $group -path_delay $delay -group_path_count 1 $side $port]
    if {![llength $paths]} {
      lappend failures "$name has no $check path against clk_chip"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
    if {![dict exists $worst $interface $check] || $slack < [lindex [dict get $worst $interface $check] 0]} {
      dict set worst $interface $check [list $slack $name $endpoint]
    }
    if {$slack < 0} {
      lappend failures [format "%s %.1f ps at %s (%s)" $check $slack $name $endpoint]
    }
  }
}

# REPORT
puts [format "%-12s %-8s %9s  %-16s %s" interface check "slack ps" port "register pin"]
dict for {interface checks} $worst {
  dict for {check entry} $checks {
    lassign $entry slack name endpoint
    puts [format "%-12s %-8s %9.1f  %-16s %s" $interface $check $slack $name $endpoint]
  }
}
foreach failure $failures {
  puts "FAIL ports: $failure"
}
if {[llength $failures]} {
  exit 1
}
set setup [tcl::mathfunc::min {*}[lmap {interface checks} $worst {lindex [dict get $checks setup] 0}]]
set hold [tcl::mathfunc::min {*}[lmap {interface checks} $worst {lindex [dict get $checks hold] 0}]]
puts [format "PASS ports: %d re_ and llr_ ports at %s against clk_chip, worst setup %.1f ps, worst hold %.1f ps" \
  [llength $ports] $corner $setup $hold]
