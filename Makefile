# =============================================================================
# Makefile  Build, check and layout of tcf
# =============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD          := build
STAMPS         := $(BUILD)/stamps
# Empty: the RTL's own default
SHADOW_ENTRIES ?=
PYTHON         ?= python3

include tools/tools.mk

# =============================================================================
# Kit
# =============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

CELL_FAMILIES := AO OA INVBUF SIMPLE SEQ
CELL_VTS      := LVT RVT SLVT
MACROS        := fakeram_256x64 fakeram_256x128 fakeram7_256x32

# Liberty of each family, Vt and corner, as the kit names it
kit_liberty = $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_2*.lib*)))

SLOW_LIBS  := $(foreach vt,$(CELL_VTS),$(foreach family,$(CELL_FAMILIES),$(call kit_liberty,$(family),$(vt),SS)))
FAST_LIBS  := $(foreach vt,$(CELL_VTS),$(foreach family,$(CELL_FAMILIES),$(call kit_liberty,$(family),$(vt),FF)))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEF_FILES  := $(LEF_DIR)/asap7_tech_1x_201209.lef \
              $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*_1x_220121a.lef) \
              $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

export PLATFORM_DIR LIB_DIR SLOW_LIBS FAST_LIBS MACRO_LIBS LEF_FILES

# =============================================================================
# Design
# =============================================================================

RTL_FILES     := rtl/tcf_pkg.sv $(filter-out rtl/tcf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC      := constraints/tcf_func.sdc
SHIFT_SDC     := constraints/tcf_shift.sdc
CELLLIST_DIR  := $(BUILD)/celllist
DONT_USE      := $(CELLLIST_DIR)/dont_use.txt
REMOVED       := $(CELLLIST_DIR)/removed.txt
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tcf.v

export RTL_FILES FUNC_SDC SHIFT_SDC DONT_USE SYNTH_NETLIST SHADOW_ENTRIES

CLEAN_DIRS := $(STAMPS) $(CELLLIST_DIR) $(SYNTH_DIR) $(BUILD)/audit $(BUILD)/equiv $(BUILD)/equiv-selftest \
              $(BUILD)/bench $(BUILD)/checks $(BUILD)/signoff-test $(BUILD)/signoff-early $(BUILD)/handoff

# =============================================================================
# Content stamps
# =============================================================================

# A stage depends on its stamp, which is rewritten only when the sha256 of the
# stage's input files and settings changes, so that touched but unchanged
# inputs rebuild nothing. A stamp NAME takes STAMP_FILES_NAME and STAMP_WORDS_NAME.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(STAMP_WORDS_$*)'; sha256sum $(STAMP_FILES_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* changed"; fi

FORCE:

.PHONY: all synth celllist timing audit audit-selftest equiv equiv-selftest model bench test eco-test early \
        signoff print-tools clean FORCE

all: synth audit-selftest audit

# =============================================================================
# Cell list
# =============================================================================

STAMP_FILES_celllist := scripts/cell_list.py $(SLOW_LIBS)

# The script rewrites a list only when its text changes, so that rules that
# go by the lists' dates rerun only then.
$(CELLLIST_DIR)/cell_list.log: $(STAMPS)/celllist.sha
	@test $(words $(SLOW_LIBS)) -eq 15 || { echo "celllist: FAIL, $(words $(SLOW_LIBS)) of 15 Liberty files found under $(LIB_DIR)"; exit 1; }
	mkdir -p $(CELLLIST_DIR)
	$(PYTHON) scripts/cell_list.py --out $(CELLLIST_DIR) $(SLOW_LIBS) > $@.new
	mv $@.new $@
	cat $@

$(DONT_USE) $(REMOVED) $(CELLLIST_DIR)/synth_dont_use.txt: $(CELLLIST_DIR)/cell_list.log ;

celllist: $(DONT_USE)

# =============================================================================
# Synthesis
# =============================================================================

# Combinational SLVT cells are priced up so that only the latest paths use them
SYNTH_LEAK_PRICE ?= 0.30
# Medium effort, whose netlists the equivalence proof settles in about a minute
SYNTH_EFFORT     ?= medium

STAMP_FILES_synth := $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(CELLLIST_DIR)/synth_dont_use.txt $(SLOW_LIBS) $(MACRO_LIBS)
STAMP_WORDS_synth = $(SHADOW_ENTRIES) $(SYNTH_LEAK_PRICE) $(SYNTH_EFFORT) $(SYNTH_VERSION)

$(STAMPS)/synth.sha: $(CELLLIST_DIR)/synth_dont_use.txt

# A layout of a netlist synthesised elsewhere (LAYOUT_NETLIST) takes it as
# a source, and this synthesis has no rule there.
ifndef LAYOUT_NETLIST

# The netlist is replaced only when its text changes, so that the layout
# stages, which go by its date, rerun only then.
$(SYNTH_DIR)/synth.log: $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=tcf SYNTH_DIR=$(SYNTH_DIR) SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_NETLIST=$(SYNTH_NETLIST).new \
	SYNTH_DONT_USE=$(CELLLIST_DIR)/synth_dont_use.txt SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) $(SYNTH_FLAGS) $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $@.new 2>&1 || { cat $@.new; exit 1; }
	cmp -s $(SYNTH_NETLIST).new $(SYNTH_NETLIST) && rm $(SYNTH_NETLIST).new || mv $(SYNTH_NETLIST).new $(SYNTH_NETLIST)
	mv $@.new $@
	grep -E 'FLOW-04[0-6]|Warning|ERROR' $@ || true

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.log ;
endif

