# ============================================================================
# eco.tcl : threshold-voltage swaps on the routed database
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

# The router's own result is kept, so that a rerun starts from it. Extraction
# drops the router's patch shapes from the database in memory, so this
# session only decides the swaps. eco_apply.tcl makes them on a fresh copy.
read_db $results/5_3_fillcell.odb
set db    [ord::get_db]
set block [ord::get_db_block]

source $script_dir/eco_names.tcl

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# ASAP7 has one rule set, so one extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_eco.spef
foreach corner $corners { read_spef -corner $corner $results/5_4_eco.spef }

set ::clock_tree_built 1
source $::env(TPE_SDC)

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# The three flavours of a cell share one layout but for the implant layers,
# so a swap keeps every wire and needs no routing. Setup moves cells to SLVT,
# hold moves them back towards RVT. The hold margin covers the difference
# between this extraction and sign-off's, which reached 3.5 ps at a scan-in
# port, and a hold swap keeps 5 ps of setup slack on the cell or leaves its
# setup slack no worse.
set hold_margin   5e-12
set setup_guard   5e-12
set setup_passes  16
set hold_passes   6
set rounds        3

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 0 }
  }
  return [expr {[$::db findMaster $name] ne "NULL"}]
}

# Flavour order from fast to slow: SL, L, R.
proc flavour {name toward} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem old]} { return "" }
  if {$toward eq "fast"} {
    set new [expr {$old eq "SL" ? "" : "SL"}]
  } else {
    set new [dict get {SL L L R R {}} $old]
  }
  if {$new eq "" || ![usable $stem$new]} { return "" }
  return $stem$new
}

# A path end lasts only until the next path search, so its slack and cells
# are read at once. A search gives one path a group, so the worst of them is
# taken by sorting.

# Cells of a path's data part. Clock buffers and gates keep their flavour,
# since a swap there would move a whole branch.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[string first / [get_full_name $pin]] < 0} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[string match clkbuf* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} continue
    if {$cell ni $cells} { lappend cells $cell }
  }
  return $cells
}

proc swap {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  $inst swapMaster [$::db findMaster $master]
  dict set ::swaps [$inst getName] $master
}

proc master_of {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] getName]
}

proc setup_through {cell} {
  set worst 1.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set path_end [lindex [find_timing_paths -path_delay max -scenes slow -through $pin -sort_by_slack] 0]
    if {$path_end ne ""} { set worst [expr {min($worst, [$path_end slack])}] }
  }
  return $worst
}

proc hold_at {pin} {
  set worst 1.0
  foreach corner $::corners {
    set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -to $pin -sort_by_slack] 0]
    if {$path_end ne ""} { set worst [expr {min($worst, [$path_end slack])}] }
  }
  return $worst
}

proc setup_ends {{paths 1}} {
  return [find_timing_paths -path_delay max -scenes slow -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count $paths -sort_by_slack]
}

proc hold_ends {margin} {
  set pins {}
  foreach corner $::corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max [sta::time_sta_ui $margin] \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [$path_end pin]
      if {$pin ni $pins} { lappend pins $pin }
    }
  }
  return $pins
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return $pins
}

