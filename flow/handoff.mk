# ============================================================================
# handoff.mk
# Hand-off views of both levels for chip integration
# ============================================================================

.PHONY: handoff test-handoff

include tools/handoff.mk

HANDOFF         := build/handoff
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF

HANDOFF_SS_LIBS := $(SLOW_LIB_FILES)
HANDOFF_TT_LIBS := $(call cell_libs,LVT,TT) $(call logic_libs,SLVT,TT)
HANDOFF_FF_LIBS := $(FAST_LIB_FILES)

# The fabric reads the slice's handed-off views, the slice its memories.
# Revision 2 of the fabric and the compact derivative are handed off beside
# revision 1 under their own names, with the fabric's design name and
# constraints. The 1 GHz grade keeps the design names, has constraints of
# its own, and its top reads the grade's slice. The grade's base with spare
# cells and its revision 3 read the grade's constraints, and both tops read
# the base's slice.
# $(1) level, $(2) corner
handoff_design      = $(patsubst %_1ghz,%,$(patsubst %_compact,%,$(patsubst %_rev2,%,$(patsubst %_spare,%,$(patsubst %_rev3,%,$(1))))))
handoff_constraints = $(if $(filter %_1ghz %_1ghz_spare %_1ghz_rev3,$(1)),$(patsubst %_spare,%,$(patsubst %_rev3,%,$(1))),$(call handoff_design,$(1)))
handoff_slice       = $(if $(filter %_1ghz_spare %_1ghz_rev3,$(1)),lcf_slice_1ghz_spare,$(if $(filter %_1ghz,$(1)),lcf_slice_1ghz,lcf_slice))
handoff_libs = $(HANDOFF_$(2)_LIBS) $(if $(filter lcf_fabric%,$(1)),$(HANDOFF)/$(call handoff_slice,$(1)).$(2).lib,$(MACRO_LIBS))
handoff_lefs = $(CELL_LEFS) $(if $(filter lcf_fabric%,$(1)),$(HANDOFF)/$(call handoff_slice,$(1)).lef,$(MACRO_LEFS))

