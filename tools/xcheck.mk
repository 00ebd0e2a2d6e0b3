# =============================================================================
# xcheck.mk  Simulator command of the four-state reset check
# =============================================================================

XCHECK_SEED ?= 1
XCHECK_TB   ?= tb/tcf_xcheck_tb.sv

# Kit model of the clock gate cell that tcf_clock_gate instantiates
XCHECK_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call xcheck_run,SOURCES,FOLDER): file list and run log in FOLDER, exit
# status of the simulator
xcheck_run = mkdir -p $(2) && \
  { printf '%s\n' $(1); echo "-v $(XCHECK_CELLS)"; echo $(XCHECK_TB); } > $(2)/files.f && \
  $(SIM) sim -f $(2)/files.f --top tcf_xcheck_tb --seed $(XCHECK_SEED) > $(2)/run.log 2>&1
