# =============================================================================
# timed_sim.mk  Timed gate-level runs of the routed 1.1 netlist
# =============================================================================

include tools/timed_sim.mk

STA               ?= sta
TIMED_DIR          = $(ECO_DIR)/timed
TIMED_CORNERS     ?= TT FF SS
TIMED_HANDOFF      = $(ECO_DIR)/handoff
TIMED_NETLIST      = $(TIMED_HANDOFF)/netlist/tcf.v
TIMED_SDC          = $(TIMED_HANDOFF)/sdc/tcf_func.sdc
TIMED_FILES        = $(TIMED_DIR)/sources/files.f
TIMED_SUMMARY      = $(TIMED_DIR)/summary.txt

# Inputs change this long after the clock pin's edge. The constraints place
# each input between the latest clock arrival at the reference register and
# that arrival plus the port's max input delay: 283 to 624 ps at TT, 226 to
# 575 ps at FF and 384 to 710 ps at SS on clk, and far wider on reg_clk.
TIMED_INPUT_DELAY ?= 0.450

# The workload run at every corner, or with TIMED_RUNS=all every bench run
TIMED_RUNS        ?= workload

# Violations of the cells' timing checks after this time (ps), when both
# resets are over, are listed in the summary
TIMED_SETTLED_PS  ?= 100000

corner_liberty = $(foreach vt,$(CELL_VTS),$(foreach family,$(CELL_FAMILIES),$(call kit_liberty,$(family),$(vt),$(1))))

.PHONY: eco-timed-sim eco-timed-sim-sources eco-timed-sim-sdf

# =============================================================================
# Sources and SDF
# =============================================================================

eco-timed-sim-sources:
	@test -s $(TIMED_NETLIST) || { echo "eco-timed-sim: FAIL, no netlist in $(TIMED_HANDOFF); run its hand-off"; exit 1; }
	rm -rf $(TIMED_DIR)/sources
	$(PYTHON) scripts/timed_sim_sources.py --netlist $(TIMED_NETLIST) --cells-dir $(PLATFORM_DIR)/verilog/stdcell \
	  --input-delay-ns $(TIMED_INPUT_DELAY) --out $(TIMED_DIR)/sources
	{ echo $(abspath $(ECO_SRC)/rtl/tcf_pkg.sv); printf '%s\n' $(abspath $(XCHECK_MODELS)); \
	  echo "-v $(abspath $(TIMED_DIR)/sources/cells.v)"; \
	  printf '%s\n' $(abspath $(TIMED_DIR)/sources/tcf_routed.v $(TIMED_DIR)/sources/tcf_wrapper.sv); \
	  printf '%s\n' $(abspath $(ECO_SRC)/model/tcf_model.sv $(ECO_SRC)/tb/tcf_port_checks.sv $(ECO_SRC)/tb/tcf_tb.sv); \
	  echo "+incdir+$(abspath $(ECO_SRC)/tb)"; } > $(TIMED_FILES)

eco-timed-sim-sdf:
	mkdir -p $(TIMED_DIR)/sdf
	@status=0; \
	for corner in $(TIMED_CORNERS); do \
	  test -s $(TIMED_HANDOFF)/spef/tcf_$$corner.spef || { echo "eco-timed-sim: FAIL, no $$corner SPEF"; exit 1; }; \
	done; \
	for corner in $(TIMED_CORNERS); do \
	  case $$corner in \
	    SS) libs="$(call corner_liberty,SS)";; \
	    TT) libs="$(call corner_liberty,TT)";; \
	    FF) libs="$(call corner_liberty,FF)";; \
	    *) echo "eco-timed-sim: FAIL, unknown corner $$corner"; exit 1;; \
	  esac; \
	  SDF_LIBS="$$libs $(MACRO_LIBS)" SDF_NETLIST=$(TIMED_NETLIST) SDF_SPEF=$(TIMED_HANDOFF)/spef/tcf_$$corner.spef \
	    SDF_SDC=$(TIMED_SDC) SDF_OUT=$(TIMED_DIR)/sdf/tcf_$$corner.sdf \
	    $(STA) -threads $(TIMED_SIM_THREADS) -no_splash -exit scripts/write_sdf.tcl \
	    > $(TIMED_DIR)/sdf/tcf_$$corner.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for corner in $(TIMED_CORNERS); do \
	  grep -q '^write_sdf: ' $(TIMED_DIR)/sdf/tcf_$$corner.log && test -s $(TIMED_DIR)/sdf/tcf_$$corner.sdf \
	    || { echo "eco-timed-sim: FAIL, no SDF at $$corner, see $(TIMED_DIR)/sdf/tcf_$$corner.log"; status=1; }; \
	done; \
	exit $$status

