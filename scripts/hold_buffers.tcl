# ============================================================================
# hold_buffers.tcl : hold buffers by path class and repair stage
# ============================================================================
# Usage: TPE_ODB=6_final.odb TPE_TREE_ODB=4_cts.odb [TPE_SPEF=6_final.spef] \
#          [TPE_PLATFORM=build/platform/asap7_7m] \
#          openroad -no_init -exit -threads 4 scripts/hold_buffers.tcl   (from the repository root)
# Without TPE_SPEF the clocks are timed on placement estimates.

set platform [file normalize [expr {[info exists ::env(TPE_PLATFORM)] ? $::env(TPE_PLATFORM) : "build/platform/asap7_7m"}]]
set kit      [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

proc fail {text} {
  puts "FAIL hold buffers: $text"
  exit 1
}

foreach name {TPE_ODB TPE_TREE_ODB} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  if {![file readable $::env($name)]} { fail "$name $::env($name) is not a readable file" }
}

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

if {[catch {read_db $::env(TPE_ODB)} message]} { fail "$::env(TPE_ODB): $message" }
set block [ord::get_db_block]

proc is_buffer {inst} { regexp {^BUF} [[$inst getMaster] getName] }
proc is_flop   {inst} { regexp {^(SDF|DFF)} [[$inst getMaster] getName] }
proc is_hold   {inst} { expr {[regexp {^hold[0-9]+$} [$inst getName]] && [is_buffer $inst]} }

set hold_buffers {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} { lappend hold_buffers $inst }
}
if {![llength $hold_buffers]} { fail "no hold buffer (hold<N>) in $::env(TPE_ODB)" }

# ----------------------------------------------------------------------------
# Hold buffers of the tree stage
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold<N> at every stage, so the stage is told
# by the tree database. A buffer that it lacks came from global route, the
# only later stage that repairs hold.
set tree_db [odb::dbDatabase_create]
if {[catch {odb::read_db $tree_db $::env(TPE_TREE_ODB)} message]} { fail "$::env(TPE_TREE_ODB): $message" }
set tree_names {}
foreach inst [[[$tree_db getChip] getBlock] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set tree_names [$inst getName] 1 }
}
odb::dbDatabase_destroy $tree_db
if {![dict size $tree_names]} { fail "no hold buffer (hold<N>) in the tree database $::env(TPE_TREE_ODB)" }

# ----------------------------------------------------------------------------
# Class of each buffer
# ----------------------------------------------------------------------------

# Loads through buffers: scan (an SI pin), sram or logic
proc loads_through_buffers {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads scan
      } elseif {[[$inst getMaster] isBlock]} {
        lappend loads sram
      } else {
        lappend loads logic
      }
    }
  }
  return [lsort -unique $loads]
}

# Startpoints through any logic: sram, port <bus> or flop <unit>
proc startpoints {net} {
  set found {}
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { dict set found "port [regsub {\[.*} [$bterm getName] {}]" 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      dict set found sram 1
    } elseif {[is_flop $inst]} {
      dict set found "flop [regsub {[.\\\[/].*} [$inst getName] {}]" 1
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
      }
    }
  }
  return [dict keys $found]
}

# A buffer that reaches a scan input is a chain link, whatever else it
# drives. Of the rest, one with an SRAM output among its startpoints delays
# an SRAM read path.
array set count {}
set sources {}
set scan_and_logic 0
foreach class {scan sram functional} {
  foreach stage {tree grt} { set count($class,$stage) 0 }
}
foreach inst $hold_buffers {
  set stage  [expr {[dict exists $tree_names [$inst getName]] ? "tree" : "grt"}]
  set loads  [loads_through_buffers [[$inst findITerm Y] getNet]]
  set starts [startpoints [[$inst findITerm A] getNet]]
  if {![llength $starts]} { fail "[$inst getName] has no startpoint" }
  if {"scan" in $loads} {
    set class scan
    if {"logic" in $loads} { incr scan_and_logic }
  } elseif {"sram" in $starts} {
    set class sram
  } else {
    set class functional
  }
  incr count($class,$stage)

  set ports [lsearch -all -inline $starts "port *"]
  set flops [lsearch -all -inline $starts "flop *"]
  if {[llength $ports]} {
    set source "[join [lsort $ports] ", "] input"
  } elseif {[llength $flops] <= 3} {
    set source "flop [join [lsort [lmap flop $flops { lindex $flop 1 }]] ", "] output"
  } else {
    set source "flops of [llength $flops] units"
  }
  if {"sram" in $loads} { append source " to SRAM input" }
  dict incr sources [list $class $source]
}

