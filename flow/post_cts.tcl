set block [ord::get_db_block]

# Whether the net is reached from the root through buffers alone.
proc ungated_branch {net root} {
  while {$net ne "NULL"} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inputs {}
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1 || [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# SRAM CLOCK PINS
# Each SRAM clock pin lies at the outer end of a macro channel, 80 um or more beyond the nearest leaf
# buffers. A buffer at the pin takes that run, fed by a tap buffer beside the branch buffer one level
# above the nearest ungated leaf, so that no shared tree net carries the run. Hung on a leaf net
# instead, the run made a dozen leaves up to 110 ps late. The SRAM arrives a little ahead of its
# registers, which eases SRAM input hold.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} continue
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "CLK" && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      lappend leaves [$driver getInst]
      break
    }
  }
}
set branches {}
foreach leaf $leaves {
  set driver [[[$leaf findITerm A] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} continue
  if {[$driver getInst] ni $branches} {
    lappend branches [$driver getInst]
  }
}
foreach entry $::sram_clocks {
  lassign $entry instance root
  set macro_pin [$instance findITerm clk]
  lassign [$macro_pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach branch $branches {
    if {![ungated_branch [[$branch findITerm Y] getNet] $root]} continue
    lassign [$branch getLocation] branch_x branch_y
    set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $branch
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts.tcl: no buffered branch of $root for [$instance getName]"
  }
  set name "[$instance getName]_clock"

  set tap [odb::dbInst_create $block [$best getMaster] "${name}_tap"]
  set tap_net [odb::dbNet_create $block "${name}_tap_net"]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [[$best findITerm A] getNet]
  [$tap findITerm Y] connect $tap_net
  $tap setLocation {*}[$best getLocation]
  $tap setPlacementStatus PLACED

  set buffer [odb::dbInst_create $block [$best getMaster] "${name}_buffer"]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "post_cts.tcl: [llength $::sram_clocks] SRAM clock pins on the register tree"

# LATENCY PADDING
# The tree builder pads every gated branch and the register tree with delay buffers up to its own
# estimate of the slowest branch's mean arrival. On this floorplan the register tree, the widest,
# then ends about 30 ps above the slowest unpadded branch and sets the insertion. Padding buffers
# come out again one at a time, each from the path to the latest sink, while the latest sink gets
# earlier and the skew stays 10 ps inside the limit. Only the tree builder's delaybuf_* cells count
# as padding.
set skew_limit 70.0
set sink_pins {}
foreach entry $::sram_clocks {
  lappend sink_pins [get_pins "[[lindex $entry 0] getName]/clk"]
}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set instance [[sta::sta_to_db_pin $pin] getInst]
  if {[[$instance getMaster] getType] eq "BLOCK" || [string match ICG* [[$instance getMaster] getName]]} continue
  lappend sink_pins $pin
}

proc sink_spread {pins} {
  estimate_parasitics -placement
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "post_cts.tcl: no clock arrival at [get_full_name $pin]"
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
      set latest_pin $pin
    }
    if {![info exists earliest] || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  return [list $latest $earliest [sta::sta_to_db_pin $latest_pin]]
}

proc padding_above {net} {
  set found {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set instance [$driver getInst]
    foreach pin [$instance getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} {
        set found [padding_above [$pin getNet]]
      }
    }
    if {[string match delaybuf_* [$instance getName]]} {
      lappend found $instance
    }
  }
  return $found
}

set_propagated_clock [all_clocks]
set removed 0
lassign [sink_spread $sink_pins] latest earliest latest_pin
while {1} {
  set chain [padding_above [$latest_pin getNet]]
  if {![llength $chain]} break
  set padding [lindex $chain end]
  set name [$padding getName]
  set master [$padding getMaster]
  set location [$padding getLocation]
  set input [[$padding findITerm A] getNet]
  set output [[$padding findITerm Y] getNet]
  set output_name [$output getName]
  set loads {}
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $padding} {
      lappend loads $pin
    }
  }
  foreach pin $loads {
    $pin disconnect
    $pin connect $input
  }
  odb::dbInst_destroy $padding
  odb::dbNet_destroy $output

  lassign [sink_spread $sink_pins] next_latest next_earliest next_pin
  if {$next_latest < $latest && $next_latest - $next_earliest <= $skew_limit} {
    incr removed
    lassign [list $next_latest $next_earliest $next_pin] latest earliest latest_pin
    continue
  }

  # Put the last one back.
  set padding [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  [$padding findITerm A] connect $input
  [$padding findITerm Y] connect $output
  foreach pin $loads {
    $pin disconnect
    $pin connect $output
  }
  $padding setLocation {*}$location
  $padding setPlacementStatus PLACED
  break
}
estimate_parasitics -placement
puts [format "post_cts.tcl: %d padding buffers removed, clk sinks from %.1f to %.1f ps" $removed $earliest $latest]

# TIMING REPAIR
# Port budgets count from the mean clock arrival at the registers, which exists only now, so the
# constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
