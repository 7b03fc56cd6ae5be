# ==========================================================================
# eco.tcl
# Slew and hold repair on the routed database of mau
# ==========================================================================

set root     $::env(MAU_ROOT)
set results  $::env(MAU_RESULTS)
set reports  $::env(MAU_REPORTS)

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

source $root/flow/corners.tcl

read_db $results/5_route.odb

setup_back_end
set_routing_layers -signal M2-M7 -clock M4-M7

set ::clock_tree_built 1
read_sdc $root/constraints/mau_flow.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Parasitics of the routed wires
# --------------------------------------------------------------------------

# Repair on global routes keeps 10% of slew margin, yet a few long nets
# came out of detailed routing over the 320 ps limit at the slow corner.
# They are found on the extracted wires, as sign-off finds them.
proc extract_routed {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_corners {report label} {
  foreach corner {slow fast} {
    set line [format "%-10s %-5s setup WNS %8.1f  hold WNS %8.1f" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
    puts $line
    set file [open $report a]
    puts $file $line
    close $file
  }
}

# Load pins over the given slew at the slow corner, as {pin {slew limit}}.
# The limit is tightened for the scan only, so that repair leaves margin.
proc slow_pins {report limit} {
  set_max_transition $limit [current_design]
  report_check_types -scenes slow -max_slew -violators -digits 1 > $report
  set found [dict create]
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      dict set found $pin [list $slew $limit]
    }
  }
  close $file
  return $found
}

set timing_report $reports/5_eco_timing.rpt
file delete $timing_report
extract_routed $results/5_eco_before.spef
report_corners $timing_report "routed"

# --------------------------------------------------------------------------
# Drivers
# --------------------------------------------------------------------------

# The driver of each slow net takes the next drive strength of its own
# function and flavour, which keeps its pins and most of its footprint.
set margin_limit 300.0
set slow [slow_pins $reports/5_eco_slew_before.rpt $margin_limit]
puts "eco: [dict size $slow] load pins over $margin_limit ps at the slow corner"

set resized [dict create]
dict for {pin figures} $slow {
  if {[string first / $pin] < 0} {
    puts "eco: port $pin is driven by its port buffer, left as it is"
    continue
  }
  set load [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
  if {$load eq "NULL"} {
    error "eco: no instance for $pin"
  }
  set net    [[$load findITerm [file tail $pin]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: the net of $pin has no driver"
  }
  set inst [$driver getInst]
  if {[dict exists $resized [$inst getName]]} continue

  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_\w+$} $master flavour
  set ladder {}
  set lib_cell [lindex [get_lib_cells */$master] 0]
  sta::make_equiv_cells [$lib_cell liberty_library]
  foreach cell [sta::find_equiv_cells $lib_cell] {
    set name [get_name $cell]
    if {[string match *$flavour $name] && ![string match *xp* $name] && ![string match *x1p* $name]} {
      lappend ladder $name
    }
  }
  set step [lsearch -exact $ladder $master]
  set next [expr {$step < 0 ? "" : [lindex $ladder [expr {$step + 1}]]}]
  if {$next eq ""} {
    puts "eco: [$inst getName] ($master) has no stronger equivalent, left as it is"
    continue
  }
  dict set resized [$inst getName] [list $master $next [$net getName]]
}

set file [open $reports/5_eco_resized.rpt w]
puts $file [format "%-60s %-24s %-24s %s" "# Instance" "Before" "After" "Net"]
dict for {name change} $resized {
  lassign $change before after net_name
  puts $file [format "%-60s %-24s %-24s %s" $name $before $after $net_name]
}
close $file
puts "eco: [dict size $resized] drivers to resize"


# --------------------------------------------------------------------------
# Hold on the extracted wires
# --------------------------------------------------------------------------

# Hold is repaired at the tree stage on estimated wires with 15 ps of
# margin, yet a path between two gated stage registers came out of routing
# 1.3 ps short at the fast corner. Hold is repaired again here on the
# extracted wires with 5 ps of margin, and the new buffers are placed with
# the resized cells.
set hold_worst [sta::worst_slack -scene fast -min]
set need_hold [expr {$hold_worst < 5.0}]
puts [format "eco: hold %.1f ps at the fast corner" $hold_worst]
set file [open $timing_report a]
puts $file [format "Hold at the fast corner before: %.1f ps" $hold_worst]
close $file

# With no driver to resize and hold met, the routed database is kept as it
# is.
if {![dict size $resized] && !$need_hold} {
  write_db $results/5_eco.odb
  set left [slow_pins $reports/5_eco_slew_after.rpt 320.0]
  set file [open $timing_report a]
  puts $file "Load pins over $margin_limit ps before: [dict size $slow], drivers resized: 0, routed database kept"
  puts $file "Load pins over 320 ps after: [dict size $left]"
  close $file
  exit
}

# --------------------------------------------------------------------------
# Edit and reroute
# --------------------------------------------------------------------------

# Only the resized cells and the hold buffers may move, and only their nets
# are rerouted.
global_route -start_incremental

set db [ord::get_db]
dict for {name change} $resized {
  [$block findInst $name] swapMaster [$db findMaster [lindex $change 1]]
}

set added_hold {}
if {$need_hold} {
  set before_hold [dict create]
  foreach inst [$block getInsts] {
    dict set before_hold [$inst getName] 1
  }
  set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
  set_dont_use $delay_cells
  foreach inst [$block getInsts] {
    if {![dict exists $before_hold [$inst getName]]} {
      lappend added_hold [$inst getName]
    }
  }
}
puts "eco: [llength $added_hold] hold buffers added"

set movable $resized
foreach name $added_hold {
  dict set movable $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted [dict create]
dict for {name change} $movable {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] 1
  }
}
puts "eco: [dict size $rerouted] nets unrouted"

global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# This detailed router reads the wires of the other nets as shorts, and
# routes every net that has guides on top of its wires. Every signal wire
# is therefore taken up and routed again along the kept guides.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

detailed_route \
  -output_drc $reports/5_eco_drc.rpt \
  -or_seed    7 \
  -verbose    1

set violations 0
if {[file exists $reports/5_eco_drc.rpt]} {
  set file [open $reports/5_eco_drc.rpt r]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "eco: $violations detailed route violations"

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first.
write_db $results/5_eco.odb

extract_routed $results/5_eco_after.spef
report_corners $timing_report "eco"
set left [slow_pins $reports/5_eco_slew_after.rpt 320.0]
puts "eco: [dict size $left] load pins over 320 ps at the slow corner after the change"
set file [open $timing_report a]
puts $file "Load pins over $margin_limit ps before: [dict size $slow], drivers resized: [dict size $resized], hold buffers added: [llength $added_hold]"
puts $file "Load pins over 320 ps after: [dict size $left], detailed route violations: $violations"
close $file
