# ============================================================================
# pins.tcl
# Fabric pin placement by interface and edge
# ============================================================================

set block [ord::get_db_block]

# Every top keeps the pins of its released floorplan, read from a table of
# them, so that the chip takes it unchanged. The pin placer below orders
# pins by the netlist, so without the table a changed netlist moves them.
if {[info exists ::env(PIN_SOURCE_DEF)]} {
  source flow/common/copy_pins.tcl
  lcf::copy_pins $::env(PIN_SOURCE_DEF)
} else {
  # ----------------------------------------------------------------------------
  # Engine pins
  # ----------------------------------------------------------------------------
  # Each engine port is a straight net from the die edge to the slice pin, so
  # the top pin is placed on the slice pin's layer at exactly its x. Its
  # centre lies half its 0.5 um length inside the die edge.
  set engine_count 0
  foreach s {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_slice_$s]
    set y [expr {$s < 4 ? $die_h - 0.25 : 0.25}]
    foreach iterm [$inst getITerms] {
      if {![string match eng_* [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
        error "slice pin [$inst getName]/[[$iterm getMTerm] getName] has no single port"
      }
      set port [[lindex [$net getBTerms] 0] getName]
      set box [$iterm getBBox]
      set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
      place_pin -pin_name $port -layer $layer -location [list $x $y] \
        -pin_size [list $width 0.5] -force_to_die_boundary
      incr engine_count
    }
  }
  puts "engine pins placed: $engine_count"

  # ----------------------------------------------------------------------------
  # Clock pin
  # ----------------------------------------------------------------------------
  # core_clk enters at the southwest corner, in the west row end beside slice 4.
  # The pin is one M6 track wide, since M6 takes only the widths of its width
  # table (0.032, 0.16 um and up).
  place_pin -pin_name core_clk -layer $CLOCK_PIN_LAYER \
    -location [list 0 [expr {$slice_edge_gap_um + 1.0}]] \
    -pin_size [list 0.5 0.032] -force_to_die_boundary

  # ----------------------------------------------------------------------------
  # Band pins
  # ----------------------------------------------------------------------------
  # Coprocessor pins take the east edge and the configuration, test and reset
  # pins the west edge, both over the band's height where their logic lies.
  set band_y0 [expr {$slice_edge_gap_um + $slice_h}]
  set band_y1 [expr {$die_h - $slice_edge_gap_um - $slice_h}]
  set band_range [format "%.3f-%.3f" $band_y0 $band_y1]

  set east_pins [get_ports {cop_*}]
  set west_pins [get_ports {axi_* scan_* core_rst_n cfg_rst_n cfg_phase}]

  set_io_pin_constraint -pin_names $east_pins -region right:$band_range
  set_io_pin_constraint -pin_names $west_pins -region left:$band_range

  place_pins -hor_layers [list $PIN_LAYER_H M6] -ver_layers $PIN_LAYER_V \
    -min_distance 2 -min_distance_in_tracks
}
