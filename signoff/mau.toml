# ==========================================================================
# mau.toml
# Sign-off configuration of the mau block
# ==========================================================================

include = "signoff/mau.limits.toml"
design  = "design.json"
patience = 4

[vars]
final = "6_final"

# --------------------------------------------------------------------------
# Implementation files
# --------------------------------------------------------------------------

[files]
synth = "build/flow/mau/1_synth.v"
odb   = "build/flow/mau/$final.odb"
gds   = "build/flow/mau/6_final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mau_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mau_shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["models/mau_bank_trace_pkg.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

# --------------------------------------------------------------------------
# Clock-domain crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage1"]
modes  = ["func"]
reason = "core reset, both edges synchronized on clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_bridge.u_reset_sync.stage1"]
modes  = ["func"]
reason = "APB reset, both edges synchronized on pclk"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync.stage2"]
reason = "the synchronized core reset, seen by the APB bridge through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.xreq", "u_regfile.xack"]
reason = "request and acknowledge of the four-phase APB crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.xwrite", "u_apb_bridge.xaddr", "u_apb_bridge.xwdata"]
reason = "held by the bridge while the request is high, captured on the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.xrdata", "u_regfile.xerr"]
reason = "held by the register file while the acknowledge is high, taken under the synchronized acknowledge"

# --------------------------------------------------------------------------
# Structure
# --------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "only word accesses are defined, and the byte offset is ignored"
