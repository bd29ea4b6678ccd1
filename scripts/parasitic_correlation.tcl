# ============================================================================
# parasitic_correlation.tcl
# Flow extraction and clock timing against sign-off's parasitics
# ============================================================================

set_thread_count $::env(THREADS)

set step     $::env(STEP)
set platform $::env(PLATFORM_DIR)

set inputs [list $::env(INPUT_DB)]
if {$step in {timing slice}} {
  lappend inputs {*}$::env(LIB_FILES) $::env(SPEF) $::env(SDC)
}
if {[info exists ::env(CALIBRATE_TO)]} {
  lappend inputs $::env(CALIBRATE_TO)
}
if {[info exists ::env(DERATE_SETTINGS)]} {
  lappend inputs {*}$::env(DERATE_SETTINGS) $::env(DERATE_PROCS)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "correlation: cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Extraction as the flow does it
# ----------------------------------------------------------------------------
if {$step eq "extract"} {
  source $::env(PNR_HOOKS)

  # The database is extracted without libraries or constraints. With them,
  # a few scan_en pin taps moved along their wires, and no net's totals.
  read_db $::env(INPUT_DB)

  # M8 and M9 carry only the top's supply straps, but its extraction needs
  # their resistance. The slice's flow leaves them as the kit has them.
  if {[info exists ::env(STRAP_RC)]} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  }

  pnr_hooks::extract $platform/rcx_patterns.rules
  write_spef $::env(SPEF_OUT)
  exit 0
}

if {$step ni {timing slice}} {
  error "correlation: STEP must be extract, timing or slice, not $step"
}

# ----------------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------------
# One corner a session, since a session with both mixes their latencies.
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The parasitics are read first, because the SDC picks the register that
# its port budgets count from by the tree's arrivals. Without SCAN_EN_FREE
# scan_en is held low, as sign-off holds it.
if {[info exists ::env(SCAN_EN_FREE)]} {
  error "correlation: SCAN_EN_FREE must be unset"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set results [open $::env(RESULTS) w]
set detail  [open $::env(RESULTS).paths w]
puts $results "corner $corner"
puts $results "spef $::env(SPEF)"
puts $results "sdc $::env(SDC)"

# ----------------------------------------------------------------------------
# Slice registers
# ----------------------------------------------------------------------------
# Rising-edge flip-flops of core_clk, without the SRAMs
if {$step eq "slice"} {
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set latencies {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend latencies [get_property $pin arrival_${side}_rise]
    }
  }
  if {![llength $latencies]} {
    error "correlation: no register of core_clk"
  }
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $results [format "latency %s %d %.2f %.2f %.2f" $side [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] $mean [tcl::mathfunc::max {*}$latencies]]
  if {$corner eq "SS"} {
    puts $results [format "setup_wns %.2f" [worst_slack -max]]
  } else {
    puts $results [format "hold_wns %.2f" [worst_slack -min]]
  }
  with_output_to_variable paths [list report_checks -path_delay $side -format full_clock_expanded -digits 2]
  puts $detail $paths
  close $results
  close $detail
  exit 0
}

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------
# Buffer inputs from the clock port to a sink, traced back through drivers.
# A cell with more than one input ends the trace with an error, since the
# trunk holds buffers only.
proc clock_path {sink} {
  set path [list $sink]
  set pin [get_pins $sink]
  while 1 {
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return $path
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "correlation: no single driver of [get_full_name $net]"
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "correlation: [get_full_name $driver] is no buffer"
    }
    set pin $inputs
    set path [linsert $path 0 [get_full_name $pin]]
  }
}

proc arrivals {pins side} {
  lmap pin $pins {get_property $pin arrival_${side}_rise}
}

# The sinks that the setting is fitted to, and the taps of the top's own
# registers, which it is only measured at
set sinks [get_pins $::env(SETTING_SINKS)]
if {[llength $sinks] < 2} {
  error "correlation: too few sinks in $::env(SETTING_SINKS)"
}
set taps [lmap pin [get_pins $::env(TAP_PINS)] {
  if {$pin in $sinks} continue
  set pin
}]
if {![llength $taps]} {
  error "correlation: no tap in $::env(TAP_PINS)"
}

# ----------------------------------------------------------------------------
# Clock trunk setting
# ----------------------------------------------------------------------------
# The trunk and H-tree buffers, by the names that the clock tree step gives
# them, and the nets that they and the clock port drive.
set trunk_patterns clock_trunk_*
set htree_patterns {clock_h0_* clock_h1_* clock_h2_*}
set trunk_cells [get_cells -quiet $trunk_patterns]
set htree_cells [get_cells -quiet $htree_patterns]
if {![llength $trunk_cells] || ![llength $htree_cells]} {
  error "correlation: no trunk or H-tree buffers"
}
foreach cell [concat $trunk_cells $htree_cells] {
  if {[llength [get_pins -of_objects $cell -filter "direction == input"]] != 1} {
    error "correlation: [get_full_name $cell] is no buffer"
  }
}
proc driven_nets {cells} {
  lmap cell $cells {get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]}
}
set port_net [get_nets -of_objects [get_ports core_clk]]

