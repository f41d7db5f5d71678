# ============================================================================
# bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = ["signoff/bank.limits.toml", "signoff/bank_feed.toml"]
design  = "designs/bank.json"
patience = 2

[files]
synth = "build/bank/synth.v"
odb   = "build/bank/final.odb"
gds   = "build/bank/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bank.sdc"]

# Macros
# The SRAM model passes its accesses to the bench, which times the scatter
# path at the macro pins
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# Port budgets: every lane, drain and control input is registered at the
# partition edge and every output is a register output, so a boundary path
# gives 600 ps to the top and the rest to the bank. The through bus runs from
# bank to bank over a channel and is split evenly.
[[timing.port]]
name      = "through_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# Scan is stitched by the flow after synthesis, and the clock gates' test
# enables are tied to scan_en there; functional mode holds scan_en low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and clock-gate test enables are added by the flow after synthesis"

# Inputs that the bank never reads: the bank's place in the column matters
# only through its parity, the commands use three argument bits, and an odd
# delivery lane's word address always has bit 0 set (specification,
# section 3.2)
[[allow]]
what   = "unread_input"
names  = ["bank_index[1]", "bank_index[2]", "control_argument[3]", "deliver_data[82]", "deliver_data[123]"]
reason = "the bank reads bank_index[0], control_argument[2:0] and no address bit 0 of the odd delivery lanes"

# Power: each SRAM is taken as accessed every cycle (specification, section
# 8.4); the feed points are in the generated signoff/bank_feed.toml
[power]
macro_mw.fakeram7_256x32 = 3.0