# ----------------------------------------------------------------------------
# Signed-off files, copied as they are
# ----------------------------------------------------------------------------
# The slice's LEF, Liberty and GDS are the files that the fabric's sign-off
# read. Sign-off extracts once and times every corner with that one SPEF.
HANDOFF_FILES := lcf_slice.lef=build/lcf_fabric/lcf_slice.lef \
                 lcf_slice.SS.lib=build/lcf_slice/abstract/lcf_slice_slow.lib \
                 lcf_slice.TT.lib=build/lcf_fabric/lcf_slice_typical.lib \
                 lcf_slice.FF.lib=build/lcf_slice/abstract/lcf_slice_fast.lib \
                 lcf_slice.gds=build/lcf_slice/6_final.gds \
                 lcf_slice.v=build/lcf_slice/6_final.v \
                 lcf_slice.spef=build/signoff_slice_full/parasitics/SS.spef \
                 lcf_fabric.gds=build/lcf_fabric/6_final.gds \
                 lcf_fabric.v=build/lcf_fabric/6_final.v \
                 lcf_fabric.spef=build/signoff_fabric_full/parasitics/SS.spef \
                 lcf_fabric_rev2.gds=build/lcf_fabric_rev2/6_final.gds \
                 lcf_fabric_rev2.v=build/lcf_fabric_rev2/6_final.v \
                 lcf_fabric_rev2.spef=build/signoff_rev2_full/parasitics/SS.spef \
                 lcf_fabric_compact.gds=build/lcf_fabric_compact/6_final.gds \
                 lcf_fabric_compact.v=build/lcf_fabric_compact/6_final.v \
                 lcf_fabric_compact.spef=build/signoff_compact_full/parasitics/SS.spef \
                 lcf_slice_1ghz.lef=build/lcf_fabric_1ghz/lcf_slice.lef \
                 lcf_slice_1ghz.SS.lib=build/lcf_slice_1ghz/abstract/lcf_slice_slow.lib \
                 lcf_slice_1ghz.TT.lib=build/lcf_fabric_1ghz/lcf_slice_typical.lib \
                 lcf_slice_1ghz.FF.lib=build/lcf_slice_1ghz/abstract/lcf_slice_fast.lib \
                 lcf_slice_1ghz.gds=build/lcf_slice_1ghz/6_final.gds \
                 lcf_slice_1ghz.v=build/lcf_slice_1ghz/6_final.v \
                 lcf_slice_1ghz.spef=build/signoff_slice_1ghz_full/parasitics/SS.spef \
                 lcf_fabric_1ghz.gds=build/lcf_fabric_1ghz/6_final.gds \
                 lcf_fabric_1ghz.v=build/lcf_fabric_1ghz/6_final.v \
                 lcf_fabric_1ghz.spef=build/signoff_fabric_1ghz_full/parasitics/SS.spef \
                 lcf_slice_1ghz_spare.lef=build/lcf_fabric_1ghz_spare/lcf_slice.lef \
                 lcf_slice_1ghz_spare.SS.lib=build/lcf_slice_1ghz_spare/abstract/lcf_slice_slow.lib \
                 lcf_slice_1ghz_spare.TT.lib=build/lcf_fabric_1ghz_spare/lcf_slice_typical.lib \
                 lcf_slice_1ghz_spare.FF.lib=build/lcf_slice_1ghz_spare/abstract/lcf_slice_fast.lib \
                 lcf_slice_1ghz_spare.gds=build/lcf_slice_1ghz_spare/6_final.gds \
                 lcf_slice_1ghz_spare.v=build/lcf_slice_1ghz_spare/6_final.v \
                 lcf_slice_1ghz_spare.spef=build/signoff_slice_1ghz_spare_full/parasitics/SS.spef \
                 lcf_fabric_1ghz_spare.gds=build/lcf_fabric_1ghz_spare/6_final.gds \
                 lcf_fabric_1ghz_spare.v=build/lcf_fabric_1ghz_spare/6_final.v \
                 lcf_fabric_1ghz_spare.spef=build/signoff_fabric_1ghz_spare_full/parasitics/SS.spef \
                 lcf_fabric_1ghz_rev3.gds=build/lcf_fabric_1ghz_rev3/6_final.gds \
                 lcf_fabric_1ghz_rev3.v=build/lcf_fabric_1ghz_rev3/6_final.v \
                 lcf_fabric_1ghz_rev3.spef=build/signoff_fabric_1ghz_rev3_full/parasitics/SS.spef

handoff_source = $(patsubst $(1)=%,%,$(filter $(1)=%,$(HANDOFF_FILES)))
HANDOFF_COPIES := $(foreach pair,$(HANDOFF_FILES),$(HANDOFF)/$(firstword $(subst =, ,$(pair))))

# No rule here depends on a stage's file, so no layout stage can start. A
# missing file fails by name.
define handoff_copy
	@test -f $(1) || { echo "handoff: $(1) is missing"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(1) $@ || cp $(1) $@
	@cmp $(1) $@
endef

$(filter-out %.spef,$(HANDOFF_COPIES)): FORCE
	$(call handoff_copy,$(call handoff_source,$(@F)))

# One SPEF stands for all three corners only while sign-off's are the same.
$(filter %.spef,$(HANDOFF_COPIES)): FORCE
	$(call handoff_copy,$(call handoff_source,$(@F)))
	@for corner in TT FF; do \
	  cmp -s $(call handoff_source,$(@F)) $(dir $(call handoff_source,$(@F)))$$corner.spef || \
	    { echo "handoff: $(call handoff_source,$(@F)) and $$corner.spef differ, so each corner needs its own SPEF"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Stand-alone SDC, a file per level, mode and corner
# ----------------------------------------------------------------------------
HANDOFF_STAMP_FILES = build/$*/6_final.odb constraints/$(call handoff_constraints,$*).func.sdc \
                      constraints/$(call handoff_constraints,$*).shift.sdc flow/handoff/sdc.tcl /opt/signoff/sdc.tcl

$(HANDOFF)/stamps/%.sha: FORCE
	@test -f build/$*/6_final.odb || { echo "handoff: build/$*/6_final.odb is missing"; exit 1; }
	$(call content_stamp,$(HANDOFF_STAMP_FILES),$(HANDOFF_SS_LIBS) $(HANDOFF_TT_LIBS) $(HANDOFF_FF_LIBS))

handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1).$(mode).$(corner).sdc))

