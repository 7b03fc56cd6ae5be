# ==========================================================================
# metal_layout.tcl
# Test-mode enable gates and rail feeds in metal
# ==========================================================================

set root     $::env(MAU_ROOT)
set results  $::env(MAU_RESULTS)
set reports  $::env(MAU_REPORTS)
set start    $::env(ECO_START)

# --------------------------------------------------------------------------
# Corners and start layout
# --------------------------------------------------------------------------

source $root/flow/corners.tcl
source $root/metal_eco/wires.tcl

read_db $start

setup_back_end
set_routing_layers -signal M2-M6 -clock M4-M7

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

file delete {*}[glob -nocomplain $reports/5_metal_* $results/5_metal*]
set timing_report $reports/5_metal_timing.rpt

proc report_corners {label} {
  global timing_report
  foreach corner {slow fast} {
    set line [format "%-12s %-5s setup WNS %8.1f  hold WNS %8.1f" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
    puts $line
    set file [open $timing_report a]
    puts $file $line
    close $file
  }
}

proc read_constraints {spef} {
  global root
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $root/constraints/mau_flow.sdc
  set_propagated_clock [all_clocks]
}

read_constraints [file rootname $start].spef
report_corners "start"

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
}

# --------------------------------------------------------------------------
# Held masks
# --------------------------------------------------------------------------

# The change routes on M2 to M6 only. A net with metal on M7 or above, or
# a V6 cut, can't be routed again without changing a held mask, and a clock
# net keeps its wires so that the tree's skew stays as it is. Neither kind
# takes a new pin or gives way to a feed.
set top_layer M6
set fixed_nets [dict create]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getSigType] eq "CLOCK"} {
    dict set fixed_nets [$net getName] clock
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [::metal_wires::shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      set layer [[lindex $shape 1] getTopLayer]
    } else {
      set layer [lindex $shape 1]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      dict set fixed_nets [$net getName] [$layer getName]
      break
    }
  }
}
set ::metal_eco_fixed_nets $fixed_nets
puts "metal: [dict size $fixed_nets] nets are clocks or reach above $top_layer"

# --------------------------------------------------------------------------
# Spare clusters
# --------------------------------------------------------------------------

# A spare is free while every input sits on its cluster's tie net and its
# output is open. The late change of mau_eco took some of them already.
proc free_spares {cluster master} {
  set block [ord::get_db_block]
  set free {}
  for {set index 0} {$index < 12} {incr index} {
    set inst [$block findInst spare_${cluster}_$index]
    if {$inst eq "NULL"} {
      error "metal: spare_${cluster}_$index is not in the layout"
    }
    if {[[$inst getMaster] getName] ne $master} continue
    set open 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set open 0
      }
      if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "spare_${cluster}_low")} {
        set open 0
      }
    }
    if {$open} {
      lappend free $inst
    }
  }
  return $free
}

set clusters {channel_0 channel_1 channel_2 channel_3 channel_4 channel_5 channel_6 channel_7 load_store control}
set spare_masters {
  AND2x2_ASAP7_75t_L AND4x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L AO21x1_ASAP7_75t_L
}
proc spare_table {} {
  global clusters spare_masters
  set table [dict create]
  foreach cluster $clusters {
    foreach master $spare_masters {
      dict set table $cluster $master [llength [free_spares $cluster $master]]
    }
  }
  return $table
}
set spares_before [spare_table]

# --------------------------------------------------------------------------
# Enable gates
# --------------------------------------------------------------------------

# Each pin is gated in the cluster beside its driver, so that the AND2
# sits on the existing route. Operand banks pair up in the channel between
# them, and the working banks use the east channel clusters and the one at
# the load engine.
set gates {
  {g_bank[0].u_bank/u_macro  ce_in  channel_0}
  {g_bank[1].u_bank/u_macro  ce_in  channel_0}
  {g_bank[2].u_bank/u_macro  ce_in  channel_4}
  {g_bank[3].u_bank/u_macro  ce_in  channel_4}
  {g_bank[4].u_bank/u_macro  ce_in  channel_5}
  {g_bank[5].u_bank/u_macro  ce_in  channel_5}
  {g_bank[6].u_bank/u_macro  ce_in  channel_6}
  {g_bank[7].u_bank/u_macro  ce_in  channel_6}
  {g_bank[8].u_bank/u_macro  ce_in  channel_7}
  {g_bank[9].u_bank/u_macro  ce_in  channel_7}
  {g_bank[10].u_bank/u_macro ce_in  channel_1}
  {g_bank[11].u_bank/u_macro ce_in  channel_1}
  {g_bank[12].u_bank/u_macro ce_in  channel_2}
  {g_bank[13].u_bank/u_macro ce_in  channel_2}
  {g_bank[14].u_bank/u_macro ce_in  channel_3}
  {g_bank[15].u_bank/u_macro ce_in  channel_3}
  {u_working_a/u_macro       ren_in load_store}
  {u_working_a/u_macro       wen_in load_store}
  {u_working_b/u_macro       ren_in channel_1}
  {u_working_b/u_macro       wen_in channel_1}
  {u_working_n/u_macro       ren_in channel_4}
  {u_working_n/u_macro       wen_in channel_4}
  {u_working_t/u_macro       ren_in channel_3}
  {u_working_t/u_macro       wen_in channel_3}
}

