# ============================================================================
# pins.tcl : port placement on the south, west and north edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# Places the pins evenly from low to high on the tracks of one layer, with a
# pitch that is a whole number of tracks.
proc place_pin_row {names layer side low high} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set grid  [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set along [expr {$side in {south north} ? [$grid getGridX] : [$grid getGridY]}]
  set tracks [lsort -integer [lmap track $along {
    expr {$track >= $low * $dbu && $track <= $high * $dbu ? $track : [continue]}
  }]]

  set count [llength $names]
  set step [expr {([llength $tracks] - 1) / ($count - 1)}]
  if {$step < 2} { error "$count pins do not fit on the $side edge between $low and $high" }
  set first [expr {(([llength $tracks] - 1) - ($count - 1) * $step) / 2}]

  set die  [$block getDieArea]
  set size [expr {$side in {south north} ? {0.024 0.288} : {0.288 0.024}}]
  set index $first
  foreach name $names {
    set track [expr {[lindex $tracks $index] / double($dbu)}]
    switch $side {
      south { set location [list $track [expr {[$die yMin] / double($dbu) + 0.144}]] }
      north { set location [list $track [expr {[$die yMax] / double($dbu) - 0.144}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu) + 0.144}] $track] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $step
  }
}

proc bus_bits {name width} {
  if {$width == 1} { return [list $name] }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# ----------------------------------------------------------------------------
# South: flow engine interfaces in the engine's port order
# ----------------------------------------------------------------------------

set south_pins {}
set port_list [open $::env(TPE_ENGINE_PORTS)]
foreach line [split [read $port_list] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*(\S+)\s+(input|output)\s+(\d+)\s+(\S+)\s*$} $line -> engine_port direction width port]} {
    error "unreadable line in $::env(TPE_ENGINE_PORTS): $line"
  }
  foreach bit [bus_bits $port $width] {
    if {[$block findBTerm $bit] eq "NULL"} { error "engine port $engine_port names $bit, which tpe lacks" }
    lappend south_pins $bit
  }
}
close $port_list

place_pin_row $south_pins M5 south [expr {$core_left + 1.0}] [expr {$core_right - 1.0}]

# ----------------------------------------------------------------------------
# West: core reset at the south end beside the ingress group, clocks, APB
# ----------------------------------------------------------------------------

set west_pins [list core_rst_n core_clk apb_clk apb_rst_n apb_psel apb_penable apb_pwrite]
set west_pins [concat $west_pins [bus_bits apb_paddr 12] [bus_bits apb_pwdata 32] [bus_bits apb_prdata 32]]
lappend west_pins apb_pready apb_pslverr

# Below the context pair, which is flush with the core's west edge
set west_limit $core_top
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box xMin] <= [$core xMin]} {
    set west_limit [expr {min($west_limit, [$box yMin] / double($dbu))}]
  }
}
place_pin_row $west_pins M4 west [expr {$core_bottom + 1.0}] [expr {$west_limit - 4.0}]

# ----------------------------------------------------------------------------
# North: scan ports above the gap between the macro groups
# ----------------------------------------------------------------------------

set north_pins [list scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# The widest gap between the macros along the north edge
set spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] >= [$core yMax] - $dbu} {
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set gap_right 0.0
set gap_left  0.0
set previous_right $core_left
foreach span [lsort -real -index 0 $spans] {
  lassign $span left right
  if {$left - $previous_right > $gap_left - $gap_right} {
    set gap_right $previous_right
    set gap_left  $left
  }
  set previous_right [expr {max($previous_right, $right)}]
}
place_pin_row $north_pins M5 north [expr {$gap_right + 4.0}] [expr {$gap_left - 4.0}]

# Every port must now be placed.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    error "port [$bterm getName] has no place"
  }
}
