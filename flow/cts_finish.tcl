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
  [$sram findITerm clk] connect $upper_net
  puts [format "tpe clock tree: %s on %s, %.1f um from leaf %s" $inst_name [$upper_net getName] \
    [expr {double($best) / $dbu}] [$nearest getName]]
}

# ----------------------------------------------------------------------------
# Constraints with the built tree
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(TPE_SDC)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper -setup

# The early SRAM clock covers hold on the write and chip enables, whose setup
# path is the critical one, so hold repair must leave those nets alone.
set sram_controls {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {we_in ce_in} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend sram_controls $net
    }
  }
}
repair_timing_helper -hold
foreach net $sram_controls { $net setDoNotTouch 0 }

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
