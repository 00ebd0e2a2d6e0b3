# =============================================================================
# checks.mk  Scan shift, four-state reset and SLVT share checks
# =============================================================================

include tools/xcheck.mk

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_PNR ?= $(BUILD)/pnr

.PHONY: own-checks own-checks-selftest scan-shift scan-shift-selftest xcheck xcheck-selftest \
        slvt slvt-selftest

own-checks: scan-shift xcheck slvt

own-checks-selftest: scan-shift-selftest xcheck-selftest slvt-selftest

# =============================================================================
# Scan shift
# =============================================================================

# The routed netlist goes with the chain order after the clock tree, the
# placed one with the order of the first stitch. A routed netlist older than
# that order belongs to an earlier run, so the placed one is taken then.
# Inputs are copied first, because the flow may rewrite them during a run.
SCAN_ROUTED  := $(shell test $(CHECKS_PNR)/4_route.v -nt $(CHECKS_PNR)/scan_chains_cts.txt && echo $(CHECKS_PNR)/4_route.v)
SCAN_NETLIST ?= $(firstword $(SCAN_ROUTED) $(wildcard $(CHECKS_PNR)/2_place.v))
SCAN_CHAINS  ?= $(if $(SCAN_ROUTED),$(CHECKS_PNR)/scan_chains_cts.txt,$(CHECKS_PNR)/scan_chains.txt)
SCAN_DIR     ?= $(CHECKS_DIR)/scan_shift
SCAN_BAD_DIR  = $(CHECKS_DIR)/scan_shift_selftest
SCAN_SEED    ?= 1

