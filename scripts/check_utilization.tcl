# ==========================================================================
# check_utilization.tcl
# Starting utilization and outline of the floorplan
# ==========================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
set target      0.52
set tolerance   0.01
set aspect_low  1.0
set aspect_high 1.4

set passed 0
set failed 0

proc result {ok text} {
  global passed failed
  puts "[expr {$ok ? "PASS" : "FAIL"}]  check_utilization: $text"
  if {$ok} {
    incr passed
  } else {
    incr failed
  }
}

# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------

# A database opened with openroad -db is taken as it is, else MAU_DB or the
# floorplan database.
if {[[ord::get_db] getChip] ne "NULL"} {
  set database "(opened with -db)"
} else {
  set database $root/build/flow/mau/2_floorplan.odb
  if {[info exists ::env(MAU_DB)]} {
    set database $::env(MAU_DB)
  }
  if {![file exists $database]} {
    result 0 "$database is missing"
    exit 1
  }
  read_db $database
}
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# --------------------------------------------------------------------------
# Areas
# --------------------------------------------------------------------------

# Taps, fill and decap are added after the core is sized, so they are left
# out of the cell area.
set cell_count  0
set cell_area   0.0
set macro_count 0
set macro_area  0.0
set physical    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

# Placement blockages clipped to the core, overlaps counted once
set boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set x1 [expr {max([$box xMin], [$core xMin])}]
  set y1 [expr {max([$box yMin], [$core yMin])}]
  set x2 [expr {min([$box xMax], [$core xMax])}]
  set y2 [expr {min([$box yMax], [$core yMax])}]
  if {$x1 < $x2 && $y1 < $y2} {
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
}
set xs {}
set ys {}
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  lappend xs $x1 $x2
  lappend ys $y1 $y2
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x [lindex $xs $i]
    set y [lindex $ys $j]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        set blocked [expr {$blocked + double([lindex $xs [expr {$i + 1}]] - $x) * ([lindex $ys [expr {$j + 1}]] - $y)}]
        break
      }
    }
  }
}
set blocked [expr {$blocked / $dbu / $dbu}]

set die_width   [expr {[$die dx] / $dbu}]
set die_height  [expr {[$die dy] / $dbu}]
set core_width  [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area   [expr {$core_width * $core_height}]
set free_area   [expr {$core_area - $blocked}]
set utilization [expr {($cell_area + $macro_area) / $free_area}]

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set row "| %-16s | %9s | %9s | %11s | %6s |"
puts "Database: [string map [list $root/ ""] $database]"
puts ""
puts [format $row Outline "Width um" "Height um" "Area um2" Aspect]
puts [format $row ---------------- --------- --------- ----------- ------]
foreach {name width height} [list Die $die_width $die_height Core $core_width $core_height] {
  puts [format $row $name [format %.3f $width] [format %.3f $height] [format %.1f [expr {$width * $height}]] \
    [format %.3f [expr {$width / $height}]]]
}
puts ""
set row "| %-34s | %9s | %11s |"
puts [format $row Term Instances "Area um2"]
puts [format $row ---------------------------------- --------- -----------]
puts [format $row "Standard cells after scan swap" $cell_count [format %.1f $cell_area]]
puts [format $row "Macros" $macro_count [format %.1f $macro_area]]
puts [format $row "Core" "" [format %.1f $core_area]]
puts [format $row "Placement blockages in the core" [llength $boxes] [format %.1f $blocked]]
puts [format $row "Core less blockages" "" [format %.1f $free_area]]
puts [format $row "Taps, fill and decap, not counted" $physical ""]
puts ""
puts [format "Utilization = (cells + macros) / (core - blockages) = %.1f / %.1f = %.2f%%" \
  [expr {$cell_area + $macro_area}] $free_area [expr {100 * $utilization}]]
puts ""

# --------------------------------------------------------------------------
# Limits
# --------------------------------------------------------------------------

result [expr {$cell_count > 0 && $macro_count > 0}] "$cell_count standard cells and $macro_count macros"
result [expr {abs($utilization - $target) <= $tolerance}] \
  [format "starting utilization %.2f%%, target %.0f%% within %.0f point" [expr {100 * $utilization}] \
    [expr {100 * $target}] [expr {100 * $tolerance}]]
foreach {name width height} [list die $die_width $die_height core $core_width $core_height] {
  set aspect [expr {$width / $height}]
  result [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
    [format "%s %.3f x %.3f um, aspect %.3f, limits %.1f to %.1f" $name $width $height $aspect $aspect_low $aspect_high]
}

puts "[expr {$failed ? "FAIL" : "PASS"}]  check_utilization: $passed passed, $failed failed"
exit [expr {$failed > 0}]
