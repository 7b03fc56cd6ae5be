# ==========================================================================
# power.tcl
# Rail feeds beside the clock tree buffers
# ==========================================================================

# Sourced in a session that holds the routed database. A BUFx8 or larger
# clock buffer on the open end of a rail, past its last M2 to M5 stack, gets
# a short M5 strap of each supply beside it, with the grid's own stack down
# to its rail and a V5 array up to the nearest M6 strap of the same supply.
# No cell is touched. The signal nets whose wires overlap or crowd a new
# shape are left in ::metal_eco_power_nets for the routing ECO, and a
# place that crowds a net of ::metal_eco_fixed_nets is not taken.

source [file join [file dirname [info script]] wires.tcl]

namespace eval ::metal_power {
  variable bin    2000
  variable prefix "power:"
}

# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

# Spacing kept around a new shape in database units, as {along x, along y,
# corner}. Each is the largest that the layer's rules can ask of the shape:
# end of line and tip to tip on M2 to M4, wide metal on M5 and M6, and the
# cut spacing tables on V2 to V5.
proc ::metal_power::rules {} {
  return {
    M2 {31 31 31}  M3 {31 31 31}  M4 {48 25 40}  M5 {72 72 72}  M6 {72 72 72}
    V2 {30 30 30}  V3 {34 34 34}  V4 {34 34 34}  V5 {34 34 34}
  }
}

# True when box b touches box a or lies within the spacing of it
proc ::metal_power::crowds {a b spacing} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  lassign $spacing sx sy sc
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  if {$dx < $sx && $dy < $sy} {
    return 1
  }
  return [expr {$dx > 0 && $dy > 0 && $dx * $dx + $dy * $dy < $sc * $sc}]
}

proc ::metal_power::overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc ::metal_power::inside {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 >= $bx0 && $ax1 <= $bx1 && $ay0 >= $by0 && $ay1 <= $by1}]
}

# Same-net metal may only join into a rectangle
proc ::metal_power::joins {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {[inside $a $b] || [inside $b $a]} {
    return 1
  }
  if {$ax0 == $bx0 && $ax1 == $bx1 && $ay0 <= $by1 && $by0 <= $ay1} {
    return 1
  }
  return [expr {$ay0 == $by0 && $ay1 == $by1 && $ax0 <= $bx1 && $bx0 <= $ax1}]
}

proc ::metal_power::um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

proc ::metal_power::box_um {box} {
  return [join [lmap value $box {um $value}] " "]
}

# Layer boxes of a via placed at (x, y)
proc ::metal_power::via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] \
      [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# --------------------------------------------------------------------------
# Shape index
# --------------------------------------------------------------------------

# Shapes are kept by layer in square bins, as a dict from
# "layer,column,row" to a list of {box owner}.
proc ::metal_power::bins {box} {
  variable bin
  lassign $box x0 y0 x1 y1
  set keys {}
  for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
    for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
      lappend keys $column,$row
    }
  }
  return $keys
}

proc ::metal_power::index_add {name layer box owner} {
  upvar 1 $name index
  foreach key [bins $box] {
    dict lappend index $layer,$key [list $box $owner]
  }
}

# Shapes of the index on layer that touch box or lie within spacing of it
proc ::metal_power::index_near {name layer box spacing} {
  upvar 1 $name index
  lassign $spacing sx sy sc
  set reach [expr {max($sx, $sy, $sc)}]
  lassign $box x0 y0 x1 y1
  set grown [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]
  set found {}
  set seen [dict create]
  foreach key [bins $grown] {
    if {![dict exists $index $layer,$key]} continue
    foreach item [dict get $index $layer,$key] {
      if {[dict exists $seen $item]} continue
      dict set seen $item 1
      if {[crowds $box [lindex $item 0] $spacing]} {
        lappend found $item
      }
    }
  }
  return $found
}

# --------------------------------------------------------------------------
# Signal wires
# --------------------------------------------------------------------------

