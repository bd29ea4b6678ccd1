# ============================================================================
# Makefile
# Holme-LCF build, stage by stage
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME ?= /opt/orfs/flow

include flow/common/kit.mk
include tools/tools.mk
include tools/equiv.mk tools/sim.mk tools/threads.mk
-include flow/lcf_fabric/fabric.mk
-include flow/lcf_fabric/rev2.mk
-include flow/lcf_fabric/rev3.mk
-include flow/lcf_fabric/compact.mk
-include flow/speed_grade.mk
-include flow/handoff.mk
include model/model.mk
include scripts/own_checks.mk
include scripts/report.mk
-include scripts/correlation.mk

.PHONY: FORCE slice-synth slice-floorplan slice-place slice-abstract ci-slice test-ci-checks \
        slice-picture slice-early slice-cts test-withdrawn-macro slice-route slice-eco slice-final slice-gds

# ----------------------------------------------------------------------------
# Slice settings
# ----------------------------------------------------------------------------
SLICE       := lcf_slice
SLICE_DIR   := build/$(SLICE)
SLICE_RTL   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lcf_slice.json"))["files"]))')
SLICE_SDC   := constraints/$(SLICE).func.sdc
SLICE_SHIFT_SDC := constraints/$(SLICE).shift.sdc
SYNTH_RESETS = core_rst_n
SLICE_FLOW  := flow/$(SLICE)
COMMON_TCL  := flow/common/setup.tcl flow/common/procs.tcl flow/common/scan.tcl

STAMPS      := $(SLICE_DIR)/stamps
LOGS        := $(SLICE_DIR)/logs
REPORTS     := $(SLICE_DIR)/reports

# Settings that every layout script reads from the environment
LAYOUT_ENV = SCAN_EN_FREE=1 PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
             SLOW_LIB_FILES='$(SLOW_LIB_FILES)' FAST_LIB_FILES='$(FAST_LIB_FILES)' \
             DONT_USE_CELLS='$(DONT_USE_CELLS)' HOLD_CELLS='$(HOLD_CELLS)' TAP_CELL='$(TAP_CELL)' \
             SCAN_FLOP='$(SCAN_FLOP)' SCAN_OUT_BUFFER='$(PORT_DRIVER)' PORT_BUFFER='$(PORT_DRIVER)' SCAN_NOT_LAST='*stage_1*' \
             DESIGN=$(SLICE) SDC='$(SLICE_SDC)' RESULTS=$(SLICE_DIR) REPORTS=$(REPORTS) \
             ABSTRACT=$(SLICE_DIR)/abstract$(if $(SLICE_PIN_SOURCE), PIN_SOURCE_DEF=$(SLICE_PIN_SOURCE))$(if $(SLICE_LEAF_SINKS), CTS_LEAF_SINKS=$(SLICE_LEAF_SINKS))$(if $(SLICE_SLEW_LIMIT), SLEW_LIMIT_PS=$(SLICE_SLEW_LIMIT))

# A slice keeps the pins of release 1.0's floorplan, from a table written by
# scripts/pin_table.py, or those of another floorplan's DEF.
SLICE_PIN_SOURCE ?= flow/lcf_slice/released_pins.def
SLICE_PIN_FILES   = $(if $(SLICE_PIN_SOURCE),flow/common/copy_pins.tcl $(SLICE_PIN_SOURCE))

# The clock tree starts from the placement, or from a stage between them
SLICE_CTS_FROM ?= $(SLICE_DIR)/3_place.odb

# GDS merge
GDS_SCRIPT      := flow/common/gds.py
GDS_LEFS         = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
GDS_CELLS        = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# The kit has no layout for its fakeram macros, so they stay empty in the
# GDS and sign-off takes them as black boxes.
GDS_ALLOW_EMPTY := fakeram.*
PYTHON_EXE      ?= python3

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage is redone when the content of its inputs changes, not their dates.
# Each stamp holds the sums of the stage's files and its settings, and is
# rewritten only when those differ.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

