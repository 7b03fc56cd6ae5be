# ==========================================================================
# slvt_share.tcl
# Standard cells by threshold flavour, SLVT limit
# ==========================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
set limit 0.32

proc finish {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}]  slvt_share: $text"
  exit [expr {$ok ? 0 : 1}]
}

# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------

# A database opened with openroad -db is taken as it is, else MAU_DB or the
# placed database.
if {[[ord::get_db] getChip] ne "NULL"} {
  set database "(opened with -db)"
} else {
  set database $root/build/flow/mau/3_place.odb
  if {[info exists ::env(MAU_DB)]} {
    set database $::env(MAU_DB)
  }
  if {![file exists $database]} {
    finish 0 "$database is missing"
  }
  read_db $database
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Count
# --------------------------------------------------------------------------

set flavours {LVT SLVT RVT}
foreach flavour $flavours {
  set cells($flavour) 0
  set area($flavour)  0.0
}
set skipped 0
set unknown {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  switch -regexp -- $name {
    {_SL$}  { set flavour SLVT }
    {_L$}   { set flavour LVT }
    {_R$}   { set flavour RVT }
    default { lappend unknown $name; continue }
  }
  incr cells($flavour)
  set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

if {[llength $unknown]} {
  finish 0 "[llength $unknown] cells of no known flavour, such as [lsort -unique $unknown]"
}

set total_cells 0
set total_area  0.0
foreach flavour $flavours {
  incr total_cells $cells($flavour)
  set total_area [expr {$total_area + $area($flavour)}]
}
if {$total_cells == 0} {
  finish 0 "no standard cells in $database"
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts "Database: [string map [list $root/ ""] $database]"
puts "Macros, taps, fill and decap left out: $skipped instances"
puts ""
set row "| %-7s | %7s | %10s | %10s | %10s |"
puts [format $row Flavour Cells "Cell share" "Area um2" "Area share"]
puts [format $row ------- ------- ---------- ---------- ----------]
foreach flavour [concat $flavours Total] {
  if {$flavour eq "Total"} {
    set count $total_cells
    set used  $total_area
  } else {
    set count $cells($flavour)
    set used  $area($flavour)
  }
  puts [format $row $flavour $count [format %.2f%% [expr {100.0 * $count / $total_cells}]] \
    [format %.1f $used] [format %.2f%% [expr {100.0 * $used / $total_area}]]]
}
puts ""

set share [expr {double($cells(SLVT)) / $total_cells}]
finish [expr {$share <= $limit}] \
  [format "SLVT is %.2f%% of %d standard cells, limit %.0f%%" [expr {100 * $share}] $total_cells [expr {100 * $limit}]]