# Arrivals are linear in a per-object derate, which scales delays and leaves
# slews alone, so two settings of a group give its share of each arrival.
# A per-object derate replaces the SDC's global one rather than scaling it,
# and the global factor is found from the same two settings.
proc group_share {option objects side pins} {
  set edge [expr {$side eq "max" ? "late" : "early"}]
  set_timing_derate $option -$edge 1.0 $objects
  set at_one [arrivals $pins $side]
  set_timing_derate $option -$edge 2.0 $objects
  set at_two [arrivals $pins $side]
  return [list $at_one [lmap one $at_one two $at_two {expr {$two - $one}}]]
}

# Least squares over the sinks for the trunk and H-tree factors
proc fit_factors {base trunk_share htree_share target} {
  lassign {0 0 0 0 0} tt th hh tr hr
  foreach now $base want $target t $trunk_share h $htree_share {
    set miss [expr {$want - $now}]
    set tt [expr {$tt + $t * $t}]
    set th [expr {$th + $t * $h}]
    set hh [expr {$hh + $h * $h}]
    set tr [expr {$tr + $t * $miss}]
    set hr [expr {$hr + $h * $miss}]
  }
  set determinant [expr {$tt * $hh - $th * $th}]
  if {abs($determinant) < 1e-9} {
    error "correlation: the sinks cannot tell the trunk from the H-tree"
  }
  set trunk [expr {1.0 + ($hh * $tr - $th * $hr) / $determinant}]
  set htree [expr {1.0 + ($tt * $hr - $th * $tr) / $determinant}]
  return [list [format %.4f $trunk] [format %.4f $htree]]
}

proc largest_miss {now target} {
  tcl::mathfunc::max {*}[lmap a $now b $target {expr {abs($a - $b)}}]
}

proc target_arrivals {target pins side} {
  lmap pin $pins {
    set name [get_full_name $pin]
    if {![dict exists $target $name]} {
      error "correlation: no arrival of $name in $::env(CALIBRATE_TO)"
    }
    dict get $target $name $side
  }
}

if {[info exists ::env(CALIBRATE_TO)]} {
  set target {}
  set channel [open $::env(CALIBRATE_TO)]
  foreach line [split [read $channel] \n] {
    if {[lindex $line 0] in {sink tap}} {
      dict set target [lindex $line 1] [dict create max [lindex $line 2] min [lindex $line 3]]
    }
  }
  close $channel

  set kind $::env(SETTING_KIND)
  switch $kind {
    cell {
      set option -cell_delay
      set trunk $trunk_cells
      set htree $htree_cells
    }
    net {
      set option -net_delay
      set trunk [concat $port_net [driven_nets $trunk_cells]]
      set htree [driven_nets $htree_cells]
    }
    default {
      error "correlation: SETTING_KIND must be cell or net, not $kind"
    }
  }

  set setting [open $::env(SETTING_OUT) w]
  puts $setting "# Clock trunk $kind derate at $corner, fitted to $::env(CALIBRATE_TO)"
  foreach side {max min} {
    set edge [expr {$side eq "max" ? "late" : "early"}]
    set wanted_sinks [target_arrivals $target $sinks $side]
    set wanted_taps  [target_arrivals $target $taps $side]
    set sinks_before [arrivals $sinks $side]
    set taps_before  [arrivals $taps $side]

    lassign [group_share $option $trunk $side $sinks] trunk_at_one trunk_share
    set_timing_derate $option -$edge 1.0 $trunk
    lassign [group_share $option $htree $side $sinks] at_one htree_share
    set global [expr {1.0 + ([lindex $sinks_before 0] - [lindex $trunk_at_one 0]) / [lindex $trunk_share 0]}]
    lassign [fit_factors $at_one $trunk_share $htree_share $wanted_sinks] trunk_factor htree_factor

    set_timing_derate $option -$edge $trunk_factor $trunk
    set_timing_derate $option -$edge $htree_factor $htree
    puts $results [format "setting %s %s %.4f %s %s %.2f %.2f %.2f %.2f" $kind $edge $global \
      $trunk_factor $htree_factor [largest_miss $sinks_before $wanted_sinks] \
      [largest_miss [arrivals $sinks $side] $wanted_sinks] [largest_miss $taps_before $wanted_taps] \
      [largest_miss [arrivals $taps $side] $wanted_taps]]

    if {$kind eq "cell"} {
      foreach factor [list $trunk_factor $htree_factor] patterns [list $trunk_patterns $htree_patterns] {
        puts $setting [format "set_timing_derate -cell_delay -%-5s %s \[get_cells {%s}\]" $edge $factor $patterns]
      }
    } else {
      foreach factor [list $trunk_factor $htree_factor] cells [list $trunk_cells $htree_cells] {
        set nets [lmap net [driven_nets $cells] {get_full_name $net}]
        if {$cells eq $trunk_cells} {
          set nets [linsert $nets 0 [get_full_name $port_net]]
        }
        puts $setting [format "set_timing_derate -net_delay -%-5s %s \[get_nets {%s}\]" $edge $factor $nets]
      }
    }
  }
  close $setting
}

