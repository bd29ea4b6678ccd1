# ============================================================================
# rev2_refill.tcl
# Released fillers back in place around the new cells
# ============================================================================

set ::clock_tree_built 1
source flow/common/setup.tcl
source flow/common/procs.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Released cells unlocked
# ----------------------------------------------------------------------------
set listing [open $::env(RESULTS)/rev2_released_status.txt]
while {[gets $listing line] >= 0} {
  lassign $line name status
  [$block findInst $name] setPlacementStatus $status
}
close $listing

# ----------------------------------------------------------------------------
# Occupied rows
# ----------------------------------------------------------------------------
# Cell boxes by row, so that each released filler is checked only against
# the cells of its own row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend rows $y [list [$box xMin] [$box xMax]]
  }
}

# ----------------------------------------------------------------------------
# Released fillers
# ----------------------------------------------------------------------------
set restored 0
set dropped 0
set masters [dict create]
set listing [open $::env(RESULTS)/rev2_fillers.txt]
while {[gets $listing line] >= 0} {
  lassign $line name master_name x y orient
  if {![dict exists $masters $master_name]} {
    dict set masters $master_name [$db findMaster $master_name]
  }
  set master [dict get $masters $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $rows $y]} {
    foreach span [dict get $rows $y] {
      lassign $span low high
      if {$low < $x1 && $high > $x} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setSourceType DIST
  $inst setPlacementStatus PLACED
  incr restored
}
close $listing
puts "rev2: $restored released fillers restored, $dropped covered by new cells"

# Gaps left beside the new cells
filler_placement -prefix REV2_FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $::env(RESULTS)/5_3_refill.odb
