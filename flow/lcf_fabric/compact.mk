# ============================================================================
# compact.mk
# Compact derivative of the fabric, revision 2 in a smaller die
# ============================================================================

.PHONY: compact-sources compact-synth compact-floorplan compact-place compact-trial compact-cts compact-shift-hold \
        compact-route compact-eco compact-final compact-gds compact-picture compact-early \
        compact-floorplan-check compact-fault-build own-checks-compact

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The derivative runs the fabric's own stages on revision 2's patched RTL,
# with a settings file of its own and its own build folder. It reads the
# slice's views that the released fabric reads, as they are.
COMPACT          := lcf_fabric_compact
COMPACT_DIR      ?= build/$(COMPACT)
COMPACT_SETTINGS ?= flow/$(COMPACT)/settings.tcl
COMPACT_RTL      := $(addprefix $(REV2_SRC)/,$(FABRIC_RTL))

# Its hold at FF is repaired once more in a session of FF alone (run 060).
COMPACT_MAKE = $(MAKE) --no-print-directory FABRIC_DIR=$(COMPACT_DIR) FABRIC_RTL='$(COMPACT_RTL)' \
               FABRIC_PIN_SOURCE=flow/lcf_fabric_compact/released_pins.def \
               FABRIC_SETTINGS=$(COMPACT_SETTINGS) SLICE_ROUTE_LEF=$(SLICE_ROUTE_LEF) \
               SLICE_TYPICAL_LIB=$(SLICE_TYPICAL_LIB) FABRIC_FINAL_FROM=5_3_fast_hold

compact-sources: $(REV2_SRC)/applied.txt

compact-synth compact-floorplan compact-place compact-cts compact-shift-hold compact-route compact-eco \
compact-final compact-gds: compact-%: compact-sources $(SLICE_ROUTE_LEF)
	@$(COMPACT_MAKE) fabric-$*

compact-picture: compact-place
	@$(COMPACT_MAKE) fabric-picture

# ----------------------------------------------------------------------------
# Trial global route
# ----------------------------------------------------------------------------
# The placed band is routed globally, overflow allowed, to judge an outline
# before the clock tree: overflow by region and a congestion map of the
# band's west end.
TRIAL_DIR ?= $(COMPACT_DIR)
TRIAL_OUT ?= $(TRIAL_DIR)/trial

compact-trial: compact-place
	@$(MAKE) --no-print-directory trial-route

# Any placed fabric database, for a comparison with the release's
.PHONY: trial-route
trial-route:
	@mkdir -p $(TRIAL_OUT)
	@echo "trial global route: log $(TRIAL_OUT)/trial_route.log"
	@$(FABRIC_ENV) RESULTS=$(TRIAL_OUT) REPORTS=$(TRIAL_OUT) INPUT_DB=$(TRIAL_DIR)/3_place.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/trial_route.tcl,$(TRIAL_OUT)/trial_route.log)
	@grep '^trial:' $(TRIAL_OUT)/trial_route.log
	@python3 scripts/congestion_map.py --report $(TRIAL_OUT)/trial_congestion.rpt --def $(TRIAL_DIR)/3_place.def \
	  --area 0 90 160 180 --out $(TRIAL_OUT)/west_congestion

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
compact-early: compact-place $(SLICE_TYPICAL_LIB)
	signoff run signoff/$(COMPACT).toml --early $(COMPACT_DIR)/3_place.def --out build/signoff/$(COMPACT)_early

# The check reads the placed DEF as it stands and builds nothing, so that
# a planted fault's DEF is what it judges. CI places the derivative first.
compact-floorplan-check:
	python3 scripts/check_floorplan.py --level $(COMPACT) --stage place \
	  --def $(COMPACT_DIR)/3_place.def $(CHECK_LEFS) --lef $(SLICE_ROUTE_LEF) \
	  --settings $(COMPACT_SETTINGS) $(addprefix --settings ,$(wildcard $(FABRIC_FLOW)/*.tcl))

# The fabric's own checks on the derivative's layout, with its sign-off
# run's parasitics and IR drop
own-checks-compact:
	@$(MAKE) --no-print-directory own-checks OWN_TOP_NETLIST=$(COMPACT_DIR)/6_final.v OWN_TOP_DB=$(COMPACT_DIR)/6_final.odb \
	  OWN_TOP_SIGNOFF=build/signoff_compact_full OWN_DIR=build/own_checks_compact OWN_OUT=build/own_checks_compact

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The derivative's floorplan at the release's channels and row ends,
# written where the floorplan check reads the placed DEF. The check must
# find its channels off the plan.
COMPACT_FAULT_DIR      := build/$(COMPACT)_fault
COMPACT_FAULT_SETTINGS ?= tests/cases/faults/compact_release_outline.tcl

compact-fault-build:
	$(MAKE) --no-print-directory compact-floorplan COMPACT_DIR=$(COMPACT_FAULT_DIR) COMPACT_SETTINGS=$(COMPACT_FAULT_SETTINGS)
	@mkdir -p $(COMPACT_DIR)
	cp $(COMPACT_FAULT_DIR)/2_floorplan.def $(COMPACT_DIR)/3_place.def
