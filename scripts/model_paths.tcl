# ==========================================================================
# model_paths.tcl
# Worst paths of changed model arcs against changed nets
# ==========================================================================

proc fail {text} {
  puts "FAIL  model_paths: $text"
  exit 1
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

# With MAU_PATH_NETS the nets of each arc's paths go there and
# scripts/model_classes.py gives the verdict. A file left from an earlier
# run would pass for this run's, so it goes first.
set nets_file ""
if {[info exists ::env(MAU_PATH_NETS)] && $::env(MAU_PATH_NETS) ne ""} {
  set nets_file $::env(MAU_PATH_NETS)
  file delete -force $nets_file
}

foreach name {MAU_DB MAU_SPEF MAU_SDC MAU_CORNER MAU_ARCS MAU_CHANGED_NETS MAU_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set database $::env(MAU_DB)
set spef     $::env(MAU_SPEF)
set sdc      $::env(MAU_SDC)
set corner   $::env(MAU_CORNER)
set arcs     $::env(MAU_ARCS)
set changed  $::env(MAU_CHANGED_NETS)
set report   $::env(MAU_REPORT)

# The constraints are those that the models read: the resolved functional
# SDC without driving cells, <design>_func_model.sdc in the hand-off work
# folder. The hand-off SDC adds the clock port's driving cell to each arc.
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}

# Paths ranked below the worst are searched too: a changed net that slows a
# second path past the first moves the arc, and the new worst path may then
# miss the net.
set path_count 10
if {[info exists ::env(MAU_PATH_COUNT)]} {
  set path_count $::env(MAU_PATH_COUNT)
}

if {![string is integer -strict $path_count] || $path_count < 1} {
  fail "MAU_PATH_COUNT $path_count is not a positive whole number"
}
if {$corner ni {ss tt ff}} {
  fail "corner $corner is not ss, tt or ff"
}
foreach file [list $database $spef $sdc $arcs $changed] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# --------------------------------------------------------------------------
# Libraries of this corner only
# --------------------------------------------------------------------------

# One corner per session, as flow/timing_model.tcl writes each model.
set process [string toupper $corner]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*]
    if {[llength $files] != 1} {
      fail "[llength $files] libraries for $group $flavour $process in $lib_dir"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_db $database
read_spef $spef
read_sdc $sdc

# write_timing_model sets the port loads and derates aside while it times,
# so they are cleared here too and the paths are ranked on the model's
# delays. The port delays stay, since they make the port paths constrained.
unset_timing_derate
set_load 0 [all_outputs]

puts [format "model_paths: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# --------------------------------------------------------------------------
# Changed nets
# --------------------------------------------------------------------------

# The database escapes the brackets in internal net names and not in port
# net names, so a name not found is tried again without backslashes.
set file [open $changed r]
set names [split [read $file] "\n"]
close $file
set changed_nets [dict create]
set unknown {}
foreach name $names {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    set net [get_nets -quiet [string map {\\ ""} $name]]
  }
  if {[llength $net] != 1} {
    lappend unknown $name
    continue
  }
  dict set changed_nets [get_full_name $net] 1
}
if {[llength $unknown]} {
  fail "[llength $unknown] names in $changed are no net of the design, first: [lrange $unknown 0 4]"
}
puts "model_paths: [dict size $changed_nets] changed nets"

# --------------------------------------------------------------------------
# Arcs
# --------------------------------------------------------------------------

set columns {pin related_pin type sense when mode max_diff unit table old new note}
set file [open $arcs r]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
if {[lindex $lines 0] ne [join $columns ,]} {
  fail "$arcs does not start with the header of scripts/model_changes.py"
}
set rows {}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if {[llength $fields] != [llength $columns]} {
    fail "$arcs: unparsed line $line"
  }
  set row [dict create]
  foreach column $columns value $fields {
    dict set row $column $value
  }
  lappend rows $row
}

# Clock of each clock port
set port_clock [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clock [get_full_name $source] $clock
  }
}