# ----------------------------------------------------------------------------
# Fixed clock net derates
# ----------------------------------------------------------------------------
# The settings files are sourced inside a proc, so that their values stay
# out of this script's variables.
proc clock_net_derate {files} {
  foreach file $files {
    source $file
  }
  return $clock_net_derate
}

if {[info exists ::env(DERATE_SETTINGS)]} {
  source $::env(DERATE_PROCS)
  set derates [clock_net_derate $::env(DERATE_SETTINGS)]
  if {![llength $derates]} {
    error "correlation: no clock_net_derate in $::env(DERATE_SETTINGS)"
  }
  lcf::derate_clock_nets $derates
  foreach file $::env(DERATE_SETTINGS) {
    puts $results "settings $file"
  }
  dict for {group factors} $derates {
    dict for {edge factor} $factors {
      puts $results [format "derate %s %s %.4f" $group $edge $factor]
    }
  }
}

# Reading the SDC again lets its port budgets count from the register at
# the mean of the corrected tree. The per-object derates outlast it.
if {[info exists ::env(SDC_AGAIN)]} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
foreach {name sink} $::env(CLOCK_SINKS) {
  foreach pin [clock_path $sink] {
    puts $results [format "arrival %s %s %.2f %.2f" $name $pin \
      [get_property [get_pins $pin] arrival_max_rise] [get_property [get_pins $pin] arrival_min_rise]]
  }
}
foreach {name pins} [list sink $sinks tap $taps] {
  foreach pin $pins {
    puts $results [format "%s %s %.2f %.2f" $name [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

foreach {clock outside} [list core_clk $::core_outside cfg_clk $::cfg_outside] {
  set at [lsearch $outside -reference_pin]
  set reference [expr {$at < 0 ? "none" : [get_full_name [lindex $outside $at+1]]}]
  puts $results "reference $clock $reference"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
if {$corner eq "SS"} {
  puts $results [format "setup_wns %.2f" [worst_slack -max]]
  with_output_to_variable paths [list report_checks -path_delay max -format full_clock_expanded -digits 2]
  puts $detail $paths
} else {
  puts $results [format "hold_wns %.2f" [worst_slack -min]]

  # Worst hold from each group of data inputs, as the SDC lists them
  foreach {group ports} [list coprocessor $::coprocessor_inputs axi $::axi_inputs engine $::engine_inputs] {
    set worst {}
    foreach end [find_timing_paths -from $ports -path_delay min -group_path_count 1 -sort_by_slack] {
      set slack [get_property $end slack]
      if {![llength $worst] || $slack < [lindex $worst 1]} {
        set worst [list [get_full_name [get_property $end startpoint]] $slack]
      }
    }
    if {![llength $worst]} {
      error "correlation: no hold path from the $group inputs"
    }
    puts $results [format "input_hold %s %s %.2f" $group {*}$worst]
  }

  # The input delay counts from the reference register's clock pin, the last
  # pin ahead of the external delay, and the capture clock ends at the last
  # pin ahead of the uncertainty.
  set port $::env(HOLD_PORT)
  with_output_to_variable paths \
    [list report_checks -from [get_ports $port] -path_delay min -format full_clock_expanded -digits 2]
  puts $detail $paths
  if {![regexp {Endpoint: (\S+)} $paths -> endpoint]
      || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $paths -> slack]} {
    error "correlation: no hold path from $port"
  }
  set last {}
  set reference {}
  set capture {}
  foreach line [split $paths \n] {
    if {[string match "*input external delay*" $line]} {
      set reference $last
    } elseif {[string match "*clock uncertainty*" $line]} {
      set capture $last
    } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[v^]\s+(\S+)} $line -> time pin]} {
      set last [list $pin $time]
    }
  }
  if {![llength $reference] || ![llength $capture]} {
    error "correlation: clock pins of the hold path from $port not found"
  }
  puts $results [format "port_hold %s %.2f %s %.2f %s %.2f" $port $slack $endpoint \
    [lindex $capture 1] [lindex $reference 0] [lindex $reference 1]]
  with_output_to_variable worst [list report_checks -path_delay min -format full_clock_expanded -digits 2]
  puts $detail $worst
}

close $results
close $detail
