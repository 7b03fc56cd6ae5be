# ==========================================================================
# net_wires.tcl
# Wire, via and patch shapes of every net
# ==========================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
source $root/metal_eco/wires.tcl

proc fail {text} {
  puts "FAIL  net_wires: $text"
  exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

foreach name {MAU_DB MAU_WIRES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(MAU_DB)
set out      $::env(MAU_WIRES)
if {![file isfile $database]} {
  fail "$database is missing"
}
if {[catch {read_db $database} message]} {
  fail "$database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database has no block"
}
set tech [ord::get_db_tech]

# The dump is written under a temporary name and renamed at the end, so a
# session that stops halfway leaves no file that reads as complete.
set partial $out.partial
set channel [open $partial w]
fconfigure $channel -buffering full -buffersize 1048576 -translation lf

proc row {args} {
  puts $::channel [join $args \t]
}

# --------------------------------------------------------------------------
# Header and layers
# --------------------------------------------------------------------------

row database [file normalize $database]
row block [$block getName]
row dbu [$block getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
  row layer [$layer getName] [$layer getType]
}

# --------------------------------------------------------------------------
# Nets
# --------------------------------------------------------------------------

set vias [dict create]
set nets 0
set shapes 0

foreach net [$block getNets] {
  row net [$net getName] [$net getSigType]
  incr nets

  # Routed wire and patches
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [::metal_wires::shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        dict set vias $via 1
        row via [$via getName] $x $y
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        row rect [$layer getName] $x0 $y0 $x1 $y1
      }
      incr shapes
    }
  }

  # Special wires
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        dict set vias $via 1
        row svia [$via getName] {*}[$box getViaXY]
      } else {
        row sbox [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      incr shapes
    }
  }
}

# --------------------------------------------------------------------------
# Via boxes
# --------------------------------------------------------------------------

# Vias are written by name and compared by their boxes, because the vias
# that the router makes in the block are named per database.
set names [dict create]
foreach via [dict keys $vias] {
  set name [$via getName]
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [join [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]
  }
  set boxes [lsort $boxes]
  if {[dict exists $names $name] && [dict get $names $name] ne $boxes} {
    fail "two vias named $name have different boxes"
  }
  dict set names $name $boxes
}
dict for {name boxes} $names {
  row viadef $name {*}$boxes
}

row end $nets $shapes
close $channel
file rename -force $partial $out
puts "net_wires: $nets nets, $shapes shapes, [dict size $names] vias in $out"
