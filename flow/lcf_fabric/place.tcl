# ============================================================================
# place.tcl
# Band regions, scan chains, placement and placed timing
# ============================================================================

source flow/common/setup.tcl
source flow/common/procs.tcl
source flow/common/scan.tcl
source flow/lcf_fabric/settings.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set die [$block getDieArea]
set die_w [ord::dbu_to_microns [$die xMax]]

# ----------------------------------------------------------------------------
# Band regions
# ----------------------------------------------------------------------------
# The netlist is flat, and only registers and instantiated cells keep their
# module path in their names. The regions therefore hold registers, and
# the logic between them follows by wire length. Names from DEF carry
# escaped brackets, which are dropped before the match.
proc band_region {name box prefixes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "region %-10s %5d cells  (%.1f %.1f) (%.1f %.1f)" $name $count {*}$box]
  return $group
}

# The logic between a group's registers joins the group: every gate reached
# from a register's output through gates alone, up to the next register,
# port or slice. Nets of more than 64 pins are not followed, so resets,
# enables and their trees stay out.
proc add_register_logic {group} {
  set added 0
  set front [$group getInsts]
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getITerms]] > 64} {
          continue
        }
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          set master [$gate getMaster]
          if {[$gate getGroup] ne "NULL" || [$master isBlock] || [$gate findITerm CLK] ne "NULL"
              || [$master getType] ne "CORE"} {
            continue
          }
          $group addInst $gate
          lappend next $gate
          incr added
        }
      }
    }
    set front $next
  }
  puts [format "region %-10s %5d gates added from its registers' outputs" [$group getName] $added]
}

set slice_box [[$block findInst u_slice_0] getBBox]
set band_y0 [expr {[ord::dbu_to_microns [[[$block findInst u_slice_4] getBBox] yMax]] + $slice_halo_um}]
set band_y1 [expr {[ord::dbu_to_microns [$slice_box yMin]] - $slice_halo_um}]
set west_x1 $west_block_um
set east_x0 [expr {$die_w - $east_block_um}]

# ----------------------------------------------------------------------------
# Row ends
# ----------------------------------------------------------------------------
# The row ends beside the slices are kept free of placed logic. Cells there
# reach the band only round the slices' corners, where the horizontal
# tracks overflowed once the band held the port buffers. The blockages are
# soft, so the clock trunk's buffers from the southwest pin and the taps
# stay legal there.
set die_h [ord::dbu_to_microns [$die yMax]]
foreach s {0 3 4 7} {
  set box [[$block findInst u_slice_$s] getBBox]
  if {$s in {0 4}} {
    set x0 $core_margin_um
    set x1 [ord::dbu_to_microns [$box xMin]]
  } else {
    set x0 [ord::dbu_to_microns [$box xMax]]
    set x1 [expr {$die_w - $core_margin_um}]
  }
  if {$s < 4} {
    set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $slice_halo_um}]
    set y1 [expr {$die_h - $core_margin_um}]
  } else {
    set y0 $core_margin_um
    set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $slice_halo_um}]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]]
  $blockage setSoft
}

# The event counters join the AXI registers, so that the read mux stays
# short and only the slices' event pulses cross the band. A lower band
# gives them a region of their own east of the block instead (see below).
if {$counter_end_um > 0} {
  band_region west [list $core_margin_um $band_y0 $west_x1 $band_y1] \
    {u_clock_root. u_axi_regs.}
} else {
  band_region west [list $core_margin_um $band_y0 $west_x1 $band_y1] \
    {u_clock_root. u_axi_regs. u_event_counters.}
}
band_region east [list $east_x0 $band_y0 [expr {$die_w - $core_margin_um}] $band_y1] \
  {u_request_xbar.g_port[ u_request_xbar.cop_req u_response_xbar.g_skid[}

# Each slice's response mux and request skid registers sit in a strip of
# the band along the slice, over its own width. The regions hold
# registers only and leave the middle of the band free, because the placer
# keeps other cells out of them.
for {set s 0} {$s < 8} {incr s} {
  set box [[$block findInst u_slice_$s] getBBox]
  set x0 [expr {max($west_x1, [ord::dbu_to_microns [$box xMin]])}]
  set x1 [expr {min($east_x0, [ord::dbu_to_microns [$box xMax]])}]
  if {$s < 4} {
    set y0 [expr {$band_y1 - $slice_strip_um}]
    set y1 $band_y1
  } else {
    set y0 $band_y0
    set y1 [expr {$band_y0 + $slice_strip_um}]
  }
  band_region slice_$s [list $x0 $y0 $x1 $y1] [list \
    "u_response_xbar.g_slice\[$s\]." \
    "u_response_xbar.fill_valid\[$s\]" \
    "u_request_xbar.g_skid\[$s\]."]
}

# In a 65 um band the west block's 1,536 counter registers stood apart from
# their adders and the read mux, which the placer keeps out of the region,
# and every counter bit crossed the block's east edge: 5,169 gcell edges
# overflowed there. The counters get a region of their own in the band's
# middle between the strips, and their logic joins them.
if {$counter_end_um > 0} {
  set group [band_region counters [list $west_x1 [expr {$band_y0 + $slice_strip_um}] \
                                       $counter_end_um [expr {$band_y1 - $slice_strip_um}]] {u_event_counters.}]
  add_register_logic $group
}

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------
# A quick placement gives the flops their places, by which the chains are
# cut and ordered, before timing-driven placement resizes any of them:
# eight chains, one for each stretch of the band from west to east.
# One free site each side of every cell leaves room for pin access. Without
# it the router stalled at 120 to 150 shorts and spacing errors on M2 and
# M4 in the west block, where the counters' registers press against the
# edge of their region.
set_placement_padding -global -left 1 -right 1
global_placement -density $PLACE_DENSITY -skip_routability
scan::stitch $::env(SCAN_FLOP) $SCAN_CHAINS $SCAN_CHAINS $::env(SCAN_OUT_BUFFER) $::env(SCAN_NOT_LAST)

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -incremental -density $PLACE_DENSITY

# The regions have placed their registers. They are removed before repair,
# because the legalizer would push new buffers out of them, up to 300 um.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port meets a buffer of its own. The engine ports' buffers
# land in the rows between the die edge and their slice.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Each engine port is then two short nets, from the pin to its buffer and
# from the buffer to the slice. Repair keeps off them, since a buffer added
# there can only land in a channel and drag the net along the edge rows.
set engine_nets {}
foreach s {0 1 2 3 4 5 6 7} {
  foreach iterm [[$block findInst u_slice_$s] getITerms] {
    if {![string match eng_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    lappend engine_nets [$net getName]
    foreach other [$net getITerms] {
      if {[$other getInst] eq [$iterm getInst]} {
        continue
      }
      foreach pin [[$other getInst] getITerms] {
        if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
          lappend engine_nets [[$pin getNet] getName]
        }
      }
    }
  }
}
set_dont_touch [get_nets $engine_nets]
puts "engine nets kept from repair: [llength $engine_nets]"

estimate_parasitics -placement
puts "placed, before repair"
report_worst_slack -max
report_tns

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup

# Timing repair leaves long rebuffered nets across the band without
# repeaters, so the design rules are repaired once more.
repair_design
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports $::env(REPORTS)
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5  > $reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/3_place_electrical.rpt
report_design_area

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS)/3_place.odb
write_def $::env(RESULTS)/3_place.def
write_verilog $::env(RESULTS)/3_place.v
