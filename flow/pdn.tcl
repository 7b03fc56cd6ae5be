# ==========================================================================
# pdn.tcl
# Power grid from the rails to the M9 pins
# ==========================================================================

set root    $::env(MAU_ROOT)
set results $::env(MAU_RESULTS)

source $root/flow/setup.tcl
read_db $results/2_floorplan.odb
setup_design

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# The 3% drop is shared as 0.7% from the rails to M7, 2.0% in M8 and M9 and
# 0.3% of margin. The M9 straps are fed at both ends, so a strap of width w
# every p drops I p rho H / (8 W w) at mid-height. The workload draws
# 98 mW at 0.7 V, and with rho = 0.4 ohm/sq, 2.0 um straps every 6.0 um
# drop at most 17 mV (2.4%) over the 147 um height, against 25 mV with
# route-1's 1.6 um every 7.2 um, before the M8 straps share the current.
# Straps over 1 um wide need 1.0 um of spacing, and M8 allows 2.0 um at
# most.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0  -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Macro grid
# --------------------------------------------------------------------------

# The macro grid has M5 straps of its own, one pair every 1.8 um, which
# land on the macro's M4 supply pins and join the core's M6 straps. With
# the core's pair every 5.4 um, working bank T (8.4 um wide) had two straps
# a rail, and the path from M7 to its pins took 0.73% on route-10; with the
# grid rebuilt on that layout at this pitch, five straps a rail, the bank
# fell below the clock buffers' 0.70% (Static drop by layer group, section 8).
# The grid's halo is 0.81 um on the north and south sides, one row less than
# the 1.08 um placement halo. At 1.08 um pdngen leaves out every M2 to M5
# stack on the rail at the halo's edge, because each one touches the halo,
# and that rail then feeds the first row of cells from stacks 24 um apart.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_128x64 fakeregfile_128x64} -halo {1.08 0.81 1.08 0.81}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.9
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# --------------------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------------------

# M1 to M7 must stop at the keep-out, and M8 and M9 pass over it.
set block [ord::get_db_block]
set keepouts [$block getBlockages]
if {[llength $keepouts] != 1} {
  error "pdn: expected one keep-out blockage, found [llength $keepouts]"
}
set keepout [[lindex $keepouts 0] getBBox]

foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] > 7} continue
      if {[$wire xMax] <= [$keepout xMin] || [$wire xMin] >= [$keepout xMax] ||
          [$wire yMax] <= [$keepout yMin] || [$wire yMin] >= [$keepout yMax]} continue
      error "pdn: [$net getName] on [$layer getName] at ([$wire xMin] [$wire yMin]) crosses the keep-out"
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_pdn.odb
