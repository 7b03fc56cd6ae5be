# ==========================================================================
# mau_eco.toml
# Sign-off configuration of the late change, mau_eco
# ==========================================================================

include  = ["signoff/mau.limits.toml", "signoff/mau_common.toml"]
design   = "build/eco/design.json"
patience = 4

# The design file is written by make eco-rtl. It names the patched copies
# of rtl/ and tb/, and adds the bench run of the read grant to the frozen
# runs. Modes, macros, scan, power and crossings are those of mau, in the
# shared settings.

[vars]
eco          = "build/eco/flow"
frozen       = "build/flow"
power_corner = "TT"

# --------------------------------------------------------------------------
# Implementation files
# --------------------------------------------------------------------------

# make eco-synth writes the patched synthesis, make eco-layout and make
# eco-final the layout of the change on the frozen final database.

[files]
synth = "$eco/mau/1_synth.v"
odb   = "$eco/mau/6_final.odb"
gds   = "$eco/mau/6_final.gds"

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# Written by make handoff HANDOFF_DESIGN=mau_eco on the change's layout
[[rebuilt]]
committed = "views/mau_eco/mau_eco.lef"
built     = "$eco/handoff/mau_eco/mau_eco.lef"

[[rebuilt]]
committed = "views/mau_eco/mau_eco_*.lib"
built     = "$eco/handoff/mau_eco/mau_eco_*.lib"

[[rebuilt]]
committed = "views/mau_eco/mau_eco_pin_order.txt"
built     = "$eco/handoff/mau_eco/mau_eco_pin_order.txt"

# --------------------------------------------------------------------------
# Frozen layout
# --------------------------------------------------------------------------

# The change starts from the frozen final database. Ports, pins, their
# order, the outline and the clock tree stay as they are, and no start cell
# moves, macros included. The exceptions are the dead gates that the
# change removes and one resized inverter that legalization moved, as the
# change report lists them (build/eco/flow/reports/5_eco_changes.rpt).

[frozen]
start  = "$frozen/mau/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_bank*u_bank/_767_", "u_regfile/_0996_"]
reason = "each operand bank's read register takes a four-input load gate from the patched synthesis, so the three-input load gate (_767_) of each of the 16 banks is dead and removed; the inverters that drive the CTX_ENABLE bits now also drive the grant nets, and slew repair widened them from INVx1 to INVx2, which moved one of them in legalization"

# --------------------------------------------------------------------------
# Goals of the late change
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

# The cones of the 16 changed read registers take 28 cells from the patched
# synthesis, 12 of which land on spare cells. Slew repair of the grant nets,
# which reach banks across the core, adds buffers. The bound is 0.2% of the
# frozen layout's 53,258 cells.
[[goal]]
figure = "cells_added"
max    = 106

# The power and drop goals of mau hold after the change as well.
[[goal]]
figure = "power_mw"
max    = 65

[[goal]]
figure = "ir_drop_pct"
max    = 2.0
