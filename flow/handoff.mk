# =============================================================================
# handoff.mk  Hand-off views of the routed block
# =============================================================================

HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_DB      ?= $(PNR_DIR)/4_route.odb
HANDOFF_DEF     ?= $(PNR_DIR)/final.def
HANDOFF_GDS     ?= $(PNR_DIR)/final.gds
HANDOFF_CHAINS  ?= $(PNR_DIR)/scan_chains_cts.txt
HANDOFF_SCRIPT  := flow/handoff.tcl
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
OPENSTA         ?= sta
# Folder of the constraints from which the hand-off SDC is written
HANDOFF_SDC_DIR ?= constraints

HANDOFF_GDS_COPY = $(HANDOFF_DIR)/gds/tcf.gds
HANDOFF_NETLISTS = $(HANDOFF_DIR)/netlist/tcf.v $(HANDOFF_DIR)/netlist/tcf_physical.v
HANDOFF_SPEF     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/tcf_$(corner).spef)
HANDOFF_SDC      = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/tcf_$(mode).sdc)
HANDOFF_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/tcf_$(corner).lib)
HANDOFF_LEF      = $(HANDOFF_DIR)/lef/tcf.lef
HANDOFF_SCAN     = $(HANDOFF_DIR)/scan/tcf_scan.txt
HANDOFF_AUDIT    = $(HANDOFF_DIR)/audit/audit.txt
HANDOFF_VIEWS    = $(HANDOFF_GDS_COPY) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBS) \
                   $(HANDOFF_LEF) $(HANDOFF_SCAN) $(HANDOFF_AUDIT)

.PHONY: handoff handoff-inputs handoff-commit-views pin-table timing-model-check timing-model-check-selftest

handoff: $(HANDOFF_DIR)/manifest.txt
	@cat $<

# =============================================================================
# Inputs
# =============================================================================
# The views go by a content stamp of the routed layout, never by its rules,
# so that a hand-off never starts the layout stages again.
STAMP_FILES_handoff = $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_CHAINS) $(FUNC_SDC) $(SHIFT_SDC)
STAMP_WORDS_handoff = $(PLATFORM_DIR)

HANDOFF_STAMP := $(STAMPS)/handoff.sha

$(HANDOFF_STAMP): | handoff-inputs

handoff-inputs:
	@for file in $(STAMP_FILES_handoff); do \
	  test -f $$file || { echo "handoff: FAIL, $$file does not exist"; exit 1; }; \
	done

# $(call handoff_run,VIEW,LOG,SETTINGS) runs one session of the script
handoff_run = \
  mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/$(1) && \
  HANDOFF_VIEW=$(1) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) $(3) \
    $(PNR) $(HANDOFF_SCRIPT) > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/logs/$(2).log; echo "handoff: FAIL, $(2), see $(HANDOFF_DIR)/logs/$(2).log"; exit 1; }

# =============================================================================
# Views
# =============================================================================

$(HANDOFF_GDS_COPY): $(HANDOFF_STAMP)
	mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

$(HANDOFF_NETLISTS) &: $(HANDOFF_STAMP) $(HANDOFF_SCRIPT)
	$(call handoff_run,netlist,netlist)

$(HANDOFF_SPEF) &: $(HANDOFF_STAMP) $(HANDOFF_SCRIPT)
	$(call handoff_run,spef,spef)

# In OpenSTA, from the netlist and parasitics of the hand-off
$(HANDOFF_DIR)/sdc/tcf_%.sdc: $(HANDOFF_SDC_DIR)/tcf_%.sdc $(HANDOFF_SPEF) $(HANDOFF_DIR)/netlist/tcf.v flow/handoff_sdc.tcl
	mkdir -p $(HANDOFF_DIR)/logs $(@D)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$* HANDOFF_SOURCE_SDC=$< \
	  $(OPENSTA) -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/sdc_$*.log; echo "handoff: FAIL, sdc_$*, see $(HANDOFF_DIR)/logs/sdc_$*.log"; exit 1; }
	grep '^handoff: ' $(HANDOFF_DIR)/logs/sdc_$*.log

# Functional mode only, one corner a session
$(HANDOFF_DIR)/lib/tcf_%.lib: $(HANDOFF_DIR)/sdc/tcf_func.sdc $(HANDOFF_DIR)/spef/tcf_%.spef $(HANDOFF_SCRIPT)
	$(call handoff_run,lib,liberty_$*,HANDOFF_CORNER=$*)

