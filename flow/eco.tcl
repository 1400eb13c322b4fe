foreach name {ECO_START_DB ECO_START_SDC ECO_START_SPEF ECO_START_DRC ECO_DB ECO_DRC ECO_CLOCK_EDITS ECO_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco.tcl: $name is not set"
  }
}
foreach path [list $::env(ECO_START_DB) $::env(ECO_START_SDC) $::env(ECO_START_SPEF) $::env(ECO_START_DRC)] {
  if {![file exists $path]} {
    error "eco.tcl: $path does not exist"
  }
}
# The first round edits the clock tree as well; a later round, which starts from the first one's
# extracted parasitics, mends only what those show and leaves the tree alone. Each round names its
# cells with a prefix of its own, since a name may stand only once.
if {$::env(ECO_CLOCK_EDITS) ni {0 1}} {
  error "eco.tcl: ECO_CLOCK_EDITS is $::env(ECO_CLOCK_EDITS), not 0 or 1"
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

# PARASITICS
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
report_worst_slack -max
report_worst_slack -min
report_tns

# START STATE
remove_fillers
set block [ord::get_db_block]

# Each connection with its cell, place and orientation, so that a net whose pins changed or moved shows.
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

# PORT BUFFERS
# A buffer between a net and one of its loads, which is a cell pin or an output port, placed at the load.
# A port keeps its net, because the netlist gives that net the port's name, and the driver and the other
# loads move to the new net instead.
proc insert_before {load name {master ""} {near load}} {
  set block [ord::get_db_block]
  set net [$load getNet]
  if {$master eq ""} {
    set master $::env(HOLD_BUF_CELL)
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set other [odb::dbNet_create $block ${name}_net]
  if {[$load getObjectType] == $::odb::dbBTermObj} {
    if {$near eq "driver"} {
      lassign [[$net getFirstOutput] getAvgXY] found x y
    } else {
      lassign [$load getFirstPinLocation] found x y
    }
    foreach pin [$net getITerms] {
      $pin disconnect
      $pin connect $other
    }
    [$buffer findITerm A] connect $other
    [$buffer findITerm Y] connect $net
  } else {
    lassign [$load getAvgXY] found x y
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $other
    $load disconnect
    $load connect $other
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Scan outputs that the last flop of a chain drives directly get a buffer of their own.
set index 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || ![string match scan_out* [$port getName]]} continue
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  insert_before $port $::env(ECO_PREFIX)_port_$index
  incr index
}
puts "eco.tcl: $index scan outputs buffered"

# An input whose net reaches its loads with no buffer gets one beside the pin, clocks aside. On R08,
# test_mode ran 240 um from its pin to two cells and missed the slew limit at SS. Port buffering in the
# flow passes over it, because the constraints hold it at a constant in both modes.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set index 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports} continue
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] $::env(ECO_PREFIX)_input_$index]
  set other [odb::dbNet_create $block $::env(ECO_PREFIX)_input_${index}_net]
  foreach pin $loads {
    $pin disconnect
    $pin connect $other
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $other
  lassign [$port getFirstPinLocation] - x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco.tcl: [$port getName] buffered at its pin"
  incr index
}
puts "eco.tcl: $index inputs buffered"

