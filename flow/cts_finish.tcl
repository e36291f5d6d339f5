# ============================================================================
# cts_finish.tcl : leaf nets, SRAM clocks, repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Wide leaf nets of small branches
# ----------------------------------------------------------------------------

# Flop clock pins under a clock net, through buffers. Clock gates end the
# search, since their flops are another branch.
proc branch_flops {root} {
  set flops {}
  set nets [list $root]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $iterm
      } elseif {[regexp {^BUF} $master]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $flops
}

# The tree builder clusters sinks only on nets of more than 200 flops. On the
# smaller gated branches (parser r3 and hold, ingress head and tail, context
# entries) a leaf buffer sits on a branch point of the H-tree, up to 35 um from
# its flops, and the flops are bounded by count alone. One BUFx24 on 14 flops
# over 70 x 51 um gave 87 ps of clock pin slew at TT against the 60 ps limit.
# In branches of 200 flops or fewer, every leaf net that spans more than 40 um
# (half perimeter, with its buffer) is cut into groups of flops by halving
# along the longer side. The leaf buffer moves to the centre of the first
# group, with the tree's dummy loads (clkload), and each other group gets a
# copy of the buffer at its centre, fed from the same upper net, so that no
# flop moves down a level. The clustered leaves of the large branches are left
# alone. Copies there loaded the upper nets of the parse loop's registers and
# cost its worst path 11 ps.
#
# A compact group can still hang on a buffer far away: eight context entry
# flops within 6 um sat 30 um from their BUFx24 (37.5 um with the buffer) and
# read 94 ps at global route. So every leaf net over 20 um gets its buffer
# moved to its flops, and only those over 40 um among the flops are split.
set leaf_limit [expr {40 * $dbu}]
set leaf_reach [expr {20 * $dbu}]

proc split_sinks {sinks limit} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $limit} { return [list $sinks] }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

set branch_roots [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] eq "CLOCK" ? [$bterm getNet] : [continue]}
}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend branch_roots [[$inst findITerm GCLK] getNet] }
}
set small_leaves {}
foreach root $branch_roots {
  set flops [branch_flops $root]
  if {[llength $flops] > 200} continue
  foreach iterm $flops { dict set small_leaves [[$iterm getNet] getName] 1 }
}

set wide_leaves {}
foreach name [dict keys $small_leaves] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] <= $leaf_reach} continue
  set sinks {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} { lappend dummies $inst; continue }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  lappend wide_leaves [list $driver $dummies [split_sinks $sinks $leaf_limit]]
}

# Groups of different leaf nets under one upper net can lie together: on the
# ingress tail branch, five wide leaves each had a few flops in one spot, and
# their five copies stood within 3 um of each other, about 70 um from the
# upper buffer, so that the upper net carried five long wires and five buffer
# pins where one would do. Groups under the same upper net whose flops
# together span 20 um or less are therefore merged onto one buffer. A copy
# may join another leaf's first group (whose buffer stays) or another copy;
# two first groups are never merged, so no leaf buffer is removed, and every
# flop keeps its tree level.
proc sinks_span {sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set by_upper [dict create]
for {set e 0} {$e < [llength $wide_leaves]} {incr e} {
  set driver [lindex $wide_leaves $e 0]
  dict lappend by_upper [[[[$driver getInst] findITerm A] getNet] getName] $e
}
set merged_groups [dict create]
set merge_count 0
dict for {upper entries} $by_upper {
  set slots {}
  foreach e $entries {
    set groups [lindex $wide_leaves $e 2]
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lappend slots [list $e [expr {$g == 0}] [lindex $groups $g]]
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    for {set i 0} {$i < [llength $slots] && !$changed} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $slots]} {incr j} {
        lassign [lindex $slots $i] ei fi si
        lassign [lindex $slots $j] ej fj sj
        if {$fi && $fj} continue
        set union [concat $si $sj]
        if {[sinks_span $union] > $leaf_reach} continue
        set owner [expr {$fj ? $ej : $ei}]
        set slots [lreplace $slots $j $j]
        lset slots $i [list $owner [expr {$fi || $fj}] $union]
        incr merge_count
        set changed 1
        break
      }
    }
  }
  foreach slot $slots {
    lassign $slot e first sinks
    if {$first} {
      dict set merged_groups $e [linsert [expr {[dict exists $merged_groups $e] ? [dict get $merged_groups $e] : {}}] 0 $sinks]
    } else {
      dict lappend merged_groups $e $sinks
    }
  }
}
for {set e 0} {$e < [llength $wide_leaves]} {incr e} {
  lset wide_leaves $e 2 [dict get $merged_groups $e]
}
puts "tpe clock tree: $merge_count groups merged by location"

