# ==========================================================================
# check_floorplan.tcl
# Placed database against the floorplan and scan targets
# ==========================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
set results $root/build/flow/mau
if {[info exists ::env(MAU_RESULTS)]} {
  set results $::env(MAU_RESULTS)
}
set database $results/3_place.odb
if {[info exists ::env(MAU_DB)]} {
  set database $::env(MAU_DB)
}

set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    puts "PASS  $name: $detail"
    incr passed
  } else {
    puts "FAIL  $name: $detail"
    incr failed
  }
}

proc finish {} {
  global passed failed
  puts "check_floorplan: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

foreach file [list $database $results/3_place.scan $results/1_synth.v] {
  if {![file exists $file]} {
    result inputs 0 "$file is missing"
    finish
  }
}

source $root/flow/setup.tcl
read_db $database
read_sdc $root/constraints/mau_flow.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set width  [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# --------------------------------------------------------------------------
# Outline and utilization
# --------------------------------------------------------------------------

set aspect [expr {$width / $height}]
result outline [expr {$aspect >= 1.0 && $aspect <= 1.4 && $height >= 138.0}] \
  [format "core %.2f x %.2f um, aspect %.2f, height at least 138 um" $width $height $aspect]

set cell_area  0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
# At most 60% after placement, which leaves room for the clock trees and
# the hold buffers at the macro inputs
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
result utilization [expr {$utilization <= 0.60}] \
  [format "cells %.0f um2 and macros %.0f um2 fill %.1f%% of the core, at most 60%%" $cell_area $macro_area [expr {100 * $utilization}]]

# --------------------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------------------

set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  result keepout 0 "expected one placement blockage, found [llength $blockages]"
  finish
}
set blockage [lindex $blockages 0]
set keepout  [$blockage getBBox]
set centre_x [expr {[microns [$keepout xMin]] + [microns [$keepout getDX]] / 2}]
set centre_y [expr {[microns [$keepout yMin]] + [microns [$keepout getDY]] / 2}]
result keepout_size [expr {abs([microns [$keepout getDX]] - 24.0) < 0.01 && abs([microns [$keepout getDY]] - 24.0) < 0.01 && ![$blockage isSoft]}] \
  [format "hard blockage of %.2f x %.2f um" [microns [$keepout getDX]] [microns [$keepout getDY]]]
result keepout_centre [expr {abs($centre_x - ($core_x + $width / 3)) < 0.3 && abs($centre_y - ($core_y + $height / 2)) < 0.3}] \
  [format "centre (%.2f, %.2f) um against (%.2f, %.2f)" $centre_x $centre_y [expr {$core_x + $width / 3}] [expr {$core_y + $height / 2}]]

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin] &&
      [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
result keepout_layers [expr {[lsort $obstructed] eq {M1 M2 M3 M4 M5 M6 M7}}] "obstructions on [lsort $obstructed]"

set intruders 0
foreach inst $cells {
  if {[overlaps [corners [$inst getBBox]] [corners $keepout]]} {
    incr intruders
  }
}
result keepout_cells [expr {$intruders == 0}] "$intruders cells inside"

set low_wires 0
set high_layers {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer eq "NULL" || ![overlaps [corners $wire] [corners $keepout]]} continue
      if {[$layer getRoutingLevel] <= 7} {
        incr low_wires
      } else {
        lappend high_layers [$layer getName]
      }
    }
  }
}
result keepout_grid [expr {$low_wires == 0 && "M8" in $high_layers && "M9" in $high_layers}] \
  "$low_wires supply wires on M1 to M7 inside, M8 and M9 over it: [lsort -unique $high_layers]"

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

set sides [dict create]
foreach name {clk rst_n req_valid req_thread req_addr req_data req_ready rsp_valid rsp_thread rsp_data} {
  dict set sides $name south
}
foreach name {irq pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr} {
  dict set sides $name east
}
foreach name {test_mode scan_en scan_in scan_out} {
  dict set sides $name north
}

