# ============================================================================
# eco_apply.tcl : the ECO's swaps on the router's database
# ============================================================================

set results $::env(RESULTS_DIR)
set script_dir [file dirname [file normalize [info script]]]

read_db $results/5_3_fillcell.odb
set db    [ord::get_db]
set block [ord::get_db_block]

source $script_dir/eco_names.tcl

set count 0
set list [open $results/5_4_eco_swaps.txt]
while {[gets $list line] >= 0} {
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} { error "no master $master" }
  $inst swapMaster $cell
  incr count
}
close $list
puts "tpe eco: $count swaps made"

write_db $results/5_route.odb
