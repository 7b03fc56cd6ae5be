# ==========================================================================
# eco_layout.tcl
# Late change on the frozen routed layout of mau
# ==========================================================================

set root     $::env(MAU_ROOT)
set results  $::env(MAU_RESULTS)
set reports  $::env(MAU_REPORTS)
set start    $::env(ECO_START)
set synth    $::env(ECO_SYNTH)

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

source $root/flow/corners.tcl

read_db $start

setup_back_end
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set timing_report $reports/5_eco_timing.rpt
file delete {*}[glob -nocomplain $reports/5_eco_*]
proc report_corners {report label} {
  foreach corner {slow fast} {
    set line [format "%-18s %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $label $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    puts $line
    set file [open $report a]
    puts $file $line
    close $file
  }
}

# As in the finish stage, the SPEF goes in before the SDC, so that the port
# budgets take the extracted mean arrival.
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
report_corners $timing_report "frozen"

# --------------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------------

remove_fillers

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Pins of each net with their cells' masters and places, to find the
# nets that a step changed
proc net_states {} {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}
set start_states  [net_states]
set routed_states $start_states

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

# Netlist of the frozen layout, one line per port, cell and signal pin
set netlist $results/5_eco_start.netlist
set file [open $netlist w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $file "B [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file [format "I %s %s %.3f %.3f %d" [$inst getName] [[$inst getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [$inst isDoNotTouch]]
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind eq "POWER" || $kind eq "GROUND"} continue
    set net [$iterm getNet]
    puts $file "P [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
}
close $file

# --------------------------------------------------------------------------
# Cones of the changed registers
# --------------------------------------------------------------------------

# The slow views serve for function only, the same set that corners.tcl reads.
set liberty {}
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]
  }
}
lappend liberty $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_128x64.lib

set patch $results/5_eco_patch.txt
exec python3 $root/eco/eco_cones.py \
  --liberty {*}$liberty \
  --layout  $netlist \
  --synth   $synth \
  --patch   $patch \
  --report  $reports/5_eco_cones.rpt >@ stdout 2>@ stderr

# --------------------------------------------------------------------------
# Netlist edit
# --------------------------------------------------------------------------

# The route stage's 25% reserve on every signal layer, so that the new
# global routes keep out of gcells that the frozen routing filled
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# A spare keeps its place, and leaves its tie net. The tie net and the
# spare are do-not-touch, which odb enforces on each connection.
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

set added    {}
set spares   {}
set changed  {}
set detached {}
set file [open $patch r]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} continue
  set fields [split $line " "]
  switch [lindex $fields 0] {
    spare {
      lassign $fields kind name master x y source
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "eco: spare $name ($master) is not in the layout"
      }
      release $inst
      lappend spares [list $name $master $source]
    }
    cell {
      lassign $fields kind name master x y source
      set master_cell [$db findMaster $master]
      if {$master_cell eq "NULL"} {
        error "eco: no master $master"
      }
      set inst [odb::dbInst_create $block $master_cell $name]
      $inst setLocation [expr {round($x * $dbu - [$master_cell getWidth] / 2.0)}] \
                        [expr {round($y * $dbu - [$master_cell getHeight] / 2.0)}]
      $inst setPlacementStatus PLACED
      lappend added [list $name $master $source]
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields kind name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        error "eco: no net $net_name"
      }
      [[$block findInst $name] findITerm $pin] connect $net
    }
    attach {
      lassign $fields kind name pin net_name register register_pin
      set iterm [[$block findInst $name] findITerm $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [$block findNet $net_name]
      lappend detached [$old getName]
      lappend changed "$register/$register_pin"
    }
    default {
      error "eco: unknown patch line $line"
    }
  }
}
close $file
puts "eco: [llength $changed] registers changed, [llength $added] cells added, [llength $spares] spares used"

# --------------------------------------------------------------------------
# Dead gates
# --------------------------------------------------------------------------

