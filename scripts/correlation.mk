# ============================================================================
# correlation.mk
# Flow extraction against sign-off's, on the routed top and slice
# ============================================================================

.PHONY: correlation

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Sign-off's SS and FF files hold the same RC set, so one serves both corners.
CORRELATION_DIR     ?= build/correlation
CORRELATION_DB      ?= build/lcf_fabric_compact/6_final.odb
CORRELATION_DEF     ?= $(CORRELATION_DB:.odb=.def)
CORRELATION_SPEF    ?= build/signoff_compact_full/parasitics/SS.spef
CORRELATION_SDC     ?= constraints/lcf_fabric.func.sdc
CORRELATION_THREADS := 4

# The slice views that the top's sessions read, and the slice's own
# comparison, which CORRELATION_SLICE=0 leaves out
CORRELATION_SLICE_VIEWS ?= build/lcf_slice/abstract
CORRELATION_SLICE      ?= 1
CORRELATION_SLICE_DB   ?= build/lcf_slice/6_final.odb
CORRELATION_SLICE_SPEF ?= build/signoff_slice_full/parasitics/SS.spef
CORRELATION_SLICE_SDC  ?= constraints/lcf_slice.func.sdc

CORRELATION_PATHS     := slice u_slice_0/core_clk divider clock_tap_divider/A
CORRELATION_SINKS     := u_slice_*/core_clk clock_tap_divider/A
CORRELATION_TAPS      := clock_tap_*/A
CORRELATION_HOLD_PORT := cop_rsp_valid[3]

CORRELATION_CUT_NOTE := An earlier run of this comparison on build/lcf_fabric_compact/6_final.odb extracted a \
  second time with the cut resistances of the kit setRC.tcl (V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 \
  ohm per cut) set on the cut layers, and no net changed in resistance (0 of 40026), so that extraction was dropped.

# ----------------------------------------------------------------------------
# Sets of parasitics and settings
# ----------------------------------------------------------------------------
# Sign-off's parasitics come first, as the reference of every table. The
# flow_cell and flow_net sessions fit a cell or net derate on the clock
# trunk to sign-off's session of their corner. flow_net is the setting,
# since the layout flow derates the same nets. flow_grade sets the fixed
# factors of a grade's settings file, as its layout flow does.
CORRELATION_SETS          := signoff flow flow_cell flow_cell_again flow_net flow_net_again flow_grade
CORRELATION_SETTING       := flow_net
CORRELATION_SETTINGS_FILE ?= flow/lcf_fabric_1ghz/settings.tcl

# A net derate scales each load's own wire delay, while sign-off's lumped
# wire adds about the same delay at every load, so no factor fits both
# slices on one H-tree net: the best fit left 2.1 ps on the 1 GHz top and
# the grade's fixed factors 3.2 ps, from 17.4 ps without them (run 063).
# The limit is 3.5 ps, about one H-tree leaf's wire delay.
CORRELATION_TOLERANCE := 3.5

set_spef    = $(if $(filter signoff,$(1)),$(CORRELATION_SPEF),$(CORRELATION_DIR)/flow.spef)
set_fitted  = $(filter flow_cell% flow_net%,$(1))
set_options = $(if $(call set_fitted,$(1)),CALIBRATE_TO=$(CORRELATION_DIR)/timing_$(2)_signoff.txt \
                SETTING_KIND=$(word 2,$(subst _, ,$(1))) SETTING_OUT=$(CORRELATION_DIR)/setting_$(2)_$(subst _again,,$(1)).tcl) \
              $(if $(filter flow_grade,$(1)),DERATE_SETTINGS='flow/lcf_fabric/settings.tcl $(CORRELATION_SETTINGS_FILE)' \
                DERATE_PROCS=flow/common/eco.tcl) \
              $(if $(filter %_again flow_grade,$(1)),SDC_AGAIN=1)

correlation_slice_view = $(CORRELATION_SLICE_VIEWS)/lcf_slice_$(if $(filter SS,$(1)),slow,fast).lib
correlation_slice_on   = $(filter-out 0,$(CORRELATION_SLICE))

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# $(1) database, $(2) SPEF written, $(3) log, $(4) more settings
correlation_extract = THREADS=$(CORRELATION_THREADS) STEP=extract PLATFORM_DIR='$(PLATFORM_DIR)' \
                      PNR_HOOKS=$(PNR_HOOKS) INPUT_DB=$(1) SPEF_OUT=$(2) $(4) \
                      $(call run_own_pnr,scripts/parasitic_correlation.tcl,$(3))

correlation_slice_extract = \
  $(call correlation_extract,$(CORRELATION_SLICE_DB),$(CORRELATION_DIR)/slice_flow.spef,$(CORRELATION_DIR)/slice_extract.log) \
    || { echo "correlation: slice extraction failed, log $(CORRELATION_DIR)/slice_extract.log"; exit 1; };

