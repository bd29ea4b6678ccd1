# ============================================================================
# own_checks.mk
# Fabric checks that the sign-off command leaves out
# ============================================================================

include tools/own_checks.mk

.PHONY: own-always own-checks own-clock-tree own-flat-timing own-slvt own-ir own-scan own-ir-standin test-own-checks

OWN_DIR    := build/own_checks
OWN_OUT    ?= $(OWN_DIR)
OWN_COPIES := $(foreach copy,0 1 2 3 4 5 6 7,u_slice_$(copy))

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Final files where they exist, else the clock-tree databases. Parasitics are
# the sign-off run's extraction, else estimates from the database. No rule
# here names a layout stage's file as a prerequisite, so a check never
# starts a layout run; estimates are redone at every call instead.
final_or_cts = $(firstword $(wildcard build/$(1)/6_final.$(2)) build/$(1)/4_cts.$(2))

OWN_TOP_NETLIST   ?= $(call final_or_cts,lcf_fabric,v)
OWN_SLICE_NETLIST ?= $(call final_or_cts,lcf_slice,v)
OWN_TOP_DB        ?= $(call final_or_cts,lcf_fabric,odb)
OWN_SLICE_DB      ?= $(call final_or_cts,lcf_slice,odb)
OWN_TOP_SIGNOFF   ?= build/signoff_fabric_full
OWN_SLICE_SIGNOFF ?= build/signoff_slice_full

signoff_or_estimate = $(firstword $(wildcard $(1)/parasitics/$(2).spef) $(OWN_DIR)/spef/$(3)_$(2).spef)

OWN_TOP_SPEF_SS   ?= $(call signoff_or_estimate,$(OWN_TOP_SIGNOFF),SS,lcf_fabric)
OWN_TOP_SPEF_FF   ?= $(call signoff_or_estimate,$(OWN_TOP_SIGNOFF),FF,lcf_fabric)
OWN_SLICE_SPEF_SS ?= $(call signoff_or_estimate,$(OWN_SLICE_SIGNOFF),SS,lcf_slice)
OWN_SLICE_SPEF_FF ?= $(call signoff_or_estimate,$(OWN_SLICE_SIGNOFF),FF,lcf_slice)

OWN_FUNC_SDC    ?= constraints/lcf_fabric.func.sdc
OWN_SHIFT_SDC   ?= constraints/lcf_fabric.shift.sdc
OWN_CAPTURE_SDC ?= constraints/lcf_fabric.capture.sdc

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
CORE_LATENCY_LIMIT := 595
CFG_LATENCY_LIMIT  := 714
SKEW_LIMIT         := 100
TOP_LEAD_LIMIT     := 100
TOP_LAG_LIMIT      := 10
SLVT_LIMIT         := 28
IR_SLICE_LIMIT     := 1.0
IR_TOP_LIMIT       := 2.0
IR_LIMIT           := 3.0
SRAM_POWER_W       := 1.5e-3
BUMP_PITCH_UM      := 40
BUMP_SIZE_UM       := 16

# ----------------------------------------------------------------------------
# Corner settings
# ----------------------------------------------------------------------------
OWN_SLICE_VIEWS ?= build/lcf_slice/abstract
OWN_SLICE_SDC   ?= constraints/lcf_slice.func.sdc

corner_libs = $(if $(filter SS,$(1)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES)) $(MACRO_LIBS)
slice_view  = $(OWN_SLICE_VIEWS)/lcf_slice_$(if $(filter SS,$(1)),slow,fast).lib

# $(1) corner, $(2) SDC, $(3) report
flat_env = THREADS=$(OWN_THREADS) CORNER=$(1) LIB_FILES='$(call corner_libs,$(1))' \
           TOP_DESIGN=lcf_fabric TOP_NETLIST=$(OWN_TOP_NETLIST) SLICE_NETLIST=$(OWN_SLICE_NETLIST) \
           SLICE_COPIES='$(OWN_COPIES)' TOP_SPEF=$(OWN_TOP_SPEF_$(1)) SLICE_SPEF=$(OWN_SLICE_SPEF_$(1)) \
           SDC=$(2) REPORT=$(3)

# ----------------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------------
$(OWN_DIR)/spef/lcf_fabric_%.spef: own-always
	@mkdir -p $(@D)
	@THREADS=$(OWN_THREADS) PLATFORM_DIR='$(PLATFORM_DIR)' CORNER=$* INPUT_DB=$(OWN_TOP_DB) SPEF_OUT=$@ \
	  LIB_FILES='$(call corner_libs,$*) $(call slice_view,$*)' \
	  $(call run_own_pnr,scripts/estimated_spef.tcl,$(@D)/lcf_fabric_$*.log)
	@echo "parasitics: $@ estimated from $(OWN_TOP_DB)"

