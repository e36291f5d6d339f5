# ============================================================================
# check_handoff_lef.tcl : block LEF against the seven-metal technology
# ============================================================================
# Usage: TPE_TECH_LEF=tech.lef TPE_LEF=tpe.lef TPE_PINS=pins.txt openroad -no_init -exit scripts/check_handoff_lef.tcl
# Writes each pin of the block with its use to TPE_PINS for the Liberty check.

read_lef $::env(TPE_TECH_LEF)
read_lef $::env(TPE_LEF)

set db   [ord::get_db]
set tech [$db getTech]

proc fail {reason} {
  puts "FAIL $reason"
  exit 1
}

# ----------------------------------------------------------------------------
# Layers up to M7
# ----------------------------------------------------------------------------

# The derived technology keeps V9 and Pad above M7, so a layer known to the
# technology is not enough. Layers are numbered in technology order.
set top_layer [$tech findLayer M7]
if {$top_layer eq "NULL"} { fail "technology: no layer M7 in $::env(TPE_TECH_LEF)" }
set top_number [$top_layer getNumber]

# ----------------------------------------------------------------------------
# Macro
# ----------------------------------------------------------------------------

set master [$db findMaster tpe]
if {$master eq "NULL"} { fail "macro: no macro tpe in $::env(TPE_LEF)" }
set class [$master getType]
if {$class ne "BLOCK"} { fail "macro: tpe is CLASS $class, not BLOCK" }

set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Pins and their layers
# ----------------------------------------------------------------------------

set layers {}
set signal_count 0
set pin_lines {}
array set supply {}

foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use  [$mterm getSigType]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} { continue }
      incr shapes
      dict set layers [$layer getName] [$layer getNumber]
    }
  }
  if {$shapes == 0} { fail "pins: $name has no shape" }
  if {$use eq "POWER" || $use eq "GROUND"} {
    set supply($name) $use
  } else {
    incr signal_count
  }
  lappend pin_lines "$name $use"
}

if {$signal_count == 0} { fail "pins: tpe has no signal pins" }
if {![info exists supply(VDD)] || $supply(VDD) ne "POWER"}  { fail "pins: no VDD pin of USE POWER" }
if {![info exists supply(VSS)] || $supply(VSS) ne "GROUND"} { fail "pins: no VSS pin of USE GROUND" }

foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} { dict set layers [$layer getName] [$layer getNumber] }
}

set used  {}
set above {}
foreach {name number} [lsort -integer -stride 2 -index 1 $layers] {
  lappend used $name
  if {$number > $top_number} { lappend above $name }
}
if {[llength $above] > 0} { fail "layers: tpe uses [join $above {, }] above M7" }

# ----------------------------------------------------------------------------
# Pin list for the Liberty check
# ----------------------------------------------------------------------------

set out [open $::env(TPE_PINS) w]
puts $out [join [lsort $pin_lines] \n]
close $out

puts "LOAD lef: macro tpe, CLASS BLOCK, $width x $height um, [llength $pin_lines] pins ($signal_count signal), layers [join $used { }]"
puts "DONE lef"