# $(1) level, $(2) mode, $(3) corner, $(4) libraries
define handoff_sdc
	@echo "handoff: $(1).$(2).$(3).sdc, log $(HANDOFF_LOGS)/$(1).$(2).$(3).sdc.log"
	@CORNER=$(3) MODE=$(2) DESIGN=$(call handoff_design,$(1)) LIBS='$(4)' INPUT_DB=build/$(1)/6_final.odb SPEF=$(HANDOFF)/$(1).spef \
	  SDC=constraints/$(call handoff_constraints,$(1)).$(2).sdc OUTPUT=$(HANDOFF)/$(1).$(2).$(3).sdc \
	  $(call run_pnr,flow/handoff/sdc.tcl,$(HANDOFF_LOGS)/$(1).$(2).$(3).sdc.log)

endef

$(call handoff_sdc_files,lcf_slice) &: $(HANDOFF)/stamps/lcf_slice.sha $(HANDOFF)/lcf_slice.spef
	@mkdir -p $(HANDOFF_LOGS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,lcf_slice,$(mode),$(corner),$(call handoff_libs,lcf_slice,$(corner)))))

# The fabric's sessions run one after the other, for their memory.
$(call handoff_sdc_files,lcf_fabric) &: $(HANDOFF)/stamps/lcf_fabric.sha $(HANDOFF)/lcf_fabric.spef \
                                        $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lcf_slice.$(corner).lib)
	@mkdir -p $(HANDOFF_LOGS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,lcf_fabric,$(mode),$(corner),$(call handoff_libs,lcf_fabric,$(corner)))))

$(call handoff_sdc_files,lcf_fabric_rev2) &: $(HANDOFF)/stamps/lcf_fabric_rev2.sha $(HANDOFF)/lcf_fabric_rev2.spef \
                                             $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lcf_slice.$(corner).lib)
	@mkdir -p $(HANDOFF_LOGS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,lcf_fabric_rev2,$(mode),$(corner),$(call handoff_libs,lcf_fabric_rev2,$(corner)))))

$(call handoff_sdc_files,lcf_fabric_compact) &: $(HANDOFF)/stamps/lcf_fabric_compact.sha $(HANDOFF)/lcf_fabric_compact.spef \
                                                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lcf_slice.$(corner).lib)
	@mkdir -p $(HANDOFF_LOGS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,lcf_fabric_compact,$(mode),$(corner),$(call handoff_libs,lcf_fabric_compact,$(corner)))))

$(call handoff_sdc_files,lcf_slice_1ghz) &: $(HANDOFF)/stamps/lcf_slice_1ghz.sha $(HANDOFF)/lcf_slice_1ghz.spef
	@mkdir -p $(HANDOFF_LOGS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,lcf_slice_1ghz,$(mode),$(corner),$(call handoff_libs,lcf_slice_1ghz,$(corner)))))

$(call handoff_sdc_files,lcf_fabric_1ghz) &: $(HANDOFF)/stamps/lcf_fabric_1ghz.sha $(HANDOFF)/lcf_fabric_1ghz.spef \
                                             $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lcf_slice_1ghz.$(corner).lib)
	@mkdir -p $(HANDOFF_LOGS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,lcf_fabric_1ghz,$(mode),$(corner),$(call handoff_libs,lcf_fabric_1ghz,$(corner)))))

$(call handoff_sdc_files,lcf_slice_1ghz_spare) &: $(HANDOFF)/stamps/lcf_slice_1ghz_spare.sha $(HANDOFF)/lcf_slice_1ghz_spare.spef
	@mkdir -p $(HANDOFF_LOGS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,lcf_slice_1ghz_spare,$(mode),$(corner),$(call handoff_libs,lcf_slice_1ghz_spare,$(corner)))))

$(call handoff_sdc_files,lcf_fabric_1ghz_spare) &: $(HANDOFF)/stamps/lcf_fabric_1ghz_spare.sha $(HANDOFF)/lcf_fabric_1ghz_spare.spef \
                                                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lcf_slice_1ghz_spare.$(corner).lib)
	@mkdir -p $(HANDOFF_LOGS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,lcf_fabric_1ghz_spare,$(mode),$(corner),$(call handoff_libs,lcf_fabric_1ghz_spare,$(corner)))))