$(STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) $(SYNTH_SCRIPT) flow/common/kit.mk tools/tools.mk,$(SLOW_LIB_FILES) $(MACRO_LIBS) $(DONT_USE_CELLS))

$(STAMPS)/floorplan.sha: $(SLICE_DIR)/1_synth.v FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(COMMON_TCL) $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_PIN_FILES),$(LAYOUT_ENV))

$(STAMPS)/place.sha: $(SLICE_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(COMMON_TCL) $(SLICE_FLOW)/place.tcl,$(LAYOUT_ENV))

$(STAMPS)/cts.sha: $(SLICE_CTS_FROM) FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(COMMON_TCL) $(SLICE_FLOW)/cts.tcl,$(LAYOUT_ENV))

$(STAMPS)/route.sha: $(SLICE_DIR)/4_cts.odb FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(COMMON_TCL) $(SLICE_FLOW)/route.tcl $(PNR_HOOKS),$(LAYOUT_ENV))

$(STAMPS)/eco.sha: $(SLICE_DIR)/5_route.odb FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(COMMON_TCL) flow/common/eco.tcl $(SLICE_FLOW)/eco.tcl $(PNR_HOOKS),$(LAYOUT_ENV))

# A level may hold its routed slice to a lower slew limit (SLICE_SLEW_ECO, in
# ps) in a stage of its own after the timing ECO; fill then starts from it.
SLICE_SLEW_ECO   ?=
SLICE_FINAL_FROM  = $(if $(SLICE_SLEW_ECO),5_3_slew,5_2_eco)

$(STAMPS)/slew.sha: $(SLICE_DIR)/5_2_eco.odb FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(SLICE_SHIFT_SDC) $(COMMON_TCL) flow/common/eco.tcl $(SLICE_FLOW)/slew.tcl $(PNR_HOOKS) tools/pnr_limits.tcl,$(LAYOUT_ENV) $(SLICE_SLEW_ECO))

$(STAMPS)/final.sha: $(SLICE_DIR)/$(SLICE_FINAL_FROM).odb FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(COMMON_TCL) $(SLICE_FLOW)/final.tcl $(PNR_HOOKS),$(LAYOUT_ENV))

$(STAMPS)/gds.sha: $(SLICE_DIR)/6_final.def FORCE
	$(call content_stamp,$< $(GDS_SCRIPT) $(GDS_CELLS),$(GDS_LEFS) $(GDS_ALLOW_EMPTY))

$(STAMPS)/abstract.sha: $(SLICE_DIR)/6_final.odb FORCE
	$(call content_stamp,$< $(SLICE_SDC) $(COMMON_TCL) $(SLICE_FLOW)/views.tcl $(PNR_HOOKS),$(LAYOUT_ENV))

# ----------------------------------------------------------------------------
# Slice stages
# ----------------------------------------------------------------------------
$(SLICE_DIR)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "synthesis: $(SLICE), log $(LOGS)/1_synth.log"
	@$(call run_synth,$(SLICE),$(SLICE_RTL),$(SLICE_SDC),$@.tmp,$(REPORTS)) > $(LOGS)/1_synth.log 2>&1
	@mv $@.tmp $@

