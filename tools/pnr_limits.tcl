# ============================================================================
# pnr_limits.tcl
# Router step for a repair of broken limits alone
# ============================================================================
# Kept apart from pnr_hooks.tcl, which every stage's content stamp reads,
# so that the stages that do not use it are not redone.

namespace eval pnr_limits {}

# Repairs slew and capacitance on extracted parasitics, with no hold repair
# and no rerouting of late nets on other layers. Setup is repaired only
# where it fails.
proc pnr_limits::repair {rules} {
  repair_routed_timing -rounds 2 -skip_hold -skip_layers -extract_args [list -ext_model_file $rules]
}
