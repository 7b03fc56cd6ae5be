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

# Every cell of release 1.3 keeps its place, master and orientation, but the
# gates of the two reset synchronizers that the change replaces and the fill
# under the new cells. The new flops join existing clock leaves. Nets that
# the change touches, and nets with wires over a new cell, are routed again
# on M2 to M6, and three of them reached M7, so V7 and every mask above it
# stay whole.
[frozen]
start  = "$metal/layout/mau/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.4 adds the exit reset to release 1.3 with new cells, every other cell in place and every other wire held"
# The synchronizers' old gates and hold buffers, removed, and the new flops,
# which join existing clock leaves
except = [
  "u_reset_sync._3_",
  "u_reset_sync._4_",
  "u_reset_sync._5_",
  "u_reset_sync.hold8965",
  "u_apb_bridge.u_reset_sync._3_",
  "u_apb_bridge.u_reset_sync._4_",
  "u_apb_bridge.u_reset_sync._5_",
  "u_apb_bridge.u_reset_sync.hold8990",
  "u_reset_sync.mode_stage1$_DFF_PP1_",
  "u_reset_sync.mode_stage2$_DFF_PP1_",
  "u_reset_sync.exit_hold$_DFF_PP1_",
  "u_reset_sync.exit_count[0]$_SDFFE_PP1P_",
  "u_reset_sync.exit_count[1]$_SDFFE_PP0P_",
  "u_reset_sync.exit_count[2]$_SDFFE_PP1P_",
  "u_reset_sync.exit_count[3]$_SDFFE_PP1P_",
  "u_reset_sync.exit_count[4]$_SDFFE_PP0P_",
  "u_reset_sync.exit_count[5]$_SDFFE_PP1P_",
  "u_reset_sync.shifted$_SDFFE_PP1P_",
  "u_reset_sync.rst_registered$_DFF_P_",
  "u_apb_bridge.u_reset_sync.mode_stage1$_DFF_PP1_",
  "u_apb_bridge.u_reset_sync.mode_stage2$_DFF_PP1_",
  "u_apb_bridge.u_reset_sync.exit_hold$_DFF_PP1_",
  "u_apb_bridge.u_reset_sync.exit_count$_SDFF_PP1_",
  "u_apb_bridge.u_reset_sync.shifted$_SDFFE_PP1P_",
  "u_apb_bridge.u_shifted_sync.stage1$_SDFF_PP0_",
  "u_apb_bridge.u_shifted_sync.q$_SDFF_PP0_",
]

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
# Goals of the exit change
# --------------------------------------------------------------------------

# The exit change adds 104 cells: the new synthesis of the two reset
# synchronizers, the bridge's synchronizer of the core's shift flag, the
# scan enable gate and the handshake output gates. It removes the
# synchronizers' 8 old gates and moves or resizes no cell of release 1.3.
[[goal]]
figure = "cells_added"
max    = 110

[[goal]]
figure = "cells_removed"
max    = 8

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The changed nets and the held nets with wires over a new cell are routed
# again: about 250.
[[goal]]
figure = "nets_rerouted"
max    = 300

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
