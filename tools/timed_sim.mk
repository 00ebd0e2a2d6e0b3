# =============================================================================
# timed_sim.mk  Simulator command of the timed gate-level runs
# =============================================================================

TIMED_SIM_THREADS ?= 4
TIMED_SIM_LIMIT   ?= 2400

comma := ,
empty :=
space := $(empty) $(empty)

# $(call timed_sim_run,FILES,SDF,FOLDER,PLUSARGS): one run of the testbench on
# the wrapped netlist with the SDF's max delays annotated below the wrapper;
# run log and timing-check report in FOLDER, exit status of the simulator
timed_sim_run = mkdir -p $(3) && ln -sfn $(CURDIR)/tests $(3)/tests && cd $(3) && \
  timeout $(TIMED_SIM_LIMIT) $(SIM) sim --threads $(TIMED_SIM_THREADS) --timescale 1ns/1ps \
    -f $(abspath $(1)) --top tcf_tb \
    -sdf max:tcf_tb.dut.u_routed=$(abspath $(2)) -sdf_macro $(subst $(space),$(comma),$(MACROS)) \
    -sdf_port_wires +neg_tchk -tchk_report tchk.txt $(4) < /dev/null > run.log 2> run.err
