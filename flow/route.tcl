# ==========================================================================
# route.tcl
# Global and detailed routing of mau
# ==========================================================================

set root     $::env(MAU_ROOT)
set results  $::env(MAU_RESULTS)
set reports  $::env(MAU_REPORTS)

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

source $root/flow/corners.tcl

read_db $results/4_cts.odb

setup_back_end

set sdc $root/constraints/mau_flow.sdc
if {[info exists ::env(MAU_SDC)]} {
  set sdc $::env(MAU_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set timing_report $reports/5_route_timing.rpt
file delete $timing_report
proc report_corners {report label} {
  foreach corner {slow fast} {
    set line [format "%-16s %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    puts $line
    set file [open $report a]
    puts $file $line
    close $file
  }
}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# M8 and M9 carry the grid only. The platform's 25% reserve is kept on
# every signal layer.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route \
  -congestion_iterations  30 \
  -congestion_report_file $reports/5_route_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_corners $timing_report "global route"

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

# The routed wires replace the placement estimate, so setup and hold are
# repaired again and only the nets that changed are rerouted. Detailed
# routing took 13 ps of hold and 0.6 fF of load back from route-1's repair,
# hence the margins.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 30 -verbose
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt

estimate_parasitics -global_routing
report_corners $timing_report "repaired"

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

# The ASAP7 LEF states no antenna rules and no diode, so nothing is found
# here. Should a rule appear, the repair runs, and it stops the stage if it
# has no diode to place.
if {[check_antennas -report_file $reports/5_route_antenna_global.rpt]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# The result depends on the thread count, which the stage fixes.
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -or_seed    7 \
  -verbose    1

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set file [open $reports/5_route_drc.rpt r]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "route: $violations detailed route violations"

check_antennas -report_file $reports/5_route_antenna.rpt
report_design_area

write_db $results/5_route.odb
