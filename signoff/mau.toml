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


# --------------------------------------------------------------------------
# Goals of release 1.1
# --------------------------------------------------------------------------

# The SRAM clock gates take the workload's power at TT from 97.7 mW to
# about 54 mW. The block keeps 2.0% of static drop on each rail, so that the
# core's grid has at least 1.0% of the 3% limit. The split of that drop by
# layer group is held by the project's ir-layers check.
[[goal]]
figure = "power_mw"
max    = 65

[[goal]]
figure = "ir_drop_pct"
max    = 2.0
