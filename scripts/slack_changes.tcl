# ==========================================================================
# slack_changes.tcl
# Worst slack and path nets of every endpoint
# ==========================================================================

set root     $::env(MAU_ROOT)
set database $::env(MAU_DB)
set mode     $::env(MAU_MODE)
set out      $::env(MAU_SLACKS)
set spef     [file rootname $database].spef

foreach file [list $database $spef $root/constraints/mau_$mode.sdc] {
  if {![file isfile $file]} {
    error "slack_changes: $file is missing"
  }
}

# --------------------------------------------------------------------------
# Final layout in one mode
# --------------------------------------------------------------------------

source $root/flow/corners.tcl

read_db $database
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $root/constraints/mau_$mode.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Worst slack
# --------------------------------------------------------------------------

# Timing is updated here, before the reference pins' arrivals are read.
set worst(setup) [sta::worst_slack -scene slow -max]
set worst(hold)  [sta::worst_slack -scene fast -min]

# --------------------------------------------------------------------------
# Path nets
# --------------------------------------------------------------------------

# A top-level port has no net of its own in the timing graph; the pin next
# to it on the path carries the port's net.
proc pin_nets {pins} {
  set found [dict create]
  foreach pin $pins {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set found [get_full_name $net] 1
    }
  }
  return [dict keys $found]
}

# The port budgets are set against a register's clock pin chosen by
# /opt/signoff/sdc.tcl. An output port's capture path runs to that pin, but
# an input port's path starts at the port, so the reference pin's clock nets
# are added for every input port that has such a budget.
set reference_nets [dict create]
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock label
  set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex max]
  if {$path eq "NULL"} {
    error "slack_changes: no clock arrival at the reference pin $label"
  }
  dict lappend reference_nets $clock {*}[pin_nets [$path pins]]
  lappend references [list $clock $label]
}
set referenced_ports [dict create]
if {[info exists ::clock_arrival::referenced]} {
  set referenced_ports $::clock_arrival::referenced
}

# --------------------------------------------------------------------------
# Worst path of each endpoint
# --------------------------------------------------------------------------

# An endpoint can end paths of several groups, such as its clock's and a
# set_max_delay, so the worst of them is kept. A search frees the path ends
# of the one before, so each check's rows are taken before the next search.
# The launch and capture clock nets are kept with the path's, because a
# rerouted clock net moves the slack as much as a data net does.
proc worst_paths {check scene delay} {
  global rows reference_nets referenced_ports
  set ends [find_timing_paths -path_delay $delay -scenes $scene \
              -group_path_count 10000000 -endpoint_path_count 1]
  set worst [dict create]
  foreach end $ends {
    set name [get_full_name [$end pin]]
    if {![dict exists $worst $name] || [$end slack] < [[dict get $worst $name] slack]} {
      dict set worst $name $end
    }
  }

  dict for {name end} $worst {
    set pins [[$end path] pins]
    set start [get_property $end startpoint]
    set split [lsearch -exact $pins $start]
    if {$split < 0} {
      set split [expr {[llength $pins] - 1}]
    }
    set data_nets [pin_nets [lrange $pins 0 $split]]
    set clock_nets [pin_nets [lrange $pins [expr {$split + 1}] end]]
    set capture [$end target_clk_path]
    if {$capture ne "NULL"} {
      lappend clock_nets {*}[pin_nets [$capture pins]]
    }
    set launch_clock [get_property $end startpoint_clock]
    if {[dict exists $referenced_ports $start] && $launch_clock ni {"" NULL}} {
      set clock [get_name $launch_clock]
      if {[dict exists $reference_nets $clock]} {
        lappend clock_nets {*}[dict get $reference_nets $clock]
      }
    }
    set clock_nets [lsort -unique $clock_nets]
    dict set rows $check $name [list [sta::time_sta_ui [$end slack]] [$end check_role] \
      [get_full_name $start] [join $data_nets " "] [join $clock_nets " "]]
  }
}

set rows [dict create setup {} hold {}]
worst_paths setup slow max
worst_paths hold fast min

# --------------------------------------------------------------------------
# Cross-check
# --------------------------------------------------------------------------

foreach check {setup hold} {
  set lowest ""
  dict for {name row} [dict get $rows $check] {
    if {$lowest eq "" || [lindex $row 0] < $lowest} {
      set lowest [lindex $row 0]
    }
  }
  if {$lowest eq "" || abs($lowest - $worst($check)) > 1e-3} {
    error "slack_changes: worst $check slack over the endpoints is '$lowest', the timer gives $worst($check)"
  }
}

# --------------------------------------------------------------------------
# Dump
# --------------------------------------------------------------------------

# Endpoints without a constrained path, such as macro enables held by a
# case value, are listed with slack none.
set endpoints [lmap pin [sta::endpoints] {get_full_name $pin}]
foreach check {setup hold} {
  lappend endpoints {*}[dict keys [dict get $rows $check]]
}
set endpoints [lsort -unique $endpoints]

# The dump is written under a temporary name and renamed at the end, so a
# session that stops halfway leaves no file that reads as complete.
set partial $out.partial
set channel [open $partial w]
fconfigure $channel -buffering full -buffersize 1048576 -translation lf
puts $channel "#database\t[file normalize $database]"
puts $channel "#spef\t[file normalize $spef]"
puts $channel "#mode\t$mode"
puts $channel "#scenes\tsetup slow\thold fast"
puts $channel [format "#worst\t%.4f\t%.4f" $worst(setup) $worst(hold)]
foreach reference $references {
  puts $channel "#reference\t[join $reference \t]"
}
puts $channel "#endpoints\t[llength $endpoints]"
puts $channel [join {check endpoint slack role startpoint data_nets clock_nets} \t]
set written 0
foreach check {setup hold} {
  set checked [dict get $rows $check]
  foreach name $endpoints {
    if {[dict exists $checked $name]} {
      lassign [dict get $checked $name] slack role start data_nets clock_nets
      puts $channel [join [list $check $name [format %.4f $slack] $role $start \
        [expr {$data_nets eq "" ? "-" : $data_nets}] [expr {$clock_nets eq "" ? "-" : $clock_nets}]] \t]
    } else {
      puts $channel [join [list $check $name none - - - -] \t]
    }
    incr written
  }
}
puts $channel "#end\t$written"
close $channel
file rename -force $partial $out

puts [format "slack_changes: %s %s, %d endpoints, worst setup %.1f ps at slow, worst hold %.1f ps at fast" \
  [file tail $database] $mode [llength $endpoints] $worst(setup) $worst(hold)]
