# ============================================================================
# rev3.mk
# Revision 3 of the fabric, patched on revision 2
# ============================================================================

.PHONY: rev3-sources rev3-synth rev3-spare-synth rev3-netlist-patch rev3-eco rev3-gds rev3-report rev3-picture \
        own-checks-rev3 rev3-fault-build

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Revision 3 is a patched copy of revision 2's patched sources, built for the
# 1 GHz grade.
REV3_DIR      := build/lcf_fabric_1ghz_rev3
REV3_SRC      := build/rev3_src
REV3_STAMPS   := $(REV3_DIR)/stamps
REV3_LOGS     := $(REV3_DIR)/logs
REV3_REPORTS  := $(REV3_DIR)/reports
REV3_PATCHES  := $(sort $(wildcard eco/rev3/*.patch))
REV3_RTL      := $(addprefix $(REV3_SRC)/,$(patsubst $(REV2_SRC)/%,%,$(FABRIC_RTL)))

# A leave-out list names patches that a build skips, for the planted faults.
REV3_LEAVE_OUT ?=
REV3_APPLIED  := $(filter-out $(addprefix eco/rev3/,$(REV3_LEAVE_OUT)),$(REV3_PATCHES))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Revision 2's stamp holds the sums of everything its copy is made from, so
# it stands for the copy here.
$(REV3_STAMPS)/sources.sha: $(REV2_SRC)/applied.txt FORCE
	$(call content_stamp,$(REV2_STAMPS)/sources.sha $(REV3_APPLIED),$(REV3_APPLIED))

$(REV3_SRC)/applied.txt: $(REV3_STAMPS)/sources.sha
	@rm -rf $(REV3_SRC)
	@mkdir -p $(REV3_SRC)
	@cp -r $(REV2_SRC)/. $(REV3_SRC)/
	@mv $(REV3_SRC)/applied.txt $@.tmp
	@for p in $(REV3_APPLIED); do \
	  patch -d $(REV3_SRC) -p1 --no-backup-if-mismatch -s < $$p || { echo "rev3: $$p does not apply"; exit 1; }; \
	  echo "$$p" >> $@.tmp; \
	done
	@mv $@.tmp $@
	@echo "rev3 sources: $(words $(REV3_APPLIED)) patches applied in $(REV3_SRC)"

rev3-sources: $(REV3_SRC)/applied.txt

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# Against the 1 GHz grade's constraints and its slice's slow view
REV3_SDC       := constraints/lcf_fabric_1ghz.func.sdc
REV3_SLICE_LIB := build/lcf_slice_1ghz_spare/abstract/lcf_slice_slow.lib

$(REV3_STAMPS)/synth.sha: $(REV3_SRC)/applied.txt FORCE
	$(call content_stamp,$(REV3_RTL) $(REV3_SDC) $(REV3_SLICE_LIB) $(SYNTH_SCRIPT) flow/common/kit.mk tools/tools.mk,$(SLOW_LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS))

$(REV3_DIR)/1_synth.v: MACRO_LIBS += $(REV3_SLICE_LIB)
$(REV3_DIR)/1_synth.v: SYNTH_RESETS = core_rst_n cfg_rst_n
$(REV3_DIR)/1_synth.v: $(REV3_STAMPS)/synth.sha
	@mkdir -p $(REV3_LOGS) $(REV3_REPORTS)
	@echo "synthesis: $(FABRIC) revision 3, log $(REV3_LOGS)/1_synth.log"
	@$(call run_synth,$(FABRIC),$(REV3_RTL),$(REV3_SDC),$@.tmp,$(REV3_REPORTS)) > $(REV3_LOGS)/1_synth.log 2>&1
	@mv $@.tmp $@

rev3-synth: $(REV3_DIR)/1_synth.v

# ----------------------------------------------------------------------------
# Synthesis onto the spares' kinds
# ----------------------------------------------------------------------------
# The gate change is copied from a second synthesis of revision 3 that may
# use only the kinds of gate that a spare group holds, so that each copied
# gate has a spare to take its place. Registers and clock gates keep the
# usual rules. Equivalence is proved against the usual synthesis above.
REV3_SPARE_SYNTH  := $(REV3_DIR)/spare_synth/1_synth.v
REV3_SPARE_KINDS  := INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp33_ASAP7_75t_L \
                     AOI22xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L XOR2xp5_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
REV3_GATE_LIBS     = $(filter-out %_SEQ_LVT_SS_nldm_220123.lib,$(SLOW_LIB_FILES))
REV3_GATE_CELLS    = $(shell python3 scripts/liberty_cells.py $(REV3_GATE_LIBS))
REV3_SPARE_DONT_USE = DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICGx*DC_* \
                      $(filter-out $(REV3_SPARE_KINDS),$(REV3_GATE_CELLS))

$(REV3_STAMPS)/spare_synth.sha: $(REV3_SRC)/applied.txt FORCE
	$(call content_stamp,$(REV3_RTL) $(REV3_SDC) $(REV3_SLICE_LIB) $(SYNTH_SCRIPT) flow/common/kit.mk tools/tools.mk,$(SLOW_LIB_FILES) $(MACRO_LIBS) $(REV3_SPARE_KINDS))

$(REV3_SPARE_SYNTH): MACRO_LIBS += $(REV3_SLICE_LIB)
$(REV3_SPARE_SYNTH): SYNTH_RESETS = core_rst_n cfg_rst_n
$(REV3_SPARE_SYNTH): SYNTH_DONT_USE = $(REV3_SPARE_DONT_USE)
$(REV3_SPARE_SYNTH): $(REV3_STAMPS)/spare_synth.sha
	@mkdir -p $(REV3_LOGS) $(@D)
	@echo "synthesis onto spare kinds: $(FABRIC) revision 3, log $(REV3_LOGS)/1_spare_synth.log"
	@$(call run_synth,$(FABRIC),$(REV3_RTL),$(REV3_SDC),$@.tmp,$(@D)) > $(REV3_LOGS)/1_spare_synth.log 2>&1
	@mv $@.tmp $@

rev3-spare-synth: $(REV3_SPARE_SYNTH)

# ----------------------------------------------------------------------------
# Layout stages on the base's routed top
# ----------------------------------------------------------------------------
# These run inside the base's make (FABRIC_SPARE_MAKE), where FABRIC_DIR is
# the base's folder and the environment carries its settings and views.
REV3_BASE_DIR := build/lcf_fabric_1ghz_spare
REV3_PATCH    := $(REV3_DIR)/eco_netlist.tcl
REV3_FLOW     := $(addprefix $(FABRIC_FLOW)/,rev3_eco.tcl rev3_route.tcl rev3_timing.tcl)

ifneq ($(FABRIC_SPARE_FROM),)
REV3_ENV = $(FABRIC_ENV) RESULTS=$(REV3_DIR) REPORTS=$(REV3_REPORTS) CORNERS='slow fast'

$(REV3_STAMPS)/patch.sha: $(REV3_SPARE_SYNTH) $(FABRIC_DIR)/6_final.v FORCE
	$(call content_stamp,$(REV3_SPARE_SYNTH) $(FABRIC_DIR)/6_final.v $(SLICE_ROUTE_LEF) scripts/eco_patch.py,$(SLOW_LIB_FILES))

$(REV3_PATCH): $(REV3_STAMPS)/patch.sha
	@mkdir -p $(REV3_LOGS)
	@python3 scripts/eco_patch.py --patched $(REV3_SPARE_SYNTH) --routed $(FABRIC_DIR)/6_final.v \
	  $(addprefix --lef ,$(CELL_LEFS) $(SLICE_ROUTE_LEF)) $(addprefix --liberty ,$(SLOW_LIB_FILES)) \
	  --skip spare_ --keep --inner --merge NOR2xp33_ASAP7_75t_L,NAND2xp5_ASAP7_75t_L,INVx1_ASAP7_75t_L,AOI22xp5_ASAP7_75t_L \
	  --prefix rev3_ --revision 3 --out $@.tmp | tee $(REV3_LOGS)/eco_patch.log
	@mv $@.tmp $@

$(REV3_STAMPS)/edit.sha: $(REV3_PATCH) FORCE
	$(call content_stamp,$(REV3_PATCH) $(FABRIC_DIR)/6_final.odb $(FABRIC_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) flow/common/eco.tcl $(SETTINGS_TCL) $(FABRIC_FLOW)/rev3_eco.tcl $(FABRIC_FLOW)/rev3_procs.tcl $(PNR_HOOKS),$(REV3_ENV))

$(REV3_STAMPS)/route.sha: $(REV3_DIR)/5_1_edit.odb FORCE
	$(call content_stamp,$< $(REV3_DIR)/rev3_touched_nets.txt $(REV3_DIR)/rev3_used_spares.txt $(REV3_DIR)/rev3_branches.txt $(FABRIC_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) $(SETTINGS_TCL) $(FABRIC_FLOW)/rev3_route.tcl $(FABRIC_FLOW)/rev3_procs.tcl $(PNR_HOOKS),$(REV3_ENV))

$(REV3_STAMPS)/timing.sha: $(REV3_DIR)/5_route.odb FORCE
	$(call content_stamp,$< $(FABRIC_SDC) $(FABRIC_SHIFT_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) flow/common/eco.tcl $(SETTINGS_TCL) $(FABRIC_FLOW)/rev3_timing.tcl $(PNR_HOOKS),$(REV3_ENV))

$(REV3_STAMPS)/final.sha: $(REV3_DIR)/5_2_timing.txt FORCE
	$(call content_stamp,$(REV3_DIR)/5_route.odb $(FABRIC_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) $(FABRIC_FLOW)/final.tcl,$(REV3_ENV))

$(REV3_STAMPS)/gds.sha: $(REV3_DIR)/6_final.def FORCE
	$(call content_stamp,$< $(GDS_SCRIPT) $(GDS_CELLS) $(SLICE_GDS) $(SLICE_ROUTE_LEF),$(GDS_LEFS) $(GDS_ALLOW_EMPTY))

# Netlist edit onto the nearest spares, and global routing of the touched nets
$(REV3_DIR)/5_1_edit.odb: $(REV3_STAMPS)/edit.sha
	@mkdir -p $(REV3_LOGS) $(REV3_REPORTS)
	@echo "netlist edit: $(FABRIC) revision 3, log $(REV3_LOGS)/5_rev3_edit.log"
	@$(REV3_ENV) ECO_PATCH=$(REV3_PATCH) INPUT_DB=$(FABRIC_DIR)/6_final.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/rev3_eco.tcl,$(REV3_LOGS)/5_rev3_edit.log)
	@grep '^rev3:' $(REV3_LOGS)/5_rev3_edit.log | tail -3

$(REV3_DIR)/rev3_touched_nets.txt $(REV3_DIR)/rev3_used_spares.txt $(REV3_DIR)/rev3_branches.txt $(REV3_DIR)/rev3_cut_nets.txt: $(REV3_DIR)/5_1_edit.odb ;

# Detailed routing of the touched nets, every other net held
$(REV3_DIR)/5_route.odb: $(REV3_STAMPS)/route.sha
	@echo "detailed routing: $(FABRIC) revision 3, log $(REV3_LOGS)/5_rev3_route.log"
	@$(REV3_ENV) INPUT_DB=$(REV3_DIR)/5_1_edit.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/rev3_route.tcl,$(REV3_LOGS)/5_rev3_route.log)
	@grep '^rev3: routing round' $(REV3_LOGS)/5_rev3_route.log

# The timing stage as a report: it fails where a repair would add a cell.
$(REV3_DIR)/5_2_timing.txt: $(REV3_STAMPS)/timing.sha
	@echo "timing report: $(FABRIC) revision 3, log $(REV3_LOGS)/5_2_timing.log"
	@rm -f $@
	@$(REV3_ENV) SHIFT_SDC='$(FABRIC_SHIFT_SDC)' INPUT_DB=$(REV3_DIR)/5_route.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/rev3_timing.tcl,$(REV3_LOGS)/5_2_timing.log) || \
	  { grep '^rev3:' $(REV3_LOGS)/5_2_timing.log; exit 1; }
	@cat $@

$(REV3_DIR)/6_final.odb: $(REV3_STAMPS)/final.sha
	@echo "fill and final checks: $(FABRIC) revision 3, log $(REV3_LOGS)/6_final.log"
	@$(REV3_ENV) INPUT_DB=$(REV3_DIR)/5_route.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/final.tcl,$(REV3_LOGS)/6_final.log)

$(REV3_DIR)/6_final.gds: $(REV3_STAMPS)/gds.sha
	@echo "GDS: $(FABRIC) revision 3, log $(REV3_LOGS)/6_gds.log"
	@GDS_TOP=$(FABRIC) GDS_DEF=$(REV3_DIR)/6_final.def GDS_LEFS='$(GDS_LEFS) $(SLICE_ROUTE_LEF)' \
	  GDS_CELLS='$(GDS_CELLS)' GDS_BLOCKS='$(SLICE_GDS)' GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  GDS_OUT=$@.tmp $(PYTHON_EXE) $(GDS_SCRIPT) > $(REV3_LOGS)/6_gds.log 2>&1
	@mv $@.tmp $@

$(REV3_DIR)/6_final.def: $(REV3_DIR)/6_final.odb ;
endif

rev3-netlist-patch: rev3-spare-synth fabric-spare-gds
	@$(FABRIC_SPARE_MAKE) $(REV3_PATCH)

rev3-eco: rev3-spare-synth fabric-spare-gds
	@$(FABRIC_SPARE_MAKE) $(REV3_DIR)/6_final.odb

rev3-gds: rev3-spare-synth fabric-spare-gds
	@$(FABRIC_SPARE_MAKE) $(REV3_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Change report
# ----------------------------------------------------------------------------
# Every cell added, removed, resized and moved and every net whose wiring
# changed, from the base's and revision 3's final DEFs
$(REV3_REPORTS)/eco_changes.rpt: $(REV3_DIR)/6_final.def $(REV3_BASE_DIR)/6_final.def scripts/eco_report.py
	@mkdir -p $(@D)
	@python3 scripts/eco_report.py --released $(REV3_BASE_DIR)/6_final.def --revised $(REV3_DIR)/6_final.def --out $@.tmp
	@mv $@.tmp $@
	@head -2 $@

rev3-report: $(REV3_REPORTS)/eco_changes.rpt

# ----------------------------------------------------------------------------
# Changed masks
# ----------------------------------------------------------------------------
# Every layer of the base's and revision 3's GDS compared flat, and every
# subcell by name. Revision 3 may change M1 to M5 and the vias below V5
# alone, since its wires end at M5.
.PHONY: rev3-masks

REV3_MASKS_BASE    ?= $(REV3_BASE_DIR)/6_final.gds
REV3_MASKS_REVISED ?= $(REV3_DIR)/6_final.gds
REV3_MASKS_REPORT  ?= $(REV3_REPORTS)/masks_changed.rpt
REV3_MASKS_ALLOWED := 'M[1-5]*' 'V[0-4]*'

rev3-masks:
	@mkdir -p $(dir $(REV3_MASKS_REPORT))
	@$(PYTHON_EXE) scripts/mask_compare.py --base $(REV3_MASKS_BASE) --revised $(REV3_MASKS_REVISED) --top $(FABRIC) \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyp --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --allow $(REV3_MASKS_ALLOWED) --same-cells --threads 4 --out $(REV3_MASKS_REPORT)
	@echo "report: $(REV3_MASKS_REPORT)"

# ----------------------------------------------------------------------------
# Picture of the edit window
# ----------------------------------------------------------------------------
# Cells grey, used spares red, other spares outlined blue and the touched
# nets' wires coloured by layer, in a window 10 um around the used spares
rev3-picture:
	@python3 scripts/eco_picture.py --released $(REV3_BASE_DIR)/6_final.def --revised $(REV3_DIR)/6_final.def \
	  $(addprefix --lef ,$(CELL_LEFS)) --spares $(REV3_DIR)/rev3_used_spares.txt \
	  --nets $(REV3_DIR)/rev3_touched_nets.txt --margin 10 --scale 10 --out $(REV3_DIR)/6_final_window.png
	@echo "picture: $(REV3_DIR)/6_final_window.png"
