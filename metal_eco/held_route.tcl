# ==========================================================================
# held_route.tcl
# Routes the changed nets with every other wire held
# ==========================================================================

set root     $::env(MAU_ROOT)
set results  $::env(MAU_RESULTS)
set reports  $::env(MAU_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7

source $root/metal_eco/wires.tcl

# --------------------------------------------------------------------------
# Scratch layout
# --------------------------------------------------------------------------

# The session starts from the patched DEF, because a routed database read
# with read_db stops the router once its nets are made special.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach library $::env(HELD_LIBRARIES) {
  read_lef $platform/lef/$library.lef
}
read_def $results/5_metal_patched.def

set block [ord::get_db_block]
set changed [dict create]
set file [open $results/5_metal_changed.txt r]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "held: changed net $name is not in the patched DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "held: changed net $name still has its wires"
  }
  dict set changed $name 1
}
close $file

# A routed net that is not on the list would be lost on the way back
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "held: net [$net getName] has no wires and is not on the changed list"
  }
}

# --------------------------------------------------------------------------
# Held nets
# --------------------------------------------------------------------------

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set count [::metal_wires::hold $net]
  if {$count} {
    incr held
    incr shapes $count
  }
}
puts "held: $held nets held as $shapes special shapes, [dict size $changed] nets to route"

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# The guides come from the first session, whose global route counts the
# held wires as usage. Changed nets stay within M2 to M6, the layers that
# the rail feeds change anyway, so that V6 and every mask above it keep
# release 1.1's shapes.
set_routing_layers -signal M2-M6
read_guides $results/5_metal.guide

detailed_route \
  -output_drc $reports/5_metal_drc.rpt \
  -or_seed    7 \
  -verbose    1

# --------------------------------------------------------------------------
# Changed wires
# --------------------------------------------------------------------------

set file [open $results/5_metal_wires.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    error "held: changed net $name was not routed"
  }
  ::metal_wires::write $file $net
}
close $file
puts "held: wires of [dict size $changed] nets written"
