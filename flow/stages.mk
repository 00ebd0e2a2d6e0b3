# =============================================================================
# stages.mk  Layout stages of tcf, from floorplan to routing
# =============================================================================

PNR_DIR   ?= build/pnr
OPENROAD  ?= openroad
KLAYOUT   ?= klayout
PICTURE   ?= $(PNR_DIR)/layout.png
PICTURE_ROUTED ?= $(PNR_DIR)/layout_routed.png
PICTURE_CONGESTION ?= $(PNR_DIR)/layout_congestion.png
PICTURE_DENSITY    ?= $(PNR_DIR)/layout_density.png
PICTURE_SUBDUED    ?= $(PNR_DIR)/layout_subdued.png
PICTURE_THREADS    ?= 2

PNR_FLOOR  = $(PNR_DIR)/1_floorplan.odb
PNR_PLACE  = $(PNR_DIR)/2_place.odb
PNR_CTS    = $(PNR_DIR)/3_cts.odb
PNR_ROUTE  = $(PNR_DIR)/4_route.odb
PNR_FINAL  = $(PNR_DIR)/final.def
PNR_GDS    = $(PNR_DIR)/final.gds

# Netlists that the layout writes, the last one routed
FLOW_NETLISTS = $(PNR_DIR)/2_place.v $(PNR_DIR)/4_route.v

# A derived layout's settings file (FLOW_SETTINGS) is an input of every stage.
PNR_COMMON = flow/setup.tcl flow/lef.tcl flow/report.tcl $(SYNTH_NETLIST) $(FUNC_SDC) $(DONT_USE) $(FLOW_SETTINGS)

export PNR_DIR

.PHONY: floorplan place cts route gds picture picture-routed picture-congestion picture-subdued \
        floorplan-check floorplan-check-selftest

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
# Each stage starts from the database of the one before and writes its own
# database, a DEF for sign-off and the open tools, and a log.
floorplan: $(PNR_FLOOR)
place: $(PNR_PLACE)
cts: $(PNR_CTS)
route: $(PNR_ROUTE) $(PNR_FINAL) $(PNR_GDS)
gds: $(PNR_GDS)

$(PNR_FLOOR): flow/floorplan.tcl flow/outline.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl $(PNR_COMMON)
	mkdir -p $(PNR_DIR)
	$(PNR) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/1_floorplan.log; exit 1; }

$(PNR_PLACE): flow/place.tcl flow/scan.tcl $(PNR_FLOOR) $(PNR_COMMON)
	DB_IN=$(PNR_FLOOR) $(PNR) flow/place.tcl > $(PNR_DIR)/2_place.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/2_place.log; exit 1; }

$(PNR_CTS): flow/cts.tcl $(PNR_PLACE) $(PNR_COMMON)
	DB_IN=$(PNR_PLACE) $(PNR) flow/cts.tcl > $(PNR_DIR)/3_cts.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/3_cts.log; exit 1; }

$(PNR_ROUTE): flow/route.tcl $(PNR_CTS) $(PNR_COMMON)
	DB_IN=$(PNR_CTS) $(PNR) flow/route.tcl > $(PNR_DIR)/4_route.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/4_route.log; exit 1; }

# Sign-off reads the routed layout under one fixed name, and its GDS merged
# with the kit's cell layouts.
$(PNR_FINAL): $(PNR_ROUTE)
	cp $(PNR_DIR)/4_route.def $@

$(PNR_GDS): $(PNR_FINAL) flow/gds.py
	$(KLAYOUT) -zz -rd def_file=$(PNR_FINAL) -rd out_file=$@ -r flow/gds.py > $(PNR_DIR)/gds.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/gds.log; exit 1; }

# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
picture: $(PNR_PLACE)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/2_place.def PICTURE_PNG=$(abspath $(PICTURE)) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	test -s $(PICTURE)

picture-routed: $(PNR_FINAL)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_FINAL) PICTURE_PNG=$(abspath $(PICTURE_ROUTED)) \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture_routed.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture_routed.log; exit 1; }
	test -s $(PICTURE_ROUTED)

# Heat maps and layer colours need the GUI, which runs offscreen.
picture-congestion: $(PNR_PLACE)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/2_place.def \
	  PICTURE_CONGESTION_PNG=$(abspath $(PICTURE_CONGESTION)) PICTURE_DENSITY_PNG=$(abspath $(PICTURE_DENSITY)) \
	  $(OPENROAD) -gui -no_splash -exit -threads $(PICTURE_THREADS) flow/picture_congestion.tcl \
	  > $(PNR_DIR)/picture_congestion.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture_congestion.log; exit 1; }
	test -s $(PICTURE_CONGESTION)
	test -s $(PICTURE_DENSITY)

picture-subdued: $(PNR_FINAL)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_FINAL) PICTURE_PNG=$(abspath $(PICTURE_SUBDUED)) \
	  $(OPENROAD) -gui -no_splash -exit -threads $(PICTURE_THREADS) flow/picture_subdued.tcl \
	  > $(PNR_DIR)/picture_subdued.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/picture_subdued.log; exit 1; }
	test -s $(PICTURE_SUBDUED)

# -----------------------------------------------------------------------------
# Floorplan and scan check
# -----------------------------------------------------------------------------
# The self-test feeds the check a settings file with one mirrored macro turned
# to MX, then a wrong die, and passes only if the check fails on exactly each.
CHECK_DEF      ?= $(PNR_DIR)/2_place.def
CHECK_SETTINGS ?= $(PNR_DIR)/floorplan_settings.tcl

# The wrong die of the self-test, and the failure that it must give
CHECK_WRONG_DIE      ?= tests/cases/floorplan_wrong_die.sed
CHECK_WRONG_DIE_SAYS ?= die aspect 1.9726 is outside

floorplan-check: $(PNR_PLACE)
	CHECK_DEF=$(CHECK_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl

floorplan-check-selftest: $(PNR_PLACE)
	CHECK_DEF=$(CHECK_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  CHECK_OVERRIDE=tests/cases/floorplan_wrong_orientation.tcl \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_selftest.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "floorplan check passed a wrong orientation"; exit 1; fi; \
	  grep -q "orientation MX" $(PNR_DIR)/check_selftest.log \
	    || { echo "floorplan check failed for another reason"; tail -20 $(PNR_DIR)/check_selftest.log; exit 1; }; \
	  echo "floorplan check fails on a wrong orientation, as it must"
	sed -f $(CHECK_WRONG_DIE) $(CHECK_DEF) > $(PNR_DIR)/check_wrong_die.def
	! cmp -s $(CHECK_DEF) $(PNR_DIR)/check_wrong_die.def
	CHECK_DEF=$(PNR_DIR)/check_wrong_die.def CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(PNR_DIR)/check_selftest_die.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then echo "floorplan check passed a wrong die"; exit 1; fi; \
	  grep -q "$(CHECK_WRONG_DIE_SAYS)" $(PNR_DIR)/check_selftest_die.log \
	    || { echo "floorplan check failed for another reason"; tail -20 $(PNR_DIR)/check_selftest_die.log; exit 1; }; \
	  echo "floorplan check fails on a wrong die ($(CHECK_WRONG_DIE_SAYS)), as it must"