$(SLICE_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "floorplan: log $(LOGS)/2_floorplan.log"
	@$(LAYOUT_ENV) NETLIST=$(SLICE_DIR)/1_synth.v $(call run_pnr,$(SLICE_FLOW)/floorplan.tcl,$(LOGS)/2_floorplan.log)

$(SLICE_DIR)/3_place.odb: $(STAMPS)/place.sha
	@echo "placement: log $(LOGS)/3_place.log"
	@$(LAYOUT_ENV) INPUT_DB=$(SLICE_DIR)/2_floorplan.odb $(call run_pnr,$(SLICE_FLOW)/place.tcl,$(LOGS)/3_place.log)

$(SLICE_DIR)/4_cts.odb: $(STAMPS)/cts.sha
	@echo "clock tree: log $(LOGS)/4_cts.log"
	@$(LAYOUT_ENV) INPUT_DB=$(SLICE_CTS_FROM) $(call run_pnr,$(SLICE_FLOW)/cts.tcl,$(LOGS)/4_cts.log)

$(SLICE_DIR)/5_route.odb: $(STAMPS)/route.sha
	@echo "routing: log $(LOGS)/5_route.log"
	@$(LAYOUT_ENV) INPUT_DB=$(SLICE_DIR)/4_cts.odb $(call run_pnr,$(SLICE_FLOW)/route.tcl,$(LOGS)/5_route.log)

# Timing ECO on the routed database, in both modes at both corners
$(SLICE_DIR)/5_2_eco.odb: $(STAMPS)/eco.sha
	@echo "timing ECO: log $(LOGS)/5_2_eco.log, changes $(REPORTS)/5_2_eco_changes.rpt"
	@$(LAYOUT_ENV) SHIFT_SDC=$(SLICE_SHIFT_SDC) INPUT_DB=$(SLICE_DIR)/5_route.odb \
	  $(call run_pnr,$(SLICE_FLOW)/eco.tcl,$(LOGS)/5_2_eco.log)
	@head -1 $(REPORTS)/5_2_eco_changes.rpt

# Slew ECO, where the level sets a limit of its own
$(SLICE_DIR)/5_3_slew.odb: $(STAMPS)/slew.sha
	@echo "slew ECO: log $(LOGS)/5_3_slew.log, changes $(REPORTS)/5_3_slew_changes.rpt"
	@$(LAYOUT_ENV) SHIFT_SDC=$(SLICE_SHIFT_SDC) SLEW_ECO_PS=$(SLICE_SLEW_ECO) INPUT_DB=$(SLICE_DIR)/5_2_eco.odb \
	  $(call run_pnr,$(SLICE_FLOW)/slew.tcl,$(LOGS)/5_3_slew.log)
	@grep '^slew ECO:' $(LOGS)/5_3_slew.log; head -1 $(REPORTS)/5_3_slew_changes.rpt

$(SLICE_DIR)/6_final.odb: $(STAMPS)/final.sha
	@echo "fill and final checks: log $(LOGS)/6_final.log"
	@$(LAYOUT_ENV) INPUT_DB=$(SLICE_DIR)/$(SLICE_FINAL_FROM).odb $(call run_pnr,$(SLICE_FLOW)/final.tcl,$(LOGS)/6_final.log)

$(SLICE_DIR)/6_final.gds: $(STAMPS)/gds.sha
	@echo "GDS: log $(LOGS)/6_gds.log"
	@GDS_TOP=$(SLICE) GDS_DEF=$(SLICE_DIR)/6_final.def GDS_LEFS='$(GDS_LEFS)' GDS_CELLS='$(GDS_CELLS)' \
	  GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' GDS_OUT=$@.tmp $(PYTHON_EXE) $(GDS_SCRIPT) > $(LOGS)/6_gds.log 2>&1
	@mv $@.tmp $@

# The views are written from the routed and filled slice, a corner a session.
$(SLICE_DIR)/abstract/lcf_slice_slow.lib: $(STAMPS)/abstract.sha
	@echo "views: logs $(LOGS)/6_views_*.log"
	@$(LAYOUT_ENV) LCF_VIEW=1 CORNERS=slow INPUT_DB=$(SLICE_DIR)/6_final.odb \
	  $(call run_pnr,$(SLICE_FLOW)/views.tcl,$(LOGS)/6_views_slow.log)
	@$(LAYOUT_ENV) LCF_VIEW=1 CORNERS=fast INPUT_DB=$(SLICE_DIR)/6_final.odb \
	  $(call run_pnr,$(SLICE_FLOW)/views.tcl,$(LOGS)/6_views_fast.log)

$(SLICE_DIR)/2_floorplan.def: $(SLICE_DIR)/2_floorplan.odb ;
$(SLICE_DIR)/3_place.def: $(SLICE_DIR)/3_place.odb ;
$(SLICE_DIR)/6_final.def: $(SLICE_DIR)/6_final.odb ;

slice-synth:     $(SLICE_DIR)/1_synth.v
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-place:     $(SLICE_DIR)/3_place.odb
slice-cts:       $(SLICE_DIR)/4_cts.odb
slice-route:     $(SLICE_DIR)/5_route.odb
slice-eco:       $(SLICE_DIR)/5_2_eco.odb
slice-final:     $(SLICE_DIR)/6_final.odb
slice-gds:       $(SLICE_DIR)/6_final.gds
slice-abstract:  $(SLICE_DIR)/abstract/lcf_slice_slow.lib

include flow/spares.mk

# ----------------------------------------------------------------------------
# Testbench copies
# ----------------------------------------------------------------------------
# The released testbench stays as it is. The runs added since are a patch,
# applied here to a copy for both levels and in revision 2's sources after
# its own bench patch.
BENCH_SRC     := build/bench_src
BENCH_PATCHES := eco/05_bench_mends.patch eco/06_bench_credit_pair.patch eco/07_bench_survivors.patch
BENCH_COPIED  := $(sort $(wildcard tb/*.sv tb/*/*.sv tb/*/*.svh))

.PHONY: bench-sources

$(BENCH_SRC)/stamps/sources.sha: FORCE
	$(call content_stamp,$(BENCH_COPIED) $(BENCH_PATCHES),$(BENCH_PATCHES))

$(BENCH_SRC)/applied.txt: $(BENCH_SRC)/stamps/sources.sha
	@rm -rf $(BENCH_SRC)/tb
	@cp --parents $(BENCH_COPIED) $(BENCH_SRC)/
	@rm -f $@.tmp
	@for p in $(BENCH_PATCHES); do \
	  patch -d $(BENCH_SRC) -p1 --no-backup-if-mismatch -s < $$p || { echo "bench: $$p does not apply"; exit 1; }; \
	  echo "$$p" >> $@.tmp; \
	done
	@mv $@.tmp $@
	@echo "bench sources: $(words $(BENCH_PATCHES)) patches applied in $(BENCH_SRC)"

bench-sources: $(BENCH_SRC)/applied.txt

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# The slice through global placement, then the checks on the placed layout:
# constraints that match nothing, unconstrained endpoints, macro placement
# and supply pins. Any finding fails the build.
ci-slice: slice-place
	@echo "checks: log $(LOGS)/ci_checks.log"
	@$(LAYOUT_ENV) INPUT_DB=$(SLICE_DIR)/3_place.odb \
	  $(call run_pnr,flow/common/checks.tcl,$(LOGS)/ci_checks.log)

# Constraints and taps of the placed slice, in every mode and corner
slice-early: $(SLICE_DIR)/3_place.def
	signoff run signoff/$(SLICE).toml --early $<

# Each case breaks the constraints or the layout, and the checks must fail.
CHECK_CASES := tests/cases/ci_checks

test-ci-checks: slice-place
	@for case in unmatched.sdc unconstrained.sdc macro_overlap.tcl open_supply.tcl; do \
	  case_env="SDC=$(SLICE_SDC)"; \
	  case $$case in *.sdc) case_env="SDC=$(CHECK_CASES)/$$case";; *) case_env="$$case_env CHECK_EDIT=$(CHECK_CASES)/$$case";; esac; \
	  if env $(LAYOUT_ENV) $$case_env INPUT_DB=$(SLICE_DIR)/3_place.odb \
	       $(call run_pnr,flow/common/checks.tcl,$(LOGS)/ci_case_$$case.log); then \
	    echo "check case $$case: passed, but must fail"; exit 1; \
	  else \
	    echo "check case $$case: failed as it must"; grep -m3 '^finding' $(LOGS)/ci_case_$$case.log; \
	  fi; \
	done

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURE_DEF ?= $(SLICE_DIR)/3_place.def
PICTURE     ?= $(SLICE_DIR)/3_place.png

# Cells show only at a fine resolution, so the picture is drawn large and
# then scaled down to 500 pixels across.
slice-picture: $(PICTURE_DEF)
	@PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
	  PICTURE_DEF=$(PICTURE_DEF) PICTURE=$(PICTURE).large.png $(VIEWER) flow/common/picture.tcl \
	  > $(LOGS)/picture.log 2>&1
	@convert $(PICTURE).large.png -resize 500x -colors 64 $(PICTURE)
	@rm $(PICTURE).large.png
	@echo "picture: $(PICTURE)"


# An instance of the withdrawn 256x64 memory must fail both links.
WITHDRAWN_CASE := tests/cases/withdrawn/old_bank.v

test-withdrawn-macro:
	@mkdir -p $(LOGS) $(SLICE_DIR)/withdrawn
	@if $(call run_synth,old_bank,$(WITHDRAWN_CASE),/dev/null,$(SLICE_DIR)/withdrawn/old_bank.v,$(SLICE_DIR)/withdrawn) \
	     > $(LOGS)/withdrawn_synth.log 2>&1; then \
	  echo "withdrawn macro: synthesis linked it, but must fail"; exit 1; \
	else echo "withdrawn macro: synthesis failed as it must"; fi
	@if $(LAYOUT_ENV) DESIGN=old_bank NETLIST=$(WITHDRAWN_CASE) SDC=/dev/null \
	     $(call run_pnr,flow/common/setup.tcl,$(LOGS)/withdrawn_link.log); then \
	  echo "withdrawn macro: layout linked it, but must fail"; exit 1; \
	else echo "withdrawn macro: layout link failed as it must"; fi

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# The testbench copy and the patched sources of revisions 2 and 3 come
# first, since the sign-off configurations read them and no layout target
# needs the testbench. Each level is then rebuilt to GDS, revision 2 on the
# released fabric, the compact derivative from revision 2's sources, the
# 1 GHz grade's slice and top after them, then the grade's base with spare
# cells and revision 3 on the base's routed top. The sign-off command judges the three slices
# side by side, then the six tops two at a time: two fabric runs took up to
# 41.9 GB of the machine's 47 GB (run 067), so a third does not fit. The
# project's own checks follow on the six fabric layouts. A release passes
# --release, which fails on any open item.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 15

.PHONY: signoff release
signoff:
	$(MAKE) bench-sources rev2-sources rev3-sources
	$(MAKE) slice-gds slice-abstract
	$(MAKE) fabric-gds fabric-views
	$(MAKE) rev2-gds rev2-report
	$(MAKE) compact-gds
	$(MAKE) slice-1ghz-gds slice-1ghz-abstract
	$(MAKE) fabric-1ghz-gds fabric-1ghz-views
	$(MAKE) slice-spare-gds slice-spare-abstract
	$(MAKE) fabric-spare-gds fabric-spare-views
	$(MAKE) rev3-gds rev3-synth rev3-report
	@status=0; \
	for set in "lcf_slice:signoff_slice_full lcf_slice_1ghz:signoff_slice_1ghz_full lcf_slice_1ghz_spare:signoff_slice_1ghz_spare_full" \
	           "lcf_fabric:signoff_fabric_full lcf_fabric_rev2:signoff_rev2_full" \
	           "lcf_fabric_compact:signoff_compact_full lcf_fabric_1ghz:signoff_fabric_1ghz_full" \
	           "lcf_fabric_1ghz_spare:signoff_fabric_1ghz_spare_full lcf_fabric_1ghz_rev3:signoff_fabric_1ghz_rev3_full"; do \
	  pids=""; jobs=$$(( $(SIGNOFF_JOBS) / $$(echo $$set | wc -w) )); \
	  for run in $$set; do \
	    signoff run signoff/$${run%%:*}.toml -j $$jobs $(SIGNOFF_FLAGS) --out build/$${run#*:} \
	      > build/$${run#*:}.txt 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for run in $$set; do cat build/$${run#*:}.txt; done; \
	done; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-rev2 || status=1; \
	$(MAKE) --no-print-directory own-checks-compact || status=1; \
	$(MAKE) --no-print-directory own-checks-1ghz || status=1; \
	$(MAKE) --no-print-directory own-checks-spare || status=1; \
	$(MAKE) --no-print-directory own-checks-rev3 || status=1; \
	exit $$status

release:
	@status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
