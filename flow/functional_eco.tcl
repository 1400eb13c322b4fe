foreach name {ECO_START_DB ECO_START_SDC ECO_START_SPEF ECO_START_NETLIST ECO_NEW_NETLIST ECO_WORK ECO_DB ECO_DRC
    ECO_PREFIX} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "functional_eco.tcl: $name is not set"
  }
}
foreach path [list $::env(ECO_START_DB) $::env(ECO_START_SDC) $::env(ECO_START_SPEF) $::env(ECO_START_NETLIST) \
    $::env(ECO_NEW_NETLIST)] {
  if {![file exists $path]} {
    error "functional_eco.tcl: $path does not exist"
  }
}
set work $::env(ECO_WORK)
# The log that the flow writes of this session (RUN_LOG_NAME_STEM in the Makefile)
set ::eco_log $::env(LOG_DIR)/6_0_eco.log
set ::prefix $::env(ECO_PREFIX)
# The spare field is placed only where ECO_SPARE_PREFIX names its cells (flow/spare_cells.tcl).
set ::spare_prefix [expr {[info exists ::env(ECO_SPARE_PREFIX)] ? $::env(ECO_SPARE_PREFIX) : ""}]
proc is_new {name} {
  return [expr {[string match "${::prefix}*" $name] || ($::spare_prefix ne "" && [string match "${::spare_prefix}*" $name])}]
}
set prefix $::prefix
file mkdir $work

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
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
# PATCH
# Both synthesized netlists are linked in sessions of their own and compared endpoint by endpoint.
# The patch holds the new netlist's gates in front of every endpoint whose function changed, up to the
# signals that the start database already has.
set ::flow_dir [file dirname [info script]]
set flow_dir $::flow_dir
foreach {netlist dump} [list $::env(ECO_START_NETLIST) $work/start.dump $::env(ECO_NEW_NETLIST) $work/new.dump] {
  set ::env(DUMP_NETLIST) $netlist
  set ::env(DUMP_OUT) $dump
  exec openroad -exit -no_splash $flow_dir/eco_dump.tcl >@ stdout 2>@ stderr
}
set handle [open $work/present.txt w]
foreach instance [[ord::get_db_block] getInsts] {
  puts $handle [$instance getName]
}
close $handle
exec python3 $flow_dir/eco_patch.py $work/start.dump $work/new.dump $work/patch.txt --prefix $prefix \
  --liberty {*}$::env(LIB_FILES) --present $work/present.txt >@ stdout 2>@ stderr

report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set leaf_pattern {^(DFF|SDF|DHL|DLL|ICG|ASYNC)}

# START STATE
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

set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}

# The fillers are taken out for the new cells and put back, each with its name, where no new cell stands.
set fillers {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isFiller]} {
    lappend fillers [list [$instance getName] [[$instance getMaster] getName] [$instance getLocation] \
      [$instance getOrient]]
  }
}
remove_fillers
puts "functional_eco.tcl: [llength $fillers] fillers taken out"
set handle [open $work/fillers.txt w]
foreach filler $fillers {
  puts $handle $filler
}
close $handle

global_route -start_incremental

# NEW GATES
proc reference_net {words} {
  set block [ord::get_db_block]
  switch [lindex $words 0] {
    net {
      set net [$block findNet [lindex $words 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $words 1]]
      }
    }
    pin {
      set instance [$block findInst [lindex $words 1]]
      if {$instance eq "NULL"} {
        error "functional_eco.tcl: no cell [lindex $words 1] in the start database"
      }
      set net [[$instance findITerm [lindex $words 2]] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $words 1]] getNet]
    }
    default {
      error "functional_eco.tcl: reference $words does not parse"
    }
  }
  if {$net eq "NULL"} {
    error "functional_eco.tcl: reference $words has no net"
  }
  return $net
}

set handle [open $work/patch.txt]
set lines [split [string trim [read $handle]] "\n"]
close $handle

