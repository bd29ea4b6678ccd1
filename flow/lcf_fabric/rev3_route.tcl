# ============================================================================
# rev3_route.tcl
# Detailed routing of the revision 3 nets, every other wire held
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/lcf_fabric/settings.tcl
source $::env(PNR_HOOKS)
source flow/lcf_fabric/rev3_procs.tcl

set reports $::env(REPORTS)
set block   [ord::get_db_block]
set_propagated_clock [all_clocks]

proc read_list {file_name} {
  set file [open $file_name]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}
set touched [lsort [read_list $::env(RESULTS)/rev3_touched_nets.txt]]
set cut     [read_list $::env(RESULTS)/rev3_cut_nets.txt]
set used    [read_list $::env(RESULTS)/rev3_used_spares.txt]

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# Each kept net is held with the rest, and its branch is routed to the tap
# on its wire. Other M2 to M4 wires of the kept net, nearest first, serve as
# taps where the router finds no way into one.
set branches {}
foreach line [read_list $::env(RESULTS)/rev3_branches.txt] {
  if {$line ne ""} {
    lappend branches $line
  }
}


set tap_choice [dict create]
foreach line $branches {
  set branch_name [lindex $line 1]
  dict set tap_choice $branch_name 0
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
# Every net but the touched ones is made special while the router runs,
# with its shapes copied as special wires, so that the router treats it as
# fixed, and gets its own wire back afterwards. Every net of the top is
# held, since the router, limited to M5, would otherwise take the M6 and M7
# wires of a free net for faults. The only other nets left
# free are signal nets with M1 to M3 wires over a used spare, so that its
# pins can be reached. Clock nets and nets with wires on M6 or M7, where
# the trunk and H-tree run, are held in every case.
set spare_boxes {}
foreach name $used {
  set box [[$block findInst $name] getBBox]
  lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set held {}
set freed {}
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  if {[lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  set items {}
  set over_spare 0
  set upper 0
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
    if {$level >= 6} {
      set upper 1
    }
    if {$level <= 3} {
      foreach cell $spare_boxes {
        lassign $cell x0 y0 x1 y1
        if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
          set over_spare 1
        }
      }
    }
  }
  if {$over_spare && !$upper && [$net getSigType] ne "CLOCK"} {
    lappend freed [$net getName]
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
puts "rev3: [dict size $held] nets held, [llength $freed] freed over used spares: [join $freed { }]"

proc release_held {} {
  global held block
  dict for {name pair} $held {
    lassign $pair wire swire
    set net [$block findNet $name]
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  set held {}
}

# Wires of the touched nets on M6 and above, which routing must keep as
# they are
proc upper_shapes {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shape  [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getTopLayer] getRoutingLevel] >= 6} {
        lappend found [list [$via getName] {*}[$shape getViaXY]]
      }
    } elseif {[[$shape getTechLayer] getRoutingLevel] >= 6} {
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $found]
}
set upper_before [dict create]
foreach name [concat $touched $freed] {
  dict set upper_before $name [upper_shapes [$block findNet $name]]
}
foreach line $branches {
  set name [lindex $line 0]
  lassign [dict get $held $name] wire swire
  set net [$block findNet $name]
  $wire attach $net
  dict set upper_before $name [upper_shapes $net]
  $wire detach
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The touched nets' guides end at M5, so that no new wire of the change
# reaches the trunk's layers. A violation ends the stage: a held wire is
# never given back to the router.
# Every wire that the router may move is new, so it may use M2 to M5 alone.
# Held wires on M6 and M7 stay as they are.
set change_top_layer M5
set kept_candidates [dict create]
foreach line $branches {
  lassign $line name branch_name
  set sum_x 0
  set sum_y 0
  set pins [lrange $line 2 end]
  foreach pin $pins {
    lassign [inst_centre [$block findInst [lindex [split $pin /] 0]]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set net [$block findNet $name]
  lassign [dict get $held $name] wire swire
  $wire attach $net
  dict set kept_candidates $branch_name [tap_candidates $net [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  $wire detach
}

proc next_tap {branch_name} {
  global block tap_choice kept_candidates
  dict incr tap_choice $branch_name
  set candidate [lindex [dict get $kept_candidates $branch_name] [dict get $tap_choice $branch_name]]
  if {$candidate eq ""} {
    error "rev3: no tap of $branch_name lets the router in"
  }
  lassign $candidate upper distance layer_name x0 y0 x1 y1
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set bterm [lindex [[$block findNet $branch_name] getBTerms] 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
  puts [format "rev3: %s tapped again on %s, %.2f um away" $branch_name [$layer getName] \
    [ord::dbu_to_microns [expr {round($distance)}]]]
}

proc route_change {} {
  global MIN_ROUTING_LAYER change_top_layer reports
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $change_top_layer \
    -output_drc $reports/rev3_route_drc.rpt -verbose 1
}

for {set attempt 1} {1} {incr attempt} {
  if {![catch route_change message]} {
    break
  }
  # The router names the pin that it cannot enter only in its log, so every
  # branch moves on to its next tap.
  if {$attempt >= 6 || ![string match *DRT-0073* $message]} {
    error $message
  }
  foreach branch_name [dict keys $tap_choice] {
    next_tap $branch_name
  }
}

# Shorts and end-of-line keep-outs between a branch and its kept net end
# with the join, which makes them one net. Any other violation between the
# two, such as cut spacing beside the tap's via, would stay, so that branch
# loses its wire and moves on to its next tap.
for {set attempt 1} {1} {incr attempt} {
  set report [open $reports/rev3_route_drc.rpt]
  set text [read $report]
  close $report
  set moved {}
  foreach {match type sources} [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)$} $text] {
    if {$type in {Short Lef58EolKeepOut}} {
      continue
    }
    foreach line $branches {
      lassign $line name branch_name
      if {[lsort [split [string trim $sources]]] eq [lsort [list net:$name net:$branch_name]]} {
        lappend moved $branch_name
      }
    }
  }
  set moved [lsort -unique $moved]
  if {![llength $moved]} {
    break
  }
  if {$attempt >= 6} {
    error "rev3: branches [join $moved { }] keep violations at their taps"
  }
  foreach branch_name $moved {
    set branch [$block findNet $branch_name]
    if {[$branch getWire] ne "NULL"} {
      odb::dbWire_destroy [$branch getWire]
    }
    next_tap $branch_name
  }
  route_change
}
set report [open $reports/rev3_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "rev3: routing round 1, $violations violations"
release_held

# Each branch's wires join its kept net, and the pins go back.
foreach line $branches {
  lassign $line name branch_name
  set net    [$block findNet $name]
  set branch [$block findNet $branch_name]
  if {[$branch getWire] eq "NULL"} {
    error "rev3: branch $branch_name of $name was not routed"
  }
  join_branch $net $branch
  foreach pin [lrange $line 2 end] {
    lassign [split $pin /] inst_name mterm
    move_pin [[$block findInst $inst_name] findITerm $mterm] $net
  }
  foreach bterm [$branch getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  odb::dbNet_destroy $branch
}

# The router's check then counts every violation. Where a branch meets its
# kept net, the two wires of one net touch in a point, which the check
# lists as an overlap of zero area on that net alone. A net whose wire was
# cut back under its wires on M6 and above keeps wires that lead to no pin,
# which the check lists as dead ends on that net alone. Both kinds are
# written to their own reports and left to sign-off's DRC and LVS; any
# other violation ends the stage.
pnr_hooks::check_routes $reports/rev3_route_check.rpt
set kept_names [lmap line $branches { lindex $line 0 }]
set report [open $reports/rev3_route_check.rpt]
set lines [split [read $report] \n]
close $report
set junctions {}
set dead_ends {}
set violations {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {![regexp {^violation type: (.*)$} [lindex $lines $index] -> type]} {
    continue
  }
  set sources [string trim [lindex $lines [expr {$index + 1}]]]
  set box [string trim [lindex $lines [expr {$index + 2}]]]
  set point [regexp {bbox = \( (\S+), (\S+) \) - \( \1, \2 \)} $box]
  if {$type eq "Overlap" && $point && [regexp {^srcs: net:(\S+)$} $sources -> net_name]
      && [lsearch -exact $kept_names $net_name] >= 0} {
    lappend junctions "$net_name $box"
  } elseif {$type eq "DeadEnd" && [regexp {^srcs: net:(\S+)$} $sources -> net_name]
            && [lsearch -exact $cut $net_name] >= 0} {
    lappend dead_ends "$net_name $box"
  } else {
    lappend violations "$type $sources $box"
  }
}
set junction_file [open $reports/rev3_route_junctions.rpt w]
puts $junction_file [join $junctions \n]
close $junction_file
set dead_end_file [open $reports/rev3_route_dead_ends.rpt w]
puts $dead_end_file [join $dead_ends \n]
close $dead_end_file
puts "rev3: [llength $junctions] point overlaps at branch junctions, [llength $dead_ends] dead ends on cut-back nets,\
  [llength $violations] other violations"
if {[llength $violations] > 0} {
  error "rev3: [llength $violations] routing violations, first [lindex $violations 0]"
}

# The touched, freed and kept nets keep their wires on M6 and above exactly.
# Branch nets are gone, joined to their kept nets.
foreach name [concat $touched $freed [lmap line $branches { lindex $line 0 }]] {
  if {[string match rev3_branch* $name]} {
    continue
  }
  if {[upper_shapes [$block findNet $name]] ne [dict get $upper_before $name]} {
    error "rev3: net $name changed its wires on M6 or above"
  }
}
check_antennas -report_file $reports/rev3_antenna.rpt

write_db  $::env(RESULTS)/5_route.odb
write_def $::env(RESULTS)/5_route.def
