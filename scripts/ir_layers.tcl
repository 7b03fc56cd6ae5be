# ==========================================================================
# ir_layers.tcl
# Static drop by layer group on the routed grid
# ==========================================================================

set root [file dirname [file dirname [file normalize [info script]]]]

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set database $root/build/flow/mau/6_final.odb
if {[info exists ::env(MAU_DB)]} {
  set database $::env(MAU_DB)
}
set config $root/signoff/mau.toml
if {[info exists ::env(MAU_CONFIG)]} {
  set config $::env(MAU_CONFIG)
}

# The instance power and the drop of each rail come from the sign-off run
# of the same database.
set signoff_dir $root/build/signoff/mau
if {[info exists ::env(MAU_SIGNOFF)]} {
  set signoff_dir $::env(MAU_SIGNOFF)
}
set power_file  $signoff_dir/power/instances.tsv
set report_file $signoff_dir/report.json

set out $root/build/ir_layers
if {[info exists ::env(MAU_IR_OUT)]} {
  set out $::env(MAU_IR_OUT)
}

foreach file [list $database $power_file $report_file $config] {
  if {![file isfile $file]} {
    error "ir_layers: $file is missing"
  }
}
file mkdir $out

# --------------------------------------------------------------------------
# Sign-off figures
# --------------------------------------------------------------------------

# The platform LEF gives M8 and M9 0.336 and 0.356 ohm/sq. Every layer is set
# to the figures of the sign-off IR analysis so that the totals compare.
set supply 0.7
set ohms {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.38  M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2   V7 8.2    V8 6.3    V9 6.3
}

# Sign-off drop of each rail and the target split
set channel [open $report_file]
set report [read $channel]
close $channel
set signoff_drop [dict create]
foreach rail {VDD VSS} {
  if {![regexp "\"drop/$rail\",\\s*\"status\":\\s*\"\\w+\",\\s*\"text\":\\s*\"\[^\"\]*?(\[0-9.\]+) mV" $report -> millivolts]} {
    error "ir_layers: $report_file gives no drop for $rail"
  }
  dict set signoff_drop $rail [expr {$millivolts * 1e-3}]
}
set tolerance    0.10
set plan_straps  0.020
set plan_below   0.007
set block_limit  0.020

# The solver refuses a layer of zero resistance, so an ideal layer gets 1e-6.
set ideal 1e-6

# --------------------------------------------------------------------------
# Feed points and macro power
# --------------------------------------------------------------------------

# The feed points and the macro power may stand in the configuration or in
# any file that it includes.
set channel [open $config]
set lines [split [read $channel] \n]
close $channel
set files [list $config]
foreach line $lines {
  if {[regexp {^include\s*=\s*(.*)$} $line -> value]} {
    foreach name [regexp -all -inline {"[^"]+"} $value] {
      lappend files $root/[string trim $name \"]
    }
  }
}
set lines {}
foreach file $files {
  if {![file isfile $file]} {
    error "ir_layers: '$file' named by $config is missing"
  }
  set channel [open $file]
  lappend lines {*}[split [read $channel] \n]
  close $channel
}

set sources [dict create VDD {} VSS {}]
set rail ""
foreach line $lines {
  if {[regexp {^sources\.(\w+)\s*=} $line -> rail]} continue
  if {$rail ne "" && [regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line -> layer x y]} {
    dict lappend sources $rail [list $layer $x $y]
  } elseif {[string trim $line] eq "\]"} {
    set rail ""
  }
}
dict for {rail points} $sources {
  if {[llength $points] == 0} {
    error "ir_layers: no sources.$rail in $config or its includes"
  }
}

# The power report holds the SRAMs' pin power alone. Their array power comes
# from the sign-off limits and is added to each macro.
set macro_watts [dict create]
foreach line $lines {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_watts $master [expr {$milliwatts * 1e-3}]
  }
}
if {[dict size $macro_watts] == 0} {
  error "ir_layers: no macro_mw in $config or its includes"
}

# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# --------------------------------------------------------------------------
# Instance power
# --------------------------------------------------------------------------

set channel [open $power_file]
set header [split [gets $channel] \t]
set column [lsearch $header total_w]
if {[lindex $header 0] ne "instance" || $column < 0} {
  error "ir_layers: $power_file has no instance and total_w columns"
}
set watts [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields $column]
}
close $channel

