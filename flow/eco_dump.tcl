foreach name {DUMP_NETLIST DUMP_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_dump.tcl: $name is not set"
  }
}
if {![file exists $::env(DUMP_NETLIST)]} {
  error "eco_dump.tcl: $::env(DUMP_NETLIST) does not exist"
}

# NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(DUMP_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

# DUMP
# One line a cell (I name master kind) and one a connection (C pin direction net), then one a port
# (P name direction net). Names keep the database's hierarchy separator, so that they match the routed
# database's cells.
set out [open $::env(DUMP_OUT) w]
set cells 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $out "I [$instance getName] [$master getName] $kind"
  foreach pin [$instance getITerms] {
    if {[$pin getSigType] in {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL"} continue
    puts $out "C [[$pin getMTerm] getName] [[$pin getMTerm] getIoType] [$net getName]"
  }
  incr cells
}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} continue
  puts $out "P [$port getName] [$port getIoType] [$net getName]"
}
close $out
puts "eco_dump.tcl: $cells cells of $::env(DUMP_NETLIST) written to $::env(DUMP_OUT)"
