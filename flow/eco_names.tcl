# ============================================================================
# eco_names.tcl : plain names for the SPEF reader
# ============================================================================

# Names with brackets or a slash of their own match nothing when read back
# from SPEF, so those nets would be timed as ideal wires. Names made at the
# source are plain already, and this only catches what a hook left.
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^scan_(in|out)\[[0-9]+\]_buffer$|^clkbuf_sram_.*/} $name]} {
    $inst rename [string map {[ _ ] _ / _} $name]
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^scan_(in|out)\[[0-9]+\]_buffered$|^clknet_sram_.*/} $name]} {
    $net rename [string map {[ _ ] _ / _} $name]
    incr renamed
  }
}
puts "tpe eco: $renamed names made plain"
