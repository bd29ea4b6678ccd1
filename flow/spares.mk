# ============================================================================
# spares.mk
# Spare cells in the 1 GHz grade's base, both levels
# ============================================================================

.PHONY: slice-spare-stage slice-spare-cts slice-spare-route slice-spare-eco slice-spare-final slice-spare-gds \
        slice-spare-abstract slice-spare-picture fabric-spare-stage fabric-spare-cts fabric-spare-shift-hold \
        fabric-spare-route fabric-spare-eco fabric-spare-final fabric-spare-gds fabric-spare-views \
        fabric-spare-picture slice-spare-early fabric-spare-early

# ----------------------------------------------------------------------------
# Spare stage
# ----------------------------------------------------------------------------
# The spares go into a level's placed and stitched database, read from the
# grade's folder, and the base's own stages go on from there. The sites
# come from reach: each standard cell and each row site within SPARE_REACH
# of a group, less a margin for legalization. The row sites stand for the
# cells that the tree and the hold repair add later, which gathered at a
# memory's edge outside the placed cells' reach in the first slice.
SPARE_PLAN      := scripts/spare_plan.py
SPARE_STAGE     := flow/common/spares.tcl
SPARE_FROM      ?=
SPARE_REACH     ?= 20
SPARE_MARGIN    ?= 2

ifneq ($(SPARE_FROM),)
$(STAMPS)/spare.sha: $(SPARE_FROM)/3_place.odb FORCE
	$(call content_stamp,$< $(SPARE_FROM)/3_place.def $(SLICE_SDC) $(COMMON_TCL) $(SPARE_STAGE) $(SPARE_PLAN),$(LAYOUT_ENV) $(SPARE_REACH) $(SPARE_MARGIN))

$(SLICE_DIR)/3_1_spare.odb: $(STAMPS)/spare.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "spare cells: $(SLICE_DIR), log $(LOGS)/3_1_spare.log"
	@python3 $(SPARE_PLAN) --def $(SPARE_FROM)/3_place.def $(addprefix --lef ,$(CELL_LEFS)) \
	  --reach $(SPARE_REACH) --margin $(SPARE_MARGIN) --rows --out $(SLICE_DIR)/spare_sites.txt
	@$(LAYOUT_ENV) SPARE_SITES=$(SLICE_DIR)/spare_sites.txt INPUT_DB=$(SPARE_FROM)/3_place.odb \
	  $(call run_pnr,$(SPARE_STAGE),$(LOGS)/3_1_spare.log)
	@cat $(REPORTS)/3_1_spare_summary.txt

$(SLICE_DIR)/3_1_spare.def: $(SLICE_DIR)/3_1_spare.odb ;
endif

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
# The grade's tree drives about 36 sinks a leaf (7,812 sinks, 219 leaves).
# With the spares in place the builder first chose 589 leaves and added
# 290 um2, so the base fixes the leaf size at the grade's.
# Sign-off read one hold cell's output at 320.5 ps against the 320 ps
# limit, where the flow read it under, so the base's routed repair holds
# slews to 310 ps, and it runs no slew ECO of its own.
SLICE_SPARE     := lcf_slice_1ghz_spare
SLICE_SPARE_DIR ?= build/$(SLICE_SPARE)

SLICE_SPARE_MAKE = $(SLICE_1GHZ_MAKE) SLICE_DIR=$(SLICE_SPARE_DIR) SPARE_FROM=$(SLICE_1GHZ_DIR) SPARE_REACH=20 SLICE_LEAF_SINKS=36 SLICE_SLEW_LIMIT=310 \
                   SLICE_SLEW_ECO= \
                   SLICE_CTS_FROM=$(SLICE_SPARE_DIR)/3_1_spare.odb

slice-spare-stage: slice-1ghz-place
	@$(SLICE_SPARE_MAKE) $(SLICE_SPARE_DIR)/3_1_spare.odb

slice-spare-cts slice-spare-route slice-spare-eco slice-spare-final slice-spare-gds slice-spare-abstract: \
slice-spare-%: slice-1ghz-place
	@$(SLICE_SPARE_MAKE) slice-$*

