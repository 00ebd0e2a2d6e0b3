# =============================================================================
# eco_synth.mk  Synthesis of the patched RTL of an ECO
# =============================================================================

# The block's script, settings and approved list, on the patched copy
STAMP_FILES_ecosynth = $(STAMP_FILES_synth:rtl/%=$(ECO_SRC)/rtl/%)
STAMP_WORDS_ecosynth = $(STAMP_WORDS_synth)

$(STAMPS)/ecosynth.sha: $(ECO_SRC)/design.json $(CELLLIST_DIR)/synth_dont_use.txt

$(ECO_DIR)/synth/synth.log: $(STAMPS)/ecosynth.sha
	rm -rf $(ECO_DIR)/synth/stages
	mkdir -p $(ECO_DIR)/synth
	SYNTH_TOP=tcf SYNTH_DIR=$(ECO_DIR)/synth SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_NETLIST=$(ECO_SYNTH).new \
	RTL_FILES="$(ECO_RTL)" SYNTH_DONT_USE=$(CELLLIST_DIR)/synth_dont_use.txt \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) $(SYNTH_FLAGS) $(ECO_DIR)/synth/run.json $(SYNTH_SCRIPT) > $@.new 2>&1 || { cat $@.new; exit 1; }
	cmp -s $(ECO_SYNTH).new $(ECO_SYNTH) && rm $(ECO_SYNTH).new || mv $(ECO_SYNTH).new $(ECO_SYNTH)
	mv $@.new $@
	grep -E 'FLOW-04[0-6]|Warning|ERROR' $@ || true

$(ECO_SYNTH): $(ECO_DIR)/synth/synth.log ;

eco-synth: $(ECO_SYNTH)
