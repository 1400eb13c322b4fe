# One scan register is cut out of its chain: the next register's scan input moves to the cut one's scan
# input, so the chain comes out one cycle short and with the other polarity.
set block [ord::get_db_block]
set done 0
foreach instance [$block getInsts] {
  if {$done || ![string match SDFH* [[$instance getMaster] getName]]} continue
  set output [[$instance findITerm QN] getNet]
  if {$output eq "NULL"} continue
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] ne "SI" || ![string match SDFH* [[[$load getInst] getMaster] getName]]} continue
    set input [[$instance findITerm SI] getNet]
    $load disconnect
    $load connect $input
    puts "bypass_register.tcl: [$instance getName] cut out before [[$load getInst] getName]"
    set done 1
    break
  }
}
