# ============================================================================
# grt_prepare.tcl : repair at global route with the flow's own bounds
# ============================================================================

# The stock global-route step repairs setup and hold in one call. It is
# replaced by the hold repair that holds the SRAM write and chip enables, as
# after the tree.
source [file join [file dirname [info script]] repair.tcl]

# One table net of 74 loads, left inside a 10% margin here, reached 331.3 ps
# at FF after routing against 320 ps, so repair at global route aims 20% below
# the slew limit. Placement keeps 10%.
set ::env(SLEW_MARGIN) 20

# Setup repair on global-route parasitics passed 280 iterations at up to 17 s
# each without ending, so setup is left to the full repair after the tree and
# to the routed ECO. Only hold is repaired here.
if {![llength [info commands ::repair_timing_stock]]} {
  rename ::repair_timing_helper ::repair_timing_stock
  proc ::repair_timing_helper {args} {
    if {[llength $args]} {
      return [repair_timing_stock {*}$args]
    }
    puts "tpe repair: setup repair at global route left out"
    tpe_repair_hold
  }
}
