# ============================================================================
# fabric.mk
# Fabric top stages, from synthesis to GDS
# ============================================================================

.PHONY: fabric-synth fabric-floorplan fabric-place fabric-cts fabric-shift-hold fabric-route fabric-eco fabric-final fabric-gds fabric-views \
        fabric-early fabric-picture fabric-floorplan-check slice-floorplan-check

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
FABRIC       := lcf_fabric
FABRIC_DIR   := build/$(FABRIC)
FABRIC_FLOW  := flow/$(FABRIC)
FABRIC_SDC   ?= constraints/$(FABRIC).func.sdc
FABRIC_SHIFT_SDC ?= constraints/$(FABRIC).shift.sdc
FABRIC_RTL   ?= $(addprefix rtl/,lcf_pkg.sv lcf_fabric.sv clock_root.sv clock_mux.sv \
                  reset_sequencer.sv reset_sync.sv request_xbar.sv response_xbar.sv \
                  round_robin.sv skid_buffer.sv axi_regs.sv event_counters.sv clock_gate.sv)
FABRIC_COMMON_TCL := flow/common/setup.tcl flow/common/procs.tcl flow/common/scan.tcl
# A derivative names its own settings file, read after the fabric's. A file
# that it sources in turn is named in FABRIC_SETTINGS_BASE, for the stamps.
FABRIC_SETTINGS ?=
FABRIC_SETTINGS_BASE ?=
SETTINGS_TCL  := $(FABRIC_FLOW)/settings.tcl $(FABRIC_SETTINGS_BASE) $(FABRIC_SETTINGS)
FLOORPLAN_TCL := $(addprefix $(FABRIC_FLOW)/,settings.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl) \
                 $(FABRIC_SETTINGS_BASE) $(FABRIC_SETTINGS)

FABRIC_STAMPS  := $(FABRIC_DIR)/stamps
FABRIC_LOGS    := $(FABRIC_DIR)/logs
FABRIC_REPORTS := $(FABRIC_DIR)/reports

# The slice enters as a black box of its abstract and timing views.
SLICE_VIEWS    ?= build/lcf_slice/abstract
SLICE_LEF      ?= $(SLICE_VIEWS)/lcf_slice.lef
SLICE_SLOW_LIB ?= $(SLICE_VIEWS)/lcf_slice_slow.lib
SLICE_FAST_LIB ?= $(SLICE_VIEWS)/lcf_slice_fast.lib

# Every layout stage reads both corners' views, so both enter its stamp. The
# base's top spare stage once kept a result placed against an older slow
# view, because its stamp held neither.
SLICE_VIEW_LIBS = $(SLICE_SLOW_LIB) $(SLICE_FAST_LIB)
SLICE_GDS      ?= build/lcf_slice/6_final.gds

# The layout reads a copy of the abstract with openings at the slice's pins.
SLICE_ROUTE_LEF := $(FABRIC_DIR)/lcf_slice.lef

# Sign-off also needs the slice at TT, written here from the routed slice.
SLICE_DB          ?= build/lcf_slice/6_final.odb
SLICE_VIEW_SDC    ?= constraints/lcf_slice.func.sdc
SLICE_TYPICAL_LIB := $(FABRIC_DIR)/lcf_slice_typical.lib
TYPICAL_LIB_FILES := $(call cell_libs,LVT,TT) $(call logic_libs,SLVT,TT)

# Placement is timed at SS alone. FF joins with the clock tree.
FABRIC_CORNERS ?= slow

# The top keeps the pins of release 1.0's floorplan, from a table written by
# scripts/pin_table.py, or those of another floorplan's DEF.
FABRIC_PIN_SOURCE ?= flow/lcf_fabric/released_pins.def
PIN_SOURCE_FILES   = $(if $(FABRIC_PIN_SOURCE),flow/common/copy_pins.tcl $(FABRIC_PIN_SOURCE))

# The stage that the clock tree starts from
FABRIC_CTS_FROM ?= $(FABRIC_DIR)/3_place.odb

# The stage that the fill and final checks start from
FABRIC_FINAL_FROM ?= 5_2_eco