proc summary {label} {
  set line "tpe eco $label:"
  foreach corner $::corners {
    set setup [[lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
    set hold  [[lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
    append line [format " %s setup %.1f hold %.1f," $corner [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  }
  set slow 0
  set fast 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      incr slow
      if {$flavour eq "SL"} { incr fast }
    }
  }
  append line [format " %d setup and %d hold endpoints, %d slew pins, SLVT %.1f%%" \
    [llength [setup_ends]] [llength [hold_ends 0]] [llength [slew_violators]] [expr {100.0 * $fast / $slow}]]
  puts $line
}

set ::swaps {}
summary before

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# A hold swap can speed a neighbour's setup path or slow it within the
# guard, so the worst setup endpoint after the hold passes can run through
# cells that no setup pass saw. Setup and hold passes therefore run again,
# up to three rounds, while setup endpoints remain and the last round made
# a swap. On the release 1.2 route one round left -1.0 ps at
# u_parser.resume_crc[9] through two RVT cells that no setup pass had met.
set setup_swaps 0
set hold_swaps 0
for {set round 1} {$round <= $rounds} {incr round} {
  set round_swaps [expr {$setup_swaps + $hold_swaps}]
  for {set pass 1} {$pass <= $setup_passes} {incr pass} {
    set count 0
    foreach path_end [setup_ends 3] {
      foreach cell [path_cells $path_end] {
        set new [flavour [master_of $cell] fast]
        if {$new eq ""} continue
        swap $cell $new
        incr count
      }
    }
    incr setup_swaps $count
    puts "tpe eco: setup pass $pass, $count cells to SLVT"
    if {!$count} break
  }
  summary "after setup"
  set setup_floor [[lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]

  # ----------------------------------------------------------------------------
  # Hold
  # ----------------------------------------------------------------------------

  # Each endpoint under the margin takes slower flavours along its path, one
  # cell at a time, until it meets the margin. A swap that costs the cell its
  # setup guard, worsens the block's setup slack or gains no hold is undone.
  for {set pass 1} {$pass <= $hold_passes} {incr pass} {
    set ends [hold_ends $hold_margin]
    if {![llength $ends]} break
    set count 0
    foreach pin $ends {
      set path_end [lindex [find_timing_paths -path_delay min -to $pin -sort_by_slack] 0]
      foreach cell [path_cells $path_end] {
        set hold [hold_at $pin]
        if {$hold >= $hold_margin} break
        set old [master_of $cell]
        set new [flavour $old slow]
        if {$new eq ""} continue
        set setup [setup_through $cell]
        swap $cell $new
        set worst [[lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
        if {[setup_through $cell] < min($setup, $setup_guard) || $worst < $setup_floor || [hold_at $pin] <= $hold} {
          swap $cell $old
        } else {
          incr count
        }
      }
    }
    incr hold_swaps $count
    puts "tpe eco: hold pass $pass, [llength $ends] endpoints, $count cells slower"
    if {!$count} break
  }
  summary "after hold"
  puts "tpe eco: round $round done"
  if {![llength [setup_ends]] || $setup_swaps + $hold_swaps == $round_swaps} break
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

set slew_swaps 0
set drivers {}
foreach name [slew_violators] {
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
  set driver [[$net getFirstOutput] getInst]
  if {$driver ni $drivers} { lappend drivers $driver }
}
foreach driver $drivers {
  set new [flavour [[$driver getMaster] getName] fast]
  if {$new eq ""} continue
  $driver swapMaster [$db findMaster $new]
  dict set ::swaps [$driver getName] $new
  incr slew_swaps
}

# A scan enable net of 75 loads kept 10 pins over the limit at 327.5 ps with
# its driver in SLVT. Its loads then take RVT, whose scan enable pin has the
# least capacitance of the three flavours, where the cell keeps its setup
# guard and the block's setup slack stays at its floor.
set load_swaps 0
set slew_nets {}
foreach name [slew_violators] {
  set net [get_nets -of_objects [get_pins $name]]
  if {[get_full_name $net] ni [lmap n $slew_nets { get_full_name $n }]} { lappend slew_nets $net }
}
foreach net $slew_nets {
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set old [master_of $cell]
    if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $old -> stem] || ![usable ${stem}R]} continue
    set setup [setup_through $cell]
    swap $cell ${stem}R
    set worst [[lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
    if {[setup_through $cell] < min($setup, $setup_guard) || $worst < $setup_floor} {
      swap $cell $old
    } else {
      incr load_swaps
    }
  }
}

puts "tpe eco: $setup_swaps setup, $hold_swaps hold and $slew_swaps slew swaps, $load_swaps slew load swaps"
summary after

report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 3 -format end
report_check_types -max_slew -violators

# The last flavour of each swapped cell
set list [open $results/5_4_eco_swaps.txt w]
dict for {name master} $::swaps { puts $list [list $name $master] }
close $list
puts "tpe eco: [dict size $::swaps] cells in 5_4_eco_swaps.txt"