$(HANDOFF_LEF): $(HANDOFF_STAMP) $(HANDOFF_SCRIPT)
	$(call handoff_run,lef,lef)

$(HANDOFF_SCAN): $(HANDOFF_STAMP) $(HANDOFF_SCRIPT)
	$(call handoff_run,scan,scan,HANDOFF_CHAINS=$(HANDOFF_CHAINS))

# The audit target reads $(BUILD)/pnr, so the views must come from there too.
$(HANDOFF_AUDIT): $(HANDOFF_STAMP)
	@test "$(abspath $(PNR_DIR))" = "$(abspath $(BUILD)/pnr)" \
	  || { echo "handoff: FAIL, the audit reads $(BUILD)/pnr, the views $(PNR_DIR): set BUILD to match"; exit 1; }
	mkdir -p $(@D)
	$(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) audit > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

# Sizes and sums of the views, and the layout they came from
$(HANDOFF_DIR)/manifest.txt: $(HANDOFF_VIEWS)
	{ echo "# Hand-off views of tcf from $(HANDOFF_DB)"; \
	  sha256sum $(HANDOFF_DB) | sed 's/ .*//; s/^/# database sha256 /'; \
	  cd $(HANDOFF_DIR) && for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); do \
	    printf '%-24s %12d  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum < $$file | cut -c1-64); \
	  done; } > $@

# Copies the abstract and the models into the tree for a commit
handoff-commit-views: $(HANDOFF_LEF) $(HANDOFF_LIBS)
	mkdir -p lef lib
	cp $(HANDOFF_LEF) lef/tcf.lef
	cp $(HANDOFF_LIBS) lib/

# =============================================================================
# Pin table of the integration notes
# =============================================================================
pin-table:
	$(PYTHON) scripts/pin_table.py --def $(HANDOFF_DEF) --rst doc/tcf_pins.rst --csv doc/tcf_pins.csv

# =============================================================================
# Timing models against flat timing
# =============================================================================
# Flat timing of the routed netlist with its SPEF against each model at SS and
# FF. The self-test hands the check the FF model in place of the SS one, and
# passes only if the check fails on more than half of the SS figures.
MODEL_CHECK_DIR   ?= $(HANDOFF_DIR)/model_check
MODEL_CHECK_INPUT  = $(HANDOFF_DIR)/netlist/tcf.v $(HANDOFF_DIR)/sdc/tcf_func.sdc \
                     $(HANDOFF_DIR)/spef/tcf_SS.spef $(HANDOFF_DIR)/spef/tcf_FF.spef
model_check = $(PYTHON) scripts/check_timing_model.py --sta $(OPENSTA) --platform $(PLATFORM_DIR) \
  --netlist $(HANDOFF_DIR)/netlist/tcf.v --sdc $(HANDOFF_DIR)/sdc/tcf_func.sdc \
  --corner SS $(HANDOFF_DIR)/spef/tcf_SS.spef $(1) --corner FF $(HANDOFF_DIR)/spef/tcf_FF.spef $(2) --out $(3)

timing-model-check: $(MODEL_CHECK_INPUT) $(HANDOFF_DIR)/lib/tcf_SS.lib $(HANDOFF_DIR)/lib/tcf_FF.lib
	$(call model_check,$(HANDOFF_DIR)/lib/tcf_SS.lib,$(HANDOFF_DIR)/lib/tcf_FF.lib,$(MODEL_CHECK_DIR))

timing-model-check-selftest: $(MODEL_CHECK_INPUT) $(HANDOFF_DIR)/lib/tcf_FF.lib
	mkdir -p $(MODEL_CHECK_DIR)-selftest
	! $(call model_check,$(HANDOFF_DIR)/lib/tcf_FF.lib,$(HANDOFF_DIR)/lib/tcf_FF.lib,$(MODEL_CHECK_DIR)-selftest) \
	  > $(MODEL_CHECK_DIR)-selftest/run.log 2>&1
	grep -Eo '[0-9]+ of [0-9]+ figures outside tolerance and [0-9]+ missing at SS' $(MODEL_CHECK_DIR)-selftest/run.log \
	  | awk '{ exit !($$1 * 2 > $$3) }'
	@echo "timing-model-check-selftest: the check failed on the FF model checked as SS, as it must"
