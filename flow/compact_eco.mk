# =============================================================================
# compact_eco.mk  Revision 2.1: reset repair as an ECO on 2.0
# =============================================================================

# The 1.1 sources with the register-port reset repair, synthesised, and the
# changed cones patched into the routed 2.0 database. The 1.1 patches go
# first, then those of 2.1, which also change the constraints.
COMPACT_ECO_DIR      := $(BUILD)/compact_eco1
COMPACT_ECO_SRC      := $(COMPACT_ECO_DIR)/src
COMPACT_ECO_PATCHES  := $(ECO_PATCHES) eco/2.1/rtl.patch eco/2.1/constraints.patch eco/2.1/bench.patch
COMPACT_ECO_RTL      := $(addprefix $(COMPACT_ECO_SRC)/,$(RTL_FILES))
COMPACT_ECO_FUNC_SDC := $(COMPACT_ECO_SRC)/constraints/tcf_func.sdc
COMPACT_ECO_SHIFT_SDC := $(COMPACT_ECO_SRC)/constraints/tcf_shift.sdc
COMPACT_ECO_SYNTH    := $(COMPACT_ECO_DIR)/synth/tcf.v
COMPACT_ECO_PNR      := $(COMPACT_ECO_DIR)/pnr
COMPACT_ECO_DB       := $(COMPACT_ECO_PNR)/5_eco.odb
COMPACT_ECO_FINAL    := $(COMPACT_ECO_PNR)/final.def
COMPACT_ECO_GDS      := $(COMPACT_ECO_PNR)/final.gds
COMPACT_ECO_BASE_DB  := $(COMPACT_PNR)/4_route.odb
COMPACT_ECO_CHAINS   := $(COMPACT_ECO_PNR)/scan_chains_cts.txt
COMPACT_ECO_PREFIX   := eco21_

.PHONY: compact-eco compact-eco-sources compact-eco-synth compact-eco-route

