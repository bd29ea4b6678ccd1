# ============================================================================
# speed_grade.mk
# 1 GHz speed grade of the slice and the compact top
# ============================================================================

.PHONY: slice-1ghz-synth slice-1ghz-floorplan slice-1ghz-place slice-1ghz-cts slice-1ghz-route slice-1ghz-eco \
        slice-1ghz-final slice-1ghz-gds slice-1ghz-abstract slice-1ghz-picture fabric-1ghz-synth fabric-1ghz-floorplan \
        fabric-1ghz-place fabric-1ghz-cts fabric-1ghz-shift-hold fabric-1ghz-route fabric-1ghz-eco \
        fabric-1ghz-final fabric-1ghz-gds fabric-1ghz-views fabric-1ghz-trial fabric-1ghz-picture \
        own-checks-1ghz own-clock-tree-1ghz fabric-1ghz-fault-check hold-cell-delay

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
# The grade runs the slice's own stages in a folder of its own, on the
# released outline, pins and grid. Only its constraints differ: at 1 GHz
# the slice's stages need no setting of their own (runs 062 and 063).
SLICE_1GHZ     := lcf_slice_1ghz
SLICE_1GHZ_DIR ?= build/$(SLICE_1GHZ)
SLICE_1GHZ_SDC ?= constraints/$(SLICE_1GHZ).func.sdc

# Sign-off read one SRAM data input's driver 0.3 ps over the 320 ps slew
# limit where this flow read it under (run 070), so the grade's routed
# slice is held to 310 ps in a slew ECO of its own after the timing ECO.
SLICE_1GHZ_SLEW_ECO ?= 310

SLICE_1GHZ_MAKE = $(MAKE) --no-print-directory SLICE_DIR=$(SLICE_1GHZ_DIR) SLICE_SDC=$(SLICE_1GHZ_SDC) \
                  SLICE_SHIFT_SDC=constraints/$(SLICE_1GHZ).shift.sdc SLICE_PIN_SOURCE=$(SLICE_DIR)/2_floorplan.def \
                  SLICE_SLEW_ECO=$(SLICE_1GHZ_SLEW_ECO)

# The pins are the released slice's, read from its floorplan.
slice-1ghz-synth: slice-1ghz-%:
	@$(SLICE_1GHZ_MAKE) slice-$*

slice-1ghz-floorplan slice-1ghz-place slice-1ghz-cts slice-1ghz-route slice-1ghz-eco \
slice-1ghz-final slice-1ghz-gds slice-1ghz-abstract: slice-1ghz-%: slice-floorplan
	@$(SLICE_1GHZ_MAKE) slice-$*

slice-1ghz-picture:
	@$(SLICE_1GHZ_MAKE) slice-picture PICTURE_DEF=$(SLICE_1GHZ_DIR)/6_final.def PICTURE=$(SLICE_1GHZ_DIR)/6_final.png

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top is the compact derivative's, from revision 2's sources and with
# its settings, laid out again against the grade's slice views.
FABRIC_1GHZ          := lcf_fabric_1ghz
FABRIC_1GHZ_DIR      ?= build/$(FABRIC_1GHZ)
FABRIC_1GHZ_SETTINGS ?= flow/$(FABRIC_1GHZ)/settings.tcl

FABRIC_1GHZ_MAKE = $(MAKE) --no-print-directory FABRIC_DIR=$(FABRIC_1GHZ_DIR) FABRIC_RTL='$(COMPACT_RTL)' \
                   FABRIC_PIN_SOURCE=$(COMPACT_DIR)/2_floorplan.def \
                   FABRIC_SDC=constraints/$(FABRIC_1GHZ).func.sdc FABRIC_SHIFT_SDC=constraints/$(FABRIC_1GHZ).shift.sdc \
                   FABRIC_SETTINGS_BASE=$(COMPACT_SETTINGS) FABRIC_SETTINGS=$(FABRIC_1GHZ_SETTINGS) \
                   SLICE_VIEWS=$(SLICE_1GHZ_DIR)/abstract SLICE_GDS=$(SLICE_1GHZ_DIR)/6_final.gds \
                   SLICE_DB=$(SLICE_1GHZ_DIR)/6_final.odb SLICE_VIEW_SDC=$(SLICE_1GHZ_SDC) \
                   FABRIC_FINAL_FROM=5_3_fast_hold

