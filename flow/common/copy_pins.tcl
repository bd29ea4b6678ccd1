# ============================================================================
# copy_pins.tcl
# Signal pins copied from a released floorplan
# ============================================================================

namespace eval lcf {}

# Every signal pin of the block takes the layer and shapes that the DEF
# gives it, so that a layout built again keeps its released pins exactly.
# Supply pins are left to the grid. A pin that the DEF lacks, or one that
# the block lacks, stops the stage.
proc lcf::copy_pins {def_file} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]

  set channel [open $def_file]
  set text [read $channel]
  close $channel
  set start [string first "\nPINS " $text]
  set end   [string first "\nEND PINS" $text]
  if {$start < 0 || $end < 0} {
    error "copy pins: no PINS section in $def_file"
  }
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> def_units]} {
    error "copy pins: no units in $def_file"
  }
  set scale [expr {double([$block getDbUnitsPerMicron]) / $def_units}]

  # One entry a pin, from its dash to its semicolon
  set copied 0
  set seen [dict create]
  foreach entry [regexp -all -inline {\n\s+- [^;]+;} [string range $text $start $end]] {
    if {![regexp {^\s+- (\S+) \+ NET \S+} $entry -> name]} {
      continue
    }
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {![regexp {\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $entry -> status x y orient]} {
      error "copy pins: $name is not placed in $def_file"
    }
    if {$orient ne "N"} {
      error "copy pins: $name has orientation $orient, only N is read"
    }
    set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $entry]
    if {[llength $shapes] == 0} {
      error "copy pins: $name has no shape in $def_file"
    }
    set name [string map {\\ {}} $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "copy pins: the block has no port $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach {match layer_name x0 y0 x1 y1} $shapes {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "copy pins: no layer $layer_name for $name"
      }
      odb::dbBox_create $bpin $layer \
        [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
        [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]
    }
    # The database calls a fixed shape firm.
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    dict set seen $name 1
    incr copied
  }

  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $seen [$bterm getName]]} {
      error "copy pins: $def_file has no pin [$bterm getName]"
    }
  }
  puts "copy pins: $copied signal pins from $def_file"
}
