# ==========================================================================
# mau_eco.toml
# Sign-off configuration of the late change, mau_eco
# ==========================================================================

include  = "signoff/mau.limits.toml"
design   = "build/eco/design.json"
patience = 4

# --------------------------------------------------------------------------
# Function
# --------------------------------------------------------------------------

# The design file is written by make eco-rtl. It names the patched copies
# of rtl/ and tb/, and adds the bench run of the read grant to the frozen
# runs.

[[macro]]
name  = "fakeram7_128x64"
model = ["models/mau_bank_trace_pkg.sv", "models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"