set split_count 0
foreach entry $wide_leaves {
  lassign $entry driver dummies groups
  set leaf_buffer [$driver getInst]
  set master      [$leaf_buffer getMaster]
  set leaf_net    [$driver getNet]
  set upper_net   [[$leaf_buffer findITerm A] getNet]
  set box [$leaf_net getTermBBox]
  set old_span [expr {double([$box dx] + [$box dy]) / $dbu}]

  set first 1
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group])) - [$master getWidth] / 2}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / double([llength $group])) - [$master getHeight] / 2}]
    if {$first} {
      $leaf_buffer setLocation $x $y
      foreach dummy $dummies { $dummy setLocation $x $y }
      foreach sink $group {
        set iterm [lindex $sink 0]
        if {[[$iterm getNet] getId] != [$leaf_net getId]} {
          $iterm disconnect
          $iterm connect $leaf_net
        }
      }
      set first 0
      continue
    }
    incr split_count
    set buffer [odb::dbInst_create $block $master clkbuf_split_$split_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_split_$split_count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $upper_net
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
  }
  set box [$leaf_net getTermBBox]
  puts [format "tpe clock tree: %s over %.1f um, %d groups, %.1f um left on the leaf buffer" [$leaf_net getName] \
    $old_span [llength $groups] [expr {double([$box dx] + [$box dy]) / $dbu}]]
}
puts "tpe clock tree: [llength $wide_leaves] leaf nets reworked, $split_count buffers added"

# A leaf buffer drives flop clock pins.
proc leaf_flops {inst} {
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} { return {} }
  set flops {}
  foreach load [$output getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} { lappend flops $load }
  }
  return $flops
}

# ----------------------------------------------------------------------------
# Far leaves of a last-level tree buffer
# ----------------------------------------------------------------------------

# The tree builder stops the H-tree once a region holds 15 clusters or fewer,
# wherever they lie. Over the west edge, one buffer at x = 86 um fed two leaf
# buffers within 26 um and four 72 to 111 um away, and those four were the
# latest of the tree: the wire to them costs about 30 ps at FF, and the near
# leaves' pins and the builder's dummy load on the same net slow it further.
# Where a buffer's leaf-buffer loads lie both within 40 um and beyond 60 um,
# the far ones get a copy of the buffer of their own, placed beside it and fed
# from the same net. No buffer moves, so no upper wire grows, and every flop
# keeps its tree level.
set far_count 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  lassign [$inst getLocation] x y
  set near {}
  set far {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {![regexp {^BUF} [[$load getMaster] getName]] || [string match clkload* [$load getName]]} continue
    if {![llength [leaf_flops $load]]} continue
    lassign [$load getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance <= 40 * $dbu} { lappend near $iterm } elseif {$distance > 60 * $dbu} { lappend far $iterm }
  }
  if {![llength $near] || ![llength $far]} continue
  incr far_count
  set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_far_$far_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_far_$far_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  puts "tpe clock tree: [llength $far] far leaves of [$inst getName] on clkbuf_far_$far_count"
}
puts "tpe clock tree: $far_count buffers for far leaves"

# ----------------------------------------------------------------------------
# SRAM clock pins one level above the register leaves
# ----------------------------------------------------------------------------

