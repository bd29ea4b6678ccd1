# ============================================================================
# sdc.tcl
# Stand-alone SDC of one mode at one corner
# ============================================================================

set_thread_count $::env(THREADS)

set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}

read_db $::env(INPUT_DB)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Project SDC, read behind the tree
# ----------------------------------------------------------------------------
# Each session holds one corner, as sign-off's do, so the helper picks the
# register nearest the mean insertion at that corner.
set ::clock_tree_built 1
read_sdc $::env(SDC)

set written $::env(OUTPUT).written
write_sdc -digits 6 $written

# ----------------------------------------------------------------------------
# Reference pins resolved to numbers
# ----------------------------------------------------------------------------
# A port delay with a reference pin counts from that pin's clock arrival,
# the late one for input -max and output -min and the early one otherwise,
# and the numbers written here add the same arrival. Without the pin, a
# generated clock's port delay counts from the clock's source pin, whose
# arrival the timer adds with the reconvergence credit down to that pin.
# That leaves the early arrival on input -max and the late one on input
# -min, so those are taken off again. Output paths lose the reconvergence
# credit against the reference pin and come out slightly pessimistic.
proc clock_arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

set stream [open $written]
set lines [split [read $stream] \n]
close $stream

set references {}
set body {}
foreach line $lines {
  if {[string match "#*" $line]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> direction delay options pin objects]} {
    lappend body $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock] || [string match "*-clock_fall*" $options]} {
    error "unexpected port delay: $line"
  }
  if {[dict exists $references $clock] && [lindex [dict get $references $clock] 0] ne $pin} {
    error "$clock has more than one reference pin"
  }
  if {![dict exists $references $clock]} {
    set origin [clock_arrival $clock [lindex [[get_clocks $clock] sources] 0]]
    dict set references $clock [list $pin {*}[clock_arrival $clock [get_pins $pin]] {*}$origin]
  }
  lassign [dict get $references $clock] pin early late origin_early origin_late

  set side none
  regexp -- { -(min|max)( |$)} $options -> side
  switch -- $direction,$side {
    input,max  { set delay [expr {$delay + $late - $origin_early}] }
    input,min  { set delay [expr {$delay + $early - $origin_late}] }
    output,max { set delay [expr {$delay - $early + $origin_early}] }
    output,min { set delay [expr {$delay - $late + $origin_late}] }
    default    { error "port delay without -min or -max: $line" }
  }
  lappend body [format "set_%s_delay %.3f %s %s" $direction $delay $options $objects]
}

# ----------------------------------------------------------------------------
# Stand-alone file
# ----------------------------------------------------------------------------
set header [list \
  "# [file tail $::env(OUTPUT)]" \
  "# $::env(DESIGN), mode $::env(MODE), corner $corner, times in ps" \
  "#" \
  "# Written from the signed-off layout. Every port delay counts from the" \
  "# clock edge at the clock port and assumes this outside clock latency:" \
  "#"]
dict for {clock reference} $references {
  lassign $reference pin early late origin_early origin_late
  lappend header [format "#   %-9s %8.3f early  %8.3f late   (at %s)" $clock $early $late $pin]
  if {$origin_early != 0 || $origin_late != 0} {
    set source [get_full_name [lindex [[get_clocks $clock] sources] 0]]
    lappend header "#             The $clock delays leave out its arrival at $source"
    lappend header [format "#             (%.3f early, %.3f late), which the timer adds itself." $origin_early $origin_late]
  }
}
if {![dict size $references]} {
  lappend header "#   none, no port delay has a reference pin"
}

if {[string match "*-reference_pin*" [join $body \n]]} {
  error "a reference pin is left"
}

set stream [open $::env(OUTPUT) w]
puts $stream [join $header \n]
puts $stream "\nset_units -time ps -capacitance fF"
puts $stream [join $body \n]
close $stream
file delete $written
puts "handoff: wrote $::env(OUTPUT)"
