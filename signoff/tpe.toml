# ============================================================================
# tpe.toml : sign-off configuration of the tpe block
# ============================================================================

include = ["signoff/tpe.limits.toml", "signoff/tpe.bumps.toml"]
design  = "design.json"

# Every tool's time-out, times three. In a full run at 11 jobs the rtl check
# took 4,800 to 5,400 s against 556 to 630 s alone, and three such runs failed
# it where every run of the check alone passed (signoff/pending).
patience = 3

[files]
synth = "build/tpe/results/asap7/tpe/base/1_2_yosys.v"
odb   = "build/tpe/results/asap7/tpe/base/6_final.odb"
gds   = "build/tpe/results/asap7/tpe/base/6_final.gds"

[[mode]]
name = "func"
sdc  = ["flow/tpe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/tpe_shift.sdc"]

# ----------------------------------------------------------------------------
# Constant outputs
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["ev_tdata[0]", "ev_tdata[1]", "ev_tdata[2]", "ev_tdata[3]", "ev_tdata[117]", "ev_tdata[118]", "ev_tdata[119]"]
reason = "spare bits of the event record, which the interface defines as 0 (event record layout)"

# SRAM models with replacing writes
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Ports the locked budgets leave out in func
# ----------------------------------------------------------------------------

# The core reset takes the ingress budget; the APB reset the APB budget.
[[timing.port]]
name      = "core_rst_n"
modes     = ["func"]
input_ns  = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "apb_rst_n"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# Scan ports are static or unused in func and keep the core port budgets.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = "*_clk"
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10

# ----------------------------------------------------------------------------
# Crossings between apb_clk and core_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_cdc_handshake.request", "u_apb_regs.apb_reset_n"]
reason = "APB request level of the register handshake; APB reset state for the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.u_cdc_handshake.acknowledge", "u_apb_regs.u_core_regs.core_ready", "u_apb_regs.u_core_regs.clear_req"]
reason = "core acknowledge of the register handshake; core ready and clear busy for STATUS"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_cdc_handshake.held_word", "u_apb_regs.u_cdc_handshake.held_write", "u_apb_regs.u_cdc_handshake.held_wdata"]
to     = ["u_apb_regs.u_cdc_handshake.command_word", "u_apb_regs.u_cdc_handshake.command_write", "u_apb_regs.u_cdc_handshake.command_wdata"]
reason = "held while the request is high; captured when the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.u_cdc_handshake.reply_data", "u_apb_regs.u_cdc_handshake.reply_error"]
to     = ["u_apb_regs.u_apb_slave.apb_prdata", "u_apb_regs.u_apb_slave.apb_pslverr"]
reason = "held until the next request; captured when the synchronized acknowledge completes the access"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The flow turns every flop into a scan flop after the floorplan and stitches
# the chains after placement. The RTL already routes scan_en to the test pins
# of its clock gates, which only scan shift raises.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis; scan_en is the scan insertion's shift enable and is low in functional mode"
