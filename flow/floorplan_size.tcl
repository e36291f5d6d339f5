# ============================================================================
# floorplan_size.tcl : core and die size from the synthesized area
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------

# Flops are counted at the area of the scan flop that replaces them after the
# floorplan, so that the start utilization holds for the scan netlist.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regexp {^DFF([HL])QN?x(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    set scan_drive [expr {$drive > 3 ? 4 : $drive}]
    set master [$db findMaster SDF${edge}x${scan_drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} { error "no scan flop for $name" }
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------

set site "NULL"
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
if {$site eq "NULL"} { error "no site $::env(PLACE_SITE)" }
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / $::env(TPE_UTILIZATION)}]
set core_width  [expr {sqrt($core_area * $::env(TPE_ASPECT_RATIO))}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $::env(TPE_ASPECT_RATIO) / $row_height) * $row_height}]

set margin [expr {$::env(TPE_CORE_MARGIN)}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "tpe floorplan: cells %.1f um2 (%d flops at scan area), macros %.1f um2" \
  $cell_area $flop_count $macro_area]
puts [format "tpe floorplan: core %.3f x %.3f um, start utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