slice-spare-picture:
	@$(SLICE_SPARE_MAKE) slice-picture PICTURE_DEF=$(SLICE_SPARE_DIR)/6_final.def PICTURE=$(SLICE_SPARE_DIR)/6_final.png

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top's spare stage reads the grade's placed top, and its later stages
# read the base slice's views. Its settings add the hold reserve.
FABRIC_SPARE          := lcf_fabric_1ghz_spare
FABRIC_SPARE_DIR      ?= build/$(FABRIC_SPARE)
FABRIC_SPARE_SETTINGS ?= flow/$(FABRIC_SPARE)/settings.tcl

FABRIC_SPARE_MAKE = $(FABRIC_1GHZ_MAKE) FABRIC_DIR=$(FABRIC_SPARE_DIR) \
                    FABRIC_SETTINGS_BASE='$(COMPACT_SETTINGS) $(FABRIC_1GHZ_SETTINGS)' FABRIC_SETTINGS=$(FABRIC_SPARE_SETTINGS) \
                    SLICE_VIEWS=$(SLICE_SPARE_DIR)/abstract SLICE_GDS=$(SLICE_SPARE_DIR)/6_final.gds \
                    SLICE_DB=$(SLICE_SPARE_DIR)/6_final.odb \
                    FABRIC_SPARE_FROM=$(FABRIC_1GHZ_DIR) SPARE_REACH=40 FABRIC_CTS_FROM=$(FABRIC_SPARE_DIR)/3_1_spare.odb

FABRIC_SPARE_FROM ?=

ifneq ($(FABRIC_SPARE_FROM),)
$(FABRIC_STAMPS)/spare.sha: $(FABRIC_SPARE_FROM)/3_place.odb $(SLICE_ROUTE_LEF) FORCE
	$(call content_stamp,$< $(FABRIC_SPARE_FROM)/3_place.def $(SLICE_ROUTE_LEF) $(FABRIC_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) $(SPARE_STAGE) $(SPARE_PLAN),$(FABRIC_ENV) $(SPARE_REACH) $(SPARE_MARGIN))

$(FABRIC_DIR)/3_1_spare.odb: $(FABRIC_STAMPS)/spare.sha
	@mkdir -p $(FABRIC_LOGS) $(FABRIC_REPORTS)
	@echo "spare cells: $(FABRIC_DIR), log $(FABRIC_LOGS)/3_1_spare.log"
	@python3 $(SPARE_PLAN) --def $(FABRIC_SPARE_FROM)/3_place.def $(addprefix --lef ,$(CELL_LEFS)) \
	  --reach $(SPARE_REACH) --margin $(SPARE_MARGIN) --rows --out $(FABRIC_DIR)/spare_sites.txt
	@$(FABRIC_ENV) SPARE_SITES=$(FABRIC_DIR)/spare_sites.txt INPUT_DB=$(FABRIC_SPARE_FROM)/3_place.odb \
	  $(call run_pnr,$(SPARE_STAGE),$(FABRIC_LOGS)/3_1_spare.log)
	@cat $(FABRIC_REPORTS)/3_1_spare_summary.txt

$(FABRIC_DIR)/3_1_spare.def: $(FABRIC_DIR)/3_1_spare.odb ;
endif

# The top's own stages need the base slice's views.
fabric-spare-stage: fabric-1ghz-place slice-spare-abstract
	@$(FABRIC_SPARE_MAKE) $(FABRIC_SPARE_DIR)/3_1_spare.odb

fabric-spare-cts fabric-spare-shift-hold fabric-spare-route fabric-spare-eco fabric-spare-final fabric-spare-gds \
fabric-spare-views: fabric-spare-%: fabric-1ghz-place slice-spare-abstract
	@$(FABRIC_SPARE_MAKE) fabric-$*

# The base's final top; it has no placement stage of its own to draw.
fabric-spare-picture: fabric-1ghz-place slice-spare-abstract
	@$(FABRIC_SPARE_MAKE) fabric-picture FABRIC_PICTURE_STAGE=6_final

fabric-spare-gds: slice-spare-gds

# The whole top, cells grey and the spare groups outlined blue
.PHONY: fabric-spare-map
fabric-spare-map:
	@python3 scripts/eco_picture.py --released $(FABRIC_SPARE_DIR)/6_final.def --revised $(FABRIC_SPARE_DIR)/6_final.def \
	  $(addprefix --lef ,$(CELL_LEFS)) --spares /dev/null --area 0 0 535.68 267.84 --scale 2 \
	  --out $(FABRIC_SPARE_DIR)/6_final_spares.png
	@echo "picture: $(FABRIC_SPARE_DIR)/6_final_spares.png"