# Every top stage reads the grade's slice views, and the GDS its layout.
# The pins are the compact derivative's, read from its floorplan.
fabric-1ghz-synth fabric-1ghz-floorplan fabric-1ghz-place fabric-1ghz-cts fabric-1ghz-shift-hold fabric-1ghz-route \
fabric-1ghz-eco fabric-1ghz-final fabric-1ghz-gds fabric-1ghz-views fabric-1ghz-picture: fabric-1ghz-%: compact-sources slice-1ghz-abstract
	@$(FABRIC_1GHZ_MAKE) fabric-$*

fabric-1ghz-floorplan fabric-1ghz-place fabric-1ghz-cts fabric-1ghz-shift-hold fabric-1ghz-route fabric-1ghz-eco \
fabric-1ghz-final fabric-1ghz-gds fabric-1ghz-views fabric-1ghz-picture: compact-floorplan

fabric-1ghz-gds: slice-1ghz-gds

fabric-1ghz-trial: fabric-1ghz-place
	@$(FABRIC_1GHZ_MAKE) trial-route TRIAL_DIR=$(FABRIC_1GHZ_DIR)

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
.PHONY: slice-1ghz-early fabric-1ghz-early

slice-1ghz-early: slice-1ghz-place
	signoff run signoff/$(SLICE_1GHZ).toml --early $(SLICE_1GHZ_DIR)/3_place.def --out build/signoff/$(SLICE_1GHZ)_early

fabric-1ghz-early: fabric-1ghz-place fabric-1ghz-views
	signoff run signoff/$(FABRIC_1GHZ).toml --early $(FABRIC_1GHZ_DIR)/3_place.def --out build/signoff/$(FABRIC_1GHZ)_early

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The fabric's own checks on the grade's two levels, with their sign-off
# runs' parasitics and IR drop. The clock window is the grade's: the top's
# mean at most 30 ps ahead of a slice's.
GRADE_LEAD_LIMIT    := 30
OWN_1GHZ_DIR        ?= build/own_checks_1ghz
OWN_1GHZ_TOP_SIGNOFF ?= build/signoff_fabric_1ghz_full
OWN_1GHZ_SLICE_SIGNOFF ?= build/signoff_slice_1ghz_full

OWN_1GHZ_VARS = OWN_DIR=$(OWN_1GHZ_DIR) OWN_OUT=$(OWN_1GHZ_DIR) \
                OWN_TOP_NETLIST=$(FABRIC_1GHZ_DIR)/6_final.v OWN_TOP_DB=$(FABRIC_1GHZ_DIR)/6_final.odb \
                OWN_SLICE_NETLIST=$(SLICE_1GHZ_DIR)/6_final.v OWN_SLICE_DB=$(SLICE_1GHZ_DIR)/6_final.odb \
                OWN_TOP_SIGNOFF=$(OWN_1GHZ_TOP_SIGNOFF) OWN_SLICE_SIGNOFF=$(OWN_1GHZ_SLICE_SIGNOFF) \
                OWN_SLICE_VIEWS=$(SLICE_1GHZ_DIR)/abstract OWN_SLICE_SDC=$(SLICE_1GHZ_SDC) \
                OWN_FUNC_SDC=$(OWN_1GHZ_FUNC_SDC) OWN_SHIFT_SDC=constraints/$(FABRIC_1GHZ).shift.sdc \
                OWN_CAPTURE_SDC=constraints/$(FABRIC_1GHZ).capture.sdc TOP_LEAD_LIMIT=$(GRADE_LEAD_LIMIT)
OWN_1GHZ_FUNC_SDC ?= constraints/$(FABRIC_1GHZ).func.sdc

own-checks-1ghz:
	@$(MAKE) --no-print-directory own-checks $(OWN_1GHZ_VARS)

own-clock-tree-1ghz:
	@$(MAKE) --no-print-directory own-clock-tree $(OWN_1GHZ_VARS)

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# The own clock check on the grade with the flow's final extraction of both
# levels, since the fault runs in a copy beside the sign-off run, before
# that run's parasitics exist. The planted fault patches the grade's
# constraints to clock every slice late.
GRADE_FAULT_DIR := build/faults/$(FABRIC_1GHZ)

fabric-1ghz-fault-check:
	@$(MAKE) --no-print-directory own-clock-tree-1ghz OWN_1GHZ_DIR=$(GRADE_FAULT_DIR) \
	  OWN_TOP_SPEF_SS=$(FABRIC_1GHZ_DIR)/6_final.spef OWN_TOP_SPEF_FF=$(FABRIC_1GHZ_DIR)/6_final.spef \
	  OWN_SLICE_SPEF_SS=$(SLICE_1GHZ_DIR)/6_final.spef OWN_SLICE_SPEF_FF=$(SLICE_1GHZ_DIR)/6_final.spef

