# UNCONSTRAINED ENDPOINTS
# check_setup also lists the reset synchronizers' first stages, which only the reset pins'
# set_max_delay times. Any other endpoint in its list stops the flow.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set reset_ports {rst_n host_rst_n}
set unconstrained {}
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set sources [get_fanin -to $pin -startpoints_only]
  set foreign 0
  foreach source $sources {
    if {[get_full_name $source] ni $reset_ports} {
      set foreign 1
    }
  }
  if {![llength $sources] || $foreign} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  error "constraints_check.tcl: unconstrained endpoints [join $unconstrained {, }]"
}
