# ============================================================================
# check_clock_leaves.tcl : flop clock pin slew by leaf net at TT
# ============================================================================
# Usage: TPE_ODB=4_cts.odb [TPE_ROUTE=1] [TPE_LIMIT=50] \
#          openroad -no_init -exit scripts/check_clock_leaves.tcl   (from the repository root)
# TPE_ROUTE=1 times with global-route parasitics from the guides in the
# database, else with placement estimates.

set platform [file normalize build/platform/asap7_7m]
set kit      [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set limit    [expr {[info exists ::env(TPE_LIMIT)] ? $::env(TPE_LIMIT) : 50}]

read_db $::env(TPE_ODB)
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                     OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                     SEQ_${vt}_TT_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} { read_liberty $kit/lib/NLDM/$sram.lib }
set ::clock_tree_built 1
read_sdc flow/tpe_func.sdc

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(TPE_ROUTE)] && $::env(TPE_ROUTE)} {
  set_routing_layers -clock M4-M7
  set_routing_layers -signal M2-M7
  estimate_parasitics -global_routing
  set source "global route"
} else {
  estimate_parasitics -placement
  set source "placement"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Leaf nets: nets that reach a flop clock pin
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
array set worst {}
array set worst_pin {}
array set sinks {}

foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr sinks($name)
  if {![info exists worst($name)] || $slew > $worst($name)} {
    set worst($name) $slew
    set worst_pin($name) [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Report, worst first
# ----------------------------------------------------------------------------

set rows {}
foreach name [array names worst] { lappend rows [list $name $worst($name)] }
set rows [lsort -real -decreasing -index 1 $rows]

set failed 0
set shown 0
foreach row $rows {
  lassign $row name slew
  set net [$block findNet $name]
  set box [$net getTermBBox]
  set driver [$net getFirstOutput]
  set driver_text [expr {$driver eq "NULL" ? "port" : "[[[$driver getInst] getMaster] getName] [[$driver getInst] getName]"}]
  set line [format "%.1f ps  %3d flops  %5.1f x %5.1f um  %s  by %s  worst %s" $slew $sinks($name) \
              [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}] $name $driver_text $worst_pin($name)]
  if {$slew > $limit} {
    puts "FAIL leaf $line"
    incr failed
  } elseif {$shown < 10} {
    puts "     leaf $line"
    incr shown
  }
}

set flops [tcl::mathop::+ {*}[lmap name [array names sinks] { set sinks($name) }]]
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts [format "%s clock leaves TT: %d of %d leaf nets over %g ps, worst %.1f ps, %d flops, %s parasitics" \
        $verdict $failed [llength $rows] $limit [lindex $rows 0 1] $flops $source]

exit [expr {$failed ? 1 : 0}]
