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

# ----------------------------------------------------------------------------
# Cutting back a wire
# ----------------------------------------------------------------------------
# A wire's paths as the decoder gives them: {layer type steps}, each step
# {point x y}, {via object} or {rect dx0 dy0 dx1 dy1}. Any other kind of
# step (junctions, extensions, rules) is not expected on a routed signal
# net and stops the stage.
proc wire_paths {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $::odb::dbWireDecoder_PATH} {
      if {$path ne ""} {
        lappend paths $path
      }
      set path [list [$decoder getLayer] [$decoder getWireType] {}]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lset path 2 end+1 [list point {*}[$decoder getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lset path 2 end+1 [list via [$decoder getTechVia]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lset path 2 end+1 [list rect {*}[$decoder getRect]]
    } else {
      error "rev3: wire of [[$wire getNet] getName] has a step of kind $op, which the cut does not read"
    }
  }
  if {$path ne ""} {
    lappend paths $path
  }
  return $paths
}

# The shapes of a path: {segments contacts upper}, segments {level x0 y0
# x1 y1}, contacts {level x y} at each point and on both sides of each via,
# upper 1 where any part lies on M6 or above.
proc path_shapes {path} {
  lassign $path layer type steps
  set level [$layer getRoutingLevel]
  set segments {}
  set contacts {}
  set upper [expr {$level >= 6}]
  set last {}
  foreach step $steps {
    switch -- [lindex $step 0] {
      point {
        lassign $step - x y
        if {$last ne ""} {
          lappend segments [list $level {*}$last $x $y]
        }
        lappend contacts [list $level $x $y]
        set last [list $x $y]
      }
      via {
        set via [lindex $step 1]
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        lappend contacts [list $bottom {*}$last] [list $top {*}$last]
        set level [expr {$level == $bottom ? $top : $bottom}]
        if {$top >= 6} {
          set upper 1
        }
      }
      rect {
      }
    }
  }
  return [list $segments $contacts $upper]
}

proc contact_on {contact segments contacts} {
  lassign $contact level x y
  foreach other $contacts {
    if {$other eq $contact} {
      return 1
    }
  }
  foreach segment $segments {
    lassign $segment other_level x0 y0 x1 y1
    if {$other_level == $level && $x >= min($x0, $x1) && $x <= max($x0, $x1)
        && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
      return 1
    }
  }
  return 0
}

proc contact_in_box {contact level box} {
  lassign $contact contact_level x y
  lassign $box x0 y0 x1 y1
  return [expr {$contact_level == $level && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Cuts back the wire of a net that lost the pins lost_iterms: paths are
# taken away, a leaf at a time, unless they lie on M6 or above, touch such
# a path, or touch a pin that the net still has. The kept paths are written
# again step by step, so that they keep their exact shapes. Returns the
# number of paths taken away.
proc cut_back_wire {net lost_iterms} {
  set paths [wire_paths [$net getWire]]
  set count [llength $paths]
  set shapes [lmap path $paths { path_shapes $path }]

  set pin_boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set lost_boxes {}
  foreach iterm $lost_iterms {
    set box [$iterm getBBox]
    lappend lost_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength [$net getBTerms]]} {
    error "rev3: net [$net getName] has a port, which the cut does not read"
  }

  # Neighbours and the paths that must stay
  set neighbours [lrepeat $count {}]
  set fixed [lrepeat $count 0]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] segments contacts upper
    if {$upper} {
      lset fixed $i 1
    }
    foreach contact $contacts {
      foreach box $pin_boxes {
        if {[contact_in_box $contact 1 $box]} {
          lset fixed $i 1
        }
      }
    }
    for {set j 0} {$j < $count} {incr j} {
      if {$i == $j} {
        continue
      }
      lassign [lindex $shapes $j] other_segments other_contacts
      set joined 0
      foreach contact $contacts {
        if {[contact_on $contact $other_segments $other_contacts]} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        foreach contact $other_contacts {
          if {[contact_on $contact $segments $contacts]} {
            set joined 1
            break
          }
        }
      }
      if {$joined} {
        lset neighbours $i end+1 $j
      }
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $shapes $i 2]} {
      continue
    }
    foreach j [lindex $neighbours $i] {
      lset fixed $j 1
    }
  }

  # Leaves away
  set kept [lrepeat $count 1]
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $kept $i] || [lindex $fixed $i]} {
        continue
      }
      set degree 0
      foreach j [lindex $neighbours $i] {
        incr degree [lindex $kept $j]
      }
      if {$degree <= 1} {
        lset kept $i 0
        set changed 1
      }
    }
  }

  # No kept path may still touch a pin that the net lost.
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $kept $i]} {
      continue
    }
    foreach contact [lindex $shapes $i 1] {
      foreach box $lost_boxes {
        if {[contact_in_box $contact 1 $box]} {
          error "rev3: the wire of [$net getName] still touches a pin that it lost, at $contact"
        }
      }
    }
  }

  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set removed 0
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $kept $i]} {
      incr removed
      continue
    }
    lassign [lindex $paths $i] layer type steps
    $encoder newPath $layer $type
    foreach step $steps {
      switch -- [lindex $step 0] {
        point { $encoder addPoint [lindex $step 1] [lindex $step 2] }
        via   { $encoder addTechVia [lindex $step 1] }
        rect  { $encoder addRect {*}[lrange $step 1 4] }
      }
    }
  }
  $encoder end
  return $removed
}