if {$::env(ECO_CLOCK_EDITS)} {
  # ROOT DELAY
  # The tree was delayed at its root to about 330 ps with placement parasitics. Where the routed tree's
  # latest register comes within 10 ps of the specification's 350 ps, the root's delay cells come out
  # again one at a time, each moving every sink by the same amount.
  set registers [all_registers -clock clk -edge_triggered -clock_pins]
  set latest 0.0
  foreach pin $registers {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  puts [format "eco.tcl: latest clk register or SRAM clock pin at %.1f ps" $latest]
  set root [$block findInst clk_root_buffer]
  while {$latest > 340.0} {
    set input [$root findITerm A]
    set delay [[$input getNet] getFirstOutput]
    if {$delay eq "NULL" || ![string match clk_root_delay_* [[$delay getInst] getName]]} break
    set cell [$delay getInst]
    set upstream [[$cell findITerm A] getNet]
    set step [expr {[get_property [get_pins [$cell getName]/Y] arrival_max_rise] - \
      [get_property [get_pins [$cell getName]/A] arrival_max_rise]}]
    set output [$input getNet]
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $input connect $upstream
    set latest [expr {$latest - $step}]
    puts [format "eco.tcl: root delay cell removed, latest about %.1f ps" $latest]
  }

  # LATE LEAVES
  # Routed, the tree came out faster than its estimate except where a bottom net crosses a macro to a
  # leaf in a channel: five leaves arrived 12 to 22 ps after the 99th percentile of the leaves and set
  # the skew. A leaf more than 10 ps after that percentile is fed from the level above its bottom
  # buffer instead, which takes one stage and the long leg out of its path.
  set leaf_arrivals [dict create]
  foreach pin $registers {
    set sink [sta::sta_to_db_pin $pin]
    set leaf [[[$sink getNet] getFirstOutput] getInst]
    set arrival [get_property $pin arrival_max_rise]
    if {![dict exists $leaf_arrivals $leaf] || $arrival > [dict get $leaf_arrivals $leaf]} {
      dict set leaf_arrivals $leaf $arrival
    }
  }
  set sorted [lsort -real [dict values $leaf_arrivals]]
  set percentile [lindex $sorted [expr {int(0.99 * ([llength $sorted] - 1))}]]
  set moved 0
  dict for {leaf arrival} $leaf_arrivals {
    if {$arrival <= $percentile + 10.0} continue
    set input [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]]
    set bottom [[$input getNet] getFirstOutput]
    if {$bottom eq "NULL" || ![string match clk_tree* [[$bottom getInst] getName]]} continue
    set upper [[[$bottom getInst] findITerm A] getNet]
    $input disconnect
    $input connect $upper
    puts [format "eco.tcl: %s at %.1f ps, 99th percentile %.1f ps, now fed from %s" [$leaf getName] $arrival \
      $percentile [$upper getName]]
    incr moved
  }
  puts "eco.tcl: $moved late leaves fed a level higher up"
} else {
  puts "eco.tcl: clock tree left as it is"
}

# TIMING REPAIR
# Only what the routed database misses is mended, cell by cell. On R08, repair_design and
# repair_timing over the whole design changed 307 cells, and the router then stopped on a pin without
# access point (DRT-1231) and, started again from the guides, left 46 markers. Each driver that
# leaves a pin over the slew limit is sized up to the next drive of its family.
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set drivers {}
foreach {match pin} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
  set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco.tcl: slew at $pin over the limit, with no cell driving it"
  } elseif {[$driver getInst] ni $drivers} {
    lappend drivers [$driver getInst]
  }
}
foreach instance $drivers {
  set master [[$instance getMaster] getName]
  if {![regexp {^(.*x)([0-9]+)(_ASAP7_75t_\w+)$} $master match family drive flavour]} continue
  foreach larger {2 3 4 5 6 8 10 12 16} {
    if {$larger <= $drive} continue
    set name $family$larger$flavour
    set allowed [llength [get_lib_cells -quiet */$name]]
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set allowed 0
      }
    }
    if {$allowed} {
      replace_cell [$instance getName] $name
      puts "eco.tcl: [$instance getName] $master to $name"
      break
    }
  }
}