# ANCHORS
# A new gate belongs beside the endpoints that it feeds, which the patch's own nets lead to.
set new_cells {}
set connections {}
set endpoints {}
set sinks [dict create]
set outputs [dict create]
foreach line $lines {
  set words [split $line]
  switch [lindex $words 0] {
    cell {
      lassign $words - name master source
      set cell [[ord::get_db] findMaster $master]
      if {$cell eq "NULL"} {
        error "functional_eco.tcl: no master $master"
      }
      lappend new_cells [odb::dbInst_create $block $cell $name]
    }
    connect {
      lassign $words - name pin
      set reference [lrange $words 3 end]
      lappend connections [list $name $pin $reference]
      if {[lindex $reference 0] eq "net"} {
        set direction [[[[$block findInst $name] getMaster] findMTerm $pin] getIoType]
        if {$direction eq "OUTPUT"} {
          dict set outputs $name [lindex $reference 1]
        } else {
          dict lappend sinks [lindex $reference 1] $name
        }
      }
    }
    endpoint {
      if {[lindex $words 1] ne "pin"} {
        error "functional_eco.tcl: endpoint $line is not a cell pin"
      }
      lappend endpoints [lrange $words 2 end]
      set reference [lrange $words 4 end]
      if {[lindex $reference 0] eq "net"} {
        dict lappend sinks [lindex $reference 1] [lindex $words 2]
      }
    }
    default {
      error "functional_eco.tcl: patch line $line does not parse"
    }
  }
}

proc reached_endpoints {name} {
  set found {}
  set queue [list $name]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    if {[dict exists $seen $cell]} continue
    dict set seen $cell 1
    if {![dict exists $::outputs $cell]} {
      lappend found $cell
      continue
    }
    set net [dict get $::outputs $cell]
    if {[dict exists $::sinks $net]} {
      lappend queue {*}[dict get $::sinks $net]
    }
  }
  return $found
}

set anchors [dict create]
foreach instance $new_cells {
  set xs {}
  set ys {}
  foreach name [reached_endpoints [$instance getName]] {
    lassign [[$block findInst $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "functional_eco.tcl: [$instance getName] feeds no endpoint"
  }
  dict set anchors [$instance getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# TAPS
# A signal that the start already has is taken where it is nearest to the new gate, on the net that
# its driver drives or behind any of the buffers and inverters that repeat it, and through a new
# inverter where that copy is inverted. A tap whose driver has less than 40 ps of setup slack is passed
# over, since the new load would slow its paths. On R12's second try, two gates on the reset decode's
# first net, 100 um away, took 55 ps from the worst path.
set tap_slack 40.0
set tap_inverter INVx2_ASAP7_75t_R
set inverters [dict create]
proc tap {net anchor} {
  set block [ord::get_db_block]
  lassign $anchor ax ay
  set candidates {}
  set queue [list [list $net 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry candidate inverted depth
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    lassign [$source getLocation] x y
    set slack [get_property [get_pins "[$source getName]/[[$driver getMTerm] getName]"] slack_max]
    set distance [expr {abs($x - $ax) + abs($y - $ay) + ($inverted ? 10000 : 0)}]
    lappend candidates [list $distance $slack $candidate $inverted]
    if {$depth >= 8} continue
    foreach load [$candidate getITerms] {
      if {![$load isInputSignal]} continue
      set instance [$load getInst]
      if {[string match "${::prefix}*" [$instance getName]]} continue
      set master [[$instance getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend queue [list [[$instance findITerm Y] getNet] $inverted [expr {$depth + 1}]]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$instance findITerm Y] getNet] [expr {!$inverted}] [expr {$depth + 1}]]
      }
    }
  }
  set best ""
  foreach candidate [lsort -real -index 0 $candidates] {
    if {[lindex $candidate 1] >= $::tap_slack} {
      set best $candidate
      break
    }
  }
  if {$best eq ""} {
    set best [lindex [lsort -real -decreasing -index 1 $candidates] 0]
    puts "functional_eco.tcl: no tap of [$net getName] has $::tap_slack ps of slack, taking [[lindex $best 2] getName]"
  }
  lassign $best - - chosen inverted
  if {!$inverted} {
    return $chosen
  }
  set name [$chosen getName]
  if {![dict exists $::inverters $name]} {
    set index [dict size $::inverters]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $::tap_inverter] ${::prefix}_tap_$index]
    set output [odb::dbNet_create $block ${::prefix}_tap_${index}_net]
    [$inverter findITerm A] connect $chosen
    [$inverter findITerm Y] connect $output
    lassign [[[$chosen getFirstOutput] getInst] getLocation] x y
    $inverter setLocation [expr {($x + $ax) / 2}] [expr {($y + $ay) / 2}]
    $inverter setPlacementStatus PLACED
    lappend ::new_cells $inverter
    dict set ::inverters $name $output
  }
  return [dict get $::inverters $name]
}

set tapped 0
foreach connection $connections {
  lassign $connection name pin reference
  set net [reference_net $reference]
  if {[lindex $reference 0] eq "pin"} {
    set net [tap $net [dict get $anchors $name]]
    incr tapped
  }
  [[$block findInst $name] findITerm $pin] connect $net
}
set old_nets {}
foreach endpoint $endpoints {
  lassign $endpoint instance pin
  set iterm [[$block findInst $instance] findITerm $pin]
  set net [reference_net [lrange $endpoint 2 end]]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $net
}
puts "functional_eco.tcl: $tapped inputs tapped from the start's signals, [dict size $inverters] through a new inverter"
puts "functional_eco.tcl: [llength $new_cells] gates added, [llength $old_nets] endpoints reconnected"

# DEAD GATES
# The start's gates that now drive nothing are removed, from the old endpoint nets backwards.
set removed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set instance [$driver getInst]
    set master [$instance getMaster]
    if {[$master isBlock] || [regexp $leaf_pattern [$master getName]]} continue
    foreach iterm [$instance getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    lappend removed [list [$instance getName] [$master getName]]
    odb::dbInst_destroy $instance
  }
  odb::dbNet_destroy $net
}
puts "functional_eco.tcl: [llength $removed] gates of the start removed"
set handle [open $work/removed.txt w]
foreach entry $removed {
  puts $handle [join $entry]
}
close $handle

