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
