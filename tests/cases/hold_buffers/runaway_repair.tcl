# Unconnected buffers named as the resizer and the closing repair name their hold buffers are added, in
# turn, until they hold 12% of the standard-cell area.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffer_area [expr {[$master getWidth] * [$master getHeight]}]
set cells 0
set hold 0
foreach instance [$block getInsts] {
  set type [[$instance getMaster] getType]
  if {$type in {BLOCK CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[[$instance getMaster] getWidth] * [[$instance getMaster] getHeight]}]
  set cells [expr {$cells + $area}]
  if {[regexp {^(hold\d+|[A-Za-z0-9]+_(port_)?hold_\d+)$} [$instance getName]]} {
    set hold [expr {$hold + $area}]
  }
}
set added 0
while {$hold < 0.12 * $cells} {
  set name [lindex {hold%d eco_hold_%d eco2_port_hold_%d} [expr {$added % 3}]]
  odb::dbInst_create $block $master [format $name [expr {900000 + $added}]]
  set hold [expr {$hold + $buffer_area}]
  set cells [expr {$cells + $buffer_area}]
  incr added
}
puts "runaway_repair.tcl: $added buffers added"