FABRIC_ENV = SCAN_EN_FREE=1 PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' \
             CELL_LEFS='$(CELL_LEFS) $(SLICE_ROUTE_LEF)' \
             SLOW_LIB_FILES='$(SLOW_LIB_FILES) $(SLICE_SLOW_LIB)' \
             FAST_LIB_FILES='$(FAST_LIB_FILES) $(SLICE_FAST_LIB)' CORNERS='$(FABRIC_CORNERS)' \
             DONT_USE_CELLS='$(DONT_USE_CELLS)' TAP_CELL='$(TAP_CELL)' \
             SCAN_FLOP='$(SCAN_FLOP)' SCAN_OUT_BUFFER='$(PORT_DRIVER)' PORT_BUFFER='$(PORT_DRIVER)' SCAN_NOT_LAST='*stage_1*' \
             DESIGN=$(FABRIC) SDC='$(FABRIC_SDC)' RESULTS=$(FABRIC_DIR) REPORTS=$(FABRIC_REPORTS) \
             $(if $(FABRIC_SETTINGS),FABRIC_SETTINGS=$(FABRIC_SETTINGS))$(if $(FABRIC_PIN_SOURCE), PIN_SOURCE_DEF=$(FABRIC_PIN_SOURCE))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
$(FABRIC_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(FABRIC_RTL) $(FABRIC_SDC) $(SLICE_SLOW_LIB) $(SYNTH_SCRIPT) flow/common/kit.mk tools/tools.mk,$(SLOW_LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS))

$(FABRIC_STAMPS)/floorplan.sha: $(FABRIC_DIR)/1_synth.v $(SLICE_ROUTE_LEF) FORCE
	$(call content_stamp,$< $(FABRIC_SDC) $(SLICE_ROUTE_LEF) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) $(FLOORPLAN_TCL) $(PIN_SOURCE_FILES),$(FABRIC_ENV))

$(FABRIC_STAMPS)/place.sha: $(FABRIC_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(FABRIC_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) $(SETTINGS_TCL) $(FABRIC_FLOW)/place.tcl,$(FABRIC_ENV))

$(FABRIC_STAMPS)/cts.sha: $(FABRIC_CTS_FROM) FORCE
	$(call content_stamp,$< $(FABRIC_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) $(SETTINGS_TCL) $(FABRIC_FLOW)/cts.tcl,$(FABRIC_ENV) slow fast)

$(FABRIC_STAMPS)/shift_hold.sha: $(FABRIC_DIR)/4_cts.odb FORCE
	$(call content_stamp,$< $(FABRIC_SHIFT_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) $(SETTINGS_TCL) $(FABRIC_FLOW)/shift_hold.tcl,$(FABRIC_ENV) slow fast)

$(FABRIC_STAMPS)/route.sha: $(FABRIC_DIR)/4_1_shift_hold.odb FORCE
	$(call content_stamp,$< $(FABRIC_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) $(SETTINGS_TCL) $(FABRIC_FLOW)/route.tcl,$(FABRIC_ENV) slow fast)

$(FABRIC_STAMPS)/eco.sha: $(FABRIC_DIR)/5_route.odb FORCE
	$(call content_stamp,$< $(FABRIC_SDC) $(FABRIC_SHIFT_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) flow/common/eco.tcl $(SETTINGS_TCL) $(FABRIC_FLOW)/eco.tcl $(PNR_HOOKS),$(FABRIC_ENV) slow fast)

$(FABRIC_STAMPS)/fast_hold.sha: $(FABRIC_DIR)/5_2_eco.odb FORCE
	$(call content_stamp,$< $(FABRIC_SDC) $(FABRIC_SHIFT_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) flow/common/eco.tcl $(SETTINGS_TCL) $(FABRIC_FLOW)/fast_hold.tcl $(PNR_HOOKS),$(FABRIC_ENV) fast)

$(FABRIC_STAMPS)/final.sha: $(FABRIC_DIR)/$(FABRIC_FINAL_FROM).odb FORCE
	$(call content_stamp,$< $(FABRIC_SDC) $(SLICE_VIEW_LIBS) $(FABRIC_COMMON_TCL) $(FABRIC_FLOW)/final.tcl,$(FABRIC_ENV) slow fast)

$(FABRIC_STAMPS)/gds.sha: $(FABRIC_DIR)/6_final.def FORCE
	$(call content_stamp,$< $(GDS_SCRIPT) $(GDS_CELLS) $(SLICE_GDS) $(SLICE_ROUTE_LEF),$(GDS_LEFS) $(GDS_ALLOW_EMPTY))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FABRIC_DIR)/1_synth.v: MACRO_LIBS += $(SLICE_SLOW_LIB)
$(FABRIC_DIR)/1_synth.v: SYNTH_RESETS = core_rst_n cfg_rst_n
$(FABRIC_DIR)/1_synth.v: $(FABRIC_STAMPS)/synth.sha
	@mkdir -p $(FABRIC_LOGS) $(FABRIC_REPORTS)
	@echo "synthesis: $(FABRIC), log $(FABRIC_LOGS)/1_synth.log"
	@$(call run_synth,$(FABRIC),$(FABRIC_RTL),$(FABRIC_SDC),$@.tmp,$(FABRIC_REPORTS)) > $(FABRIC_LOGS)/1_synth.log 2>&1
	@mv $@.tmp $@

