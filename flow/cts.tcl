# ==========================================================================
# cts.tcl
# Clock trees, timing repair and legalization of mau
# ==========================================================================

set root     $::env(MAU_ROOT)
set results  $::env(MAU_RESULTS)
set reports  $::env(MAU_REPORTS)

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

source $root/flow/corners.tcl

read_db $results/3_place.odb

setup_back_end
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform's clock wire (51 ohm/um) is an M2 figure. The tree is routed
# on M4 to M7, so it is sized for M5 (19 ohm/um).
set_wire_rc -clock -layer M5

set sdc $root/constraints/mau_flow.sdc
if {[info exists ::env(MAU_SDC)]} {
  set sdc $::env(MAU_SDC)
}
read_sdc $sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# SRAM clock gates
# --------------------------------------------------------------------------

# Each SRAM clock pin has a clock gate of its own. The tree builder would
# balance these gates with the flops and clock the macros late, so their
# clock inputs leave the net here and join the register tree once it is
# built. Each gate is placed beside its pin, outside the macro.
set sram_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set sram_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      dict set sram_gates $inst $iterm
    }
  }
}
dict for {gate pin} $sram_gates {
  [$gate findITerm CLK] disconnect
  $gate swapMaster $sram_gate_master
  set box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - [[$gate getMaster] getWidth] - $dbu}]
  } else {
    set x [expr {[$macro_box xMax] + $dbu}]
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
puts "cts: [dict size $sram_gates] SRAM clock gates taken off clk"

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

# One gate for each enable left a digit stage's 725 flops three tree levels
# below a gate of the weakest drive, and the tree builder delayed every
# other branch to match. Each gate is cloned here once for every 16 flops,
# split by location, and each clone sits at the centre of its flops and
# drives them directly. The clones take the gate's enable and test enable,
# so each is the same enable for equivalence.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set clone_size  16

proc sink_centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
}