# PLACEMENT
# Each new gate starts beside its endpoints and moves to the mean place of the cells that it connects
# to, repeated so that gates between new gates settle between their neighbours. On a net of the start
# only the driver counts, since the new pin joins the wire there, and only if it lies within 20 um of
# the gate's endpoints. On R13's third try the other loads of a tapped net pulled a gate 56 um from its
# neighbours, and the new path missed setup by 184 ps; counting the far driver alone still left the gate
# halfway (-186 ps, R13's release build at commit 64ab69d). It is then legalized with every start cell
# locked.
set places [dict create]
foreach instance $new_cells {
  if {[dict exists $anchors [$instance getName]]} {
    dict set places [$instance getName] [dict get $anchors [$instance getName]]
  } else {
    dict set places [$instance getName] [$instance getLocation]
  }
}
set far_driver [expr {20 * [$block getDbUnitsPerMicron]}]
for {set pass 0} {$pass < 20} {incr pass} {
  foreach instance $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set others [$net getITerms]
      if {![string match "${::prefix}*" [$net getName]] && [$net getFirstOutput] ne "NULL"} {
        set others [list [$net getFirstOutput]]
        # A driver far from the gate's endpoints is left out, so that the gates of a cone stay together
        # by their endpoint and one wire runs from the far driver, which the tap chose for its slack.
        if {[dict exists $anchors [$instance getName]]} {
          lassign [dict get $anchors [$instance getName]] ax ay
          lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
          if {abs($dx - $ax) + abs($dy - $ay) > $far_driver} {
            set others {}
          }
        }
      }
      foreach other $others {
        set neighbour [$other getInst]
        if {$neighbour eq $instance} continue
        set name [$neighbour getName]
        if {[dict exists $places $name]} {
          set place [dict get $places $name]
          if {$place eq {}} continue
          lassign $place x y
        } else {
          lassign [$neighbour getLocation] x y
        }
        lappend xs $x
        lappend ys $y
      }
      foreach port [$net getBTerms] {
        lassign [$port getFirstPinLocation] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set places [$instance getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach instance $new_cells {
  set place [dict get $places [$instance getName]]
  if {$place eq {}} {
    error "functional_eco.tcl: [$instance getName] connects to no placed cell"
  }
  $instance setLocation {*}$place
  $instance setPlacementStatus PLACED
}

# Only the cells whose names match the pattern move, by default the patch's.
proc legalize {{movable ""}} {
  if {$movable eq ""} {
    set movable "$::prefix*"
  }
  set locked {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[$instance getPlacementStatus] eq "PLACED" && ![string match $movable [$instance getName]]} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# The spare field, in the free sites that the patch left
if {$::spare_prefix ne ""} {
  source $flow_dir/spare_cells.tcl
}

# ROUTING
# A net is rerouted when its pins changed or moved since the start, and again whenever a repair
# changes it. Parasitics are then extracted from the new wires, so that this session times what
# sign-off will.
proc route_changes {} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $::routed_nets $name] && [dict get $::routed_nets $name] eq [net_pins $net]} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "functional_eco.tcl: $rerouted nets with changed or moved pins unrouted"
  global_route -end_incremental
  # Two things can keep the router from finishing. It can stop on a pin of an untouched net that has
  # no access point in this session (DRT-1231): the wires of every net on that pin's cell are then taken
  # up too, their guides kept. And it can end with markers between new wires and start nets that it
  # does not take up: those start nets, as the marker report names them, are then taken up. Either way
  # it runs again, up to five times in all; after that the stage stops. On R13's first tries the
  # spares' tie nets met start nets in the channels between the macro columns: 91 markers stayed
  # through 60 rounds, and a scan flop's D pin lost its access point. Release 1.2's stage took up every
  # signal wire on DRT-1231 and routed the whole block again.
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {detailed_route -output_drc $::env(ECO_DRC) -drc_report_iter_step 5 \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
    set taken_nets {}
    if {$failed} {
      # The error names only its number, and the pin stands in the session's log, which the flow
      # writes as the session runs.
      set found {}
      if {[string match *DRT-1231* $message] && [file exists $::eco_log]} {
        set handle [open $::eco_log]
        set found [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} [read $handle]]
        close $handle
      }
      if {[llength $found] < 3 || $attempt >= 5} {
        error "functional_eco.tcl: detailed routing stopped (try $attempt): $message"
      }
      lassign [lrange $found end-2 end] - cell pin
      set instance [$block findInst $cell]
      if {$instance eq "NULL"} {
        error "functional_eco.tcl: detailed routing stopped on $cell/$pin, which is not in the database: $message"
      }
      foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend taken_nets $net
        }
      }
      set cause "$cell/$pin had no access point"
    } else {
      set handle [open $::env(ECO_DRC)]
      set report [read $handle]
      close $handle
      set markers [regexp -all {violation type:} $report]
      if {$markers == 0} {
        break
      }
      if {$attempt >= 5} {
        error "functional_eco.tcl: $markers routing markers left after try $attempt (see $::env(ECO_DRC))"
      }
      foreach {- name} [regexp -all -inline {net:(\S+)} $report] {
        if {[is_new $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "functional_eco.tcl: routing marker on net $name, which is not in the database"
        }
        lappend taken_nets $net
      }
      if {[llength $taken_nets] == 0} {
        error "functional_eco.tcl: $markers routing markers left on new nets only (see $::env(ECO_DRC))"
      }
      set cause "$markers markers left"
    }
    set taken 0
    foreach net [lsort -unique $taken_nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr taken
      }
    }
    puts "functional_eco.tcl: $cause (try $attempt), $taken start nets unrouted"
    incr rerouted $taken
  }
  set ::routed_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::routed_nets [$net getName] [net_pins $net]
  }
  return $rerouted
}

