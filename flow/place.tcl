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

# Cell density of each zone and pair channel, over the area that macros and
# the keep-out leave free
proc zone_density {name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set zone  [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  set cells 0.0
  set blocked 0.0
  set obstacles {}
  foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [lindex $zone 2]) - max([$box xMin], [lindex $zone 0])}]
    set dy [expr {min([$box yMax], [lindex $zone 3]) - max([$box yMin], [lindex $zone 1])}]
    if {$dx <= 0 || $dy <= 0} continue
    if {[[$inst getMaster] isBlock]} {
      set blocked [expr {$blocked + double($dx) * $dy}]
    } else {
      set cells [expr {$cells + double($dx) * $dy}]
    }
  }
  foreach box $obstacles {
    set dx [expr {min([$box xMax], [lindex $zone 2]) - max([$box xMin], [lindex $zone 0])}]
    set dy [expr {min([$box yMax], [lindex $zone 3]) - max([$box yMin], [lindex $zone 1])}]
    if {$dx > 0 && $dy > 0} {
      set blocked [expr {$blocked + double($dx) * $dy}]
    }
  }
  set free [expr {double([lindex $zone 2] - [lindex $zone 0]) * ([lindex $zone 3] - [lindex $zone 1]) - $blocked}]
  return [format "%-28s %9.1f %9.1f %6.1f%%" $name [expr {$cells / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] [expr {100 * $cells / $free}]]
}

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set x0     [expr {[$core xMin] / double($dbu)}]
set y0     [expr {[$core yMin] / double($dbu)}]
set width  [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

set density_report [open $reports/3_place_density.rpt w]
puts $density_report [format "%-28s %9s %9s %7s" "# Zone" "Cells um2" "Free um2" "Density"]
puts $density_report [zone_density "core"                $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
puts $density_report [zone_density "operand banks"       $x0 $y0 [expr {$x0 + 0.58 * $width}] [expr {$y0 + $height}]]
puts $density_report [zone_density "working banks"       [expr {$x0 + 0.58 * $width}] $y0 [expr {$x0 + 0.64 * $width}] [expr {$y0 + $height}]]
puts $density_report [zone_density "array"               [expr {$x0 + 0.64 * $width}] $y0 [expr {$x0 + 0.91 * $width}] [expr {$y0 + $height}]]
puts $density_report [zone_density "control"             [expr {$x0 + 0.91 * $width}] $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]

# Pair channels lie between each MY bank and the R0 bank to its east.
set west_banks {}
set east_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  if {[$inst getOrient] eq "MY"} {
    lappend west_banks $inst
  } else {
    lappend east_banks $inst
  }
}
foreach west $west_banks {
  set box [$west getBBox]
  foreach east $east_banks {
    set other [$east getBBox]
    if {[$other yMin] != [$box yMin] || [$other xMin] < [$box xMax] || [$other xMin] - [$box xMax] > 20 * $dbu} continue
    set name "channel [file dirname [string map {\\ ""} [$west getName]]]"
    puts $density_report [zone_density $name \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$other xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $density_report

write_db  $results/3_place.odb
write_def $results/3_place.def
