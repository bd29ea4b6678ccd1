# ============================================================================
# rev2_eco.tcl
# Revision 2 netlist edit on the released fabric
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/procs.tcl
source flow/common/eco.tcl
source flow/lcf_fabric/settings.tcl
source $::env(PNR_HOOKS)

set reports $::env(REPORTS)
set db      [ord::get_db]
set block   [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS

# Placed cells without the fillers, which are listed apart
proc rev2_snapshot {} {
  set cells [lcf::cell_snapshot]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      dict unset cells [$inst getName]
    }
  }
  return $cells
}

set released_cells [rev2_snapshot]

# ----------------------------------------------------------------------------
# Fill removal
# ----------------------------------------------------------------------------
# Every filler is listed before removal, so that the refill stage can put
# back each one that no new cell covers, under its own name.
set filler_file [open $::env(RESULTS)/rev2_fillers.txt w]
set filler_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    puts $filler_file "[$inst getName] [$master getName] $x $y [$inst getOrient]"
    incr filler_count
  }
}
close $filler_file
remove_fillers
puts "rev2: $filler_count fillers listed and removed"

global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------
namespace eval eco {
  variable touched {}
  variable added {}
  variable scan_master $::env(SCAN_FLOP)
  variable neighbours {}
}

proc eco::net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "rev2: net $name is not in the database"
  }
  return $net
}

proc eco::inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "rev2: instance $name is not in the database"
  }
  return $inst
}

# A new register becomes a scan flop, as every register of the fabric is.
proc eco::add_cell {name master_name} {
  variable added
  variable scan_master
  if {[string match DFFHQNx* $master_name]} {
    set master_name $scan_master
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "rev2: no master $master_name"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
  lappend added $name
}

proc eco::add_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco::connect {inst_name pin net_name} {
  variable touched
  [[eco::inst $inst_name] findITerm $pin] connect [eco::net $net_name]
  lappend touched $net_name
}

proc eco::reconnect {inst_name pin net_name} {
  variable touched
  set iterm [[eco::inst $inst_name] findITerm $pin]
  lappend touched [[$iterm getNet] getName] $net_name
  $iterm disconnect
  $iterm connect [eco::net $net_name]
}

proc eco::remove_cell {inst_name} {
  variable touched
  set inst [eco::inst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}

# The new register shares its neighbour's clock net and scan enable, and joins
# its neighbour's chain directly after it. The part of the chain that left
# the neighbour's QN (an SI pin, a hold buffer or the scan-out buffer) now
# leaves the new register's QN.
proc eco::scan_neighbour {inst_name neighbour_name} {
  variable touched
  variable neighbours
  dict set neighbours $inst_name $neighbour_name
  set flop      [eco::inst $inst_name]
  set neighbour [eco::inst $neighbour_name]
  set clock_net [[$flop findITerm CLK] getNet]
  if {$clock_net ne [[$neighbour findITerm CLK] getNet]} {
    error "rev2: $inst_name and $neighbour_name are on different clock nets"
  }
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]

  set chain_net [[$neighbour findITerm QN] getNet]
  set next {}
  foreach iterm [$chain_net getITerms] {
    set load [$iterm getInst]
    if {[$iterm getMTerm] eq "NULL" || [$iterm isOutputSignal]} {
      continue
    }
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend next $iterm
    } elseif {[string match scan_out_buffer_* [$load getName]] || [eco::feeds_scan_only $load]} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1} {
    error "rev2: chain after $neighbour_name has [llength $next] successors"
  }
  set successor [lindex $next 0]
  $successor disconnect
  $successor connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $chain_net
  lappend touched [$chain_net getName] [[[$flop findITerm QN] getNet] getName] [$clock_net getName]
  puts "rev2: $inst_name follows $neighbour_name, ahead of [[$successor getInst] getName]/[[$successor getMTerm] getName]"
}

# A hold buffer on a chain link drives only SI pins, directly or through
# further buffers.
proc eco::feeds_scan_only {inst} {
  if {![string match {HB*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output || [$iterm getMTerm] eq "NULL"} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      if {![eco::feeds_scan_only [$iterm getInst]]} {
        return 0
      }
    }
  }
  return 1
}