# Signal shapes on the checked layers of every net that reaches a marked bin
proc ::metal_power::signal_index {block marked layers} {
  variable bin
  set index [dict create]
  set iterator [odb::dbWirePathItr]
  set path     [odb::dbWirePath]
  set item     [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set near 0
    set boxes {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $item]} {
        set shape [$item cget -shape]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set hit 0
        for {set column [expr {$x0 / $bin}]} {!$hit && $column <= $x1 / $bin} {incr column} {
          for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
            if {[dict exists $marked $column,$row]} {
              set hit 1
              break
            }
          }
        }
        if {!$hit} continue
        set near 1
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          lappend boxes {*}[via_boxes $via $x $y]
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] $x0 $y0 $x1 $y1]
        }
      }
    }
    if {!$near} continue
    set name [$net getName]
    foreach box [concat $boxes [::metal_wires::patches $wire]] {
      set layer [lindex $box 0]
      if {$layer ni $layers} continue
      index_add index $layer [lrange $box 1 4] $name
    }
  }
  return $index
}

# --------------------------------------------------------------------------
# Feeds
# --------------------------------------------------------------------------

proc ::metal_power::run {} {
  variable bin
  variable prefix
  set started [clock milliseconds]

  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  if {[$block getDbUnitsPerMicron] != 1000} {
    error "$prefix sizes are in nanometres, and the database has [$block getDbUnitsPerMicron] units a micron"
  }
  set rules [rules]
  set checked [dict keys $rules]

  # ------------------------------------------------------------------------
  # Grid
  # ------------------------------------------------------------------------

  # The stack and V5 array of the core grid
  set vias [dict create]
  foreach {role name} {V2 VIA23_1_3_36_36 V3 VIA34_1_2_58_52 V4 VIA45_1_2_58_58 V5 via5_6_120_288_1_2_58_322} {
    set via [$block findVia $name]
    if {$via eq "NULL"} {
      error "$prefix via $name of the grid is not in the database"
    }
    dict set vias $role $via
  }
  set strap_width 120
  set fill_x      45
  set fill_y      17

  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      error "$prefix supply net $name is missing"
    }
    set nets($name)    $net
    set rails($name)   [dict create]
    set stacks($name)  [dict create]
    set stripes($name) {}
    set used [dict create]
    set straps 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} continue
          dict incr used [$via getName]
          if {$via eq [dict get $vias V2]} {
            lassign [$wire getViaXY] x y
            dict lappend stacks($name) $y $x
          }
          continue
        }
        set layer [[$wire getTechLayer] getName]
        if {$layer eq "M2" && [$wire getWireShapeType] eq "FOLLOWPIN"} {
          set home($name) $swire
          dict lappend rails($name) [expr {([$wire yMin] + [$wire yMax]) / 2}] [list [$wire xMin] [$wire xMax]]
        } elseif {$layer eq "M6"} {
          lappend stripes($name) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        } elseif {$layer eq "M5" && [$wire getDX] == $strap_width} {
          incr straps
          set strap_center [expr {[$wire xMin] + $strap_width / 2}]
        }
      }
    }
    foreach via [dict values $vias] {
      if {![dict exists $used [$via getName]]} {
        error "$prefix the $name grid has no [$via getName]"
      }
    }
    if {[dict size $rails($name)] == 0 || [llength $stripes($name)] == 0 || $straps == 0} {
      error "$prefix the $name grid has no M2 rails, M6 straps or M5 straps [um $strap_width] um wide"
    }
  }

  # New straps stand on the M5 tracks, as the grid's own do
  set grid_x [[$block findTrackGrid [$tech findLayer M5]] getGridX]
  set track_origin [lindex $grid_x 0]
  set track_pitch  [expr {[lindex $grid_x 1] - $track_origin}]
  if {($strap_center - $track_origin) % $track_pitch != 0} {
    error "$prefix the M5 straps of the grid are off the M5 tracks"
  }

  # ------------------------------------------------------------------------
  # Buffers on open rail ends
  # ------------------------------------------------------------------------

  # Halfway between two stacks 5.4 um apart a rail adds the resistance of
  # 1.35 um, so an open end within that distance of its stack is left alone.
  set reach 1350

  set spans [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx(\d+)} $master -> drive] || $drive < 8} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach name {VDD VSS} {
      set pin [[$inst findITerm $name] getBBox]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      if {![dict exists $rails($name) $y]} {
        error "$prefix [$inst getName] has no $name rail at y = [um $y] um"
      }
      set segment ""
      foreach item [dict get $rails($name) $y] {
        lassign $item x0 x1
        if {$center >= $x0 && $center <= $x1} {
          set segment $item
        }
      }
      if {$segment eq ""} continue
      lassign $segment x0 x1
      set xs {}
      if {[dict exists $stacks($name) $y]} {
        foreach x [dict get $stacks($name) $y] {
          if {$x >= $x0 && $x <= $x1} {
            lappend xs $x
          }
        }
      }
      if {[llength $xs] == 0} {
        puts "$prefix warning: the $name rail at y = [um $y] um under [$inst getName] has no stack"
        continue
      }
      set xs [lsort -integer $xs]
      if {$center < [lindex $xs 0]} {
        set side west
        set end $x0
        set stack [lindex $xs 0]
      } elseif {$center > [lindex $xs end]} {
        set side east
        set end $x1
        set stack [lindex $xs end]
      } else {
        continue
      }
      set distance [expr {abs($stack - $center)}]
      if {$distance <= $reach} continue
      set key [list $name $y $end]
      if {![dict exists $spans $key]} {
        dict set spans $key [dict create net $name y $y end $end side $side stack $stack \
          buffers {} centers {} x0 [$box xMin] x1 [$box xMax] distance 0]
      }
      set span [dict get $spans $key]
      dict lappend span buffers [$inst getName]
      dict lappend span centers $center
      dict set span x0 [expr {min([dict get $span x0], [$box xMin])}]
      dict set span x1 [expr {max([dict get $span x1], [$box xMax])}]
      dict set span distance [expr {max([dict get $span distance], $distance)}]
      dict set spans $key $span
    }
  }

  # ------------------------------------------------------------------------
  # Feed windows
  # ------------------------------------------------------------------------

  # A feed is looked for under its buffers and up to 1 um towards the open
  # end, then anywhere on the open end. Spans of one supply on rails up to
  # 1.08 um apart whose windows meet share one strap.
  set near_buffer 1000
  set end_clear   60
  set stack_clear 400
  set groups {}
  foreach key [lsort -command {apply {{a b} {expr {[lindex $a 1] - [lindex $b 1]}}}} [dict keys $spans]] {
    set span [dict get $spans $key]
    dict with span {
      if {$side eq "west"} {
        set wide [list [expr {$end + $end_clear}] [expr {$stack - $stack_clear}]]
        set close [list [expr {max($end + $end_clear, $x0 - $near_buffer)}] [expr {min($x1, $stack - $stack_clear)}]]
      } else {
        set wide [list [expr {$stack + $stack_clear}] [expr {$end - $end_clear}]]
        set close [list [expr {max($x0, $stack + $stack_clear)}] [expr {min($end - $end_clear, $x1 + $near_buffer)}]]
      }
    }
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {[dict get $group net] ne [dict get $span net] || [dict get $group side] ne [dict get $span side]} continue
      if {[dict get $span y] - [lindex [dict get $group rails] 0] > 1080} continue
      lassign [dict get $group close] low high
      set low  [expr {max($low, [lindex $close 0])}]
      set high [expr {min($high, [lindex $close 1])}]
      if {$low > $high} continue
      lassign [dict get $group wide] wide_low wide_high
      dict set group close [list $low $high]
      dict set group wide [list [expr {max($wide_low, [lindex $wide 0])}] [expr {min($wide_high, [lindex $wide 1])}]]
      dict lappend group rails [dict get $span y]
      dict set group buffers [lsort -unique [concat [dict get $group buffers] [dict get $span buffers]]]
      dict lappend group centers {*}[dict get $span centers]
      dict set group distance [expr {max([dict get $group distance], [dict get $span distance])}]
      lset groups $index $group
      set joined 1
      break
    }
    if {!$joined} {
      lappend groups [dict create net [dict get $span net] side [dict get $span side] rails [list [dict get $span y]] \
        close $close wide $wide buffers [dict get $span buffers] centers [dict get $span centers] \
        distance [dict get $span distance]]
    }
  }
  set groups [lsort -decreasing -command {apply {{a b} {expr {[dict get $a distance] - [dict get $b distance]}}}} $groups]

  # Each crossed net weighs as 0.25 um between a feed and its buffers
  set distance_cost   250
  set extension_limit 5400

  # ------------------------------------------------------------------------
  # Shapes around the windows
  # ------------------------------------------------------------------------

  # Each window is searched up to 3 um above and below its rails, which
  # reaches the nearest M6 strap of either supply.
  set marked [dict create]
  foreach group $groups {
    lassign [dict get $group wide] low high
    set rows [dict get $group rails]
    foreach key [bins [list [expr {$low - $extension_limit}] [expr {[tcl::mathfunc::min {*}$rows] - 3000}] \
                        [expr {$high + $extension_limit}] [expr {[tcl::mathfunc::max {*}$rows] + 3000}]]] {
      dict set marked $key 1
    }
  }

  # Supplies, macros and ports stay as they are
  set fixed [dict create]
  foreach name {VDD VSS} {
    foreach swire [$nets($name) getSWires] {
      foreach wire [$swire getWires] {
        set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        set hit 0
        foreach key [bins $box] {
          if {[dict exists $marked $key]} {
            set hit 1
            break
          }
        }
        if {!$hit} continue
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          if {[[$via getBottomLayer] getName] eq "M1"} continue
          lassign [$wire getViaXY] x y
          foreach item [via_boxes $via $x $y] {
            if {[lindex $item 0] in $checked} {
              index_add fixed [lindex $item 0] [lrange $item 1 4] $name
            }
          }
        } elseif {[[$wire getTechLayer] getName] in $checked} {
          index_add fixed [[$wire getTechLayer] getName] $box $name
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {M2 M3 M4 V2 V3} {
      index_add fixed $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "macro [$inst getName]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] in $checked} {
          index_add fixed [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "port [$bterm getName]"
        }
      }
    }
  }
  set keepouts [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]

  set signals [signal_index $block $marked $checked]

  # ------------------------------------------------------------------------
  # Placement of each strap
  # ------------------------------------------------------------------------

  set feeds {}
  set crossed [dict create]
  foreach group $groups {
    set name [dict get $group net]
    set rows [dict get $group rails]
    set centers [dict get $group centers]
    set preferred [expr {[tcl::mathop::+ {*}$centers] / [llength $centers]}]
    set best ""
    foreach window [list [dict get $group close] [dict get $group wide]] {
      lassign $window low high
      set first [expr {$track_origin + (($low - $track_origin + $track_pitch - 1) / $track_pitch) * $track_pitch}]
      for {set x $first} {$x <= $high} {incr x $track_pitch} {
        set left  [expr {$x - $strap_width / 2}]
        set right [expr {$x + $strap_width / 2}]

        # The M6 strap of the supply that needs the least new metal to
        # reach. One that stops short of the track by up to 5.4 um, as
        # east of the last M5 pair, is drawn on to the strap.
        set stripe ""
        foreach box $stripes($name) {
          lassign $box sx0 sy0 sx1 sy1
          if {$sx0 <= $left && $sx1 >= $right} {
            set extension {}
          } elseif {$sx1 < $right && $right - $sx1 <= $extension_limit} {
            set extension [list $sx1 $sy0 $right $sy1]
          } elseif {$sx0 > $left && $sx0 - $left <= $extension_limit} {
            set extension [list $left $sy0 $sx0 $sy1]
          } else {
            continue
          }
          set length [expr {max($sy1, [tcl::mathfunc::max {*}$rows]) - min($sy0, [tcl::mathfunc::min {*}$rows])}]
          if {[llength $extension]} {
            incr length [expr {[lindex $extension 2] - [lindex $extension 0]}]
          }
          if {$stripe eq "" || $length < [lindex $stripe 2]} {
            set stripe [list [expr {($sy0 + $sy1) / 2}] $extension $length]
          }
        }
        if {$stripe eq ""} continue

        # Stacks, V5 array and the strap that joins them
        set shapes {}
        set placed {}
        foreach y $rows {
          foreach role {V2 V3 V4} {
            lappend placed [list [dict get $vias $role] $x $y]
            lappend shapes {*}[via_boxes [dict get $vias $role] $x $y]
          }
          lappend shapes [list M3 [expr {$x - $fill_x}] [expr {$y - $fill_y}] [expr {$x + $fill_x}] [expr {$y + $fill_y}]]
        }
        lappend placed [list [dict get $vias V5] $x [lindex $stripe 0]]
        lappend shapes {*}[via_boxes [dict get $vias V5] $x [lindex $stripe 0]]
        set bottom ""
        set top ""
        foreach item $shapes {
          if {[lindex $item 0] ne "M5"} continue
          set bottom [expr {$bottom eq "" ? [lindex $item 2] : min($bottom, [lindex $item 2])}]
          set top [expr {$top eq "" ? [lindex $item 4] : max($top, [lindex $item 4])}]
        }
        set strap [list $left $bottom $right $top]
        lappend shapes [list M5 {*}$strap]
        set extension [lindex $stripe 1]
        if {[llength $extension]} {
          lappend shapes [list M6 {*}$extension]
        }

        # Legal against supplies, macros, ports and the keep-out, and inside
        # the searched bins
        set legal 1
        foreach item $shapes {
          foreach key [bins [lrange $item 1 4]] {
            if {![dict exists $marked $key]} {
              set legal 0
            }
          }
          set layer [lindex $item 0]
          set box [lrange $item 1 4]
          foreach keepout $keepouts {
            if {[overlaps $keepout $box]} {
              set legal 0
            }
          }
          if {![dict exists $rules $layer]} continue
          foreach hit [index_near fixed $layer $box [dict get $rules $layer]] {
            lassign $hit other owner
            if {$owner ne $name || [string match V* $layer]} {
              set legal 0
              break
            }
            if {[joins $box $other]} continue

            # A via enclosure inside a strap of the supply counts as the strap
            set held 0
            foreach outer [index_near fixed $layer $other {1 1 0}] {
              if {[lindex $outer 1] eq $name && [inside $other [lindex $outer 0]] && [joins $box [lindex $outer 0]]} {
                set held 1
                break
              }
            }
            if {!$held} {
              set legal 0
              break
            }
          }
          if {!$legal} break
        }
        if {!$legal} continue

        # Signal nets that the new metal overlaps or crowds. A shape inside
        # existing or new metal of its own supply changes nothing.
        set owners [dict create]
        foreach item $shapes {
          set layer [lindex $item 0]
          set box [lrange $item 1 4]
          if {![dict exists $rules $layer]} continue
          set covered 0
          foreach other $shapes {
            if {$other ne $item && [lindex $other 0] eq $layer && [inside $box [lrange $other 1 4]]} {
              set covered 1
            }
          }
          foreach hit [index_near fixed $layer $box {1 1 0}] {
            if {[lindex $hit 1] eq $name && [inside $box [lindex $hit 0]]} {
              set covered 1
            }
          }
          if {$covered} continue
          foreach hit [index_near signals $layer $box [dict get $rules $layer]] {
            dict set owners [lindex $hit 1] 1
          }
        }
        set blocked 0
        foreach owner [dict keys $owners] {
          if {[dict exists $::metal_eco_fixed_nets $owner]} {
            set blocked 1
          }
        }
        if {$blocked} continue
        set score [expr {[dict size $owners] + abs($x - $preferred) / double($distance_cost)}]
        if {$best eq "" || $score < [lindex $best 0]} {
          set best [list $score $x $strap $extension $placed [dict keys $owners] $shapes]
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      puts "$prefix warning: no legal feed for $name rails [join [lmap y $rows {um $y}] {, }] um of [join [dict get $group buffers] {, }]"
      continue
    }
    lassign $best score x strap extension placed owners shapes
    foreach item $shapes {
      set layer [lindex $item 0]
      if {[dict exists $rules $layer]} {
        index_add fixed $layer [lrange $item 1 4] $name
      }
    }
    foreach owner $owners {
      dict set crossed $owner 1
    }
    lappend feeds [dict create net $name x $x strap $strap extension $extension placed $placed owners $owners \
      rails $rows buffers [dict get $group buffers] distance [dict get $group distance]]
  }

  # ------------------------------------------------------------------------
  # Special wires
  # ------------------------------------------------------------------------

  # The new shapes join the special wire of the rails, because tools that
  # look for the grid's top layer read the first special wire of the net.
  set m3 [$tech findLayer M3]
  set m5 [$tech findLayer M5]
  set m6 [$tech findLayer M6]
  set count 0
  foreach feed $feeds {
    set name [dict get $feed net]
    set swire $home($name)
    puts [format "%s feed %s x = %s um, rails %s um, %d nets, buffer %s um from its stack, for %s" $prefix $name \
      [um [dict get $feed x]] [join [lmap y [dict get $feed rails] {um $y}] ", "] [llength [dict get $feed owners]] \
      [um [dict get $feed distance]] [join [dict get $feed buffers] ", "]]

    lassign [dict get $feed strap] x0 y0 x1 y1
    odb::dbSBox_create $swire $m5 $x0 $y0 $x1 $y1 STRIPE
    puts "$prefix $name M5 [box_um [dict get $feed strap]]"
    incr count
    set extension [dict get $feed extension]
    if {[llength $extension]} {
      lassign $extension x0 y0 x1 y1
      odb::dbSBox_create $swire $m6 $x0 $y0 $x1 $y1 STRIPE
      puts "$prefix $name M6 [box_um $extension]"
      incr count
    }
    foreach item [dict get $feed placed] {
      lassign $item via x y
      if {$via eq [dict get $vias V2]} {
        set fill [list [expr {$x - $fill_x}] [expr {$y - $fill_y}] [expr {$x + $fill_x}] [expr {$y + $fill_y}]]
        odb::dbSBox_create $swire $m3 {*}$fill DRCFILL
        puts "$prefix $name M3 [box_um $fill]"
        incr count
      }
      odb::dbSBox_create $swire $via $x $y STRIPE
      set box [$via getBBox]
      set cut [[[$via getBottomLayer] getUpperLayer] getName]
      puts "$prefix $name $cut [box_um [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]] [$via getName]"
      incr count
    }
  }

  set ::metal_eco_power_nets [lsort [dict keys $crossed]]
  set buffers [lsort -unique [concat {*}[lmap feed $feeds {dict get $feed buffers}]]]
  puts [format "%s %d shapes in %d feeds for %d clock buffers, %d signal nets to reroute, %.1f s" $prefix \
    $count [llength $feeds] [llength $buffers] [llength $::metal_eco_power_nets] \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------

# The work runs in a proc so that the sourcing session's variables are left
# as they were.
set ::metal_eco_power_nets {}
::metal_power::run
