# ============================================================================
# rev3_eco.tcl
# Revision 3 netlist edit onto the base's spare cells
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/procs.tcl
source flow/common/eco.tcl
source flow/lcf_fabric/settings.tcl
source $::env(PNR_HOOKS)
source flow/lcf_fabric/rev3_procs.tcl

set reports $::env(REPORTS)
set block   [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS

set base_cells [lcf::cell_snapshot]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist edit
# ----------------------------------------------------------------------------
# The patch names new gates, which are only recorded here and then take the
# place of spares. It may add no register and remove no cell.
namespace eval eco {
  variable touched {}
  variable lost {}
  variable lost_pins [dict create]
  variable nets {}
  variable gates [dict create]
  variable pins  [dict create]
}

proc eco::net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "rev3: net $name is not in the database"
  }
  return $net
}

proc eco::add_cell {name master_name} {
  variable gates
  dict set gates $name $master_name
}

proc eco::add_net {name} {
  variable nets
  odb::dbNet_create [ord::get_db_block] $name
  lappend nets $name
}

proc eco::connect {inst_name pin net_name} {
  variable gates
  variable pins
  variable touched
  if {![dict exists $gates $inst_name]} {
    error "rev3: connect names $inst_name, which the patch did not add"
  }
  eco::net $net_name
  dict lappend pins $inst_name $pin $net_name
  lappend touched $net_name
}

proc eco::reconnect {inst_name pin net_name} {
  variable touched
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "rev3: instance $inst_name is not in the database"
  }
  variable lost
  variable lost_pins
  set iterm [$inst findITerm $pin]
  lappend touched [[$iterm getNet] getName] $net_name
  lappend lost [[$iterm getNet] getName]
  dict lappend lost_pins [[$iterm getNet] getName] $iterm
  $iterm disconnect
  $iterm connect [eco::net $net_name]
}

proc eco::remove_cell {inst_name} {
  error "rev3: the patch removes $inst_name, but a metal-only change removes no cell"
}

proc eco::scan_neighbour {inst_name neighbour_name} {
  error "rev3: the patch adds register $inst_name, for which no spare is wired"
}

source $::env(ECO_PATCH)

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# A spare is free while every input stays on its group's tie net. A gate of
# the patch may take a spare of its own kind, or one that does its function
# with joined or tied-low inputs: an AOI22 serves as a NOR2 with its inputs
# joined in pairs or as a NAND2 with one pair left tied low, an OAI22 as a
# NAND2 with one input of each pair left tied low, and a NAND2 or NOR2 with
# joined inputs as an inverter. The tie-high stays unused, since sign-off counts a
# cell that had no connection in the base as added. Each option lists the
# spare's pins for the gate's pins, and the pins that go to the tie-high.
set options {
  INVx1_ASAP7_75t_L {
    {inv   {A A Y Y} {}}
    {nand2 {A {A B} Y Y} {}}
    {nor2  {A {A B} Y Y} {}}
  }
  NAND2xp5_ASAP7_75t_L {
    {nand2 {A A B B Y Y} {}}
    {oai22 {A A1 B B1 Y Y} {}}
    {aoi22 {A A1 B A2 Y Y} {}}
  }
  NOR2xp33_ASAP7_75t_L {
    {nor2  {A A B B Y Y} {}}
    {aoi22 {A {A1 A2} B {B1 B2} Y Y} {}}
  }
  AOI22xp5_ASAP7_75t_L {
    {aoi22 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {}}
  }
  OAI22xp5_ASAP7_75t_L {
    {oai22 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y} {}}
  }
  XOR2xp5_ASAP7_75t_L {
    {xor2 {A A B B Y Y} {}}
  }
  BUFx2_ASAP7_75t_L {
    {buf {A A Y Y} {}}
  }
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(g\d+)_([a-z0-9]+)$} [$inst getName] -> group kind]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        set free 0
      }
    }
  }
  if {$free} {
    dict lappend free_spares $kind $inst
  }
}

