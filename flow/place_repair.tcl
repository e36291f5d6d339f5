# ============================================================================
# place_repair.tcl : setup repair on the placed database, before the tree
# ============================================================================

# Placement repairs slew, capacitance and fanout only, so the placed netlist
# still has the gate sizes that synthesis gave it. This step repairs setup on
# placement parasitics with ideal clocks, as the tree's repair does later with
# the built tree, and legalizes the moved cells. Hold waits for the tree.
utl::set_metrics_stage "place_repair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 3_place.sdc

source [file join [file dirname [file normalize [info script]]] repair.tcl]

estimate_parasitics -placement
puts "tpe place repair: before repair"
report_worst_slack -max
report_tns

tpe_repair_setup

# Buffers from the repair have no supply connection until this.
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."

estimate_parasitics -placement
puts "tpe place repair: after repair and legalization"
report_worst_slack -max
report_tns
report_metrics 3 "place repair" true false

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
