# ============================================================================
# config.mk : OpenROAD-flow-scripts settings for tpe
# ============================================================================

TPE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
KIT_DIR  := $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME   = tpe
export PLATFORM      = asap7
export PLATFORM_DIR  = $(TPE_ROOT)/build/platform/asap7_7m

export VERILOG_FILES ?= $(TPE_ROOT)/rtl/tpe_pkg.sv \
                        $(filter-out $(TPE_ROOT)/rtl/tpe_pkg.sv,$(sort $(wildcard $(TPE_ROOT)/rtl/*.sv)))
export SDC_FILE       = $(TPE_ROOT)/flow/tpe_func.sdc
export TPE_SDC        = $(SDC_FILE)

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x64.lef \
                         $(KIT_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Corners and threshold voltages
# ----------------------------------------------------------------------------

# Synthesis and single-corner steps use the slow corner.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ASAP7_USE_VT   = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_CANONICALIZE_TCL = $(TPE_ROOT)/flow/synth_canonicalize.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =

# ----------------------------------------------------------------------------
# Floorplan, scan replacement and power grid
# ----------------------------------------------------------------------------

# The outline is fixed (plan section 6.1): core 229.176 x 143.370 um, 4,244
# sites by 531 rows, die 233.496 x 147.690 um (34,485 um2).
# The start utilization and aspect ratio that sized it stay as the targets
# that the floorplan check holds the outline to.
export TPE_UTILIZATION   = 0.53
export TPE_ASPECT_RATIO  = 1.6
export TPE_CORE_WIDTH    = 229.176
export TPE_CORE_HEIGHT   = 143.370
export TPE_CORE_MARGIN   = 2.16
export TPE_ENGINE_PORTS  = $(TPE_ROOT)/integration/flow_engine_ports.txt

export PRE_FLOORPLAN_TCL  = $(TPE_ROOT)/flow/floorplan_size.tcl
export POST_FLOORPLAN_TCL = $(TPE_ROOT)/flow/floorplan.tcl
export PDN_TCL            = $(TPE_ROOT)/flow/pdn.tcl

# Rows stop 2 um short of every macro. The pin channels keep their rows,
# because the context and compare logic belongs there.
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

# ----------------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(TPE_ROOT)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(TPE_ROOT)/flow/place_connect.tcl

# The placer scales its net weights from the worst slack that it finds, which
# read -4 ns at both timing-driven iterations, against about -150 ps in any
# timing report of the placement. The parse loop's nets then got a weight of
# 1.14 at most. A maximum of 20 lifts them to about 4.
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_weight_max 20

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Settings read only from the clock tree on are kept apart, so that a change
# there reruns the back-end stages and not synthesis.
include $(TPE_ROOT)/flow/backend.mk
