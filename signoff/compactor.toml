# ============================================================================
# compactor.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/compactor.limits.toml", "signoff/compactor_bumps.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/compactor/synth.v"
odb   = "build/compactor/final.odb"
gds   = "build/compactor/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/compactor_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/compactor_shift.sdc"]

# Macros
# The SRAM model passes its accesses to the bench, which times the scatter
# path at the macro pins
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# The bank partition's abstract and timing views, written by the top flow
# from the routed bank, one corner a session
[[macro]]
name = "bank"
lef  = "build/compactor/views/bank.lef"
gds  = "build/bank/final.gds"
lib  = { slow = "build/compactor/views/bank_slow.lib", typical = "build/compactor/views/bank_typical.lib", fast = "build/compactor/views/bank_fast.lib" }

# Further workloads are held to the same chunk period as the reference scene
[[goal]]
figure = "bench_uniform_chunk_cycles"
max    = 2800

[[goal]]
figure = "bench_mesh_chunk_cycles"
max    = 2800

[[goal]]
figure = "bench_binorder_chunk_cycles"
max    = 2800

# Scan is stitched by the flow after synthesis, and the clock gates' test
# enables are tied to scan_en there; functional mode holds scan_en low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and clock-gate test enables are added by the flow after synthesis"