proc port_clock {type pin port} {
  if {![dict exists $::port_clock $port]} {
    fail "$type arc of $pin: $port is not a clock port"
  }
  return [dict get $::port_clock $port]
}

proc pin_net {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return [sta::Term_net [sta::Pin_term $pin]]
  }
  return [sta::Pin_net $pin]
}

# Nets of the paths, start first
proc path_nets {paths} {
  set names {}
  foreach path $paths {
    if {$path eq "NULL"} continue
    foreach pin [lreverse [$path pins]] {
      set net [pin_net $pin]
      if {$net ne "NULL"} {
        lappend names [get_full_name $net]
      }
    }
  }
  return $names
}

# First changed net of a list, or "" where there is none
proc changed_net {names} {
  foreach name $names {
    if {[dict exists $::changed_nets $name]} {
      return $name
    }
  }
  return ""
}

# --------------------------------------------------------------------------
# Paths of each arc
# --------------------------------------------------------------------------

# Report header
set file [open $report w]
puts $file "# Worst paths of the arcs in [file tail $arcs], on [file tail $database] at $corner"
puts $file "# [dict size $changed_nets] changed nets from $changed, up to $path_count paths per arc and edge"
puts $file [format "%-16s %-8s %-20s %12s  %-4s  %s" "Pin" "Related" "Type" "Max diff" "Rank" "Result"]
set counts [dict create through 0 none 0 unchecked 0]
set arc_lines {}
foreach row $rows {
  set pin     [dict get $row pin]
  set related [dict get $row related_pin]
  set type    [dict get $row type]
  set verdict ""
  set rank    "-"
  set ranked  {}
  set nets    [dict create]

  # Setup, hold, clock-to-output and port-to-port arcs
  set delay ""
  set from_port ""
  set to_port ""
  set from_clock ""
  set to_clock ""
  switch -regexp -- $type {
    {^(setup|recovery)_}      { set delay max; set from_port $pin; set to_clock $related }
    {^(hold|removal)_}        { set delay min; set from_port $pin; set to_clock $related }
    {^(rising|falling)_edge$} { set delay max; set from_clock $related; set to_port $pin }
    {^combinational}          { set delay max; set from_port $related; set to_port $pin }
  }
  if {$delay ne ""} {
    foreach edge {rise fall} {
      set command [list find_timing_paths -path_delay $delay \
        -group_path_count $path_count -endpoint_path_count $path_count]
      if {$from_port ne ""} {
        lappend command -${edge}_from [get_ports $from_port]
      }
      if {$to_port ne ""} {
        lappend command -${edge}_to [get_ports $to_port]
      }
      if {$from_clock ne ""} {
        lappend command -from [port_clock $type $pin $from_clock]
      }
      if {$to_clock ne ""} {
        lappend command -to [port_clock $type $pin $to_clock]
      }

      # A search frees the path ends of the one before, so each end is
      # read through at once.
      set index 0
      foreach end [{*}$command] {
        incr index
        # The model takes the clock tree delay to the capturing register
        # off each check arc, so that tree is searched too.
        set paths [list [$end path]]
        if {$to_clock ne ""} {
          lappend paths [$end target_clk_path]
        }
        set names [path_nets $paths]
        foreach name $names {
          dict set nets $name 1
        }
        lappend ranked [list $index [get_full_name [get_property $end startpoint]] \
          [get_full_name [get_property $end endpoint]] [changed_net $names]]
      }
    }
  }

  # Clock tree arcs: latest or earliest clock pins
  if {$type in {max_clock_tree_path min_clock_tree_path}} {
    set clock [port_clock $type $pin $pin]
    set extreme [expr {$type eq "max_clock_tree_path" ? "max" : "min"}]
    set order [expr {$extreme eq "max" ? "-decreasing" : "-increasing"}]
    foreach edge {rise fall} {
      set sinks {}
      foreach sink [all_registers -clock_pins -clock $clock] {
        set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $sink] 0] $edge $extreme]
        if {$path ne "NULL"} {
          lappend sinks [list [$path arrival] $sink]
        }
      }
      set index 0
      foreach sink [lrange [lsort -real $order -index 0 $sinks] 0 [expr {$path_count - 1}]] {
        incr index
        set sink [lindex $sink 1]
        set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $sink] 0] $edge $extreme]
        set names [path_nets [list $path]]
        foreach name $names {
          dict set nets $name 1
        }
        lappend ranked [list $index $pin [get_full_name $sink] [changed_net $names]]
      }
    }
  }

  # Pin capacitance: the net on the port
  if {[string match *capacitance $type]} {
    set port_pin [sta::find_pin $pin]
    if {$port_pin eq "NULL"} {
      fail "capacitance of $pin: no such port"
    }
    set net [pin_net $port_pin]
    set name [expr {$net eq "NULL" ? "" : [get_full_name $net]}]
    if {$name ne ""} {
      dict set nets $name 1
    }
    set verdict [expr {$name ne "" && [dict exists $changed_nets $name] ? "through changed net $name" : "no changed net"}]
  }

  # Verdict
  if {$verdict eq "" && [llength $ranked]} {
    set ranked [lsort -integer -index 0 $ranked]
    lassign [lindex $ranked 0] index start end
    set verdict "no changed net (worst $start to $end)"
    foreach path $ranked {
      lassign $path index start end net
      if {$net ne ""} {
        set verdict "through changed net $net ($start to $end)"
        set rank $index
        break
      }
    }
  } elseif {$verdict eq "" && ($delay ne "" || [string match *_clock_tree_path $type])} {
    set verdict "no path"
  } elseif {$verdict eq ""} {
    set verdict "not a timing arc"
  }

  if {[string match "through*" $verdict]} {
    set class through
  } elseif {[string match "no changed net*" $verdict]} {
    set class none
  } else {
    set class unchecked
  }
  dict incr counts $class
  # Report line
  set difference [dict get $row max_diff]
  if {$difference ne ""} {
    set difference "$difference [dict get $row unit]"
  } else {
    set difference [dict get $row note]
  }
  puts $file [format "%-16s %-8s %-20s %12s  %-4s  %s" $pin [expr {$related eq "" ? "-" : $related}] \
    $type $difference $rank $verdict]
  set fields {}
  foreach column {pin related_pin type sense when mode} {
    lappend fields [dict get $row $column]
  }
  lappend fields $difference $class $verdict [join [lsort [dict keys $nets]] " "]
  lappend arc_lines [join $fields \t]
}

