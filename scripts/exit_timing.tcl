# ==========================================================================
# exit_timing.tcl
# Exit logic paths, recovery and clock skew at one corner
# ==========================================================================

set corner  $::env(MAU_CORNER)
set process [string toupper $corner]
set report  $::env(MAU_REPORT)

# --------------------------------------------------------------------------
# Libraries of this corner only
# --------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*]
  }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*]
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# The flow constraints time test_mode as an input against clk, so the
# asynchronous set pins that it drives get recovery and removal checks,
# which the sign-off modes hold constant by case analysis.
read_db $::env(MAU_DB)
read_spef [file rootname $::env(MAU_DB)].spef
set ::clock_tree_built 1
read_sdc $::env(MAU_ROOT)/constraints/mau_flow.sdc
set_propagated_clock [all_clocks]

# The flow constraints time test_mode against clk alone. It also sets the
# bridge's flops on pclk, so it is timed against pclk here as well, which
# gives those set pins their recovery and removal checks.
set_input_delay 0 -clock [get_clocks pclk] -add_delay [get_ports test_mode]

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_reset_sync|u_apb_bridge/u_reset_sync|u_apb_bridge/u_shifted_sync)/} $name]} continue
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend flops $name
  }
}
set flops [lsort $flops]
if {[llength $flops] == 0} {
  puts "FAIL  exit_timing: no flop of the exit logic in $::env(MAU_DB)"
  exit 1
}

set failed 0
set file [open $report w]
puts $file "# Corner $process, [file tail $::env(MAU_DB)], constraints mau_flow.sdc"
puts $file [format "%-52s %-8s %10s %10s %10s %10s %10s" Flop Check Slack Launch Capture Skew Other]

# The worst path of each kind at a flop, with the clock arrival at both
# ends, read from the report of that path. A path from a port has none. The report runs outside this
# procedure's scope, so its command is built here.
proc worst {kind pin path_delay} {
  set paths [find_timing_paths -$kind $pin -path_delay $path_delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set other [get_full_name [get_property $path [expr {$kind eq "from" ? "endpoint" : "startpoint"}]]]
  with_output_to_variable text [list report_checks -$kind $pin -path_delay $path_delay -format full_clock -digits 1]
  set edges {}
  set pins  {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      lappend edges $time
    } elseif {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+[\^v] \S+/CLK \(} $line -> time]} {
      lappend pins [list [llength $edges] $time]
    }
  }
  set launch  -
  set capture -
  foreach item $pins {
    lassign $item edge time
    if {$edge == 0} continue
    set latency [format %.1f [expr {$time - [lindex $edges [expr {$edge - 1}]]}]]
    if {$edge == 1 && [llength $edges] > 1} {
      set launch $latency
    } else {
      set capture $latency
    }
  }
  if {[string first / $other] < 0} {
    set launch  -
    set capture -
  }
  return [list $slack $launch $capture $other]
}

foreach flop $flops {
  set clock_pin [get_pins $flop/CLK]
  set rows {}
  foreach {kind check path_delay} {from setup max from hold min to setup max to hold min} {
    set pin [expr {$kind eq "from" ? $clock_pin : [get_pins $flop/D]}]
    lappend rows [list "$kind.$check" {*}[worst $kind $pin $path_delay]]
  }
  set set_pin [get_pins -quiet $flop/SETN]
  if {[llength $set_pin]} {
    lappend rows [list recovery {*}[worst to $set_pin max]]
    lappend rows [list removal  {*}[worst to $set_pin min]]
  }
  foreach row $rows {
    lassign $row check slack launch capture other
    if {$slack eq ""} {
      puts $file [format "%-52s %-8s %10s" $flop $check untimed]
      if {$check in {recovery removal}} {
        incr failed
      }
      continue
    }
    set skew [expr {[string is double -strict $launch] && [string is double -strict $capture] ? \
      [format %.1f [expr {$capture - $launch}]] : "-"}]
    puts $file [format "%-52s %-8s %10.1f %10s %10s %10s %s" $flop $check $slack $launch $capture $skew $other]
    if {$slack < 0} {
      incr failed
    }
  }
}
close $file

if {$failed} {
  puts "FAIL  exit_timing: $failed negative slacks at $process, see $report"
  exit 1
}
puts "PASS  exit_timing: [llength $flops] flops of the exit logic at $process, see $report"
