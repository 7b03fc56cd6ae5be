# ==========================================================================
# mau_eco.toml
# Sign-off configuration of the late change, mau_eco
# ==========================================================================

include  = ["signoff/mau.limits.toml", "signoff/mau_common.toml"]
design   = "build/exit/mau_eco/design.json"
patience = 4

# Release 1.4 of the late change adds the test-mode exit reset to the late
# change's final layout of release 1.3. make exit-rtl EXIT_DESIGN=mau_eco
# writes the design file, which names release 1.1's RTL with the late
# change, the test-mode patch and the exit patch, and the patched bench
# with the read grant run. Modes, macros, scan, power and crossings are
# those of mau, in the shared settings.

[vars]
eco          = "build/eco/flow"
metal        = "build/metal/mau_eco"
exit         = "build/exit/mau_eco"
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

# Written by make handoff HANDOFF_DESIGN=mau_eco on the change's layout
[[rebuilt]]
committed = "views/mau_eco/mau_eco.lef"
built     = "$exit/layout/handoff/mau_eco/mau_eco.lef"

[[rebuilt]]
committed = "views/mau_eco/mau_eco_*.lib"
built     = "$exit/layout/handoff/mau_eco/mau_eco_*.lib"

[[rebuilt]]
committed = "views/mau_eco/mau_eco_pin_order.txt"
built     = "$exit/layout/handoff/mau_eco/mau_eco_pin_order.txt"

# --------------------------------------------------------------------------
# Frozen layout
# --------------------------------------------------------------------------

# The start is the late change's final layout of release 1.1. Every cell,
# spares and fill included, keeps its master, place and orientation, and
# V6 and every mask above it stay whole, as for mau.
[frozen]
start  = "$eco/mau/6_final.odb"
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
build   = "make exit-rtl EXIT_DESIGN=mau_eco && make testmode-plant TESTMODE_PLANT=build/exit/mau_eco/rtl"
command = "make testmode-rtl TESTMODE_RTL=build/exit/mau_eco/rtl"
says    = "CHANGED bank 5,"

# The exit count is loaded with 0, which cuts the exit reset short. The
# test-mode bench must then see req_ready rise inside the 48 edges.
[[fault]]
name    = "testmode_exit_cut_short"
build   = "make exit-rtl EXIT_DESIGN=mau_eco && make testmode-exit-plant TESTMODE_PLANT=build/exit/mau_eco/rtl"
command = "make testmode-rtl TESTMODE_RTL=build/exit/mau_eco/rtl"
says    = "in the exit reset"

# --------------------------------------------------------------------------
# Goals of the metal change
# --------------------------------------------------------------------------

# The grant run checks that every foreign or inactive read returns zeros,
# and counts them: its cases make 228, so a case that stops reaching the
# gate shows here. No command of that run takes a cycle more or less than
# the same command with its own sources.
[[goal]]
figure = "bench_grant_zero_reads"
min    = 228

[[goal]]
figure = "bench_max_grant_cycle_delta"
max    = 0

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

# The power and drop goals of mau hold after the change as well.
[[goal]]
figure = "power_mw"
max    = 65

[[goal]]
figure = "ir_drop_pct"
max    = 2.0
