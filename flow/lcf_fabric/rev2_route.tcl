# ============================================================================
# rev2_route.tcl
# Detailed routing of the revision 2 nets
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/lcf_fabric/settings.tcl
source $::env(PNR_HOOKS)

set reports $::env(REPORTS)
set block   [ord::get_db_block]
set_propagated_clock [all_clocks]

set touched_file [open $::env(RESULTS)/rev2_touched_nets.txt]
set touched [lsort [split [string trim [read $touched_file]] \n]]
close $touched_file
set added_file [open $::env(RESULTS)/rev2_added_cells.txt]
set added [split [string trim [read $added_file]] \n]
close $added_file

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# Left to itself, the detailed router rips up several hundred released
# neighbours of the touched nets. Every released net near them is therefore
# made special while the router runs, with its shapes copied as special
# wires, so that the router treats it as fixed. Each gets its own wire back
# afterwards.
set hold_margin [ord::microns_to_dbu 10.0]
set region_x0 1e12
set region_y0 1e12
set region_x1 -1e12
set region_y1 -1e12
foreach name $touched {
  set net [$block findNet $name]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach box $boxes {
    set region_x0 [expr {min($region_x0, [$box xMin] - $hold_margin)}]
    set region_y0 [expr {min($region_y0, [$box yMin] - $hold_margin)}]
    set region_x1 [expr {max($region_x1, [$box xMax] + $hold_margin)}]
    set region_y1 [expr {max($region_y1, [$box yMax] + $hold_margin)}]
  }
}
puts [format "rev2: held region %.2f %.2f %.2f %.2f um" \
  [ord::dbu_to_microns $region_x0] [ord::dbu_to_microns $region_y0] \
  [ord::dbu_to_microns $region_x1] [ord::dbu_to_microns $region_y1]]

# Wires on M1 to M3 over a new cell stay free, so that its pins can be
# reached.
set new_boxes {}
foreach name $added {
  set box [[$block findInst $name] getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set held {}
set freed_near_new 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] < $region_x0 || [$box xMin] > $region_x1 || [$box yMax] < $region_y0 || [$box yMin] > $region_y1} {
    continue
  }
  set items {}
  set over_new 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend items [list $via $x $y]
      set level [[$via getBottomLayer] getRoutingLevel]
    } else {
      lappend items [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level <= 3} {
      foreach cell $new_boxes {
        lassign $cell x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          set over_new 1
        }
      }
    }
  }
  if {$over_new} {
    incr freed_near_new
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item $items {
    odb::dbSBox_create $swire {*}$item NONE
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] [list $wire $swire]
}
puts "rev2: [dict size $held] released nets held, $freed_near_new left free over new cells"

proc release_held {names} {
  global held block
  foreach name $names {
    if {![dict exists $held $name]} {
      continue
    }
    lassign [dict get $held $name] wire swire
    set net [$block findNet $name]
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    dict unset held $name
  }
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# A held net that a violation names is given back to the router for the
# next round.
set max_rounds [expr {[info exists ::env(REV2_ROUTE_ROUNDS)] ? $::env(REV2_ROUTE_ROUNDS) : 20}]
set last_spots {}
set stalled 0
set last_violations -1
for {set round 1} {$round <= $max_rounds} {incr round} {
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $reports/rev2_route_drc_$round.rpt -verbose 1
  set named {}
  set round_spots {}
  set violations 0
  set report [open $reports/rev2_route_drc_$round.rpt]
  set text [read $report]
  foreach line [split $text \n] {
    incr violations [regexp {^violation type} $line]
    foreach word [regexp -all -inline {net:\S+} $line] {
      lappend named [string range $word 4 end]
    }
  }
  close $report
  set named [lsort -unique $named]

  # A violation between free nets frees the held nets whose wires cross it
  # too, since the router cannot move a held wire. One that stays from the
  # round before frees those within 0.5 um of it as well. Once a round
  # frees no held net and leaves as many violations, the reach grows by 1 um
  # each round for a violation within 2 um of an earlier one, since a detour
  # may need the room of wires that do not cross it.
  set near [ord::microns_to_dbu [expr {$stalled > 0 ? 2.0 : 0.0}]]
  set spots {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    set box [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    set reach 0
    foreach last $last_spots {
      lassign $last lx0 ly0 lx1 ly1
      if {[lindex $box 0] <= $lx1 + $near && [lindex $box 2] >= $lx0 - $near
          && [lindex $box 1] <= $ly1 + $near && [lindex $box 3] >= $ly0 - $near} {
        set reach [ord::microns_to_dbu [expr {$stalled > 0 ? min(1.0 * $stalled, 5.0) : 0.5}]]
      }
    }
    lassign $box bx0 by0 bx1 by1
    lappend spots [list [expr {$bx0 - $reach}] [expr {$by0 - $reach}] [expr {$bx1 + $reach}] [expr {$by1 + $reach}]]
    lappend round_spots $box
  }
  dict for {name pair} $held {
    foreach sbox [[lindex $pair 1] getWires] {
      foreach spot $spots {
        lassign $spot x0 y0 x1 y1
        if {[$sbox xMin] < $x1 && [$sbox xMax] > $x0 && [$sbox yMin] < $y1 && [$sbox yMax] > $y0} {
          lappend named $name
          break
        }
      }
    }
  }

  set before [dict size $held]
  release_held [lsort -unique $named]
  set last_spots $round_spots
  if {$before == [dict size $held] && $violations >= $last_violations && $last_violations >= 0} {
    incr stalled
  }
  set last_violations $violations
  puts "rev2: routing round $round, $violations violations, [expr {$before - [dict size $held]}] held nets freed"
  if {$violations == 0} {
    break
  }
}
release_held [dict keys $held]

pnr_hooks::check_routes $reports/rev2_route_check.rpt
set report [open $reports/rev2_route_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
if {$violations > 0} {
  error "rev2: $violations routing violations, see $reports/rev2_route_check.rpt"
}
check_antennas -report_file $reports/rev2_antenna.rpt

write_db  $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def