# Each gate's anchor is the centre of the placed cells on its nets. A gate
# that touches only other new gates takes the mean of the rest. The gate
# with the most placed pins on its nets goes next, and the spares already
# wired count among them, so that a cone gathers in the fewest groups.
proc gate_anchor {name} {
  global block
  set sum_x 0
  set sum_y 0
  set count 0
  foreach {pin net_name} [dict get $eco::pins $name] {
    foreach iterm [[eco::net $net_name] getITerms] {
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# Centre of the placed pins of each of a gate's nets, the spares already
# wired included. A spare's cost is the sum of its distances to them, an
# estimate of the wire that it adds.
proc net_centres {name} {
  set centres {}
  foreach {pin net_name} [dict get $eco::pins $name] {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[eco::net $net_name] getITerms] {
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  return $centres
}

set chosen [dict create]
set moves {}
set cone_sum_x 0
set cone_sum_y 0
set cone_count 0
dict for {name master_name} $eco::gates {
  set anchor [gate_anchor $name]
  if {[llength $anchor]} {
    incr cone_sum_x [lindex $anchor 0]
    incr cone_sum_y [lindex $anchor 1]
    incr cone_count
  }
}
if {$cone_count == 0} {
  error "rev3: no new gate touches a placed cell"
}
set cone_centre [list [expr {$cone_sum_x / $cone_count}] [expr {$cone_sum_y / $cone_count}]]

# Cheapest free option of each gate, an own-kind spare preferred by 1 um
set used_file [open $::env(RESULTS)/rev3_used_spares.txt w]
set used_spares {}
set spare_report [open $reports/rev3_spares.rpt w]
puts $spare_report [format "%-10s %-22s %-20s %-7s %12s %12s" gate master spare as anchor_um cone_um]
set kind_of_master {INVx1_ASAP7_75t_L inv NAND2xp5_ASAP7_75t_L nand2 NOR2xp33_ASAP7_75t_L nor2 \
  AOI22xp5_ASAP7_75t_L aoi22 OAI22xp5_ASAP7_75t_L oai22 XOR2xp5_ASAP7_75t_L xor2 BUFx2_ASAP7_75t_L buf}
set waiting [dict keys $eco::gates]
while {[llength $waiting]} {
  set name [lindex $waiting 0]
  set most 0
  foreach candidate $waiting {
    set anchor [gate_anchor $candidate]
    if {[llength $anchor] && [lindex $anchor 2] > $most} {
      set name $candidate
      set most [lindex $anchor 2]
    }
  }
  set waiting [lsearch -all -inline -not -exact $waiting $name]
  set master_name [dict get $eco::gates $name]
  if {![dict exists $options $master_name]} {
    error "rev3: $name is a $master_name, which no spare group holds"
  }
  set anchor [gate_anchor $name]
  if {![llength $anchor]} {
    set anchor $cone_centre
  }
  lassign $anchor anchor_x anchor_y
  set centres [net_centres $name]
  set best {}
  set best_cost {}
  foreach option [dict get $options $master_name] {
    lassign $option kind pin_map high_pins
    set penalty [expr {$kind eq [dict get $kind_of_master $master_name] ? 0 : [ord::microns_to_dbu 1.0]}]
    foreach spare [expr {[dict exists $free_spares $kind] ? [dict get $free_spares $kind] : {}}] {
      lassign [inst_centre $spare] x y
      set cost $penalty
      foreach centre $centres {
        set cost [expr {$cost + hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      }
      if {![llength $centres]} {
        set cost [expr {$cost + hypot($x - $anchor_x, $y - $anchor_y)}]
      }
      if {$best eq "" || $cost < $best_cost} {
        set best [list $spare $kind $pin_map $high_pins]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    error "rev3: no free spare left for $name ($master_name)"
  }
  lassign $best spare kind pin_map high_pins
  dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $spare]
  dict set chosen $name $spare

  # The spare leaves its tie net for the gate's pins, and for the tie-high
  # where its option asks for it. Spares and tie nets are kept from
  # optimization, which is lifted for the rewiring alone.
  regexp {^spare_(g\d+)_} [$spare getName] -> group
  $spare setDoNotTouch 0
  set gate_nets [dict get $eco::pins $name]
  foreach {gate_pin spare_pins} $pin_map {
    if {![dict exists $gate_nets $gate_pin]} {
      error "rev3: $name has no connection on $gate_pin"
    }
    foreach spare_pin $spare_pins {
      lappend moves $spare_pin [dict get $gate_nets $gate_pin]
    }
  }
  foreach spare_pin $high_pins {
    set high_net [$block findNet spare_${group}_high]
    if {$high_net eq "NULL"} {
      set high_net [odb::dbNet_create $block spare_${group}_high]
      set tie [$block findInst spare_${group}_tiehi]
      $tie setDoNotTouch 0
      [$tie findITerm H] connect $high_net
      $tie setDoNotTouch 1
    }
    lappend moves $spare_pin [$high_net getName]
  }
  foreach {spare_pin net_name} $moves {
    set iterm [$spare findITerm $spare_pin]
    if {$iterm eq "NULL"} {
      error "rev3: [$spare getName] has no pin $spare_pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend eco::touched [$old getName]
      lappend eco::lost [$old getName]
      dict lappend eco::lost_pins [$old getName] $iterm
      set kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $iterm disconnect
      $old setDoNotTouch $kept
    }
    $iterm connect [eco::net $net_name]
    lappend eco::touched $net_name
  }
  set moves {}
  $spare setDoNotTouch 1

  lassign [inst_centre $spare] x y
  set cone_distance [expr {hypot($x - [lindex $cone_centre 0], $y - [lindex $cone_centre 1])}]
  set anchor_distance [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
  puts $used_file [$spare getName]
  lappend used_spares [$spare getName]
  puts $spare_report [format "%-10s %-22s %-20s %-7s %12.2f %12.2f" $name $master_name [$spare getName] $kind \
    [ord::dbu_to_microns [expr {round($anchor_distance)}]] [ord::dbu_to_microns [expr {round($cone_distance)}]]]
  puts [format "rev3: %s (%s) takes %s, %.1f um from its anchor" $name $master_name [$spare getName] \
    [ord::dbu_to_microns [expr {round($anchor_distance)}]]]
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------
# A spare gate drives little. Where a net of the patch has loads more than
# 50 um from its driver, a free spare buffer half way between them drives
# those loads.
set repeat_limit [ord::microns_to_dbu 50.0]
set repeaters 0

# The free spare buffer nearest a point takes its input from net and drives
# loads on a new net: {spare distance net}
proc repeat_loads {net loads middle_x middle_y} {
  global block free_spares repeaters used_file used_spares
  set best {}
  set best_distance {}
  foreach spare [expr {[dict exists $free_spares buf] ? [dict get $free_spares buf] : {}}] {
    lassign [inst_centre $spare] x y
    set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "rev3: no free spare buffer left for net [$net getName]"
  }
  dict set free_spares buf [lsearch -all -inline -not -exact [dict get $free_spares buf] $best]
  set repeated [odb::dbNet_create $block rev3_r$repeaters]
  $best setDoNotTouch 0
  set input [$best findITerm A]
  set low [$input getNet]
  lappend eco::touched [$low getName] [$repeated getName]
  lappend eco::lost [$low getName]
  dict lappend eco::lost_pins [$low getName] $input
  set kept [$low isDoNotTouch]
  $low setDoNotTouch 0
  $input disconnect
  $low setDoNotTouch $kept
  $input connect $net
  [$best findITerm Y] connect $repeated
  foreach iterm $loads {
    dict lappend eco::lost_pins [$net getName] $iterm
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $repeated
    $inst setDoNotTouch $kept
  }
  $best setDoNotTouch 1
  incr repeaters
  puts $used_file [$best getName]
  lappend used_spares [$best getName]
  return [list $best $best_distance $repeated]
}

foreach net_name $eco::nets {
  set net [eco::net $net_name]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [inst_centre [$driver getInst]] driver_x driver_y
  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [inst_centre [$iterm getInst]] x y
    if {hypot($x - $driver_x, $y - $driver_y) > $repeat_limit} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $far]} {
    continue
  }
  set middle_x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
  set middle_y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
  lassign [repeat_loads $net $far $middle_x $middle_y] best best_distance
  lappend eco::touched $net_name
  lappend eco::lost $net_name
  puts $spare_report [format "%-10s %-22s %-20s %-7s %12.2f %12s" rev3_r[expr {$repeaters - 1}] BUFx2_ASAP7_75t_L \
    [$best getName] buf [ord::dbu_to_microns [expr {round($best_distance)}]] "-"]
  puts [format "rev3: %s repeats %s to %d loads over %.1f um, %.1f um from half way" [$best getName] $net_name \
    [llength $far] [ord::dbu_to_microns [expr {round(hypot($sum_x / [llength $far] - $driver_x, $sum_y / [llength $far] - $driver_y))}]] \
    [ord::dbu_to_microns [expr {round($best_distance)}]]]
}

# ----------------------------------------------------------------------------
# Global routing of the touched nets
# ----------------------------------------------------------------------------
# A net that lost a pin and has no wire on M6 or above has its wires
# destroyed, since they end on a pin of another net now. A net that only
# gained pins, or that lost pins under wires on M6 and above, keeps its
# wires, and its new pins are joined to them by a branch (below). The touched nets get new
# guides up to M5, below the trunk and H-tree. Detailed routing is the next
# stage.
set change_top_layer M5
# ----------------------------------------------------------------------------
# Lost pins under wires on M6 and above
# ----------------------------------------------------------------------------
# A net that lost a pin and has wires on M6 or above, where the trunk and
# H-tree run, keeps those wires: its wire is cut back from the lost pins to
# the nearest part that still joins a pin of the net or the upper wires
# (cut_back_wire), and the net then takes its new pins by a branch, as a
# net that only gained them. The wires left between the branch and the cut
# end no longer lead to a pin: the router's check lists them as dead ends,
# which the routing stage writes to a report of their own.
set cut_nets {}
foreach name [lsort -unique $eco::lost] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set upper 0
  foreach path [wire_paths [$net getWire]] {
    if {[lindex [path_shapes $path] 2]} {
      set upper 1
    }
  }
  if {!$upper} {
    continue
  }
  if {![dict exists $eco::lost_pins $name]} {
    error "rev3: net $name lost a pin that the edit did not record"
  }
  set removed [cut_back_wire $net [dict get $eco::lost_pins $name]]
  set eco::lost [lsearch -all -inline -not -exact $eco::lost $name]
  lappend cut_nets $name
  puts "rev3: $name keeps its wires on M6 and above, $removed paths to its lost pins cut away"
}
set cut_file [open $::env(RESULTS)/rev3_cut_nets.txt w]
puts $cut_file [join $cut_nets \n]
close $cut_file

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# A net that only gained the pins of used spares keeps its wires as they
# are, on M6 and M7 too, since the router would route it anew. Its new pins
# move to a branch net, which ends on a tap: a pin drawn on one of the kept
# net's M2 to M4 wires, nearest to them first. The routing stage joins each
# routed branch to its kept net and gives the pins back.

set branches {}
foreach name [lsort -unique $eco::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [lsearch -exact $eco::lost $name] >= 0} {
    continue
  }
  set new_pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $used_spares [[$iterm getInst] getName]] >= 0} {
      lappend new_pins $iterm
      lassign [inst_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {![llength $new_pins]} {
    continue
  }
  # A net with no wire on M6 or above and under 2 um of wire on M2 to M4
  # (two neighbouring cells joined by one short M2 wire) leaves no tap
  # that the router can enter, so it is routed whole, as a net that lost
  # a pin.
  lassign [tap_wire_length [$net getWire]] tap_length upper
  if {!$upper && $tap_length < [ord::microns_to_dbu 2.0]} {
    lappend eco::lost $name
    puts [format "rev3: %s has %.2f um of wire on M2 to M4 and none above, so it is routed whole" $name \
      [ord::dbu_to_microns $tap_length]]
    continue
  }
  set candidates [tap_candidates $net [expr {$sum_x / [llength $new_pins]}] [expr {$sum_y / [llength $new_pins]}]]
  if {![llength $candidates]} {
    error "rev3: net $name has no M2 to M4 wire to tap"
  }
  lassign [lindex $candidates 0] upper distance layer_name x0 y0 x1 y1

  # A tap beyond the repeater limit feeds the free spare buffer nearest to
  # it, which drives the new pins, and the branch ends on the buffer's input.
  # The kept net's driver then sees a short branch, where its loads and a
  # long one broke the slew limit.
  if {$distance > $repeat_limit} {
    set tap_x [expr {($x0 + $x1) / 2}]
    set tap_y [expr {($y0 + $y1) / 2}]
    lassign [repeat_loads $net $new_pins $tap_x $tap_y] best best_distance
    puts $spare_report [format "%-10s %-22s %-20s %-7s %12.2f %12s" rev3_r[expr {$repeaters - 1}] BUFx2_ASAP7_75t_L \
      [$best getName] buf [ord::dbu_to_microns [expr {round($best_distance)}]] "-"]
    puts [format "rev3: %s repeats %s to %d new pins over %.1f um, %.1f um from the tap" [$best getName] $name \
      [llength $new_pins] [ord::dbu_to_microns [expr {round($distance)}]] [ord::dbu_to_microns [expr {round($best_distance)}]]]
    set new_pins [list [$best findITerm A]]
    lassign [inst_centre $best] x y
    set candidates [tap_candidates $net $x $y]
    lassign [lindex $candidates 0] upper distance layer_name x0 y0 x1 y1
  }
  set branch [odb::dbNet_create $block rev3_branch[llength $branches]]
  foreach iterm $new_pins {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
    $inst setDoNotTouch 1
  }
  set bterm [odb::dbBTerm_create $branch [$branch getName]]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer_name] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus PLACED
  lappend branches [concat $name [$branch getName] [lmap iterm $new_pins {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  set eco::touched [lsearch -all -inline -not -exact $eco::touched $name]
  lappend eco::touched [$branch getName]
  puts [format "rev3: %s keeps its wires, %d new pins on branch %s, tapped on %s %.2f um away" $name \
    [llength $new_pins] [$branch getName] $layer_name [ord::dbu_to_microns [expr {round($distance)}]]]
}
close $used_file
close $spare_report

set branch_file [open $::env(RESULTS)/rev3_branches.txt w]
puts $branch_file [join $branches \n]
close $branch_file

set_routing_layers -signal $MIN_ROUTING_LAYER-$change_top_layer -clock $CLOCK_LAYERS
set rerouted {}
foreach name [lsort -unique $eco::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  # A group's tie net reaches its flop's clock pin, which marks it a clock
  # net, but it carries none.
  if {[$net getSigType] eq "CLOCK" && ![string match spare_*_low $name]} {
    error "rev3: the change touches clock net $name"
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL" && [lsearch -exact $eco::lost $name] >= 0} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/rev3_congestion.rpt

set touched_file [open $::env(RESULTS)/rev3_touched_nets.txt w]
puts $touched_file [join $rerouted \n]
close $touched_file


# No cell may be added, removed, resized or moved.
set changes [lcf::write_changes $base_cells [lcf::cell_snapshot] $reports/rev3_edit_changes.rpt]
if {$changes != 0} {
  error "rev3: $changes cells changed, see $reports/rev3_edit_changes.rpt"
}
puts "rev3: [dict size $eco::gates] spares used, [llength $rerouted] nets to route"

write_db $::env(RESULTS)/5_1_edit.odb
