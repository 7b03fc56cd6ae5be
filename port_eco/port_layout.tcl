# ==========================================================================
# port_layout.tcl
# Port fixes on the final layout of release 1.4
# ==========================================================================

set root     $::env(MAU_ROOT)
set results  $::env(MAU_RESULTS)
set reports  $::env(MAU_REPORTS)
set start    $::env(ECO_START)
set synth    $::env(ECO_SYNTH)

# --------------------------------------------------------------------------
# Corners and start layout
# --------------------------------------------------------------------------

source $root/flow/corners.tcl
source $root/metal_eco/wires.tcl

read_db $start

setup_back_end
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

file delete {*}[glob -nocomplain $reports/5_port_* $reports/5_metal_* $results/5_port* $results/5_metal*]
set timing_report $reports/5_port_timing.rpt

proc report_corners {label} {
  global timing_report
  foreach corner {slow fast} {
    set line [format "%-22s %-5s setup WNS %8.1f  hold WNS %8.1f" $label $corner \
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

# Pins of each net, to find the nets that the change touched
proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}
set start_states [net_states]

# Nets of the start with pins on two cells or more and no wires
proc unrouted {label} {
  global block start_states
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {![dict exists $start_states [$net getName]]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend names [$net getName]
    }
  }
  puts "port: $label, [llength $names] start nets without wires [lrange $names 0 9]"
  return $names
}
unrouted "start"

# A wire as a sorted list of its shapes, each via by the boxes of its
# definition, since the router names the vias that it makes anew. The
# release 1.4 wire of every net is kept before any is taken up, so that a
# net routed again into the same shapes is not recorded as changed.
set via_boxes [dict create]
proc wire_key {wire} {
  set key {}
  foreach shape [::metal_wires::shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      if {![dict exists $::via_boxes $via]} {
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set ::via_boxes $via [lsort $boxes]
      }
      lappend key [list via [dict get $::via_boxes $via] $x $y]
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      lappend key [list rect [$layer getName] $x0 $y0 $x1 $y1]
    }
  }
  return [lsort -unique $key]
}

set start_shapes [dict create]
set began [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set start_shapes [$net getName] [wire_key $wire]
  }
}
puts "port: wires of [dict size $start_shapes] nets kept for comparison, [expr {[clock seconds] - $began}] s"

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------

# Fill is taken out so that the new cells can land in its place, and put
# back afterwards wherever no new cell landed.
set fill_pattern {^FILLER}
set fill_cells {}
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
  }
}
puts "port: [llength $fill_cells] fill cells taken out"

# --------------------------------------------------------------------------
# Netlist edit
# --------------------------------------------------------------------------

set netlist $results/5_port_start.netlist
set file [open $netlist w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file [format "I %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind eq "POWER" || $kind eq "GROUND"} continue
    set net [$iterm getNet]
    puts $file "P [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
close $file

global_route -start_incremental

proc net_of {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "port: no cell $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "port: $inst_name/$pin is unconnected"
  }
  return $net
}

# A cell by the start of its name, read without the escapes of its brackets
proc find_cell {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "port: no cell named $prefix*"
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "port: no net $name"
  }
  return $net
}

