# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the registers
# that talk to them. Their clock pins leave the net here and join the register tree after it is built.
set ::sram_clocks {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getType] ne "BLOCK"} continue
  set pin [$instance findITerm clk]
  lappend ::sram_clocks [list $instance [[$pin getNet] getName]]
  $pin disconnect
}
puts "pre_cts.tcl: [llength $::sram_clocks] SRAM clock pins taken off the tree"
