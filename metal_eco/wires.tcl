# ==========================================================================
# wires.tcl
# Signal wire shapes, patches and replay
# ==========================================================================

namespace eval ::metal_wires {}

# The path iterator skips the router's patches, which are RECT entries of
# the wire. They are read from the wire's data, each as an offset from the
# last point before it.
proc ::metal_wires::patches {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set x 0
  set y 0
  set last 0
  set found {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode != $odb::dbWireDecoder_RECT} continue
    set at [$decoder getJunctionId]
    for {} {$last < $at} {incr last} {
      set value [$wire getData $last]
      switch [expr {[$wire getOpcode $last] & 31}] {
        4 { set x $value }
        5 { set y $value }
        1 - 2 - 13 {
          if {[dict exists $points $value]} {
            lassign [dict get $points $value] x y
          }
        }
      }
      dict set points $last [list $x $y]
    }
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$at + $offset}]}] dx0 dy0 dx1 dy1
    lappend found [list [[$decoder getLayer] getName] \
      [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}]]
  }
  return $found
}


# --------------------------------------------------------------------------
# Held wires
# --------------------------------------------------------------------------

# Shapes of a routed net, each as {rect layer x0 y0 x1 y1} or
# {via name x y}, patches included
proc ::metal_wires::shapes {wire} {
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set item     [odb::dbWirePathShape]
  set found {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend found [list via $via {*}[$shape getViaXY]]
      } else {
        lappend found [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set tech [ord::get_db_tech]
  foreach box [patches $wire] {
    lappend found [list rect [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 4]]
  }
  return $found
}

# A held net keeps its shapes as special wires, which the router treats as
# fixed metal of that net and never reroutes. They are typed as stripes,
# because the router draws an untyped special box half a width longer at
# each end.
proc ::metal_wires::hold {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [shapes $wire]
  odb::dbWire_destroy $wire
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      lassign $shape kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    }
  }
  return [llength $shapes]
}

# --------------------------------------------------------------------------
# Wire transfer
# --------------------------------------------------------------------------

# A routed wire is written as its encoder's steps, one a line, and built
# again step by step in the database that takes it. Junctions name the
# step that they branch from.
proc ::metal_wires::write {channel net} {
  set wire [$net getWire]
  puts $channel [list net [$net getName]]
  if {$wire eq "NULL"} {
    return
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch -- $opcode \
      $odb::dbWireDecoder_PATH {
        puts $channel [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_JUNCTION {
        puts $channel [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_SHORT {
        puts $channel [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        puts $channel [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        puts $channel [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        puts $channel [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        puts $channel [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        set at [$decoder getJunctionId]
        puts $channel [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$at + $offset}]}]]
      } $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM - $odb::dbWireDecoder_RULE {
      } default {
        error "wires: [$net getName] has wire step $opcode, which is not transferred"
      }
  }
  puts $channel [list end]
}

# Builds the wires of a file from write in the current block. A net with
# a non-default rule takes the rule's width on each layer.
proc ::metal_wires::read {file} {
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set channel [open $file r]
  set nets 0
  set encoder ""
  while {[gets $channel line] >= 0} {
    set step [lindex $line 0]
    switch -- $step {
      net {
        set net [$block findNet [lindex $line 1]]
        if {$net eq "NULL"} {
          error "wires: net [lindex $line 1] is not in the block"
        }
        if {[$net getWire] ne "NULL"} {
          error "wires: net [lindex $line 1] is still routed"
        }
        set rule [$net getNonDefaultRule]
        set ids [dict create]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        incr nets
      }
      path {
        lassign $line step layer type
        set layer [$tech findLayer $layer]
        if {$rule ne "NULL"} {
          $encoder newPath $layer $type [$rule getLayerRule $layer]
        } else {
          $encoder newPath $layer $type
        }
      }
      junction - short {
        lassign $line step id layer type
        if {![dict exists $ids $id]} {
          error "wires: [$net getName] branches from unknown step $id"
        }
        set layer [$tech findLayer $layer]
        if {$step eq "short"} {
          $encoder newPathShort [dict get $ids $id] $layer $type
        } elseif {$rule ne "NULL"} {
          $encoder newPath [dict get $ids $id] $type [$rule getLayerRule $layer]
        } else {
          $encoder newPath [dict get $ids $id] $type
        }
      }
      point {
        lassign $line step id x y
        dict set ids $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $line step id x y ext
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $line step id name
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "wires: via $name is not in the block"
        }
        dict set ids $id [$encoder addVia $via]
      }
      tech_via {
        lassign $line step id name
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          error "wires: via $name is not in the technology"
        }
        dict set ids $id [$encoder addTechVia $via]
      }
      rect {
        $encoder addRect {*}[lrange $line 1 4]
      }
      end {
        $encoder end
        set encoder ""
      }
      default {
        error "wires: unknown step $step in $file"
      }
    }
  }
  close $channel
  if {$encoder ne ""} {
    error "wires: $file ends inside a wire"
  }
  return $nets
}
