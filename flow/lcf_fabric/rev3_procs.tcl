# ============================================================================
# rev3_procs.tcl
# Shared queries of revision 3's edit and routing
# ============================================================================

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Taps on a net's M2 to M4 wires nearest a point, M2 and M3 first: each is
# {upper distance layer_name x0 y0 x1 y1}, a square of the wire's width.
proc tap_candidates {net x y} {
  set found {}
  set shape  [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [$shape getTechLayer]
    set level [$layer getRoutingLevel]
    if {$level < 2 || $level > 4} {
      continue
    }
    set x0 [$shape xMin]
    set y0 [$shape yMin]
    set x1 [$shape xMax]
    set y1 [$shape yMax]
    set half [expr {min($x1 - $x0, $y1 - $y0) / 2}]
    set tap_x [expr {max($x0 + $half, min($x, $x1 - $half))}]
    set tap_y [expr {max($y0 + $half, min($y, $y1 - $half))}]
    lappend found [list [expr {$level > 3}] [expr {hypot($tap_x - $x, $tap_y - $y)}] [$layer getName] \
      [expr {$tap_x - $half}] [expr {$tap_y - $half}] [expr {$tap_x + $half}] [expr {$tap_y + $half}]]
  }
  return [lsort -integer -index 0 [lsort -real -index 1 $found]]
}