# ----------------------------------------------------------------------------
# Joining a branch
# ----------------------------------------------------------------------------
# The path that a path continues from: the contacts of its first and last
# points, {level x y} each.
proc path_ends {path} {
  lassign $path layer type steps
  set level [$layer getRoutingLevel]
  set first {}
  set last {}
  foreach step $steps {
    switch -- [lindex $step 0] {
      point {
        set last [list $level [lindex $step 1] [lindex $step 2]]
        if {$first eq ""} {
          set first $last
        }
      }
      via {
        set via [lindex $step 1]
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        set level [expr {$level == $bottom ? $top : $bottom}]
        lset last 0 $level
      }
    }
  }
  return [list $first $last]
}

# A path walked from its last point back to its first. Vias and patches
# stay at their point, in the opposite order.
proc reversed_path {path} {
  lassign $path layer type steps
  lassign [path_ends $path] first last
  set tech [[ord::get_db] getTech]
  set end_layer [$tech findRoutingLayer [lindex $last 0]]
  set groups {}
  foreach step $steps {
    if {[lindex $step 0] eq "point"} {
      lappend groups [list $step]
    } else {
      lset groups end end+1 $step
    }
  }
  set steps {}
  foreach group [lreverse $groups] {
    lappend steps [lindex $group 0] {*}[lreverse [lrange $group 1 end]]
  }
  return [list $end_layer $type $steps]
}

# A branch's wires appended to its kept net, each path starting at a point
# that the wire already holds, walked backwards where only its last point
# does. Extraction follows a wire path by path, and a path that starts away
# from the wire before it is read as a separate piece (net _11447_ of run
# 072 had partial parasitics at sign-off).
proc join_branch {net branch} {
  set kept_paths [wire_paths [$net getWire]]
  set branch_paths [wire_paths [$branch getWire]]
  set segments {}
  set contacts {}
  foreach path $kept_paths {
    lassign [path_shapes $path] path_segments path_contacts
    lappend segments {*}$path_segments
    lappend contacts {*}$path_contacts
  }
  set ordered {}
  while {[llength $branch_paths] > 0} {
    set left {}
    foreach path $branch_paths {
      lassign [path_ends $path] first last
      if {[contact_on $first $segments $contacts]} {
        set next $path
      } elseif {[contact_on $last $segments $contacts]} {
        set next [reversed_path $path]
      } else {
        lappend left $path
        continue
      }
      lappend ordered $next
      lassign [path_shapes $next] path_segments path_contacts
      lappend segments {*}$path_segments
      lappend contacts {*}$path_contacts
    }
    if {[llength $left] == [llength $branch_paths]} {
      error "rev3: [llength $left] paths of [$branch getName] meet no point of [$net getName]"
    }
    set branch_paths $left
  }
  odb::dbWire_destroy [$net getWire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path [concat $kept_paths $ordered] {
    lassign $path layer type steps
    $encoder newPath $layer $type
    foreach step $steps {
      switch -- [lindex $step 0] {
        point { $encoder addPoint [lindex $step 1] [lindex $step 2] }
        via   { $encoder addTechVia [lindex $step 1] }
        rect  { $encoder addRect {*}[lrange $step 1 4] }
      }
    }
  }
  $encoder end
}

# Length of a wire's segments on M2 to M4, where taps stand, and whether any
# part of it lies on M6 or above: {length upper}
proc tap_wire_length {wire} {
  set length 0
  set upper 0
  foreach path [wire_paths $wire] {
    lassign [path_shapes $path] segments contacts path_upper
    if {$path_upper} {
      set upper 1
    }
    foreach segment $segments {
      lassign $segment level x0 y0 x1 y1
      if {$level >= 2 && $level <= 4} {
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
    }
  }
  return [list $length $upper]
}
