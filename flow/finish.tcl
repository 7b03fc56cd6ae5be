# ==========================================================================
# finish.tcl
# Fill, layout views, extraction and final timing of mau
# ==========================================================================

set root     $::env(MAU_ROOT)
set results  $::env(MAU_RESULTS)
set reports  $::env(MAU_REPORTS)

# A run without MAU_MODE writes the layout and its parasitics. Each timing
# mode then needs a session of its own, because OpenSTA can't replace the
# port delays that an SDC sets against a reference pin.
set mode ""
if {[info exists ::env(MAU_MODE)]} {
  set mode $::env(MAU_MODE)
}

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

source $root/flow/corners.tcl

if {$mode eq ""} {

  # ------------------------------------------------------------------------
  # Fill
  # ------------------------------------------------------------------------

  read_db $results/5_eco.odb

  # Fillers only: decap after routing can break spacing to the wires, and
  # the static drop needs none. Each flavour takes its own filler, since
  # the implant layers differ.
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose

  global_connect

  # The spare clusters are created after the grid and are do-not-touch, which
  # global_connect passes over, so their supply pins are tied here by hand.
  set block [ord::get_db_block]
  set supply(POWER)  [$block findNet VDD]
  set supply(GROUND) [$block findNet VSS]
  set tied 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {($kind ne "POWER" && $kind ne "GROUND") || [$iterm getNet] ne "NULL"} continue
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect $supply($kind)
      $inst setDoNotTouch $held
      incr tied
    }
  }
  puts "finish: $tied supply pins tied by hand"
  report_design_area

  # ------------------------------------------------------------------------
  # Hold buffers
  # ------------------------------------------------------------------------

  # Repair names each hold buffer hold<n> inside the module of its load. The
  # buffers ahead of an SRAM input are found back from the pin through
  # buffers, delay cells and inverters. A buffer ahead of a fanout serves several pins,
  # so buffers are counted once, and by the pair of operand banks it serves.
  set block [ord::get_db_block]
  set hold_pattern {(^|/)hold[0-9]+$}
  set hold_total 0
  foreach inst [$block getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} {
      incr hold_total
    }
  }
  set macro_inputs 0
  set macro_worst 0
  set macro_buffers [dict create]
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pair ""
    if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      set pair [expr {$bank / 2}]
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      incr macro_inputs
      set chain 0
      set driver [[$iterm getNet] getFirstOutput]
      while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
        set name [[$driver getInst] getName]
        if {[regexp $hold_pattern $name]} {
          incr chain
          dict set macro_buffers $name 1
          if {$pair ne ""} {
            dict set pairs $pair $name 1
          }
        }
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      }
      set macro_worst [expr {max($macro_worst, $chain)}]
    }
  }
  set file [open $reports/6_final_hold_buffers.rpt w]
  puts $file [format "%-40s %8d" "Hold buffers" $hold_total]
  puts $file [format "%-40s %8d" "SRAM inputs" $macro_inputs]
  puts $file [format "%-40s %8d" "Hold buffers at SRAM inputs" [dict size $macro_buffers]]
  puts $file [format "%-40s %8d" "Most ahead of one SRAM input" $macro_worst]
  foreach pair [lsort -integer [dict keys $pairs]] {
    puts $file [format "%-40s %8d" "Hold buffers at the banks of thread $pair" [dict size [dict get $pairs $pair]]]
  }
  close $file

  source $root/flow/density.tcl
  write_density_report $reports/6_final_density.rpt

  # ------------------------------------------------------------------------
  # Layout views
  # ------------------------------------------------------------------------

  # Extraction drops the router's patches, so both views are written first.
  write_db  $results/6_final.odb
  write_def $results/6_final.def

  # The platform's layer map with this design's LEFs. KLayout reads a
  # relative LEF path from the DEF's folder and drops unresolved vias with
  # only a warning, so the paths are absolute.
  set lefs [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_128x64.lef \
    $platform/lef/fakeregfile_128x64.lef]
  set file [open $platform/KLayout/asap7.lyt r]
  set technology [read $file]
  close $file
  set entries ""
  foreach lef $lefs {
    append entries "<lef-files>[file normalize $lef]</lef-files>"
  }
  regsub {<lef-files>.*?</lef-files>} $technology $entries technology
  set file [open $results/6_final.lyt w]
  puts -nonewline $file $technology
  close $file

  # Neither SRAM ships a layout, so their cells may stay empty.
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  exec -ignorestderr klayout -zz \
    -rd design_name=mau \
    -rd in_def=$results/6_final.def \
    -rd in_files=[join [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]] \
    -rd seal_file= \
    -rd out_file=$results/6_final.gds \
    -rd tech_file=$results/6_final.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

  # ------------------------------------------------------------------------
  # Extraction
  # ------------------------------------------------------------------------

  # ASAP7 has one set of extraction rules, so one SPEF serves both corners.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/6_final.spef

  # ------------------------------------------------------------------------
  # Picture
  # ------------------------------------------------------------------------

  # Routing on M2 to M7 over the macros' outlines, without fill and supplies
  proc save_picture {} {
    gui::fit
    gui::set_display_controls "*"                    visible false
    gui::set_display_controls "Instances/Macro"      visible true
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Layers/*"             visible true
    gui::set_display_controls "Layers/M1"            visible false
    gui::set_display_controls "Layers/V1"            visible false
    gui::set_display_controls "Nets/*"               visible true
    gui::set_display_controls "Nets/Power"           visible false
    gui::set_display_controls "Nets/Ground"          visible false
    gui::set_display_controls "Shape Types/*"        visible true
    gui::set_display_controls "Misc/Scale bar"       visible true
    save_image -width 800 $::env(MAU_RESULTS)/6_final.png
  }
  gui::show save_picture false

} else {

  # ------------------------------------------------------------------------
  # Timing of one mode
  # ------------------------------------------------------------------------

  read_db $results/6_final.odb
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # The SPEF is read for each corner, and before the SDC, so that the port
  # budgets take the extracted mean arrival.
  foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
  }
  set ::clock_tree_built 1
  read_sdc $root/constraints/mau_$mode.sdc
  set_propagated_clock [all_clocks]

  set report $reports/6_final_$mode.rpt
  set file [open $report w]
  foreach corner {slow fast} {
    set line [format "%-6s %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $mode $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    puts $line
    puts $file $line
  }
  close $file

  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} >> $report
    report_checks -scenes $corner -path_delay min -group_path_count 10 -digits 1 >> $report
    report_clock_skew -scenes $corner -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