$(call handoff_sdc_files,lcf_fabric_1ghz_rev3) &: $(HANDOFF)/stamps/lcf_fabric_1ghz_rev3.sha $(HANDOFF)/lcf_fabric_1ghz_rev3.spef \
                                                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lcf_slice_1ghz_spare.$(corner).lib)
	@mkdir -p $(HANDOFF_LOGS)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,lcf_fabric_1ghz_rev3,$(mode),$(corner),$(call handoff_libs,lcf_fabric_1ghz_rev3,$(corner)))))

# ----------------------------------------------------------------------------
# Abstracts of the derivative's and the grade's tops
# ----------------------------------------------------------------------------
# Chip integration places any of these tops by its outline and pins.
HANDOFF_TOP_LEFS := lcf_fabric_compact lcf_fabric_1ghz lcf_fabric_1ghz_spare lcf_fabric_1ghz_rev3

$(foreach level,$(HANDOFF_TOP_LEFS),$(HANDOFF)/$(level).lef): $(HANDOFF)/%.lef: $(HANDOFF)/stamps/%.sha flow/handoff/abstract.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $*.lef, log $(HANDOFF_LOGS)/$*.lef.log"
	@INPUT_DB=build/$*/6_final.odb OUTPUT=$@.tmp \
	  $(call run_pnr,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/$*.lef.log)
	@grep -q '^MACRO lcf_fabric$$' $@.tmp || { echo "handoff: $@ has no macro lcf_fabric"; exit 1; }
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Load check
# ----------------------------------------------------------------------------
# Each SDC is read once with the handed-off netlist and SPEF. Any warning or
# error while it is read, or a session that stops, fails the check.

# $(1) level, $(2) SDC, $(3) corner, $(4) summary
define handoff_check
	@log=$(HANDOFF_LOGS)/$(notdir $(2)).load.log; status=read; \
	  LIBS='$(call handoff_libs,$(1),$(3))' TECH_LEF='$(TECH_LEF)' LEFS='$(call handoff_lefs,$(1))' \
	    NETLIST=$(HANDOFF)/$(1).v DESIGN=$(call handoff_design,$(1)) SPEF=$(HANDOFF)/$(1).spef CORNER=$(3) SDC=$(2) \
	    $(call run_pnr,flow/handoff/load.tcl,$$log) || status=failed; \
	  grep -q '^handoff: sdc end' $$log || status=failed; \
	  count=$$(sed -n '/^handoff: sdc begin/,/^handoff: sdc end/p' $$log | grep -c -E '$(PNR_MESSAGE)'); \
	  printf '%-26s %-3s %-7s %s warnings\n' $(notdir $(2)) $(3) $$status $$count | tee -a $(4)

endef

$(HANDOFF)/%.sdc_check.log: $(HANDOFF)/%.v $(HANDOFF)/%.spef
	@rm -f $@ $@.failed
	$(foreach sdc,$(filter %.sdc,$^),$(call handoff_check,$*,$(sdc),$(word 3,$(subst ., ,$(notdir $(sdc)))),$@.new))
	@if grep -q -v -E ' read +0 warnings$$' $@.new; then mv $@.new $@.failed; echo "handoff: SDC load check failed, see $@.failed"; exit 1; fi
	@mv $@.new $@

