# ==========================================================================
# mau.toml
# Sign-off configuration of the mau block
# ==========================================================================

include = "signoff/mau.limits.toml"
design  = "design.json"
patience = 4

# --------------------------------------------------------------------------
# Implementation files
# --------------------------------------------------------------------------

[files]
synth = "build/flow/mau/1_synth.v"
odb   = "build/flow/mau/6_final.odb"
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
