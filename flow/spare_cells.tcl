# SPARE CELLS
# Sourced by functional_eco.tcl once the patch is placed, before routing. It places a field of spare
# gates in free sites, for later corrections made in metal alone, and ties their inputs.
#
# Grid: the macro columns repeat every 47.4 um, with 14 um channels of standard cells between them whose
# centres lie at x = 122.0, 169.4, 216.8 and 264.2 um. A pitch of half that period, 23.7 um in both
# directions, from x = 122.0 and from y = 108.5 (the middle of the band of cells across the core), puts
# a grid column in every channel and one between. Points inside a macro or its 2 um halo, or outside
# the rows, are skipped. On the start's placement this grid left no register further than about 22 um
# (straight line) or 29 um (along x and y) from a group; the stage measures it again on the groups as
# placed and stops if a register lies over 30 um away along x and y.
#
# Mix: the logic that a small correction needs, in the kit's ordinary threshold voltage (RVT) and in
# sizes that the flow's own cell list allows. The kit has no multiplexer cell, so a 2-input mux is
# built from the AOI22 and two of the inverters. A tie-low cell drives every input of its group; the
# group's tie-high cell has no load, and gives a later change its constant 1.
set spare_prefix $::env(ECO_SPARE_PREFIX)
set spare_pitch 23.7
set spare_origin {122.0 108.5}
set spare_halo 2.0
set spare_reach 30.0
set spare_mix {
  TIELOx1_ASAP7_75t_R  1 tielo
  TIEHIx1_ASAP7_75t_R  1 tiehi
  INVx2_ASAP7_75t_R    3 inv
  BUFx2_ASAP7_75t_R    1 buf
  NAND2x1_ASAP7_75t_R  3 nand2
  NOR2x1_ASAP7_75t_R   3 nor2
  AOI21x1_ASAP7_75t_R  2 aoi21
  OAI21x1_ASAP7_75t_R  1 oai21
  AOI22x1_ASAP7_75t_R  1 aoi22
  OAI22x1_ASAP7_75t_R  1 oai22
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The standard-cell area before the spares, for the share that they take
set logic_area 0.0
set registers {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} [$master getName]]} {
    set box [$instance getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}

set macro_boxes {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    set box [$instance getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $spare_halo}] \
      [expr {[$box yMin] / double($dbu) - $spare_halo}] [expr {[$box xMax] / double($dbu) + $spare_halo}] \
      [expr {[$box yMax] / double($dbu) + $spare_halo}]]
  }
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Grid columns and rows, numbered from the core's lower left
proc spare_axis {origin pitch low high} {
  set first [expr {$origin - floor(($origin - $low) / $pitch) * $pitch}]
  set values {}
  for {set value $first} {$value < $high} {set value [expr {$value + $pitch}]} {
    lappend values $value
  }
  return $values
}
set columns [spare_axis [lindex $spare_origin 0] $spare_pitch [expr {[$core xMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}]]
set rows [spare_axis [lindex $spare_origin 1] $spare_pitch [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core yMax] / double($dbu)}]]

set spare_cells {}
set spare_groups {}
set skipped 0
for {set column 0} {$column < [llength $columns]} {incr column} {
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set x [lindex $columns $column]
    set y [lindex $rows $row]
    if {[spare_inside $x $y $macro_boxes] || ![spare_inside $x $y $row_boxes]} {
      incr skipped
      continue
    }
    set group [format "g%02d_%02d" $column $row]
    lappend spare_groups [list $group $x $y]
    set tie_net [odb::dbNet_create $block ${spare_prefix}${group}_tielo]
    foreach {master count kind} $spare_mix {
      set cell [[ord::get_db] findMaster $master]
      if {$cell eq "NULL"} {
        error "spare_cells.tcl: no master $master"
      }
      for {set index 0} {$index < $count} {incr index} {
        set instance [odb::dbInst_create $block $cell ${spare_prefix}${group}_${kind}_$index]
        foreach pin [$instance getITerms] {
          set mterm [$pin getMTerm]
          if {[$mterm getSigType] in {POWER GROUND}} continue
          if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
            $pin connect $tie_net
          } elseif {$kind ni {tielo tiehi} && [$mterm getIoType] eq "INPUT"} {
            $pin connect $tie_net
          }
        }
        $instance setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $instance setPlacementStatus PLACED
        lappend spare_cells $instance
      }
    }
  }
}
puts "functional_eco.tcl: [llength $spare_groups] spare groups of [llength $spare_cells] cells,\
  $skipped grid points in macros, halos or outside the rows skipped"

# The spares move into the free sites nearest their points, with every other cell locked, and are then
# fixed and marked dont_touch, so that no later repair, legalization or filler step moves, resizes or
# removes them. Their tie nets are not marked: on R13's second try the router left 91 markers on the
# spares' wires untouched through 60 rounds while the tie nets were dont_touch. Each keeps one free site on either side: on R13's first try, spares that abutted the
# start's cells took a scan flop's D pin its access point (DRT-1231) and stopped the router.
set_placement_padding -instances [get_cells "${spare_prefix}*"] -left 1 -right 1
legalize "${spare_prefix}*"
set_placement_padding -instances [get_cells "${spare_prefix}*"] -left 0 -right 0
set spare_area 0.0
foreach instance $spare_cells {
  set master [$instance getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  $instance setPlacementStatus FIRM
  $instance setDoNotTouch 1
}

# Reach: each register to the nearest group, taken at the mean place of its cells
set centres {}
foreach entry $spare_groups {
  set group [lindex $entry 0]
  set xs {}
  set ys {}
  foreach instance $spare_cells {
    if {[string match "${spare_prefix}${group}_*" [$instance getName]]} {
      set box [$instance getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  lappend centres [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set worst_straight 0.0
set worst_manhattan 0.0
foreach register $registers {
  lassign $register rx ry
  set straight 1e9
  set manhattan 1e9
  foreach centre $centres {
    lassign $centre cx cy
    set straight [expr {min($straight, hypot($rx - $cx, $ry - $cy))}]
    set manhattan [expr {min($manhattan, abs($rx - $cx) + abs($ry - $cy))}]
  }
  set worst_straight [expr {max($worst_straight, $straight)}]
  set worst_manhattan [expr {max($worst_manhattan, $manhattan)}]
}
puts [format "functional_eco.tcl: spare field %.1f um2, %.2f%% of the %.1f um2 of standard cells before it;\
  pitch %.1f um; every one of %d registers within %.1f um of a group in a straight line, %.1f um along x and y" \
  $spare_area [expr {100.0 * $spare_area / $logic_area}] $logic_area $spare_pitch [llength $registers] \
  $worst_straight $worst_manhattan]
if {$worst_manhattan > $spare_reach} {
  error "spare_cells.tcl: a register lies [format %.1f $worst_manhattan] um from the nearest spare group, over $spare_reach um"
}

set handle [open $::env(ECO_WORK)/spares.txt w]
foreach instance $spare_cells {
  lassign [$instance getLocation] x y
  puts $handle [format "%s %s %.3f %.3f" [$instance getName] [[$instance getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $handle
