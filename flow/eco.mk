# =============================================================================
# eco.mk  Revision 1.1: patched sources, synthesis and ECO on 1.0
# =============================================================================

ECO_NAME     := eco1
ECO_DIR      := $(BUILD)/$(ECO_NAME)
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := eco/rtl.patch eco/bench.patch
ECO_RTL      := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH    := $(ECO_DIR)/synth/tcf.v
ECO_PNR      := $(ECO_DIR)/pnr
ECO_DB       := $(ECO_PNR)/5_eco.odb
ECO_FINAL    := $(ECO_PNR)/final.def
ECO_GDS      := $(ECO_PNR)/final.gds
ECO_BASE_DB  := $(PNR_ROUTE)

.PHONY: eco eco-sources eco-synth eco-route

# =============================================================================
# Patched sources
# =============================================================================
# The released sources are copied and patched under the build folder, so that
# the 1.0 files stay as they were released. The copy has the project's layout
# (rtl/, tb/, model/) and a design description that names it.
ECO_SOURCE_FILES = $(ECO_PATCHES) design.json scripts/eco_design.py \
                   $(sort $(wildcard rtl/*.sv tb/* model/*.sv))
STAMP_FILES_ecosrc = $(ECO_SOURCE_FILES)

$(ECO_SRC)/design.json: $(STAMPS)/ecosrc.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch \
	    || { echo "eco-sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	test -z "$$(find $(ECO_SRC) -name '*.rej')"
	$(PYTHON) scripts/eco_design.py --design design.json --root $(ECO_SRC) --out $@

$(ECO_RTL): $(ECO_SRC)/design.json ;

eco-sources: $(ECO_SRC)/design.json

include tools/eco_synth.mk

# =============================================================================
# Cones of the patch
# =============================================================================
# The registers that the patch changes, besides those it adds
ECO_CHANGED := u_regs.read_data*
ECO_PATCH   := $(ECO_PNR)/eco_patch.txt

STAMP_FILES_ecocones = scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH)
STAMP_WORDS_ecocones = $(ECO_CHANGED)

$(STAMPS)/ecocones.sha: $(SYNTH_NETLIST) $(ECO_SYNTH)

$(ECO_PATCH): $(STAMPS)/ecocones.sha
	mkdir -p $(ECO_PNR)
	$(PYTHON) scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --lef $(LEF_FILES) \
	  --changed '$(ECO_CHANGED)' --out $@.new --report $(ECO_PNR)/eco_cones.txt
	mv $@.new $@

# =============================================================================
# ECO on the routed 1.0 database
# =============================================================================
STAMP_FILES_eco = flow/eco.tcl flow/setup.tcl flow/report.tcl $(ECO_PATCH) $(ECO_BASE_DB) \
                  $(PNR_DIR)/scan_chains_cts.txt $(FUNC_SDC) $(DONT_USE)

$(STAMPS)/eco.sha: $(ECO_PATCH) $(ECO_BASE_DB)

$(ECO_DB): $(STAMPS)/eco.sha
	mkdir -p $(ECO_PNR)
	DB_IN=$(ECO_BASE_DB) PNR_DIR=$(ECO_PNR) ECO_PATCH=$(ECO_PATCH) ECO_CHAINS_IN=$(PNR_DIR)/scan_chains_cts.txt \
	  $(PNR) flow/eco.tcl > $(ECO_PNR)/5_eco.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/5_eco.log; exit 1; }

$(ECO_FINAL): $(ECO_DB)
	cp $(ECO_PNR)/5_eco.def $@

$(ECO_GDS): $(ECO_FINAL) flow/gds.py
	$(KLAYOUT) -zz -rd def_file=$(ECO_FINAL) -rd out_file=$@ -r flow/gds.py > $(ECO_PNR)/gds.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/gds.log; exit 1; }

eco-route: $(ECO_DB) $(ECO_FINAL) $(ECO_GDS)

eco: eco-sources eco-synth eco-route

# =============================================================================
# Views and own checks of 1.1
# =============================================================================
# The block's own rules, run on the ECO's layout and patched RTL by a second
# make with the ECO's folders. The checks, like the block's, rebuild nothing
# and judge what has been built.
ECO_CHAINS := $(ECO_PNR)/scan_chains_cts.txt
ECO_MAKE    = $(MAKE) --no-print-directory ECO_VIEWS_ONLY=1 BUILD=$(ECO_DIR) PNR_DIR=$(ECO_PNR) STAMPS=$(ECO_DIR)/stamps \
              CELLLIST_DIR=$(CELLLIST_DIR) \
              RTL_FILES="$(ECO_RTL)" HANDOFF_DB=$(ECO_DB) HANDOFF_DEF=$(ECO_FINAL) HANDOFF_GDS=$(ECO_GDS) \
              HANDOFF_CHAINS=$(ECO_CHAINS) SCAN_NETLIST=$(ECO_PNR)/5_eco.v SCAN_CHAINS=$(ECO_CHAINS) \
              SLVT_FILES="$(ECO_PNR)/5_eco.v $(ECO_FINAL)" XCHECK_TB=$(ECO_SRC)/tb/tcf_xcheck_tb.sv

ECO_CHECKS := eco-audit eco-scan-shift eco-xcheck eco-slvt eco-floorplan-check eco-pin-check eco-timing-model-check \
              eco-wrap eco-wrap-selftest

.PHONY: eco-handoff eco-commit-views eco-own-checks eco-picture eco-nets $(ECO_CHECKS)

eco-handoff: eco-route
	$(ECO_MAKE) handoff

# make handoff gives the views of both revisions, each in its own folder
ifndef ECO_VIEWS_ONLY
handoff: eco-handoff
endif

eco-audit:
	$(ECO_MAKE) audit

eco-scan-shift:
	$(ECO_MAKE) scan-shift

eco-xcheck:
	$(ECO_MAKE) xcheck

eco-slvt:
	$(ECO_MAKE) slvt

eco-timing-model-check:
	$(ECO_MAKE) timing-model-check

# Floorplan, pin, layer and scan targets on the routed 1.1 layout, with the
# settings of the 1.0 floorplan
eco-floorplan-check:
	CHECK_DEF=$(ECO_FINAL) CHECK_SETTINGS=$(PNR_DIR)/floorplan_settings.tcl \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# Ports and pins are frozen, so the pin table of 1.1 is the committed one
eco-pin-check:
	mkdir -p $(ECO_DIR)/checks
	$(PYTHON) scripts/pin_table.py --def $(ECO_FINAL) --rst $(ECO_DIR)/checks/tcf_pins.rst \
	  --csv $(ECO_DIR)/checks/tcf_pins.csv
	diff doc/tcf_pins.rst $(ECO_DIR)/checks/tcf_pins.rst
	diff doc/tcf_pins.csv $(ECO_DIR)/checks/tcf_pins.csv
	@echo "eco-pin-check: the pins of 1.1 are those of the pin table"

eco-own-checks: $(ECO_CHECKS)

# =============================================================================
# CHAINED wrap run
# =============================================================================
# No bench run reaches the counter's wrap (2^32 transfers). This run is the
# 1.1 bench's workload run built with TCF_CHAINED_WRAP: the counter is loaded
# 16 below its top through the hierarchy after the first core reset, and the
# model counts on from the same value, so that the reads during and after the
# run see the wrap. It reads the patched sources as eco-sources left them.
include tools/chained_wrap.mk

ECO_WRAP_DIR     = $(ECO_DIR)/checks/chained_wrap
ECO_WRAP_BAD_DIR = $(ECO_DIR)/checks/chained_wrap_selftest
ECO_WRAP_BENCH   = $(XCHECK_MODELS) $(ECO_SRC)/model/tcf_model.sv $(ECO_SRC)/tb/tcf_port_checks.sv \
                   $(ECO_SRC)/tb/tcf_tb.sv

.PHONY: eco-wrap eco-wrap-selftest

eco-wrap:
	@$(call chained_wrap_run,$(ECO_RTL) $(ECO_WRAP_BENCH),$(ECO_SRC)/tb,$(ECO_WRAP_DIR)) \
	  || { tail -20 $(ECO_WRAP_DIR)/run.log; echo "eco-wrap: FAIL"; exit 1; }
	grep 'INFO CHAINED' $(ECO_WRAP_DIR)/run.log
	grep -q 'INFO CHAINED loaded with fffffff0' $(ECO_WRAP_DIR)/run.log
	grep -qx 'BENCH PASS' $(ECO_WRAP_DIR)/run.log
	@echo "eco-wrap: CHAINED wrapped and read as the model counts"

# The same run on a copy of the patched RTL whose counter stops at its top
eco-wrap-selftest:
	rm -rf $(ECO_WRAP_BAD_DIR)
	mkdir -p $(ECO_WRAP_BAD_DIR)
	cp -r $(ECO_SRC)/rtl $(ECO_WRAP_BAD_DIR)/rtl
	sed -i -f tests/cases/chained_saturates.sed $(ECO_WRAP_BAD_DIR)/rtl/tcf_regs.sv
	! cmp -s $(ECO_SRC)/rtl/tcf_regs.sv $(ECO_WRAP_BAD_DIR)/rtl/tcf_regs.sv
	@! ( $(call chained_wrap_run,$(addprefix $(ECO_WRAP_BAD_DIR)/,$(RTL_FILES)) $(ECO_WRAP_BENCH),$(ECO_SRC)/tb,$(ECO_WRAP_BAD_DIR)) \
	     && grep -qx 'BENCH PASS' $(ECO_WRAP_BAD_DIR)/run.log )
	grep -q 'CHAINED reads .* with the fetch port stalled, expected' $(ECO_WRAP_BAD_DIR)/run.log
	@echo "eco-wrap-selftest: the run failed on a counter that stops at its top, as it must"

# The 1.1 models go to a folder of their own, which no pattern of the 1.0
# configuration matches
eco-commit-views: eco-handoff
	mkdir -p lib/1.1
	cp $(ECO_DIR)/handoff/lib/tcf_SS.lib $(ECO_DIR)/handoff/lib/tcf_TT.lib $(ECO_DIR)/handoff/lib/tcf_FF.lib lib/1.1/

# Routed picture with the cells of the ECO marked
eco-picture:
	$(KLAYOUT) -zz -rd def_file=$(ECO_FINAL) -rd mark_list=$(ECO_PNR)/eco_changes.txt \
	  -rd out_file=$(ECO_PNR)/layout_eco.png -r flow/picture_marked.py > $(ECO_PNR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_PNR)/picture.log; exit 1; }
	tail -1 $(ECO_PNR)/picture.log
	test -s $(ECO_PNR)/layout_eco.png

# =============================================================================
# Equivalence of the 1.1 netlist with the patched RTL
# =============================================================================
# The hints come from the synthesis of the patched RTL, which names the
# proof's reference registers as the ECO netlist's registers are named.
.PHONY: eco-equiv

eco-equiv:
	EQUIV_NETLIST=$(ECO_PNR)/5_eco.v EQUIV_TEMPLATE=$(EQUIV_TEMPLATE) STAGES=$(ECO_DIR)/synth/stages \
	  RTL_FILES="$(ECO_RTL)" $(EQUIV_SCRIPT) $(ECO_DIR)/equiv

# Nets whose wiring the ECO changed, by cause, for the run record
eco-nets:
	$(PYTHON) scripts/eco_nets.py --before $(PNR_FINAL) --after $(ECO_FINAL) --record $(ECO_PNR)/eco_changes.txt \
	  --out $(ECO_PNR)/eco_nets.txt

# =============================================================================
# Timed gate-level runs
# =============================================================================

include flow/timed_sim.mk
