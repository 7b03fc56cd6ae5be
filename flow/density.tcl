# ==========================================================================
# density.tcl
# Cell density by floorplan zone and bank channel
# ==========================================================================

# Cell area over the area that macros and the keep-out leave free. Fillers
# are left out, so that the routed layout reads like the placed one.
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
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set dx [expr {min([$box xMax], [lindex $zone 2]) - max([$box xMin], [lindex $zone 0])}]
    set dy [expr {min([$box yMax], [lindex $zone 3]) - max([$box yMin], [lindex $zone 1])}]
    if {$dx <= 0 || $dy <= 0} continue
    if {[$master isBlock]} {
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

proc write_density_report {path} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set x0     [expr {[$core xMin] / double($dbu)}]
  set y0     [expr {[$core yMin] / double($dbu)}]
  set width  [expr {[$core dx] / double($dbu)}]
  set height [expr {[$core dy] / double($dbu)}]

  set report [open $path w]
  puts $report [format "%-28s %9s %9s %7s" "# Zone" "Cells um2" "Free um2" "Density"]
  puts $report [zone_density "core"          $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
  puts $report [zone_density "operand banks" $x0 $y0 [expr {$x0 + 0.58 * $width}] [expr {$y0 + $height}]]
  puts $report [zone_density "working banks" [expr {$x0 + 0.58 * $width}] $y0 [expr {$x0 + 0.64 * $width}] [expr {$y0 + $height}]]
  puts $report [zone_density "array"         [expr {$x0 + 0.64 * $width}] $y0 [expr {$x0 + 0.91 * $width}] [expr {$y0 + $height}]]
  puts $report [zone_density "control"       [expr {$x0 + 0.91 * $width}] $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]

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
      puts $report [zone_density $name \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$other xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  close $report
}
