# ==========================================================================
# scan.tcl
# Scan flop replacement and chain stitching by location
# ==========================================================================

# --------------------------------------------------------------------------
# Synchronizer instances
# --------------------------------------------------------------------------

# The flat database keeps no module names, so the paths of the mau_sync and
# mau_reset_sync instances are read from the hierarchical netlist.
proc scan_synchronizer_paths {netlist} {
  set identifier {(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}
  set children [dict create]
  set module ""
  set file [open $netlist r]
  while {[gets $file line] >= 0} {
    if {[regexp "^module\\s+$identifier" $line -> name]} {
      set module [string trimleft $name \\]
      dict set children $module {}
    } elseif {[regexp {^endmodule} $line]} {
      set module ""
    } elseif {$module ne "" && [regexp "^\\s+$identifier\\s+$identifier\\s*\\(\\s*$" $line -> type name]} {
      dict lappend children $module [list [string trimleft $type \\] [string trimleft $name \\]]
    }
  }
  close $file

  set found {}
  set pending [list [list mau ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry module path
    foreach child [dict get $children $module] {
      lassign $child type name
      if {![dict exists $children $type]} continue
      set child_path [expr {$path eq "" ? $name : "$path/$name"}]
      if {[regexp {^mau_sync(\$|$)} $type]} {
        lappend found [list $child_path "synchronizer"]
      } elseif {[regexp {^mau_reset_sync(\$|$)} $type]} {
        lappend found [list $child_path "reset synchronizer"]
      }
      lappend pending [list $type $child_path]
    }
  }
  if {![llength $found]} {
    error "scan: no mau_sync or mau_reset_sync instance found in $netlist"
  }
  return $found
}

# --------------------------------------------------------------------------
# Flop replacement
# --------------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of the same drive and flavour. Both give QN,
# so the function is unchanged with scan_en low. The SDFH has two more pins,
# which rules out swapMaster, so each flop is rebuilt under its own name.
proc scan_replace_flops {netlist report} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set synchronizers [scan_synchronizer_paths $netlist]
  set scan_enable [[$block findBTerm scan_en] getNet]

  set excluded {}
  set replaced 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [string map {\\ ""} [$inst getName]]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
      if {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        error "scan: $name ($master) has no scan equivalent"
      }
      continue
    }

    set reason ""
    foreach entry $synchronizers {
      lassign $entry path kind
      if {[string first "$path/" $name] == 0} {
        set reason $kind
        break
      }
    }
    if {$reason ne ""} {
      lappend excluded [list $name $master $reason]
      continue
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] $inst_name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
  }

  set file [open $report w]
  puts $file [format "%-60s %-24s %s" "# Flop" "Master" "Reason"]
  foreach entry [lsort -index 0 $excluded] {
    puts $file [format "%-60s %-24s %s" {*}$entry]
  }
  close $file
  puts "scan: $replaced flops replaced, [llength $excluded] left off the chains"
}

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

# A strip of flops is walked south along its west half and back north along
# its east half, in bands of eight rows, so the chain starts and ends near
# the north edge where its ports are.
proc scan_order {flops band} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {south north} {
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr {int([lindex $flop 2] / $band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "south"} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# --------------------------------------------------------------------------
# Chain stitching
# --------------------------------------------------------------------------

# Chains 0 to 7 take the clk flops in eight strips of equal count from west
# to east, and chain 8 takes every pclk flop. Each SDFH has only QN, so the
# data inverts at every stage of a chain. The scan_out gate holds the port at
# 0 while test_mode is low.
proc scan_stitch_chains {chain_file report} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set band  [expr {8 * 0.270}]

  set core_flops {}
  set apb_flops  {}
  set core_names [dict create]
  set apb_names  [dict create]
  foreach cell [all_registers -clock clk -cells] {
    dict set core_names [get_full_name $cell] 1
  }
  foreach cell [all_registers -clock pclk -cells] {
    dict set apb_names [get_full_name $cell] 1
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    set box  [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {[dict exists $core_names $name]} {
      lappend core_flops $flop
    } elseif {[dict exists $apb_names $name]} {
      lappend apb_flops $flop
    } else {
      error "scan: $name is clocked by neither clk nor pclk"
    }
  }

  set core_flops [lsort -real -index 1 $core_flops]
  set chains {}
  set count [llength $core_flops]
  for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $count / 8}]
    set last  [expr {($chain + 1) * $count / 8 - 1}]
    lappend chains [scan_order [lrange $core_flops $first $last] $band]
  }
  lappend chains [scan_order $apb_flops $band]

  set lengths {}
  foreach chain [lrange $chains 0 7] {
    lappend lengths [llength $chain]
  }
  if {[tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
    error "scan: chains 0 to 7 differ by more than 10% ($lengths)"
  }

  set test_mode [[$block findBTerm test_mode] getNet]
  set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
  set file [open $chain_file w]
  set index 0
  foreach chain $chains {
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach flop $chain {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_${index}_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
      puts $file "$index [$inst getName]"
    }

    set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $port_net
    set tail [[lindex $chain end 0] getBBox]
    $gate setLocation [$tail xMin] [$tail yMin]
    $gate setPlacementStatus PLACED
    incr index
  }
  close $file

  # The scan ports keep the places of release 1.0, read from its pin order,
  # because later releases keep its pins. In release 1.0 each port was put
  # above its chain's end, so the chains of a new placement end near them.
  set top [expr {[[$block getDieArea] yMax] / double($dbu)}]
  set pin_order $::env(MAU_ROOT)/views/release_1.0/mau_pin_order.txt
  set file [open $pin_order]
  set places [dict create]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s+(scan_(?:in|out)\[\d+\])\s+\S+\s+\S+\s+north\s+M5\s+([0-9.]+)\s} $line -> port x]} {
      dict set places $port $x
    }
  }
  close $file
  if {[dict size $places] != 2 * [llength $chains]} {
    error "scan: $pin_order gives [dict size $places] scan ports for [llength $chains] chains"
  }
  dict for {port x} $places {
    place_pin -pin_name $port -layer M5 -location [list $x $top] -pin_size {0.024 0.24} -force_to_die_boundary
  }

  set file [open $report w]
  puts $file [format "%-6s %-5s %7s  %-40s %s" "# Chain" "Clock" "Flops" "Head" "Tail"]
  set index 0
  foreach chain $chains {
    set clock [expr {$index < 8 ? "clk" : "pclk"}]
    puts $file [format "%-7s %-5s %7d  %-40s %s" $index $clock [llength $chain] \
      [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
    incr index
  }
  close $file
  return $chains
}