set added {}
proc place_new {name master x y} {
  global block db dbu added
  set master_cell [$db findMaster $master]
  if {$master_cell eq "NULL"} {
    error "port: no master $master"
  }
  set inst [odb::dbInst_create $block $master_cell $name]
  if {$inst eq "NULL"} {
    error "port: cell $name exists already"
  }
  $inst setLocation [expr {round($x * $dbu - [$master_cell getWidth] / 2.0)}] \
                    [expr {round($y * $dbu - [$master_cell getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  lappend added [list $name $master]
  return $inst
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

set removed        {}
set removed_places {}
set changed        [dict create]
set deleted_wired  [dict create]

# --------------------------------------------------------------------------
# Core reset at the ports
# --------------------------------------------------------------------------

# The core reset is the D net of its registered copy. Its buffer tree is
# walked so that each gate takes the branch nearest to it.
set reset_root [net_of [[find_cell u_reset_sync/rst_registered] getName] D]
set reset_nets [list $reset_root]
set queue [list $reset_root]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend reset_nets [$output getNet]
      lappend queue [$output getNet]
    }
  }
}
puts "port: core reset on [$reset_root getName], [llength $reset_nets] nets in its tree"

proc nearest_reset {x y} {
  set best ""
  set best_distance 1e12
  foreach net $::reset_nets {
    lassign [centre_of [[$net getFirstOutput] getInst]] nx ny
    set distance [expr {abs($nx - $x) + abs($ny - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# A pin takes its old signal ANDed with the inverted core reset
proc gate_with_reset {name inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  lassign [centre_of $inst] x y
  set reset [nearest_reset $x $y]
  set inverter [place_new ${name}_reset_inverter INVx1_ASAP7_75t_L $x $y]
  set run [odb::dbNet_create $block ${name}_run]
  [$inverter findITerm A] connect $reset
  [$inverter findITerm Y] connect $run
  set gate [place_new ${name}_gate AND2x2_ASAP7_75t_L $x $y]
  set gated [odb::dbNet_create $block $name]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $run
  [$gate findITerm Y] connect $gated
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $gated
  $inst setDoNotTouch $held
  dict set ::changed $inst_name "$pin gated by the core reset"
  puts "port: $inst_name/$pin gated by the core reset from [$reset getName]"
}

# req_ready, at the input of its port buffer
set ready_buffer [[[[$block findBTerm req_ready] getNet] getFirstOutput] getInst]
gate_with_reset port_req_ready [$ready_buffer getName] A

# The clock gate of rsp_data and rsp_thread, and the clones that the clock
# tree made of it, which share its enable net. Its other loads keep it.
set return_gates {}
foreach inst [$block getInsts] {
  if {[string first u_load_store/u_return_gate/u_icg [$inst getName]] == 0} {
    lappend return_gates $inst
  }
}
set return_enable [[[lindex $return_gates 0] findITerm ENA] getNet]
foreach inst $return_gates {
  if {[[$inst findITerm ENA] getNet] ne $return_enable} {
    error "port: [$inst getName] has its own enable net"
  }
}
gate_with_reset port_return_enable [[lindex $return_gates 0] getName] ENA
foreach inst [lrange $return_gates 1 end] {
  [$inst findITerm ENA] disconnect
  [$inst findITerm ENA] connect [find_net port_return_enable]
  dict set changed [$inst getName] "ENA gated by the core reset"
}
puts "port: [llength $return_gates] return clock gates"

# --------------------------------------------------------------------------
# New modules
# --------------------------------------------------------------------------

# Each new instance joins its parent's hierarchy as an empty module, so that
# the names of its cells resolve when the parasitics are read
proc new_module {cell module instance} {
  set parent [[[ord::get_db_block] findInst $cell] getModule]
  if {[$parent getModInst] eq "NULL"} {
    puts "port: $cell lies in the top module, so $instance needs no module"
    return
  }
  odb::dbModInst_create $parent [odb::dbModule_create [ord::get_db_block] $module] $instance
}
new_module [[find_cell u_scheduler/eligible] getName] {mau_scheduler_claim$mau.u_scheduler.u_claim} u_claim
new_module [[find_cell u_apb_bridge/pready] getName] {mau_core_wait$mau.u_apb_bridge.u_core_wait} u_core_wait

# Places: the centre of the scheduler's cells, and the bridge's reset
# synchronizer
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match u_scheduler/* [$inst getName]]} continue
  lassign [centre_of $inst] x y
  lappend xs $x
  lappend ys $y
}
set claim_place [format "%.3f,%.3f" [expr [join $xs +] / [llength $xs]] [expr [join $ys +] / [llength $ys]]]
set wait_place [join [centre_of [find_cell u_apb_bridge/u_reset_sync/stage1]] ,]

set binds {}
for {set index 0} {$index < 8} {incr index} {
  odb::dbNet_create $block port_unclaimed_$index
  lappend binds --bind "u_scheduler/u_claim:unclaimed\[$index\]=port_unclaimed_$index"
}
set core_wait [odb::dbNet_create $block port_core_wait]

set patch $results/5_port_patch.txt
exec python3 $root/port_eco/port_patch.py \
  --old-synth $::env(PORT_OLD_SYNTH) --synth $synth --layout $netlist \
  --new u_scheduler/u_claim=$claim_place --parent u_scheduler/u_claim=u_scheduler \
  --new u_apb_bridge/u_core_wait=$wait_place --parent u_apb_bridge/u_core_wait=u_apb_bridge \
  {*}$binds \
  --bind u_apb_bridge/u_core_wait:bridge_shifted=exit_bridge_shifted \
  --bind u_apb_bridge/u_core_wait:core_shifted=exit_core_shifted_sync \
  --bind u_apb_bridge/u_core_wait:waiting=port_core_wait \
  --lookup u_apb_bridge:psel --lookup u_apb_bridge:ack_sync --lookup u_apb_bridge:core_rst_sync \
  --patch $patch >@ stdout 2>@ stderr

set level_nets [dict create]
set file [open $patch r]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} {
    puts "port: [string range $line 2 end]"
    continue
  }
  set fields [split $line " "]
  switch [lindex $fields 0] {
    cell {
      lassign $fields kind name master x y
      place_new $name $master $x $y
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields kind name pin net_name
      [[$block findInst $name] findITerm $pin] connect [find_net $net_name]
    }
    lookup {
      dict set level_nets [lindex $fields 1] [find_net [lindex $fields 2]]
    }
    default {
      error "port: unknown patch line $line"
    }
  }
}
close $file

# --------------------------------------------------------------------------
# Gates outside the new modules
# --------------------------------------------------------------------------

# A claimed context is held back at the D pin of its eligibility flop
for {set index 0} {$index < 8} {incr index} {
  set flop [find_cell "u_scheduler/eligible\[$index\]"]
  set iterm [$flop findITerm D]
  set net [$iterm getNet]
  lassign [centre_of $flop] x y
  set gate [place_new port_eligible_${index}_gate AND2x2_ASAP7_75t_L $x $y]
  set gated [odb::dbNet_create $block port_eligible_$index]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [find_net port_unclaimed_$index]
  [$gate findITerm Y] connect $gated
  $iterm disconnect
  $iterm connect $gated
  dict set changed [$flop getName] "D held by the source claims"
}

# The bridge's outputs are held by its own flag, the core's, or the wait
# for the end of the core reset
set quiet_gate [place_new port_apb_quiet_gate OR2x2_ASAP7_75t_L {*}[split $wait_place ,]]
set apb_quiet [odb::dbNet_create $block port_apb_quiet]
[$quiet_gate findITerm A] connect [find_net exit_apb_quiet]
[$quiet_gate findITerm B] connect $core_wait
[$quiet_gate findITerm Y] connect $apb_quiet
set inverter [$block findInst exit_apb_quiet_inverter]
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $apb_quiet
dict set changed exit_apb_quiet_inverter "wait for the end of the core reset"
set apb_open [find_net exit_apb_open]

# Nothing is issued, answered or refused while the outputs are held: psel,
# the synchronized acknowledge and the synchronized core reset reach the
# bridge's transfer control only while they are open. The wait flag keeps
# the ungated core reset.
proc gate_open {name net skip} {
  global block apb_open changed
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$skip ne "" && [string match $skip [[$iterm getInst] getName]]} continue
    lappend loads $iterm
  }
  if {![llength $loads]} {
    error "port: no load on [$net getName]"
  }
  lassign [centre_of [[lindex $loads 0] getInst]] x y
  set gate [place_new ${name}_gate AND2x2_ASAP7_75t_L $x $y]
  set gated [odb::dbNet_create $block $name]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $apb_open
  [$gate findITerm Y] connect $gated
  foreach iterm $loads {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $gated
    dict set changed [$inst getName] "$pin held with the APB outputs"
  }
  puts "port: [llength $loads] loads of [$net getName] behind $name"
}
gate_open port_psel [dict get $level_nets u_apb_bridge:psel] ""
gate_open port_ack_sync [dict get $level_nets u_apb_bridge:ack_sync] ""
gate_open port_core_rst_sync [dict get $level_nets u_apb_bridge:core_rst_sync] {u_apb_bridge/u_core_wait/*}

# Nets left with no pin
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
unrouted "netlist edit"

global_connect

# --------------------------------------------------------------------------
# Clock sinks
# --------------------------------------------------------------------------

# Each new flop joins a clock leaf of the tree that clocks the nearest flop
# of its level in the start: the leaf whose buffer is nearest to it among
# those that reach the same root through buffers alone, and so pass no
# clock gate. A leaf takes at most four new sinks, and no more sinks than
# the fullest leaf of that tree had in the start, so that the new flops
# spread over the leaves around them. The flop then moves to its leaf's
# buffer, since the logic that it reads can lie where no register leaf
# runs, and legalization puts it in the nearest gap.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc join_leaves {} {
  global block added start_cells
  # Leaves of the start: the nets on the clock pins of its flops
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} continue
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    dict incr leaves $net
  }
  set roots [dict create]
  dict for {net count} $leaves {
    dict lappend roots [clock_root $net] $net
  }
  set taken [dict create]
  set sinks {}
  foreach item $added {
    set inst [$block findInst [lindex $item 0]]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![string match DFF* [[$inst getMaster] getName]]} continue
    set level [file dirname [file dirname [$inst getName]]]
    lassign [centre_of $inst] x y
    set best ""
    set best_distance 1e12
    foreach other [$block getInsts] {
      set name [$other getName]
      if {[file dirname $name] ne $level || ![dict exists $start_cells $name]} continue
      if {![regexp {^(DFF|SDF)} [[$other getMaster] getName]]} continue
      lassign [centre_of $other] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "port: no flop of $level for [$inst getName]"
    }
    set tree [dict get $roots [clock_root [[$best findITerm CLK] getNet]]]
    set fullest [tcl::mathfunc::max {*}[lmap net $tree {dict get $leaves $net}]]
    set leaf ""
    set leaf_distance 1e12
    foreach net $tree {
      set new [expr {[dict exists $taken $net] ? [dict get $taken $net] : 0}]
      if {$new >= 4 || [dict get $leaves $net] + $new >= $fullest} continue
      lassign [centre_of [[$net getFirstOutput] getInst]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
      }
    }
    if {$leaf eq ""} {
      error "port: no leaf of the tree of [[[$best findITerm CLK] getNet] getName] can take [$inst getName]"
    }
    dict incr taken $leaf
    $clock disconnect
    $clock connect $leaf
    set buffer [[$leaf getFirstOutput] getInst]
    set box [$buffer getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    lappend sinks [list [$inst getName] [$leaf getName] $buffer]
  }
  puts "port: [llength $sinks] new clock sinks on [dict size $taken] leaves"
  return $sinks
}

# The distance of each new sink from its leaf's buffer, once legalized
proc sink_distances {sinks} {
  global block
  set result {}
  set worst 0.0
  foreach item $sinks {
    lassign $item name leaf buffer
    lassign [centre_of [$block findInst $name]] x y
    lassign [centre_of $buffer] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    set worst [expr {max($worst, $distance)}]
    lappend result [list $name $leaf [format "%.1f um" $distance]]
  }
  puts [format "port: new sinks lie at most %.1f um from their leaf's buffer" $worst]
  return $result
}

global_connect

# --------------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------------

# Every net whose pins are those of the start is held while a repair runs.
# Start cells that drive a changed net are held too, so that repair
# buffers the changed nets and sizes only new cells, and the loads of a
# changed net are free, so that buffers can go in ahead of them.
proc repair_changes {script} {
  global block start_states start_cells
  set states [net_states]
  set held {}
  set flags {}
  set drives [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set name [$net getName]
    if {[dict exists $start_states $name] && [dict get $start_states $name] eq [dict get $states $name]} {
      $net setDoNotTouch 1
      lappend held $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $start_cells [$inst getName]]} continue
      if {![dict exists $drives $inst]} {
        lappend flags [list $inst [$inst isDoNotTouch]]
        dict set drives $inst 0
      }
      if {[$iterm isOutputSignal]} {
        dict set drives $inst 1
      }
    }
  }
  dict for {inst drive} $drives {
    $inst setDoNotTouch $drive
  }

  # The resizer cannot buffer ahead of a held load, so a changed net with
  # one is held as well
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
        break
      }
    }
  }
  uplevel 1 $script
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach item $flags {
    [lindex $item 0] setDoNotTouch [lindex $item 1]
  }
}

# Start cells that kept their master are locked, so that only new cells
# move, into the gaps nearest their places
proc legalize {} {
  global block start_cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The new cells of a module start at its centre. Each new cell then moves,
# a few times over, to the centre of the cells that share its signal nets,
# so that the claims spread over the gaps of the logic they read rather
# than fill every gap around one point. Clock nets and nets of more than 12
# pins do not pull. The new flops then join their clock leaves and move to
# them, the other new cells spread four times more around them, and all are
# legalized before the repair sees their wires, and once more for its
# buffers.
proc spread_new {rounds {keep_flops 0}} {
  global block added
  set core [$block getCoreArea]
  set cells {}
  foreach item $added {
    set inst [$block findInst [lindex $item 0]]
    if {$inst eq "NULL"} continue
    if {$keep_flops && [string match DFF* [[$inst getMaster] getName]]} continue
    lappend cells $inst
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set places {}
    foreach inst $cells {
      set sx 0.0
      set sy 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pins [$net getITerms]
        if {[llength $pins] > 12} continue
        foreach other $pins {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          lassign [centre_of $other_inst] x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr count
        }
      }
      if {$count} {
        lappend places [list $inst [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }
    foreach place $places {
      lassign $place inst x y
      set master [$inst getMaster]
      set lx [expr {round($x * $::dbu - [$master getWidth] / 2.0)}]
      set ly [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
      set lx [expr {max([$core xMin], min($lx, [$core xMax] - [$master getWidth]))}]
      set ly [expr {max([$core yMin], min($ly, [$core yMax] - [$master getHeight]))}]
      $inst setLocation $lx $ly
    }
  }
  set xs [lmap inst $cells {lindex [centre_of $inst] 0}]
  set ys [lmap inst $cells {lindex [centre_of $inst] 1}]
  puts [format "port: %d new cells spread over x %.1f to %.1f um, y %.1f to %.1f um" [llength $cells] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
spread_new 8
set sinks [join_leaves]
spread_new 4 1
legalize
set sinks [sink_distances $sinks]
estimate_parasitics -placement
repair_changes {
  repair_design -slew_margin 10 -cap_margin 10
}
unrouted "repair"
legalize
unrouted "legalization"

# make port-placed stops here, before routing, so that the edited netlist
# can be judged in minutes
if {[info exists ::env(PORT_STOP)] && $::env(PORT_STOP) eq "placed"} {
  write_db $results/5_port_placed.odb
  puts "port: stopped before routing with $results/5_port_placed.odb"
  exit
}

# --------------------------------------------------------------------------
# Fill restored
# --------------------------------------------------------------------------

# A fill cell comes back where no new cell overlaps it. What the new
# cells leave of a dropped fill cell, or of a removed cell, is filled again
# with its flavour, two sites a cell and one where a single site is left.
proc restore_fill {} {
  global block db fill_cells start_cells
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set restored 0
  set dropped {}
  set gaps {}
  foreach item [concat $fill_cells $::removed_places] {
    lassign $item name master orient x y
    set master_cell [$db findMaster $master]
    set x1 [expr {$x + [$master_cell getWidth]}]
    set y1 [expr {$y + [$master_cell getHeight]}]
    set covers {}
    foreach box [expr {[dict exists $boxes $y] ? [dict get $boxes $y] : {}}] {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
        lappend covers [list $bx0 $bx1]
      }
    }
    if {[llength $covers] || ![regexp {^FILLER} $master]} {
      if {[regexp {^FILLER} $master]} {
        lappend dropped $name
      }
      set from $x
      foreach cover [lsort -integer -index 0 $covers] {
        lassign $cover bx0 bx1
        if {$bx0 > $from} {
          lappend gaps [list $from $bx0 $y $orient $master]
        }
        set from [expr {max($from, $bx1)}]
      }
      if {$from < $x1} {
        lappend gaps [list $from $x1 $y $orient $master]
      }
      continue
    }
    set inst [odb::dbInst_create $block $master_cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }

  set added 0
  foreach gap $gaps {
    lassign $gap from to y orient master
    set flavour [lindex [split $master _] end]
    set wide   [$db findMaster FILLER_ASAP7_75t_$flavour]
    set narrow [$db findMaster FILLERxp5_ASAP7_75t_$flavour]
    while {$from < $to} {
      set cell [expr {$to - $from >= [$wide getWidth] ? $wide : $narrow}]
      if {$to - $from < [$cell getWidth]} {
        error "port: a gap of [expr {$to - $from}] at $from $y is narrower than a site"
      }
      set inst [odb::dbInst_create $block $cell PORT_FILLER_$::fill_serial]
      incr ::fill_serial
      $inst setOrient $orient
      $inst setLocation $from $y
      $inst setPlacementStatus PLACED
      set from [expr {$from + [$cell getWidth]}]
      incr added
    }
  }
  puts "port: $restored fill cells restored, [llength $dropped] left out under new cells, $added added in the gaps"
  return $dropped
}
set fill_serial 0

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# The new cells fill gaps among wires of every layer, and a route of the
# changed nets alone among the kept wires of the rest left thousands of
# markers that its passes could not clear. Every signal wire is therefore
# taken up after the incremental global route, and the design is routed
# again along its global routes, kept for the nets that did not change, on
# the layers of the frozen flow. Nothing is routed on V7 or above.
proc route_changes {round} {
  global block reports rerouted
  set states [net_states]
  set changed_nets {}
  dict for {name pins} $states {
    if {![dict exists $::routed_states $name] || [dict get $::routed_states $name] ne $pins} {
      lappend changed_nets $name
    }
  }
  set ::routed_states $states
  puts "port: round $round, [llength $changed_nets] nets with changed pins"
  global_route -end_incremental -congestion_report_file $reports/5_port_congestion_$round.rpt

  set taken 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set rerouted [$net getName] 1
    }
  }
  puts "port: round $round, wires of $taken nets taken up"

  set report $reports/5_port_drc_$round.rpt
  set ::last_drc $report
  file delete $report
  detailed_route -output_drc $report -or_seed 7 -verbose 1

  # The router writes its report only when it ends with markers
  set violations 0
  if {[file exists $report]} {
    set file [open $report r]
    while {[gets $file line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $file
  }
  set open_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets]} {
    error "port: [llength $open_nets] nets left without wires: [lrange $open_nets 0 9]"
  }
  puts "port: round $round, every signal net routed, $violations markers"
  global_route -start_incremental
  return $violations
}

proc extract_routed {} {
  global root results
  write_db $results/5_eco.odb
  exec env ECO_DB=$results/5_eco.odb ECO_SPEF=$results/5_eco.spef \
    openroad -exit -no_init -threads $::env(ECO_THREADS) $root/eco/eco_extract.tcl >@ stdout 2>@ stderr
  read_constraints $results/5_eco.spef
}

set dropped_fill [restore_fill]
set routed_states $start_states
set rerouted    [dict create]
set violations  [route_changes 1]
extract_routed
report_corners "round 1, extracted"

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Only paths through the change can miss, so repair runs on the changed
# nets alone, and each round is routed and extracted again.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
for {set round 2} {$round <= 3} {incr round} {
  set misses 0
  foreach corner {slow fast} {
    foreach path {max min} {
      if {[sta::worst_slack -scene $corner -$path] < 0} {
        incr misses
      }
    }
  }
  if {!$misses} break

  # Fill comes out again, so that repair can place buffers
  foreach inst [$block getInsts] {
    if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  repair_changes {
    repair_design
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0 -verbose
    set_dont_use $delay_cells
  }
  legalize
  set dropped_fill [restore_fill]
  set violations [route_changes $round]
  extract_routed
  report_corners "round $round, extracted"
}
if {$violations} {
  error "port: the detailed router left $violations markers, see $::last_drc"
}
write_db $results/5_eco.odb

# --------------------------------------------------------------------------
# Change report
# --------------------------------------------------------------------------

set moved {}
set resized {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {![regexp {^FILLER} [[$inst getMaster] getName]]} {
      lappend new_cells [list $name [[$inst getMaster] getName]]
    }
    continue
  }
  lassign [dict get $start_cells $name] master orient x y
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized [list $name $master [[$inst getMaster] getName]]
  }
  if {$orient ne [$inst getOrient] || [list $x $y] ne [$inst getLocation]} {
    lappend moved $name
  }
}
# Nets with new wires: the rerouted nets whose shapes differ from release
# 1.4's, and the nets that lost their wires with the removed cells
set same_wires [dict create]
set new_wires  $deleted_wired
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  set wire [expr {$net eq "NULL" ? "NULL" : [$net getWire]}]
  if {[dict exists $start_shapes $name] && $wire ne "NULL" && [wire_key $wire] eq [dict get $start_shapes $name]} {
    dict set same_wires $name 1
  } else {
    dict set new_wires $name 1
  }
}
set new_fill [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] PORT_FILLER_*]]

set file [open $reports/5_port_changes.rpt w]
puts $file [format "%-40s %8d" "Cells added"                    [llength $new_cells]]
puts $file [format "%-40s %8d" "Cells removed"                  [llength $removed]]
puts $file [format "%-40s %8d" "Cells with changed connections" [dict size $changed]]
puts $file [format "%-40s %8d" "Cells resized"                  [llength $resized]]
puts $file [format "%-40s %8d" "Cells moved"                    [llength $moved]]
puts $file [format "%-40s %8d" "Fill cells left out"            [llength $dropped_fill]]
puts $file [format "%-40s %8d" "Fill cells added"               $new_fill]
puts $file [format "%-40s %8d" "Nets rerouted"                  [dict size $rerouted]]
puts $file [format "%-40s %8d" "  routed again into the same wires" [dict size $same_wires]]
puts $file [format "%-40s %8d" "Nets removed with their wires"  [dict size $deleted_wired]]
puts $file [format "%-40s %8d" "Nets with new wires"            [dict size $new_wires]]
puts $file [format "%-40s %8d" "Router markers"                 $violations]
puts $file "\n# Added cell, master"
foreach item [lsort -index 0 $new_cells] { puts $file [join $item "  "] }
puts $file "\n# Removed cell, master"
foreach item $removed { puts $file [join $item "  "] }
puts $file "\n# Cell with changed connections, change"
foreach name [lsort [dict keys $changed]] { puts $file "$name  [dict get $changed $name]" }
puts $file "\n# Resized cell, before, after"
foreach item $resized { puts $file [join $item "  "] }
puts $file "\n# Moved cell"
foreach name $moved { puts $file $name }
puts $file "\n# Fill cell left out"
foreach name [lsort $dropped_fill] { puts $file $name }
puts $file "\n# New clock sink, leaf net, distance to its leaf's buffer"
foreach item $sinks { puts $file [join $item "  "] }
puts $file "\n# Net rerouted into the same wires"
foreach name [lsort [dict keys $same_wires]] { puts $file $name }
puts $file "\n# Net removed with its wires"
foreach name [lsort [dict keys $deleted_wired]] { puts $file $name }
puts $file "\n# Nets with new wires"
foreach name [lsort [dict keys $new_wires]] { puts $file $name }
close $file
set file [open $results/5_port_changed.txt w]
puts $file [join [lsort [dict keys $new_wires]] "\n"]
close $file
puts "port: [llength $new_cells] added, [llength $removed] removed, [dict size $changed] reconnected,\
  [llength $resized] resized, [llength $moved] moved, [dict size $rerouted] nets rerouted,\
  [dict size $new_wires] with new wires, $violations markers"
