# ============================================================================
# clock_tree_check.tcl
# Insertion delay, skew and clock slew across the fabric
# ============================================================================

source [file join [file dirname [info script]] flat_setup.tcl]

set latency_limits [dict create core_clk $::env(CORE_LATENCY_LIMIT) cfg_clk $::env(CFG_LATENCY_LIMIT)]
set skew_limit $::env(SKEW_LIMIT)
set misses 0

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Registers that drive a clock or feed a generated clock's source (the divide
# flop, clock gates) belong to the tree, not its sinks, and are left out.
if {[llength [all_registers -fall_clock [all_clocks] -edge_triggered -clock_pins]]} {
  error "falling-edge registers found, which this check does not time"
}

proc level_of {name} {
  if {[regexp {^(u_slice_[0-9]+)/} $name -> copy]} {
    return $copy
  }
  return top
}

set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach cell [get_fanin -to [get_property $clock sources] -startpoints_only -only_cells] {
    lappend dividers [get_full_name $cell]
  }
}

set sinks {}
set unclocked {}
# Spare flops (a leaf name with the prefix spare_, at either level) have
# their clock tied off and are no sinks. The spare check holds them.
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $dividers} continue
  if {[string match spare_* [lindex [split [get_full_name $cell] /] end]]} continue
  set drives_clock 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $output is_clock]} {
      set drives_clock 1
    }
  }
  if {$drives_clock} continue

  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    lappend unclocked "$name ([join $clocks ,])"
    continue
  }
  set kind register
  if {[string match fakeram* [get_property $cell ref_name]]} {
    set kind sram
  }
  lappend sinks [list $name [level_of $name] $kind [lindex $clocks 0] [get_property $pin arrival_max_rise]]
}

if {[llength $unclocked]} {
  note "clock tree: [llength $unclocked] sinks with no single clock, first [lindex $unclocked 0]"
  incr misses
}
if {![llength $sinks]} {
  error "no register clock pins found"
}

# ----------------------------------------------------------------------------
# Insertion delay by level and clock
# ----------------------------------------------------------------------------
# Latency is the late arrival of the rising edge at the pin, derates included,
# counted from the core_clk port. cfg_clk carries the path through its divider.
note [format "clock tree: %s corner, latency in ps (late arrival, rising edge)" $corner]
note [format "  %-10s %-9s %-8s %6s %8s %8s %6s  %s" level clock kind pins min max limit verdict]
set levels [concat top $slice_copies]
foreach level $levels {
  foreach clock {core_clk cfg_clk} {
    foreach kind {register sram} {
      set times [lmap sink $sinks {
        lassign $sink name sink_level sink_kind sink_clock time
        if {$sink_level ne $level || $sink_clock ne $clock || $sink_kind ne $kind} continue
        set time
      }]
      if {![llength $times]} continue
      set latest [tcl::mathfunc::max {*}$times]
      set limit [dict get $latency_limits $clock]
      set verdict PASS
      if {$latest > $limit} {
        set verdict FAIL
        incr misses
      }
      note [format "  %-10s %-9s %-8s %6d %8.1f %8.1f %6.0f  %s" $level $clock $kind [llength $times] \
        [tcl::mathfunc::min {*}$times] $latest $limit $verdict]
    }
  }
}

set other [lmap sink $sinks {
  if {[lindex $sink 3] in {core_clk cfg_clk}} continue
  lindex $sink 0
}]
if {[llength $other]} {
  note "clock tree: [llength $other] sinks on other clocks, first [lindex $other 0]"
  incr misses
}

# ----------------------------------------------------------------------------
# Skew over core_clk and cfg_clk registers as one group
# ----------------------------------------------------------------------------
set registers [lsort -real -index 4 [lmap sink $sinks {
  if {[lindex $sink 2] ne "register"} continue
  set sink
}]]
set earliest [lindex $registers 0]
set latest [lindex $registers end]
set skew [expr {[lindex $latest 4] - [lindex $earliest 4]}]
set verdict PASS
if {$skew > $skew_limit} {
  set verdict FAIL
  incr misses
}
note [format "clock tree: skew %.1f ps over %d registers, limit %.0f  %s" $skew [llength $registers] $skew_limit $verdict]
note [format "  earliest %8.1f  %s" [lindex $earliest 4] [lindex $earliest 0]]
note [format "  latest   %8.1f  %s" [lindex $latest 4] [lindex $latest 0]]

# ----------------------------------------------------------------------------
# Top registers against each slice
# ----------------------------------------------------------------------------
# Engine data changes at the mean of the top's core_clk registers. The
# slice's engine budgets allow that mean to lie up to TOP_LEAD_LIMIT ahead
# of the mean of the slice's own registers and up to TOP_LAG_LIMIT behind.
set lead_limit $::env(TOP_LEAD_LIMIT)
set lag_limit $::env(TOP_LAG_LIMIT)

proc core_register_times {sinks level} {
  return [lmap sink $sinks {
    lassign $sink name sink_level kind clock time
    if {$sink_level ne $level || $kind ne "register" || $clock ne "core_clk"} continue
    set time
  }]
}

proc mean_of {times} {
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

set top_times [core_register_times $sinks top]
if {![llength $top_times]} {
  error "no core_clk registers found in the top"
}
set top_mean [mean_of $top_times]
foreach copy $slice_copies {
  set times [core_register_times $sinks $copy]
  if {![llength $times]} {
    error "no core_clk registers found in $copy"
  }
  set offset [expr {$top_mean - [mean_of $times]}]
  set verdict PASS
  if {$offset < -$lead_limit || $offset > $lag_limit} {
    set verdict FAIL
    incr misses
  }
  note [format "clock tree: top mean %.1f ps, %s mean %.1f ps, top %+.1f ps, limits -%.0f to +%.0f  %s" \
    $top_mean $copy [mean_of $times] $offset $lead_limit $lag_limit $verdict]
}

# ----------------------------------------------------------------------------
# Clock-path slew
# ----------------------------------------------------------------------------
# The limit is read from the SDC text, since the timer keeps no separate
# clock-path value. The smallest one given applies to every clock pin.
set sdc_file [open $::env(SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set slew_limits {}
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
  if {![regexp {set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s} "$line " -> value]} {
    error "clock-path slew limit not read: $line"
  }
  lappend slew_limits $value
}

if {![llength $slew_limits]} {
  note "clock slew: no set_max_transition -clock_path in $::env(SDC), not checked"
} else {
  set slew_limit [tcl::mathfunc::min {*}$slew_limits]
  set over {}
  set worst 0.0
  set worst_pin ""
  set clock_pins [get_pins -hierarchical -filter "is_clock == 1" *]
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  set verdict PASS
  if {[llength $over]} {
    set verdict FAIL
    incr misses
  }
  note [format "clock slew: worst %.1f ps at %s, limit %.0f, %d of %d pins over  %s" \
    $worst $worst_pin $slew_limit [llength $over] [llength $clock_pins] $verdict]
  foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts $detail [format "  %8.1f  %s" [lindex $item 1] [lindex $item 0]]
  }
}

# ----------------------------------------------------------------------------
# Every sink
# ----------------------------------------------------------------------------
foreach sink [lsort -index 0 $sinks] {
  puts $detail [format "%8.1f %-8s %-8s %s" [lindex $sink 4] [lindex $sink 3] [lindex $sink 2] [lindex $sink 0]]
}
close $report
close $detail

if {$misses} {
  exit 1
}
