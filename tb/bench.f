rtl/tcf_pkg.sv
rtl/tcf_clock_gate.sv
rtl/tcf_sync.sv
rtl/tcf_reset_sync.sv
rtl/tcf_sram_dir.sv
rtl/tcf_sram_data.sv
rtl/tcf_sram_exit.sv
rtl/tcf_shadow.sv
rtl/tcf_replace.sv
rtl/tcf_fetch_out.sv
rtl/tcf_regs.sv
rtl/tcf_reg_port.sv
rtl/tcf_bank_arb.sv
rtl/tcf_chain.sv
rtl/tcf_exit_table.sv
rtl/tcf_fill.sv
rtl/tcf_lookup.sv
rtl/tcf_miss.sv
rtl/tcf_pred_queue.sv
rtl/tcf_return_stack.sv
rtl/tcf.sv
models/fakeram_256x64.sv
models/fakeram_256x128.sv
models/fakeram7_256x32.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
model/tcf_model.sv
tb/tcf_port_checks.sv
tb/tcf_tb.sv
+incdir+tb
