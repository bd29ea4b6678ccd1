# ============================================================================
# cts.tcl
# Fabric clock trunk, slice H-tree and register tree
# ============================================================================

source flow/common/setup.tcl
source flow/common/procs.tcl
source flow/lcf_fabric/settings.tcl

set reports $::env(REPORTS)
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
set_wire_rc -clock -layer $CLOCK_RC_LAYER

set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]
set die_h [ord::dbu_to_microns [$die yMax]]

proc centre_of {box} {
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# A clock buffer placed at a point, driven by a net, with a new output net
proc clock_buffer {name master_name point input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  lassign $point x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
set port_net [[$block findBTerm core_clk] getNet]
set slice_pins {}
set register_pins {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [$db findMaster lcf_slice]} {
    lappend slice_pins $iterm
  } else {
    lappend register_pins $iterm
  }
  $iterm disconnect
}
puts "clock sinks on core_clk: [llength $slice_pins] slices, [llength $register_pins] top pins"

set band_y0 [ord::dbu_to_microns [[[$block findInst u_slice_4] getBBox] yMax]]
set band_y1 [ord::dbu_to_microns [[[$block findInst u_slice_0] getBBox] yMin]]
set band_mid [expr {($band_y0 + $band_y1) / 2.0}]
set centre_x [expr {$die_w / 2.0}]

set slice_clock_x {}
foreach s {0 1 2 3} {
  lappend slice_clock_x [lindex [centre_of [[[$block findInst u_slice_$s] findITerm core_clk] getBBox]] 0]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# From the pin up the west row end to the band, then along the middle of the
# band to the die centre, one buffer every trunk step.
lassign [centre_of [[$block findBTerm core_clk] getBBox]] pin_x pin_y
set trunk_x [expr {$pin_x + $trunk_inset_um}]
set trunk_points [list [list $trunk_x $pin_y]]
set steps [expr {int(ceil(($band_mid - $pin_y) / $trunk_step_um))}]
for {set i 1} {$i <= $steps} {incr i} {
  lappend trunk_points [list $trunk_x [expr {$pin_y + ($band_mid - $pin_y) * $i / $steps}]]
}
set steps [expr {int(ceil(($centre_x - $trunk_x) / $trunk_step_um))}]
for {set i 1} {$i < $steps} {incr i} {
  lappend trunk_points [list [expr {$trunk_x + ($centre_x - $trunk_x) * $i / $steps}] $band_mid]
}

set net $port_net
set index 0
foreach point $trunk_points {
  set net [clock_buffer clock_trunk_$index $CLOCK_BUFFER $point $net]
  if {[lindex $point 1] == $band_mid && ![info exists band_entry_net]} {
    set band_entry_net $net
    set band_entry_point $point
  }
  incr index
}
set trunk_net $net

# ----------------------------------------------------------------------------
# Slice H-tree
# ----------------------------------------------------------------------------
# The die centre feeds a west and an east branch point, each of those two
# columns, and each column buffer the clock pins of its north and south
# slice, which face each other across the band at the same x. Every slice
# pin therefore sees the same wire length and the same three buffers. The
# centre has one buffer for each side, since one driving both 138 um
# branches left 110 ps of slew at the branch points.
set branch_net {}
foreach side {west east} columns {{0 1} {2 3}} {
  set h0_net [clock_buffer clock_h0_$side $CLOCK_BUFFER [list $centre_x $band_mid] $trunk_net]
  set x [expr {([lindex $slice_clock_x [lindex $columns 0]] + [lindex $slice_clock_x [lindex $columns 1]]) / 2.0}]
  set h1_net [clock_buffer clock_h1_$side $CLOCK_BUFFER [list $x $band_mid] $h0_net]
  dict set branch_net $side $h1_net
  foreach column $columns {
    dict set branch_net $column $h1_net
    set leaf_net [clock_buffer clock_h2_$column $CLOCK_BUFFER \
      [list [lindex $slice_clock_x $column] $band_mid] $h1_net]
    foreach s [list $column [expr {$column + 4}]] {
      [[$block findInst u_slice_$s] findITerm core_clk] connect $leaf_net
    }
  }
}

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------
# The top's registers hang on the clock in six groups: the west block on
# the trunk where it enters the band, the registers along the two west
# columns on the west branch, the east block and the two east columns on
# the east branch. Each group gets a tap buffer at its place and a tree of
# its own, and the taps are delayed later so that the registers land at the
# slices' own register latency. The west block's tree of 1,600 registers
# takes about 200 ps, so on the west branch it landed after the slices.
lassign $band_entry_point entry_x entry_y
dict set branch_net divider $band_entry_net
dict set branch_net west_block $band_entry_net
dict set branch_net east_block [dict get $branch_net east]

set tap_point [dict create \
  divider    [list [expr {$entry_x + 2.0}] [expr {$entry_y - 1.08}]] \
  west_block [list [expr {$west_block_um / 2.0}] [expr {$band_mid + 1.08}]] \
  east_block [list [expr {$die_w - $east_block_um / 2.0}] [expr {$band_mid + 1.08}]]]
foreach column {0 1 2 3} {
  dict set tap_point $column [list [lindex $slice_clock_x $column] [expr {$band_mid - 2.16}]]
}

# The divide flop in clock_root takes its clock where the trunk enters the
# band, so that cfg_clk, which runs through the bypass mux and a tree of its
# own, lands with the core_clk registers.
# The event counters hang on the west block's tap wherever they stand, and
# the bypass mux with them. Without their 1,536 registers the west block's
# tree was so short that in shift mode the bypass clocked the cfg_clk
# registers 256 ps ahead of the core_clk registers, and hold repair took
# 1,811 buffers, some of them into the counters' adders.
proc register_group {inst_name x} {
  upvar 1 west_block_um west_block_um east_block_um east_block_um die_w die_w slice_clock_x slice_clock_x
  if {[string match u_clock_root.divided_clk* $inst_name]} {
    return divider
  }
  if {[string match u_event_counters.* $inst_name] || $x < $west_block_um + 10.0} {
    return west_block
  }
  if {$x > $die_w - $east_block_um - 10.0} {
    return east_block
  }
  set nearest 0
  foreach column {1 2 3} {
    if {abs($x - [lindex $slice_clock_x $column]) < abs($x - [lindex $slice_clock_x $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

# Registers clocked straight from a tap land a clock gate and its tree
# ahead of the gated ones, up to 120 ps in the east block, so each group
# has a second tap for its ungated registers, delayed on its own.
set tap_net [dict create]
foreach group [dict keys $tap_point] {
  dict set tap_net $group [clock_buffer clock_tap_$group $CLOCK_BUFFER \
    [dict get $tap_point $group] [dict get $branch_net $group]]
  if {$group ne "divider"} {
    lassign [dict get $tap_point $group] x y
    dict set tap_net ${group}_flops [clock_buffer clock_tap_${group}_flops $CLOCK_BUFFER \
      [list [expr {$x + 2.0}] $y] [dict get $branch_net $group]]
  }
}
set group_count [dict create]
foreach iterm $register_pins {
  set inst [$iterm getInst]
  set group [register_group [$inst getName] [ord::dbu_to_microns [lindex [$inst getLocation] 0]]]
  if {$group ne "divider" && [string match SDF* [[$inst getMaster] getName]]} {
    append group _flops
  }
  $iterm connect [dict get $tap_net $group]
  dict incr group_count $group
}
puts "register taps: $group_count"

# The ungated cfg_clk registers land about 100 ps ahead of those behind the
# read gate, so they get a tap of their own after the bypass mux.
foreach inst [$block getInsts] {
  if {[string match *u_cfg_clock_mux*u_gate [$inst getName]]} {
    set cfg_mux $inst
  }
}
set cfg_net [[$cfg_mux findITerm Y] getNet]
lassign [$cfg_mux getLocation] x y
set cfg_flops_net [clock_buffer clock_tap_cfg_flops $CLOCK_BUFFER \
  [list [expr {[ord::dbu_to_microns $x] + 2.0}] [ord::dbu_to_microns $y]] $cfg_net]
set cfg_flops 0
foreach iterm [$cfg_net getITerms] {
  if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $cfg_flops_net
    incr cfg_flops
  }
}
puts "cfg_clk registers on their own tap: $cfg_flops"

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Every net that clocks a register or a clock gate, other than the trunk and
# the H-tree, gets its tree here. Gated and divided branches need their own
# entry, since the builder buffers only the nets that it is given.
set tree_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match clock_* [$inst getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set name [[$clock_iterm getNet] getName]
  if {$name ni $tree_nets} {
    lappend tree_nets $name
  }
}
puts "register clock nets: [llength $tree_nets]"

estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf $CLOCK_DELAY_BUFFER \
  -buf_list $CLOCK_TREE_BUFFERS -max_skew $REGISTER_MAX_SKEW_PS
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap delays
# ----------------------------------------------------------------------------
# Each register is traced up its tree to its tap. Taps and H-tree columns
# are then delayed by whole buffers until every register group's mean
# arrival meets the slice pins' arrival plus the slices' own insertion.
proc tap_of {inst} {
  for {set level 0} {$level < 24} {incr level} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {^clock_tap_([a-z_0-9]+?)$} [$inst getName] -> group]} {
      return $group
    }
  }
  return ""
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

# The gated cfg_clk registers, behind the divide flop and the bypass mux,
# form the divider's group.
set group_pins [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set pin [get_pins [$inst getName]/CLK]
    if {"cfg_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
      set group [expr {[tap_of $inst] eq "cfg_flops" ? "cfg_flops" : "divider"}]
    } else {
      set group [tap_of $inst]
    }
    if {$group ne ""} {
      dict lappend group_pins $group $pin
    }
  }
}

# Buffers in front of a tree buffer, beside it
proc delay_buffer_input {inst_name count {pin_name A}} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set input [$inst findITerm $pin_name]
  set net [$input getNet]
  $input disconnect
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set point [list [expr {[ord::dbu_to_microns $x] + 1.0 * ($i + 1)}] [ord::dbu_to_microns $y]]
    set net [clock_buffer clock_delay_[incr ::clock_delay_count] $::CLOCK_DELAY_BUFFER $point $net]
  }
  $input connect $net
}
set ::clock_delay_count 0

# ----------------------------------------------------------------------------
# Slice insertion from its view
# ----------------------------------------------------------------------------
# The slice's SS view gives the earliest and latest of its registers behind
# the clock pin as min and max clock tree path arcs. The top's registers aim
# at the middle of that window, read at the slew that the H-tree gives.
proc view_table {text pin_text table_type} {
  set arc [string cat "timing_type : $table_type;" {\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
  if {![regexp $arc $pin_text -> template values]} {
    error "slice view: no $table_type arc on core_clk"
  }
  set axis [string cat "lu_table_template\\($template\\)" {[^\}]*index_1\("([^"]+)"\)}]
  if {![regexp $axis $text -> index]} {
    error "slice view: no template $template"
  }
  return [list [split $index ,] [split $values ,]]
}

proc table_at {table x} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && $x > [lindex $index $i]} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set slice_view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *lcf_slice_slow.lib]
set file [open $slice_view]
set view_text [read $file]
close $file
set pin_text [string range $view_text [string first {pin("core_clk")} $view_text] end]
set pin_text [string range $pin_text 0 [string first {pin(} $pin_text 10]]
set view_min [view_table $view_text $pin_text min_clock_tree_path]
set view_max [view_table $view_text $pin_text max_clock_tree_path]

set slice_clock_pins [get_pins u_slice_*/core_clk]
proc slice_insertion {view_min view_max pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list [table_at $view_min $slew] [table_at $view_max $slew]]
}

# The slices set the target. Their pins are never delayed, since that
# would spend the trunk's budget and move the engine inputs' hold further
# from the top's registers, and a group that lands late stays late.
for {set round 0} {$round < 3} {incr round} {
  set slice_arrival [mean_arrival $slice_clock_pins]
  lassign [slice_insertion $view_min $view_max $slice_clock_pins] insertion_min insertion_max
  set SLICE_INSERTION_PS [expr {($insertion_min + $insertion_max) / 2.0}]
  puts [format "slice insertion from its view: %.1f to %.1f ps" $insertion_min $insertion_max]
  set target [expr {$slice_arrival + $SLICE_INSERTION_PS}]
  dict for {group pins} $group_pins {
    dict set group_arrival $group [mean_arrival $pins]
  }
  puts [format "slices %4d pins, mean arrival %6.1f ps, target %6.1f ps" \
    [llength $slice_clock_pins] $slice_arrival $target]

  # The cfg_flops tap lies behind the divider tap, so it waits for a round
  # in which the divider tap takes no delay.
  set divider_count [expr {int(round(($target - [dict get $group_arrival divider]) / $CLOCK_DELAY_PS))}]
  dict for {group pins} $group_pins {
    set arrival [dict get $group_arrival $group]
    set count [expr {int(round(($target - $arrival) / $CLOCK_DELAY_PS))}]
    if {$group eq "cfg_flops" && $divider_count > 0} {
      set count 0
    }
    puts [format "tap %-10s %4d registers, mean arrival %6.1f ps, target %6.1f ps, %d buffers" \
      $group [llength $pins] $arrival $target [expr {max(0, $count)}]]
    if {$count > 0} {
      delay_buffer_input clock_tap_$group $count
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock gate delays
# ----------------------------------------------------------------------------
# The tree builder does not balance gated branches against each other, and
# after routing they spread over 70 ps in one group. Each clock gate whose
# registers land early gets delay buffers at its clock input, up to the
# same target as the taps.
proc gate_of {inst} {
  for {set level 0} {$level < 24} {incr level} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    if {[string match clock_tap_* [$inst getName]]} {
      return ""
    }
  }
  return ""
}

set gate_pins [dict create]
foreach pin [concat {*}[dict values $group_pins]] {
  set gate [gate_of [$block findInst [get_name [get_property $pin instance]]]]
  if {$gate ne ""} {
    dict lappend gate_pins $gate $pin
  }
}
set gate_buffers 0
dict for {gate pins} $gate_pins {
  set count [expr {int(round(($target - [mean_arrival $pins]) / $CLOCK_DELAY_PS))}]
  if {$count > 0} {
    delay_buffer_input $gate $count CLK
    incr gate_buffers $count
  }
}
puts "clock gates: [dict size $gate_pins], delayed by $gate_buffers buffers"
detailed_placement
estimate_parasitics -placement

foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

set register_clock_pins [concat {*}[dict values $group_pins]]
puts [format "clock arrival: slice pins %.1f ps, top registers %.1f ps" \
  [mean_arrival $slice_clock_pins] [mean_arrival $register_clock_pins]]

report_clock_skew -digits 1 > $reports/4_cts_skew_before_repair.rpt

# ----------------------------------------------------------------------------
# Scan input behind the divide flop
# ----------------------------------------------------------------------------
# The divide flop's output is the source of cfg_clk, so repair leaves that
# net alone, while the flop clocks 200 ps ahead of its scan successor. The
# successor's SI gets hold delay cells here, one at a time until it holds.
set divider [$block findInst {u_clock_root.divided_clk$_DFF_P_}]
set hold_cell [lindex $HOLD_DELAY_CELLS end]
foreach output [$divider getITerms] {
  if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/SI]
    lassign [[$iterm getInst] getLocation] x y
    for {set count 0} {$count < 16 && [get_property $pin slack_min] < 10.0} {incr count} {
      set net [$iterm getNet]
      $iterm disconnect
      set delay [odb::dbInst_create $block [$db findMaster $hold_cell] scan_hold_delay_$count]
      $delay setLocation [expr {$x + 300 * $count}] $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $net
      set delay_net [odb::dbNet_create $block scan_hold_delay_${count}_out]
      [$delay findITerm Y] connect $delay_net
      $iterm connect $delay_net
      estimate_parasitics -placement
    }
    puts [format "%s: %d delay cells, hold slack %.1f ps" [get_full_name $pin] $count [get_property $pin slack_min]]
  }
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin 10

# The port budgets allow 0 ps of hold outside, so every input needs delay up
# to its register's place in the tree. The delay cells, barred elsewhere for
# their thin pins, are freed for that here, where the band's rows are
# nearly empty.
unset_dont_use [get_lib_cells $HOLD_DELAY_CELLS]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing after the tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/4_cts_hold.rpt
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_clock_latency -digits 1 > $reports/4_cts_latency.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------------
# Insertion and skew across the hierarchy
# ----------------------------------------------------------------------------
# Every register clock pin of the top, against the slices' registers: the
# slice pin arrival plus the view's earliest and latest insertion. The
# divide flop is left out, since it clocks only cfg_clk's source and is
# early by design.
set top_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![string match u_slice_* $name] && ![string match u_clock_root.divided_clk* $name]} {
    lappend top_clock_pins $pin
  }
}
set top_min 1e9
set top_max -1e9
foreach pin $top_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  set top_min [expr {min($top_min, $arrival)}]
  set top_max [expr {max($top_max, $arrival)}]
}
lassign [slice_insertion $view_min $view_max $slice_clock_pins] insertion_min insertion_max
set slice_min 1e9
set slice_max -1e9
foreach pin $slice_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  set slice_min [expr {min($slice_min, $arrival + $insertion_min)}]
  set slice_max [expr {max($slice_max, $arrival + $insertion_max)}]
}
set hierarchy_max [expr {max($top_max, $slice_max)}]
set hierarchy_skew [expr {$hierarchy_max - min($top_min, $slice_min)}]
puts [format "top registers %d, %.1f to %.1f ps; slice registers %.1f to %.1f ps; skew %.1f ps" \
  [llength $top_clock_pins] $top_min $top_max $slice_min $slice_max $hierarchy_skew]

set summary [open $reports/4_cts_summary.txt w]
puts $summary [format "slice_insertion_ps %.1f %.1f" $insertion_min $insertion_max]
puts $summary [format "top_register_arrival_ps %.1f %.1f" $top_min $top_max]
puts $summary [format "slice_register_arrival_ps %.1f %.1f" $slice_min $slice_max]
puts $summary [format "hierarchy_insertion_ps %.1f" $hierarchy_max]
puts $summary [format "hierarchy_skew_ps %.1f" $hierarchy_skew]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "slice_clock_arrival_ps %.1f" [mean_arrival $slice_clock_pins]]
puts $summary [format "register_clock_arrival_ps %.1f" [mean_arrival $register_clock_pins]]
puts $summary "instances [llength [$block getInsts]]"
puts $summary [format "cell_area_um2 %.1f" [lcf::cell_area]]
close $summary

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS)/4_cts.odb
write_def $::env(RESULTS)/4_cts.def
write_verilog $::env(RESULTS)/4_cts.v