# $(1) corner, $(2) set. The base settings file sources FABRIC_SETTINGS,
# which would stack a second derivative on the one named here.
correlation_timing = env -u SCAN_EN_FREE -u FABRIC_SETTINGS THREADS=$(CORRELATION_THREADS) STEP=timing CORNER=$(1) \
                     PLATFORM_DIR='$(PLATFORM_DIR)' LIB_FILES='$(call corner_libs,$(1)) $(call correlation_slice_view,$(1))' \
                     INPUT_DB=$(CORRELATION_DB) SPEF=$(call set_spef,$(2)) SDC=$(CORRELATION_SDC) \
                     CLOCK_SINKS='$(CORRELATION_PATHS)' SETTING_SINKS='$(CORRELATION_SINKS)' \
                     TAP_PINS='$(CORRELATION_TAPS)' HOLD_PORT='$(CORRELATION_HOLD_PORT)' $(call set_options,$(2),$(1)) \
                     RESULTS=$(CORRELATION_DIR)/timing_$(1)_$(2).txt \
                     $(call run_own_pnr,scripts/parasitic_correlation.tcl,$(CORRELATION_DIR)/timing_$(1)_$(2).log)

# $(1) corner, $(2) signoff or flow
correlation_slice = env -u SCAN_EN_FREE THREADS=$(CORRELATION_THREADS) STEP=slice CORNER=$(1) \
                    PLATFORM_DIR='$(PLATFORM_DIR)' LIB_FILES='$(call corner_libs,$(1))' \
                    INPUT_DB=$(CORRELATION_SLICE_DB) SDC=$(CORRELATION_SLICE_SDC) \
                    SPEF=$(if $(filter signoff,$(2)),$(CORRELATION_SLICE_SPEF),$(CORRELATION_DIR)/slice_flow.spef) \
                    RESULTS=$(CORRELATION_DIR)/slice_$(1)_$(2).txt \
                    $(call run_own_pnr,scripts/parasitic_correlation.tcl,$(CORRELATION_DIR)/slice_$(1)_$(2).log)

# ----------------------------------------------------------------------------
# Correlation
# ----------------------------------------------------------------------------
correlation:
	@mkdir -p $(CORRELATION_DIR)
	@rm -f $(CORRELATION_DIR)/report.txt $(CORRELATION_DIR)/flow.spef $(CORRELATION_DIR)/slice_flow.spef \
	  $(CORRELATION_DIR)/timing_*.txt $(CORRELATION_DIR)/slice_*.txt $(CORRELATION_DIR)/setting_*.tcl
	@start=$$(date +%s); \
	$(call correlation_extract,$(CORRELATION_DB),$(CORRELATION_DIR)/flow.spef,$(CORRELATION_DIR)/extract.log,STRAP_RC=1) \
	  || { echo "correlation: top extraction failed, log $(CORRELATION_DIR)/extract.log"; exit 1; }; \
	$(if $(correlation_slice_on),$(correlation_slice_extract)) \
	echo "correlation: extracted in $$(( $$(date +%s) - start )) s"
	@start=$$(date +%s); \
	$(foreach corner,SS FF,$(foreach set,$(CORRELATION_SETS), \
	  $(call correlation_timing,$(corner),$(set)) \
	    || { echo "correlation: $(corner) timing on $(set) failed, log $(CORRELATION_DIR)/timing_$(corner)_$(set).log"; exit 1; };)) \
	$(foreach corner,$(if $(correlation_slice_on),SS FF),$(foreach set,signoff flow, \
	  $(call correlation_slice,$(corner),$(set)) \
	    || { echo "correlation: slice $(corner) timing on $(set) failed, log $(CORRELATION_DIR)/slice_$(corner)_$(set).log"; exit 1; };)) \
	echo "correlation: timed in $$(( $$(date +%s) - start )) s"
	@python3 scripts/spef_compare.py --reference signoff=$(CORRELATION_SPEF) --spef flow=$(CORRELATION_DIR)/flow.spef \
	  --def $(CORRELATION_DEF) --lef $(TECH_LEF) --layers-csv $(CORRELATION_DIR)/net_layers.csv \
	  --note '$(strip $(CORRELATION_CUT_NOTE))' \
	  $(foreach corner,SS FF,$(foreach set,$(CORRELATION_SETS), \
	    --timing $(corner):$(set)=$(CORRELATION_DIR)/timing_$(corner)_$(set).txt)) \
	  --stages signoff,flow --setting $(CORRELATION_SETTING) --bare flow --tolerance $(CORRELATION_TOLERANCE) \
	  $(if $(correlation_slice_on),$(foreach corner,SS FF,$(foreach set,signoff flow, \
	    --slice-timing $(corner):$(set)=$(CORRELATION_DIR)/slice_$(corner)_$(set).txt)) \
	  --slice-db $(CORRELATION_SLICE_DB)) --report $(CORRELATION_DIR)/report.txt
