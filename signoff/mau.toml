# ==========================================================================
# mau.toml
# Sign-off configuration of the mau block
# ==========================================================================

include  = ["signoff/mau.limits.toml", "signoff/mau_common.toml"]
design  = "design.json"
patience = 4

[vars]
flow  = "build/flow"
final = "6_final"
power_corner = "TT"

# --------------------------------------------------------------------------
# Implementation files
# --------------------------------------------------------------------------

[files]
synth = "$flow/mau/1_synth.v"
odb   = "$flow/mau/$final.odb"
gds   = "$flow/mau/6_final.gds"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# Written by make handoff and committed by make handoff-views
[[rebuilt]]
committed = "views/mau/mau.lef"
built     = "$flow/handoff/mau/mau.lef"

[[rebuilt]]
committed = "views/mau/mau_*.lib"
built     = "$flow/handoff/mau/mau_*.lib"

[[rebuilt]]
committed = "views/mau/mau_pin_order.txt"
built     = "$flow/handoff/mau/mau_pin_order.txt"