$(SLICE_ROUTE_LEF): $(SLICE_LEF) $(FABRIC_FLOW)/slice_lef.py
	@mkdir -p $(@D)
	python3 $(FABRIC_FLOW)/slice_lef.py $< $@

# The slice's database is read by content alone, so that no slice stage runs from here.
$(FABRIC_STAMPS)/slice_typical.sha: FORCE
	$(call content_stamp,$(SLICE_DB) $(SLICE_VIEW_SDC) $(FABRIC_FLOW)/slice_typical.tcl,$(TYPICAL_LIB_FILES))

$(SLICE_TYPICAL_LIB): $(FABRIC_STAMPS)/slice_typical.sha
	@mkdir -p $(FABRIC_LOGS)
	@echo "slice typical view: log $(FABRIC_LOGS)/slice_typical.log"
	@SCAN_EN_FREE=1 PLATFORM_DIR='$(PLATFORM_DIR)' TYPICAL_LIB_FILES='$(TYPICAL_LIB_FILES)' \
	  SDC=$(SLICE_VIEW_SDC) INPUT_DB=$(SLICE_DB) RESULTS=$(FABRIC_DIR) VIEW=$@ \
	  $(call run_pnr,$(FABRIC_FLOW)/slice_typical.tcl,$(FABRIC_LOGS)/slice_typical.log)

$(FABRIC_DIR)/2_floorplan.odb: $(FABRIC_STAMPS)/floorplan.sha
	@mkdir -p $(FABRIC_LOGS) $(FABRIC_REPORTS)
	@echo "floorplan: $(FABRIC), log $(FABRIC_LOGS)/2_floorplan.log"
	@$(FABRIC_ENV) NETLIST=$(FABRIC_DIR)/1_synth.v \
	  $(call run_pnr,$(FABRIC_FLOW)/floorplan.tcl,$(FABRIC_LOGS)/2_floorplan.log)

$(FABRIC_DIR)/3_place.odb: $(FABRIC_STAMPS)/place.sha
	@echo "placement: $(FABRIC), log $(FABRIC_LOGS)/3_place.log"
	@$(FABRIC_ENV) INPUT_DB=$(FABRIC_DIR)/2_floorplan.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/place.tcl,$(FABRIC_LOGS)/3_place.log)

$(FABRIC_DIR)/4_cts.odb: $(FABRIC_STAMPS)/cts.sha
	@echo "clock tree: $(FABRIC), log $(FABRIC_LOGS)/4_cts.log"
	@$(FABRIC_ENV) CORNERS='slow fast' INPUT_DB=$(FABRIC_CTS_FROM) \
	  $(call run_pnr,$(FABRIC_FLOW)/cts.tcl,$(FABRIC_LOGS)/4_cts.log)

# Shift mode clocks the cfg_clk registers through the bypass, so its hold
# is repaired in a stage of its own, under the shift constraints.
$(FABRIC_DIR)/4_1_shift_hold.odb: $(FABRIC_STAMPS)/shift_hold.sha
	@echo "shift hold: $(FABRIC), log $(FABRIC_LOGS)/4_1_shift_hold.log"
	@$(FABRIC_ENV) SDC='$(FABRIC_SHIFT_SDC)' CORNERS='slow fast' INPUT_DB=$(FABRIC_DIR)/4_cts.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/shift_hold.tcl,$(FABRIC_LOGS)/4_1_shift_hold.log)

$(FABRIC_DIR)/5_route.odb: $(FABRIC_STAMPS)/route.sha
	@echo "routing: $(FABRIC), log $(FABRIC_LOGS)/5_route.log"
	@$(FABRIC_ENV) CORNERS='slow fast' INPUT_DB=$(FABRIC_DIR)/4_1_shift_hold.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/route.tcl,$(FABRIC_LOGS)/5_route.log)

# Timing ECO on the routed database, in both modes at both corners
$(FABRIC_DIR)/5_2_eco.odb: $(FABRIC_STAMPS)/eco.sha
	@echo "timing ECO: $(FABRIC), log $(FABRIC_LOGS)/5_2_eco.log, changes $(FABRIC_REPORTS)/5_2_eco_changes.rpt"
	@$(FABRIC_ENV) SHIFT_SDC='$(FABRIC_SHIFT_SDC)' CORNERS='slow fast' INPUT_DB=$(FABRIC_DIR)/5_route.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/eco.tcl,$(FABRIC_LOGS)/5_2_eco.log)
	@head -1 $(FABRIC_REPORTS)/5_2_eco_changes.rpt