# =============================================================================
# Runs
# =============================================================================
# Each corner runs its list in order, the corners side by side. A run passes on
# the bench's pass line alone, since the simulator also exits 0 after a failed
# check.
eco-timed-sim: eco-timed-sim-sources eco-timed-sim-sdf
	@if [ "$(TIMED_RUNS)" = all ]; then \
	  $(PYTHON) -c 'import json; print("\n".join(json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"]))'; \
	else \
	  for run in $(TIMED_RUNS); do \
	    $(PYTHON) -c 'import json, sys; print("\n".join(w for w in json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"] if w.split()[0] == "+test=" + sys.argv[1]))' $$run; \
	  done; \
	fi > $(TIMED_DIR)/runs.txt
	@test -s $(TIMED_DIR)/runs.txt || { echo "eco-timed-sim: FAIL, no run named $(TIMED_RUNS)"; exit 1; }
	@for corner in $(TIMED_CORNERS); do \
	  ( while read -r words; do \
	      name=$$(echo "$$words" | sed -E 's/^\+test=([a-z_]+).*/\1/'); \
	      folder=$(TIMED_DIR)/$$corner/$$name; \
	      start=$$SECONDS; \
	      ( $(call timed_sim_run,$(TIMED_FILES),$(TIMED_DIR)/sdf/tcf_$$corner.sdf,$$folder,$$words) ); \
	      status=$$?; \
	      if [ $$status -eq 124 ]; then verdict=TIMEOUT; \
	      elif grep -qx 'BENCH PASS' $$folder/run.log; then verdict=PASS; \
	      elif grep -q '^BENCH FAIL' $$folder/run.log; then verdict=FAIL; \
	      else verdict="NO RESULT (exit $$status)"; fi; \
	      checks=$$(grep -o '[0-9]* violation(s)' $$folder/run.err || echo "unread"); \
	      late=$$(awk -F'\t' 'NR > 1 && $$1 > $(TIMED_SETTLED_PS) {print $$2 " " $$4}' $$folder/tchk.txt 2>/dev/null \
	              | sort | uniq -c | awk '{printf "%s%s %s x%s", sep, $$2, $$3, $$1; sep="; "}'); \
	      echo "$$corner $$name: $$verdict in $$((SECONDS - start)) s; timing checks: $$checks, after $(TIMED_SETTLED_PS) ps: $${late:-none}"; \
	    done < $(TIMED_DIR)/runs.txt > $(TIMED_DIR)/summary_$$corner.txt ) & \
	done; \
	wait
	@cat $(foreach corner,$(TIMED_CORNERS),$(TIMED_DIR)/summary_$(corner).txt) > $(TIMED_SUMMARY)
	@cat $(TIMED_SUMMARY)
	@runs=$$(( $$(wc -l < $(TIMED_DIR)/runs.txt) * $(words $(TIMED_CORNERS)) )); \
	passed=$$(grep -c ': PASS in' $(TIMED_SUMMARY)); \
	echo "eco-timed-sim: $$passed of $$runs runs passed"; \
	test $$passed -eq $$runs