# Halves across the longer side until no group is larger than size
proc split_sinks {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend points [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  set low  {}
  set high {}
  foreach point [lrange $sorted 0 [expr {$half - 1}]] {
    lappend low [lindex $point 0]
  }
  foreach point [lrange $sorted $half end] {
    lappend high [lindex $point 0]
  }
  return [concat [split_sinks $low $size] [split_sinks $high $size]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $sram_gates $inst]} {
    lappend gates $inst
  }
}
set clone_count 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  $gate swapMaster $gate_master
  set index 0
  foreach group [split_sinks $sinks $clone_size] {
    set clone $gate
    if {$index} {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_clone_$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }
    lassign [sink_centre $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "cts: [llength $gates] clock gates as [$gate_master getName], $clone_count clones"

# The enables now fan out to the clones.
estimate_parasitics -placement
repair_design

# --------------------------------------------------------------------------
# Trunk
# --------------------------------------------------------------------------

# The trunk runs north from the clk pin to the centre of the array's
# registers, where the tree starts.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]

set array_x 0.0
set array_y 0.0
set array_count 0
foreach cell [all_registers -clock clk -cells] {
  if {![string match u_array/* [get_full_name $cell]]} continue
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set array_x [expr {$array_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set array_y [expr {$array_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  incr array_count
}
if {!$array_count} {
  error "cts: no clk register found in u_array"
}
set array_x [expr {$array_x / $array_count}]
set array_y [expr {$array_y / $array_count}]

# One BUFx24 every 100 um at most, the last at the array and the first just
# inside the core above the pin. The tree builder skips any net that one of
# its own buffers drives, so the trunk uses a cell outside the tree's list.
# The trunk and tree are SLVT, because LVT buffers left the insertion about
# 35 ps over the 300 ps target.
set trunk_cell BUFx24_ASAP7_75t_SL
set tree_cell  BUFx16f_ASAP7_75t_SL
set trunk_start_y [expr {$port_y + 4.0}]
set trunk_length [expr {abs($array_x - $port_x) + abs($array_y - $trunk_start_y)}]
set trunk_stages [expr {max(2, int(ceil($trunk_length / 100.0)) + 1)}]

# Double spacing only, because twice the width is not in the width table of
# M4 (M4.W.3).
create_ndr -name clock_trunk -spacing {*2}

# Each buffer goes in at the port, so that it drives the one before it.
# insert_buffer renames the nets it splits, so each is found by its pin.
set trunk_nets {}
for {set stage [expr {$trunk_stages - 1}]} {$stage >= 0} {incr stage -1} {
  set fraction [expr {double($stage) / ($trunk_stages - 1)}]
  set x [expr {$port_x + $fraction * ($array_x - $port_x)}]
  set y [expr {$trunk_start_y + $fraction * ($array_y - $trunk_start_y)}]
  set port_net [[$block findBTerm clk] getNet]
  set buffer [insert_buffer -net [$port_net getName] -buffer_cell $trunk_cell -location [list $x $y] \
    -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
  lappend trunk_nets [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
}
foreach net [lrange $trunk_nets 1 end] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "cts: trunk of %d %s from (%.1f, %.1f) to (%.1f, %.1f)" \
  $trunk_stages $trunk_cell $port_x $trunk_start_y $array_x $array_y]

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# Only the trunk's last net and pclk get trees, so that each gate clone
# drives its flops directly and is balanced as a sink of the register tree.
clock_tree_synthesis \
  -clk_nets             [list [[lindex $trunk_nets 0] getName] [[[$block findBTerm pclk] getNet] getName]] \
  -buf_list             $tree_cell \
  -root_buf             $tree_cell \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr            none

# --------------------------------------------------------------------------
# Register tree delay
# --------------------------------------------------------------------------

# Nets reached from a net through buffers alone, short of any clock gate or
# register. The tree's dummy loads leave their outputs open.
proc buffered_nets {start} {
  set pending [list $start]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

# Mean late arrival at the flops on ungated and on gated clk nets
proc flop_arrivals {} {
  set ungated [dict create]
  foreach net [buffered_nets [[[ord::get_db_block] findBTerm clk] getNet]] {
    dict set ungated [$net getName] 1
  }
  set arrivals [dict create ungated {} gated {}]
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set side [expr {[dict exists $ungated [$net getName]] ? "ungated" : "gated"}]
    dict lappend arrivals $side [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  dict for {side values} $arrivals {
    dict set means $side [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# The tree builder delays the ungated register tree by a chain of its delay
# buffers (delaybuf_*) to match its estimate of the gated branches, and
# overshoots: the ungated flops came 60 to 80 ps after the array's gated
# ones, which cost hold at every SRAM input and as much insertion. Buffers
# are taken off the head of the chain that leads to flops until the two
# means agree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set chain {}
foreach net [buffered_nets [[$block findBTerm clk] getNet]] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match delaybuf* [[$driver getInst] getName]]} continue
  foreach iterm [$net getITerms] {
    set next [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match delaybuf* [$next getName]]} continue
    set links {}
    while {[string match delaybuf* [$next getName]]} {
      lappend links [$next getName]
      set output [[$next findITerm Y] getNet]
      set loads [lsearch -all -inline -not [$output getITerms] [$next findITerm Y]]
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
    }
    set flops 0
    foreach below [buffered_nets $output] {
      foreach load [$below getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
          incr flops
        }
      }
    }
    if {$flops} {
      set chain $links
    }
  }
}

set means [flop_arrivals]
set before [expr {[dict get $means ungated] - [dict get $means gated]}]
set removed 0
if {[llength $chain] && $before > 0} {
  set step [expr {([get_property [get_pins [lindex $chain end]/Y] arrival_max_rise] - \
    [get_property [get_pins [lindex $chain 0]/A] arrival_max_rise]) / [llength $chain]}]
  set removed [expr {min([llength $chain], int(round($before / $step)))}]
  if {$removed} {
    remove_buffers {*}[lrange $chain 0 [expr {$removed - 1}]]
    estimate_parasitics -placement
  }
}
set means [flop_arrivals]
puts [format "cts: ungated flops %.1f ps after gated ones, %d of %d delay buffers removed, now %.1f ps" \
  $before $removed [llength $chain] [expr {[dict get $means ungated] - [dict get $means gated]}]]

# With the bank registers behind gates the gated branches are a level
# deeper, and the tree builder added no delay to the register tree, which
# left the ungated flops about 35 ps early. Tree buffers go in at the root of
# the register tree until the two means agree within half a buffer.
set regs_net [$block findNet "[[lindex $trunk_nets 0] getName]_regs"]
if {$regs_net eq "NULL"} {
  error "cts: the register tree has no root net"
}
set added 0
while {$added < 6} {
  set means [flop_arrivals]
  if {[dict get $means gated] - [dict get $means ungated] < 8.0} break
  set box [[[$regs_net getFirstOutput] getInst] getBBox]
  set buffer [insert_buffer -net [$regs_net getName] -buffer_cell $tree_cell \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name clk_balance_$added -net_name clk_balance_$added]
  set regs_net [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet]
  incr added
  estimate_parasitics -placement
}
set means [flop_arrivals]
puts [format "cts: %d tree buffers added ahead of the ungated flops, now %.1f ps after gated ones" \
  $added [expr {[dict get $means ungated] - [dict get $means gated]}]]

# --------------------------------------------------------------------------
# Quotient digit registers
# --------------------------------------------------------------------------

# The worst setup paths run from a stage's gated sum registers to the
# quotient digit registers, which are ungated and were clocked 37 ps before
# the launch at placement estimate, while the paths that leave the quotient
# registers have over 200 ps of slack. Each clock net of these registers
# gets a buffer that drives them alone, so their edge comes later.
set skew_cell BUFx2_ASAP7_75t_SL
set skew_buffers {}
set quotient_pins [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^u_array/g_stage\[\d+\]\.quotient\[\d+\]} [string map {\\ ""} [$inst getName]]]} continue
  set clock_pin [$inst findITerm CLK]
  dict lappend quotient_pins [[$clock_pin getNet] getName] \
    [get_pins [string map {\\ ""} [$inst getName]]/CLK]
}
if {![dict size $quotient_pins]} {
  error "cts: no quotient digit register found"
}
set before [expr {[tcl::mathop::+ {*}[lmap pin [concat {*}[dict values $quotient_pins]] \
  {get_property $pin arrival_max_rise}]] / [llength [concat {*}[dict values $quotient_pins]]]}]
set index 0
dict for {net pins} $quotient_pins {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {$x + [$box xMin] / double($dbu)}]
    set y [expr {$y + [$box yMin] / double($dbu)}]
  }
  lappend skew_buffers [sta::sta_to_db_inst [insert_buffer -net $net -buffer_cell $skew_cell -load_pins $pins \
    -location [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]] \
    -buffer_name clk_quotient_$index -net_name clk_quotient_$index]]
  incr index
}

# About 20 ps moves the skew in favour of these paths and keeps the
# registers inside the insertion target, so the buffers are widened until
# the delay is at most 25 ps.
proc quotient_arrival {} {
  set pins [concat {*}[dict values $::quotient_pins]]
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
}
foreach cell {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} {
  foreach buffer $skew_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $cell]
  }
  estimate_parasitics -placement
  set after [quotient_arrival]
  if {$after - $before <= 25.0} break
}
puts [format "cts: %d %s ahead of the quotient registers, mean arrival %.1f ps, was %.1f ps" \
  $index $cell $after $before]

# --------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# --------------------------------------------------------------------------

# Each macro is clocked 30 ps ahead of the registers that write and read
# it, because its inputs need 50 ps of hold and its outputs have 200 ps of
# clock-to-output. Each of its gates is driven by a buffer of its own, placed
# at a pin of the ungated net whose arrival, plus the buffer, the gate and
# 0.3 ps/um of wire (70 ps and 0.3 ps/um fit the first trial), is nearest
# that target. The nets near the banks are leaves that arrive too late, so a
# net up to 150 um away can serve, and the buffer keeps the long wire off
# the tree. A gated net would stop the SRAM with another enable.
set sram_lead       30.0
set sram_gate_delay 70.0
set wire_delay      0.3
set tap_reach       150.0
set sram_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set register_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set register_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

set candidates {}
foreach net [buffered_nets [[$block findBTerm clk] getNet]] {
  set sta_net [get_nets -quiet [string map {\\ ""} [$net getName]]]
  if {![llength $sta_net]} continue
  set output [$net getFirstOutput]
  if {$output eq "NULL"} continue
  set driver [$output getInst]
  foreach pin [get_pins -of_objects $sta_net] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    lappend candidates [list $driver [get_property $pin arrival_max_rise] \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {![llength $candidates]} {
  error "cts: clk has no ungated net for the SRAM clock gates"
}

# Tap whose arrival, plus the buffer, gate and wire, is nearest sram_aim
# ahead of the target. Any tap estimated on time beats every late one,
# because a lead short of 30 ps costs hold buffers at every input of the
# macro, while some picoseconds more cost nothing. On time means at least
# sram_route ahead of the target: on route-10 the registers of bank 4 came
# out 10.6 ps earlier once routed than this estimate, and its pin, which the
# estimate put 1.6 ps ahead of the target, led them by 22.5 ps, not 30.
set sram_route 15.0
set sram_aim   25.0
proc pick_tap {x y target delay} {
  global candidates dbu wire_delay tap_reach sram_route sram_aim
  set best ""
  foreach candidate $candidates {
    lassign $candidate driver arrival driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    set estimate [expr {$arrival + $delay + $wire_delay * $distance}]
    set error [expr {$estimate - ($target - $sram_aim)}]
    set late  [expr {$estimate - ($target - $sram_route)}]
    set cost [expr {$late > 0 ? 1000.0 + $late : abs($error)}]
    if {$distance > $tap_reach} {
      set cost [expr {1e6 + $distance}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $driver $arrival $distance $driver_x $driver_y]
    }
  }
  return [lrange $best 1 end]
}

# Target of each macro from the registers on its data pins
set macro_targets [dict create]
dict for {gate pin} $sram_gates {
  set inst [$pin getInst]
  if {[dict exists $macro_targets $inst]} continue
  set cell [get_cells [string map {\\ ""} [$inst getName]]]
  set inputs  {}
  set outputs {}
  foreach sta_pin [get_pins -of_objects $cell] {
    if {[lsearch -exact [dict values $sram_gates] [sta::sta_to_db_pin $sta_pin]] >= 0} continue
    switch [get_property $sta_pin direction] {
      input  { lappend inputs $sta_pin }
      output { lappend outputs $sta_pin }
    }
  }
  set arrivals {}
  foreach neighbour [concat \
      [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
      [get_fanout -from $outputs -flat -only_cells -endpoints_only]] {
    set name [get_full_name $neighbour]
    if {[dict exists $register_pins $name]} {
      lappend arrivals [get_property [dict get $register_pins $name] arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    error "cts: [$inst getName] has no clk register on its data pins"
  }
  dict set macro_targets $inst [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_lead}]
}

set taps [dict create]
dict for {gate pin} $sram_gates {
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set target [dict get $macro_targets [$pin getInst]]
  dict set taps $gate [list $x $y $target $sram_gate_delay {*}[pick_tap $x $y $target $sram_gate_delay]]
}

# Each buffer stands up to 10 um from its tap towards its gate, and never
# more than a third of the way, so that buffers on one tap net spread out
# along their own wires. On route-10 eight of them sat within 2 um of the
# balance buffers and the register tree's root buffer, and three beside
# clkbuf_1_0_0, where the drop from M7 down is the block's worst after the
# macros'. The wire's length is the same either way.
proc tap_site {x y tap_x tap_y} {
  global dbu
  set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  if {$distance == 0} {
    return [list $tap_x $tap_y]
  }
  set share [expr {min(10.0 * $dbu / $distance, 1.0 / 3.0)}]
  return [list [expr {round($tap_x + $share * ($x - $tap_x))}] \
               [expr {round($tap_y + $share * ($y - $tap_y))}]]
}

# Buffers join their taps once every choice is made, so that each choice
# reads the same tree.
set sram_buffers [dict create]
dict for {gate tap} $taps {
  lassign $tap x y target delay driver arrival distance tap_x tap_y
  set name clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  [$gate findITerm CLK] connect $net
  $buffer setLocation {*}[tap_site $x $y $tap_x $tap_y]
  $buffer setPlacementStatus PLACED
  dict set sram_buffers $gate $buffer
}
global_connect

# The delay of the buffer and gate depends on the wire, so a choice whose
# arrival misses the window from sram_aim + 10 ps to sram_route ahead of the
# target is made again, up to six times, from the arrival that it gave. Each
# gate then keeps the choice whose measured arrival came nearest sram_aim
# ahead of the target, a late one only where every choice was late.
proc sram_arrival {gate} {
  set pin [dict get $::sram_gates $gate]
  return [get_property [get_pins [string map {\\ ""} [[$pin getInst] getName]]/[[$pin getMTerm] getName]] arrival_max_rise]
}

proc connect_tap {gate tap} {
  set buffer [dict get $::sram_buffers $gate]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[[lindex $tap 4] findITerm Y] getNet]
  $buffer setLocation {*}[tap_site {*}[lrange $tap 0 1] {*}[lrange $tap 7 8]]
}

set tried [dict create]
for {set round 0} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  dict for {gate tap} $taps {
    lassign $tap x y target delay driver arrival distance
    set measured [sram_arrival $gate]
    dict lappend tried $gate [list $measured $tap]
    if {$round == 6 || ($measured <= $target - $sram_route && $measured >= $target - $sram_aim - 10.0)} continue
    set delay [expr {$measured - $arrival - $wire_delay * $distance}]
    set tap [list $x $y $target $delay {*}[pick_tap $x $y $target $delay]]
    dict set taps $gate $tap
    connect_tap $gate $tap
  }
}
dict for {gate history} $tried {
  set best ""
  foreach entry $history {
    lassign $entry measured tap
    set error [expr {$measured - ([lindex $tap 2] - $sram_aim)}]
    set late  [expr {$measured - ([lindex $tap 2] - $sram_route)}]
    set cost [expr {$late > 0 ? 1000.0 + $late : abs($error)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $tap]
    }
  }
  dict set taps $gate [lindex $best 1]
  connect_tap $gate [lindex $best 1]
}

# The gates share tap nets, so the set of final choices loads them
# differently from any round above: in the first trial of the present aim,
# three pins came out 2.6 to 3.1 ps ahead of their targets. A gate that the
# final set leaves less than sram_route ahead is chosen again, in up to four
# rounds, and keeps the earliest of its final-set arrivals.
set final_tries [dict create]
for {set round 0} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  set late_gates {}
  dict for {gate tap} $taps {
    set measured [sram_arrival $gate]
    dict lappend final_tries $gate [list $measured $tap]
    if {$measured > [lindex $tap 2] - $sram_route} {
      lappend late_gates $gate $measured
    }
  }
  if {![llength $late_gates] || $round == 4} break
  foreach {gate measured} $late_gates {
    lassign [dict get $taps $gate] x y target delay driver arrival distance
    set delay [expr {$measured - $arrival - $wire_delay * $distance}]
    set tap [list $x $y $target $delay {*}[pick_tap $x $y $target $delay]]
    dict set taps $gate $tap
    connect_tap $gate $tap
  }
}
foreach {gate measured} $late_gates {
  set best [lindex [lsort -real -index 0 [dict get $final_tries $gate]] 0]
  dict set taps $gate [lindex $best 1]
  connect_tap $gate [lindex $best 1]
}
puts [format "cts: %d SRAM clock pins less than %.0f ps ahead of their targets after the final rounds" \
  [expr {[llength $late_gates] / 2}] $sram_route]
estimate_parasitics -placement

set tap_report [open $reports/4_cts_sram_clocks.rpt w]
puts $tap_report [format "%-44s %-44s %8s %8s %8s %8s" "# SRAM clock pin" "Clock net" "Target" "Tap" "Distance" "Arrival"]
dict for {gate tap} $taps {
  lassign $tap x y target delay driver arrival distance
  set pin [dict get $sram_gates $gate]
  puts $tap_report [format "%-44s %-44s %8.1f %8.1f %8.1f %8.1f" \
    [$pin getName] [[[$driver findITerm Y] getNet] getName] $target $arrival $distance [sram_arrival $gate]]
}
close $tap_report
global_connect

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the SDC measures
# only once it sees a built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set timing_report $reports/4_cts_timing.rpt
file delete $timing_report $reports/4_cts_clock.rpt
proc report_corners {report label} {
  foreach corner {slow fast} {
    set line [format "%-12s %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    puts $line
    set file [open $report a]
    puts $file $line
    close $file
  }
}
report_corners $timing_report "tree"

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Setup keeps 20 ps for routing. Hold keeps 15 ps, because the fast corner
# read up to 13 ps worse once the wires were extracted. The SRAM inputs alone
# need about 7,400 hold buffers, which is more than the default cap of 20%
# of the instances leaves once the scan chains are served.
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
report_corners $timing_report "setup repair"
# The delay cells are barred with the other *xp* cells, but serve hold best.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 15 -max_buffer_percent 30 -verbose
set_dont_use $delay_cells
report_corners $timing_report "hold repair"

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corners $timing_report "legalized"

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 1    >> $reports/4_cts_clock.rpt
  report_clock_latency -scenes $corner -digits 1 >> $reports/4_cts_clock.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} >> $timing_report
  report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 >> $timing_report
}
report_cts -out_file $reports/4_cts_tree.rpt
report_design_area

# Extent of the pclk tree against the control zone
set core [$block getCoreArea]
set control_x [expr {([$core xMin] + 0.91 * [$core dx]) / double($dbu)}]
set tree_x {}
foreach net [buffered_nets [[$block findBTerm pclk] getNet]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_x [expr {[[[$iterm getInst] getBBox] xMin] / double($dbu)}]
    }
  }
}
set file [open $reports/4_cts_clock.rpt a]
puts $file [format "pclk tree and sinks from x = %.1f to %.1f um, control zone from %.1f um" \
  [tcl::mathfunc::min {*}$tree_x] [tcl::mathfunc::max {*}$tree_x] $control_x]
close $file

write_db $results/4_cts.odb