source $::env(ECO_PATCH)
global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# New gates start at the centre of the pins they connect to, and new
# registers at their chain neighbour, so that their clock wiring stays short.
# Starts are kept 2 um inside a window around the register block, and every
# released cell is locked while they are legalized.
set window_margin 10.0
set low_x 1e9
set low_y 1e9
set high_x -1e9
set high_y -1e9
foreach inst [$block getInsts] {
  if {[string match u_axi_regs.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    set low_x  [expr {min($low_x, $x)}]
    set low_y  [expr {min($low_y, $y)}]
    set high_x [expr {max($high_x, $x)}]
    set high_y [expr {max($high_y, $y)}]
  }
}
set margin [ord::microns_to_dbu $window_margin]
set window [list [expr {$low_x - $margin}] [expr {$low_y - $margin}] \
                 [expr {$high_x + $margin}] [expr {$high_y + $margin}]]
lassign $window window_x0 window_y0 window_x1 window_y1
set window_x0 [expr {max($window_x0, [[$block getCoreArea] xMin])}]
set window_y0 [expr {max($window_y0, [[$block getCoreArea] yMin])}]
puts [format "rev2: placement window %.2f %.2f %.2f %.2f um" \
  [ord::dbu_to_microns $window_x0] [ord::dbu_to_microns $window_y0] \
  [ord::dbu_to_microns $window_x1] [ord::dbu_to_microns $window_y1]]

set released_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $eco::added [$inst getName]] < 0 && [$inst isPlaced]} {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

foreach name $eco::added {
  set inst [$block findInst $name]
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  set x [expr {($window_x0 + $window_x1) / 2}]
  set y [expr {($window_y0 + $window_y1) / 2}]
  if {[dict exists $eco::neighbours $name]} {
    lassign [[$block findInst [dict get $eco::neighbours $name]] getLocation] x y
  } elseif {$count > 0} {
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
  }
  set inner [ord::microns_to_dbu 2.0]
  set x [expr {min(max($x, $window_x0 + $inner), $window_x1 - $inner)}]
  set y [expr {min(max($y, $window_y0 + $inner), $window_y1 - $inner)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A centre of the pins weighs a net by its pin count. A gate on one long
# released net was drawn east over the M5 straps at the block's edge, where
# its registers stand densest, and 14 touched nets crossed them there (run
# 072). Each new gate is therefore moved, four times in turn, to the median
# of the ends of its nets' spans, which gives its nets the shortest
# half-perimeter.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set turn 0} {$turn < 4} {incr turn} {
  foreach name $eco::added {
    set inst [$block findInst $name]
    if {[dict exists $eco::neighbours $name]} {
      continue
    }
    set ends_x {}
    set ends_y {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [[$other getInst] isPlaced]} {
          lassign [pin_centre $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      if {[llength $xs] > 0} {
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        lappend ends_x [lindex $xs 0] [lindex $xs end]
        lappend ends_y [lindex $ys 0] [lindex $ys end]
      }
    }
    if {[llength $ends_x] == 0} {
      continue
    }
    set ends_x [lsort -integer $ends_x]
    set ends_y [lsort -integer $ends_y]
    set middle [expr {[llength $ends_x] / 2}]
    set x [expr {([lindex $ends_x [expr {$middle - 1}]] + [lindex $ends_x $middle]) / 2}]
    set y [expr {([lindex $ends_y [expr {$middle - 1}]] + [lindex $ends_y $middle]) / 2}]
    set box [$inst getBBox]
    set x [expr {$x - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    set x [expr {min(max($x, $window_x0 + $inner), $window_x1 - $inner)}]
    set y [expr {min(max($y, $window_y0 + $inner), $window_y1 - $inner)}]
    $inst setLocation $x $y
  }
}
detailed_placement
foreach name $eco::added {
  lassign [[$block findInst $name] getLocation] x y
  if {$x < $window_x0 || $x > $window_x1 || $y < $window_y0 || $y > $window_y1} {
    error [format "rev2: %s was placed at %.2f %.2f um, outside the window" $name \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# The released cells stay locked through the timing ECO, whose legalization
# would otherwise move tie cells and the buffers behind them nearer to their
# ports (two cells, run 072). The refill gives them their status back.
set status_file [open $::env(RESULTS)/rev2_released_status.txt w]
dict for {name status} $released_status {
  puts $status_file [list $name $status]
}
close $status_file

check_placement -verbose

# ----------------------------------------------------------------------------
# Global routing of the touched nets
# ----------------------------------------------------------------------------
# The wires of every net whose pins changed are destroyed, and those nets get
# new guides. Detailed routing is the next stage.
set rerouted {}
foreach name [lsort -unique $eco::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/rev2_congestion.rpt

set touched_file [open $::env(RESULTS)/rev2_touched_nets.txt w]
puts $touched_file [join $rerouted \n]
close $touched_file
set added_file [open $::env(RESULTS)/rev2_added_cells.txt w]
puts $added_file [join $eco::added \n]
close $added_file
lcf::write_changes $released_cells [rev2_snapshot] $reports/rev2_edit_changes.rpt
puts "rev2: [llength $eco::added] cells added, [llength $rerouted] nets to route"

write_db $::env(RESULTS)/5_1_edit.odb
