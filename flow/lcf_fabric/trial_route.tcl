# ============================================================================
# trial_route.tcl
# Trial global route of the placed band
# ============================================================================

source flow/common/setup.tcl
source flow/lcf_fabric/settings.tcl

set reports $::env(REPORTS)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route, overflow allowed
# ----------------------------------------------------------------------------
# Layers and adjustment as in the routing stage, so that the overflow seen
# here is the one that would stop it.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $CLOCK_LAYERS
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25
global_route -allow_congestion -guide_file $::env(RESULTS)/trial.guide \
  -congestion_report_file $reports/trial_congestion.rpt

# ----------------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------------
# The band's west 140 um holds the west block and the counters' logic east
# of it, where release 1.0 needed padding to route.
set band_y0 [ord::dbu_to_microns [[[$block findInst u_slice_4] getBBox] yMax]]
set band_y1 [ord::dbu_to_microns [[[$block findInst u_slice_0] getBBox] yMin]]
set counts [dict create band_west 0 band_rest 0 outside 0]
set tracks [dict create band_west 0 band_rest 0 outside 0]
set excess 0
set report [open $reports/trial_congestion.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {congestion:([0-9]+)} $line -> excess]} {
    continue
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    continue
  }
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {$y < $band_y0 || $y > $band_y1} {
    set region outside
  } elseif {$x < 140.0} {
    set region band_west
  } else {
    set region band_rest
  }
  dict incr counts $region
  dict incr tracks $region $excess
}
close $report

puts [format "trial: band %.2f to %.2f um" $band_y0 $band_y1]
# Each entry is a gcell edge over its adjusted capacity. Real overflow,
# past every track, is what the router's own summary line reports.
dict for {region count} $counts {
  puts [format "trial: %-9s %5d gcell edges over adjusted capacity by %6d tracks" \
    $region $count [dict get $tracks $region]]
}
