set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_CELL)]
if {$delay_master eq "NULL"} {
  error "clock_balance.tcl: no cell $::env(CTS_DELAY_CELL)"
}

# The clock nets route on MIN_CLK_ROUTING_LAYER and up, so their estimate takes that layer. With the
# clock on M4 and up and an M5 estimate, global routing read the tree 88 ps later and 79 ps more
# skewed than the estimate that it was balanced with.
set_wire_rc -clock -layer $::env(MIN_CLK_ROUTING_LAYER)

# LEAF ARRIVALS
# Each leaf cell (leaf buffer, gate copy or SRAM buffer) is judged by the mean arrival at its sinks,
# with placement parasitics at the slow corner.
proc leaf_arrivals {clock} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set sums [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set sink [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$sink getInst] getMaster] getName]]} continue
    set driver [[$sink getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock_balance.tcl: [get_full_name $pin] has no clock driver"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "clock_balance.tcl: no clock arrival at [get_full_name $pin]"
    }
    dict lappend sums [$driver getInst] $arrival
  }
  set arrivals [dict create]
  dict for {leaf values} $sums {
    dict set arrivals $leaf [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $arrivals
}

# PADDING
# A leaf that arrives early gets delay cells in front of its input, so that the early leaves catch up
# with the latest without moving it. The target is the 99th percentile of the leaves, which leaves out
# a few SRAM leaves at the outer ends of the channels. The step is no less than one cell's delay, so a
# leaf is never pushed past the target, and each round measures again and pads what is still early.
set step [expr {double($::env(CTS_DELAY_STEP))}]
set padded 0
foreach clock {clk host_clk} {
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [leaf_arrivals $clock]
    set sorted [lsort -real [dict values $arrivals]]
    set latest [lindex $sorted [expr {int(0.99 * ([llength $sorted] - 1))}]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    puts [format "clock_balance.tcl: %s round %d, leaves from %.1f to %.1f ps, target %.1f ps" $clock $round \
      $earliest [lindex $sorted end] $latest]
    set added 0
    dict for {leaf arrival} $arrivals {
      set count [expr {int(($latest - $arrival) / $step)}]
      if {$count < 1} continue
      set input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
      lassign [$input getAvgXY] - x y
      for {set index 0} {$index < $count} {incr index} {
        set net [$input getNet]
        set name "${clock}_delay_$padded"
        set cell [odb::dbInst_create $block $delay_master $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        $input disconnect
        $input connect $output
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $output
        $cell setLocation [expr {round($x)}] [expr {round($y)}]
        $cell setPlacementStatus PLACED
        incr padded
        incr added
      }
    }
    if {$added == 0} break
    detailed_placement
  }
}
puts "clock_balance.tcl: $padded delay cells in front of early leaves"

# INSERTION
# The chip tree is balanced to 350 ps, and the west and east ports are timed against a clock that
# arrives then. A tree much earlier than that takes its difference out of the output hold of the LLR
# ports (15 ps short after the tree at 303 ps), so delay cells between the clk pin and the root buffer
# bring the latest leaf up to CTS_INSERTION_TARGET.
set arrivals [leaf_arrivals clk]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set count [expr {max(0, int(($::env(CTS_INSERTION_TARGET) - $latest) / $step))}]
set root [$block findInst clk_root_buffer]
set input [$root findITerm A]
lassign [$input getAvgXY] - x y
for {set index 0} {$index < $count} {incr index} {
  set net [$input getNet]
  set cell [odb::dbInst_create $block $delay_master "clk_root_delay_$index"]
  set output [odb::dbNet_create $block "clk_root_delay_${index}_net"]
  $output setSigType CLOCK
  $input disconnect
  $input connect $output
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
}
if {$count > 0} {
  detailed_placement
}
set arrivals [leaf_arrivals clk]
puts [format "clock_balance.tcl: %d delay cells at the root, latest leaf %.1f ps against a target of %.1f ps" \
  $count [tcl::mathfunc::max {*}[dict values $arrivals]] $::env(CTS_INSERTION_TARGET)]
