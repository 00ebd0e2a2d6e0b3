# =============================================================================
# compact.mk  Compact derivative (release 2.0) of revision 1.1
# =============================================================================

# The 1.1 netlist on a smaller outline. The block's layout stages and checks
# run in a second make with the derivative's folders and settings file, which
# holds every value in which it differs from 1.0.
COMPACT_DIR      := $(BUILD)/compact
COMPACT_PNR      := $(COMPACT_DIR)/pnr
COMPACT_SETTINGS := flow/compact_settings.tcl
COMPACT_FINAL    := $(COMPACT_PNR)/final.def
COMPACT_GDS      := $(COMPACT_PNR)/final.gds

COMPACT_MAKE = $(MAKE) --no-print-directory ECO_VIEWS_ONLY=1 LAYOUT_NETLIST=1 \
               BUILD=$(COMPACT_DIR) PNR_DIR=$(COMPACT_PNR) STAMPS=$(COMPACT_DIR)/stamps \
               CELLLIST_DIR=$(CELLLIST_DIR) SYNTH_NETLIST=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL)" \
               FLOW_SETTINGS=$(COMPACT_SETTINGS) XCHECK_TB=$(ECO_SRC)/tb/tcf_xcheck_tb.sv \
               PICTURE=$(COMPACT_PNR)/layout.png PICTURE_ROUTED=$(COMPACT_PNR)/layout_routed.png

COMPACT_CHECKS := compact-audit compact-scan-shift compact-xcheck compact-slvt compact-floorplan-check \
                  compact-pin-check compact-timing-model-check compact-wrap

.PHONY: compact compact-place compact-handoff compact-commit-views compact-pin-table compact-picture \
        compact-timed-sim compact-wire compact-unit-regions compact-early compact-equiv compact-floorplan-check-selftest compact-own-checks $(COMPACT_CHECKS)

# =============================================================================
# Layout
# =============================================================================
# The stages go by the dates of their inputs, the settings file among them.
compact-place: eco-sources eco-synth
	$(COMPACT_MAKE) place

compact: eco-sources eco-synth
	$(COMPACT_MAKE) route

compact-picture: compact
	$(COMPACT_MAKE) picture picture-congestion picture-subdued

# =============================================================================
# Views and own checks of 2.0
# =============================================================================
compact-handoff: compact
	$(COMPACT_MAKE) handoff

compact-audit:
	$(COMPACT_MAKE) audit

compact-scan-shift:
	$(COMPACT_MAKE) scan-shift

compact-xcheck:
	$(COMPACT_MAKE) xcheck

compact-slvt:
	$(COMPACT_MAKE) slvt

compact-timing-model-check:
	$(COMPACT_MAKE) timing-model-check

# The placed design against the derivative's own floorplan settings
compact-floorplan-check:
	$(COMPACT_MAKE) floorplan-check

# The wrong die is 1.0's: 2:1, but over the derivative's die goal.
compact-floorplan-check-selftest:
	$(COMPACT_MAKE) CHECK_WRONG_DIE=tests/cases/floorplan_compact_wrong_die.sed \
	  CHECK_WRONG_DIE_SAYS="die area 48205.1 um2 is over 43000.0 um2" floorplan-check-selftest

# The 2.0 pin table is rebuilt from its routed layout and must equal the
# committed one.
compact-pin-table:
	$(PYTHON) scripts/pin_table.py --def $(COMPACT_FINAL) --rst doc/tcf_pins_2.0.rst --csv doc/tcf_pins_2.0.csv

compact-pin-check:
	mkdir -p $(COMPACT_DIR)/checks
	$(PYTHON) scripts/pin_table.py --def $(COMPACT_FINAL) --rst $(COMPACT_DIR)/checks/tcf_pins.rst \
	  --csv $(COMPACT_DIR)/checks/tcf_pins.csv
	diff doc/tcf_pins_2.0.rst $(COMPACT_DIR)/checks/tcf_pins.rst
	diff doc/tcf_pins_2.0.csv $(COMPACT_DIR)/checks/tcf_pins.csv
	@echo "compact-pin-check: the pins of 2.0 are those of its pin table"

# The function is that of 1.1, so the wrap run is the 1.1 one.
compact-wrap: eco-wrap

compact-own-checks: $(COMPACT_CHECKS)

