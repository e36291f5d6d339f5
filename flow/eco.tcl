# ============================================================================
# eco.tcl : hold and clock slew repair on the routed database
# ============================================================================

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set script_dir [file dirname [file normalize [info script]]]

# The mode files source their neighbours from the project root.
cd [file dirname $script_dir]

# ----------------------------------------------------------------------------
# Corners and database
# ----------------------------------------------------------------------------

set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners libraries [list $::env(SLOW_LIB_FILES) \
    [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] $::env(FAST_LIB_FILES)] {
  foreach library $libraries { read_liberty -corner $corner $library }
}

# The router's own result is kept, so that a rerun starts from it.
read_db $results/5_3_fillcell.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Plain names
# ----------------------------------------------------------------------------

# The scan port buffers and the table SRAM clock buffers carry brackets or a
# slash in their own names. Written to SPEF, those names match nothing when
# read back, so their nets were timed as ideal wires (hold at the scan_in
# ports looked 50 ps worse than the wire really is). They are renamed.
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

# The edits need an incremental detailed route, which on the frozen RTL's
# routed database reported 3,071,645 violations in its first pass over the
# whole die and was stopped. Until that is understood, the stage makes the
# names plain and leaves the router's wires as they are.
if {![info exists ::env(TPE_ECO_EDITS)] || $::env(TPE_ECO_EDITS) ne "1"} {
  write_db $results/5_route.odb
  puts "tpe eco: names only, no edits"
  exit
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# ASAP7 has one rule set, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::corners { read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef }
}
extract_corners 5_4_eco_before

set ::clock_tree_built 1
source $::env(TPE_SDC)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The flow repaired hold to 10 ps, so thousands of endpoints sit between 3
# and 15 ps. The ECO margin covers only the few ps between this extraction
# and sign-off's, to avoid rerouting all of them.
set hold_margin       3
set clock_slew_limit  55
set hold_cell         BUFx2_ASAP7_75t_R
set hold_cell_delay   10
set hold_cells_max    8
set setup_per_cell    30
set clock_leaf_cell   BUFx24_ASAP7_75t_L

# insert_buffer appends a number to the names given, so the new cell is
# found as the driver of the load pin.
proc inserted_before {pin_name} {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  return [[$net getFirstOutput] getInst]
}

proc worst_hold {pin corner} {
  set path [lindex [find_timing_paths -path_delay min -to $pin -scenes $corner] 0]
  if {$path eq ""} { return 1e9 }
  return [sta::format_time [$path slack] 3]
}

proc report_corners {label} {
  foreach corner $::corners {
    puts "tpe eco $label $corner"
    report_checks -path_delay min -scenes $corner -format end -group_path_count 3
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  }
  set worst 0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
    if {$slew > $::clock_slew_limit} { incr count }
  }
  puts [format "tpe eco %s clock pins over %d ps: %d, worst %.1f ps" $label $::clock_slew_limit $count $worst]
}

report_corners before

# ----------------------------------------------------------------------------
# Hold misses at both corners
# ----------------------------------------------------------------------------

set hold_pins {}
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set pin [[$path path] pin]
    if {$pin ni $hold_pins} { lappend hold_pins $pin }
  }
}

puts "tpe eco: [llength $hold_pins] hold endpoints under $hold_margin ps"

# ----------------------------------------------------------------------------
# Clock pins over the slew limit
# ----------------------------------------------------------------------------

set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set net [get_full_name [get_nets -of_objects $pin]]
  dict lappend slow_leaves $net [get_full_name $pin]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl
source $script_dir/route_prepare.tcl
global_route -start_incremental

set added {}
set skipped {}
set count 0

# Delay cells right at the endpoint, one after another. An endpoint whose
# setup slack can't pay for them is left for the record.
foreach pin $hold_pins {
  set name [get_full_name $pin]
  set slack [tcl::mathfunc::min [worst_hold $pin slow] [worst_hold $pin fast]]
  set cells [expr {min($hold_cells_max, int(ceil(($hold_margin - $slack) / double($hold_cell_delay))))}]
  set setup [lindex [find_timing_paths -path_delay max -to $pin -scenes slow] 0]
  if {$setup ne "" && [sta::format_time [$setup slack] 3] < $cells * $setup_per_cell} {
    lappend skipped $name
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  for {set cell 0} {$cell < $cells} {incr cell} {
    insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $name] -location $location \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    lappend added [[inserted_before $name] getName]
    incr count
  }
  puts [format "tpe eco: %d delay cells before %s (slack %.1f ps)" $cells $name $slack]
}

# A leaf buffer among its far sinks takes them off the long branch.
set count 0
dict for {net pins} $slow_leaves {
  set x 0.0
  set y 0.0
  foreach name $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
  insert_buffer -buffer_cell $clock_leaf_cell -load_pins [get_pins $pins] -location $location \
    -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
  set buffer [inserted_before [lindex $pins 0]]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  lappend added [$buffer getName]
  puts "tpe eco: [$buffer getName] takes [llength $pins] clock pins off $net"
  incr count
}

puts "tpe eco: [llength $added] cells added, [llength $skipped] hold endpoints left: $skipped"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $added} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set touched {}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} { lappend touched $net }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "tpe eco: [llength $touched] nets rerouted"
global_route -end_incremental

# On a shared host the router waits for memory when asked to.
if {[info exists ::env(TPE_ROUTE_MEMORY_GB)] && $::env(TPE_ROUTE_MEMORY_GB) ne ""} {
  while {1} {
    set available [lindex [exec grep MemAvailable /proc/meminfo] 1]
    if {$available >= $::env(TPE_ROUTE_MEMORY_GB) * 1048576} break
    puts "tpe eco: [expr {$available / 1048576}] GB available, waiting"
    after 60000
  }
}

detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
write_db $results/5_route.odb

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------

extract_corners 5_4_eco_after
report_corners after
