# One SRAM clock pin leaves the tree and hangs on the clk pin's net, which must break the skew target.
set block [ord::get_db_block]
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getType] eq "BLOCK"} break
}
set pin [$instance findITerm clk]
$pin disconnect
$pin connect [[$block findBTerm clk] getNet]
puts "sram_on_clock_pin.tcl: [$instance getName]/clk moved to the clk pin's net"
