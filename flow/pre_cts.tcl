set block [ord::get_db_block]
set ::tree_master [[ord::get_db] findMaster $::env(CTS_TREE_CELL)]
set ::leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_CELL)]
set ::gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set ::leaf_size [expr {int($::env(CTS_LEAF_SIZE))}]
set ::leaf_diameter [expr {round($::env(CTS_LEAF_DIAMETER) * [[ord::get_db_block] getDbUnitsPerMicron])}]
set ::fanout [expr {int($::env(CTS_TREE_FANOUT))}]
set ::bottom [expr {int($::env(CTS_TREE_BOTTOM))}]
set ::wide_master [[ord::get_db] findMaster $::env(CTS_TREE_WIDE_CELL)]
set ::wide_length [expr {round($::env(CTS_TREE_WIDE_LENGTH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach master [list $::tree_master $::wide_master $::leaf_master $::gate_master] \
  name {CTS_TREE_CELL CTS_TREE_WIDE_CELL CTS_LEAF_CELL CTS_GATE_CELL} {
  if {$master eq "NULL"} {
    error "pre_cts.tcl: no cell $::env($name)"
  }
}

proc place_at {instance x y} {
  set master [$instance getMaster]
  $instance setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $instance setPlacementStatus PLACED
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Box centre of a list of {pin x y} entries.
proc centre {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  return [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]]
}

# Splits a list of {pin x y} entries by count across the wider side of their box, the first part
# taking the given share.
proc halves {entries {share 0.5}} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $entries]
  set cut [expr {round([llength $sorted] * $share)}]
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Clusters of at most limit entries within the given diameter (box width plus height), as few as that
# allows and of nearly equal size.
proc clusters {entries limit diameter} {
  set count [expr {([llength $entries] + $limit - 1) / $limit}]
  if {$count <= 1} {
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
      - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $entries] == 1 || $span <= $diameter} {
      return [list $entries]
    }
    set count 2
  }
  set first [expr {$count / 2}]
  lassign [halves $entries [expr {double($first) / $count}]] low high
  return [concat [clusters $low $limit $diameter] [clusters $high $limit $diameter]]
}

proc split_into {entries parts} {
  set groups [list $entries]
  while {[llength $groups] < $parts} {
    set next {}
    foreach group $groups {
      if {[llength $group] > 1} {
        lappend next {*}[halves $group]
      } else {
        lappend next $group
      }
    }
    if {[llength $next] == [llength $groups]} break
    set groups $next
  }
  return $groups
}

# Returns the input of the buffer that drives the entries. A bottom buffer whose legs add up to more
# than the wide length gets the wide cell, because a bottom net across a macro channel left gate
# copies with 77 ps of clock slew at TT. Wide cells higher up, or split bottom nets, made every path
# slower.
proc distribute {entries level name} {
  set block [ord::get_db_block]
  if {$level > 1} {
    set children {}
    set index 0
    foreach group [split_into $entries $::fanout] {
      lappend children [distribute $group [expr {$level - 1}] "${name}_$index"]
      incr index
    }
    set entries $children
  }
  lassign [centre $entries] x y
  set length 0
  foreach entry $entries {
    set length [expr {$length + abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
  }
  set master [expr {$level == 1 && $length > $::wide_length ? $::wide_master : $::tree_master}]
  set buffer [odb::dbInst_create $block $master $name]
  set net [new_clock_net "${name}_net"]
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  place_at $buffer $x $y
  return [list [$buffer findITerm A] $x $y]
}

# Builds the tree of one clock port: a root buffer beside the pin, a leaf cell for every cluster of
# registers, and the distribution between them.
proc build_tree {clock} {
  set block [ord::get_db_block]

  # ROOT BUFFER
  # The port's driver is the SDC's BUFx2, so a buffer beside the pin takes the run into the core.
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  set root [odb::dbInst_create $block $::tree_master ${clock}_root_buffer]
  set root_net [new_clock_net ${clock}_root]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax])}]
  place_at $root $x $y

  # LEAVES
  # Every register is driven by a leaf cell of its own cluster: a copy of its clock gate where it has
  # one, otherwise a leaf buffer. Each SRAM clock pin gets a leaf buffer beside it. A single gate for
  # a unit had left 3 to 4 buffer levels below it, spread over up to 180 um.
  set leaves {}
  set free {}
  set sram_buffers {}
  set gated [dict create]
  foreach pin $loads {
    set instance [$pin getInst]
    set master [$instance getMaster]
    lassign [$pin getAvgXY] - x y
    if {$instance eq $root} continue
    if {[$master getType] eq "BLOCK"} {
      set buffer [odb::dbInst_create $block $::leaf_master "[$instance getName]_clock_buffer"]
      set net [new_clock_net "[$instance getName]_clock"]
      [$buffer findITerm Y] connect $net
      $pin disconnect
      $pin connect $net
      place_at $buffer $x $y
      lappend leaves [list [$buffer findITerm A] $x $y]
      lappend sram_buffers $buffer
    } elseif {[string match ICG* [$master getName]]} {
      set sinks {}
      foreach sink [[[$instance findITerm GCLK] getNet] getITerms] {
        if {[$sink isOutputSignal]} continue
        lassign [$sink getAvgXY] - sink_x sink_y
        lappend sinks [list $sink $sink_x $sink_y]
      }
      dict set gated $instance $sinks
    } else {
      lappend free [list $pin $x $y]
    }
  }
  foreach pin $loads {
    if {[$pin getNet] eq $port_net && [$pin getInst] ne $root} {
      $pin disconnect
    }
  }

  set index 0
  foreach cluster [clusters $free $::leaf_size $::leaf_diameter] {
    set buffer [odb::dbInst_create $block $::leaf_master "${clock}_leaf_$index"]
    set net [new_clock_net "${clock}_leaf_${index}_net"]
    [$buffer findITerm Y] connect $net
    foreach entry $cluster {
      [lindex $entry 0] connect $net
    }
    place_at $buffer {*}[centre $cluster]
    lappend leaves [list [$buffer findITerm A] {*}[centre $cluster]]
    incr index
  }
  puts "pre_cts.tcl: $clock, [llength $free] registers on $index leaf buffers"

  dict for {gate sinks} $gated {
    set name [$gate getName]
    set inputs {}
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "CLK"} {
        lappend inputs [[$pin getMTerm] getName] [$pin getNet]
      }
    }
    set index 0
    foreach cluster [clusters $sinks $::leaf_size $::leaf_diameter] {
      if {$index == 0} {
        set copy $gate
        $copy swapMaster $::gate_master
        set net [[$copy findITerm GCLK] getNet]
      } else {
        set copy [odb::dbInst_create $block $::gate_master "${name}_copy$index"]
        foreach {terminal input} $inputs {
          if {$input ne "NULL"} {
            [$copy findITerm $terminal] connect $input
          }
        }
        set net [new_clock_net "${name}_copy${index}_gclk"]
        [$copy findITerm GCLK] connect $net
        foreach entry $cluster {
          [lindex $entry 0] disconnect
          [lindex $entry 0] connect $net
        }
      }
      place_at $copy {*}[centre $cluster]
      lappend leaves [list [$copy findITerm CLK] {*}[centre $cluster]]
      incr index
    }
    puts "pre_cts.tcl: $name drives [llength $sinks] registers as $index copies"
  }

  # DISTRIBUTION
  # Above the leaves the tree splits by count into groups of fanout, each driven from the centre of
  # its group's box, with the same number of levels on every path. The top buffer stands at the
  # centre of all leaves and is fed from the root buffer.
  set levels 1
  for {set reach $::bottom} {$reach < [llength $leaves]} {set reach [expr {$reach * $::fanout}]} {
    incr levels
  }
  set top [distribute $leaves $levels ${clock}_tree]
  [lindex $top 0] connect $root_net

  # Each SRAM pin lies at the outer end of a macro channel, so its leaf came 15 to 25 ps after the
  # registers that talk to it. Its buffer is fed a level higher up instead.
  foreach buffer $sram_buffers {
    set input [$buffer findITerm A]
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL"} continue
    set upper [[[$parent getInst] findITerm A] getNet]
    if {$upper eq "NULL" || $upper eq $root_net} continue
    $input disconnect
    $input connect $upper
  }
  puts "pre_cts.tcl: $clock, [llength $leaves] leaves under $levels levels of fanout $::fanout"
}

# TREES
# Both clocks get their trees here. The tree builder is then given only the port net of host_clk,
# whose one load is the root buffer, so that it adds nothing.
build_tree clk
build_tree host_clk
set host_net [[$block findBTerm host_clk] getNet]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets [$host_net getName]"