# ----------------------------------------------------------------------------
# Early sign-off
# ----------------------------------------------------------------------------
# Both read the spare stage's DEF, so CI places nothing more for the base.
slice-spare-early: slice-spare-stage
	signoff run signoff/$(SLICE_SPARE).toml --early $(SLICE_SPARE_DIR)/3_1_spare.def --out build/signoff/$(SLICE_SPARE)_early

fabric-spare-early: fabric-spare-stage fabric-spare-views
	signoff run signoff/$(FABRIC_SPARE).toml --early $(FABRIC_SPARE_DIR)/3_1_spare.def --out build/signoff/$(FABRIC_SPARE)_early

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The grade's own checks on the base and on revision 3, with their sign-off
# runs' parasitics and IR drop, and the spare check at both levels. On
# revision 3 the spare check takes the list of spares that the change used.
OWN_SPARE_CHECKS := own-clock-tree own-flat-timing own-slvt own-ir own-scan own-spares

OWN_SPARE_VARS = OWN_1GHZ_DIR=build/own_checks_spare OWN_1GHZ_TOP_SIGNOFF=build/signoff_fabric_1ghz_spare_full \
                 SLICE_1GHZ_DIR=$(SLICE_SPARE_DIR) FABRIC_1GHZ_DIR=$(FABRIC_SPARE_DIR) \
                 OWN_1GHZ_SLICE_SIGNOFF=build/signoff_slice_1ghz_spare_full OWN_CHECKS='$(OWN_SPARE_CHECKS)'

.PHONY: own-checks-spare own-checks-rev3

own-checks-spare:
	@$(MAKE) --no-print-directory own-checks-1ghz $(OWN_SPARE_VARS)

own-checks-rev3:
	@$(MAKE) --no-print-directory own-checks-1ghz $(OWN_SPARE_VARS) OWN_1GHZ_DIR=build/own_checks_rev3 \
	  OWN_1GHZ_TOP_SIGNOFF=build/signoff_fabric_1ghz_rev3_full FABRIC_1GHZ_DIR=$(REV3_DIR) \
	  OWN_SPARE_TOP_DIR=$(REV3_DIR) OWN_SPARE_TOP_USED=$(REV3_DIR)/rev3_used_spares.txt

# The clock check skips spare flops by name alone. On the base, where the
# spares pass unclocked, one configuration register with its clock pin held
# constant must still fail it.
.PHONY: test-own-clock-spare
test-own-clock-spare:
	@mkdir -p $(OWN_CASE_DIR)
	@$(BREAK) clockless_register $(OWN_1GHZ_FUNC_SDC) $(OWN_CASE_DIR)/clockless_register.sdc
	@$(call expect_failure,clockless_register,own-clock-tree-1ghz $(OWN_SPARE_VARS) \
	  OWN_1GHZ_DIR=$(OWN_CASE_DIR)/clockless_register OWN_1GHZ_FUNC_SDC=$(OWN_CASE_DIR)/clockless_register.sdc,sinks with no single clock. first u_axi_regs)

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# The base's final DEF at one level with the spare groups of one region
# taken out, in the copy of the project that a fault run makes: the slice's
# lower left 60 um square, or the top's west block, where revision 3's
# spares stand. The spare check must then find cells out of reach.
SPARE_FAULT_BOX_slice := 0 0 60 60
SPARE_FAULT_BOX_top   := 0 0 30 268
SPARE_FAULT_DEF_slice := $(SLICE_SPARE_DIR)/6_final.def
SPARE_FAULT_DEF_top   := $(FABRIC_SPARE_DIR)/6_final.def

.PHONY: spare-fault-build-slice spare-fault-build-top
spare-fault-build-slice spare-fault-build-top: spare-fault-build-%:
	python3 tests/cases/spares/break_spares.py remove_region $(SPARE_FAULT_BOX_$*) \
	  $(SPARE_FAULT_DEF_$*) $(SPARE_FAULT_DEF_$*).broken --lef $(CELL_LEFS) $(MACRO_LEFS) $(SLICE_SPARE_DIR)/abstract/lcf_slice.lef
	mv $(SPARE_FAULT_DEF_$*).broken $(SPARE_FAULT_DEF_$*)