$(HANDOFF)/lcf_slice.sdc_check.log: $(call handoff_sdc_files,lcf_slice) $(HANDOFF)/lcf_slice.SS.lib
$(HANDOFF)/lcf_fabric.sdc_check.log: $(call handoff_sdc_files,lcf_fabric) $(HANDOFF)/lcf_slice.lef
$(HANDOFF)/lcf_fabric_rev2.sdc_check.log: $(call handoff_sdc_files,lcf_fabric_rev2) $(HANDOFF)/lcf_slice.lef
$(HANDOFF)/lcf_fabric_compact.sdc_check.log: $(call handoff_sdc_files,lcf_fabric_compact) $(HANDOFF)/lcf_slice.lef
$(HANDOFF)/lcf_slice_1ghz.sdc_check.log: $(call handoff_sdc_files,lcf_slice_1ghz) $(HANDOFF)/lcf_slice_1ghz.SS.lib
$(HANDOFF)/lcf_fabric_1ghz.sdc_check.log: $(call handoff_sdc_files,lcf_fabric_1ghz) $(HANDOFF)/lcf_slice_1ghz.lef
$(HANDOFF)/lcf_slice_1ghz_spare.sdc_check.log: $(call handoff_sdc_files,lcf_slice_1ghz_spare) $(HANDOFF)/lcf_slice_1ghz_spare.SS.lib
$(HANDOFF)/lcf_fabric_1ghz_spare.sdc_check.log: $(call handoff_sdc_files,lcf_fabric_1ghz_spare) $(HANDOFF)/lcf_slice_1ghz_spare.lef
$(HANDOFF)/lcf_fabric_1ghz_rev3.sdc_check.log: $(call handoff_sdc_files,lcf_fabric_1ghz_rev3) $(HANDOFF)/lcf_slice_1ghz_spare.lef

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Every spare of the base at each level, by instance, kind and location, and
# which of the top's revision 3 uses, for chip ECO work
HANDOFF_SPARE_LISTS := $(HANDOFF)/lcf_slice_1ghz_spare.spares.txt $(HANDOFF)/lcf_fabric_1ghz_spare.spares.txt \
                       $(HANDOFF)/lcf_fabric_1ghz_rev3.spares.txt

$(HANDOFF)/%.spares.txt: build/%/6_final.def scripts/spare_list.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/spare_list.py --def $< $(addprefix --lef ,$(CELL_LEFS)) \
	  $(if $(wildcard build/$*/rev3_used_spares.txt),--used build/$*/rev3_used_spares.txt) --out $@.tmp
	@mv $@.tmp $@

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
HANDOFF_LEVELS := lcf_slice lcf_fabric lcf_fabric_rev2 lcf_fabric_compact lcf_slice_1ghz lcf_fabric_1ghz \
                  lcf_slice_1ghz_spare lcf_fabric_1ghz_spare lcf_fabric_1ghz_rev3

handoff: $(HANDOFF_COPIES) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).sdc_check.log) \
         $(foreach level,$(HANDOFF_TOP_LEFS),$(HANDOFF)/$(level).lef) $(HANDOFF_SPARE_LISTS)
	@{ for pair in $(HANDOFF_FILES); do printf '%-26s copy of %s\n' $${pair%%=*} $${pair#*=}; done; \
	   $(foreach level,$(HANDOFF_LEVELS),for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	     printf '%-30s written from build/%s/6_final.odb and constraints/%s.%s.sdc at %s\n' \
	       $(level).$$mode.$$corner.sdc $(level) $(call handoff_constraints,$(level)) $$mode $$corner; done; done;) \
	   for level in $(HANDOFF_TOP_LEFS); do \
	     printf '%-30s written from build/%s/6_final.odb\n' $$level.lef $$level; done; \
	   for list in $(notdir $(HANDOFF_SPARE_LISTS)); do \
	     printf '%-30s written from build/%s/6_final.def\n' $$list $${list%.spares.txt}; done; } > $(HANDOFF)/sources.txt
	@cat $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).sdc_check.log)
	@echo "handoff: $(HANDOFF), files listed in $(HANDOFF)/sources.txt"

# Each case names an object that the slice lacks or holds a line that can't
# be read, and the load check must fail on it.
HANDOFF_CASES := $(wildcard tests/cases/handoff/*.sdc)

test-handoff: $(HANDOFF)/lcf_slice.v $(HANDOFF)/lcf_slice.spef
	@mkdir -p $(HANDOFF_LOGS)
	@rm -f $(HANDOFF)/test_handoff.log
	$(foreach sdc,$(HANDOFF_CASES),$(call handoff_check,lcf_slice,$(sdc),SS,$(HANDOFF)/test_handoff.log))
	@if grep -q -E ' read +0 warnings$$' $(HANDOFF)/test_handoff.log; then echo "handoff case: read cleanly, but must fail"; exit 1; fi
	@echo "handoff cases: $(words $(HANDOFF_CASES)) of $(words $(HANDOFF_CASES)) failed as they must"