$(OWN_DIR)/spef/lcf_slice_%.spef: own-always
	@mkdir -p $(@D)
	@THREADS=$(OWN_THREADS) PLATFORM_DIR='$(PLATFORM_DIR)' CORNER=$* INPUT_DB=$(OWN_SLICE_DB) SPEF_OUT=$@ \
	  LIB_FILES='$(call corner_libs,$*)' \
	  $(call run_own_pnr,scripts/estimated_spef.tcl,$(@D)/lcf_slice_$*.log)
	@echo "parasitics: $@ estimated from $(OWN_SLICE_DB)"

OWN_SPEFS = $(filter $(OWN_DIR)/spef/%,$(OWN_TOP_SPEF_SS) $(OWN_TOP_SPEF_FF) $(OWN_SLICE_SPEF_SS) $(OWN_SLICE_SPEF_FF))

# ----------------------------------------------------------------------------
# Clock insertion, skew and clock slew across the hierarchy
# ----------------------------------------------------------------------------
# One corner a session, since a session with both mixes their latencies.
own-clock-tree: $(OWN_SPEFS)
	@mkdir -p $(OWN_OUT)/clock_tree
	@status=0; \
	$(foreach corner,SS FF, \
	  $(call flat_env,$(corner),$(OWN_FUNC_SDC),$(OWN_OUT)/clock_tree/$(corner).rpt) CORE_LATENCY_LIMIT=$(CORE_LATENCY_LIMIT) \
	    CFG_LATENCY_LIMIT=$(CFG_LATENCY_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	    TOP_LEAD_LIMIT=$(TOP_LEAD_LIMIT) TOP_LAG_LIMIT=$(TOP_LAG_LIMIT) \
	    $(call run_own_pnr,scripts/clock_tree_check.tcl,$(OWN_OUT)/clock_tree/$(corner).log) || status=1; \
	  cat $(OWN_OUT)/clock_tree/$(corner).rpt 2>/dev/null || echo "clock tree: $(corner) did not run, log $(OWN_OUT)/clock_tree/$(corner).log";) \
	exit $$status

# ----------------------------------------------------------------------------
# Flat timing in each mode and corner
# ----------------------------------------------------------------------------
# Setup is judged at SS, hold at SS and FF. Capture is timed here only.
FLAT_RUNS := func:SS:max+min func:FF:min shift:SS:max+min shift:FF:min capture:SS:max+min capture:FF:min

own-flat-timing: $(OWN_SPEFS)
	@mkdir -p $(OWN_OUT)/flat_timing
	@status=0; \
	$(foreach run,$(FLAT_RUNS), \
	  $(call flat_env,$(call field,$(run),2),$(OWN_$(call upper,$(call field,$(run),1))_SDC),$(OWN_OUT)/flat_timing/$(subst :,_,$(run)).rpt) \
	    MODE=$(call field,$(run),1) SIDES='$(subst +, ,$(call field,$(run),3))' \
	    $(call run_own_pnr,scripts/flat_timing.tcl,$(OWN_OUT)/flat_timing/$(subst :,_,$(run)).log) || status=1; \
	  cat $(OWN_OUT)/flat_timing/$(subst :,_,$(run)).rpt 2>/dev/null || echo "flat timing: $(run) did not run";) \
	exit $$status

field = $(word $(2),$(subst :, ,$(1)))
upper = $(if $(filter func,$(1)),FUNC,$(if $(filter shift,$(1)),SHIFT,CAPTURE))

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
own-slvt:
	@mkdir -p $(OWN_OUT)
	@python3 scripts/slvt_share.py --slice $(OWN_SLICE_NETLIST) --top $(OWN_TOP_NETLIST) \
	  --limit $(SLVT_LIMIT) --report $(OWN_OUT)/slvt.rpt

# ----------------------------------------------------------------------------
# Summed static IR drop
# ----------------------------------------------------------------------------
# Each level's figure comes from its sign-off run, else from a stand-in run of
# the grid analysis. The top's stand-in draws each slice's own total power,
# from the same source as the slice's drop.
OWN_SLICE_IR ?= $(firstword $(wildcard $(OWN_SLICE_SIGNOFF)/report.json) $(OWN_DIR)/ir/lcf_slice.rpt)
OWN_TOP_IR   ?= $(firstword $(wildcard $(OWN_TOP_SIGNOFF)/report.json) $(OWN_DIR)/ir/lcf_fabric.rpt)

ir_env = THREADS=$(OWN_THREADS) PLATFORM_DIR='$(PLATFORM_DIR)' CORNER=SS RAILS='VDD VSS'

$(OWN_DIR)/ir/lcf_slice.rpt: own-always
	@mkdir -p $(@D)
	@$(ir_env) LEVEL=lcf_slice INPUT_DB=$(OWN_SLICE_DB) SDC=$(OWN_SLICE_SDC) LIB_FILES='$(call corner_libs,SS)' \
	  FIXED_POWER='fakeram7_* $(SRAM_POWER_W)' SOURCES=straps REPORT=$@.tmp \
	  $(call run_own_pnr,scripts/ir_standin.tcl,$(@D)/lcf_slice.log)
	@mv $@.tmp $@

$(OWN_DIR)/ir/lcf_fabric.rpt: own-always $(filter $(OWN_DIR)/ir/%,$(OWN_SLICE_IR))
	@mkdir -p $(@D)
	@slice_watts=$$(python3 scripts/ir_sum.py --power-of $(OWN_SLICE_IR)) || { echo "$$slice_watts"; exit 1; }; \
	echo "ir: each slice draws $$slice_watts W, from $(OWN_SLICE_IR)"; \
	$(ir_env) LEVEL=lcf_fabric INPUT_DB=$(OWN_TOP_DB) SDC=$(OWN_FUNC_SDC) LIB_FILES='$(call corner_libs,SS) $(call slice_view,SS)' \
	  FIXED_POWER="lcf_slice $$slice_watts" SOURCES=bumps BUMP_PITCH=$(BUMP_PITCH_UM) BUMP_SIZE=$(BUMP_SIZE_UM) \
	  REPORT=$@.tmp $(call run_own_pnr,scripts/ir_standin.tcl,$(@D)/lcf_fabric.log)
	@mv $@.tmp $@

own-ir-standin: $(OWN_DIR)/ir/lcf_slice.rpt $(OWN_DIR)/ir/lcf_fabric.rpt

own-ir: $(filter $(OWN_DIR)/ir/%,$(OWN_SLICE_IR) $(OWN_TOP_IR))
	@mkdir -p $(OWN_OUT)
	@python3 scripts/ir_sum.py --slice $(OWN_SLICE_IR) --top $(OWN_TOP_IR) \
	  --slice-limit $(IR_SLICE_LIMIT) --top-limit $(IR_TOP_LIMIT) --limit $(IR_LIMIT) --report $(OWN_OUT)/ir.rpt

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# The fabric's 136 chains by default. OWN_SCAN_LEVEL=slice simulates the
# slice's 16 alone, for a top netlist that has no chains yet.
OWN_SCAN_LEVEL ?= fabric
OWN_SCAN_DIR   := $(OWN_OUT)/scan_$(OWN_SCAN_LEVEL)
SCAN_TB        := tests/scan/scan_shift_tb.sv
SCAN_MODELS    := $(XPROP_CELLS) tests/scan/fill_cells_slvt.v $(XPROP_MODELS)
scan_netlists   = $(OWN_SLICE_NETLIST) $(if $(filter fabric,$(OWN_SCAN_LEVEL)),$(OWN_TOP_NETLIST))

own-scan: $(XPROP_CELLS)
	@mkdir -p $(OWN_SCAN_DIR)
	@python3 scripts/scan_chains.py --slice $(OWN_SLICE_NETLIST) \
	  $(if $(filter fabric,$(OWN_SCAN_LEVEL)),--top $(OWN_TOP_NETLIST)) \
	  --table $(OWN_SCAN_DIR)/scan_chain_table.sv --report $(OWN_SCAN_DIR)/chains.rpt
	@printf '%s\n' $(SCAN_MODELS) $(scan_netlists) $(OWN_SCAN_DIR)/scan_chain_table.sv $(SCAN_TB) \
	  > $(OWN_SCAN_DIR)/files.f
	@status=0; $(call run_own_sim,$(OWN_SCAN_DIR)/files.f,scan_shift_tb,$(if $(filter slice,$(OWN_SCAN_LEVEL)),SCAN_SLICE_ONLY)) \
	  > $(OWN_SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	grep -E '^scan shift:' $(OWN_SCAN_DIR)/sim.log | head -20; \
	echo "scan shift: $(OWN_SCAN_LEVEL) netlists, exit $$status, log $(OWN_SCAN_DIR)/sim.log"; \
	test $$status -eq 0 && grep -q '^scan shift: PASS' $(OWN_SCAN_DIR)/sim.log

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The grade's base layouts with spares, final DEF where it exists, else the
# spare stage's. The top reads the base slice's abstract for its blocks. An
# ECO layout names the spares it used, one file a level, since both levels
# number their groups from g00.
.PHONY: own-spares test-own-spares

OWN_SPARE_SLICE_DIR  ?= build/lcf_slice_1ghz_spare
OWN_SPARE_TOP_DIR    ?= build/lcf_fabric_1ghz_spare
final_or_spare        = $(firstword $(wildcard $(1)/6_final.def) $(1)/3_1_spare.def)
OWN_SPARE_SLICE_DEF  ?= $(call final_or_spare,$(OWN_SPARE_SLICE_DIR))
OWN_SPARE_TOP_DEF    ?= $(call final_or_spare,$(OWN_SPARE_TOP_DIR))
OWN_SPARE_SLICE_LEF  ?= $(OWN_SPARE_SLICE_DIR)/abstract/lcf_slice.lef
OWN_SPARE_SLICE_USED ?=
OWN_SPARE_TOP_USED   ?=
OWN_SPARE_LEVELS     ?= slice top
SPARE_SLICE_REACH    := 20
SPARE_TOP_REACH      := 40
SPARE_LEFS            = $(CELL_LEFS) $(MACRO_LEFS)

# $(1) level, $(2) DEF, $(3) reach in um, $(4) LEFs, $(5) used spares or empty
spare_check = rm -f $(OWN_OUT)/spares_$(1).rpt; \
  python3 scripts/spare_check.py --def $(2) --lef $(4) --reach $(3) $(if $(5),--used $(5)) \
    --report $(OWN_OUT)/spares_$(1).rpt || status=1;

own-spares:
	@mkdir -p $(OWN_OUT)
	@status=0; \
	$(if $(filter slice,$(OWN_SPARE_LEVELS)),\
	  $(call spare_check,slice,$(OWN_SPARE_SLICE_DEF),$(SPARE_SLICE_REACH),$(SPARE_LEFS),$(OWN_SPARE_SLICE_USED))) \
	$(if $(filter top,$(OWN_SPARE_LEVELS)),\
	  $(call spare_check,top,$(OWN_SPARE_TOP_DEF),$(SPARE_TOP_REACH),$(SPARE_LEFS) $(OWN_SPARE_SLICE_LEF),$(OWN_SPARE_TOP_USED))) \
	exit $$status

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
OWN_CHECKS := own-clock-tree own-flat-timing own-slvt own-ir own-scan

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

# ----------------------------------------------------------------------------
# Broken inputs
# ----------------------------------------------------------------------------
# Each case runs a check on a copy of one input, broken at test time, and the
# check must fail with its own message. A missing input must fail too.
OWN_CASE_DIR := $(OWN_DIR)/cases
BREAK        := python3 tests/cases/own_checks/break_copy.py

# $(1) case, $(2) make goal and settings, $(3) text that the failure shows
expect_failure = if $(MAKE) --no-print-directory $(2) OWN_OUT=$(OWN_CASE_DIR)/$(1) > $(OWN_CASE_DIR)/$(1).log 2>&1; then \
    echo "case $(1): passed, but must fail"; exit 1; \
  elif grep -q -e '$(3)' $(OWN_CASE_DIR)/$(1).log; then \
    echo "case $(1): failed, as it must"; grep -m2 -e '$(3)' $(OWN_CASE_DIR)/$(1).log; \
  else \
    echo "case $(1): failed without '$(3)', log $(OWN_CASE_DIR)/$(1).log"; exit 1; \
  fi

test-own-checks: $(OWN_SPEFS) $(OWN_DIR)/ir/lcf_slice.rpt $(XPROP_CELLS)
	@mkdir -p $(OWN_CASE_DIR)
	@$(BREAK) late_clock $(OWN_FUNC_SDC) $(OWN_CASE_DIR)/late_clock.sdc
	@$(call expect_failure,late_clock,own-clock-tree OWN_FUNC_SDC=$(OWN_CASE_DIR)/late_clock.sdc,core_clk  register .* FAIL)
	@$(BREAK) late_slices $(OWN_FUNC_SDC) $(OWN_CASE_DIR)/late_slices.sdc
	@$(call expect_failure,late_slices,own-clock-tree OWN_FUNC_SDC=$(OWN_CASE_DIR)/late_slices.sdc,clock tree: top mean .* FAIL)
	@$(BREAK) clock_slew_limit $(OWN_FUNC_SDC) $(OWN_CASE_DIR)/clock_slew_limit.sdc
	@$(call expect_failure,clock_slew_limit,own-clock-tree OWN_FUNC_SDC=$(OWN_CASE_DIR)/clock_slew_limit.sdc,clock slew: .* FAIL)
	@$(BREAK) short_period $(OWN_FUNC_SDC) $(OWN_CASE_DIR)/short_period.sdc
	@$(call expect_failure,short_period,own-flat-timing OWN_FUNC_SDC=$(OWN_CASE_DIR)/short_period.sdc,func    SS max .* FAIL)
	@$(call expect_failure,missing_spef,own-flat-timing OWN_SLICE_SPEF_SS=$(OWN_CASE_DIR)/none.spef,flat timing: func:SS:max+min did not run)
	@$(BREAK) capture_hold_margin $(OWN_CAPTURE_SDC) $(OWN_CASE_DIR)/capture_hold_margin.sdc
	@$(call expect_failure,capture_hold_margin,own-flat-timing OWN_CAPTURE_SDC=$(OWN_CASE_DIR)/capture_hold_margin.sdc,capture FF min .* FAIL)
	@$(BREAK) slvt_logic $(OWN_SLICE_NETLIST) $(OWN_CASE_DIR)/slvt_logic.v
	@$(call expect_failure,slvt_logic,own-slvt OWN_SLICE_NETLIST=$(OWN_CASE_DIR)/slvt_logic.v,lcf_slice .* FAIL)
	@$(call expect_failure,missing_netlist,own-slvt OWN_SLICE_NETLIST=$(OWN_CASE_DIR)/none.v,SLVT share: FAIL)
	@$(BREAK) ir_tripled $(OWN_DIR)/ir/lcf_slice.rpt $(OWN_CASE_DIR)/ir_tripled.rpt
	@$(call expect_failure,ir_tripled,own-ir OWN_SLICE_IR=$(OWN_CASE_DIR)/ir_tripled.rpt,slice over)
	@$(BREAK) scan_enable_low $(OWN_SLICE_NETLIST) $(OWN_CASE_DIR)/scan_enable_low.v
	@$(call expect_failure,scan_enable_low,own-scan OWN_SCAN_LEVEL=slice OWN_SLICE_NETLIST=$(OWN_CASE_DIR)/scan_enable_low.v,scan shift: FAIL)

# The cases break copies of the slice's spare stage DEF, which must pass
# first, so that each case fails by its own fault alone. The box is the
# slice's lower left 60 um square.
SPARE_CASE_DEF  ?= $(OWN_SPARE_SLICE_DIR)/3_1_spare.def
SPARE_FREE_DEF  ?= build/lcf_slice_1ghz/6_final.def
SPARE_BOX       ?= 0 0 60 60
BREAK_SPARES    := python3 tests/cases/spares/break_spares.py
spare_case       = own-spares OWN_SPARE_LEVELS=slice OWN_SPARE_SLICE_DEF=$(1)

test-own-spares:
	@mkdir -p $(OWN_CASE_DIR)
	@if $(MAKE) --no-print-directory $(call spare_case,$(SPARE_CASE_DEF)) OWN_OUT=$(OWN_CASE_DIR)/spare_clean \
	     > $(OWN_CASE_DIR)/spare_clean.log 2>&1; then echo "case spare_clean: passed, as it must"; \
	 else echo "case spare_clean: failed, log $(OWN_CASE_DIR)/spare_clean.log"; exit 1; fi
	@$(BREAK_SPARES) remove_region $(SPARE_BOX) $(SPARE_CASE_DEF) $(OWN_CASE_DIR)/spare_remove_region.def --lef $(SPARE_LEFS)
	@$(call expect_failure,spare_remove_region,$(call spare_case,$(OWN_CASE_DIR)/spare_remove_region.def),cells beyond. FAIL)
	@$(BREAK_SPARES) flop_in_chain $(SPARE_CASE_DEF) $(OWN_CASE_DIR)/spare_flop_in_chain.def --lef $(SPARE_LEFS)
	@$(call expect_failure,spare_flop_in_chain,$(call spare_case,$(OWN_CASE_DIR)/spare_flop_in_chain.def),_flop: .*joined a chain)
	@$(call expect_failure,spare_free,$(call spare_case,$(SPARE_FREE_DEF)),no spare group in the DEF)
	@$(call expect_failure,spare_missing_def,$(call spare_case,$(OWN_CASE_DIR)/none.def),spare cells: FAIL: FileNotFoundError)
