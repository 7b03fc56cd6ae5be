# ==========================================================================
# mau.toml
# Sign-off configuration of the mau block
# ==========================================================================

include  = ["signoff/mau.limits.toml", "signoff/mau_common.toml"]
design   = "build/port/mau/design.json"
patience = 4

# Release 1.5 mends four faults at the ports on release 1.4's final layout,
# with new cells. make port-rtl writes the design file, which names release
# 1.1's RTL with the test-mode patch, the exit patch and the port patch, and
# make port-final the changed layout.

[vars]
flow         = "build/flow"
metal        = "build/metal/mau"
exit         = "build/exit/mau"
port         = "build/port/mau"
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

# Written by make handoff and committed by make handoff-views
[[rebuilt]]
committed = "views/mau/mau.lef"
built     = "$port/layout/handoff/mau/mau.lef"

[[rebuilt]]
committed = "views/mau/mau_*.lib"
built     = "$port/layout/handoff/mau/mau_*.lib"

[[rebuilt]]
committed = "views/mau/mau_pin_order.txt"
built     = "$port/layout/handoff/mau/mau_pin_order.txt"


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
build   = "make port-rtl && make testmode-plant TESTMODE_PLANT=build/port/mau/rtl"
command = "make testmode-rtl TESTMODE_RTL=build/port/mau/rtl"
says    = "CHANGED bank 5,"

# The exit count is loaded with 0, which cuts the exit reset short. The
# test-mode bench must then see req_ready rise inside the 48 edges.
[[fault]]
name    = "testmode_exit_cut_short"
build   = "make port-rtl && make testmode-exit-plant TESTMODE_PLANT=build/port/mau/rtl"
command = "make testmode-rtl TESTMODE_RTL=build/port/mau/rtl"
says    = "in the exit reset"

# --------------------------------------------------------------------------
# Goals of the port change
# --------------------------------------------------------------------------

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
# 23,803 of them come out with wires other than release 1.4's, by
# sign-off's count.
[[goal]]
figure = "nets_rerouted"
max    = 23803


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
