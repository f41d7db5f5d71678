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

# Chunk-period scenes of the throughput runs: mesh walk, dense scenes and bin
# order with runs of 4 to 64 pairs a bin, each the worst steady period
[[goal]]
figure = "bench_walk_chunk_cycles"
max    = 2800

[[goal]]
figure = "bench_dense_chunk_cycles"
max    = 2800

[[goal]]
figure = "bench_bin_runs_chunk_cycles"
max    = 2800

# Ports that the function leaves constant or unread
[[allow]]
what   = "constant_output"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]"]
reason = "every burst starts on a 256-byte boundary, since both bases are 256-byte aligned and a burst never crosses one (interface, section 5.4)"

[[allow]]
what   = "constant_output"
names  = ["lite_bresp[0]", "lite_rresp[0]"]
reason = "the registers answer only OKAY (00) or SLVERR (10) (interface, section 6.1)"

[[allow]]
what   = "unread_input"
names  = ["axi_bresp[0]"]
reason = "SLVERR and DECERR are both taken as an error, so bresp[1] alone decides"

[[allow]]
what   = "unread_input"
names  = ["lite_awaddr[0]", "lite_awaddr[1]", "lite_araddr[0]", "lite_araddr[1]"]
reason = "every register is a 32-bit word, addressed by bits [LITE_ADDRESS_BITS-1:2]"

[[allow]]
what   = "unread_input"
names  = ["lite_wdata[4]", "lite_wdata[5]", "lite_wdata[6]", "lite_wdata[7]"]
reason = "the low byte holds only 4-bit fields (interrupt enable, status and command bits), and the bases' low bytes are zero"

# Scan is stitched by the flow after synthesis, and the clock gates' test
# enables are tied to scan_en there; functional mode holds scan_en low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and clock-gate test enables are added by the flow after synthesis"
