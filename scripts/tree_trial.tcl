# ============================================================================
# tree_trial.tcl : the clock tree alone, without repair, for trials
# ============================================================================
# Run by scripts/tree_trial.sh inside ORFS's environment. Builds the tree on
# 3_place.odb as the tree stage does (cts_prepare.tcl, the builder with the
# flow's arguments and TPE_CTS_ARGS, detailed placement), then runs
# cts_finish.tcl up to its repair (TPE_FINISH, a cut copy) and writes
# TPE_OUT_ODB. Repair after the tree adds hold buffers and sizes data cells
# only, so the tree's arrivals here come within a few ps of the stage's.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(TPE_ROOT)/flow/cts_prepare.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)

set cts_args [list -sink_clustering_enable -repair_clock_nets]
if {[info exists ::env(CTS_CLUSTER_SIZE)]}     { lappend cts_args -sink_clustering_size $::env(CTS_CLUSTER_SIZE) }
if {[info exists ::env(CTS_CLUSTER_DIAMETER)]} { lappend cts_args -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) }
lappend cts_args {*}$::env(TPE_CTS_ARGS)
puts "tree trial: clock_tree_synthesis $cts_args"
clock_tree_synthesis {*}$cts_args

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
source $::env(TPE_FINISH)
write_db $::env(TPE_OUT_ODB)