# A net that lost its last load takes its driver with it, and the search
# goes on from the driver's inputs. Registers, macros and do-not-touch
# cells stay.
set removed {}
set pending $detached
while {[llength $pending]} {
  set pending [lassign $pending net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[dict exists $registers [$inst getName]] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    if {[llength [lsearch -all [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] != 1} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [$input isSpecial]} continue
      lappend pending [$input getName]
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] dead cells removed"

global_connect

# --------------------------------------------------------------------------
# Repair of the changed nets
# --------------------------------------------------------------------------

# Every net whose pins are those of the start is held do-not-touch while a
# repair runs, so that only the nets that the change touched are repaired.
proc repair_changes {script} {
  global block start_states
  set states [net_states]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set name [$net getName]
    if {[dict exists $start_states $name] && [dict get $start_states $name] eq [dict get $states $name]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  uplevel 1 $script
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# The new branches of kept nets reach across the core, so slew and load
# are repaired on placement estimates before routing, with the route
# stage's margins.
estimate_parasitics -placement
repair_changes {
  repair_design -slew_margin 10 -cap_margin 10
}

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

# Cells of the start that kept their master are locked, so that only new
# and resized cells move.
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
legalize

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Markers of a router report, and of them those on a net of the given dict
# or on a cell that the start lacks
proc count_violations {report {nets {}}} {
  global start_cells
  set violations 0
  set own 0
  if {[file exists $report]} {
    set file [open $report r]
    while {[gets $file line] >= 0} {
      set line [string trim $line]
      if {[string match "violation type:*" $line]} {
        incr violations
      } elseif {[string match "srcs:*" $line]} {
        foreach source [lrange [split $line " "] 1 end] {
          if {([string match "net:*" $source] && [dict exists $nets [string range $source 4 end]]) ||
              ([string match "inst:*" $source] && ![dict exists $start_cells [string range $source 5 end]])} {
            incr own
            break
          }
        }
      }
    }
    close $file
  }
  return [list $violations $own]
}

# Nets whose pins changed or moved since the last route
proc changed_nets {} {
  global routed_states
  set states [net_states]
  set nets {}
  dict for {name pins} $states {
    if {![dict exists $routed_states $name] || [dict get $routed_states $name] ne $pins} {
      lappend nets $name
    }
  }
  set routed_states $states
  return $nets
}

# Only the changed nets lose their wires. The router keeps the wires of
# every other net and routes the rest along the new global routes. Should
# it fail on the kept wires, every signal wire is taken up and the design
# is routed again along the kept guides, as the frozen ECO stage does.
proc route_changes {round} {
  global block reports rerouted route_mode violations own_markers whole_route
  global_route -end_incremental -congestion_report_file $reports/5_eco_congestion_$round.rpt

  set unrouted 0
  set changed [changed_nets]
  foreach net_name $changed {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      dict set rerouted $net_name 1
      incr unrouted
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      dict set rerouted $net_name 1
      incr unrouted
    }
  }
  puts "eco: round $round, $unrouted nets unrouted"

  # Guides stay on the changed nets only. With guides, the track assigner
  # lays every net out again on top of its kept wires.
  set keep [dict create]
  foreach net_name $changed {
    dict set keep $net_name 1
  }
  set dropped {}
  set rules   {}
  if {!$whole_route} {
    foreach net [$block getNets] {
      if {[dict exists $keep [$net getName]]} continue
      foreach guide [$net getGuides] {
        lappend dropped [list $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
        odb::dbGuide_destroy $guide
      }

      # The router's checker marks the clk trunk's buffer pins against the
      # rails under the trunk's double spacing, and tearing up the array
      # around them left shorts that it could not clear. Kept nets are
      # checked with the default rule while the changed nets are routed.
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        lappend rules [list $net $rule]
        $net setNonDefaultRule NULL
      }
    }
    puts "eco: round $round, [llength $dropped] guides of unchanged nets dropped,\
      [llength $rules] kept nets on their default rule"

    set report $reports/5_eco_drc_$round.rpt
    set failed [catch {
      detailed_route -output_drc $report -or_seed 7 -verbose 1
    } message]
    foreach item $rules {
      [lindex $item 0] setNonDefaultRule [lindex $item 1]
    }
    lassign [count_violations $report $keep] violations own
    set own_markers $own
    puts "eco: round $round, changed nets routed, $violations markers, $own on changed nets\
      [expr {$failed ? ", router stopped: $message" : ""}]"
    lappend route_mode [expr {$failed ? "round $round: changed nets, router stopped ($message)" : \
      "round $round: changed nets, $violations markers, $own on changed nets"}]
    if {!$failed && !$violations} {
      return
    }

    # Once the changed nets alone failed, every later route takes every net.
    set whole_route 1
  }

  foreach guide $dropped {
    odb::dbGuide_create {*}$guide
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] 1
  }
  set report $reports/5_eco_drc_${round}_all.rpt
  detailed_route -output_drc $report -or_seed 7 -verbose 1
  set violations [lindex [count_violations $report] 0]
  set own_markers $violations
  puts "eco: round $round, every signal net routed, $violations violations"
  lappend route_mode "round $round: every signal net along the kept guides, $violations violations"
}

# Extraction drops the router's patches, so the database is written first,
# and extracted in a session of its own that keeps this one's wires whole.
proc extract_routed {} {
  global root results
  write_db $results/5_eco.odb
  exec env ECO_DB=$results/5_eco.odb ECO_SPEF=$results/5_eco.spef \
    openroad -exit -no_init -threads $::env(ECO_THREADS) $root/eco/eco_extract.tcl >@ stdout 2>@ stderr
  read_constraints $results/5_eco.spef
}

# Load pins over the slew limit at the slow corner
proc slew_misses {report} {
  set_max_transition 320.0 [current_design]
  report_check_types -scenes slow -max_slew -max_capacitance -violators -digits 1 > $report
  set misses 0
  set file [open $report r]
  while {[gets $file line] >= 0} {
    if {[string match "*(VIOLATED)*" $line]} {
      incr misses
    }
  }
  close $file
  return $misses
}

# On the kept wires the router swept the whole core for 47 minutes and
# left a marker on a kept net, so by default every signal wire is routed
# again along the kept guides, as the frozen ECO stage does.
set rerouted    [dict create]
set route_mode  {}
set whole_route [expr {$::env(ECO_ROUTE) ne "changed"}]
set own_markers 0
route_changes 1
extract_routed
report_corners $timing_report "eco, extracted"

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# The frozen layout meets every limit with the extracted wires, so without
# margin only the paths that the change touched are repaired. Each round
# is routed and extracted again.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
for {set round 2} {$round <= 3} {incr round} {
  set slew [slew_misses $reports/5_eco_slew.rpt]
  set misses 0
  foreach corner {slow fast} {
    foreach path {max min} {
      if {[sta::worst_slack -scene $corner -$path] < 0} {
        incr misses
      }
    }
  }
  if {!$misses && !$slew} break

  global_route -start_incremental
  repair_changes {
    repair_design
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin 0 -verbose
    set_dont_use $delay_cells
  }
  legalize
  route_changes $round
  extract_routed
  report_corners $timing_report "repair $round, extracted"
}
set slew [slew_misses $reports/5_eco_slew.rpt]
set file [open $timing_report a]
puts $file "Load pins over 320 ps or their capacitance limit at the slow corner: $slew"
close $file

# --------------------------------------------------------------------------
# Changes against the start
# --------------------------------------------------------------------------

set resized {}
set moved   {}
set repair_added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    if {[lsearch -exact -index 0 $added $name] < 0} {
      lappend repair_added [list $name [[$inst getMaster] getName]]
    }
    continue
  }
  lassign [dict get $start_cells $name] master x y
  set now [[$inst getMaster] getName]
  if {$master ne $now} {
    lappend resized [list $name $master $now]
  }
  if {[list $x $y] ne [$inst getLocation]} {
    lappend moved $name
  }
}

