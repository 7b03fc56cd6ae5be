# ==========================================================================
# mau.toml
# Sign-off configuration of the mau block
# ==========================================================================

include  = ["signoff/mau.limits.toml", "signoff/mau_common.toml"]
design   = "build/exit/mau/design.json"
patience = 4

# Release 1.4 adds the test-mode exit reset to release 1.3's final layout,
# with new cells. make exit-rtl writes the design file, which names release
# 1.1's RTL with the test-mode patch and the exit patch, and make exit-final
# the changed layout.

[vars]
flow         = "build/flow"
metal        = "build/metal/mau"
exit         = "build/exit/mau"
power_corner = "TT"

# --------------------------------------------------------------------------
# Implementation files
# --------------------------------------------------------------------------

[files]
synth = "$exit/flow/mau/1_synth.v"
odb   = "$exit/layout/mau/6_final.odb"
gds   = "$exit/layout/mau/6_final.gds"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# Written by make handoff and committed by make handoff-views
[[rebuilt]]
committed = "views/mau/mau.lef"
built     = "$exit/layout/handoff/mau/mau.lef"

[[rebuilt]]
committed = "views/mau/mau_*.lib"
built     = "$exit/layout/handoff/mau/mau_*.lib"

[[rebuilt]]
committed = "views/mau/mau_pin_order.txt"
built     = "$exit/layout/handoff/mau/mau_pin_order.txt"


# --------------------------------------------------------------------------
# Frozen layout
# --------------------------------------------------------------------------

# Every cell of release 1.1, spares and fill included, keeps its master,
# place and orientation. Only the nets that the change touches are routed
# again, on M2 to M6, so V6 and every mask above it stay whole.
[frozen]
start  = "$flow/mau/6_final.odb"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3 is a metal-only change on release 1.1: spare gates on the macro enables and rail feeds beside the clock tree buffers, with every other wire held"

# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------

# Operand bank 5 of the RTL loses its hold term. The test-mode bench must
# then find that bank's words changed or exposed.
[[fault]]
name    = "testmode_bank5_ungated"
build   = "make exit-rtl && make testmode-plant TESTMODE_PLANT=build/exit/mau/rtl"
command = "make testmode-rtl TESTMODE_RTL=build/exit/mau/rtl"
says    = "CHANGED bank 5,"

# The exit count is loaded with 0, which cuts the exit reset short. The
# test-mode bench must then see req_ready rise inside the 48 edges.
[[fault]]
name    = "testmode_exit_cut_short"
build   = "make exit-rtl && make testmode-exit-plant TESTMODE_PLANT=build/exit/mau/rtl"
command = "make testmode-rtl TESTMODE_RTL=build/exit/mau/rtl"
says    = "in the exit reset"

# --------------------------------------------------------------------------
# Goals of the metal change
# --------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Only the nets that the change touches are routed again: about 200 in
# release 1.3, against 21,141 in release 1.2.
[[goal]]
figure = "nets_rerouted"
max    = 250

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
