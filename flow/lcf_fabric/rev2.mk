# ============================================================================
# rev2.mk
# Revision 2 of the fabric, a functional ECO
# ============================================================================

.PHONY: rev2-sources rev2-synth rev2-netlist-patch rev2-eco rev2-gds rev2-picture

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The released sources stay as they are. Revision 2 is a patched copy of
# them, and its layout is an edit of the released routed database.
REV2_DIR      := build/lcf_fabric_rev2
REV2_SRC      := build/rev2_src
REV2_STAMPS   := $(REV2_DIR)/stamps
REV2_LOGS     := $(REV2_DIR)/logs
REV2_REPORTS  := $(REV2_DIR)/reports
REV2_PATCHES  := $(addprefix eco/,01_decode_errors.patch 02_id_revision.patch 03_bench.patch 04_xprop.patch \
                   05_bench_mends.patch 06_bench_credit_pair.patch 07_bench_survivors.patch)
REV2_COPIED   := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.sv tests/xprop/*.sv))
REV2_RTL      := $(addprefix $(REV2_SRC)/,$(FABRIC_RTL))
RELEASED_DIR  := $(FABRIC_DIR)
REV2_FLOW     := $(addprefix $(FABRIC_FLOW)/,settings.tcl rev2_eco.tcl rev2_route.tcl)

# A leave-out list names patches that a build skips, for the planted faults.
REV2_LEAVE_OUT ?=
REV2_APPLIED  := $(filter-out $(addprefix eco/,$(REV2_LEAVE_OUT)),$(REV2_PATCHES))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
$(REV2_STAMPS)/sources.sha: FORCE
	$(call content_stamp,$(REV2_COPIED) $(REV2_APPLIED),$(REV2_APPLIED))

$(REV2_SRC)/applied.txt: $(REV2_STAMPS)/sources.sha
	@rm -rf $(REV2_SRC)
	@mkdir -p $(REV2_SRC)
	@cp --parents $(REV2_COPIED) $(REV2_SRC)/
	@for p in $(REV2_APPLIED); do \
	  patch -d $(REV2_SRC) -p1 --no-backup-if-mismatch -s < $$p || { echo "rev2: $$p does not apply"; exit 1; }; \
	  echo "$$p" >> $@.tmp; \
	done
	@mv $@.tmp $@
	@echo "rev2 sources: $(words $(REV2_APPLIED)) patches applied in $(REV2_SRC)"

rev2-sources: $(REV2_SRC)/applied.txt

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
$(REV2_STAMPS)/synth.sha: $(REV2_SRC)/applied.txt FORCE
	$(call content_stamp,$(REV2_RTL) $(FABRIC_SDC) $(SLICE_SLOW_LIB) $(SYNTH_SCRIPT) flow/common/kit.mk tools/tools.mk,$(SLOW_LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS))

$(REV2_DIR)/1_synth.v: MACRO_LIBS += $(SLICE_SLOW_LIB)
$(REV2_DIR)/1_synth.v: SYNTH_RESETS = core_rst_n cfg_rst_n
$(REV2_DIR)/1_synth.v: $(REV2_STAMPS)/synth.sha
	@mkdir -p $(REV2_LOGS) $(REV2_REPORTS)
	@echo "synthesis: $(FABRIC) revision 2, log $(REV2_LOGS)/1_synth.log"
	@$(call run_synth,$(FABRIC),$(REV2_RTL),$(FABRIC_SDC),$@.tmp,$(REV2_REPORTS)) > $(REV2_LOGS)/1_synth.log 2>&1
	@mv $@.tmp $@

rev2-synth: $(REV2_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------
# The gate change is derived from the new synthesis against the netlist of
# the released routed database.
REV2_PATCH    := $(REV2_DIR)/eco_netlist.tcl
REV2_PATCH_LIBS = $(filter-out $(SLICE_SLOW_LIB),$(SLOW_LIB_FILES))

$(REV2_STAMPS)/patch.sha: $(REV2_DIR)/1_synth.v $(RELEASED_DIR)/6_final.v FORCE
	$(call content_stamp,$(REV2_DIR)/1_synth.v $(RELEASED_DIR)/6_final.v $(SLICE_ROUTE_LEF) scripts/eco_patch.py,$(REV2_PATCH_LIBS))

$(REV2_PATCH): $(REV2_STAMPS)/patch.sha
	@mkdir -p $(REV2_LOGS)
	@python3 scripts/eco_patch.py --patched $(REV2_DIR)/1_synth.v --routed $(RELEASED_DIR)/6_final.v \
	  $(addprefix --lef ,$(CELL_LEFS) $(SLICE_ROUTE_LEF)) $(addprefix --liberty ,$(REV2_PATCH_LIBS)) \
	  --out $@.tmp | tee $(REV2_LOGS)/eco_patch.log
	@mv $@.tmp $@

rev2-netlist-patch: $(REV2_PATCH)

# ----------------------------------------------------------------------------
# Layout stages on the released database
# ----------------------------------------------------------------------------
REV2_ENV = $(FABRIC_ENV) RESULTS=$(REV2_DIR) REPORTS=$(REV2_REPORTS) CORNERS='slow fast'

$(REV2_STAMPS)/edit.sha: $(REV2_PATCH) FORCE
	$(call content_stamp,$(REV2_PATCH) $(RELEASED_DIR)/6_final.odb $(FABRIC_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) flow/common/eco.tcl $(FABRIC_FLOW)/settings.tcl $(FABRIC_FLOW)/rev2_eco.tcl $(PNR_HOOKS),$(REV2_ENV))

$(REV2_STAMPS)/route.sha: $(REV2_DIR)/5_1_edit.odb FORCE
	$(call content_stamp,$< $(REV2_DIR)/rev2_touched_nets.txt $(REV2_DIR)/rev2_added_cells.txt $(FABRIC_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) $(FABRIC_FLOW)/settings.tcl $(FABRIC_FLOW)/rev2_route.tcl $(PNR_HOOKS),$(REV2_ENV))

$(REV2_STAMPS)/eco.sha: $(REV2_DIR)/5_route.odb FORCE
	$(call content_stamp,$< $(FABRIC_SDC) $(FABRIC_SHIFT_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) flow/common/eco.tcl $(FABRIC_FLOW)/settings.tcl $(FABRIC_FLOW)/eco.tcl $(PNR_HOOKS),$(REV2_ENV))

$(REV2_STAMPS)/refill.sha: $(REV2_DIR)/5_2_eco.odb FORCE
	$(call content_stamp,$< $(REV2_DIR)/rev2_fillers.txt $(REV2_DIR)/rev2_released_status.txt $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) $(FABRIC_FLOW)/rev2_refill.tcl,$(REV2_ENV))

$(REV2_STAMPS)/final.sha: $(REV2_DIR)/5_3_refill.odb FORCE
	$(call content_stamp,$< $(FABRIC_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) $(FABRIC_FLOW)/final.tcl,$(REV2_ENV))

$(REV2_STAMPS)/gds.sha: $(REV2_DIR)/6_final.def FORCE
	$(call content_stamp,$< $(GDS_SCRIPT) $(GDS_CELLS) $(SLICE_GDS) $(SLICE_ROUTE_LEF),$(GDS_LEFS) $(GDS_ALLOW_EMPTY))

# Netlist edit, placement of the new cells and global routing of the
# touched nets
$(REV2_DIR)/5_1_edit.odb: $(REV2_STAMPS)/edit.sha
	@mkdir -p $(REV2_LOGS) $(REV2_REPORTS)
	@echo "netlist edit: $(FABRIC) revision 2, log $(REV2_LOGS)/5_rev2_edit.log"
	@$(REV2_ENV) ECO_PATCH=$(REV2_PATCH) INPUT_DB=$(RELEASED_DIR)/6_final.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/rev2_eco.tcl,$(REV2_LOGS)/5_rev2_edit.log)
	@head -1 $(REV2_REPORTS)/rev2_edit_changes.rpt

$(REV2_DIR)/rev2_touched_nets.txt $(REV2_DIR)/rev2_added_cells.txt: $(REV2_DIR)/5_1_edit.odb ;

# Detailed routing of the touched nets, with their neighbours held
$(REV2_DIR)/5_route.odb: $(REV2_STAMPS)/route.sha
	@echo "detailed routing: $(FABRIC) revision 2, log $(REV2_LOGS)/5_rev2_route.log"
	@$(REV2_ENV) INPUT_DB=$(REV2_DIR)/5_1_edit.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/rev2_route.tcl,$(REV2_LOGS)/5_rev2_route.log)
	@grep '^rev2: routing round' $(REV2_LOGS)/5_rev2_route.log

# The release's timing ECO, in both modes at both corners
$(REV2_DIR)/5_2_eco.odb: $(REV2_STAMPS)/eco.sha
	@echo "timing ECO: $(FABRIC) revision 2, log $(REV2_LOGS)/5_2_eco.log"
	@$(REV2_ENV) SHIFT_SDC='$(FABRIC_SHIFT_SDC)' INPUT_DB=$(REV2_DIR)/5_route.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/eco.tcl,$(REV2_LOGS)/5_2_eco.log)
	@head -1 $(REV2_REPORTS)/5_2_eco_changes.rpt

$(REV2_DIR)/5_3_refill.odb: $(REV2_STAMPS)/refill.sha
	@echo "refill: $(FABRIC) revision 2, log $(REV2_LOGS)/5_3_refill.log"
	@$(REV2_ENV) INPUT_DB=$(REV2_DIR)/5_2_eco.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/rev2_refill.tcl,$(REV2_LOGS)/5_3_refill.log)

$(REV2_DIR)/6_final.odb: $(REV2_STAMPS)/final.sha
	@echo "fill and final checks: $(FABRIC) revision 2, log $(REV2_LOGS)/6_final.log"
	@$(REV2_ENV) INPUT_DB=$(REV2_DIR)/5_3_refill.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/final.tcl,$(REV2_LOGS)/6_final.log)

$(REV2_DIR)/6_final.gds: $(REV2_STAMPS)/gds.sha
	@echo "GDS: $(FABRIC) revision 2, log $(REV2_LOGS)/6_gds.log"
	@GDS_TOP=$(FABRIC) GDS_DEF=$(REV2_DIR)/6_final.def GDS_LEFS='$(GDS_LEFS) $(SLICE_ROUTE_LEF)' \
	  GDS_CELLS='$(GDS_CELLS)' GDS_BLOCKS='$(SLICE_GDS)' GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  GDS_OUT=$@.tmp $(PYTHON_EXE) $(GDS_SCRIPT) > $(REV2_LOGS)/6_gds.log 2>&1
	@mv $@.tmp $@

$(REV2_DIR)/6_final.def: $(REV2_DIR)/6_final.odb ;

rev2-eco: $(REV2_DIR)/6_final.odb
rev2-gds: $(REV2_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# Revision 2 built without a named patch: the netlist edit and its routing
# on the released database, written where the final DEF is read. The
# synthesis that equivalence compares with keeps every patch.
REV2_FAULT_DIR      := build/lcf_fabric_rev2_fault
REV2_FAULT_LEAVE_OUT ?= 02_id_revision.patch

.PHONY: rev2-fault-build
rev2-fault-build:
	$(MAKE) --no-print-directory $(REV2_FAULT_DIR)/5_route.odb REV2_DIR=$(REV2_FAULT_DIR) \
	  REV2_SRC=$(REV2_FAULT_DIR)/src REV2_LEAVE_OUT='$(REV2_FAULT_LEAVE_OUT)'
	cp $(REV2_FAULT_DIR)/5_route.def $(REV2_DIR)/6_final.def

# ----------------------------------------------------------------------------
# Change report and own checks
# ----------------------------------------------------------------------------
# Every cell added, removed, resized and moved and every net whose wiring
# changed, from the released and revision 2 final DEFs.
.PHONY: rev2-report own-checks-rev2

$(REV2_REPORTS)/eco_changes.rpt: $(REV2_DIR)/6_final.def $(RELEASED_DIR)/6_final.def scripts/eco_report.py
	@python3 scripts/eco_report.py --released $(RELEASED_DIR)/6_final.def --revised $(REV2_DIR)/6_final.def --out $@.tmp
	@mv $@.tmp $@
	@head -6 $@

rev2-report: $(REV2_REPORTS)/eco_changes.rpt

# The fabric's own checks on the revision 2 layout, with its sign-off run's
# parasitics and IR drop
own-checks-rev2:
	@$(MAKE) --no-print-directory own-checks OWN_TOP_NETLIST=$(REV2_DIR)/6_final.v OWN_TOP_DB=$(REV2_DIR)/6_final.odb \
	  OWN_TOP_SIGNOFF=build/signoff_rev2_full OWN_DIR=build/own_checks_rev2 OWN_OUT=build/own_checks_rev2

# ----------------------------------------------------------------------------
# Picture of the edited corner
# ----------------------------------------------------------------------------
# Released cells grey, added cells red, removed cells blue, fill left out
REV2_PICTURE_AREA := 0 100 55 185

rev2-picture: $(REV2_DIR)/6_final.def
	@python3 scripts/eco_picture.py --released $(RELEASED_DIR)/6_final.def --revised $(REV2_DIR)/6_final.def \
	  $(addprefix --lef ,$(CELL_LEFS)) --area $(REV2_PICTURE_AREA) --scale 9 --out $(REV2_DIR)/6_final_window.png
	@echo "picture: $(REV2_DIR)/6_final_window.png"
