# ============================================================================
# floorplan_size.tcl : fixed core and die outline, start utilization report
# ============================================================================

# The outline was frozen with the RTL (plan section 6.1): the core was sized
# once from the synthesized cell and macro area at a start utilization of 53%
# and an aspect ratio of 1.6, and is now given as figures (TPE_CORE_WIDTH and
# TPE_CORE_HEIGHT in config.mk), so that a change of synthesis no longer moves
# it. The area is still summed, to report the start utilization, and the stage
# stops if that leaves 50 to 56%.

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

set core_width  $::env(TPE_CORE_WIDTH)
set core_height $::env(TPE_CORE_HEIGHT)
foreach {figure value step} [list width $core_width $site_width height $core_height $row_height] {
  set steps [expr {$value / $step}]
  if {abs($steps - round($steps)) > 1e-6} { error "core $figure $value um is not a multiple of $step um" }
}

set margin [expr {$::env(TPE_CORE_MARGIN)}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

puts [format "tpe floorplan: cells %.1f um2 (%d flops at scan area), macros %.1f um2" \
  $cell_area $flop_count $macro_area]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "tpe floorplan: core %.3f x %.3f um, die %.3f x %.3f um, start utilization %.1f%%" \
  $core_width $core_height [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}] $utilization]
if {$utilization < 50.0 || $utilization > 56.0} {
  error [format "start utilization %.1f%% is outside 50 to 56%%: the fixed outline no longer fits the netlist" $utilization]
}