set matched 0
set total   0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} continue
  set power  [dict get $watts $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set power [expr {$power + [dict get $macro_watts $master]}]
  }
  psm::set_inst_power $inst $scene $power
  set total [expr {$total + $power}]
  incr matched
}
if {$matched != [dict size $watts]} {
  error "ir_layers: [expr {[dict size $watts] - $matched}] instances of $power_file are not in $database"
}
puts [format "ir_layers: %d instances, %.1f mW with the SRAM array power" $matched [expr {$total * 1e3}]]

# --------------------------------------------------------------------------
# Source files
# --------------------------------------------------------------------------

# The solver takes the feed points from a source file and looks for them on
# the top layer of the rail alone, so the layer of each point is checked here.
# Each point is a 1.6 um square.
foreach rail {VDD VSS} {
  set top  ""
  set wires {}
  foreach box [[lindex [[$block findNet $rail] getSWires] 0] getWires] {
    if {[$box isVia]} continue
    set layer [$box getTechLayer]
    if {$top eq "" || [$layer getRoutingLevel] > [$top getRoutingLevel]} {
      set top $layer
    }
    lappend wires $box
  }
  set voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
  set channel [open $out/$rail.vsrc w]
  foreach point [dict get $sources $rail] {
    lassign $point layer_name x y
    if {$layer_name ne [$top getName]} {
      close $channel
      error "ir_layers: $rail feed point ($x, $y) is on $layer_name, and the top layer of $rail is [$top getName]"
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach box $wires {
      if {[$box getTechLayer] eq $top && $px >= [$box xMin] && $px <= [$box xMax] &&
          $py >= [$box yMin] && $py <= [$box yMax]} {
        set found 1
        break
      }
    }
    if {!$found} {
      close $channel
      error "ir_layers: $rail feed point ($x, $y) lies on no $layer_name wire of $rail"
    }
    puts $channel "$x,$y,1.6,$voltage"
  }
  close $channel
}

# --------------------------------------------------------------------------
# Solve
# --------------------------------------------------------------------------

# Returns the worst drop, its instance and place, and the drop at the given
# instance (the worst instance itself when none is given).
proc solve {rail case ideal_layers reference} {
  global ohms ideal tech supply out

  dict for {layer value} $ohms {
    if {$layer in $ideal_layers} {
      set value $ideal
    }
    [$tech findLayer $layer] setResistance $value
  }

  set file $out/$rail.$case.csv
  file delete $file
  analyze_power_grid -net $rail -vsrc $out/$rail.vsrc -voltage_file $file
  if {![file isfile $file]} {
    error "ir_layers: no voltages from the $rail solve of case $case"
  }

  set channel [open $file]
  gets $channel
  set worst        -1.0
  set at_reference ""
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    set drop [expr {$rail eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set place [list $name $x $y]
    }
    if {$name eq $reference} {
      set at_reference $drop
    }
  }
  close $channel
  if {$worst < 0} {
    error "ir_layers: $file holds no voltages"
  }
  if {$case ne "a"} {
    file delete $file
  }
  if {$reference eq ""} {
    set at_reference $worst
  }
  if {$at_reference eq ""} {
    error "ir_layers: $reference is missing from $file"
  }
  return [list $worst {*}$place $at_reference]
}

# --------------------------------------------------------------------------
# Cases
# --------------------------------------------------------------------------

set cases {
  a "All layers real"            {}
  b "M8, M9, V8 ideal"           {M8 M9 V8}
  c "M7 and up ideal"            {M7 M8 M9 V6 V7 V8}
  d "M5 and up ideal"            {M5 M6 M7 M8 M9 V5 V6 V7 V8}
  e "M1, M2, V1 alone real"      {M3 M4 M5 M6 M7 M8 M9 V2 V3 V4 V5 V6 V7 V8}
}

set groups {
  "M8, M9, V8"          a b
  "M7, V6, V7"          b c
  "M5, M6, V5"          c d
  "M3, M4, V2 to V4"    d e
  "M1, M2, V1"          e ""
}

set summary [open $out/layers.tsv w]
puts $summary "rail\tcase\tlayers\tworst_mv\tworst_pct\tworst_instance\tx_um\ty_um\tat_reference_mv"

foreach rail {VDD VSS} {
  set reference ""
  foreach {case label ideal_layers} $cases {
    set result [solve $rail $case $ideal_layers $reference]
    dict set results $rail $case $result
    lassign $result worst name x y at_reference
    puts $summary [join [list $rail $case $label [format %.2f [expr {$worst * 1e3}]] \
      [format %.3f [expr {100 * $worst / $supply}]] $name $x $y [format %.2f [expr {$at_reference * 1e3}]]] \t]
    flush $summary

    if {$case eq "a"} {
      set reference $name
      set expected [dict get $signoff_drop $rail]
      puts [format "ir_layers: %s case a %.2f mV, sign-off IR analysis %.1f mV" $rail [expr {$worst * 1e3}] [expr {$expected * 1e3}]]
      if {abs($worst - $expected) > $tolerance * $expected} {
        close $summary
        error [format "ir_layers: %s drop %.2f mV misses the sign-off figure %.1f mV by more than %.0f%%" \
          $rail [expr {$worst * 1e3}] [expr {$expected * 1e3}] [expr {100 * $tolerance}]]
      }
    }
  }
}
close $summary

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

puts ""
puts "Database: [string map [list $root/ ""] $database]"
foreach rail {VDD VSS} {
  lassign [dict get $results $rail a] worst name x y
  puts ""
  puts [format "%s, worst instance of case a: %s at (%s, %s) um" $rail $name $x $y]
  puts ""
  set row "| %-4s | %-22s | %8s | %7s | %12s | %-28s |"
  puts [format $row Case Layers "Worst mV" "Worst %" "At a's worst" "Worst instance"]
  puts [format $row ---- ---------------------- -------- ------- ------------ ----------------------------]
  foreach {case label ideal_layers} $cases {
    lassign [dict get $results $rail $case] worst name x y at_reference
    puts [format $row $case $label [format %.2f [expr {$worst * 1e3}]] \
      [format %.2f [expr {100 * $worst / $supply}]] [format "%.2f mV" [expr {$at_reference * 1e3}]] $name]
  }
  puts ""
  set row "| %-18s | %13s | %8s | %13s | %8s |"
  puts [format $row Group "At a's worst" "%" "Of worst drop" "%"]
  puts [format $row ------------------ ------------- -------- ------------- --------]
  foreach {group upper lower} $groups {
    lassign [dict get $results $rail $upper] upper_worst - - - upper_reference
    set lower_worst     0.0
    set lower_reference 0.0
    if {$lower ne ""} {
      lassign [dict get $results $rail $lower] lower_worst - - - lower_reference
    }
    set share [expr {$upper_reference - $lower_reference}]
    set worst_share [expr {$upper_worst - $lower_worst}]
    puts [format $row $group [format "%.2f mV" [expr {$share * 1e3}]] [format %.2f [expr {100 * $share / $supply}]] \
      [format "%.2f mV" [expr {$worst_share * 1e3}]] [format %.2f [expr {100 * $worst_share / $supply}]]]
  }
  lassign [dict get $results $rail a] - - - - total
  lassign [dict get $results $rail b] - - - - below
  puts ""
  puts [format "Plan: M8, M9 %.1f%%, M7 to the rails %.1f%%. At a's worst: %.2f%% and %.2f%%." \
    [expr {100 * $plan_straps}] [expr {100 * $plan_below}] \
    [expr {100 * ($total - $below) / $supply}] [expr {100 * $below / $supply}]]

  # Bounds of the plan's split and of the block's share
  lassign [dict get $results $rail b] below_worst below_name
  dict set bounds "$rail M8 and M9 at the worst instance" [list [expr {$total - $below}] $plan_straps]
  dict set bounds "$rail M7 to the rails, worst anywhere ($below_name)" [list $below_worst $plan_below]
  dict set bounds "$rail whole block" [list $total $block_limit]
}
puts ""
set failed 0
dict for {label bound} $bounds {
  lassign $bound drop limit
  set verdict [expr {$drop / $supply <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s  ir_layers: %s %.2f%% (bound %.1f%%)" $verdict $label [expr {100 * $drop / $supply}] [expr {100 * $limit}]]
}
puts "ir_layers: results in [string map [list $root/ ""] $out]/layers.tsv"
if {$failed} {
  error "ir_layers: a drop is over its bound"
}
