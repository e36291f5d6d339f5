# ============================================================================
# tpe_func.sdc : functional mode constraints of tpe
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1111  [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]

source flow/tpe_common.sdc

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ----------------------------------------------------------------------------
# Segment ingress, time base, events and scan chains 0 to 14 (core_clk)
# ----------------------------------------------------------------------------

# core_rst_n takes the ingress budget. Scan ports are timed at functional
# speed with the same budgets.
set core_input_budget  450
set core_output_budget 500

set core_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_tid[*] in_tuser
                            time_base[*] ev_tready core_rst_n
                            scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                            scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                            scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {in_tready ev_tvalid ev_tdata[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_outside -max $core_input_budget  $core_inputs
set_input_delay  {*}$core_outside -min 0                   $core_inputs
set_output_delay {*}$core_outside -max $core_output_budget $core_outputs
set_output_delay {*}$core_outside -min 0                   $core_outputs

# ----------------------------------------------------------------------------
# APB control and scan chain 15 (apb_clk)
# ----------------------------------------------------------------------------

set apb_input_budget  4000
set apb_output_budget 4000

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_rst_n
                            scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]

set_input_delay  {*}$apb_outside -max $apb_input_budget  $apb_inputs
set_input_delay  {*}$apb_outside -min 0                  $apb_inputs
set_output_delay {*}$apb_outside -max $apb_output_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0                  $apb_outputs

source flow/tpe_crossings.sdc