# test_mode reaches the core on two buffered nets, one from the port buffer
# along the north edge and one from the buffer that feeds the reset
# synchronizers. Only nets that stay below M7 take a new pin, which in
# release 1.1 leaves the port buffer's net alone.
set test_mode_nets {}
foreach driver {input6256 wire704} {
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} {
    error "metal: test_mode buffer $driver is not in the layout"
  }
  set net [[$inst findITerm Y] getNet]
  if {[dict exists $fixed_nets [$net getName]]} {
    puts "metal: test_mode net [$net getName] reaches [dict get $fixed_nets [$net getName]] and takes no inverter"
    continue
  }
  lappend test_mode_nets [list $net {*}[$inst getLocation]]
}
if {![llength $test_mode_nets]} {
  error "metal: every buffered test_mode net reaches above $top_layer"
}
foreach item $test_mode_nets {
  set net [lindex $item 0]
  for {set level 0} {$level < 4 && ![llength [$net getBTerms]]} {incr level} {
    set buffer [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set net [[$buffer findITerm A] getNet]
  }
  if {[lmap bterm [$net getBTerms] {$bterm getName}] ne "test_mode"} {
    error "metal: [[lindex $item 0] getName] is not buffered from the test_mode port"
  }
}

proc cluster_center {cluster} {
  set block [ord::get_db_block]
  set box [[$block findInst spare_${cluster}_0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc nearest_test_mode {cluster} {
  global test_mode_nets
  lassign [cluster_center $cluster] x y
  set best ""
  set best_distance 0
  foreach item $test_mode_nets {
    lassign $item net net_x net_y
    set distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A spare keeps its place and leaves its tie net. Spares and tie nets are
# do-not-touch, which odb enforces on each connection.
proc release {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
  }
}

# The route stage's reserve, so that new global routes keep out of full
# gcells
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

set used {}
set changed_nets [dict create]
set inverted [dict create]
set gate_report {}

# The port buffer (BUFx4) can't drive nine inverters across the core, so a
# spare AND2 of the load engine's cluster, both inputs on its net, repeats
# test_mode for the southern half. Each inverter serves its own cluster and
# the one beside it, 26 um away.
set repeater_cluster load_store
set inverter_of {
  channel_0  channel_0
  channel_5  channel_0
  channel_1  channel_1
  channel_3  channel_1
  channel_2  channel_2
  channel_7  channel_2
  channel_4  channel_4
  channel_6  channel_4
  load_store load_store
}

set repeater [lindex [free_spares $repeater_cluster AND2x2_ASAP7_75t_L] 0]
if {$repeater eq ""} {
  error "metal: no free AND2 in cluster $repeater_cluster for the test_mode repeater"
}
set source [lindex $test_mode_nets 0 0]
set repeated [odb::dbNet_create $block ${repeater_cluster}_test_mode]
release $repeater
[$repeater findITerm A] connect $source
[$repeater findITerm B] connect $source
[$repeater findITerm Y] connect $repeated
lappend test_mode_nets [list $repeated {*}[$repeater getLocation]]
dict set changed_nets [$source getName] 1
dict set changed_nets [$repeated getName] 1
dict set changed_nets spare_${repeater_cluster}_low 1
lappend used [list [$repeater getName] AND2x2_ASAP7_75t_L $repeater_cluster "test_mode repeater from [$source getName]"]

foreach gate $gates {
  lassign $gate macro_name pin cluster
  set macro_name [string map {[ \\[ ] \\]} $macro_name]
  set macro [$block findInst $macro_name]
  if {$macro eq "NULL"} {
    error "metal: macro $macro_name is not in the layout"
  }
  set macro_pin [$macro findITerm $pin]
  set enable [$macro_pin getNet]
  if {$enable eq "NULL"} {
    error "metal: $macro_name/$pin is unconnected"
  }
  set tie [$block findNet spare_${cluster}_low]

  # test_mode low-active from the cluster's own inverter or its pair's
  set owner [dict get $inverter_of $cluster]
  if {![dict exists $inverted $owner]} {
    set inverters [free_spares $owner INVx1_ASAP7_75t_L]
    if {![llength $inverters]} {
      error "metal: no free inverter in cluster $owner"
    }
    set inverter [lindex $inverters 0]
    set test_mode [nearest_test_mode $owner]
    set test_mode_n [odb::dbNet_create $block ${owner}_test_mode_n]
    release $inverter
    [$inverter findITerm A] connect $test_mode
    [$inverter findITerm Y] connect $test_mode_n
    dict set inverted $owner $test_mode_n
    dict set changed_nets [$test_mode getName] 1
    dict set changed_nets [$test_mode_n getName] 1
    dict set changed_nets spare_${owner}_low 1
    lappend used [list [$inverter getName] INVx1_ASAP7_75t_L $owner "test_mode from [$test_mode getName]"]
  }

  set ands [free_spares $cluster AND2x2_ASAP7_75t_L]
  if {![llength $ands]} {
    error "metal: no free AND2 in cluster $cluster for $macro_name/$pin"
  }
  set gate_cell [lindex $ands 0]
  set prefix [file dirname $macro_name]
  set gated [odb::dbNet_create $block $prefix/${pin}_gated]
  release $gate_cell
  $macro_pin disconnect
  [$gate_cell findITerm A] connect $enable
  [$gate_cell findITerm B] connect [dict get $inverted $owner]
  [$gate_cell findITerm Y] connect $gated
  $macro_pin connect $gated
  dict set changed_nets [$enable getName] 1
  dict set changed_nets [$gated getName] 1
  dict set changed_nets [$tie getName] 1
  lappend used [list [$gate_cell getName] AND2x2_ASAP7_75t_L $cluster "$macro_name/$pin"]
}
set spares_after [spare_table]
puts "metal: [llength $used] spares used, [dict size $inverted] inverters"

# --------------------------------------------------------------------------
# Rail feeds
# --------------------------------------------------------------------------

set ::metal_eco_power_nets {}
source $::env(METAL_POWER)
foreach name $::metal_eco_power_nets {
  dict set changed_nets $name 1
}
puts "metal: [llength $::metal_eco_power_nets] nets cross the new power shapes"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# The changed nets are routed in a scratch session in which every other
# net is held, and their wires are then built here. Other nets keep their
# wires and vias exactly.
foreach name [dict keys $changed_nets] {
  if {[dict exists $fixed_nets $name]} {
    error "metal: changed net $name reaches [dict get $fixed_nets $name]"
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# A net that only crosses a feed keeps its connections, so the global
# router would keep its old guides, some of which reach M7. One pin of each
# changed net is connected again, which marks the net for a new route.
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    error "metal: changed net $name has no cell pin"
  }
  set inst [$iterm getInst]
  set held [list [$net isDoNotTouch] [$inst isDoNotTouch]]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch [lindex $held 0]
  $inst setDoNotTouch [lindex $held 1]
}
global_route -end_incremental -congestion_report_file $reports/5_metal_congestion.rpt

# The detailed router checks every guide against the layer range, so only
# the changed nets' guides go to the scratch session. The incremental
# global route keeps the route stage's top layer, M7, for a few guides,
# which are moved down to M5, the next layer in the same direction.
write_guides $results/5_metal_all.guide
set input  [open $results/5_metal_all.guide r]
set output [open $results/5_metal.guide w]
set guided 0
set lowered 0
while {[gets $input name] >= 0} {
  set lines {}
  while {[gets $input line] >= 0 && $line ne ")"} {
    if {[lindex $line 4] eq "M7"} {
      set line [lreplace $line 4 4 M5]
      incr lowered
    } elseif {[lindex $line 4] in {M8 M9}} {
      error "metal: guide of $name on [lindex $line 4]"
    }
    lappend lines $line
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  if {$net eq "NULL"} {
    error "metal: guide of unknown net $name"
  }
  if {[dict exists $changed_nets [$net getName]]} {
    puts $output $name
    puts $output [join $lines "\n"]
    puts $output ")"
    incr guided
  }
}
close $input
close $output
file delete $results/5_metal_all.guide
if {$guided != [dict size $changed_nets]} {
  error "metal: $guided of [dict size $changed_nets] changed nets have guides"
}
puts "metal: $guided nets guided, $lowered guides moved from M7 to M5"
set file [open $results/5_metal_changed.txt w]
puts $file [join [lsort [dict keys $changed_nets]] "\n"]
close $file
write_def $results/5_metal_patched.def

set libraries {}
foreach library [[ord::get_db] getLibs] {
  lappend libraries [$library getName]
}
exec env HELD_LIBRARIES=$libraries openroad -exit -no_init -threads $::env(ECO_THREADS) \
  $root/metal_eco/held_route.tcl >@ stdout 2>@ stderr
set rerouted [::metal_wires::read $results/5_metal_wires.txt]
puts "metal: wires of $rerouted nets built from the scratch session"

set violations 0
if {[file exists $reports/5_metal_drc.rpt]} {
  set file [open $reports/5_metal_drc.rpt r]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "metal: $violations detailed route violations"
if {$violations} {
  error "metal: the detailed router left $violations markers, see $reports/5_metal_drc.rpt"
}

# Every new wire and via stays on the change's layers
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} continue
  foreach shape [::metal_wires::shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      set layer [[lindex $shape 1] getTopLayer]
    } else {
      set layer [lindex $shape 1]
    }
    if {[$layer getRoutingLevel] > $top_level} {
      error "metal: changed net $name has a shape on [$layer getName]"
    }
  }
}

# --------------------------------------------------------------------------
# Extraction and timing
# --------------------------------------------------------------------------

# Extraction drops the router's patches, so the database is written first
# and extracted in a session of its own.
write_db $results/5_eco.odb
exec env ECO_DB=$results/5_eco.odb ECO_SPEF=$results/5_eco.spef \
  openroad -exit -no_init -threads $::env(ECO_THREADS) $root/eco/eco_extract.tcl >@ stdout 2>@ stderr
read_constraints $results/5_eco.spef
report_corners "metal"

# Each gated enable with its worst path at both corners
set enable_pins [lmap gate $gates {get_pins [string map {[ \\[ ] \\]} [lindex $gate 0]]/[lindex $gate 1]}]
set file [open $reports/5_metal_enables.rpt w]
foreach corner {slow fast} {
  foreach path {max min} {
    puts $file "# $corner $path"
    foreach pin $enable_pins {
      set paths [find_timing_paths -to $pin -path_delay $path -scenes $corner]
      set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
      puts $file [format "%-36s %8s" [get_full_name $pin] $slack]
    }
  }
}
close $file
report_checks -to $enable_pins -path_delay max -scenes slow -group_path_count 24 -format full_clock_expanded \
  -fields {capacitance slew fanout} -digits 1 > $reports/5_metal_enable_paths.rpt

# --------------------------------------------------------------------------
# Change report
# --------------------------------------------------------------------------

set moved 0
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master orient x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$orient ne [$inst getOrient] || [list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
set removed [expr {[dict size $start_cells] + $added - [llength [$block getInsts]]}]

set file [open $reports/5_metal_changes.rpt w]
puts $file [format "%-40s %8d" "Spare cells used"          [llength $used]]
puts $file [format "%-40s %8d" "Cells added"               $added]
puts $file [format "%-40s %8d" "Cells removed"             $removed]
puts $file [format "%-40s %8d" "Cells resized"             $resized]
puts $file [format "%-40s %8d" "Cells moved"               $moved]
puts $file [format "%-40s %8d" "Nets changed"              [dict size $changed_nets]]
puts $file [format "%-40s %8d" "  crossing new power shapes" [llength $::metal_eco_power_nets]]
puts $file [format "%-40s %8d" "Signal nets rerouted"      $rerouted]
puts $file [format "%-40s %8d" "Router markers"            $violations]
puts $file "\n# Spare cell, master, cluster, use"
foreach item $used { puts $file [join $item "  "] }
puts $file "\n# Free spares by cluster, before and after"
puts $file [format "%-12s %s" "Cluster" [join [lmap master $spare_masters {format %-9s [string map {_ASAP7_75t_L ""} $master]}] " "]]
foreach cluster $clusters {
  set cells {}
  foreach master $spare_masters {
    lappend cells [format %-9s "[dict get $spares_before $cluster $master]>[dict get $spares_after $cluster $master]"]
  }
  puts $file [format "%-12s %s" $cluster [join $cells " "]]
}
puts $file "\n# Nets with new wires"
foreach name [lsort [dict keys $changed_nets]] { puts $file $name }
close $file
puts "metal: $added added, $removed removed, $resized resized, $moved moved, $violations router markers"