# Summary
set total [llength $rows]
set summary "[dict get $counts through] of $total differing arcs through changed nets, [dict get $counts none] through none, [dict get $counts unchecked] without a path or not a timing arc"
puts $file "# $summary"
close $file

# Nets of each arc's paths, renamed into place when complete
if {$nets_file ne ""} {
  set partial $nets_file.partial
  set file [open $partial w]
  fconfigure $file -translation lf
  puts $file "#arcs\t[file normalize $arcs]"
  puts $file "#database\t[file normalize $database]"
  puts $file "#spef\t[file normalize $spef]"
  puts $file "#changed\t[file normalize $changed]"
  puts $file "#corner\t$corner"
  puts $file [join {pin related_pin type sense when mode difference class result nets} \t]
  foreach line $arc_lines {
    puts $file $line
  }
  puts $file "#end\t[llength $arc_lines]"
  close $file
  file rename -force $partial $nets_file
  puts "model_paths: $summary, see $report; nets of the paths in $nets_file"
} elseif {$total == 0} {
  puts "PASS  model_paths: $arcs lists no differing arc"
} elseif {[dict get $counts through] == $total} {
  puts "PASS  model_paths: $summary, see $report"
} else {
  puts "FAIL  model_paths: $summary, see $report"
  exit 1
}