# --------------------------------------------------------------------------
# Change report
# --------------------------------------------------------------------------

set file [open $reports/5_eco_changes.rpt w]
puts $file [format "%-40s %8d" "Registers changed"     [llength $changed]]
puts $file [format "%-40s %8d" "Cells added"           [expr {[llength $added] + [llength $repair_added]}]]
puts $file [format "%-40s %8d" "  of the changed cones" [llength $added]]
puts $file [format "%-40s %8d" "  by timing repair"    [llength $repair_added]]
puts $file [format "%-40s %8d" "Spare cells used"      [llength $spares]]
puts $file [format "%-40s %8d" "Cells resized"         [llength $resized]]
puts $file [format "%-40s %8d" "Cells moved"           [llength $moved]]
puts $file [format "%-40s %8d" "Cells removed"         [llength $removed]]
puts $file [format "%-40s %8d" "Nets rerouted"         [dict size $rerouted]]
puts $file [format "%-40s %8d" "Router markers"        $violations]
puts $file [format "%-40s %8d" "  on changed nets or new cells" $own_markers]
puts $file "\n# Routing"
foreach line $route_mode { puts $file $line }
puts $file "\n# Changed register pins"
foreach name $changed { puts $file $name }
puts $file "\n# Added cell, master, synthesized cell"
foreach item $added { puts $file [join $item " "] }
foreach item $repair_added { puts $file "[join $item " "] repair" }
puts $file "\n# Spare cell, master, synthesized cell"
foreach item $spares { puts $file [join $item " "] }
puts $file "\n# Resized cell, before, after"
foreach item $resized { puts $file [join $item " "] }
puts $file "\n# Moved cell"
foreach name $moved { puts $file $name }
puts $file "\n# Removed cell, master"
foreach item $removed { puts $file [join $item " "] }
close $file
puts "eco: [llength $added] + [llength $repair_added] cells added, [llength $spares] spares used, [llength $resized] resized,\
  [llength $moved] moved, [llength $removed] removed, [dict size $rerouted] nets rerouted,\
  $violations router markers, $own_markers on changed nets"
