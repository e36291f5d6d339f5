# ============================================================================
# backend.mk : clock tree, routing and finishing settings for tpe
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS          = 1
export PRE_CTS_TCL            = $(TPE_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL           = $(TPE_ROOT)/flow/cts_finish.tcl

# Leaf clusters of at most 20 flops within 30 um. With the builder's own
# choice (30 flops within 50 um) the H-tree of the ungated registers stopped
# one level higher, and four leaves over the west edge hung 72 to 111 um from
# their tree buffer. On the placed database of release 1.0 the spread at FF
# went from 46 to 42 ps with this setting alone, and to 39 ps together with
# the two leaf rules of cts_finish.tcl (run record "Clock tree clusters").
# Smaller clusters (at most 10 flops, or within 20 um) made it worse: 49 and
# 63 ps.
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 30

# Hold is repaired at both corners with parasitics that come within a few ps
# of sign-off's, which reads them for each corner, so 10 ps covers the
# difference. With 20 ps, 11,178 endpoints fell short after the tree, by 5 ps
# on average, and hold repair would have run for most of an hour.
export HOLD_SLACK_MARGIN      = 10

# The scan enable tree came out of routing 3% over the 320 ps slew limit at
# 10 to 12 flops that repair at global route had left just under it, so
# repair_design aims 10% below the limit. Repair at global route raises this
# to 20% (grt_prepare.tcl). This file is read by every stage, placement too.
export SLEW_MARGIN            = 10

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(TPE_ROOT)/flow/grt_prepare.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL  = $(TPE_ROOT)/flow/final_report.tcl