# The extraction runs on a copy of the database in a session of its own. OpenRCX orders each net's
# wire again as it extracts, and a database written after that lost the router's patches: R12's fourth
# try read 7,500 spacing and end-of-line markers at sign-off and 11 wires missing from the GDS.
proc extract {} {
  write_db $::env(ECO_WORK)/extract.odb
  exec openroad -exit -no_splash $::flow_dir/eco_extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $::env(ECO_WORK)/extracted.spef
  read_spef -corner fast $::env(ECO_WORK)/extracted.spef
}

proc worst_slack {delay to} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay $delay -to $to] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_round {stage} {
  puts "functional_eco.tcl: $stage, on extracted parasitics"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
}

set ::routed_nets $start_nets
route_changes
extract
write_db $work/routed.odb
report_round "after routing"

# TIMING REPAIR
# The changed endpoints short of hold by the margin get a delay cell in front of them while their setup
# can take it. Only they have new paths that can be faster than before. A setup miss on a new gate's
# path gets that gate one drive larger. Each round is routed and extracted again, and timed on its own
# wires.
set changed_pins {}
foreach line $lines {
  set words [split $line]
  if {[lindex $words 0] eq "endpoint"} {
    lappend changed_pins "[lindex $words 2]/[lindex $words 3]"
  }
}
set hold_margin 5.0
set setup_keep 40.0
for {set round 1} {$round <= 3} {incr round} {
  # Each round's routing ends the router's incremental mode, which the next edits need again.
  global_route -start_incremental
  set changes 0
  set misses {}
  foreach name $changed_pins {
    set hold [worst_slack min [get_pins $name]]
    if {$hold < $hold_margin} {
      lappend misses [list $name $hold]
    }
  }
  set index 0
  foreach miss $misses {
    lassign $miss name hold
    set setup [worst_slack max [get_pins $name]]
    if {$setup < $setup_keep} {
      puts [format "functional_eco.tcl: hold left at %s (hold %.1f ps, setup %.1f ps)" $name $hold $setup]
      continue
    }
    set load [sta::sta_to_db_pin [get_pins $name]]
    set net [$load getNet]
    set buffer_name ${::prefix}_hold_${round}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)] $buffer_name]
    set other [odb::dbNet_create $block ${buffer_name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $other
    $load disconnect
    $load connect $other
    lassign [$load getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
    incr changes
  }
  set resized 0
  foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
      set instance [[sta::sta_to_db_pin $pin] getInst]
      if {![string match "${::prefix}*" [$instance getName]]} continue
      set master [[$instance getMaster] getName]
      if {![regexp {^(.*x)([0-9]+)(_ASAP7_75t_\w+)$} $master -> family drive flavour]} continue
      foreach larger {2 3 4 5 6 8} {
        if {$larger <= $drive || [llength [get_lib_cells -quiet */$family$larger$flavour]] == 0} continue
        replace_cell [$instance getName] $family$larger$flavour
        incr resized
        incr changes
        break
      }
    }
  }
  puts "functional_eco.tcl: repair round $round, $index delay cells, $resized gates sized up"
  if {$changes == 0} break
  legalize
  route_changes
  extract
  report_round "after repair round $round"
}

