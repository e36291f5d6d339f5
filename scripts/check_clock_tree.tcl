# ============================================================================
# check_clock_tree.tcl : clock skew and insertion delay at one corner
# ============================================================================
# Usage: TPE_ODB=4_cts.odb TPE_CORNER=SS|FF [TPE_SPEF=6_final.spef] \
#          openroad -no_init -exit scripts/check_clock_tree.tcl
# Run from the repository root, since the SDC sources its neighbours by path.
# The plan's limits are read with placement parasitics (plan section 5.1).
# With TPE_SPEF the same figures are read with that extraction instead, for
# the routed tree; the verdict lines then name it.

set corner   $::env(TPE_CORNER)
set platform [file normalize build/platform/asap7_7m]
set kit      [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# ----------------------------------------------------------------------------
# Limits by corner (ps)
# ----------------------------------------------------------------------------

array set insertion_limit {SS 450 FF 300}
array set skew_limit      {SS 60  FF 40}
if {![info exists insertion_limit($corner)]} { error "corner $corner is not SS or FF" }

# ----------------------------------------------------------------------------
# Design, one corner
# ----------------------------------------------------------------------------

read_db $::env(TPE_ODB)

# The same files as the flow's corner lists
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} { read_liberty $kit/lib/NLDM/$sram.lib }
read_sdc flow/tpe_func.sdc

# The clocks are propagated before the estimate, because estimate_parasitics
# gives clock nets of ideal clocks no wire. Estimated the other way round, the
# tree of the route with full repair read 251 to 311 ps at SS on pin loads
# alone, against about 370 to 439 ps with its wires.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[info exists ::env(TPE_SPEF)]} {
  read_spef $::env(TPE_SPEF)
  set parasitics "extraction [file tail $::env(TPE_SPEF)]"
  # Every driver on a net must have parasitics from the file. The tree's
  # dummy loads leave their outputs open, and those have no net.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} continue
    lappend unannotated $name
  }
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

set block [ord::get_db_block]
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} { incr tree_cells }
}

# ----------------------------------------------------------------------------
# Arrivals at flop and SRAM clock pins
# ----------------------------------------------------------------------------

set failed 0
proc verdict {ok name detail} {
  global failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} { incr failed }
}

verdict [expr {$tree_cells > 0}] "tree $corner" "$tree_cells clock tree buffers"
if {[info exists unannotated]} {
  verdict [expr {![llength $unannotated]}] "parasitics $corner" \
    "[llength $unannotated] drivers on nets without parasitics in [file tail $::env(TPE_SPEF)][expr {[llength $unannotated] ? " ([join [lrange $unannotated 0 2] {, }])" : ""}]"
}

set flop_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} { lappend flop_pins $pin }
}
set counted 0

foreach clock {core_clk apb_clk} {
  set flops {}
  set srams {}
  foreach pin $flop_pins {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
      lappend flops [get_property $pin arrival_max_rise]
    }
  }
  incr counted [llength $flops]
  foreach pin [get_pins -hierarchical */clk] {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
      lappend srams [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $flops]} {
    verdict 0 "$clock $corner" "no flop clock pin reached"
    continue
  }

  set early [tcl::mathfunc::min {*}$flops]
  set late  [tcl::mathfunc::max {*}$flops]
  set mean  [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set skew  [expr {$late - $early}]
  set sorted [lsort -real $flops]
  set low   [lindex $sorted [expr {int(0.01 * [llength $sorted])}]]
  set high  [lindex $sorted [expr {int(0.99 * [llength $sorted])}]]
  set sram_text ""
  if {[llength $srams]} {
    set sram_text [format ", %d SRAMs %.0f to %.0f ps" [llength $srams] \
                     [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
  }
  verdict [expr {$late <= $insertion_limit($corner)}] "$clock insertion $corner" \
    [format "%.0f ps at most (mean %.0f) over %d flops, limit %d%s" $late $mean [llength $flops] $insertion_limit($corner) $sram_text]
  verdict [expr {$skew <= $skew_limit($corner)}] "$clock skew $corner" \
    [format "%.0f ps (%.0f to %.0f, 98%% of flops within %.0f to %.0f), limit %d, %s" \
       $skew $early $late $low $high $skew_limit($corner) $parasitics]
}

verdict [expr {$counted == [llength $flop_pins]}] "clocked flops $corner" \
  "$counted of [llength $flop_pins] flops reached by core_clk or apb_clk"

exit [expr {$failed ? 1 : 0}]
