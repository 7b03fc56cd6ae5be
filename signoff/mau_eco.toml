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
# Goals of the exit change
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

# The power and drop goals of mau hold after the change as well.
[[goal]]
figure = "power_mw"
max    = 65

[[goal]]
figure = "ir_drop_pct"
max    = 2.0
