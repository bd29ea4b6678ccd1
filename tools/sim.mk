# ============================================================================
# sim.mk
# Own simulations: four-state reset and entry release
# ============================================================================

.PHONY: xprop test-xprop xprop-rev2 test-xprop-rev2 xprop-rev3 test-xprop-rev3

XPROP_DIR     := build/xprop
XPROP_TB      := tests/xprop/lcf_fabric_xprop_tb.sv
XPROP_TOP     := lcf_fabric_xprop_tb
XPROP_SEED    := 1
XPROP_THREADS := 4

# The RTL by default. A netlist run names the netlists here, after the
# package, which the testbench imports: XPROP_DESIGN='rtl/lcf_pkg.sv top.v slice.v'
XPROP_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lcf_fabric.json"))["files"]))')
XPROP_DESIGN  ?= $(XPROP_RTL)
XPROP_MODELS  := tb/models/fakeram7_64x28.sv tb/models/fakeram7_128x64.sv

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit's models are for the RVT cells only. Copies renamed to the LVT and
# SLVT cells stand in for them, since the cells differ only in timing. The
# RTL needs them for its clock gate.
XPROP_KIT_MODELS  := $(PLATFORM_DIR)/verilog/stdcell
XPROP_LOGIC_CELLS := $(addprefix $(XPROP_KIT_MODELS)/asap7sc7p5t_,INVBUF_RVT_TT_201020.v \
                       SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v)
