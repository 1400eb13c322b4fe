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
# Each SRAM clock pin gets a buffer of its own beside the pin, a copy of the nearest leaf buffer of its
# own ungated register tree and driven from the same net. The SRAM then sits as many stages down the
# tree as the registers, and with a lighter load leads them slightly, which eases SRAM input hold.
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
foreach entry $::sram_clocks {
  lassign $entry instance root
  set macro_pin [$instance findITerm clk]
  lassign [$macro_pin getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if {![ungated_branch [[$leaf findITerm Y] getNet] $root]} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "post_cts.tcl: no buffered leaf of $root for [$instance getName]"
  }
  set name "[$instance getName]_clock"
  set buffer [odb::dbInst_create $block [$best getMaster] "${name}_buffer"]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $macro_pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
puts "post_cts.tcl: [llength $::sram_clocks] SRAM clock pins on the register tree"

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
