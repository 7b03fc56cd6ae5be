# ==========================================================================
# clock_report.tcl
# Clock skew and insertion against their targets
# ==========================================================================

# The clk targets are 30 ps of skew at the port registers and 300 ps of
# insertion at each corner, and each SRAM clock pin must lead the mean of
# the registers on the macro's data pins by 30 ps at the slow corner. Sign-off's rule on distance from the mean arrival
# at the port registers is not repeated here.

set root     [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set port_skew_limit 30.0
set insertion_limit 300.0
set sram_lead       30.0

set failed 0
proc result {ok text} {
  global failed
  puts "[expr {$ok ? "PASS" : "FAIL"}]  clock_report: $text"
  if {!$ok} {
    incr failed
  }
}
proc finish {} {
  global failed
  exit [expr {$failed > 0}]
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set database $root/build/flow/mau/6_final.odb
if {[info exists ::env(MAU_DB)]} {
  set database $::env(MAU_DB)
}
set spef [file rootname $database].spef
if {[info exists ::env(MAU_SPEF)]} {
  set spef $::env(MAU_SPEF)
}
set sdc $root/constraints/mau_func.sdc
if {[info exists ::env(MAU_SDC)]} {
  set sdc $::env(MAU_SDC)
}
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    result 0 "$file is missing"
    finish
  }
}

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*]
    }
  }
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*]
  read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

read_db $database
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Without extracted wires the tree is timed on the placement estimate, as
# the tree builder saw it.
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock_report: [file tail $database], [file tail $sdc], $parasitics"
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# A clock port that still drives register clock pins itself has no tree.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set direct 0
  set net [[$block findBTerm $name] getNet]
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin is_register_clock]} {
      incr direct
    }
  }
  if {$direct} {
    result 0 "$name drives $direct register clock pins from its port, so no tree is built"
  }
}
if {$failed} {
  finish
}

# --------------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------------

# Registers on the data paths of the ports. Resets, test controls and scan
# ports reach every register and are left out.
set others {rst_n presetn test_mode scan_en scan_in* scan_out*}
proc data_ports {ports others} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    set other 0
    foreach pattern $others {
      if {[string match $pattern $name]} {
        set other 1
      }
    }
    if {!$other} {
      lappend kept $port
    }
  }
  return $kept
}
set inputs  [data_ports [all_inputs -no_clocks] $others]
set outputs [data_ports [all_outputs] $others]
set port_cells [dict create]
foreach cell [concat \
    [get_fanout -from $inputs -flat -only_cells -endpoints_only] \
    [get_fanin -to $outputs -flat -only_cells -startpoints_only]] {
  dict set port_cells [get_full_name $cell] 1
}

# --------------------------------------------------------------------------
# Latencies
# --------------------------------------------------------------------------

# The latency of a pin is the middle of its early and late arrival, so the
# 5% derates cancel. Paths are told apart by the corner in their tag.
proc latencies {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [dict create]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
      dict lappend arrivals $corner [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  set found [dict create]
  dict for {corner values} $arrivals {
    dict set found $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

sta::worst_slack_cmd max

set rows {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set macro [string match fake* [get_property $cell ref_name]]
    set times [latencies $pin]
    if {[dict size $times] != 2} {
      result 0 "[get_full_name $pin] has no propagated rising arrival at both corners"
      continue
    }
    dict for {corner time} $times {
      dict lappend groups "all $corner" $time
      dict lappend groups "[expr {$macro ? "macros" : "flops"} ] $corner" $time
      if {[dict exists $port_cells $cell_name]} {
        dict lappend groups "ports $corner" $time
      }
    }
  }
  foreach group {all flops macros ports} {
    foreach corner {slow fast} {
      if {![dict exists $groups "$group $corner"]} continue
      set values [dict get $groups "$group $corner"]
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend rows [list $clock_name $group $corner [llength $values] $low $mean $high [expr {$high - $low}]]
    }
  }
}
if {$failed} {
  finish
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts [format "%-6s %-7s %-5s %6s %9s %9s %9s %9s" Clock Sinks Corner Count "Min ps" "Mean ps" "Max ps" "Skew ps"]
foreach row $rows {
  puts [format "%-6s %-7s %-5s %6d %9.1f %9.1f %9.1f %9.1f" {*}$row]
}

set checked 0
foreach row $rows {
  lassign $row clock group corner count low mean high skew
  if {$clock ne "clk"} continue
  if {$group eq "ports"} {
    result [expr {$skew <= $port_skew_limit}] \
      [format "clk skew at %d port registers at %s is %.1f ps (target %.0f)" $count $corner $skew $port_skew_limit]
    incr checked
  }
  if {$group eq "all"} {
    result [expr {$high <= $insertion_limit}] \
      [format "clk insertion at %s is %.1f ps (target %.0f)" $corner $high $insertion_limit]
    incr checked
  }
}
if {$checked != 4} {
  result 0 "clk has $checked of 4 figures at the two corners"
}

# --------------------------------------------------------------------------
# SRAM lead
# --------------------------------------------------------------------------

set register_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set register_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
puts ""
puts [format "%-40s %-5s %9s %9s %9s" "SRAM clock pin" Corner "Regs ps" "Pin ps" "Lead ps"]
set leads [dict create]
foreach cell [get_cells -hierarchical *] {
  if {![string match fake* [get_property $cell ref_name]]} continue
  set inputs  {}
  set outputs {}
  set clocks  {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_clock]} {
      lappend clocks $pin
    } elseif {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
  set register_times [dict create]
  foreach neighbour [concat \
      [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
      [get_fanout -from $outputs -flat -only_cells -endpoints_only]] {
    set name [get_full_name $neighbour]
    if {![dict exists $register_pins $name]} continue
    dict for {corner time} [latencies [dict get $register_pins $name]] {
      dict lappend register_times $corner $time
    }
  }
  if {![llength $clocks] || ![dict size $register_times]} {
    result 0 "[get_full_name $cell] has no clock pin or no clk register on its data pins"
    continue
  }
  foreach clock_pin $clocks {
    dict for {corner time} [latencies $clock_pin] {
      set values [dict get $register_times $corner]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict lappend leads $corner [expr {$mean - $time}]
      puts [format "%-40s %-5s %9.1f %9.1f %9.1f" [get_full_name $clock_pin] $corner $mean $time [expr {$mean - $time}]]
    }
  }
}
# The tree is built for the slow corner, where the lead is judged. At the
# fast corner every delay shrinks, and the lead is given for reference.
foreach corner {slow fast} {
  if {![dict exists $leads $corner]} {
    result 0 "no SRAM lead at $corner"
    continue
  }
  set values [dict get $leads $corner]
  set least [tcl::mathfunc::min {*}$values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set text [format "SRAM lead at %d clock pins at %s is %.1f ps at least, %.1f ps on average" \
    [llength $values] $corner $least $mean]
  if {$corner eq "slow"} {
    result [expr {$least >= $sram_lead}] [format "%s (target %.0f)" $text $sram_lead]
  } else {
    puts "NOTE  clock_report: $text"
  }
}
finish
