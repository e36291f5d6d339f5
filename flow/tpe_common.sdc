# ============================================================================
# tpe_common.sdc : margins, drivers and derates of tpe
# ============================================================================
# Times in ps, capacitance in fF. Sourced by each mode file after its clocks.

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM Liberty is a typical view used at every corner, so its arcs take 10%.
foreach sram_cell {fakeram_256x64 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_cell]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$sram_cell]
}
