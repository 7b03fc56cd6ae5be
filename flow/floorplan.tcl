# ==========================================================================
# floorplan.tcl
# Outline, zones, macros, ports and taps of mau
# ==========================================================================

set root     $::env(MAU_ROOT)
set results  $::env(MAU_RESULTS)
set reports  $::env(MAU_REPORTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

source $root/flow/setup.tcl

read_verilog $results/1_synth.v
link_design mau

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

source $root/flow/scan.tcl
scan_replace_flops $results/1_synth.v $reports/2_floorplan_scan_excluded.rpt

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is that of release 1.0, which later releases keep with its
# pins and macro places. Sized then for the cells and macros at 52% of the
# core plus the keep-out, rounded up to whole sites and rows, it must still
# hold the cells at 52% within one point.
set keepout_size 24.0
set utilization  0.52
set width        182.736
set height       146.88
set filled [expr {($cell_area + $macro_area) / ($width * $height - $keepout_size * $keepout_size)}]
if {abs($filled - $utilization) > 0.01} {
  error [format "floorplan: the cells fill %.1f%% of the outline of release 1.0" [expr {100 * $filled}]]
}

# Two facing pairs and their halos must fit in 0.58 W, and the working-bank
# column (4 x 33.6 um and its gaps) needs at least 138 um of height.
set bank_width   16.72
set bank_height  21.60
set channel      16.0
set halo         1.08
set pair_width   [expr {2 * $bank_width + $channel}]
if {0.58 * $width < 2 * $pair_width + 3 * $halo || $height < 138.24} {
  error "floorplan: the bank pairs or the working-bank column do not fit"
}
set aspect [expr {$width / $height}]
if {$aspect < 1.0 || $aspect > 1.4} {
  error "floorplan: aspect ratio [format %.2f $aspect] is outside 1.0 to 1.4"
}

set margin 2.16
set core_x $margin
set core_y $margin
set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $width}] [expr {$core_y + $height}]] \
  -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
setup_design

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.0f um2), aspect %.2f, filled %.1f%%" \
  $cell_area $macro_area $width $height [expr {$width * $height}] $aspect [expr {100 * $filled}]]

# --------------------------------------------------------------------------
# Keep-out
# --------------------------------------------------------------------------

# Centred north to south, a third of the way in from the west edge. Rows are
# split around it, cells are kept out by a hard blockage and routing on M1
# to M7 by obstructions, so that M8 and M9 pass over.
set keepout_x [expr {round(($core_x + $width / 3.0 - $keepout_size / 2) / 0.054) * 0.054}]
set keepout_y [expr {round(($core_y + $height / 2.0 - $keepout_size / 2) / 0.27) * 0.27}]
set keepout [list \
  [expr {round($keepout_x * $dbu)}] \
  [expr {round($keepout_y * $dbu)}] \
  [expr {round(($keepout_x + $keepout_size) * $dbu)}] \
  [expr {round(($keepout_y + $keepout_size) * $dbu)}]]

odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Rows that touch the keep-out are split too, since their rails on its edge
# are cut with M1.
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $keepout_y1 || [$box yMin] > $keepout_y2} continue
  set site      [$row getSite]
  set site_step [$row getSpacing]
  set name      [$row getName]
  set origin_y  [$box yMin]
  set orient    [$row getOrient]
  set west_sites [expr {($keepout_x1 - [$box xMin]) / $site_step}]
  set east_start [expr {[$box xMin] + int(ceil(double($keepout_x2 - [$box xMin]) / $site_step)) * $site_step}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_step}]
  set west_x [$box xMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $site $west_x     $origin_y $orient HORIZONTAL $west_sites $site_step
  odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_step
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set operand_banks {}
set working_banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64    { lappend operand_banks $inst }
    fakeregfile_128x64 { lappend working_banks $inst }
  }
}
if {[llength $operand_banks] != 16 || [llength $working_banks] != 4} {
  error "floorplan: found [llength $operand_banks] operand banks and [llength $working_banks] working banks"
}

# Operand banks. Thread t owns banks 2t and 2t+1, taken from the last number
# in the instance path. Each pair is mirrored so that both pin edges face its
# 16 um channel: the even bank west (MY, pins east), the odd bank east (R0).
# Threads 0 to 3 lie south of the keep-out and 4 to 7 north, inner row first.
set pair_slack [expr {0.58 * $width - 2 * $pair_width}]
set pair_x [list $core_x [expr {$core_x + $pair_width + $pair_slack / 2}]]
set row_gap 4.32
set row_y [list \
  [expr {$core_y + $bank_height + $row_gap}] \
  $core_y \
  [expr {$core_y + $height - 2 * $bank_height - $row_gap}] \
  [expr {$core_y + $height - $bank_height}]]

