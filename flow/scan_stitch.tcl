package require json::write

set block [ord::get_db_block]
set chain_limit 400
set core_chains 31

# Port whose clock reaches this register, through clock gates and buffers.
proc clock_source {instance} {
  set net [[$instance findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    set inputs {}
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[string match ICG* [[$gate getMaster] getName]]} {
      set inputs [list [$gate findITerm CLK]]
    }
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  error "scan_stitch.tcl: no clock port reaches [$instance getName]"
}

# REGISTERS BY DOMAIN
set domains [dict create clk {} host_clk {}]
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} continue
  set source [clock_source $instance]
  if {![dict exists $domains $source]} {
    error "scan_stitch.tcl: [$instance getName] is clocked from $source, which has no chain"
  }
  lassign [$instance getLocation] x y
  dict lappend domains $source [list $instance $x $y]
}

# CHAIN ORDER
# Core registers are cut into strips of equal count from west to east, one a chain, since the scan
# pins are spread in the same order along the south edge. Each chain runs north along the west half
# of its strip and back south along the east half, so that it starts and ends near its pins.
proc serpentine {registers} {
  set by_x [lsort -integer -index 1 $registers]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $up $down]
}

set core_registers [lsort -integer -index 1 [dict get $domains clk]]
set host_registers [dict get $domains host_clk]
set core_count [llength $core_registers]
if {$core_count > $core_chains * $chain_limit || [llength $host_registers] > $chain_limit} {
  error "scan_stitch.tcl: $core_count core and [llength $host_registers] host registers exceed $chain_limit a chain"
}
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $core_chains}]
  set last [expr {($chain + 1) * $core_count / $core_chains - 1}]
  lappend chains [serpentine [lrange $core_registers $first $last]]
}
lappend chains [serpentine $host_registers]

# A chain must not end on the first stage of a synchronizer, so such a register trades places with
# the nearest earlier one that is not.
proc synchronizer_first {register} {
  return [string match *meta_q* [[lindex $register 0] getName]]
}
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  if {$end > 0 && [synchronizer_first [lindex $chain end]]} {
    for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
      if {![synchronizer_first [lindex $chain $index]]} break
    }
    if {$index < 0} {
      error "scan_stitch.tcl: every register of a chain is a synchronizer first stage"
    }
    set swap [lindex $chain $index]
    lset chain $index [lindex $chain end]
    lset chain end $swap
  }
  lappend ordered $chain
}

# STITCH
proc output_net {instance} {
  set pin [$instance findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$instance getName]_scan_qn"]
    $pin connect $net
  }
  return $net
}

set records {}
set chain_index 0
foreach chain $ordered {
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch.tcl: no scan ports for chain $chain_index"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $previous
  }
  set loads [$previous getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set previous [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set names {}
  foreach register $chain {
    set instance [lindex $register 0]
    [$instance findITerm SI] connect $previous
    set previous [output_net $instance]
    lappend names [json::write string [$instance getName]]
  }

  # The RTL ties the scan outputs low until stitching. Where the flow has buffered the port, the
  # buffer stays and only its input moves, and the tie cell goes once it drives nothing. Ports whose
  # tie the port buffering passed over get a buffer of their own beside the pin, so that no chain's
  # last register drives the pad load.
  set port_net [$scan_out getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tied [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block [$scan_out getName]]
      $scan_out connect $port_net
    }
    if {$driver ne "NULL"} {
      set tie [$driver getInst]
      $driver disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] \
      "scan_out_buffer_$chain_index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    set pin_box [[lindex [$scan_out getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set tied "NULL"
  }
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set tie [$tied getFirstOutput]
    set loads [expr {[llength [$tied getITerms]] - ($tie ne "NULL")}]
    if {$loads == 0 && $tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tied
    }
  }

  set clock [expr {$chain_index < $core_chains ? "clk" : "host_clk"}]
  lappend records [json::write object index $chain_index clock [json::write string $clock] \
    scan_in [json::write string [$scan_in getName]] scan_out [json::write string [$scan_out getName]] \
    length [llength $names] registers [json::write array {*}$names]]
  incr chain_index
}

# CHECKS
foreach instance [$block getInsts] {
  if {![string match SDFH* [[$instance getMaster] getName]]} continue
  foreach pin {SE SI} {
    if {[[$instance findITerm $pin] getNet] eq "NULL"} {
      error "scan_stitch.tcl: [$instance getName]/$pin is unconnected"
    }
  }
}

set chain_file [open $::env(SCAN_CHAINS) w]
puts $chain_file [json::write object chains [json::write array {*}$records]]
close $chain_file
puts "scan_stitch.tcl: [llength $ordered] chains written to $::env(SCAN_CHAINS)"
