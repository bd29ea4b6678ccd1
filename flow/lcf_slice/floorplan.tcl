# ============================================================================
# floorplan.tcl
# Slice outline, macros, pins, taps, grid and scan flops
# ============================================================================

source flow/common/setup.tcl
source flow/common/procs.tcl

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 2340 sites by 360 rows, with the core on the die edge so that the macros
# can sit flush with it.
set site_width  0.054
set row_height  0.270
set width       [expr {2340 * $site_width}]
set height      [expr {360 * $row_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set centre [expr {$width / 2}]

# ----------------------------------------------------------------------------
# Line-buffer banks
# ----------------------------------------------------------------------------
# Banks 0 and 2 lie west of the centre and 1 and 3 east, so each half of a
# beat stays on its own side from the fill pins to the lane registers. The
# banks sit on the south edge with their pins toward the centre. A channel
# between the two banks of a side takes the outer bank's pins.
set banks [lcf::instances_of fakeram7_128x64]
if {[llength $banks] != 4} {
  error "expected 4 line-buffer banks, found [llength $banks]"
}
set bank_width  [lcf::master_width fakeram7_128x64]
set bank_channel 6.0

lassign $banks bank_0 bank_1 bank_2 bank_3
place_macro -macro_name [$bank_2 getName] -orientation MY -exact \
  -location [list 0 0]
place_macro -macro_name [$bank_0 getName] -orientation MY -exact \
  -location [list [expr {$bank_width + $bank_channel}] 0]
place_macro -macro_name [$bank_1 getName] -orientation R0 -exact \
  -location [list [expr {$width - 2 * $bank_width - $bank_channel}] 0]
place_macro -macro_name [$bank_3 getName] -orientation R0 -exact \
  -location [list [expr {$width - $bank_width}] 0]

# ----------------------------------------------------------------------------
# Waiter SRAMs
# ----------------------------------------------------------------------------
# Ports 0 and 1 on the west edge, 2 and 3 on the east, in the north half,
# pins facing inward. Ports 0 and 3 lie nearer the engine edge.
set waiters [lcf::instances_of fakeram7_64x28]
if {[llength $waiters] != 4} {
  error "expected 4 waiter SRAMs, found [llength $waiters]"
}
set waiter_width [lcf::master_width fakeram7_64x28]
set upper_row    [expr {$height - 18 * 1.08}]
set lower_row    [expr {$height - 36 * 1.08}]

lassign $waiters waiter_0 waiter_1 waiter_2 waiter_3
place_macro -macro_name [$waiter_0 getName] -orientation MY -exact \
  -location [list 0 $upper_row]
place_macro -macro_name [$waiter_1 getName] -orientation MY -exact \
  -location [list 0 $lower_row]
place_macro -macro_name [$waiter_2 getName] -orientation R0 -exact \
  -location [list [expr {$width - $waiter_width}] $lower_row]
place_macro -macro_name [$waiter_3 getName] -orientation R0 -exact \
  -location [list [expr {$width - $waiter_width}] $upper_row]

foreach macro [concat $banks $waiters] {
  $macro setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows stop 4 um from a macro's inner side, which holds its pins on every
# macro here, and 2 um from its ends. The rows between the two banks of a
# side are cut away whole, so that channel holds only the outer bank's wires.
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance 25 -halo_width_x 4.0 -halo_width_y 2.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
source flow/lcf_slice/pdn.tcl

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every slice keeps the pins of release 1.0's floorplan, read from a table
# of them, so that the fabric takes any slice. The pin placer below orders
# pins by the netlist, so without the table a changed netlist moves them.
if {[info exists ::env(PIN_SOURCE_DEF)]} {
  source flow/common/copy_pins.tcl
  lcf::copy_pins $::env(PIN_SOURCE_DEF)
} else {
  # Engine ports on the north edge, port 0 to 3 from west to east, each port's
  # request and response pins in one stretch.
  set port_span [expr {$width / 4}]
  for {set port 0} {$port < 4} {incr port} {
    set begin [expr {$port * $port_span + 1.0}]
    set end   [expr {($port + 1) * $port_span - 1.0}]
    set_io_pin_constraint -region top:$begin-$end \
      -pin_names [lcf::engine_port_pins $port]
  }

  # The south edge is free only between the inner banks, since no pin may sit
  # over a macro. The clock pin lies at its middle, at the same place in every
  # copy of the slice, with the fill halves on the side of their banks. Each
  # side is shared among its groups by their pin counts.
  place_pin -pin_name core_clk -layer M5 -location [list $centre 0.1] \
    -force_to_die_boundary

  set south_begin [expr {2 * $bank_width + $bank_channel + 0.5}]
  set south_end   [expr {$width - $south_begin}]

  lcf::share_edge bottom $south_begin [expr {$centre - 0.5}] [list \
    [lcf::ports {scan_en scan_in*}] \
    [lcf::ports {miss_*}] \
    [concat [lcf::bus_bits fill_data 0 63] [lcf::ports {fill_valid fill_entry* fill_beat*}]]]
  lcf::share_edge bottom [expr {$centre + 0.5}] $south_end [list \
    [lcf::bus_bits fill_data 64 127] \
    [lcf::ports {stat_* ctl_* core_rst_n}] \
    [lcf::ports {scan_out*}]]

  # Pins are kept off the M5 straps, which run to both edges. A pin beside a
  # strap's end left the router shorts and end-of-line faults at the edge.
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0 -min_distance 2 \
    -min_distance_in_tracks {*}[lcf::strap_exclusions M5 0.1]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source flow/common/scan.tcl
scan::swap_flops $::env(SCAN_FLOP) scan_en

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
file mkdir $::env(ABSTRACT)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)/lcf_slice.lef

report_design_area