array set title {scan "scan shift (SI)" sram "SRAM outputs" functional "functional"}
array set mode  {scan shift sram func functional func}
puts [format "%-18s %-6s %8s %8s %8s" class mode tree grt total]
set total_tree 0
set total_grt  0
foreach class {scan sram functional} {
  puts [format "%-18s %-6s %8d %8d %8d" $title($class) $mode($class) $count($class,tree) $count($class,grt) \
          [expr {$count($class,tree) + $count($class,grt)}]]
  incr total_tree $count($class,tree)
  incr total_grt  $count($class,grt)
}
puts [format "%-18s %-6s %8d %8d %8d" total "" $total_tree $total_grt [expr {$total_tree + $total_grt}]]
puts "scan shift buffers that also drive functional logic: $scan_and_logic"

puts "\nsources of 10 buffers or more"
foreach key [lsort [dict keys $sources]] {
  if {[dict get $sources $key] >= 10} { puts [format "%-12s %-48s %6d" {*}$key [dict get $sources $key]] }
}

# ----------------------------------------------------------------------------
# Scan links by clock relation
# ----------------------------------------------------------------------------

# Clock cells above a flop, leaf first, as {instance output}
proc clock_cells {flop} {
  set cells {}
  set net [[$flop findITerm CLK] getNet]
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    lappend cells [list $inst [[$driver getMTerm] getName]]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return $cells
}
proc clock_branch {flop} {
  foreach cell [clock_cells $flop] {
    if {[string match ICG* [[[lindex $cell 0] getMaster] getName]]} { return [[lindex $cell 0] getName] }
  }
  return root
}

# Each SI pin is followed back through buffers to the flop or port that
# launches the link, counting the hold buffers on the way.
array set links {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} { fail "SI of [$inst getName] is not connected" }
  set link_buffers 0
  set launch ""
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { fail "SI net of [$inst getName] has no driver" }
    set launch [$driver getInst]
    if {![is_buffer $launch]} break
    if {[is_hold $launch]} { incr link_buffers }
    set net [[$launch findITerm A] getNet]
    set launch ""
  }
  if {$launch eq ""} {
    set relation "from port"
  } elseif {![is_flop $launch]} {
    fail "SI of [$inst getName] is driven by [$launch getName]"
  } elseif {[lindex [clock_cells $launch] 0 0] eq [lindex [clock_cells $inst] 0 0]} {
    set relation "same leaf"
  } elseif {[clock_branch $launch] eq [clock_branch $inst]} {
    set relation "other leaf"
  } else {
    set relation "other branch"
  }
  lappend links($relation) [list $launch $inst $link_buffers]
}

# ----------------------------------------------------------------------------
# Clock arrivals at FF
# ----------------------------------------------------------------------------

