# ============================================================================
# eco.tcl
# Modes, timing tables and change lists for the ECO stages
# ============================================================================

namespace eval lcf {}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# setup.tcl reads the functional SDC into the default mode with the scenes
# slow and fast. The first named mode replaces the default one, so the
# functional SDC is read again as mode func before shift joins it with
# scenes of its own.
proc lcf::load_modes {func_sdc shift_sdc} {
  global macro_libs
  read_sdc -mode func $func_sdc
  set_propagated_clock [all_clocks]
  read_sdc -mode shift $shift_sdc
  set_propagated_clock [all_clocks]
  define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIB_FILES) $macro_libs]
  define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIB_FILES) $macro_libs]
  set_scene slow
  return {slow fast shift_slow shift_fast}
}

# ----------------------------------------------------------------------------
# Timing table
# ----------------------------------------------------------------------------
proc lcf::timing_table {scenes title} {
  set lines [list $title]
  lappend lines [format "  %-12s %10s %10s %10s %10s" scene setup_worst setup_tns hold_worst hold_tns]
  foreach scene $scenes {
    lappend lines [format "  %-12s %10.1f %10.1f %10.1f %10.1f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  lappend lines [format "  slew %d, capacitance %d, fanout %d violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return [join $lines \n]
}

proc lcf::timing_reports {scenes prefix} {
  foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 10 \
      -fields {slew cap input_pins fanout} -digits 1 > ${prefix}_${scene}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 > ${prefix}_${scene}_hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
}

# Slew, capacitance and fanout violations in the scene of commands
proc lcf::limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                + [sta::max_fanout_violation_count]}]
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------
# Each placed instance by name: master, location and orientation
proc lcf::cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $cells
}

proc lcf::write_changes {before after file_name} {
  set added {}
  set removed {}
  set resized {}
  set moved {}
  dict for {name cell} $after {
    lassign $cell master x y orient
    if {![dict exists $before $name]} {
      lappend added [format "added    %-40s %-28s %10.3f %10.3f" $name $master \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      continue
    }
    lassign [dict get $before $name] old_master old_x old_y old_orient
    if {$master ne $old_master} {
      lappend resized [format "resized  %-40s %-28s -> %s" $name $old_master $master]
    }
    if {$x != $old_x || $y != $old_y || $orient ne $old_orient} {
      lappend moved [format "moved    %-40s %10.3f %10.3f -> %10.3f %10.3f" $name \
        [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
  }
  dict for {name cell} $before {
    if {![dict exists $after $name]} {
      lappend removed [format "removed  %-40s %s" $name [lindex $cell 0]]
    }
  }

  set report [open $file_name w]
  puts $report [format "added %d, resized %d, moved %d, removed %d" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed]]
  if {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed] == 0} {
    puts $report "no change: the repair added, resized, moved and removed no cell"
  }
  foreach line [concat $added $resized $moved $removed] {
    puts $report $line
  }
  close $report
  return [expr {[llength $added] + [llength $resized] + [llength $moved] + [llength $removed]}]
}

# ----------------------------------------------------------------------------
# Clock trunk derates
# ----------------------------------------------------------------------------
# Sign-off's extraction lumps each long trunk wire into one resistor, so each
# trunk and H-tree stage reads slower there than here. A level that sets
# derates scales the net delay of the top's trunk and H-tree nets after
# extraction. Derates belong to a mode, so they are set under a scene of
# each mode, before and after its constraints are read again, so that the
# port budgets count from the registers that sign-off would pick.
proc lcf::derate_clock_nets {derates} {
  set groups [dict create \
    trunk [get_nets -of_objects [concat [get_ports core_clk] [get_pins {clock_trunk_*/Y}]]] \
    htree [get_nets -of_objects [get_pins {clock_h0_*/Y clock_h1_*/Y clock_h2_*/Y}]]]
  dict for {group factors} $derates {
    set nets [dict get $groups $group]
    if {[llength $nets] == 0} {
      error "clock derate: no $group nets"
    }
    dict for {side factor} $factors {
      set_timing_derate -net_delay -$side $factor $nets
    }
    puts "clock derate: [llength $nets] $group nets, $factors"
  }
}

# Modes for a level with derates, in place of lcf::load_modes. Each mode's
# constraints are read once more after extraction and the derates, so that
# its port budgets count from the registers that sign-off would pick. The
# functional mode is read again before the shift mode exists, since the
# arrival helper also counts a second mode's clocks at the registers.
# Shift scenes are given as name and library variable, and a command given
# as after_read runs right after each mode's last read, while the variables
# that its SDC sets are still that mode's.
proc lcf::load_modes_derated {func_sdc shift_sdc derates rules shift_scenes {after_read {}}} {
  global macro_libs
  read_sdc -mode func $func_sdc
  set_propagated_clock [all_clocks]
  pnr_hooks::extract $rules
  lcf::derate_clock_nets $derates
  read_sdc -mode func $func_sdc
  set_propagated_clock [all_clocks]
  lcf::derate_clock_nets $derates
  set ::lcf::loaded_mode func
  if {$after_read ne ""} {
    uplevel #0 $after_read
  }

  read_sdc -mode shift $shift_sdc
  set_propagated_clock [all_clocks]
  dict for {scene libraries} $shift_scenes {
    define_scene $scene -mode shift -liberty [concat $::env($libraries) $macro_libs]
  }
  set_scene [lindex [dict keys $shift_scenes] 0]
  lcf::derate_clock_nets $derates
  read_sdc -mode shift $shift_sdc
  set_propagated_clock [all_clocks]
  lcf::derate_clock_nets $derates
  set ::lcf::loaded_mode shift
  if {$after_read ne ""} {
    uplevel #0 $after_read
  }
}

# Hold reserve at the inputs whose hold sign-off reads thinnest, the
# AXI4-Lite and scan inputs. Their minimum input delay is lowered by
# extra_ps against the reference that the loaded mode's constraints give
# them, so that repair leaves that much more hold behind for a later
# metal-only change. The constraints themselves are unchanged.
proc lcf::reserve_port_hold {extra_ps} {
  set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
  set scan_inputs [get_ports {scan_in*}]
  if {$::lcf::loaded_mode eq "func"} {
    set_input_delay {*}$::cfg_outside -min [expr {-$extra_ps}] $axi_inputs
    set_input_delay {*}$::core_outside -min [expr {-$extra_ps}] $scan_inputs
  } else {
    set_input_delay {*}$::outside -min [expr {-$extra_ps}] $axi_inputs
    set_input_delay {*}$::outside -min [expr {-$extra_ps}] $scan_inputs
  }
  puts "hold reserve: [expr {[llength $axi_inputs] + [llength $scan_inputs]}] inputs in $::lcf::loaded_mode held to $extra_ps ps more hold"
}