# FILL AND SUPPLIES
# A filler comes back where it stood unless a new cell or a spare covers its place, and the gaps that
# are left in the rows of the new cells and spares get fillers under the ECO's prefix. filler_placement would fill every row
# again and rename every filler.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
set new_rows [dict create]
foreach instance [$block getInsts] {
  if {![is_new [$instance getName]]} continue
  set box [$instance getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    dict set taken "$x [$box yMin]" 1
  }
  dict set new_rows [$box yMin] 1
}
set restored 0
set displaced {}
foreach filler $fillers {
  lassign $filler name master location orient
  set cell [[ord::get_db] findMaster $master]
  lassign $location x y
  set free 1
  for {set column $x} {$column < $x + [$cell getWidth]} {incr column $site_width} {
    if {[dict exists $taken "$column $y"]} {
      set free 0
    }
  }
  if {!$free} {
    lappend displaced $name
    continue
  }
  set instance [odb::dbInst_create $block $cell $name]
  $instance setOrient $orient
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  incr restored
}

# Gaps in the rows of the new cells, filled from the widest filler down
set gap_masters {}
foreach name $::env(FILL_CELLS) {
  if {[string match FILLER* $name]} {
    set master [[ord::get_db] findMaster $name]
    lappend gap_masters [list [$master getWidth] $master]
  }
}
set gap_masters [lsort -integer -decreasing -index 0 $gap_masters]
# A standard cell stands in the row of its lower edge; only the macros are looked up row by row, since
# the spares put new cells into hundreds of rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
foreach instance [$block getInsts] {
  set box [$instance getBBox]
  if {[$box yMax] - [$box yMin] <= $row_height} {
    if {[dict exists $new_rows [$box yMin]]} {
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
    continue
  }
  dict for {y -} $new_rows {
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
}
set gap_fillers 0
set narrowest [lindex $gap_masters end 0]
foreach row [$block getRows] {
  lassign [$row getOrigin] origin y
  if {![dict exists $new_rows $y]} continue
  set end [expr {$origin + [$row getSiteCount] * $site_width}]
  set spans [lsort -integer -index 0 [dict get $occupied $y]]
  lappend spans [list $end $end]
  # Rows at one height are cut by the macros, so each fills only its own sites.
  set x $origin
  foreach span $spans {
    lassign $span left right
    if {$right <= $origin} continue
    if {$left >= $end} break
    # Fillers stand on the site grid. A gap beside a macro, whose edge is off the grid, can be narrower
    # than a site and stays empty, as filler_placement leaves it.
    set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
    while {$x + $narrowest <= $left} {
      foreach entry $gap_masters {
        lassign $entry width master
        if {$x + $width <= $left} {
          set instance [odb::dbInst_create $block $master ${prefix}_FILL_$gap_fillers]
          $instance setOrient [$row getOrient]
          $instance setLocation $x $y
          $instance setPlacementStatus PLACED
          incr gap_fillers
          incr x $width
          break
        }
      }
    }
    set x [expr {max($x, $right)}]
  }
}
check_placement
global_connect
puts "functional_eco.tcl: $restored fillers back in place, [llength $displaced] gave way to new cells,\
  $gap_fillers new fillers in the gaps"
set handle [open $work/displaced.txt w]
puts $handle [join $displaced "\n"]
close $handle

report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_DB)