synth: $(SYNTH_NETLIST)

# Quick timing of the netlist at the slow corner, ideal clocks and no wires
timing: $(SYNTH_NETLIST)
	TIMING_NETLIST=$(SYNTH_NETLIST) TIMING_OUT=$(SYNTH_DIR)/timing.txt $(PNR) $(TIMING_SCRIPT) \
	  2>&1 | tee $(SYNTH_DIR)/timing.log

# =============================================================================
# Cell-list audit
# =============================================================================

# Every netlist and database built so far, as it stands: the audit rebuilds
# nothing. A database without a DEF of its own beside it is audited through a
# DEF written from it.
AUDIT_NETLISTS  = $(wildcard $(SYNTH_NETLIST) $(BUILD)/pnr/*.v)
AUDIT_FLOW_DEFS = $(wildcard $(BUILD)/pnr/*.def)
AUDIT_DATABASES = $(filter-out $(AUDIT_FLOW_DEFS:.def=.odb),$(wildcard $(BUILD)/pnr/*.odb))
AUDIT_DB_DEFS   = $(patsubst $(BUILD)/pnr/%.odb,$(BUILD)/audit/%.def,$(AUDIT_DATABASES))

$(BUILD)/audit/%.def: FORCE
	mkdir -p $(@D)
	DEF_DB=$(BUILD)/pnr/$*.odb DEF_OUT=$@ $(PNR) $(DEF_SCRIPT) > $@.log 2>&1

audit: $(REMOVED) $(AUDIT_DB_DEFS)
	@test -n "$(strip $(AUDIT_NETLISTS) $(AUDIT_FLOW_DEFS) $(AUDIT_DB_DEFS))" || { echo "audit: FAIL, nothing built to audit"; exit 1; }
	$(PYTHON) scripts/audit_cells.py --removed $(REMOVED) $(AUDIT_NETLISTS) $(AUDIT_FLOW_DEFS) $(AUDIT_DB_DEFS)

# Passes only if the audit fails on the netlist that holds a removed cell
audit-selftest: $(REMOVED)
	mkdir -p $(BUILD)/audit
	! $(PYTHON) scripts/audit_cells.py --removed $(REMOVED) tests/cases/audit_bad.v > $(BUILD)/audit/selftest.log
	grep -q 'u_removed is a removed cell NAND5xp2_ASAP7_75t_R' $(BUILD)/audit/selftest.log
	@echo "audit-selftest: the audit failed on tests/cases/audit_bad.v, as it must"

# =============================================================================
# Equivalence
# =============================================================================

# The last netlist of the flow, as the flow's FLOW_NETLISTS names them. The
# proof rebuilds no layout: where any layout netlist is older than the
# synthesised one, the layout no longer stands for the RTL, and the proof fails.
EQUIV_NETLIST ?= $(lastword $(SYNTH_NETLIST) $(wildcard $(FLOW_NETLISTS)))

equiv: $(SYNTH_NETLIST)
	@for netlist in $(filter-out $(SYNTH_NETLIST),$(EQUIV_NETLIST) $(wildcard $(FLOW_NETLISTS))); do \
	  test ! $(SYNTH_NETLIST) -nt $$netlist || { echo "equiv: FAIL, $$netlist is older than $(SYNTH_NETLIST)"; exit 1; }; \
	done
	EQUIV_NETLIST=$(EQUIV_NETLIST) EQUIV_TEMPLATE=$(EQUIV_TEMPLATE) STAGES=$(SYNTH_DIR)/stages \
	  $(EQUIV_SCRIPT) $(BUILD)/equiv

# Passes only if the proof fails on a copy of the netlist with an inverter
# put in front of res_ready
equiv-selftest: $(SYNTH_NETLIST)
	mkdir -p $(BUILD)/equiv-selftest
	sed -e 's/\.\([A-Za-z0-9]*\)(res_ready)/.\1(selftest_net)/' \
	    -e '/^ *output res_ready;/a\  wire selftest_net;' \
	    -e 's/^endmodule/  INVx1_ASAP7_75t_R selftest_invert (.A(selftest_net), .Y(res_ready));\nendmodule/' \
	  $(SYNTH_NETLIST) > $(BUILD)/equiv-selftest/tcf_bad.v
	grep -q 'selftest_invert' $(BUILD)/equiv-selftest/tcf_bad.v
	! EQUIV_NETLIST=$(BUILD)/equiv-selftest/tcf_bad.v EQUIV_TEMPLATE=$(EQUIV_TEMPLATE) STAGES=$(SYNTH_DIR)/stages EQUIV_X_FALLBACK=0 \
	  $(EQUIV_SCRIPT) $(BUILD)/equiv-selftest/run > $(BUILD)/equiv-selftest/run.log 2>&1
	grep -q 'equiv: FAIL, not equivalent' $(BUILD)/equiv-selftest/run.log
	@echo "equiv-selftest: the proof failed on the altered netlist, as it must"

# =============================================================================
# Protocol model and testbench
# =============================================================================

model:
	model/murphi/run.sh

# The runs are the bench's plusargs in design.json, one run a line
BENCH_TOP ?= tcf_tb

bench:
	mkdir -p $(BUILD)/bench
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BUILD)/bench/runs.txt
	test -s $(BUILD)/bench/runs.txt
	@passed=0; failed=0; \
	while read -r words; do \
	  log=$(BUILD)/bench/run$$((passed + failed + 1)).log; \
	  if $(SIM) sim --threads $(THREADS) -f tb/bench.f --top $(BENCH_TOP) $$words > $$log 2>&1 && grep -qx 'BENCH PASS' $$log; then \
	    passed=$$((passed + 1)); echo "bench: PASS $$words"; \
	  else \
	    failed=$$((failed + 1)); echo "bench: FAIL $$words, see $$log"; \
	  fi; \
	done < $(BUILD)/bench/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# =============================================================================
# Layout and own checks
# =============================================================================

include flow/stages.mk
include flow/handoff.mk
include scripts/checks.mk
include flow/eco.mk
include flow/compact.mk
include flow/compact_eco.mk

# =============================================================================
# Sign-off runs of CI
# =============================================================================

SIGNOFF     ?= signoff
TEST_CHECKS ?= lock,design,bench,mutants,coverage
EARLY_DEF   ?= $(PNR_DIR)/2_place.def

# The test command: the sign-off checks of the RTL and bench, and the
# self-tests of the audit and of the floorplan check
test: audit-selftest floorplan-check-selftest
	$(SIGNOFF) run signoff/tcf.toml -j $(THREADS) --only $(TEST_CHECKS) --out $(BUILD)/signoff-test

# The sign-off checks of the 1.1 sources and bench
ECO_TEST_CHECKS ?= lock,design,bench

eco-test: eco-sources
	$(SIGNOFF) run signoff/tcf_eco1.toml -j $(THREADS) --only $(ECO_TEST_CHECKS) --out $(BUILD)/signoff-eco-test

# Constraints and taps of the placed design
early: $(PNR_PLACE)
	$(SIGNOFF) run signoff/tcf.toml -j $(THREADS) --early $(EARLY_DEF) --out $(BUILD)/signoff-early

# =============================================================================
# Sign-off of the block and of its revisions
# =============================================================================

# Every result rebuilt to GDS and the hand-off views: 1.0, the 1.1 ECO on it,
# the 2.0 layout of the 1.1 netlist and the 2.1 ECO on that, the own scripts
# on each and the release databases' sums, then the whole sign-off run of each configuration
# in both modes at every corner. SIGNOFF_CONFIGS names the configurations to
# run; SIGNOFF_GROUPS sets how many run side by side (each group waits for the
# one before). Each step runs even when an earlier one failed, so that one run
# lists every miss; the target passes only when every step passes and every
# verdict is SIGNOFF PASS.
SIGNOFF_JOBS          ?= 4
SIGNOFF_FLAGS         ?=
SIGNOFF_STEPS         ?= route handoff audit audit-selftest scan-shift xcheck slvt floorplan-check \
                         timing-model-check
ECO_SIGNOFF_FLAGS     ?= $(SIGNOFF_FLAGS)
ECO_SIGNOFF_STEPS     ?= eco eco-handoff eco-own-checks release-check release-check-selftest
COMPACT_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
COMPACT_SIGNOFF_STEPS ?= compact compact-handoff compact-own-checks compact-floorplan-check-selftest \
                         compact-release-check compact-release-check-selftest
COMPACT_ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
COMPACT_ECO_SIGNOFF_STEPS ?= compact-eco compact-eco-handoff compact-eco-own-checks compact-eco-release-check \
                             compact-eco-release-check-selftest
SIGNOFF_CONFIGS       ?= tcf tcf_eco1 tcf_compact tcf_compact_eco1
SIGNOFF_GROUPS        ?= tcf,tcf_eco1 tcf_compact,tcf_compact_eco1
SIGNOFF_DIR           ?= $(BUILD)/signoff

signoff_flags_tcf         = $(SIGNOFF_FLAGS)
signoff_flags_tcf_eco1    = $(ECO_SIGNOFF_FLAGS)
signoff_flags_tcf_compact = $(COMPACT_SIGNOFF_FLAGS)
signoff_flags_tcf_compact_eco1 = $(COMPACT_ECO_SIGNOFF_FLAGS)
signoff_steps_tcf         = $(SIGNOFF_STEPS)
signoff_steps_tcf_eco1    = $(ECO_SIGNOFF_STEPS)
signoff_steps_tcf_compact = $(COMPACT_SIGNOFF_STEPS)
signoff_steps_tcf_compact_eco1 = $(COMPACT_ECO_SIGNOFF_STEPS)

# $(call signoff_run,CONFIG) runs one configuration into SIGNOFF_DIR/CONFIG.log
signoff_run = $(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(signoff_flags_$(1)) --out $(SIGNOFF_DIR)/$(1) \
              > $(SIGNOFF_DIR)/$(1).log 2>&1

signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@failed=""; \
	for step in $(foreach config,$(SIGNOFF_CONFIGS),$(signoff_steps_$(config))); do \
	  start=$$SECONDS; \
	  echo "signoff: make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  echo "signoff: make $$step took $$((SECONDS - start)) s"; \
	done; \
	start=$$SECONDS; \
	$(foreach group,$(SIGNOFF_GROUPS),$(foreach config,$(filter $(SIGNOFF_CONFIGS),$(subst $(comma), ,$(group))),\
	  { $(call signoff_run,$(config)); } &) wait;) \
	echo "signoff: the sign-off runs took $$((SECONDS - start)) s"; \
	passed=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  tail -n 3 $(SIGNOFF_DIR)/$$config.log; \
	  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(SIGNOFF_DIR)/$$config.log | tail -1); \
	  echo "signoff: $$config $${verdict:-no verdict line}"; \
	  [[ "$$verdict" == "SIGNOFF PASS "* ]] || passed=0; \
	done; \
	echo "signoff: own steps failed:$${failed:- none}"; \
	test -z "$$failed" && test $$passed -eq 1

comma := ,

# =============================================================================
# Released databases
# =============================================================================
# The routed databases of the releases against the sha256 sums of their
# release records: 1.0 and 1.1, rebuilt by make route and make eco, in one
# file, 2.0, rebuilt by make compact, in another, and 2.1, rebuilt by make
# compact-eco, in a third, since CI and make signoff build them later. Each
# self-test runs the same comparison on a copy of its database with one byte
# appended, and passes only if it fails there.
RELEASE_SUMS             := runs/release_databases.sha256
COMPACT_RELEASE_SUMS     := runs/release_2.0_database.sha256
COMPACT_ECO_RELEASE_SUMS := runs/release_2.1_database.sha256
RELEASE_SELFTEST         := $(BUILD)/checks/release_selftest

.PHONY: release-check release-check-selftest compact-release-check compact-release-check-selftest \
        compact-eco-release-check compact-eco-release-check-selftest

# $(call release_selftest,NAME,DATABASE,SUMS) appends a byte to a copy of
# DATABASE and checks the copy against DATABASE's line in SUMS
define release_selftest
	rm -rf $(RELEASE_SELFTEST)/$(1)
	mkdir -p $(RELEASE_SELFTEST)/$(1)
	cp $(2) $(RELEASE_SELFTEST)/$(1)/$(notdir $(2))
	printf '\0' >> $(RELEASE_SELFTEST)/$(1)/$(notdir $(2))
	grep ' $(2)$$' $(3) | sed 's| $(dir $(2))| $(RELEASE_SELFTEST)/$(1)/|' > $(RELEASE_SELFTEST)/$(1)/sums.txt
	test -s $(RELEASE_SELFTEST)/$(1)/sums.txt
	! sha256sum --check --strict $(RELEASE_SELFTEST)/$(1)/sums.txt > $(RELEASE_SELFTEST)/$(1)/run.log 2>&1
	grep -q '$(notdir $(2)): FAILED$$' $(RELEASE_SELFTEST)/$(1)/run.log
	@echo "release-check-selftest: the comparison failed on a changed $(1) database, as it must"
endef

release-check:
	sha256sum --check --strict $(RELEASE_SUMS)

release-check-selftest:
	$(call release_selftest,1.0,$(PNR_ROUTE),$(RELEASE_SUMS))

compact-release-check:
	sha256sum --check --strict $(COMPACT_RELEASE_SUMS)

compact-release-check-selftest:
	$(call release_selftest,2.0,$(COMPACT_DIR)/pnr/4_route.odb,$(COMPACT_RELEASE_SUMS))

compact-eco-release-check:
	sha256sum --check --strict $(COMPACT_ECO_RELEASE_SUMS)

compact-eco-release-check-selftest:
	$(call release_selftest,2.1,$(COMPACT_ECO_DB),$(COMPACT_ECO_RELEASE_SUMS))

# Executables of the four tools, for a presence check
print-tools:
	@echo $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV))

# =============================================================================
# Clean
# =============================================================================

clean:
	rm -rf $(CLEAN_DIRS)
