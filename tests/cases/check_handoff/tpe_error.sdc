# ============================================================================
# tpe_error.sdc : bad case, an output delay without its value
# ============================================================================

create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set_input_delay  450 -clock core_clk [get_ports in_tkeep*]
set_output_delay -clock core_clk [get_ports ev_tvalid]
