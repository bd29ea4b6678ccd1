# ============================================================================
# spares.tcl
# Spare cell groups on a placed, stitched layout
# ============================================================================

source flow/common/setup.tcl
source flow/common/procs.tcl

set reports $::env(REPORTS)
set block   [ord::get_db_block]
set db      [ord::get_db]

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# One cell of each kind that a small metal fix needs, in LVT
set spare_kinds {
  inv   INVx1_ASAP7_75t_L
  buf   BUFx2_ASAP7_75t_L
  nand2 NAND2xp5_ASAP7_75t_L
  nor2  NOR2xp33_ASAP7_75t_L
  aoi22 AOI22xp5_ASAP7_75t_L
  oai22 OAI22xp5_ASAP7_75t_L
  xor2  XOR2xp5_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
  tielo TIELOx1_ASAP7_75t_L
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
set sites {}
set site_file [open $::env(SPARE_SITES)]
foreach line [split [read $site_file] "\n"] {
  if {[regexp {^(g\d+)\s+(\S+)\s+(\S+)} $line -> group x y]} {
    lappend sites [list $group $x $y]
  }
}
close $site_file
if {![llength $sites]} {
  error "spares: no sites in $::env(SPARE_SITES)"
}

set row_site   [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set core       [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cells, ties and placement
# ----------------------------------------------------------------------------
# Each group is laid in one row, centred on its site. Every input is tied
# to the group's tie-low cell and every output is left open. Legalization
# then moves the group and its neighbours as little as it can.
set cell_count 0
set area 0.0
foreach site $sites {
  lassign $site group x y
  set low_net [odb::dbNet_create $block spare_${group}_low]

  set width 0
  foreach {kind master_name} $spare_kinds {
    incr width [[$db findMaster $master_name] getWidth]
  }
  set left [expr {[ord::microns_to_dbu $x] - $width / 2}]
  set left [expr {max([$core xMin], min($left, [$core xMax] - $width))}]
  set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
  set bottom [expr {[ord::microns_to_dbu $y] - $row_height / 2}]
  set bottom [expr {[$core yMin] + max(0, ($bottom - [$core yMin]) / $row_height) * $row_height}]
  set bottom [expr {min($bottom, [$core yMax] - $row_height)}]

  foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low_net
      } elseif {$kind eq "tielo"} {
        $iterm connect $low_net
      }
    }
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr left [$master getWidth]
    incr cell_count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Protection
# ----------------------------------------------------------------------------
# Gates and ties are kept from optimization. The flops are not, since the
# tree builder stops on a flop that it may not touch, and a flop with its
# clock tied is no sink of any tree.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![string match *_flop $name]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set summary [open $reports/3_1_spare_summary.txt w]
puts $summary "spare_groups [llength $sites]"
puts $summary "spare_cells $cell_count"
puts $summary [format "spare_area_um2 %.2f" $area]
puts $summary [format "cell_area_um2 %.1f" [lcf::cell_area]]
close $summary
puts [format "spares: %d groups, %d cells, %.2f um2" [llength $sites] $cell_count $area]

write_db  $::env(RESULTS)/3_1_spare.odb
write_def $::env(RESULTS)/3_1_spare.def
write_verilog $::env(RESULTS)/3_1_spare.v
