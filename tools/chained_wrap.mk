# =============================================================================
# chained_wrap.mk  Simulator command of the CHAINED wrap run (revision 1.1)
# =============================================================================

WRAP_SEED ?= 1

# $(call chained_wrap_run,SOURCES,INCLUDE,FOLDER): the workload run of the 1.1
# bench, built with TCF_CHAINED_WRAP defined; file list and run log in FOLDER,
# exit status of the simulator
chained_wrap_run = mkdir -p $(3) && \
  { printf '%s\n' $(1); echo "-v $(XCHECK_CELLS)"; echo "+incdir+$(2)"; } > $(3)/files.f && \
  $(SIM) sim --threads $(THREADS) -f $(3)/files.f --top tcf_tb +define+TCF_CHAINED_WRAP \
    +test=workload +seed=$(WRAP_SEED) > $(3)/run.log 2>&1