XPROP_LVT_CELLS   := $(XPROP_KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(XPROP_LOGIC_CELLS) \
                     $(XPROP_KIT_MODELS)/empty.v
XPROP_CELLS       := $(XPROP_DIR)/cells/cells_lvt.v $(XPROP_DIR)/cells/cells_slvt.v

$(XPROP_DIR)/cells/cells_lvt.v: $(XPROP_LVT_CELLS) tools/sim.mk
	@mkdir -p $(@D)
	@cat $(filter %.v,$^) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@.tmp && mv $@.tmp $@

# The primitives are defined once, in the LVT copy
$(XPROP_DIR)/cells/cells_slvt.v: $(XPROP_LOGIC_CELLS) tools/sim.mk
	@mkdir -p $(@D)
	@cat $(filter %.v,$^) | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' > $@.tmp && mv $@.tmp $@

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
# Specify blocks are off, so cells switch at once and only values are judged.
# $(1) run folder, $(2) design files, $(3) testbench, $(4) its top; leaves
# the exit code in $$status
sim_run = mkdir -p $(1) && \
  printf '%s\n' $(XPROP_CELLS) $(XPROP_MODELS) $(2) $(3) > $(1)/files.f && \
  status=0; $(call run_sim,$(1)/files.f,$(4),$(XPROP_SEED)) -nospecify \
    --threads $(XPROP_THREADS) --build-threads $(XPROP_THREADS) > $(1)/sim.log 2>&1 || status=$$?

# $(1) run folder, $(2) design files, $(3) testbench if not the released one
xprop_run = $(call sim_run,$(1),$(2),$(or $(3),$(XPROP_TB)),$(XPROP_TOP)); \
  grep -E '^xprop: [0-9]+ core cycles' $(1)/sim.log; \
  echo "xprop: exit $$status, log $(1)/sim.log"

xprop: $(XPROP_CELLS)
	@echo "xprop: $(XPROP_TOP) on $(words $(XPROP_DESIGN)) design files"
	@$(call xprop_run,$(XPROP_DIR)/design,$(XPROP_DESIGN)); \
	grep -q '^xprop: PASS' $(XPROP_DIR)/design/sim.log && test $$status -eq 0

# ----------------------------------------------------------------------------
# Dropped-reset case
# ----------------------------------------------------------------------------
# A copy of the RTL loses the reset of the second skid slot of the engine
# ingress, so eng_req_ready stays unknown. The run must fail on the check's
# own message, not on a compile error.
XPROP_CASE_DIR := $(XPROP_DIR)/dropped_reset

test-xprop: $(XPROP_CELLS)
	@rm -rf $(XPROP_CASE_DIR) && mkdir -p $(XPROP_CASE_DIR)/rtl
	@cp $(XPROP_DESIGN) $(XPROP_CASE_DIR)/rtl/
	@python3 tests/cases/xprop/drop_reset.py rtl/eng_ingress.sv $(XPROP_CASE_DIR)/rtl/eng_ingress.sv second_valid
	@$(call xprop_run,$(XPROP_CASE_DIR),$(addprefix $(XPROP_CASE_DIR)/,$(XPROP_DESIGN))); \
	if [ $$status -ne 0 ] && grep -q 'xprop: FAIL' $(XPROP_CASE_DIR)/sim.log; then \
	  grep -m3 -h 'xprop: eng_req_ready' $(XPROP_CASE_DIR)/sim.log; \
	  echo "xprop case dropped_reset: failed, as it must"; \
	else \
	  echo "xprop case dropped_reset: exit $$status without the check's failure, but must fail on it"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Revision 2
# ----------------------------------------------------------------------------
# The patched RTL with the patched testbench, both from the revision 2 copy
XPROP_REV2_DIR     := $(XPROP_DIR)/rev2
XPROP_REV2_DESIGN   = $(addprefix $(REV2_SRC)/,$(XPROP_RTL))
XPROP_REV2_TB       = $(REV2_SRC)/$(XPROP_TB)

xprop-rev2: $(XPROP_CELLS) rev2-sources
	@echo "xprop: $(XPROP_TOP) on $(words $(XPROP_REV2_DESIGN)) revision 2 design files"
	@$(call xprop_run,$(XPROP_REV2_DIR),$(XPROP_REV2_DESIGN),$(XPROP_REV2_TB)); \
	grep -q '^xprop: PASS' $(XPROP_REV2_DIR)/sim.log && test $$status -eq 0

# A copy of the revision 2 RTL loses the reset of the read response code, so
# axi_rresp is unknown until the first read. Only the every-cycle monitor
# sees this, and the run must fail on its message for axi_rresp.
XPROP_REV2_CASE_DIR := $(XPROP_DIR)/rev2_dropped_reset

test-xprop-rev2: $(XPROP_CELLS) rev2-sources
	@rm -rf $(XPROP_REV2_CASE_DIR) && mkdir -p $(XPROP_REV2_CASE_DIR)/rtl
	@cp $(XPROP_REV2_DESIGN) $(XPROP_REV2_CASE_DIR)/rtl/
	@python3 tests/cases/xprop/drop_reset.py $(REV2_SRC)/rtl/axi_regs.sv $(XPROP_REV2_CASE_DIR)/rtl/axi_regs.sv read_error
	@$(call xprop_run,$(XPROP_REV2_CASE_DIR),$(addprefix $(XPROP_REV2_CASE_DIR)/,$(XPROP_RTL)),$(XPROP_REV2_TB)); \
	if [ $$status -ne 0 ] && grep -q 'xprop: FAIL' $(XPROP_REV2_CASE_DIR)/sim.log && \
	   grep -q 'xprop: axi_rresp bit' $(XPROP_REV2_CASE_DIR)/sim.log; then \
	  grep -m3 -h 'xprop: axi_rresp bit' $(XPROP_REV2_CASE_DIR)/sim.log; \
	  echo "xprop case rev2_dropped_reset: failed, as it must"; \
	else \
	  echo "xprop case rev2_dropped_reset: exit $$status without the check's failure on axi_rresp, but must fail on it"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Revision 3
# ----------------------------------------------------------------------------
XPROP_REV3_DIR     := $(XPROP_DIR)/rev3
XPROP_REV3_DESIGN   = $(addprefix $(REV3_SRC)/,$(XPROP_RTL))
XPROP_REV3_TB       = $(REV3_SRC)/$(XPROP_TB)

xprop-rev3: $(XPROP_CELLS) rev3-sources
	@echo "xprop: $(XPROP_TOP) on $(words $(XPROP_REV3_DESIGN)) revision 3 design files"
	@$(call xprop_run,$(XPROP_REV3_DIR),$(XPROP_REV3_DESIGN),$(XPROP_REV3_TB)); \
	grep -q '^xprop: PASS' $(XPROP_REV3_DIR)/sim.log && test $$status -eq 0

# A copy of the revision 3 RTL loses the reset of the write response code,
# whose next state revision 3 changes, so axi_bresp is unknown until the
# first write. The run must fail on the every-cycle monitor's message for
# axi_bresp.
XPROP_REV3_CASE_DIR := $(XPROP_DIR)/rev3_dropped_reset

test-xprop-rev3: $(XPROP_CELLS) rev3-sources
	@rm -rf $(XPROP_REV3_CASE_DIR) && mkdir -p $(XPROP_REV3_CASE_DIR)/rtl
	@cp $(XPROP_REV3_DESIGN) $(XPROP_REV3_CASE_DIR)/rtl/
	@python3 tests/cases/xprop/drop_reset.py $(REV3_SRC)/rtl/axi_regs.sv $(XPROP_REV3_CASE_DIR)/rtl/axi_regs.sv write_error
	@$(call xprop_run,$(XPROP_REV3_CASE_DIR),$(addprefix $(XPROP_REV3_CASE_DIR)/,$(XPROP_RTL)),$(XPROP_REV3_TB)); \
	if [ $$status -ne 0 ] && grep -q 'xprop: FAIL' $(XPROP_REV3_CASE_DIR)/sim.log && \
	   grep -q 'xprop: axi_bresp bit' $(XPROP_REV3_CASE_DIR)/sim.log; then \
	  grep -m3 -h 'xprop: axi_bresp bit' $(XPROP_REV3_CASE_DIR)/sim.log; \
	  echo "xprop case rev3_dropped_reset: failed, as it must"; \
	else \
	  echo "xprop case rev3_dropped_reset: exit $$status without the check's failure on axi_bresp, but must fail on it"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Entry release under back-to-back appends
# ----------------------------------------------------------------------------
.PHONY: survivor test-survivor

SURVIVOR_DIR     := build/survivor
SURVIVOR_TB      := tests/survivors/lcf_slice_release_tb.sv
SURVIVOR_TOP     := lcf_slice_release_tb
SURVIVOR_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/lcf_slice.json"))["files"]))')
SURVIVOR_MUTANTS := 25 0 34 35

# $(1) run folder, $(2) design files
survivor_run = $(call sim_run,$(1),$(2),$(SURVIVOR_TB),$(SURVIVOR_TOP)); \
  grep -E '^survivor: (PASS|FAIL)' $(1)/sim.log | cut -c1-240; \
  echo "survivor: exit $$status, log $(1)/sim.log"

survivor: $(XPROP_CELLS)
	@$(call survivor_run,$(SURVIVOR_DIR)/design,$(SURVIVOR_RTL)); \
	grep -q '^survivor: PASS' $(SURVIVOR_DIR)/design/sim.log && test $$status -eq 0

# Each copy of the RTL has the append compare of one entry inverted. Its run
# must fail the release rule on that entry alone, not on a compile error or
# on the case set-up.
test-survivor: $(XPROP_CELLS)
	@for entry in $(SURVIVOR_MUTANTS); do \
	  case_dir=$(SURVIVOR_DIR)/inverted_$$entry; \
	  rm -rf $$case_dir && mkdir -p $$case_dir/rtl && cp $(SURVIVOR_RTL) $$case_dir/rtl/ && \
	  python3 tests/cases/survivors/invert_append.py rtl/distributor.sv $$case_dir/rtl/distributor.sv $$entry > /dev/null || exit 1; \
	  $(call survivor_run,$$case_dir,$(addprefix $$case_dir/,$(SURVIVOR_RTL))); \
	  if [ $$status -ne 0 ] && grep -qE "^survivor: FAIL entries $$entry, first entry $$entry: last result" $$case_dir/sim.log; then \
	    echo "survivor case inverted_$$entry: failed, as it must"; \
	  else \
	    echo "survivor case inverted_$$entry: exit $$status without the release rule's failure on entry $$entry alone, but must fail on it"; exit 1; \
	  fi; \
	done