# ----------------------------------------------------------------------------
# Hold cells on the engine inputs
# ----------------------------------------------------------------------------
# The delay of the hold cells on each engine input's worst setup path at SS
# and worst hold path at FF, and their ratio. A routed slice is read with
# sign-off's parasitics, a placed one with estimates.
HOLD_CELL_DB   ?= $(SLICE_1GHZ_DIR)/4_cts.odb
HOLD_CELL_SDC  ?= $(SLICE_1GHZ_SDC)
HOLD_CELL_SPEF ?=
HOLD_CELL_OUT  ?= build/hold_cells/$(notdir $(patsubst %/,%,$(dir $(HOLD_CELL_DB))))

hold-cell-delay:
	@rm -rf $(HOLD_CELL_OUT)
	@mkdir -p $(HOLD_CELL_OUT)
	@$(foreach corner,SS FF, \
	  THREADS=$(OWN_THREADS) PLATFORM_DIR='$(PLATFORM_DIR)' CORNER=$(corner) LIB_FILES='$(call corner_libs,$(corner))' \
	    INPUT_DB=$(HOLD_CELL_DB) SDC=$(HOLD_CELL_SDC) SPEF='$(subst CORNER,$(corner),$(HOLD_CELL_SPEF))' \
	    PATH_DIR=$(HOLD_CELL_OUT)/paths $(call run_own_pnr,scripts/hold_cell_delay.tcl,$(HOLD_CELL_OUT)/$(corner).log) \
	  || { echo "hold cells: $(corner) did not run, log $(HOLD_CELL_OUT)/$(corner).log"; exit 1; };)
	@python3 scripts/hold_cell_delay.py --paths $(HOLD_CELL_OUT)/paths --report $(HOLD_CELL_OUT)/hold_cells.rpt

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------
# Failing endpoints and worst setup slack by class of path: the slice after
# its tree, the top placed and routed globally.
.PHONY: slice-1ghz-classes fabric-1ghz-classes slice-path-classes fabric-path-classes

slice-1ghz-classes:
	@$(SLICE_1GHZ_MAKE) slice-path-classes

fabric-1ghz-classes: compact-sources
	@$(FABRIC_1GHZ_MAKE) fabric-path-classes PATH_CLASS_STAGE=$(or $(PATH_CLASS_STAGE),3_place)

# A routed level is timed on sign-off's parasitics at SS (setup) and FF
# (hold) with PATH_CLASS_SPEF, where CORNER stands for the corner.
PATH_CLASS_STAGE ?= 4_cts
PATH_CLASS_SPEF  ?=
path_class_runs = $(if $(PATH_CLASS_SPEF),slow:SS fast:FF,slow:SS)

slice-path-classes:
	@$(foreach run,$(path_class_runs), \
	  $(LAYOUT_ENV) CORNERS=$(call field,$(run),1) LEVEL=slice INPUT_DB=$(SLICE_DIR)/$(PATH_CLASS_STAGE).odb \
	    SPEF='$(subst CORNER,$(call field,$(run),2),$(PATH_CLASS_SPEF))' \
	    REPORT=$(REPORTS)/path_classes_$(PATH_CLASS_STAGE)_$(call field,$(run),2).rpt \
	    $(call run_pnr,scripts/path_classes.tcl,$(LOGS)/path_classes.log) || exit 1; \
	  cat $(REPORTS)/path_classes_$(PATH_CLASS_STAGE)_$(call field,$(run),2).rpt;)

fabric-path-classes:
	@$(foreach run,$(path_class_runs), \
	  $(FABRIC_ENV) CORNERS=$(call field,$(run),1) LEVEL=fabric INPUT_DB=$(FABRIC_DIR)/$(PATH_CLASS_STAGE).odb \
	    SPEF='$(subst CORNER,$(call field,$(run),2),$(PATH_CLASS_SPEF))' \
	    REPORT=$(FABRIC_REPORTS)/path_classes_$(PATH_CLASS_STAGE)_$(call field,$(run),2).rpt \
	    $(call run_pnr,scripts/path_classes.tcl,$(FABRIC_LOGS)/path_classes.log) || exit 1; \
	  cat $(FABRIC_REPORTS)/path_classes_$(PATH_CLASS_STAGE)_$(call field,$(run),2).rpt;)
