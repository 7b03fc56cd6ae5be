# ==========================================================================
# enable_paths.tcl
# Macro enables through their test-mode gates, by mode
# ==========================================================================

set root     $::env(MAU_ROOT)
set database $::env(MAU_DB)
set mode     $::env(MAU_MODE)
set report   $::env(MAU_REPORT)

foreach file [list $database [file rootname $database].spef $root/constraints/mau_$mode.sdc] {
  if {![file isfile $file]} {
    error "enable_paths: $file is missing"
  }
}

source $root/flow/corners.tcl

read_db $database
read_spef -corner slow [file rootname $database].spef
read_spef -corner fast [file rootname $database].spef
set ::clock_tree_built 1
read_sdc $root/constraints/mau_$mode.sdc
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Enable pins
# --------------------------------------------------------------------------

set pins {}
foreach macro [get_cells -hierarchical *u_macro] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin name] in {ce_in ren_in wen_in}} {
      lappend pins $pin
    }
  }
}
if {[llength $pins] != 24} {
  error "enable_paths: [llength $pins] enable pins found, 24 expected"
}

# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------

# In func each enable must be driven by its spare gate and timed.
# In shift test_mode is 1, so each must be a constant 0 with no path.
set file [open $report w]
puts $file [format "%-36s %-8s %10s %10s  %s" "Pin" "Value" "Setup SS" "Hold FF" "Gate"]
set failed 0
foreach pin $pins {
  set name  [get_full_name $pin]
  set value [sta::pin_sim_logic_value $pin]
  set gate  "-"
  set setup_slack "none"
  set hold_slack  "none"

  # A search frees the path ends of the one before, so each slack is read
  # at once.
  set setup [find_timing_paths -to $pin -path_delay max -scenes slow]
  if {[llength $setup]} {
    set setup_slack [format %.1f [get_property [lindex $setup 0] slack]]
  }
  set hold [find_timing_paths -to $pin -path_delay min -scenes fast]
  if {[llength $hold]} {
    set hold_slack [format %.1f [get_property [lindex $hold 0] slack]]
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] == 1} {
    set gate [get_full_name [get_cells -of_objects $drivers]]
  }
  if {$mode eq "func"} {
    set ok [expr {[string match spare_* $gate] && $setup_slack ne "none" && $hold_slack ne "none" && $setup_slack >= 0 && $hold_slack >= 0}]
  } else {
    set ok [expr {$value eq "0" && $setup_slack eq "none" && $hold_slack eq "none"}]
  }
  if {!$ok} {
    incr failed
  }
  puts $file [format "%-36s %-8s %10s %10s  %s%s" $name $value $setup_slack $hold_slack $gate [expr {$ok ? "" : "  FAIL"}]]
}
close $file

if {$mode eq "func"} {
  set rule "driven by their spare gate and timed with positive slack"
} else {
  set rule "a constant 0 with no timing path"
}
if {$failed} {
  puts "FAIL  enable_paths: $failed of [llength $pins] enable pins are not $rule in $mode, see $report"
  exit 1
}
puts "PASS  enable_paths: [llength $pins] of [llength $pins] enable pins are $rule in $mode"
