# ============================================================================
# cts_finish.tcl : SRAM clocks, constraints again, repair after the tree
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
  puts [format "tpe clock tree: %s from %s by %s, %.1f um from leaf %s" $inst_name [$feed_net getName] \
    [[$upper_buffer getMaster] getName] [expr {double($best) / $dbu}] [$nearest getName]]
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