# The kit's Liberty files warn on every timing group of an output pin, and
# the two clocks have no common period.
suppress_message STA 1212
suppress_message STA 1010
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                     OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                     SEQ_${vt}_FF_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} { read_liberty $kit/lib/NLDM/$sram.lib }
set ::clock_tree_built 1
read_sdc flow/tpe_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(TPE_SPEF)]} {
  read_spef $::env(TPE_SPEF)
  set parasitics "SPEF"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

proc arrival {pin side} {
  set value [get_property [sta::find_pin $pin] arrival_${side}_rise]
  if {![string is double -strict $value]} { fail "no clock arrival at $pin" }
  return $value
}

# Hold skew of a link, as the hold check sees it: late capture minus early
# launch arrival, less the reconvergence credit (late minus early arrival at
# the last clock cell that both share).
proc hold_skew {launch capture} {
  set shared [lmap cell [clock_cells $capture] { lindex $cell 0 }]
  set credit 0.0
  foreach cell [clock_cells $launch] {
    lassign $cell inst output
    if {$inst in $shared} {
      set pin "[$inst getName]/$output"
      set credit [expr {[arrival $pin max] - [arrival $pin min]}]
      break
    }
  }
  expr {[arrival "[$capture getName]/CLK" max] - [arrival "[$launch getName]/CLK" min] - $credit}
}
proc mean {values} {
  if {![llength $values]} { return -- }
  format %.1f [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts "\nscan links at FF ($parasitics), mean skew in ps: |skew| between the late arrivals, hold skew as the"
puts "hold check sees it, over all links and over the buffered ones"
puts [format "%-14s %6s %8s %8s %10s %10s %14s" relation links buffered buffers "|skew|" "hold skew" "hold skew (b)"]
array set by_skew {}
foreach relation {"same leaf" "other leaf" "other branch" "from port"} {
  if {![info exists links($relation)]} continue
  set buffered 0
  set buffers  0
  set skews {}
  set hold_skews {}
  set buffered_skews {}
  foreach link $links($relation) {
    lassign $link launch capture link_buffers
    incr buffers $link_buffers
    if {$link_buffers} { incr buffered }
    if {$launch eq ""} continue
    lappend skews [expr {abs([arrival "[$capture getName]/CLK" max] - [arrival "[$launch getName]/CLK" max])}]
    set skew [hold_skew $launch $capture]
    lappend hold_skews $skew
    if {$link_buffers} { lappend buffered_skews $skew }
    set bin [expr {min(5, max(0, int(floor(($skew + 10) / 10.0))))}]
    incr by_skew($bin,links)
    incr by_skew($bin,buffers) $link_buffers
  }
  puts [format "%-14s %6d %8d %8d %10s %10s %14s" $relation [llength $links($relation)] $buffered $buffers \
          [mean $skews] [mean $hold_skews] [mean $buffered_skews]]
}

puts "\nflop to flop links by hold skew"
foreach bin {0 1 2 3 4 5} label {"below 0 ps" "0 to 10 ps" "10 to 20 ps" "20 to 30 ps" "30 to 40 ps" "40 ps and over"} {
  if {![info exists by_skew($bin,links)]} continue
  puts [format "%-16s %6d links %6d buffers %6.2f a link" $label $by_skew($bin,links) $by_skew($bin,buffers) \
          [expr {double($by_skew($bin,buffers)) / $by_skew($bin,links)}]]
}

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

puts "\nSRAM clock taps at FF ($parasitics); worst hold slack of the paths from the outputs and into the inputs (ps)"
puts [format "%-44s %8s %10s %14s %10s" SRAM clock from "capture clock" into]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set outputs [get_pins -of_objects [sta::find_instance $name] -filter "direction==output"]
  set inputs  [get_pins -of_objects [sta::find_instance $name] -filter "direction==input"]
  # A later search frees the path ends of an earlier one, so each is read at once.
  set path [lindex [find_timing_paths -from $outputs -path_delay min -group_path_count 1] 0]
  if {$path eq ""} { fail "no hold path from $name" }
  set from [get_property $path slack]
  set capture [get_full_name [get_property $path endpoint]]
  set capture [string range $capture 0 [string last / $capture]]
  if {[sta::find_pin ${capture}CLK] ne "NULL"} {
    set capture_clock [arrival ${capture}CLK max]
    set capture_kind flop
  } elseif {[sta::find_pin ${capture}clk] ne "NULL"} {
    set capture_clock [arrival ${capture}clk max]
    set capture_kind SRAM
  } else {
    fail "${capture} has no clock pin"
  }
  set path [lindex [find_timing_paths -to $inputs -path_delay min -group_path_count 1] 0]
  if {$path eq ""} { fail "no hold path into $name" }
  set into [get_property $path slack]
  puts [format "%-44s %8.1f %10.1f %8.1f %-5s %10.1f" $name [arrival $name/clk max] $from $capture_clock $capture_kind $into]
}