# The 2.0 views go to folders of their own, which no pattern of the 1.0 and
# 1.1 configurations matches
compact-commit-views: compact-handoff
	mkdir -p lef/2.0 lib/2.0
	cp $(COMPACT_DIR)/handoff/lef/tcf.lef lef/2.0/
	cp $(COMPACT_DIR)/handoff/lib/tcf_SS.lib $(COMPACT_DIR)/handoff/lib/tcf_TT.lib $(COMPACT_DIR)/handoff/lib/tcf_FF.lib lib/2.0/

# The 1.1 bench on the routed 2.0 netlist with SDF delays at TT, FF and SS,
# as eco-timed-sim runs it on 1.1
compact-timed-sim:
	$(MAKE) --no-print-directory TIMED_HANDOFF=$(COMPACT_DIR)/handoff TIMED_DIR=$(COMPACT_DIR)/timed eco-timed-sim

# Routed wire of 1.0, 1.1 and 2.0 by net class, layer, region and span, and
# the cell area of each unit by region (specification, sections 14.3 and
# 21.3). The regions are the left column, the macro band with its 2 um halo
# (top at 85.296 + 2 um), and the upper left and upper right halves of the
# region above it, in um of each die; both outlines keep 2.16 um margins at
# the sides and 1.08 um at top and bottom.
COMPARE_DIR := $(COMPACT_DIR)/compare
WIRE_REGIONS_1.0 := --region left 2.16 1.08 32.18 87.30 --region band 32.18 1.08 308.34 87.30 \
                    --region upper 0 87.30 310.50 155.25
WIRE_REGIONS_2.0 := --region left 2.16 1.08 20.29 87.30 --region band 20.29 1.08 291.06 87.30 \
                    --region upper 0 87.30 293.22 146.61
UNIT_REGIONS_1.0 := --region left 2.16 1.08 32.18 87.30 --region upper_left 2.16 87.30 155.25 154.17 \
                    --region upper_right 155.25 87.30 308.34 154.17
UNIT_REGIONS_2.0 := --region left 2.16 1.08 20.29 87.30 --region upper_left 2.16 87.30 146.61 145.53 \
                    --region upper_right 146.61 87.30 291.06 145.53

compact-wire:
	mkdir -p $(COMPARE_DIR)
	$(PYTHON) scripts/wire_classes.py $(WIRE_REGIONS_1.0) $(PNR_DIR)/4_route.def > $(COMPARE_DIR)/wire_1.0.txt
	$(PYTHON) scripts/wire_classes.py $(WIRE_REGIONS_1.0) $(ECO_PNR)/5_eco.def > $(COMPARE_DIR)/wire_1.1.txt
	$(PYTHON) scripts/wire_classes.py $(WIRE_REGIONS_2.0) $(COMPACT_PNR)/4_route.def > $(COMPARE_DIR)/wire_2.0.txt
	@echo "compact-wire: $(COMPARE_DIR)/wire_1.0.txt, wire_1.1.txt and wire_2.0.txt"

compact-unit-regions:
	mkdir -p $(COMPARE_DIR)
	$(PYTHON) scripts/unit_regions.py --lef $(LEF_FILES) $(UNIT_REGIONS_1.0) $(PNR_DIR)/4_route.def \
	  > $(COMPARE_DIR)/units_1.0.txt
	$(PYTHON) scripts/unit_regions.py --lef $(LEF_FILES) $(UNIT_REGIONS_1.0) $(ECO_PNR)/5_eco.def \
	  > $(COMPARE_DIR)/units_1.1.txt
	$(PYTHON) scripts/unit_regions.py --lef $(LEF_FILES) $(UNIT_REGIONS_2.0) $(COMPACT_PNR)/4_route.def \
	  > $(COMPARE_DIR)/units_2.0.txt
	@echo "compact-unit-regions: $(COMPARE_DIR)/units_1.0.txt, units_1.1.txt and units_2.0.txt"

# =============================================================================
# Sign-off before routing, and equivalence
# =============================================================================
compact-early: compact-place
	$(SIGNOFF) run signoff/tcf_compact.toml -j $(THREADS) --early $(COMPACT_PNR)/2_place.def \
	  --out $(COMPACT_DIR)/signoff-early

# The routed netlist against the 1.1 RTL, with the hints of its synthesis
compact-equiv:
	EQUIV_NETLIST=$(COMPACT_PNR)/4_route.v EQUIV_TEMPLATE=$(EQUIV_TEMPLATE) STAGES=$(ECO_DIR)/synth/stages \
	  RTL_FILES="$(ECO_RTL)" $(EQUIV_SCRIPT) $(COMPACT_DIR)/equiv