set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regsub {\[\d+\]$} $name "" base
  set bpins [$bterm getBPins]
  if {![dict exists $sides $base] || [llength $bpins] != 1} {
    lappend misplaced "$name (no side)"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
  switch [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" :
                [$box xMax] == [$die xMax] ? "east" : [$box xMin] == [$die xMin] ? "west" : "inside"}] {
    south   { set side south; set ok [expr {$layer eq "M5"}] }
    north   { set side north; set ok [expr {$layer eq "M5"}] }
    east    { set side east;  set ok [expr {$layer eq "M4"}] }
    default { set side other; set ok 0 }
  }
  if {$side ne [dict get $sides $base] || !$ok} {
    lappend misplaced "$name on $side $layer"
    continue
  }
  if {$side eq "south"} {
    set x [expr {[microns [$box xMin]] + [microns [$box dx]] / 2}]
    if {$x < $core_x + 0.55 * $width || $x > $core_x + 0.85 * $width} {
      lappend misplaced [format "%s at %.2f um, outside 0.55 W to 0.85 W" $name $x]
    }
  }
}
result pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "misplaced: [join [lrange $misplaced 0 9] {, }]" : "every port on its edge and layer"}]

set supply_layers {}
foreach net {VDD VSS} {
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_layers [[$box getTechLayer] getName]
    }
  }
}
result supply_pins [expr {[lsort -unique $supply_layers] eq "M9"}] "supply pins on [lsort -unique $supply_layers]"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set operand_banks [dict create]
set working_banks {}
set macros {}
set problems {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram7_128x64 fakeregfile_128x64}} continue
  lappend macros $inst
  set box  [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  if {![$inst isFixed]} {
    lappend problems "$name not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  if {[$box xMin] % 54 != 0 || [$box yMin] % 270 != 0} {
    lappend problems "$name off the placement grid"
  }
  if {$master eq "fakeregfile_128x64"} {
    lappend working_banks $inst
    if {[$inst getOrient] ne "MY"} {
      lappend problems "$name is [$inst getOrient], pins must face east"
    }
    if {[microns [$box xMin]] < $core_x + 0.58 * $width - 0.01 || [microns [$box xMax]] > $core_x + 0.64 * $width + 0.01} {
      lappend problems "$name outside 0.58 W to 0.64 W"
    }
  } elseif {[regexp {(\d+)\D*$} [file dirname $name] -> bank]} {
    dict set operand_banks $bank $inst
  } else {
    lappend problems "$name has no bank number"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    if {[overlaps [corners [[lindex $macros $first] getBBox]] [corners [[lindex $macros $second] getBBox]]]} {
      lappend problems "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
result macro_count [expr {[dict size $operand_banks] == 16 && [llength $working_banks] == 4}] \
  "[dict size $operand_banks] operand banks, [llength $working_banks] working banks"

# Each thread's banks face each other across the 16 um channel
for {set thread 0} {$thread < 8 && [dict size $operand_banks] == 16} {incr thread} {
  set west [dict get $operand_banks [expr {2 * $thread}]]
  set east [dict get $operand_banks [expr {2 * $thread + 1}]]
  set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0" || [[$west getBBox] yMin] != [[$east getBBox] yMin] || abs($channel - 16.0) > 0.06} {
    lappend problems [format "thread %d pair is %s and %s with a %.2f um channel" $thread [$west getOrient] [$east getOrient] $channel]
  }
  set side [expr {$thread < 4 ? "south" : "north"}]
  if {($side eq "south") != ([[$west getBBox] yMax] <= [$keepout yMin])} {
    lappend problems "thread $thread banks not $side of the keep-out"
  }
}
result macros [expr {![llength $problems]}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : "fixed, on grid, no overlap, pairs facing, working banks facing east"}]

# --------------------------------------------------------------------------
# Channel density
# --------------------------------------------------------------------------

# Below 60%, so that hold buffers and spare cells still fit in each channel
set densest 0.0
set densest_thread -1
for {set thread 0} {$thread < 8 && [dict size $operand_banks] == 16} {incr thread} {
  set west [[dict get $operand_banks [expr {2 * $thread}]] getBBox]
  set east [[dict get $operand_banks [expr {2 * $thread + 1}]] getBBox]
  set channel [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
  set used 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    if {[overlaps [corners $box] $channel]} {
      set used [expr {$used + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
  }
  set density [expr {$used / ([microns [expr {[$east xMin] - [$west xMax]}]] * [microns [$west getDY]])}]
  if {$density > $densest} {
    set densest $density
    set densest_thread $thread
  }
}
result channel_density [expr {$densest < 0.60}] \
  [format "densest pair channel %.1f%% (thread %d), below 60%%" [expr {100 * $densest}] $densest_thread]

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set tech [ord::get_db_tech]
set lowest  [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result routing_layers [expr {$lowest eq "M2" && $highest eq "M7"}] "signals on $lowest to $highest"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# The driver of a net behind any repair or hold buffers: a port name, or
# an instance and pin
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set scan_flops  [dict create]
set unconnected {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[source_of [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend unconnected [$inst getName]
    }
  }
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
result scan_enable [expr {![llength $unconnected]}] \
  "[llength $unconnected] scan flops or clock gates with SE off scan_en [lrange $unconnected 0 4]"

# Flops left off the chains must all sit in synchronizers
source $root/flow/scan.tcl
set synchronizers [scan_synchronizer_paths $results/1_synth.v]
set stray {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|ASYNC)} $master]} continue
  set name [string map {\\ ""} [$inst getName]]
  set inside 0
  foreach entry $synchronizers {
    if {[string first "[lindex $entry 0]/" $name] == 0} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend stray $name
  }
}
result scan_replaced [expr {![llength $stray]}] "[llength $stray] flops outside synchronizers without scan [lrange $stray 0 4]"

set chains [dict create]
set file [open $results/3_place.scan r]
while {[gets $file line] >= 0} {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
    dict lappend chains $chain $name
  } elseif {[string trim $line] ne ""} {
    result scan_list 0 "unreadable line: $line"
    finish
  }
}
close $file

set core_flops [dict create]
foreach cell [all_registers -clock clk -cells] {
  dict set core_flops [get_full_name $cell] 1
}
set errors {}
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  if {![dict exists $chains $chain]} {
    lappend errors "chain $chain missing"
    continue
  }
  set previous "scan_in\[$chain\]"
  set members [dict get $chains $chain]
  if {$chain < 8} {
    lappend lengths [llength $members]
  }
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $scan_flops $name]} {
      lappend errors "chain $chain: $name is not a scan flop"
      break
    }
    if {[dict get $scan_flops $name]} {
      lappend errors "chain $chain: $name is on two chains"
    }
    dict set scan_flops $name 1
    if {[source_of [[$inst findITerm SI] getNet]] ne $previous} {
      lappend errors "chain $chain broken at $name"
      break
    }
    if {($chain < 8) != [dict exists $core_flops [string map {\\ ""} $name]]} {
      lappend errors "chain $chain: $name is on the wrong clock"
    }
    set previous "[$inst getName]/QN"
  }
  set gate [$block findInst [string range [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] 0 end-2]]
  if {$gate eq "NULL" || ![string match AND2* [[$gate getMaster] getName]] ||
      [lsort [list [source_of [[$gate findITerm A] getNet]] [source_of [[$gate findITerm B] getNet]]]] ne [lsort [list $previous test_mode]]} {
    lappend errors "scan_out\[$chain\] is not the chain's tail ANDed with test_mode"
  }
}
set loose 0
dict for {name used} $scan_flops {
  if {!$used} {
    incr loose
  }
}
if {$loose} {
  lappend errors "$loose scan flops on no chain"
}
if {[llength $lengths] == 8 && [tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
  lappend errors "chains 0 to 7 unbalanced: $lengths"
}
result scan_chains [expr {![llength $errors]}] \
  [expr {[llength $errors] ? [join [lrange $errors 0 4] {; }] : "nine chains stitched, chains 0 to 7 of $lengths flops"}]

finish
