# ==========================================================================
# mau_eco.toml
# Sign-off configuration of the late change, mau_eco
# ==========================================================================

include  = ["signoff/mau.limits.toml", "signoff/mau_common.toml"]
design   = "build/port/mau_eco/design.json"
patience = 4

# Release 1.5 of the late change mends four faults at the ports on the late
# change's final layout of release 1.4. make port-rtl PORT_DESIGN=mau_eco
# writes the design file, which names release 1.1's RTL with the late
# change, the test-mode patch, the exit patch and the port patch, and the
# patched bench with the read grant run. Modes, macros, scan, power and
# crossings are those of mau, in the shared settings.

[vars]
eco          = "build/eco/flow"
metal        = "build/metal/mau_eco"
exit         = "build/exit/mau_eco"
port         = "build/port/mau_eco"
power_corner = "TT"

# --------------------------------------------------------------------------
# Implementation files
# --------------------------------------------------------------------------

[files]
synth = "$port/flow/mau/1_synth.v"
odb   = "$port/layout/mau/6_final.odb"
gds   = "$port/layout/mau/6_final.gds"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# Written by make handoff HANDOFF_DESIGN=mau_eco on the change's layout
[[rebuilt]]
committed = "views/mau_eco/mau_eco.lef"
built     = "$port/layout/handoff/mau_eco/mau_eco.lef"

[[rebuilt]]
committed = "views/mau_eco/mau_eco_*.lib"
built     = "$port/layout/handoff/mau_eco/mau_eco_*.lib"

[[rebuilt]]
committed = "views/mau_eco/mau_eco_pin_order.txt"
built     = "$port/layout/handoff/mau_eco/mau_eco_pin_order.txt"

# --------------------------------------------------------------------------
# Frozen layout
# --------------------------------------------------------------------------

# Every cell of release 1.4 keeps its place, master and orientation, but the
# fill under the new cells. The new flops join existing clock leaves. Every
# signal and clock net is routed again along its global route, on M2 to M7,
# so V7 and every mask above it stay whole.
[frozen]
start  = "$exit/layout/mau/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.5 adds the port fixes to release 1.4 with new cells, every other cell in place, and routes the nets again below V7"
# The new flops of the source claims and of the bridge's wait, which join
# existing clock leaves
except = [
  "u_scheduler.u_claim.g_waiting*",
  "u_apb_bridge.u_core_wait.waiting*",
]

# --------------------------------------------------------------------------
# Faults
# --------------------------------------------------------------------------

# Operand bank 5 of the RTL loses its hold term. The test-mode bench must
# then find that bank's words changed or exposed.
[[fault]]
name    = "testmode_bank5_ungated"
build   = "make port-rtl PORT_DESIGN=mau_eco && make testmode-plant TESTMODE_PLANT=build/port/mau_eco/rtl"
command = "make testmode-rtl TESTMODE_RTL=build/port/mau_eco/rtl"
says    = "CHANGED bank 5,"

# The exit count is loaded with 0, which cuts the exit reset short. The
# test-mode bench must then see req_ready rise inside the 48 edges.
[[fault]]
name    = "testmode_exit_cut_short"
build   = "make port-rtl PORT_DESIGN=mau_eco && make testmode-exit-plant TESTMODE_PLANT=build/port/mau_eco/rtl"
command = "make testmode-rtl TESTMODE_RTL=build/port/mau_eco/rtl"
says    = "in the exit reset"

# --------------------------------------------------------------------------
# Goals of the port change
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

# The port change adds 631 cells: 615 of the source claims of the scheduler
# and the bridge's wait flop from their new synthesis, and 16 gates ahead of
# the eligibility flops, the bridge's transfer control, the port buffer of
# req_ready and the clock gate of the read return. The repair of the changed
# nets adds no buffer. It removes, moves or resizes no cell of release 1.4.
[[goal]]
figure = "cells_added"
max    = 631

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Every signal and clock net is routed again along its global route, and
# 23,574 of them come out with wires other than release 1.4's, by
# sign-off's count.
[[goal]]
figure = "nets_rerouted"
max    = 23574


# The power and drop goals of mau hold after the change as well.
[[goal]]
figure = "power_mw"
max    = 65

[[goal]]
figure = "ir_drop_pct"
max    = 2.0
