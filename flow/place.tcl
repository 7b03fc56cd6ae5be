# ==========================================================================
# place.tcl
# Placement, scan stitching and repair of mau
# ==========================================================================

set root    $::env(MAU_ROOT)
set results $::env(MAU_RESULTS)
set reports $::env(MAU_REPORTS)

source $root/flow/setup.tcl
read_db $results/2_pdn.odb
setup_design
read_sdc $root/constraints/mau_flow.sdc

# --------------------------------------------------------------------------
# Ties
# --------------------------------------------------------------------------

# One tie cell for each load, placed beside it
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

# Without a fanout limit, repair buffers scan_en, test_mode and the resets
# as chains of 30 stages, 1.4 ns long. The limit makes them trees.
set_max_fanout 24 [current_design]

global_placement \
  -timing_driven \
  -routability_driven \
  -density   0.60 \
  -pad_left  1 \
  -pad_right 1

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source $root/flow/scan.tcl
scan_stitch_chains $results/3_place.scan $reports/3_place_scan_chains.rpt

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

source $root/flow/spares.tcl
global_connect

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# Each port gets its own buffer at the pin, once the scan ports have moved
# to their chains. The clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# --------------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------------

# Setup is repaired to 50 ps, which the clock tree and routing take back,
# using SLVT only on the paths that need it.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 50

detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

estimate_parasitics -placement

# Slow corner, ideal clocks, with the constraints' derates and uncertainty
set timing_report $reports/3_place_timing.rpt
report_worst_slack -max -digits 1                                                 >  $timing_report
report_worst_slack -min -digits 1                                                 >> $timing_report
report_tns         -digits 1                                                      >> $timing_report
report_checks -path_delay max -group_path_count 20 -digits 1 -fields {slew cap fanout} >> $timing_report
report_checks -path_delay min -group_path_count 5  -digits 1                      >> $timing_report

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# Cell density of each zone and pair channel
source $root/flow/density.tcl
write_density_report $reports/3_place_density.rpt

write_db  $results/3_place.odb
write_def $results/3_place.def