# Worst slack over the path groups that end at a pin or port, each capture clock having one
proc worst_slack {delay to} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -to $to] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# CHIP PORT HOLD
# The re_ and llr_ outputs must hold against the chip clock, which stays 350 ps after the clk pin at FF,
# where the block's own tree reaches them at about 200 ps. The delay that they need at FF costs setup at
# SS, and the RVT hold buffers that the flow put on them cost about 2.8 ps at SS for each ps at FF, where
# an SLVT buffer costs about 2.0 (R11 after the tree: BUFx2 RVT 35.4 against 12.4 ps, SLVT 20.6 against
# 10.4 ps). So an output short of hold gets SLVT buffers while its setup keeps 10 ps, and an output short
# of setup has one RVT buffer with a single load on its path made SLVT at a time, which gives back
# setup for the next buffer.
# The new buffers stand beside the port net's driver, so that the last of them drives the routed wire
# to the pin, whose parasitics this session has. Placed at the pin, they had left that wire to the old
# driver on a net without parasitics, and on R11's first attempt setup came out 55 ps short.
set port_cell BUFx2_ASAP7_75t_SL
set port_hold_margin 5.0
set port_setup_keep 10.0
set port_list {}
foreach port [get_ports -filter "direction == output" {re_* llr_*}] {
  if {[worst_slack min $port] < $port_hold_margin || [worst_slack max $port] < $port_setup_keep} {
    lappend port_list [get_full_name $port]
  }
}
set added 0
set swapped 0
set left {}
foreach name $port_list {
  set port [get_ports $name]
  set cost 25.0
  set done 0
  for {set step 0} {$step < 30} {incr step} {
    set hold [worst_slack min $port]
    set setup [worst_slack max $port]
    if {$hold >= $port_hold_margin && $setup >= $port_setup_keep} {
      set done 1
      break
    }
    if {$setup >= $port_setup_keep + $cost} {
      insert_before [$block findBTerm $name] $::env(ECO_PREFIX)_port_hold_$added $port_cell driver
      incr added
      set cost [expr {max($setup - [worst_slack max $port], 10.0)}]
      continue
    }

    # RVT buffer to swap, on the worst setup path
    set worst_path ""
    foreach path [find_timing_paths -path_delay max -to $port] {
      if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
        set worst_path $path
      }
    }
    set candidate ""
    foreach point [get_property $worst_path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set iterm [sta::sta_to_db_pin $pin]
      set instance [$iterm getInst]
      set net [$iterm getNet]
      set connections [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {[regexp {^(BUFx[0-9]+f?_ASAP7_75t_)R$} [[$instance getMaster] getName] -> family] && $connections == 2} {
        set candidate [list [$instance getName] ${family}SL]
        break
      }
    }
    if {$candidate eq ""} break
    replace_cell {*}$candidate
    incr swapped
  }
  if {!$done} {
    lappend left [format "%s (hold %.1f ps, setup %.1f ps)" $name [worst_slack min $port] [worst_slack max $port]]
  }
}
puts "eco.tcl: [llength $port_list] re_ and llr_ outputs short of hold or setup, $added SLVT buffers added,\
  $swapped RVT buffers on their paths made SLVT"
foreach entry $left {
  puts "eco.tcl: port left at $entry"
}

# Each endpoint within 5 ps of a hold miss gets a delay cell of its own in front of it. The margin
# covers what this session cannot time: the nets changed above have no parasitics yet, and on R08 a
# register behind a leaf fed from higher up came out 0.23 ps short at FF in sign-off while this session
# had put it above 0. An endpoint whose setup slack could not take the cell's delay at SS is left as it
# is. On R08 a cell on an LLR output short of hold against the chip clock cost 1.1 ps of setup.
# The endpoints are listed first, because a later find_timing_paths frees the paths of an earlier one.
set hold_margin 5.0
set misses {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  lappend misses [list [get_full_name $endpoint] [$endpoint is_top_level_port] [get_property $path slack]]
}
set index 0
set left {}
foreach miss $misses {
  lassign $miss name port hold
  set to [expr {$port ? [get_ports $name] : [get_pins $name]}]
  set setup [worst_slack max $to]
  if {$setup < 40.0} {
    lappend left [format "%s (hold %.1f ps, setup %.1f ps)" $name $hold $setup]
    continue
  }
  if {$port} {
    insert_before [$block findBTerm $name] $::env(ECO_PREFIX)_hold_$index
  } else {
    insert_before [sta::sta_to_db_pin [get_pins $name]] $::env(ECO_PREFIX)_hold_$index
  }
  incr index
}
puts "eco.tcl: $index endpoints given a delay cell, [llength $left] left for want of setup slack"
foreach entry $left {
  puts "eco.tcl: hold left at $entry"
}
report_worst_slack -max
report_worst_slack -min
report_tns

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
puts "eco.tcl: $changed cells new or resized"

# WIRES TO REROUTE
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_pins $net]} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco.tcl: $rerouted nets with changed or moved pins unrouted"

# Nets of the markers that the router left in the start database
set handle [open $::env(ECO_START_DRC)]
set report [read $handle]
close $handle
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco.tcl: no net $name from $::env(ECO_START_DRC)"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco.tcl: $name unrouted"
  }
}

# ROUTING
global_route -end_incremental
# The router can stop on a pin of an untouched net that lost its access point to a cell moved beside
# it (DRT-1231, seen on R08 ten minutes in). Every signal wire is then taken up, the guides kept, and
# the route runs once more.
if {[catch {detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "eco.tcl: a pin without access point stopped the router, $unrouted nets unrouted, routing again"
  detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_DB)