# Leaf buffers under a clock net: buffers whose output reaches a flop's clock
# pin. Clock gates end the search, since their flops are another branch.
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set drives_flop 0
      foreach load [$output getITerms] {
        if {[regexp {^SDF} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
          set drives_flop 1
          break
        }
      }
      if {$drives_flop} { lappend leaves $inst } else { lappend nets $output }
    }
  }
  return $leaves
}

# A clock pin of the SRAMs loads 25 fF, as much as fifty flops. Hung straight
# on the net above the leaves, seven of them made everything under that net
# 400 ps late. Each SRAM gets a buffer of its own instead, fed from the net
# that drives the upper tree buffer, so that it still switches with that
# level and no tree net carries the SRAM pins.
set sram_groups {}
foreach entry $::tpe_sram_clocks {
  lassign $entry inst_name port_name
  set sram [$block findInst $inst_name]
  set pin_box [[$sram findITerm clk] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]

  set nearest ""
  set best 0
  foreach buffer [leaf_buffers [[$block findBTerm $port_name] getNet]] {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  if {$nearest eq ""} { error "no leaf buffer under $port_name for $inst_name" }

  set upper_net [[$nearest findITerm A] getNet]
  set upper_buffer [[$upper_net getFirstOutput] getInst]
  if {![regexp {^BUF} [[$upper_buffer getMaster] getName]]} {
    error "[$upper_net getName] is not driven by a tree buffer"
  }
  set feed_net [[$upper_buffer findITerm A] getNet]

  set name [string map {\\ "" [ _ ] _ . _ / _} $inst_name]
  set sram_buffer [odb::dbInst_create $block [$upper_buffer getMaster] clkbuf_sram_$name]
  $sram_buffer setLocation $pin_x $pin_y
  $sram_buffer setPlacementStatus PLACED
  set sram_net [odb::dbNet_create $block clknet_sram_$name]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm A] connect $feed_net
  [$sram_buffer findITerm Y] connect $sram_net
  [$sram findITerm clk] connect $sram_net
  dict lappend sram_groups [$feed_net getName] $sram_buffer
  puts [format "tpe clock tree: %s from %s by %s, %.1f um from leaf %s" $inst_name [$feed_net getName] \
    [[$upper_buffer getMaster] getName] [expr {double($best) / $dbu}] [$nearest getName]]
}

# The eight table SRAMs share one feed net. Their buffers made it the most
# loaded tree net (13 loads over 180 um), and every flop under it arrived
# about 20 ps after the rest of the tree (clkbuf_4_14_0 and clkbuf_4_15_0 of
# the ungated registers). Where two or more SRAM buffers share a feed net,
# they move to a trunk buffer of their own: a copy of the feed net's driver,
# fed from that driver's input net and placed at the SRAM buffers' centre.
# The SRAMs keep their number of stages, and the feed net keeps only its
# tree buffers.
set trunk_count 0
dict for {feed_name buffers} $sram_groups {
  if {[llength $buffers] < 2} continue
  set feed_net [$block findNet $feed_name]
  set feed_driver [[$feed_net getFirstOutput] getInst]
  if {![regexp {^BUF} [[$feed_driver getMaster] getName]]} {
    error "$feed_name is not driven by a tree buffer"
  }
  set trunk_input [[$feed_driver findITerm A] getNet]
  set xs [lmap buffer $buffers { lindex [$buffer getLocation] 0 }]
  set ys [lmap buffer $buffers { lindex [$buffer getLocation] 1 }]
  incr trunk_count
  set trunk [odb::dbInst_create $block [$feed_driver getMaster] clkbuf_sram_trunk_$trunk_count]
  $trunk setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                     [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $trunk setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block clknet_sram_trunk_$trunk_count]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $trunk_input
  [$trunk findITerm Y] connect $trunk_net
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $trunk_net
  }
  puts [format "tpe clock tree: %d SRAM buffers of %s on %s, fed from %s" [llength $buffers] $feed_name \
    [$trunk getName] [$trunk_input getName]]
}
global_connect

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TPE_SDC)

# ----------------------------------------------------------------------------
# Insertion delay and skew of the built tree
# ----------------------------------------------------------------------------

report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] repair.tcl]
tpe_repair_setup
tpe_repair_hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
