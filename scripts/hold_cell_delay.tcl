# ============================================================================
# hold_cell_delay.tcl
# Hold delay cells on the slice's engine input paths
# ============================================================================

set_thread_count $::env(THREADS)

foreach file [concat $::env(LIB_FILES) $::env(INPUT_DB) $::env(SDC)] {
  if {![file readable $file]} {
    error "hold cells: cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries, database and parasitics
# ----------------------------------------------------------------------------
define_corners $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Routed layouts are read with their extraction, placed ones with estimates.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Engine input paths
# ----------------------------------------------------------------------------
# Setup paths at SS and hold paths at FF, the worst of each input pin
set side [expr {$::env(CORNER) eq "SS" ? "max" : "min"}]
set ports [get_ports {eng_req_valid* eng_req_data* eng_rsp_credit*}]
if {[llength $ports] == 0} {
  error "hold cells: no engine input port"
}

# Each pin's worst path goes to a JSON file of its own, which
# scripts/hold_cell_delay.py sums.
file mkdir $::env(PATH_DIR)
set written 0
foreach port $ports {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  report_checks -from $port -path_delay $side -group_path_count 1 -format json \
    > $::env(PATH_DIR)/$::env(CORNER)_$name.json
  incr written
}
puts "hold cells: $written paths written at $::env(CORNER)"
