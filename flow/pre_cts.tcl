set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers
# that talk to them. Their clock pins leave the net here and join the register tree after it is built.
set ::sram_clocks {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getType] ne "BLOCK"} continue
  set pin [$instance findITerm clk]
  lappend ::sram_clocks [list $instance [[$pin getNet] getName]]
  $pin disconnect
}
puts "pre_cts.tcl: [llength $::sram_clocks] SRAM clock pins taken off the tree"

# ROOT BUFFER
# The port's driver is the SDC's BUFx2, and the tree builder puts its roots near the centre of the
# core, so the port net ran 130 um up the channel and cost 80 to 100 ps. A buffer beside the pin
# takes over that run.
set port [$block findBTerm clk]
set port_net [$port getNet]
set loads [$port_net getITerms]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clk_root_buffer]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach pin $loads {
  $pin disconnect
  $pin connect $root_net
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set pin_box [[lindex [$port getBPins] 0] getBBox]
$root setLocation [expr {[$pin_box xCenter] - [[$root getMaster] getWidth] / 2}] [[$block getCoreArea] yMin]
$root setPlacementStatus PLACED
puts "pre_cts.tcl: clk_root_buffer beside the clk pin drives [llength $loads] loads"

# CLOCK GATES
# Behind the root buffer the tree builder leaves each clock gate where the placer put it, up to 80 um
# from its registers, and the gate's own weak output then drives the run to its subtree. Each gate
# moves to the centroid of its registers instead, pushed to the nearest edge of a macro it falls in.
set macros {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getType] eq "BLOCK"} {
    lappend macros [$instance getBBox]
  }
}
foreach instance [$block getInsts] {
  if {![string match ICG* [[$instance getMaster] getName]]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [[[$instance findITerm GCLK] getNet] getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [[$pin getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "pre_cts.tcl: clock gate [$instance getName] drives nothing"
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  foreach box $macros {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set width [[$instance getMaster] getWidth]
    set height [[$instance getMaster] getHeight]
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $width}] $y] \
      [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $height}]] \
      [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
  }
  $instance setLocation $x $y
  puts "pre_cts.tcl: [$instance getName] placed at the centroid of its $count registers"
}
