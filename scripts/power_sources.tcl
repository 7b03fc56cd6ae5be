# ==========================================================================
# power_sources.tcl
# Feed points at both ends of every M9 strap
# ==========================================================================

# The core's grid continues each M9 strap beyond the block edge, so each rail
# is fed at both ends of its straps and nowhere along them. Prints the
# [power] sources table of the sign-off configuration.

set database build/flow/mau/2_pdn.odb
if {[info exists ::env(MAU_DB)]} {
  set database $::env(MAU_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach net_name {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set half   [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}]
      set bottom [expr {[$box yMin] / double($dbu) + $half}]
      set top    [expr {[$box yMax] / double($dbu) - $half}]
      lappend points [format {["M9", %.3f, %.3f]} $x $bottom]
      lappend points [format {["M9", %.3f, %.3f]} $x $top]
    }
  }
  if {[llength $points] == 0} {
    error "power_sources: no M9 strap on $net_name"
  }
  puts "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