foreach inst $operand_banks {
  if {![regexp {(\d+)\D*$} [file dirname [string map {\\ ""} [$inst getName]]] -> bank]} {
    error "floorplan: no bank number in [$inst getName]"
  }
  set thread [expr {$bank / 2}]
  set x [lindex $pair_x [expr {$thread % 2}]]
  set y [lindex $row_y [expr {$thread / 2}]]
  if {$bank % 2 == 0} {
    place_fixed $inst [expr {round($x / 0.054) * 0.054}] $y MY
  } else {
    set x [expr {ceil(($x + $bank_width + $channel) / 0.054) * 0.054}]
    place_fixed $inst $x $y R0
  }
}

# Working banks. One column in 0.58 to 0.64 W, mirrored so that the pins face
# the array to the east. A and B sit mid-height where the load lanes arrive,
# N south and T north beside the array's ends.
set column_width [expr {0.06 * $width}]
set column_x [expr {round(($core_x + 0.58 * $width + ($column_width - 8.36) / 2) / 0.054) * 0.054}]
set column_gap [expr {($height - 4 * 33.6) / 5}]
set slot [dict create n 0 a 1 b 2 t 3]
set named {}
foreach inst $working_banks {
  lappend named [list [string map {\\ ""} [$inst getName]] $inst]
}
set position 0
foreach entry [lsort -index 0 $named] {
  lassign $entry name inst
  set wrapper [file tail [file dirname $name]]
  if {[regexp -nocase {(?:^|[^a-z])([abnt])(?:[^a-z]|$)} $wrapper -> letter]} {
    set index [dict get $slot [string tolower $letter]]
  } else {
    set index $position
  }
  set y [expr {$core_y + $column_gap + $index * (33.6 + $column_gap)}]
  place_fixed $inst $column_x [expr {round($y / 2.16) * 2.16}] MY
  incr position
}

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------

# Bits of each named port in index order, found by query
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^${name}(\\\[(\\d+)\\\])?$" [$bterm getName] -> - index]} {
        lappend matched [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
      }
    }
    if {![llength $matched]} {
      error "floorplan: no port $name"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# Spread ports evenly between two points of an edge, on the layer's tracks
proc place_edge {ports edge start end} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set step  [expr {($end - $start) / [llength $ports]}]
  set index 0
  foreach port $ports {
    set along [expr {$start + ($index + 0.5) * $step}]
    set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
    switch $edge {
      south { place_pin -pin_name $port -layer M5 -location [list $along 0] -pin_size {0.024 0.24} -force_to_die_boundary }
      north { place_pin -pin_name $port -layer M5 -location [list $along [expr {[$die yMax] / double($dbu)}]] -pin_size {0.024 0.24} -force_to_die_boundary }
      east  { place_pin -pin_name $port -layer M4 -location [list [expr {[$die xMax] / double($dbu)}] $along] -pin_size {0.24 0.024} -force_to_die_boundary }
    }
    incr index
  }
}

# South: core port between 0.55 W and 0.85 W, over its registers. The clock
# enters mid-span, nearest the array.
set south [port_bits {req_valid req_thread req_addr req_data req_ready clk rst_n rsp_valid rsp_thread rsp_data}]
place_edge $south south [expr {$core_x + 0.55 * $width}] [expr {$core_x + 0.85 * $width}]

# East: interrupts and APB, beside the control zone
set east [port_bits {irq pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr}]
place_edge $east east [expr {$core_y + 0.15 * $height}] [expr {$core_y + 0.85 * $height}]

# North: test controls mid-edge, scan ports spread until the chains are
# stitched and each moves above its chain's ends
set north [concat [port_bits {test_mode scan_en}] [port_bits {scan_in scan_out}]]
place_edge [lrange $north 0 1] north [expr {$core_x + 0.48 * $width}] [expr {$core_x + 0.52 * $width}]
place_edge [lrange $north 2 end] north [expr {$core_x + 0.05 * $width}] [expr {$core_x + 0.95 * $width}]

set placed [expr {[llength $south] + [llength $east] + [llength $north]}]
if {$placed != [llength [$block getBTerms]]} {
  error "floorplan: $placed of [llength [$block getBTerms]] ports placed"
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# Rows are cut 1.08 um around each macro, which is the macros' halo.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $halo \
  -halo_width_y   $halo

report_design_area
write_db $results/2_floorplan.odb
