# ==========================================================================
# context_extract.tcl
# Extraction of a final database with listed supply shapes added or removed
# ==========================================================================
#
# MAU_DB      final database
# MAU_SHAPES  shape list of context_caps.py shapes
# MAU_MODE    add: draw each shape as a supply stripe; remove: delete the
#             supply box that equals each shape
# MAU_SPEF    SPEF to write
#
# The extraction is that of flow/finish.tcl, so an unchanged database gives
# its SPEF again.

proc fail {text} {
  puts "FAIL  context_extract: $text"
  exit 1
}

foreach name {MAU_DB MAU_SHAPES MAU_MODE MAU_SPEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MAU_MODE)
if {$mode ni {add remove}} {
  fail "MAU_MODE is $mode, not add or remove"
}
foreach name {MAU_DB MAU_SHAPES} {
  if {![file isfile $::env($name)]} {
    fail "$::env($name) is missing"
  }
}
if {[catch {read_db $::env(MAU_DB)} message]} {
  fail "$::env(MAU_DB): $message"
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# --------------------------------------------------------------------------
# Shapes
# --------------------------------------------------------------------------

set channel [open $::env(MAU_SHAPES) r]
set listed 0
set done 0
set ended -1
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set fields [split $line \t]
  if {[lindex $fields 0] eq "#end"} {
    set ended [lindex $fields 1]
    continue
  }
  if {[string index $line 0] eq "#" || [lindex $fields 0] eq "net"} {
    continue
  }
  if {[llength $fields] != 6} {
    fail "$::env(MAU_SHAPES):$number: cannot read '$line'"
  }
  lassign $fields name layer_name x0 y0 x1 y1
  incr listed
  set net [$block findNet $name]
  set layer [$tech findLayer $layer_name]
  if {$net eq "NULL" || $layer eq "NULL"} {
    fail "$::env(MAU_SHAPES):$number: no net $name or layer $layer_name"
  }
  if {[$net getSigType] ni {POWER GROUND}} {
    fail "$::env(MAU_SHAPES):$number: $name is not a supply net"
  }
  if {$mode eq "add"} {
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    incr done
    continue
  }
  set found 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer
          && [$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
        odb::dbSBox_destroy $box
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    fail "$::env(MAU_SHAPES):$number: $name has no box $layer_name $x0 $y0 $x1 $y1"
  }
  incr done
}
close $channel
if {$ended != $listed} {
  fail "$::env(MAU_SHAPES): $listed shapes read, the end line gives $ended"
}
puts "context_extract: $mode $done of $listed supply shapes"

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(MAU_SPEF).partial
file rename -force $::env(MAU_SPEF).partial $::env(MAU_SPEF)
puts "context_extract: wrote $::env(MAU_SPEF)"