# =============================================================================
# Patched sources
# =============================================================================
COMPACT_ECO_SOURCE_FILES = $(COMPACT_ECO_PATCHES) design.json scripts/eco_design.py \
                           $(sort $(wildcard rtl/*.sv tb/* model/*.sv constraints/*.sdc))
STAMP_FILES_compactecosrc = $(COMPACT_ECO_SOURCE_FILES)

$(COMPACT_ECO_SRC)/design.json: $(STAMPS)/compactecosrc.sha
	rm -rf $(COMPACT_ECO_SRC)
	mkdir -p $(COMPACT_ECO_SRC)
	cp -r rtl tb model constraints $(COMPACT_ECO_SRC)/
	for patch in $(COMPACT_ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(COMPACT_ECO_SRC) < $$patch \
	    || { echo "compact-eco-sources: FAIL, $$patch does not apply"; exit 1; }; \
	done
	test -z "$$(find $(COMPACT_ECO_SRC) -name '*.rej')"
	$(PYTHON) scripts/eco_design.py --design design.json --root $(COMPACT_ECO_SRC) --out $@

$(COMPACT_ECO_RTL) $(COMPACT_ECO_FUNC_SDC) $(COMPACT_ECO_SHIFT_SDC): $(COMPACT_ECO_SRC)/design.json ;

compact-eco-sources: $(COMPACT_ECO_SRC)/design.json

# =============================================================================
# Synthesis
# =============================================================================
# The block's synthesis rule in a second make, on the patched copy and its
# constraints, with a build folder of its own
COMPACT_ECO_SYNTH_MAKE = $(MAKE) --no-print-directory BUILD=$(COMPACT_ECO_DIR) CELLLIST_DIR=$(CELLLIST_DIR) \
                         RTL_FILES="$(COMPACT_ECO_RTL)" FUNC_SDC=$(COMPACT_ECO_FUNC_SDC) \
                         SHIFT_SDC=$(COMPACT_ECO_SHIFT_SDC)

compact-eco-synth: compact-eco-sources
	$(COMPACT_ECO_SYNTH_MAKE) synth

$(COMPACT_ECO_SYNTH): compact-eco-synth ;

# =============================================================================
# Cones of the repair
# =============================================================================
# The registers whose synchronous reset the repair changes: the core half of
# the handshake
COMPACT_ECO_CHANGED := u_regs.u_request_sync.* u_regs.acknowledge*
COMPACT_ECO_PATCH   := $(COMPACT_ECO_PNR)/eco_patch.txt

STAMP_FILES_compactecocones = scripts/eco_cones.py $(ECO_SYNTH) $(COMPACT_ECO_SYNTH)
STAMP_WORDS_compactecocones = $(COMPACT_ECO_CHANGED) $(COMPACT_ECO_PREFIX)

$(STAMPS)/compactecocones.sha: compact-eco-synth eco-synth

$(COMPACT_ECO_PATCH): $(STAMPS)/compactecocones.sha
	mkdir -p $(COMPACT_ECO_PNR)
	$(PYTHON) scripts/eco_cones.py --old $(ECO_SYNTH) --new $(COMPACT_ECO_SYNTH) --lef $(LEF_FILES) \
	  --changed $(foreach pattern,$(COMPACT_ECO_CHANGED),'$(pattern)') --prefix $(COMPACT_ECO_PREFIX) --out $@.new \
	  --report $(COMPACT_ECO_PNR)/eco_cones.txt
	mv $@.new $@

# =============================================================================
# ECO on the routed 2.0 database
# =============================================================================
# The ECO script of 1.1, with the derivative's settings and the chains of its
# clock tree
COMPACT_ECO_ENDPOINTS := u_regs.u_request_sync.* u_regs.acknowledge* u_reg_reset_core_sync.*

STAMP_FILES_compacteco = flow/eco.tcl flow/setup.tcl flow/report.tcl $(COMPACT_SETTINGS) $(COMPACT_ECO_PATCH) \
                         $(COMPACT_ECO_BASE_DB) $(COMPACT_PNR)/scan_chains_cts.txt $(COMPACT_ECO_FUNC_SDC) $(DONT_USE)
STAMP_WORDS_compacteco = $(COMPACT_ECO_PREFIX) $(COMPACT_ECO_ENDPOINTS)

$(STAMPS)/compacteco.sha: $(COMPACT_ECO_PATCH)

$(COMPACT_ECO_DB): $(STAMPS)/compacteco.sha
	mkdir -p $(COMPACT_ECO_PNR)
	DB_IN=$(COMPACT_ECO_BASE_DB) PNR_DIR=$(COMPACT_ECO_PNR) ECO_PATCH=$(COMPACT_ECO_PATCH) \
	  ECO_CHAINS_IN=$(COMPACT_PNR)/scan_chains_cts.txt ECO_PREFIX=$(COMPACT_ECO_PREFIX) \
	  ECO_ENDPOINTS="$(COMPACT_ECO_ENDPOINTS)" FLOW_SETTINGS=$(COMPACT_SETTINGS) FUNC_SDC=$(COMPACT_ECO_FUNC_SDC) \
	  $(PNR) flow/eco.tcl > $(COMPACT_ECO_PNR)/5_eco.log 2>&1 \
	  || { tail -20 $(COMPACT_ECO_PNR)/5_eco.log; exit 1; }

$(COMPACT_ECO_FINAL): $(COMPACT_ECO_DB)
	cp $(COMPACT_ECO_PNR)/5_eco.def $@

$(COMPACT_ECO_GDS): $(COMPACT_ECO_FINAL) flow/gds.py
	$(KLAYOUT) -zz -rd def_file=$(COMPACT_ECO_FINAL) -rd out_file=$@ -r flow/gds.py > $(COMPACT_ECO_PNR)/gds.log 2>&1 \
	  || { tail -20 $(COMPACT_ECO_PNR)/gds.log; exit 1; }

# The 2.0 layout is built first, in its own make, so that this one only
# reads its database
compact-eco-route: compact
	$(MAKE) --no-print-directory $(COMPACT_ECO_DB) $(COMPACT_ECO_FINAL) $(COMPACT_ECO_GDS)

compact-eco: compact-eco-sources compact-eco-synth compact-eco-route

# The frozen table of the configuration, from the ECO's change record
compact-eco-frozen:
	$(PYTHON) scripts/eco_frozen.py --record $(COMPACT_ECO_PNR)/eco_changes.txt --start '$$build/compact/pnr/final.def' \
	  --name tcf_compact_eco1.frozen.toml --layout 2.0 --removed-what "old reset terms of the handshake registers" \
	  --reason "the flip-flops of the new reset synchroniser join the clock tree as sinks, and the gates of the old reset terms of the handshake registers drive nothing once their cones are rebuilt" \
	  --out signoff/tcf_compact_eco1.frozen.toml

# =============================================================================
# Views and own checks of 2.1
# =============================================================================
COMPACT_ECO_MAKE = $(MAKE) --no-print-directory ECO_VIEWS_ONLY=1 BUILD=$(COMPACT_ECO_DIR) PNR_DIR=$(COMPACT_ECO_PNR) \
                   STAMPS=$(COMPACT_ECO_DIR)/stamps CELLLIST_DIR=$(CELLLIST_DIR) RTL_FILES="$(COMPACT_ECO_RTL)" \
                   FUNC_SDC=$(COMPACT_ECO_FUNC_SDC) SHIFT_SDC=$(COMPACT_ECO_SHIFT_SDC) \
                   HANDOFF_SDC_DIR=$(COMPACT_ECO_SRC)/constraints FLOW_SETTINGS=$(COMPACT_SETTINGS) \
                   HANDOFF_DB=$(COMPACT_ECO_DB) HANDOFF_DEF=$(COMPACT_ECO_FINAL) HANDOFF_GDS=$(COMPACT_ECO_GDS) \
                   HANDOFF_CHAINS=$(COMPACT_ECO_CHAINS) SCAN_NETLIST=$(COMPACT_ECO_PNR)/5_eco.v \
                   SCAN_CHAINS=$(COMPACT_ECO_CHAINS) SLVT_FILES="$(COMPACT_ECO_PNR)/5_eco.v $(COMPACT_ECO_FINAL)" \
                   XCHECK_TB=$(COMPACT_ECO_SRC)/tb/tcf_xcheck_tb.sv

COMPACT_ECO_CHECKS := compact-eco-audit compact-eco-scan-shift compact-eco-xcheck compact-eco-slvt \
                      compact-eco-floorplan-check compact-eco-pin-check compact-eco-timing-model-check \
                      compact-eco-wrap compact-eco-wrap-selftest

.PHONY: compact-eco-handoff compact-eco-commit-views compact-eco-own-checks compact-eco-picture compact-eco-nets \
        compact-eco-frozen compact-eco-test compact-eco-equiv compact-eco-timed-sim $(COMPACT_ECO_CHECKS)

compact-eco-handoff: compact-eco-route
	$(COMPACT_ECO_MAKE) handoff

compact-eco-audit:
	$(COMPACT_ECO_MAKE) audit

compact-eco-scan-shift:
	$(COMPACT_ECO_MAKE) scan-shift

compact-eco-xcheck:
	$(COMPACT_ECO_MAKE) xcheck

compact-eco-slvt:
	$(COMPACT_ECO_MAKE) slvt

compact-eco-timing-model-check:
	$(COMPACT_ECO_MAKE) timing-model-check

# Floorplan, pin, layer and scan targets on the routed 2.1 layout, with the
# settings of the 2.0 floorplan
compact-eco-floorplan-check:
	CHECK_DEF=$(COMPACT_ECO_FINAL) CHECK_SETTINGS=$(COMPACT_PNR)/floorplan_settings.tcl \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

# Ports and pins are those of 2.0, so the pin table of 2.1 is the 2.0 one
compact-eco-pin-check:
	mkdir -p $(COMPACT_ECO_DIR)/checks
	$(PYTHON) scripts/pin_table.py --def $(COMPACT_ECO_FINAL) --rst $(COMPACT_ECO_DIR)/checks/tcf_pins.rst \
	  --csv $(COMPACT_ECO_DIR)/checks/tcf_pins.csv
	diff doc/tcf_pins_2.0.rst $(COMPACT_ECO_DIR)/checks/tcf_pins.rst
	diff doc/tcf_pins_2.0.csv $(COMPACT_ECO_DIR)/checks/tcf_pins.csv
	@echo "compact-eco-pin-check: the pins of 2.1 are those of the 2.0 pin table"

# The CHAINED wrap run and its self-test on the 2.1 sources
COMPACT_ECO_WRAP_DIR     = $(COMPACT_ECO_DIR)/checks/chained_wrap
COMPACT_ECO_WRAP_BAD_DIR = $(COMPACT_ECO_DIR)/checks/chained_wrap_selftest
COMPACT_ECO_WRAP_BENCH   = $(XCHECK_MODELS) $(COMPACT_ECO_SRC)/model/tcf_model.sv \
                           $(COMPACT_ECO_SRC)/tb/tcf_port_checks.sv $(COMPACT_ECO_SRC)/tb/tcf_tb.sv

compact-eco-wrap:
	@$(call chained_wrap_run,$(COMPACT_ECO_RTL) $(COMPACT_ECO_WRAP_BENCH),$(COMPACT_ECO_SRC)/tb,$(COMPACT_ECO_WRAP_DIR)) \
	  || { tail -20 $(COMPACT_ECO_WRAP_DIR)/run.log; echo "compact-eco-wrap: FAIL"; exit 1; }
	grep 'INFO CHAINED' $(COMPACT_ECO_WRAP_DIR)/run.log
	grep -q 'INFO CHAINED loaded with fffffff0' $(COMPACT_ECO_WRAP_DIR)/run.log
	grep -qx 'BENCH PASS' $(COMPACT_ECO_WRAP_DIR)/run.log
	@echo "compact-eco-wrap: CHAINED wrapped and read as the model counts"

compact-eco-wrap-selftest:
	rm -rf $(COMPACT_ECO_WRAP_BAD_DIR)
	mkdir -p $(COMPACT_ECO_WRAP_BAD_DIR)
	cp -r $(COMPACT_ECO_SRC)/rtl $(COMPACT_ECO_WRAP_BAD_DIR)/rtl
	sed -i -f tests/cases/chained_saturates.sed $(COMPACT_ECO_WRAP_BAD_DIR)/rtl/tcf_regs.sv
	! cmp -s $(COMPACT_ECO_SRC)/rtl/tcf_regs.sv $(COMPACT_ECO_WRAP_BAD_DIR)/rtl/tcf_regs.sv
	@! ( $(call chained_wrap_run,$(addprefix $(COMPACT_ECO_WRAP_BAD_DIR)/,$(RTL_FILES)) $(COMPACT_ECO_WRAP_BENCH),$(COMPACT_ECO_SRC)/tb,$(COMPACT_ECO_WRAP_BAD_DIR)) \
	     && grep -qx 'BENCH PASS' $(COMPACT_ECO_WRAP_BAD_DIR)/run.log )
	grep -q 'CHAINED reads .* with the fetch port stalled, expected' $(COMPACT_ECO_WRAP_BAD_DIR)/run.log
	@echo "compact-eco-wrap-selftest: the run failed on a counter that stops at its top, as it must"

compact-eco-own-checks: $(COMPACT_ECO_CHECKS)

# The 2.1 models go to a folder of their own; the abstract is that of 2.0
compact-eco-commit-views: compact-eco-handoff
	mkdir -p lib/2.1
	cp $(COMPACT_ECO_DIR)/handoff/lib/tcf_SS.lib $(COMPACT_ECO_DIR)/handoff/lib/tcf_TT.lib \
	  $(COMPACT_ECO_DIR)/handoff/lib/tcf_FF.lib lib/2.1/

# Routed picture with the cells of the ECO marked
compact-eco-picture:
	$(KLAYOUT) -zz -rd def_file=$(COMPACT_ECO_FINAL) -rd mark_list=$(COMPACT_ECO_PNR)/eco_changes.txt \
	  -rd out_file=$(COMPACT_ECO_PNR)/layout_eco.png -r flow/picture_marked.py > $(COMPACT_ECO_PNR)/picture.log 2>&1 \
	  || { tail -20 $(COMPACT_ECO_PNR)/picture.log; exit 1; }
	tail -1 $(COMPACT_ECO_PNR)/picture.log
	test -s $(COMPACT_ECO_PNR)/layout_eco.png

# Nets whose wiring the ECO changed, by cause
compact-eco-nets:
	$(PYTHON) scripts/eco_nets.py --before $(COMPACT_FINAL) --after $(COMPACT_ECO_FINAL) \
	  --record $(COMPACT_ECO_PNR)/eco_changes.txt --out $(COMPACT_ECO_PNR)/eco_nets.txt

# =============================================================================
# Bench and equivalence
# =============================================================================
compact-eco-test: compact-eco-sources
	$(SIGNOFF) run signoff/tcf_compact_eco1.toml -j $(THREADS) --only $(ECO_TEST_CHECKS) \
	  --out $(BUILD)/signoff-compact-eco-test

# The ECO netlist against the 2.1 RTL, with the hints of its synthesis
compact-eco-equiv:
	EQUIV_NETLIST=$(COMPACT_ECO_PNR)/5_eco.v EQUIV_TEMPLATE=$(EQUIV_TEMPLATE) STAGES=$(COMPACT_ECO_DIR)/synth/stages \
	  RTL_FILES="$(COMPACT_ECO_RTL)" $(EQUIV_SCRIPT) $(COMPACT_ECO_DIR)/equiv

# The 2.1 testbench on the routed 2.1 netlist with SDF delays at TT, FF and
# SS, as eco-timed-sim runs the 1.1 one (TIMED_RUNS names the runs)
compact-eco-timed-sim:
	$(MAKE) --no-print-directory TIMED_HANDOFF=$(COMPACT_ECO_DIR)/handoff TIMED_DIR=$(COMPACT_ECO_DIR)/timed \
	  ECO_SRC=$(COMPACT_ECO_SRC) eco-timed-sim