SCAN_CELLS := $(foreach family,AO OA INVBUF SIMPLE,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(family)_RVT_TT_201020.v)
SCAN_MODELS = scripts/scan_shift/seq_cells.v $(SCAN_CELLS) $(sort $(wildcard models/*.sv))

# Verilator runs two-state, so every register starts from a random value
SCAN_VERILATOR = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                 --x-initial unique --top-module scan_shift_tb -j 2 --build-jobs 2

# $(call scan_shift_run,NETLIST,CHAINS,FOLDER) builds the model again only
# when the netlist copy, the bench or a cell model is newer than it
scan_shift_run = \
  test -n "$(strip $(1))" || { echo "scan-shift: FAIL, no netlist with scan under $(CHECKS_PNR)"; exit 1; }; \
  test -f "$(2)" || { echo "scan-shift: FAIL, no chain list $(2)"; exit 1; }; \
  echo "scan-shift: $(1) with $(2)"; \
  mkdir -p $(3)/inputs && \
  cp $(1) $(3)/inputs/netlist.v && \
  cp $(2) $(3)/inputs/chains.txt && \
  $(PYTHON) scripts/scan_shift/scan_shift.py prepare --netlist $(3)/inputs/netlist.v \
    --chains $(3)/inputs/chains.txt --out $(3)/run --seed $(SCAN_SEED) $(SCAN_MODELS) && \
  { { test -x $(3)/obj/Vscan_shift_tb && \
      test -z "$$(find $(3)/run/netlist.v $(3)/run/scan_probes.svh scripts/scan_shift/scan_shift_tb.sv $(SCAN_MODELS) \
                 -newer $(3)/obj/Vscan_shift_tb)"; } \
    || $(SCAN_VERILATOR) -Mdir $(3)/obj -I$(3)/run scripts/scan_shift/scan_shift_tb.sv \
         $(3)/run/netlist.v scripts/scan_shift/seq_cells.v $(addprefix -v ,$(SCAN_CELLS)) \
         $(sort $(wildcard models/*.sv)) > $(3)/build.log 2>&1 \
    || { grep -m5 '%Error' $(3)/build.log; echo "scan-shift: FAIL, the model did not build"; exit 1; }; } && \
  { timeout 600 $(3)/obj/Vscan_shift_tb $$(cat $(3)/run/run.args) +verilator+rand+reset+2 \
      +verilator+seed+$(SCAN_SEED) > $(3)/sim.log 2>&1 \
    || { tail -5 $(3)/sim.log; echo "scan-shift: FAIL, the simulation did not finish"; exit 1; }; } && \
  $(PYTHON) scripts/scan_shift/scan_shift.py judge --run $(3)/run --chains $(3)/inputs/chains.txt \
    --log $(3)/sim.log | tee $(3)/result.txt

scan-shift:
	@$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR))

# Two bad inputs, each of which must fail: the chain list with two
# neighbours of chain 3 swapped, and the netlist with the middle register of
# chain 7 cut from its neighbour
scan-shift-selftest:
	@test -n "$(SCAN_NETLIST)" || { echo "scan-shift-selftest: FAIL, no netlist with scan under $(CHECKS_PNR)"; exit 1; }
	mkdir -p $(SCAN_BAD_DIR)
	cp $(SCAN_NETLIST) $(SCAN_BAD_DIR)/netlist.v
	cp $(SCAN_CHAINS) $(SCAN_BAD_DIR)/chains.txt
	awk '/^chain /{chain = $$2; position = -1} !/^chain /{position++} \
	  chain == 3 && position == 10 {held = $$0; next} {print} chain == 3 && position == 11 {print held}' \
	  $(SCAN_BAD_DIR)/chains.txt > $(SCAN_BAD_DIR)/chains_swapped.txt
	! cmp -s $(SCAN_BAD_DIR)/chains.txt $(SCAN_BAD_DIR)/chains_swapped.txt
	@! ( $(call scan_shift_run,$(SCAN_BAD_DIR)/netlist.v,$(SCAN_BAD_DIR)/chains_swapped.txt,$(SCAN_BAD_DIR)/swapped) ) \
	  > $(SCAN_BAD_DIR)/swapped.log 2>&1
	grep -q 'chain 3 position 10: .* does not hold the bit of its listed place' $(SCAN_BAD_DIR)/swapped.log
	@echo "scan-shift-selftest: the check failed on the chain list with two neighbours swapped, as it must"
	$(PYTHON) scripts/scan_shift/scan_shift.py break --netlist $(SCAN_BAD_DIR)/netlist.v \
	  --chains $(SCAN_BAD_DIR)/chains.txt --chain 7 --out $(SCAN_BAD_DIR)/netlist_cut.v
	@! ( $(call scan_shift_run,$(SCAN_BAD_DIR)/netlist_cut.v,$(SCAN_BAD_DIR)/chains.txt,$(SCAN_BAD_DIR)/cut) ) \
	  > $(SCAN_BAD_DIR)/cut.log 2>&1
	grep -Eq '^ +7 +clk .* FAIL$$' $(SCAN_BAD_DIR)/cut.log
	@echo "scan-shift-selftest: the check failed on the netlist with chain 7 cut, as it must"

# =============================================================================
# Four-state reset check
# =============================================================================

XCHECK_DIR     = $(CHECKS_DIR)/xcheck
XCHECK_BAD_DIR = $(CHECKS_DIR)/xcheck_selftest
XCHECK_MODELS  = $(sort $(wildcard models/*.sv))

xcheck:
	@$(call xcheck_run,$(RTL_FILES) $(XCHECK_MODELS),$(XCHECK_DIR)) \
	  || { cat $(XCHECK_DIR)/run.log; echo "xcheck: FAIL"; exit 1; }
	sed -n '/^output /,$$p' $(XCHECK_DIR)/run.log
	grep -qx 'XCHECK PASS' $(XCHECK_DIR)/run.log

# The same run on a copy of the RTL whose fetch output register keeps no
# reset of its valid bit
xcheck-selftest:
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)
	cp -r rtl $(XCHECK_BAD_DIR)/rtl
	sed -i -f tests/cases/xcheck_no_reset.sed $(XCHECK_BAD_DIR)/rtl/tcf_fetch_out.sv
	! cmp -s rtl/tcf_fetch_out.sv $(XCHECK_BAD_DIR)/rtl/tcf_fetch_out.sv
	@! ( $(call xcheck_run,$(addprefix $(XCHECK_BAD_DIR)/,$(RTL_FILES)) $(XCHECK_MODELS),$(XCHECK_BAD_DIR)) )
	grep -q 'fetch_valid is unknown' $(XCHECK_BAD_DIR)/run.log
	@echo "xcheck-selftest: the run failed on the RTL without the fetch valid reset, as it must"

# =============================================================================
# SLVT share
# =============================================================================

# The latest netlist and database of the layout, else the synthesis netlist
SLVT_FILES ?= $(lastword $(wildcard $(SYNTH_NETLIST) $(CHECKS_PNR)/2_place.v $(CHECKS_PNR)/4_route.v)) \
              $(lastword $(wildcard $(CHECKS_PNR)/2_place.def $(CHECKS_PNR)/final.def))

slvt:
	@test -n "$(strip $(SLVT_FILES))" || { echo "slvt: FAIL, no netlist or DEF built"; exit 1; }
	mkdir -p $(CHECKS_DIR)/slvt
	cp $(SLVT_FILES) $(CHECKS_DIR)/slvt/
	$(PYTHON) scripts/slvt_share.py $(addprefix $(CHECKS_DIR)/slvt/,$(notdir $(SLVT_FILES)))

slvt-selftest:
	mkdir -p $(CHECKS_DIR)/slvt
	! $(PYTHON) scripts/slvt_share.py tests/cases/slvt_heavy.v > $(CHECKS_DIR)/slvt/selftest.log
	grep -q 'FAIL, 40.00% SLVT' $(CHECKS_DIR)/slvt/selftest.log
	@echo "slvt-selftest: the check failed on tests/cases/slvt_heavy.v, as it must"
