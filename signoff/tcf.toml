# =============================================================================
# tcf.toml  Sign-off configuration of the tcf level
# =============================================================================

include = "signoff/tcf.limits.toml"
design  = "design.json"
patience = 4

# -----------------------------------------------------------------------------
# Built views
# -----------------------------------------------------------------------------
[files]
synth = "build/synth/tcf.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"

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
sdc  = ["constraints/tcf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tcf_shift.sdc"]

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
from   = ["reg_req"]
reason = "register request level captured on reg_clk and synchronised into clk"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["fill_reserved"]
reason = "reserved bits of the 192-bit fill record, ignored by this revision"
