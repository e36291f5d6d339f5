# ============================================================================
# clock_leaf_arrivals.tcl : clock arrival of every core_clk flop, with its leaf
# ============================================================================
# Usage: TPE_ODB=4_cts.odb TPE_CORNER=SS|FF TPE_OUT=arrivals.txt [TPE_SPEF=x.spef] \
#          openroad -no_init -exit scripts/clock_leaf_arrivals.tcl   (from the repository root)
# One line a flop: arrival (ps), clock pin, leaf net, leaf driver, its cell,
# the driver one level up, the flop's x and y and the leaf driver's x and y
# (um). Timed as scripts/check_clock_tree.tcl times the tree: placement
# parasitics with clock wires on M5, or the given SPEF. An analysis aid for
# the tree's run records (scripts/leaf_summary.py reads its output); not a
# check.

set corner   $::env(TPE_CORNER)
set platform [file normalize build/platform/asap7_7m]
set kit      [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

read_db $::env(TPE_ODB)
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                     OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
foreach sram {fakeram_256x64 fakeram_256x128} { read_liberty $kit/lib/NLDM/$sram.lib }
read_sdc flow/tpe_func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if {[info exists ::env(TPE_SPEF)]} { read_spef $::env(TPE_SPEF) } else { estimate_parasitics -placement }

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(TPE_OUT) w]
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[lsearch -exact [get_name [get_property $pin clocks]] core_clk] < 0} continue
  set arrival [get_property $pin arrival_max_rise]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "no driver on [$net getName]" }
  set leaf [$driver getInst]
  # The input of a buffer, or the clock pin of a clock gate
  set input [$leaf findITerm A]
  if {$input eq "NULL"} { set input [$leaf findITerm CLK] }
  set upper "-"
  if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
    set upper [[[[$input getNet] getFirstOutput] getInst] getName]
  }
  lassign [$iterm getAvgXY] found x y
  lassign [$leaf getLocation] lx ly
  puts $out [format "%.1f %s %s %s %s %s %.1f %.1f %.1f %.1f" $arrival [get_full_name $pin] [$net getName] \
    [$leaf getName] [[$leaf getMaster] getName] $upper [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}]]
  incr count
}
close $out
if {!$count} { error "no core_clk flop found" }
puts "clock_leaf_arrivals: $count flops written to $::env(TPE_OUT)"
