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

set block [ord::get_db_block]
set flops {}
foreach pattern {u_reset_sync/* u_apb_bridge/u_reset_sync/* u_apb_bridge/u_shifted_sync/*} {
  foreach inst [get_cells -quiet $pattern] {
    if {[get_property [get_lib_cells -of_objects $inst] is_sequential]} {
      lappend flops [get_full_name $inst]
    }
  }
}
if {[llength $flops] == 0} {
  puts "FAIL  exit_timing: no flop of the exit logic in $::env(MAU_DB)"
  exit 1
}

set failed 0
set file [open $report w]
puts $file "# Corner $process, [file tail $::env(MAU_DB)], constraints mau_flow.sdc"
puts $file [format "%-52s %-8s %10s %10s %10s %10s %10s" Flop Check Slack Launch Capture Skew Other]

# The worst path of each kind at a flop, with the clock network delay at
# both ends, read from the expanded report of that path
proc worst {kind pin path_delay} {
  set paths [find_timing_paths -$kind $pin -path_delay $path_delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return {}
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set other [get_full_name [get_property $path [expr {$kind eq "from" ? "endpoint" : "startpoint"}]]]
  with_output_to_variable text {
    report_checks -$kind $pin -path_delay $path_delay -format full_clock_expanded -digits 1
  }
  set delays [regexp -all -inline {clock network delay \(propagated\)\s+([-0-9.]+)} $text]
  set launch  [expr {[llength $delays] >= 2 ? [lindex $delays 1] : "-"}]
  set capture [expr {[llength $delays] >= 4 ? [lindex $delays 3] : "-"}]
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
