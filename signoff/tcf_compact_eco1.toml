# =============================================================================
# tcf_compact_eco1.toml  Sign-off configuration of revision 2.1 (ECO)
# =============================================================================

include = ["signoff/tcf_compact_eco1.limits.toml", "signoff/tcf_compact_eco1.frozen.toml"]
design  = "$build/compact_eco1/src/design.json"
patience = 4

[vars]
build = "build"

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------
[files]
synth = "$build/compact_eco1/synth/tcf.v"
def   = "$build/compact_eco1/pnr/final.def"
gds   = "$build/compact_eco1/pnr/final.gds"

# -----------------------------------------------------------------------------
# Macros with their own behavioural models
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["$build/compact_eco1/src/constraints/tcf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["$build/compact_eco1/src/constraints/tcf_shift.sdc"]

# -----------------------------------------------------------------------------
# Scan, added after synthesis
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# -----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "raw resets from outside pins enter only the two-stage reset synchronisers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge levels, each through a two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_reset_sync.last_stage"]
reason = "the register-port reset level, out of its reg_clk synchroniser, through a two-stage synchroniser on clk that holds the core half of the handshake in reset until the reg_clk half has left reset"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.address", "u_reg_port.write", "u_reg_port.write_data"]
reason = "held stable from the request's rise until the acknowledge returns; used only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
reason = "held from the acknowledge's rise until the request falls; captured on reg_clk when the synchronised acknowledge rises"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["fill_reserved",
          "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "reserved bits: the fill record's 26 spare bits, and write-data bits above the widest register field (12 bits)"

# -----------------------------------------------------------------------------
# Port budgets that the locked limits leave out: clocks and resets, the
# shift mode (functional budgets kept, since every port needs a delay in every
# mode) and the scan ports
# -----------------------------------------------------------------------------
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fetch_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "miss_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_req"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_write"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_addr*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_wdata*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_ack"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_rdata*"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# -----------------------------------------------------------------------------
# Targets of the ECO on the frozen figures
# -----------------------------------------------------------------------------
# From the record of the ECO run: two flip-flops of the new synchroniser and
# eleven cone cells, no repair buffer; no 2.0 cell is resized or moved, and
# three gates of the old reset terms are removed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "nets_rerouted"
max = 66

# -----------------------------------------------------------------------------
# Faults that the project's own checks must catch on 2.1
# -----------------------------------------------------------------------------
[[fault]]
name  = "reset_repair_reverted"
patch = "tests/faults/compact_eco1_reset_repair_reverted.patch"
fails = "bench"

[[fault]]
name  = "chained_counts_chain_source_only"
patch = "tests/faults/compact_eco1_chained_chain_only.patch"
fails = "bench"

[[fault]]
name    = "removed_cell_in_compact_eco_netlist"
build   = "python3 tests/faults/plant_removed_cell.py build/compact_eco1/pnr/5_eco.v"
command = "make compact-eco-audit"
says    = "is a removed cell SDFHx1_ASAP7_75t_SL"
needs   = ["build/compact_eco1/pnr/5_eco.v", "build/compact_eco1/pnr/5_eco.def"]

[[fault]]
name    = "scan_link_bypassed"
build   = "python3 tests/faults/cut_scan_link.py build/compact_eco1/pnr --netlist 5_eco.v --chains scan_chains_cts.txt"
command = "make compact-eco-scan-shift"
says    = "scan-shift: chain 5 position 600:"
needs   = ["build/compact_eco1/pnr/5_eco.v", "build/compact_eco1/pnr/scan_chains_cts.txt"]

[[fault]]
name    = "reg_ack_without_reset"
patch   = "tests/faults/compact_eco1_reg_ack_no_reset.patch"
command = "make compact-eco-xcheck"
says    = "reg_ack is unknown"

[[fault]]
name  = "n1_restart_fix_reverted"
patch = "tests/faults/compact_eco1_n1_reverted.patch"
fails = "bench"

# -----------------------------------------------------------------------------
# Committed hand-off views, rebuilt by make compact-eco-handoff
# -----------------------------------------------------------------------------
# Ports, pins and outline are those of 2.0, so the 2.1 abstract is the 2.0 one.
[[rebuilt]]
committed = "lef/2.0/tcf.lef"
built     = "$build/compact_eco1/handoff/lef/tcf.lef"

[[rebuilt]]
committed = "lib/2.1/tcf_*.lib"
built     = "$build/compact_eco1/handoff/lib/tcf_*.lib"
