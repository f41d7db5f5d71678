# ============================================================================
# bank.toml : sign-off configuration of the bank partition
# ============================================================================

include = "signoff/bank.limits.toml"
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
[[macro]]
name = "fakeram7_256x32"
