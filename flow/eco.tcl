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
set dbu   [$block getDbUnitsPerMicron]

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
# Port register skew on the extracted wires
# --------------------------------------------------------------------------

# The plan allows 30 ps between the port registers' clock arrivals at the
# slow corner. The tree stage balances them on estimated wires, and routing
# can move a branch: on route-11 the eight rsp_data registers of one clone
# of the return gate came 13.5 ps earlier once routed, and the spread grew
# from 28.8 to 40.6 ps. Each early group, the port registers behind one
# clock driver that arrive more than port_floor before the latest one, gets
# buffers ahead of its driver's clock pin until it is within that floor.
set port_skew_goal 30.0
set port_floor     22.0
set skew_cell      BUFx2_ASAP7_75t_SL

# The latency of a pin at the slow corner is the middle of its early and
# late arrival, so the derates cancel, as in the project's clock report.
proc slow_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set values {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]]} {
        lappend values [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $values]} {
    error "eco: [get_full_name $pin] has no propagated clk arrival at the slow corner"
  }
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}

# Registers on the data paths of the ports, as the clock report finds them:
# resets, test controls and scan ports reach every register and are left out.
proc port_clock_pins {} {
  set others {rst_n presetn test_mode scan_en scan_in* scan_out*}
  set kept [dict create inputs {} outputs {}]
  foreach side {inputs outputs} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      set other 0
      foreach pattern $others {
        if {[string match $pattern $name]} {
          set other 1
        }
      }
      if {!$other} {
        dict lappend kept $side $port
      }
    }
  }
  set inputs  [dict get $kept inputs]
  set outputs [dict get $kept outputs]
  set cells [dict create]
  foreach cell [concat \
      [get_fanout -from $inputs -flat -only_cells -endpoints_only] \
      [get_fanin -to $outputs -flat -only_cells -startpoints_only]] {
    dict set cells [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Port clock pins grouped by the instance that drives their clock net, as
# {driver {pins}}, and the spread of their latencies.
proc port_groups {} {
  set groups [dict create]
  foreach pin [port_clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend groups [[[$net getFirstOutput] getInst] getName] $pin
  }
  return $groups
}
proc port_spread {groups} {
  set values {}
  dict for {driver pins} $groups {
    foreach pin $pins {
      lappend values [slow_latency $pin]
    }
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

set port_pins [port_groups]
lassign [port_spread $port_pins] port_low port_high port_count
set port_before [expr {$port_high - $port_low}]
set early_groups {}
dict for {driver pins} $port_pins {
  set low [tcl::mathfunc::min {*}[lmap pin $pins {slow_latency $pin}]]
  if {$low < $port_high - $port_floor} {
    lappend early_groups $driver
  }
}
set need_skew [expr {$port_before > $port_skew_goal - 8.0 && [llength $early_groups]}]
puts [format "eco: %d port registers spread over %.1f ps at the slow corner, %d early groups" \
  $port_count $port_before [llength $early_groups]]
set file [open $timing_report a]
puts $file [format "Port register skew at the slow corner before: %.1f ps (%d registers)" $port_before $port_count]
close $file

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
if {![dict size $resized] && !$need_hold && !$need_skew} {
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

# Buffers go in ahead of the clock pin of each early group's driver, one at a
# time, up to three, until the group's earliest register is within
# port_floor of the latest port register. The new nets have no extracted
# wires yet and are timed as their pins' load alone.
set added_skew {}
if {$need_skew} {
  foreach driver $early_groups {
    set inst [$block findInst $driver]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm A]
    }
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      error "eco: $driver has no connected clock input"
    }
    set pins [dict get $port_pins $driver]
    for {set step 0} {$step < 3} {incr step} {
      set low [tcl::mathfunc::min {*}[lmap pin $pins {slow_latency $pin}]]
      if {$low >= $port_high - $port_floor} break
      set box [$inst getBBox]
      set name clk_port_[llength $added_skew]
      set pin_name [string map {\\ ""} [$inst getName]]/[[$clock_pin getMTerm] getName]
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $skew_cell \
        -load_pins [get_pins $pin_name] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name $name -net_name $name]]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      lappend added_skew [$buffer getName]
      # The path iterator reads stale arrivals until the timing is updated.
      sta::worst_slack_cmd max
    }
    set low [tcl::mathfunc::min {*}[lmap pin $pins {slow_latency $pin}]]
    puts [format "eco: %s now %.1f ps at its earliest port register" $driver $low]
  }
  lassign [port_spread $port_pins] port_low port_high port_count
  puts [format "eco: %d port clock buffers, spread now %.1f ps before rerouting" \
    [llength $added_skew] [expr {$port_high - $port_low}]]
  set hold_worst [sta::worst_slack -scene fast -min]
  set need_hold [expr {$hold_worst < 5.0}]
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
foreach name [concat $added_skew $added_hold] {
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
puts $file "Load pins over $margin_limit ps before: [dict size $slow], drivers resized: [dict size $resized], hold buffers added: [llength $added_hold], port clock buffers added: [llength $added_skew]"
lassign [port_spread $port_pins] port_low port_high port_count
puts $file [format "Port register skew at the slow corner after: %.1f ps (%d registers)" [expr {$port_high - $port_low}] $port_count]
puts $file "Load pins over 320 ps after: [dict size $left], detailed route violations: $violations"
close $file