# A derivative may repair hold at FF once more, in a session of that corner
# alone, where the port budgets are sign-off's.
$(FABRIC_DIR)/5_3_fast_hold.odb: $(FABRIC_STAMPS)/fast_hold.sha
	@echo "hold at FF alone: $(FABRIC), log $(FABRIC_LOGS)/5_3_fast_hold.log, changes $(FABRIC_REPORTS)/5_3_fast_hold_changes.rpt"
	@$(FABRIC_ENV) SHIFT_SDC='$(FABRIC_SHIFT_SDC)' CORNERS=fast INPUT_DB=$(FABRIC_DIR)/5_2_eco.odb \
	  $(call run_pnr,$(FABRIC_FLOW)/fast_hold.tcl,$(FABRIC_LOGS)/5_3_fast_hold.log)
	@head -1 $(FABRIC_REPORTS)/5_3_fast_hold_changes.rpt

$(FABRIC_DIR)/6_final.odb: $(FABRIC_STAMPS)/final.sha
	@echo "fill and final checks: $(FABRIC), log $(FABRIC_LOGS)/6_final.log"
	@$(FABRIC_ENV) CORNERS='slow fast' INPUT_DB=$(FABRIC_DIR)/$(FABRIC_FINAL_FROM).odb \
	  $(call run_pnr,$(FABRIC_FLOW)/final.tcl,$(FABRIC_LOGS)/6_final.log)

# The slice's own GDS replaces its abstract in the merge.
$(FABRIC_DIR)/6_final.gds: $(FABRIC_STAMPS)/gds.sha
	@echo "GDS: $(FABRIC), log $(FABRIC_LOGS)/6_gds.log"
	@test -f $(SLICE_GDS) || { echo "GDS: $(SLICE_GDS) is missing"; exit 1; }
	@GDS_TOP=$(FABRIC) GDS_DEF=$(FABRIC_DIR)/6_final.def GDS_LEFS='$(GDS_LEFS) $(SLICE_ROUTE_LEF)' \
	  GDS_CELLS='$(GDS_CELLS)' GDS_BLOCKS='$(SLICE_GDS)' GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' \
	  GDS_OUT=$@.tmp $(PYTHON_EXE) $(GDS_SCRIPT) > $(FABRIC_LOGS)/6_gds.log 2>&1
	@mv $@.tmp $@

$(FABRIC_DIR)/6_final.def: $(FABRIC_DIR)/6_final.odb ;

fabric-synth:     $(FABRIC_DIR)/1_synth.v
fabric-floorplan: $(FABRIC_DIR)/2_floorplan.odb
fabric-place:     $(FABRIC_DIR)/3_place.odb
fabric-cts:       $(FABRIC_DIR)/4_cts.odb
fabric-shift-hold: $(FABRIC_DIR)/4_1_shift_hold.odb
fabric-route:     $(FABRIC_DIR)/5_route.odb
fabric-eco:       $(FABRIC_DIR)/5_2_eco.odb
fabric-final:     $(FABRIC_DIR)/6_final.odb
fabric-gds:       $(FABRIC_DIR)/6_final.gds
fabric-views:     $(SLICE_TYPICAL_LIB)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
fabric-early: $(FABRIC_DIR)/3_place.odb $(SLICE_TYPICAL_LIB)
	signoff run signoff/$(FABRIC).toml --early $(FABRIC_DIR)/3_place.def

CHECK_LEFS := $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

fabric-floorplan-check: $(FABRIC_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --level $(FABRIC) --stage place \
	  --def $(FABRIC_DIR)/3_place.def $(CHECK_LEFS) --lef $(SLICE_ROUTE_LEF) \
	  $(addprefix --settings ,$(wildcard $(FABRIC_FLOW)/*.tcl))

slice-floorplan-check: slice-place
	python3 scripts/check_floorplan.py --level $(SLICE) --stage place \
	  --def $(SLICE_DIR)/3_place.def $(CHECK_LEFS) \
	  $(addprefix --settings ,$(wildcard $(SLICE_FLOW)/*.tcl))

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
FABRIC_PICTURE_STAGE ?= 3_place

fabric-picture: $(FABRIC_DIR)/$(FABRIC_PICTURE_STAGE).odb
	@PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS) $(SLICE_ROUTE_LEF)' \
	  PICTURE_DEF=$(FABRIC_DIR)/$(FABRIC_PICTURE_STAGE).def PICTURE=$(FABRIC_DIR)/$(FABRIC_PICTURE_STAGE).png \
	  $(VIEWER) flow/common/picture.tcl > $(FABRIC_LOGS)/picture.log 2>&1
	@echo "picture: $(FABRIC_DIR)/$(FABRIC_PICTURE_STAGE).png"
