# ============================================================================
# report.mk
# Datasheet figures from the signed-off layouts
# ============================================================================

.PHONY: report-macro-slack

REPORT_DIR ?= build/reports

# ----------------------------------------------------------------------------
# Line-buffer macro slack
# ----------------------------------------------------------------------------
# The signed-off slice with its sign-off run's SS parasitics. The SDC is read
# without SCAN_EN_FREE, so scan_en is held low as sign-off holds it.
MACRO_SLACK_DB   ?= build/lcf_slice/6_final.odb
MACRO_SLACK_SPEF ?= build/signoff_slice_full/parasitics/SS.spef
MACRO_SLACK_SDC  ?= constraints/lcf_slice.func.sdc

report-macro-slack:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/macro_slack.rpt
	@THREADS=$(OWN_THREADS) CORNER=SS LIB_FILES='$(SLOW_LIB_FILES) $(MACRO_LIBS)' \
	  INPUT_DB=$(MACRO_SLACK_DB) SPEF=$(MACRO_SLACK_SPEF) SDC=$(MACRO_SLACK_SDC) \
	  REPORT=$(REPORT_DIR)/macro_slack.rpt \
	  $(call run_own_pnr,scripts/macro_slack.tcl,$(REPORT_DIR)/macro_slack.log) \
	  || { echo "macro slack: failed, log $(REPORT_DIR)/macro_slack.log"; exit 1; }
	@cat $(REPORT_DIR)/macro_slack.rpt
