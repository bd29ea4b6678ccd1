# ============================================================================
# load.tcl
# Read a handed-off SDC with its netlist and SPEF
# ============================================================================

set_thread_count $::env(THREADS)

set corner $::env(CORNER)
define_corners $corner
foreach lib $::env(LIBS) {
  read_liberty -corner $corner $lib
}

read_lef -tech $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef -library $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
# Every message between the two marks belongs to the SDC, and make counts
# them. A line that can't be read stops the session.
puts "handoff: sdc begin [file tail $::env(SDC)]"
if {[catch {read_sdc $::env(SDC)} message]} {
  puts "handoff: sdc failed: $message"
  exit 1
}
puts "handoff: sdc end"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
