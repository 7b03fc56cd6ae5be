# ==========================================================================
# spares.tcl
# Spare-cell clusters for the late change
# ==========================================================================

# The late change adds a grant term to each operand bank's read register,
# formed from the requesting context and its enable bit. A cluster sits in
# each pair channel, beside the load engine and in the control zone, so that
# the change is wired from spares without moving a placed cell. Inputs are
# tied low and outputs are left open. No spare is a flop, because a fixed
# flop stops the tree builder.

set spare_masters {
  AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_L
  AND4x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L AO21x1_ASAP7_75t_L
}

proc spare_cluster {name x y} {
  global spare_masters
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L] connect $tie_net

  set column 0
  set row    0
  set placed [list $tie]
  set index  0
  foreach master_name $spare_masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${name}_$index]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
    lappend placed $inst
    incr index
  }

  # Two rows of seven, legalized later
  foreach inst $placed {
    set offset_x [expr {$x + $column * 0.864}]
    set offset_y [expr {$y + $row * 0.27}]
    $inst setLocation [expr {round($offset_x * $dbu)}] [expr {round($offset_y * $dbu)}]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    incr column
    if {$column == 7} {
      set column 0
      incr row
    }
  }
  $tie_net setDoNotTouch 1
}

proc cell_centroid {prefix} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spares: no cell under $prefix"
  }
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# --------------------------------------------------------------------------
# Pair channels
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Each channel lies between a mirrored bank and the bank east of it
set channels 0
foreach west [$block getInsts] {
  if {[[$west getMaster] getName] ne "fakeram7_128x64" || [$west getOrient] ne "MY"} continue
  set box [$west getBBox]
  foreach east [$block getInsts] {
    if {[[$east getMaster] getName] ne "fakeram7_128x64" || [$east getOrient] eq "MY"} continue
    set other [$east getBBox]
    if {[$other yMin] != [$box yMin] || [$other xMin] < [$box xMax] || [$other xMin] - [$box xMax] > 20 * $dbu} continue
    set x [expr {([$box xMax] + [$other xMin]) / 2.0 / $dbu - 3.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    spare_cluster spare_channel_$channels $x $y
    incr channels
  }
}
if {$channels != 8} {
  error "spares: found $channels pair channels, expected 8"
}

# --------------------------------------------------------------------------
# Load engine and control zone
# --------------------------------------------------------------------------

lassign [cell_centroid u_load_store/] x y
spare_cluster spare_load_store $x $y

lassign [cell_centroid u_regfile/] x y
spare_cluster spare_control $x $y

puts "spares: [expr {($channels + 2) * ([llength $spare_masters] + 1)}] cells in [expr {$channels + 2}] clusters"
